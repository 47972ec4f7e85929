Rotator stage
=============

At peak workload the rotator's registers are clocked in every cycle, and
in the sign-off's power of the release 1.1 tile its 1,787 flops take
3.40 mW of the tile's 17.17 mW. Stage 2 held the coarse-shifted pair (350
bits), the fine shift, the two pad masks, the edge samples and the place,
447 flops, only so that the shift could be split over two cycles. It lies
outside the response credit loop, since a credit goes back when a word
enters stage 1.

Stage removed
-------------

We first took stage 2 out, doing the coarse shift, fine shift and padding
in one cycle from stage 1 into the output and skid registers. Timing
closed with room (the merged path +115 ps placed and +98 ps on the routed
tile at SS). The bench's ``latency`` run then failed::

    ERROR return path took 5 to 5 cycles, stated 6

The interface states the return path as exactly 6 cycles and the bench
holds the design to it, so no stage of the return path can go, whatever
the credit loop allows. This finding joins P6 in the design review.

Stage narrowed
--------------

Stage 2 is kept as the register of the finished segment. The whole shift
and the padding move into cycle 5, from stage 1, and the register holds
the 320 padded bits and the 10-bit place. The return path stays 6 cycles
and every run passes, the ``STITCH_DEPTH`` 2 run at 667 per mille.

=========================================  ==============  ==============
tile, 4 threads                            stage split     stage narrowed
=========================================  ==============  ==============
rotator flops                              1,787           1,671
registers after synthesis                  10,854          10,738
cells after synthesis                      25,823          25,919
worst rotator path, placed (SS)            +243.0 ps       +149.5 ps
worst rotator path, routed (SS)            +157.8 ps       +129.0 ps
tile setup, routed (SS)                    +50.3 ps        +40.3 ps
tile hold, routed (FF)                     +5.7 ps         +2.0 ps
=========================================  ==============  ==============

The tile-wide setup and hold figures of that run are not the rotator's
paths and move with each layout. The stage saves 116 flops a tile. The
whole tile with this rotator and the other changes of release 1.2 is in
section Release 1.2 of the run table.

Not run on these two layouts: sign-off, equivalence, coverage and mutants,
and power.
