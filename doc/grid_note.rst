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

Figures of the release run's sign-off of the routed top (2026-12-21,
record Sign-off from a clean checkout), and of ``make check-ir-positions``
in the same run. Power is at the typical corner over the peak workload's
measured window (every tile sends a segment each cycle while serving
neighbour fetches); the drop is static, at that power, with ideal supplies
at the bump points. The power at SS and FF is in Integration notes,
section Power.

=========================================  ===============================
figure                                     value
=========================================  ===============================
power, whole block                         163.5 mW
power, each tile (its own run, tile 0)     17.17 mW
power, the top's own cells                 26.1 mW
top's drop, worst, VDD / VSS               1.036% / 1.259% (share 1.8%)
tile's own drop, VDD / VSS                 0.376% / 0.448% (share 0.6%)
=========================================  ===============================

The drop at each tile position is the top's drop at that tile's supply
pins plus the tile's own, scaled to 1.25 times the peak-workload power,
against the limit of 3% per rail (supply 0.70 V):

========  ===========  =========  =========  ==========  =========  =========  ==========
tile      origin y um  VDD, top   VDD, sum   VDD, x1.25  VSS, top   VSS, sum   VSS, x1.25
========  ===========  =========  =========  ==========  =========  =========  ==========
u_tile_0  857.280      0.697%     1.073%     1.341%      0.989%     1.437%     1.797%
u_tile_1  735.552      0.727%     1.103%     1.378%      0.940%     1.388%     1.736%
u_tile_2  613.824      0.709%     1.085%     1.356%      0.954%     1.402%     1.753%
u_tile_3  492.096      0.727%     1.103%     1.379%      0.946%     1.394%     1.743%
u_tile_4  370.368      0.720%     1.096%     1.370%      0.946%     1.395%     1.744%
u_tile_5  248.640      0.712%     1.088%     1.360%      0.950%     1.399%     1.748%
u_tile_6  126.912      0.733%     1.108%     1.386%      0.937%     1.385%     1.732%
u_tile_7  5.184        0.700%     1.076%     1.345%      0.983%     1.431%     1.789%
========  ===========  =========  =========  ==========  =========  =========  ==========

The worst position is tile 0 on VSS, 1.797% against 3%. One tile grid
serves all eight positions: the spread between positions is 0.05 points on
VDD and 0.07 on VSS. The worst points of the top's own drop lie in the
spine column beside tile 4 (VDD at (122.8, 378.8) um, VSS at (117.9,
379.1) um), at the clock buffers of a region's tree, not over the tiles.

Not covered: dynamic drop, electromigration (the kit gives no current
limits), and the package and bump resistance, which the analysis takes as
ideal.
