Hold load and clock distribution, by cause
==========================================

The layouts signed off at commit ``ce12e9a`` met timing through repairs
whose causes were still in place: about 6,600 hold buffers in each tile,
12,098 in the top, a clock tree at the top balanced globally from mostly
wire beside branches of buffers, and a routed repair that lifted leaves by
measured figures. This record follows the runs of 2026-12-21, 06:40 to
09:30, that took these out at their causes. The figures of the flow are its
own (extracted at the end of the flow), those marked sign-off are from the
sign-off command's ``slack`` check with the layout named.

Counting
--------

``flow/report_hold_clock.tcl`` (``make tile-hold-report``,
``make top-hold-report``) counts the hold buffers of a routed level by the
chain they sit on: a scan link (ending on a scan input), an input port, a
tile output to a port or to a top register, and other. It also reports the
clock latency and skew at one corner a session, with each tile's own tree
counted at the top. Before any change, on the layouts of ``ce12e9a``:

===================  ==============  ======================================
                     tile            top (tiles as blocks)
===================  ==============  ======================================
hold buffers         6,593           12,098
scan links           4,666           1,804
input ports          1,512 (store    1,848 (store 1,511, fetch 307)
                     768, spine
                     680)
tile output to port  --              7,429 (segment outputs)
other                415             1,017
clk latency, SS      217 to 295 ps   518 to 695 ps, tiles' trees included
clk latency, FF      111 to 153 ps   293 to 422 ps
===================  ==============  ======================================

Latencies are the earliest early and latest late arrival at a register's
clock pin, derates included.

Tile
----

Three causes made the tile's hold load. The chains were stitched by place
before the tree, so about 4,600 links joined flops on different leaves and
saw up to 40 ps of skew at FF. Every east input had a minimum input delay of
0, although each is driven by a register of the top. And hold repair padded
paths that already met its margin.

The chains are now put in leaf order in the clock-tree stage
(``flow/scan_order.tcl``): each chain keeps its flops, gathered by the net
at their clock pins and taken nearest first. The east inputs take a minimum
of 25 ps, derived in Specification, section Port budgets, and the tile's
sign-off configuration carries it. Hold repair may use the kit's delay
cells and mends only the paths that miss its margin, which is 10 ps because
detailed routing took up to 5 ps of a 5 ps margin. Placement aims at a
density of 0.56, just above the utilisation, where 0.64 had packed the
middle and left the corners empty.

===  ======================================================  =======  ========  =============
run  change                                                  setup    hold      hold buffers
                                                             (ps)     (ps)
===  ======================================================  =======  ========  =============
--   ``ce12e9a``                                             +34.8 *  +4.8 *    6,593
b1   chains in leaf order, density 0.56, east inputs 20 ps   +62.2    +8.5      1,619
b1   east inputs 25 ps                                       +55.2    +8.2      1,515
b2   delay cells for hold                                    +63.1    +8.8      1,350
b3   repair of missing paths only, margin 5 ps               +63.4    +0.5      607
m10  the same, margin 10 ps                                  +50.3    +5.7      770
===  ======================================================  =======  ========  =============

