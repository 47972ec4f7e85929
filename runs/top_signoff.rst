Top sign-off
============

The routed top (layout G of the top back end, 2026-12-20) went through a
full sign-off run from 20:24. We stopped it at 21:20, when the DRC deck had
checked 49 of 275 windows in 55 minutes and would have needed about four
hours more. Everything that had finished is below.

=============================================================  =======  =========================================
checks                                                         verdict  figure or cause
=============================================================  =======  =========================================
lock, size, structure, placement, design, crossings, grid,     PASS
equiv, rtl, lvs, parasitics, corners, routing, coverage,
macros, bench, exceptions, constrained, sdc, gatesim,
electrical, power
slack                                                          FAIL     setup -26.7 ps at SS, 9 of 18,899 endpoints
clocks                                                         FAIL     port skew, 16 to 25 of 181 port registers
ir                                                             ERROR    feed points off the M9 straps
drc, mutants, levels, goals, record                            --       run stopped
=============================================================  =======  =========================================

The failing setup paths all run from the spine or the per-tile
configuration copies into a tile::

    u_spine.g_link[4].u_link.rsp_north_valid -> u_tile_4/xrsp_in_valid   -26.7 ps
    cfg_pic_height[91], cfg_pic_height[92], cfg_row_first[91] -> u_tile_7
    u_spine.g_link[5].u_link.req_south_addr[9] -> u_tile_6

The wires are long, the tile's timing view asks for 384 to 435 ps of input
setup at SS, and the repair on the routed top added about 10,000 hold
buffers on the same paths. Small changes to the scripts moved the final
WNS between +0.7 and -56 ps over eight layouts, while a rebuild from the
same scripts repeated a layout exactly.

The port skew comes from the watermark registers, which sit beside their
tiles down the column, so their clock leaves span the whole die.

The grid builder drew three 2 um M9 straps under each bump, not the five
that were asked for, because straps 1 um apart were dropped. The feed
points followed the five, so the drop analysis stopped. The bump script now
asks for three straps, and the feed points in the configuration lie on them.

======================================  ============================
figure (layout G)                       value
======================================  ============================
final WNS / TNS, flow's extraction      -21.3 ps / -109.2 ps
hold, FF                                +5.4 ps
global route                            56 to 107 edges over the
                                        0.25-adjusted capacity, all
                                        with free tracks
router violations                       0, after fill too
area, tiles included                    96,828 um2 (75%)
power, TT, peak workload                31.05 mW of the top's own
                                        cells, 17.76 mW each tile,
                                        about 173 mW in all
clk and axi_clk at the crossing         587.3 / 589.6 ps (SS),
registers (review finding R8)           333.4 / 305.6 ps (FF)
inter-clock setup, SS                   clk to axi_clk 251.8 ps,
                                        axi_clk to clk 432.1 ps
inter-clock hold, FF                    24.7 ps and 24.2 ps
flat timing (make check-flat)           setup -22.4 ps SS, hold
                                        +1.8 ps FF
======================================  ============================

The axi_clk tree is matched to clk at the crossing registers by a chain of
35 buffers at its root.

Full run on the repaired layout: SIGNOFF PASS
---------------------------------------------

After the clock repair (see the record of that name), the committed
configuration went through a full run with ``--record`` from 00:18 to 01:10
on 2026-12-21, with twelve jobs, after the tile's own passing run. An
earlier full run of the same layout, from 23:45, was stopped at 00:18: its
``ir`` check passed, but the drop's pending row was still listed, which
fails the check. The row was taken off and the run started again::

    PASS  slack        36 of 36 items passed, 290 s
    PASS  gatesim      24 of 24 items passed, 565 s
    PASS  power        4 of 4 items passed, 655 s
    PASS  lvs          7 of 7 items passed, 1037 s
    PASS  mutants      2 of 2 items passed, 1272 s
    PASS  ir           2 of 2 items passed, 1280 s
    PASS  clocks       16 of 16 items passed, 2345 s
    PASS  drc          3 of 3 items passed, 2838 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stitch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================================  ======================================
figure (run of 01:10)                          value
=============================================  ======================================
setup slack, func, SS / TT / FF                +3.4 / +163.1 / +240.9 ps
hold slack, func and shift, FF / TT / SS       +2.3 / +11.6 / +19.1 ps
port skew, clk, worst corner (FF)              39.2 ps (limit 50), 0 of 181 over
clock latency, skew (the run's figures)        653 ps, 70.5 ps
clock slew at TT                               41.3 ps (limit 60)
static drop, VDD / VSS                         1.051% / 1.092% (limit 1.8%)
power, peak workload, TT                       172.0 mW: 142.0 mW in the eight
                                               tiles (17.76 mW each, their own
                                               run), 30.0 mW in the top's own cells
mutants caught, all / control                  27 of 30 (90%) / 20 of 20
line / branch coverage                         742 of 742 / 294 of 294
DRC                                            0 violations in the 275 of 1,372
                                               windows that the deck drew;
                                               249,587 markers in 14 rules that
                                               stock blocks break, not judged
cells placed, all levels                       218,284
=============================================  ======================================

The deck checks a sample of windows, so 1,097 of the top's 1,372 windows
were not checked by this run. The project's own checks passed on the same
layout (``make checks checks-bad check-flat check-flat-bad
check-ir-positions check-ir-positions-bad``, 01:15): flat timing +0.4 ps
setup at SS and +5.0 ps hold at FF, and the drop at each tile position at
1.25 times the peak-workload power at most 1.778% against 3%.
