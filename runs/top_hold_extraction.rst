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
