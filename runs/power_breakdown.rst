Power by class and unit
=======================

``make tile-power-classes`` and ``make top-power-classes`` split the
peak-workload power at TT of a routed level by class and by unit. They
read the level's final database with the sign-off run's own activity
(``activity/activity.tcl``), parasitics (``parasitics/TT.spef``) and port
loads, compute each instance's power as the sign-off does, and fail when
their total is more than 1% from the sign-off's ``power_mw``. A register's
power is split into its clock pin's share, read again with its data, scan
and output pins held still, and the rest, which counts as data. Cells that
the flow put in and gates without a name go to the unit of the first
register they drive. The top's table counts each tile at its own run's
power, as the top's sign-off does, and gives the whole block by class from
the tile's table. Both bad cases halve the clock's rate in a copy of the
activity and must fail on the total (tile -22.5%, top -2.4% on release
1.1).

Release 1.1
-----------

Run on release 1.1's sign-off runs: the tile's (17.1706 mW) and the ECO
top's (163.5871 mW). The tables' totals came within 0.004% of both.

=========================  ======  ==========  ==========  ===========
class (mW, TT)             cells   top's own   8 tiles     whole block
=========================  ======  ==========  ==========  ===========
clock tree and gates                3.63        21.50       25.13
register clock pins                 4.42        40.86       45.28
register data                       3.35        37.45       40.79
combinational logic                 1.63        23.23       24.87
port buffers                        3.09        10.77       13.86
repeaters and tie cells             9.96        2.52        12.48
hold cells                          0.14        1.03        1.17
total                               26.22       137.36      163.58
=========================  ======  ==========  ==========  ===========

The tile's units: the router (response queues, stitch buffer and local
return path) 6.56 mW, the rotator 6.01, the port buffers 1.71, the
splitter and its sequencers 1.55, the arbiter 0.58, the gates 0.51. The
top's: the spine 14.62 mW, its port buffers 3.09, the register block 2.06
and the watermark registers 0.47, with the rest in the cells that drive
each tile.

Registers take more than half of the block's power, and more of it at
their clock pins than in their data. Per flop the tile's always-clocked
320-bit stages (the store input, both rotator stage-1 words, the coarse
rotator stage, the response output and the segment output) take 2.1 to 2.6
uW each, the gated queue entries 0.2 to 0.9 uW, and about 1,700 flops that
no gate stops 1.2 uW each: the splitter's small queues, the sequencers'
runs and positions, the watermark gates' queues, the arbiter's queues and
tags. Those are the causes that release 1.2 took on, in the order of the
table below.

Fixes
-----

Each row is a layout of both levels, judged on the sign-off's power at TT,
cells placed and the sign-off's slack. The tile figures are each tile's;
the whole block counts eight tiles and the top.

=====================================================  =======  =======  =======  ========
layout                                                 tile mW  top mW   block    placed
                                                                         mW       cells
=====================================================  =======  =======  =======  ========
release 1.1                                            17.17    26.22    163.6    268,971
folded design, released scripts (baseline)             17.17    26.87    164.2    270,239
rotator stage narrowed, tile tree from its banks,      16.90    26.71    161.9    268,123
top placement without the placer's buffers
synthesis gates the tile's register enables            15.70    --       --       --
also the outline at 54%, the last repairs on the       15.92    24.97    152.3    259,602
sign-off's extraction, the second reset copy of each
link and the unreset copies
release 1.2: also the last hold round at FF alone      15.92    25.15    152.5    260,097
(record Port budgets and the corners of a session)
=====================================================  =======  =======  =======  ========

The tile's and the top's figures are the sign-off's ``power_mw`` (the
top's own cells are its total less eight tiles); the baseline's tile is
release 1.1's, whose layout the fold did not change. The row of the clock
gates is the tile's sign-off ``power`` check alone on that layout. The
tile of release 1.2 is 0.22 mW above that row because its gates take
``scan_en`` at their test enable and the layout was built again around
the new outline; the class table below shows where the power went.

=========================  ==========  ==========  ==========  ==========
class (mW, TT)             tile 1.1    tile 1.2    top 1.1     top 1.2
=========================  ==========  ==========  ==========  ==========
clock tree and gates       2.69        2.87        3.63        3.60
register clock pins        5.11        3.75        4.42        4.43
register data              4.68        4.50        3.35        4.13
combinational logic        2.90        2.92        1.63        1.56
port buffers               1.35        1.38        3.09        3.04
repeaters and tie cells    0.31        0.36        9.96        7.33
hold cells                 0.13        0.13        0.14        0.88
total                      17.17       15.92       26.22       24.97
=========================  ==========  ==========  ==========  ==========

