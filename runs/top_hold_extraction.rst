Hold at the top against the sign-off's extraction
=================================================

Release 1.1 left the top with +2.7 ps of hold at FF, although its routed
repair aims at 8 ps. On the folded design laid out with the released
scripts the sign-off read +1.1 ps, from ``wm_row[20]`` into
``u_watermark_regs.row[20]``, where the flow's last report gave +7.4 ps.
We timed that path on the same database and constraints four ways, each
in a session of its own at FF.

==========================================  ===========  =========================
parasitics                                  constraints  ``wm_*`` into the watermark
                                            read         registers, hold (ps)
==========================================  ===========  =========================
the flow's SPEF (``final.spef``)            before SPEF  +20.3
the flow's SPEF                             after SPEF   +14.4
the sign-off's SPEF (``parasitics/FF.spef``) after SPEF  +0.6
sign-off's own report                       after SPEF   +1.1
==========================================  ===========  =========================

Two causes add up. The port budgets count from the register whose clock
arrival is nearest the mean (``at_mean_arrival``), and the register is
picked when the constraints are read. The flow's stages read them right
after the database, before any parasitics, and so count from another
register than the sign-off, which reads them after its SPEF. That is
about 6 ps on this path. The rest is the extraction itself. The router's
extractor and the sign-off's read the same wires differently, net by net.
Over the 41,020 nets of that top the sign-off's total capacitance is 4%
lower, but single nets differ by -30% to +30%, and the clock nets in
opposite ways:

========================================  =====  ======================================
nets (over 0.5 fF)                        count  sign-off over flow, median (range)
========================================  =====  ======================================
trunk of ``clk``                          9      1.085 (1.06 to 1.15)
taps of ``clk``                           8      0.928 (0.88 to 0.98)
leaf nets of the region trees             373    0.888 (0.70 to 1.27)
data nets                                 23,302 0.93 to 0.95
========================================  =====  ======================================

A hold check sets one register's clock against another's, so a trunk read
8% slower and a leaf read 11% faster move it by several picoseconds either
way. No margin on the flow's own extraction covers that without paying in
hold cells everywhere.

The fix is at both causes. The finish stages of both levels read the
constraints again after the SPEF. The top gets a stage after its routed
repair (``7_hold``): the routed top is written as DEF, OpenROAD's extractor
reads it with the sign-off's rules and cut resistances and writes a SPEF,
and the router then times the top on that SPEF, with the constraints read
after it, and repairs hold to the same 8 ps margin before routing the new
cells. The figures of the first layouts with the stage are in section
Release 1.2 of the run table.

Flat timing on the sign-off's extraction
----------------------------------------

The project's flat timing read the top's and the tiles' SPEF files from
the router's extraction. It now reads those of the two sign-off runs
(``parasitics/SS.spef`` and ``FF.spef`` of each level), for the same
reason as the last repairs. On the layouts of release 1.2 it fails::

    setup: flat 0.0244 ns against 0.0228 ns alone, +1.6 ps
    hold: flat -0.0083 ns against 0.0064 ns alone, -14.7 ps
    FLAT FAIL: hold slack -0.0015 ns at SS
    FLAT FAIL: hold slack -0.0083 ns at FF

(on the router's SPEF files it read -0.4 ps at FF). The failing paths run
from the tiles' segment output registers to ``seg_data`` at the top's
ports, for example ``u_tile_3/u_rotator.seg_data[156]`` to
``seg_data[1116]``, against the port budget's reference register
``u_spine.g_link[3].u_link.rsp_south_data[70]``. On the sign-off's
extraction the tile's registers see the clock 111.8 ps after the tile's
pin at FF (188.1 to 299.9 ps on that path), where the tile's timing view
gives the top 136.1 ps. The views are written on the router's extraction,
which reads the tile's clock nets slower, so the top balances its own
registers to tiles that are in fact about 24 ps earlier, and the tiles'
outputs lose that much hold at the ports. The top's own sign-off, which
times the tiles by those views, does not see it.

The tile's views are now written on a SPEF from the sign-off's extractor
of the final tile. Their shortest clock-tree arc at FF is 106 to 131 ps
over the table's slews, and the top, balanced again on them, gives::

    setup: flat 0.0198 ns against 0.0234 ns alone, -3.6 ps
    hold: flat -0.0005 ns against 0.0070 ns alone, -7.5 ps
    FLAT FAIL: hold slack -0.0005 ns at FF

The worst flat paths are still segment outputs, now of tile 5
(``u_tile_5/u_rotator.seg_data[107]`` to ``seg_data[1707]``), 0.5 ps
short, where the top's own sign-off on the views reads +7.0 ps of hold.
The remaining 7.5 ps lie between the tile's timing model and the tile's
netlist and parasitics in place, and were not traced further in this
spin.
