Grid note
=========

This note gives chip integration the block's bump map, its power grid, its
peak-workload power and the static drop at each tile position, measured on
the routed top. The grid is built by ``flow/top_pdn.tcl`` (top) and
``flow/tile_grid.tcl`` (tile); the bump map is written by
``flow/top_bumps.tcl`` into ``build/stitch_top/bumps.csv`` when the top's
grid stage runs.

Bump map
--------

VDD and VSS bumps each sit on a 50 um square lattice; the VSS lattice is
shifted by half a pitch in both directions, so the two rails interleave on
a 25 um checkerboard. The combined lattice is centred on the die of
132.516 x 971.460 um (release 1.2; 132.84 x 976.05 um in releases 1.0 and
1.1), and VDD takes its south-west corner. Coordinates are
the bump centres, from the die's south-west corner:

=====  =====  ==========================  ========================================
net    count  x (um)                      y (um)
=====  =====  ==========================  ========================================
VDD    60     3.76, 53.76, 103.76         10.72 + 50 k, k = 0 to 19 (10.72 to
                                          960.72)
VSS    57     28.76, 78.76, 128.76        35.72 + 50 k, k = 0 to 18 (35.72 to
                                          935.72)
=====  =====  ==========================  ========================================

Each bump's pad (taken as 14 um across) lands on a band of three 2 um M9
straps of its own net, 6 um apart. The sign-off's drop analysis takes the
supply at three points along each of those straps under each pad: 480 points
on VDD and 456 on VSS.

Grid
----

======  ==========================================  ===========================
layer   top                                         tile
======  ==========================================  ===========================
M9      three 2 um straps a bump column and net,    none
        vertical, 50 um pitch for each net
M8      2 um straps, horizontal, every 10 um for    none
        each net (VDD and VSS 5 um apart)
M7      0.544 um straps, vertical, 10.8 um pitch    none: the top's M7 straps
        for each net, at the same x over every      cross the tile at the same
        tile                                        points in all eight places
M6      0.288 um straps, 5.4 um pitch, top's own    the tile's M6 straps, which
        cells only                                  meet the top's M7
M5      0.12 um straps, 5.4 um pitch, own cells     the tile's M5 straps
M1, M2  rails on every row                          rails on every row
======  ==========================================  ===========================

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias one of
0.114 um, because the default arrays break the kit's via spacing rules on
those layers. M8 and M9 carry power only; the chip must route no signal on
them over the block.

Power and drop
--------------

Figures of release 1.2's release run of the routed tile and top (commit
``d5c44c3``, 2026-12-22), and of ``make check-ir-positions`` in the same
run. Power is at the typical corner over the peak workload's
measured window (every tile sends a segment each cycle while serving
neighbour fetches); the drop is static, at that power, with ideal supplies
at the bump points. Release 1.0's figures, and release 1.2's power at SS
and FF, are in Integration notes, section Release history.

=========================================  ===============================
figure                                     value
=========================================  ===============================
power, whole block                         152.5 mW
power, each tile (its own run, tile 0)     15.92 mW
power, the top's own cells                 25.15 mW
top's drop, worst                          1.326% (share 1.8%)
tile's own drop, VDD / VSS                 0.341% / 0.345% (share 0.6%)
=========================================  ===============================

The drop at each tile position is the top's drop at that tile's supply
pins plus the tile's own, scaled to 1.25 times the peak-workload power,
against the limit of 3% per rail (supply 0.70 V):

========  ===========  =========  =========  ==========  =========  =========  ==========
tile      origin y um  VDD, top   VDD, sum   VDD, x1.25  VSS, top   VSS, sum   VSS, x1.25
========  ===========  =========  =========  ==========  =========  =========  ==========
u_tile_0  853.248      0.671%     1.012%     1.265%      0.916%     1.261%     1.577%
u_tile_1  732.096      0.674%     1.015%     1.269%      0.880%     1.225%     1.532%
u_tile_2  610.944      0.666%     1.007%     1.259%      0.900%     1.245%     1.556%
u_tile_3  489.792      0.685%     1.026%     1.283%      0.890%     1.235%     1.544%
u_tile_4  368.640      0.681%     1.022%     1.278%      0.890%     1.235%     1.544%
u_tile_5  247.488      0.673%     1.014%     1.267%      0.896%     1.241%     1.551%
u_tile_6  126.336      0.679%     1.020%     1.275%      0.887%     1.232%     1.540%
u_tile_7  5.184        0.670%     1.011%     1.264%      0.921%     1.266%     1.583%
========  ===========  =========  =========  ==========  =========  =========  ==========

The worst position is tile 7 on VSS, 1.583% against 3% (release 1.1:
tile 0 on VSS, 1.797%). One tile grid serves all eight positions: the
spread between positions is 0.02 points on VDD and 0.05 on VSS at 1.25
times the power.

At 1.2 GHz
~~~~~~~~~~

The speed grade (release 1.3) keeps the grid and the bump map. Its release
layouts (release run 10, commit ``660b647``) give 193.35 mW for the whole
block at TT, 20.01 mW a tile and 33.25 mW the top's own, the top's drop
1.53% on VDD and 1.62% on VSS (share 1.8%) and the tile's own 0.42% and
0.48% (share 0.6%), from the two levels' sign-off ``ir`` items. At 1.25
times that power the worst tile position is tile 7 on VSS (``make
check-ir-positions`` in the same run):

========  ===========  =========  =========  ==========  =========  =========  ==========
tile      origin y um  VDD, top   VDD, sum   VDD, x1.25  VSS, top   VSS, sum   VSS, x1.25
========  ===========  =========  =========  ==========  =========  =========  ==========
u_tile_0  853.248      0.844%     1.261%     1.576%      1.153%     1.637%     2.046%
u_tile_1  732.096      0.848%     1.265%     1.581%      1.107%     1.591%     1.989%
u_tile_2  610.944      0.838%     1.255%     1.569%      1.132%     1.616%     2.020%
u_tile_3  489.792      0.862%     1.279%     1.598%      1.120%     1.604%     2.005%
u_tile_4  368.640      0.857%     1.274%     1.592%      1.120%     1.604%     2.005%
u_tile_5  247.488      0.846%     1.263%     1.579%      1.127%     1.611%     2.013%
u_tile_6  126.336      0.853%     1.270%     1.588%      1.115%     1.599%     1.999%
u_tile_7  5.184        0.842%     1.259%     1.574%      1.159%     1.643%     2.053%
========  ===========  =========  =========  ==========  =========  =========  ==========

The worst position is 2.053% against 3%, so the grid stays as released.
The tile's own drop rose from 0.42% in release run 9 to 0.48% on VSS, at
a clock buffer of the tile's tree near its middle.

Not covered: dynamic drop, electromigration (the kit gives no current
limits), and the package and bump resistance, which the analysis takes as
ideal.
