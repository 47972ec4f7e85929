Port buffers at the tile crossings
==================================

Each of the 5,984 west crossings between a top port and a tile pin passes
two buffers: the top's port buffer and, 5 um away, the tile's own. The
tile's west side holds 372 input and 356 output buffers, the top 3,139
and 2,848 at those ports. We tried to keep one buffer per crossing, the
one that the hold side can spare, and counted the cells that each
arrangement needs at both levels before keeping any.

The minimum delays of the tile's west pins were derived again for each
arrangement. The clock distribution keeps a tile's registers within
10 ps of the top's registers beside it, and a top port buffer takes
12.2 ps at FF with the early derate (Specification, section Port
budgets).

=====  ==========================================  ================  ====================
trial  buffers removed                             tile west minimum  tile west minimum
                                                   input             output
=====  ==========================================  ================  ====================
A      the tile's 728 west buffers                 +2 ps (12.2 - 10)  -2 ps
B      the top's 5,904 crossing buffers            -10 ps            +10 ps
C      the top's 3,048 input crossing buffers      -10 ps            0 ps
=====  ==========================================  ================  ====================

Every trial ran the whole tile flow with the tile's constraints changed,
and the top flow with that tile's views, with the top's other changes of
release 1.2 in place (placement keeps none of the placer's own buffers,
scan flops may be sized). The reference column is the same top with the
release 1.1 tile.

=========================================  ==========  ========  ========  ========
placed cells                               reference   trial A   trial B   trial C
=========================================  ==========  ========  ========  ========
tile: hold cells                           770         939       892       880
tile: port buffers                         1,584       856       1,584     1,584
tile: all placed cells                     29,781      29,338    29,882    29,884
top: hold cells                            1,188       3,061     --        1,044
top: port buffers                          6,203       6,178     --        6,174
top: other repair                          6,758       8,664     --        8,982
top: all placed cells                      26,656      30,423    --        28,654
whole block                                264,904     265,127   --        267,726
=========================================  ==========  ========  ========  ========

Trial A saves 443 cells a tile, but the top's port buffers then drive the
tile's inner wires and register pins. Its repair added 1,906 buffers and
its hold repair 1,873 cells, so the block ends 223 cells larger.

Trial B was stopped at the top's routed timing. The outputs failed hold
at SS by up to 18.6 ps (``seg_data`` of tiles 4 and 6), where the late
derate of the reference register's clock and the early derate of the
tile's clock do not share the trunk below its root. The +10 ps at the
tile covers FF only.

Trial C kept the outputs as they were. The top's own inputs at the tile
crossings then met hold with 12 ps to spare at FF, but the clock-tree
stage put a port buffer back on each of the 3,048 ports, because the
sign-off's ``electrical`` check wants a buffer or a pad at every digital
port that switches, and a tile pin is neither. The same check holds the
tile to a buffer at each of its own pins.

Both levels are signed off on their own, so each keeps a buffer at each
of its ports, and no crossing can go down to one buffer. The tile's
west minimum delays stay at 0 ps and both sets of buffers stay. The
cells and power that these buffers take are listed in the record Power
by class and unit.

Not run: sign-off of any trial, and power of the trials.