The gates took 1.36 mW off the tile's register clock pins and the
splitter's unit fell from 1.55 to 0.37 mW. The clock tree grew by 0.18 mW
with the 165 gates that it now drives. At the top the repeaters fell by
2.63 mW with 3,259 fewer repair cells, while its register data rose by
0.78 mW and its hold cells by 0.74 mW, the 1,715 more hold cells that the
repair on the sign-off's extraction put in. The top's report leaves out
3.65 mW of switching on the top's nets that the tiles drive, as the
sign-off does, which counts each tile at its own run's power. Not
measured: the classes of the intermediate layouts, and power at SS and
FF.

Release 1.3: the grade's 190 mW
-------------------------------

The speed grade's own target is at most 190 mW at TT for the whole block
(top ``power_mw``). Release run 9 (``51c71e1``) gave 191.63 mW and release
run 10 (``660b647``, layouts of ``4c3524a``) 193.35 mW. The classes of
both, from ``make tile-power-classes top-power-classes`` on each release
run's build:

=========================  ==========  ==========  ==========  ==========  ==========
class (mW, TT)             tile 1.2    tile run 9  tile run    top 1.2     top run 10
                                                   10                      (own)
=========================  ==========  ==========  ==========  ==========  ==========
clock tree and gates       2.87        3.24        3.29        3.60        4.62
register clock pins        3.75        4.55        4.55        4.43        5.43
register data              4.50        5.38        5.40        4.13        4.93
combinational logic        2.92        3.52        3.88        1.56        2.16
port buffers               1.38        1.50        1.49        3.04        4.11
repeaters and tie cells    0.36        1.55        1.22        7.33        9.64
hold cells                 0.13        0.18        0.17        0.88        2.36
total                      15.92       19.92       20.01       24.97       33.25
=========================  ==========  ==========  ==========  ==========  ==========

At 1.2 times the clock, release 1.2's tile would take 19.10 mW; run 9's
tile was 0.82 mW over that, almost all in the repeaters (2,167 ``rebuffer``
cells, 1.53 mW), and the top's own cells (32.30 mW) 2.3 mW over 1.2 times 24.97 mW,
most of it in hold cells and repeaters. Three attempts, each measured:

1. *The repeaters of the tile's placement* (``156904b``). The placer's
   timing-driven passes had left 2,152 buffers; without them the repairs
   after placement put in 858 buffers for slew and fanout and 568 for
   setup. The ``rebuffer`` cells fell by 0.99 mW, but the slew buffers
   took 0.65 mW and larger logic 0.36 mW: the tile went from 19.916 to
   20.013 mW (sign-off ``power``). The change stays for its timing (record
   Speed grade closure, section The window, fourth pass).
2. *The top's hold cells* (``4c3524a``): the last hold round's margin from
   7 to 6 ps and hold cells removed by the trim where setup needs it. The
   top's own cells nonetheless went from 32.30 to 33.25 mW, with 3,823
   hold cells against 3,148: on the new tile's views the earlier hold
   rounds put in more.
3. *Threshold voltage* (``make tile-power-vt top-power-vt`` on run 10's
   layouts, timing not computed). Every LVT cell made RVT would save
   0.304 mW in a tile (clock tree and gates 0.110, registers 0.123, hold
   cells 0.015, port buffers 0.019, the rest 0.038) and 0.484 mW in the
   top's own cells (clock 0.182, hold cells 0.139, port buffers 0.111, the
   rest 0.052), 2.92 mW in all. The block would still take 190.4 mW, and
   those LVT cells are the ones that the grade's timing needs (the clock
   trees' insertion, the store responses' first registers and the hold
   cells of their window). Leakage at TT is 0.13 mW of the block.

What limits it: the block's power at TT is dynamic. Register clock pins,
register data and the clock trees take 15.0 mW of the top's own 33.25 mW
and 13.2 mW of each tile's 20.0 mW, 120.9 mW of the block, and they scale
with the clock. A power
figure of 190 mW at 1.2 GHz needs fewer clocked registers or more of them
gated, which is an RTL change that no timing report asks for, and the grade
allows RTL changes only with a reason from a timing report.
