Top clock repair on the routed layout
=====================================

Layout G (the top's first full sign-off run, see the top sign-off record)
failed setup by 26.7 ps on 9 endpoints and the port skew of the watermark
registers. This record follows the runs of 2026-12-20, 22:15 to 23:10, that
found the cause and the fix that the flow now takes (the stages ``7_route``
and ``7_repair``).

What the routed tree looked like
--------------------------------

The database of layout G was routed again without the timing repair and
timed with one corner loaded, on the flow's extraction:

==============================================  ===========================
figure (routed, before any timing repair)       value
==============================================  ===========================
setup, SS                                       -35.1 ps
hold, FF                                        -35.2 ps; 1,432 endpoints
                                                miss at the repair's margin
worst hold paths                                ``u_tile_6`` into spine link 5
                                                and to ``seg_data``;
                                                ``wm_row`` inputs into the
                                                watermark registers of core 5
clk arrival at the top's registers, SS          570 to 658 ps (mean 597)
tile registers against that mean, SS            -36 (``u_tile_6``) to +9 ps
==============================================  ===========================

Hold repair then put in 10,300 buffers, which cost the setup that sign-off
found. The leaves late by 40 to 60 ps all hang under one branch of the
tree at 330 to 380 um from the south edge and under four clock-gated
subtrees of the spine links. The watermark registers of core 4 sit on one
of those leaves (+53 ps at SS, +60 ps at FF). Their branches are mostly
wire, whose delay does not scale with the cell corner: a leaf that is
balanced at SS is still late at FF.

What was tried
--------------

Each run started from the same clock-tree database and went through global
and detailed routing, the repair and the final extraction (about three
minutes each). WNS and hold are the flow's figures at SS and FF.

===  ==================================================  =========  ========  =============  ==============
run  change                                              WNS (ps)   hold      hold buffers   core 4 port
                                                                    (ps)                     registers, FF
===  ==================================================  =========  ========  =============  ==============
G    none (timing repair only)                           -21.3      +5.4      10,300         +60 ps
r2   routed clock tree evened out before the repair      +6.0       -1.0      8,737          +45 ps
r3   r2 with non-default rules on every tree level       +6.0       -1.0      8,737          +45 ps
r4   r2 judged by skew alone, up to four rounds          +6.0       -1.0      8,740          +45 ps
r5   r2, and the core 4 leaf lifted by one level         +2.9       +5.3      7,675          +39 ps
r6   r5, and two more axi_clk chain buffers              +5.6       +5.1      7,709          +39 ps
===  ==================================================  =========  ========  =============  ==============

In r2 the tree repair cut the tree's own skew figure (derates included)
from 168.3 to 127.5 ps and the pre-repair setup from -35.1 to -7.5 ps. r3
and r4 gave r2's figures to the tenth: the tree builder's help gives every
level a non-default rule by default where hardened blocks cover over a
quarter of the core, as the tiles do, and the tree repair ended on the same
tree however its rounds were judged.

The lift (r5) gives the leaf's buffer the net ahead of the buffer that fed
it, so that buffer's delay comes off at both corners. It is taken only
where the result lies within 30 ps of the mean at SS and at FF; the
core 5 row registers (+31 ps at FF) would have gone to -35 ps at SS and
were left.

In r5, sign-off's timing found one hold miss of 1.0 ps at FF on
``u_axi_regs.u_axi_interface.access_wdata[16]`` (``axi_clk``) to
``u_axi_regs.u_register_file.wdata[16]`` (``clk``): the evened-out tree had
moved clk at the crossing registers 12 ps later at FF, past the
``axi_clk`` delay chain that the clock-tree stage had matched to it (R8).
r6 measures that gap again on the extracted layout (40.2 ps at FF, 16.6 ps
a chain buffer) and adds two chain buffers ahead of the repair.

Result
------

r6 is what ``make top-gds`` now builds (its final DEF is identical to the
run's). Sign-off's ``slack`` and ``clocks`` checks (``--only slack,clocks``, a
scratch copy of the configuration pointing at this DEF) passed every item
in both modes and at every corner: setup +3.4 ps, hold +2.3 ps, and every
port register within the port-skew limit. ``make check-flat`` on the same
layout: setup +0.4 ps at SS and hold +5.0 ps at FF with the eight tiles'
netlists and parasitics (FLAT PASS).

===========================  ==========  ==========
figure                       layout G    r6
===========================  ==========  ==========
setup WNS, sign-off, SS      -26.7 ps    +3.4 ps
hold, sign-off               met         +2.3 ps
port skew, sign-off          fail        pass
flat timing, setup / hold    -22.4 ps /  +0.4 ps /
                             +1.8 ps     +5.0 ps
setup WNS, flow              -21.3 ps    +5.6 ps
hold, flow                   +5.4 ps     +5.1 ps
hold buffers                 10,300      7,709
cell area with the tiles     96,828 um2  96,629 um2
===========================  ==========  ==========

Not checked here: whether the lift and the trim keep their effect when the
placement changes; the bound of 30 ps leaves 20 ps of the 50 ps limit for
the difference between the flow's extraction and sign-off's, which was 5
to 6 ps at the late leaves of layout G.
