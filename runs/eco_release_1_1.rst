ECO of release 1.1: held-cycle count
====================================

Release 1.1 adds ``HELD_SELECT`` and ``HELD_CYCLES`` to the register block
as an ECO of the released top (Specification, section Release 1.1:
held-cycle count). The start is the routed top that ``make top-gds`` builds
from the released scripts, and ``make eco-gds`` runs the ECO on it in six
stages, each with its own database under ``build/stitch_top_eco``:

====================  ===========================================================  ======
stage                 what it does                                                 time
====================  ===========================================================  ======
``eco_netlist``       the two new modules, synthesised alone, joined to the        2 s
                      released registers, and the repeaters on the held bits
``eco_place``         each new cell in place of the fill nearest to where its      4 s
                      connections draw it, every released cell where it was
``eco_clock_scan``    a leaf buffer for the new flops beside the register          3 s
                      file's, and the new flops into chain 32 as one run
``eco_route``         the touched nets lose their wires and are routed again       8 s
``eco_repair``        repair of the paths that miss, on the new logic only, with   36 s
                      every released cell and net held
``eco_finish``        fill in the gaps, routing check, final database, SPEF        10 s
====================  ===========================================================  ======

The figures below come from the ECO's sign-off run with ``--record`` on the
layout of commit ``ea2c610`` (``build/stitch_top_eco/signoff``, 15:40 to 16:28, ``SIGNOFF PASS``, 30 passed), and
the release 1.0 figures from the release run of commit ``4573693``.

Before and after
----------------

The ``frozen`` check compares the final DEF with the released one.

=========================================  =========================  =========================
figure                                     release 1.0                release 1.1
=========================================  =========================  =========================
cells added                                --                         318
cells removed, resized, moved              --                         0, 0, 0
nets routed again                          --                         496
setup ``func`` SS / TT / FF (ps)           +21.7 / +184.1 / +250.8    +25.2 / +184.0 / +251.7
hold ``func`` SS / TT / FF (ps)            +28.5 / +14.1 / +2.7       +28.5 / +14.3 / +2.7
setup ``shift`` SS / TT / FF (ps)          +4,472 / +4,633 / +4,708   +4,475 / +4,616 / +4,692
hold ``shift`` SS / TT / FF (ps)           +28.5 / +14.1 / +2.7       +28.5 / +14.3 / +2.7
port skew, ``clk`` (ps, FF)                27.1                       27.0
peak-workload power, TT                    163.5 mW                   163.6 mW
static drop VDD / VSS                      1.036 / 1.259%             1.036 / 1.259%
drop at the worst tile position            1.797%                     1.797%
flat timing, SS / FF (ps)                  +28.7 / +4.2               +28.7 / +7.7
top's own cell area (um2)                  4,258                      4,296
=========================================  =========================  =========================

The release 1.0 column at TT and in ``shift`` comes from the sign-off's
``slack``, ``clocks``, ``power`` and ``ir`` checks on the released top as
``make top-gds`` rebuilt it for this ECO (``build/so_top_rel``), which
give the release run's figures where both have them.

Lines of that run's report::

    PASS  equiv        6 of 6 items passed, 130 s
    PASS  frozen       7 of 7 items passed, 163 s
            note: clock_tree: frozen.except allows 38 changes
    PASS  electrical   13 of 13 items passed, 201 s
    PASS  slack        36 of 36 items passed, 202 s
    PASS  gatesim      24 of 24 items passed, 758 s
    PASS  mutants      2 of 2 items passed, 2074 s
    PASS  drc          3 of 3 items passed, 2632 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS stitch_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The worst paths of the whole top are released ones in both releases: setup
at SS from ``fetch_width[15]`` into tile 2 and hold at FF from the
watermark registers into the reset copy of tile 7.

Two released figures moved although the ECO left their paths alone, and
both moved through the reference of the port budgets. The constraints count
every port budget from the register whose clock arrival is nearest the mean
(``at_mean_arrival``). The held counter's 37 registers, at about 603 ps at
SS, moved the mean ``clk`` arrival from 591.14 to 591.34 ps over 5,924
registers, and the nearest register changed from
``u_spine.g_link[5].u_link.rsp_south_data[202]`` to
``u_watermark_regs.row[61]``. Both sit within 0.2 ps of the mean, but the
new one has a narrower early-to-late window, so its late arrival is 3.5 ps
earlier (631.6 against 635.1 ps). Every ``fetch_*`` path therefore starts
3.5 ps earlier, and ``fetch_width[15]`` into tile 2 went from +21.7 to
+25.2 ps with the same stage delays, the same capture latency at
``u_tile_2/clk`` (1,302.8 ps) and the same parasitics on its nets.

=============================================  =============  =============
sign-off setup report, SS                      release 1.0    release 1.1
=============================================  =============  =============
launch clock at the reference register         635.1 ps       631.6 ps
data arrival at ``u_tile_2/fetch_width[1]``    1,175.1 ps     1,171.6 ps
data required                                  1,196.8 ps     1,196.9 ps
=============================================  =============  =============

