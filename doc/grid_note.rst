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
132.84 x 976.05 um, and VDD takes its south-west corner. Coordinates are
the bump centres, from the die's south-west corner:

=====  =====  ==========================  ========================================
net    count  x (um)                      y (um)
=====  =====  ==========================  ========================================
VDD    60     3.92, 53.92, 103.92         13.04 + 50 k, k = 0 to 19 (13.04 to
                                          963.04)
VSS    57     28.92, 78.92, 128.92        38.04 + 50 k, k = 0 to 18 (38.04 to
                                          938.04)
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

Figures of the routed top's full sign-off run of 2026-12-21, 01:10 (record
Top sign-off), and of ``make check-ir-positions`` on the same run. Power is
at the typical corner over the peak workload's measured window (every tile
sends a segment each cycle while serving neighbour fetches); the drop is
static, at that power, with ideal supplies at the bump points. The power at
SS and FF is in Integration notes, section Power.

=========================================  ===============================
figure                                     value
=========================================  ===============================
power, whole block                         172.0 mW
power, each tile (its own run, tile 0)     17.76 mW
power, the top's own cells                 30.0 mW
top's drop, worst, VDD / VSS               1.051% / 1.092% (share 1.8%)
tile's own drop, VDD / VSS                 0.382% / 0.400% (share 0.6%)
=========================================  ===============================

The drop at each tile position is the top's drop at that tile's supply
pins plus the tile's own, scaled to 1.25 times the peak-workload power,
against the limit of 3% per rail (supply 0.70 V):

========  ===========  =========  =========  ==========  =========  =========  ==========
tile      origin y um  VDD, top   VDD, sum   VDD, x1.25  VSS, top   VSS, sum   VSS, x1.25
========  ===========  =========  =========  ==========  =========  =========  ==========
u_tile_0  857.280      0.720%     1.103%     1.379%      1.023%     1.423%     1.778%
u_tile_1  735.552      0.752%     1.134%     1.418%      0.972%     1.372%     1.715%
u_tile_2  613.824      0.734%     1.116%     1.395%      0.988%     1.387%     1.734%
u_tile_3  492.096      0.752%     1.135%     1.419%      0.979%     1.379%     1.723%
u_tile_4  370.368      0.745%     1.127%     1.409%      0.981%     1.380%     1.725%
u_tile_5  248.640      0.737%     1.119%     1.399%      0.985%     1.384%     1.730%
u_tile_6  126.912      0.758%     1.141%     1.426%      0.971%     1.370%     1.713%
u_tile_7  5.184        0.725%     1.107%     1.384%      1.019%     1.419%     1.773%
========  ===========  =========  =========  ==========  =========  =========  ==========

The worst position is tile 0 on VSS, 1.778% against 3%. One tile grid
serves all eight positions: the spread between positions is 0.04 points on
VDD and 0.07 on VSS. The worst points of the top's own drop lie in the
spine column beside tile 4 (VDD at (123.3, 378.8) um, VSS at (106.7,
379.1) um), not over the tiles.

Not covered: dynamic drop, electromigration (the kit gives no current
limits), and the package and bump resistance, which the analysis takes as
ideal.
