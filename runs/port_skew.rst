Port skew of release 1.2
========================

The sign-off's ``clocks`` check measures, at each corner, how far the clock
of every port register lies from the mean over the top's registers (both
midway between early and late arrival), and allows 50 ps for ``clk``. The
release run of release 1.2 (record Sign-off from a clean checkout, run 8)
reads 43.7 ps at FF, where release 1.0 read 27.1 ps and release 1.1
27.0 ps. Its top's ``report.json`` gives, at lines 111, 1700, 1715 and
1725::

    "port_skew_ns": 0.04372315511718089,
    "text": "0.030059 ns (at most 0.05), u_watermark_regs.row[92]$_SDFF_PP0_/CLK at 0.6339, mean 0.6038; 0 of 181 port registers over"
    "text": "0.040022 ns (at most 0.05), u_watermark_regs.row[92]$_SDFF_PP0_/CLK at 0.4785, mean 0.4384; 0 of 181 port registers over"
    "text": "0.043723 ns (at most 0.05), u_watermark_regs.row[92]$_SDFF_PP0_/CLK at 0.3865, mean 0.3428; 0 of 181 port registers over"

for ``port_skew/func/SS/clk``, ``TT/clk`` and ``FF/clk``. The ``axi_clk``
port registers lie within 1.8 ps of their mean at every corner. This is
not the +43.7 ps of hold that the record Port budgets and the corners of a
session gives for ``seg_data[1707]``, which is another path.

======  ================================  ================================
corner  release 1.0                       release 1.2
======  ================================  ================================
SS      25.4 ps, ``u_watermark_regs``     30.1 ps, ``u_watermark_regs``
        ``.pic[35]``                      ``.row[92]``
TT      27.1 ps, ``pic[35]``              40.0 ps, ``row[92]``
FF      27.1 ps, ``pic[35]``              43.7 ps, ``row[92]``
======  ================================  ================================

Release 1.0's registers are from the sign-off's ``clocks`` check on the
released top as it was rebuilt for the ECO (``build/so_top_rel``, lines
502, 517 and 527 of its ``report.json``), whose figures equal the release
run's. In both releases a late watermark register sets the spread, and
the spread is widest at FF.

Cause
-----

In release 1.2 the latest port registers at FF are the 21 watermark
registers of core 7 (``pic[56]`` to ``pic[63]``, ``row[91]`` to
``row[103]``, +43.3 to +43.7 ps), then ten of core 6 (+40.3 to +41.0 ps).
All 31 hang on the tree of tap 7's plain registers, and the whole tree is
late: tile 7's 53 configuration registers on it, which are not port
registers, lie at +36.1 to +37.8 ps at FF, and at SS the tree lies at
+22.8 to +30.1 ps. The configuration registers sit beside the register
block, 323 to 343 um north of the watermark registers of core 7, and the
tree builder put the tree's root between the two groups.

=================================  ==============  ======================================
cell                               position (um)   drives
=================================  ==============  ======================================
``clk_tap_7_1``                    117.5, 63.2     tile 7's pin and tap 7's two roots
``clkbuf_0_clk_plain_7_out``       113.0, 209.8    the two branches below
``clkbuf_1_0__f_clk_plain_7_out``  107.1, 334.8    leaves of the configuration registers
``clkbuf_1_1__f_clk_plain_7_out``  103.1, 79.1     leaves of the watermark registers
``clkbuf_leaf_8_clk_plain_7_out``  104.0, 12.7     ``row[92]`` and ten more (y 10 to 12)
=================================  ==============  ======================================

The clock of ``row[92]`` thus climbs about 150 um north of its tap and
comes about 200 um back, where the register lies some 70 um from the tap.
Split into wire and cell delay (derates included, midway between the early
and the late path, as the sign-off's mean is), its clock path against that
of the link 2 register nearest the mean at FF reads:

========================================  ======  =========  ==========
register                                  corner  wire (ps)  cells (ps)
========================================  ======  =========  ==========
``row[92]``                               SS      168.5      465.3
``g_link[2].u_link.rsp_south_data[191]``  SS      101.8      499.8
``row[92]``                               FF      161.3      225.2
``g_link[2].u_link.rsp_south_data[191]``  FF      98.0       245.0
release 1.0, ``pic[35]``                  SS      129.1      487.5
release 1.0, ``pic[35]``                  FF      124.8      236.3
========================================  ======  =========  ==========

The long branches add about 65 ps of wire, and the kit's one set of RC
rules makes that the same at every corner. At SS two buffer stages fewer
than the reference take back 35 ps of it. Cells run about twice as fast at
FF, so there they take back only 20 ps, and the spread is widest at FF.
The clock-tree stage, on placement estimates, had put region 7's
registers on average within 5 ps of tile 7's at both corners (the release
run's log)::

    SS: tap, tile registers, region registers (ps)
      7:  307.8  563.6  568.3 (435 registers)
    FF: tap, tile registers, region registers (ps)
      7:  184.3  321.0  322.5 (435 registers)

so the lateness appears once the tree is routed and read on the sign-off's
extraction. Release 1.0's latest port register had 36 to 40 ps less clock
wire.

The figures come from OpenROAD sessions on the sign-off's layout and SPEF
of each corner, with the ``func`` constraints of ``d5c44c3`` (Integration
notes, section Release history), and for release 1.0 on the same
files of ``build/so_top_rel`` with the constraints of ``4573693``. Wire is
the sum of the net delays along the clock path, cells the sum of the cell
delays. Their totals give the sign-off's arrival of each register to
0.3 ps.

Not done
--------

Release 1.2 keeps this tree, since the limit is met with 6.3 ps to spare.
A root of its own for the south-end watermark registers, or a region of
their own, would take the long branches out of their clock path, and
neither was tried.