Figures marked * are the sign-off's, the rest the flow's. The tile's full
sign-off of layout m10 (2026-12-21, 08:21 to 09:17, ``--record``) passed
every check: setup +50.4 ps, hold +6.1 ps, 17.17 mW at the peak workload,
5,916 um2 of cells. Of the 770 hold cells, 169 sit on scan links (steps
between leaves), 560 on input ports (355 on the store data, whose minimum
stays 0 at the tile's west edge), and 41 elsewhere. The tile's tree itself
is unchanged: 218 to 291 ps at SS and 111 to 154 ps at FF.

Top clock distribution
----------------------

The stock tree balanced the top's registers and the tiles' pins over the
whole die. Branches of mostly wire sat beside branches of buffers, so a
balance made at SS did not hold at FF, and paths between a tile and the
spine registers beside it shared little of their clock path. Hold repair
then took 12,098 buffers, 7,429 of them on the segment outputs.

``flow/top_clock_trunk.tcl`` builds a trunk instead (Specification, section
Clock distribution): a root beside the mid-column ``clk`` port, two
branches, four pairs and eight taps, every tap reached through the same
five BUFx12f and about 430 um of wire. A tap drives its tile and two region
roots, and each group of registers in the region is delayed with BUFx2
cells to the arrival at its tile's registers. The tree builder builds only
the regions' and the clock gates' trees. Each layout run below went from
the clock tree to the final extraction.

===  ============================================================  ==========  ========  ==========  ============
run  change                                                        setup (ps)  hold      hold        sign-off
                                                                               (ps)      buffers     setup/hold
===  ============================================================  ==========  ========  ==========  ============
--   stock tree, ``ce12e9a``                                       +5.6        +5.1      12,098      +3.4 / +2.3
c1   trunk, 65 um segments, regions by nearest tap                 +40.1 (1)   +6.3 (1)  2,059 (1)
c2   each clock gate delayed to the latest one                     --          --        3,059 (1)
c3   every group delayed to its tile instead                       +2.6 (1)    +5.3 (1)  1,149 (1)
c4   regions by the tile their outputs reach                       +34.8 (1)   +5.0 (1)  2,420 (1)
c5   130 um segments: taps 30 ps earlier                           +47.3 (1)   +5.9 (1)  817 (1)
c6   c5 routed: taps 317 to 350 ps at SS after routing             +6.6        +5.9      8,220
c7   non-default rule on the trunk                                 +30.7       +5.4      7,321
c8   hold repair of missing paths only                             +29.8       +5.2      1,755
c9   no non-default rule                                           +12.8       +5.0      1,172       +7.4 / -7.0
c10  hold margin 10 ps                                             +17.3       +10.0     2,134       +12.7 / -0.1
c11  trunk down the middle of the spine column, margin 5 ps        +16.4       +5.0      795         +17.1 / +0.8
c12  margin 8 ps                                                   +33.0       +8.2      1,218       +21.7 / +2.7
===  ============================================================  ==========  ========  ==========  ============

(1) At the clock-tree stage, on placement parasitics.

Each step had a reason in the reports. Delaying each clock gate to the
latest one (c2) left the regions up to 28 ps later than their tiles, which
a delay can't take back, so c3 delays every group straight to its tile. A
region taken by the nearest tap put a spine register and the tile it feeds
on different halves of the trunk, and setup into that tile lost 30 ps to
the derates (c3), so c4 hangs a register on the tap of the tile it feeds.
Once routed (c6), the branches had gone round other nets and the taps lay
33 ps apart. The non-default rule (c7) brought them within 13 ps, but it was
written almost all as taper, since the kit's cuts can't take the wide
wires. The routed repair padded about 5,500 segment outputs that already
met hold, until it was told to mend only missing paths (c8). Without the
rule (c9), the sign-off's extraction read the north half of the trunk up to
20 ps later at FF than the flow's did, with the trunk beside the tiles'
edge and the router taking its branches over the tiles. Hold came out 12
ps worse at sign-off than in the flow, and a larger margin (c10) cost
almost 1,000 buffers. Down the middle of the spine column (c11) the
branches stay clear of the tiles, the taps arrive 25 ps earlier, and the two
extractions differ by about 5 ps. A margin of 8 ps (c12) keeps that
difference from the sign-off. A run at 12 ps with the trunk beside the
tiles took 3,795 buffers and left +3.8 ps of setup in the flow.

c12 is the layout that ``make top-gds`` builds now. Its sign-off ``slack``
check (``--only slack``, 09:28) passed every item: setup +21.7 ps at SS,
hold +2.7 ps at FF, in both modes. In the flow's extraction the taps arrive
at 171 to 178 ps at FF, and each tile's registers lie within 5 ps of the
top's registers' mean.

The ``axi_clk`` chain is matched at SS after the trees are built (16
buffers) and trimmed at FF on the routed layout (2 more), 18 in all against
37 before. It can't be shorter while the clock ports are aligned and ``clk``
reaches the register block through the trunk and a region
(Specification, section Clock distribution). The leaf lift of the stock
flow is gone, and so is its routed clock repair.

========================  ================  ==========================
figure                    stock tree        trunk (c12)
========================  ================  ==========================
hold buffers, top         12,098            1,218
hold buffers, a tile      6,593             770
sign-off setup, SS        +3.4 ps           +21.7 ps
sign-off hold, FF         +2.3 ps           +2.7 ps
clk latency, SS           518 to 695 ps     485 to 636 ps
clk latency, FF           293 to 422 ps     271 to 366 ps
``axi_clk`` chain         37 buffers        18 buffers
port skew, FF             39.2 ps           27.1 ps
flat setup / hold         +0.4 / +5.0 ps    +28.7 / +4.2 ps
power, peak workload, TT  172.0 mW          163.5 mW
========================  ================  ==========================

Worst paths
-----------

With the trunk, the worst setup paths at sign-off (c12) are core inputs:
``fetch_width`` into tiles 0 to 3 (+21.7 to +37.0 ps), which carry both the
450 ps budget and the hold buffers that a minimum of 0 needs at the top's
ports. The first spine link path, ``rsp_south_valid`` of link 4 into tile 5,
has +38.5 ps, and no configuration input of a tile is among the worst. A
register at the tiles' ``cfg_*`` pins was therefore not needed, and the RTL
is unchanged. The worst hold paths (+2.7 to +4.7 ps at FF) are the
watermark inputs, whose minimum of 0 is the specification's.

What stays open
---------------

* Sign-off hold at the top is +2.7 ps, short of the 5 ps aimed at. The
  flow's extraction still reads some paths about 5 ps better than the
  sign-off's, and larger margins cost many more buffers and setup on the
  core inputs (c10, and the run at 12 ps).
* The full sign-off of this layout, flat timing, port skew and power come
  from the release run (record Sign-off from a clean checkout, run 3),
  which rebuilt the same DEF and GDS files.
* The tile's tree was not redesigned. Its registers spread over 72 ps at SS
  (derates included), and the store inputs keep 355 hold cells.