Flat hold at FF rose from +4.2 to +7.7 ps because the worst path changed.
In release 1.0 it was ``seg_data[1439]`` from tile 4, counted from
``u_watermark_regs.row[50]`` on the north part of the trunk, which shares
only the root with the tile and so got 2.9 ps of common-path credit. The
flat mean moved by 0.15 ps, the reference became
``u_spine.g_link[3].u_link.rsp_north_data[121]`` on the tap that also
clocks tile 4, the credit rose to 21.8 ps and that path now has +22.3 ps.
The worst flat hold path of release 1.1 is ``axi_araddr[3]`` into
``u_axi_interface.ar_addr[1]`` at +7.7 ps, 0.4 ps worse than in release 1.0
through coupling to rerouted nets. Both results were run again from the two
layouts with the project's flat timing and gave the recorded figures. A
port budget can thus move by a few picoseconds when the mean arrival moves
by a fraction of one, and such gains are not margin. The new logic's worst
paths, on the flow's extraction after repair:

=====================================================  ==============  ===========
path                                                   check           slack (ps)
=====================================================  ==============  ===========
``count[5]`` to ``count[27]`` (carry chain)            setup, SS       +29.8
``status[13]`` to ``access_rdata[1]`` (read merge)     setup, SS       +40.3
``status[29]`` (tile 7) to ``held``, 6 repeaters       setup, SS       +90.6
``ar_addr[5]`` to ``access_index[4]`` (address view)   setup, SS       +117.1
``access_rdata[3]`` to ``count[19]`` (scan link)       hold, FF        +24.1
``count[2]`` to ``count[1]``                           hold, FF        +25.9
=====================================================  ==============  ===========

Cells added
-----------

Of the 318, 227 come from the synthesis of ``held_counter`` (37 flops),
16 from ``held_address``, 38 are inverters that give the value of a
released register from its QN pin, 4 are inverters of the changed address
bits, 27 are repeaters on the held bits, one is the clock leaf and one the
new flops' scan-enable buffer. Repair added 5 hold buffers and 2 more
buffers, and resized 15 of the new cells. The specification estimated 313
before repair, and the goal is 500.

The picture (``make eco-image``) shows the north half of the spine column
with every cell that is not in the released DEF in magenta and the
released register block in green. The counter sits just south of the
register file, the address view beside the AXI address registers at the
top, and the repeaters in a line down the column.

.. image:: stitch_top_eco_column.png
   :width: 300
   :alt: north half of the spine column after the ECO, new cells coloured

The new flops' leaf buffer is a copy of ``clkbuf_leaf_7_clk_plain_0_out``
on the same parent net of region 0, which clocks the register file. On the
flow's parasitics the 37 new flops see a mean ``clk`` latency of 576.8 ps at
SS and 321.3 ps at FF, against 572.1 ps and 319.5 ps for the region's 406
other registers, so the leaf matches its region as the trunk's regions
match their tiles.

Fill: 453 fill cells gave way to the new cells in placement and 2 more to
the clock leaf and the scan-enable buffer. Repair was given the fill within
3 um of each new cell, in its row and the rows next to it (1,816 cells),
and ``filler_placement`` put fill back into every gap after routing.

What failed on the way
----------------------

* The sign-off's ``frozen`` check could not read the router's database
  (a newer schema), so its start is the released DEF.
* The first netlist named some new nets like new cells, and the sign-off's
  netlist reader refused the final netlist. Nets now end in ``_net``.
* The detailed placer, run on the filled top with the released cells
  locked, moved 89 new cells by up to 100 um. Each new cell is now put on
  whole sites of a run of fill cells of its own flavour, which is legal as
  it stands, and ``check_placement`` confirms it.
* Repair with the released cells free moved 239 of them, and with only
  ``dont_touch`` on the released cells it put 213 hold buffers on released
  paths that sat between 0 and the 8 ps margin. The released cells, the
  fill and the released nets that the ECO did not touch are now held, and
  the repair gets the fill beside the new cells.
* The repeaters first ran on the ``clk`` trunk's line. Their coupling made
  the taps later, and inputs into the tiles lost 2 ps of hold. They now run
  8 um west of the trunk.
* The new flops' scan enable first shared a released enable net, which
  then had a slew of 385 ps against the limit of 320 ps (``electrical``).
  The new flops now have a buffer of their own.
* ``equiv`` found that the address view had also taken over the address
  registers' own hold paths (Design review, E6). Only the decode's loads
  take the view now.
* The scan check's bad case could not skip a flop, because the repair left
  its holds in the final database. They are lifted after repair.

Not checked
-----------

* DRC is checked on a sample of the top's windows (275 of 1,372), and no
  run made sure that the windows with new cells were among them.
* The held-cycle cases run in the bench at RTL, and in the sign-off's gate
  simulation of the final netlist. Saturation is shown by a bench of the
  counter alone at RTL, with the count deposited near all ones, not proved.
