Speed grade closure
===================

The speed grade was closed in the plan's order of levers, each judged on
the routed tile or the repaired top with the sign-off's own extraction
rules (``flow/signoff_rc.tcl``) at SS and 833 ps, grouped by
``flow/report_path_classes.tcl`` and ``flow/path_classes.py`` as in the
record Speed grade, measure first. Each layout run below was a build from
synthesis in a folder of its own, at the commit named, with 6 threads for
the tile and 4 for the top. The figures of a routed run vary by about
20 ps from one build to the next where nothing on the path changed (the
store responses read -18.5, -11.9 and -28.6 ps in three builds whose
changes lay elsewhere), so a lever counts only where it moved a group by
more than that, or where the path shows why.

Runs
----

Tile: worst setup at SS, failing setup endpoints and the LVT share of its
cells, on the routed or finished tile. Top: worst setup at SS and failing
endpoints after the repair stage (``7_repair``) on the tile views of its
own run, or on the final layout where marked.

====  ==================================================  ========  =====  =====  ==========  =====
run   change                                              tile ps   fails  LVT %  top ps      fails
====  ==================================================  ========  =====  =====  ==========  =====
r12   release 1.2 at 833 ps (measure first)               -141.2    908    2.1    -143.6      3,529
it1   both levels synthesized again at 833 ps             -74.5     340    15.3   -138.1      2,772
it2   clock trees in LVT at both levels                   -36.7     158    12.9   -26.4       592
it3   credit inputs' own budget, scan ports in func at    -41.8     296    16.5   -22.5       1,731
      the top's figure plus 0.10 ns, configuration
      copies 250 um tileward
it5   west port registers in a 6 um strip; status         -30.8     151    15.8   -38.3       959
      registers back at 165 um
it8   tile hold repair in LVT delay cells; the            -31.1     77     15.7   -48.6       412
      held-cycle count's sample midway (top on it8's
      tile)
it9   descriptor queue from the pins, rotator port        -11.6     101    16.4   -30.6 (1)   1,558
      registers in turn, credit-in-hand (RTL)
head  spine response selects by band, status registers    -11.6     101    16.4   -26.3 (2)   1,308
      at 100 um (``2d81c17``)
====  ==================================================  ========  =====  =====  ==========  =====

(1) Final layout, after the hold rounds. (2) The top's full sign-off run
of the head's layout (hold +7.3 ps at FF); the tile's full run gave the
same -11.6 ps and -0.5 ps of hold at FF.

The worst top path moved between classes from run to run: the status
read-back (-17 to -38 ps) until the held-cycle sample moved, a spine
response select into tile 4 (-29.5 ps) until it was copied by band, and
the store responses throughout.

No run used SLVT. The tile's inside paths met 833 ps from it1 on, once
synthesis aimed at the new period, and the top's own register-to-register
paths never failed. What was left is port paths, and the rule keeps SLVT
to register-to-register paths that fail in LVT.

Measured
--------

Synthesis at 833 ps
  Release 1.2 was synthesized for 1.0 GHz. Synthesized again at 833 ps the
  tile's splitter, router and rotator paths met, and so did the east
  inputs, and the LVT share rose from 2% to 15%.
  Tile -141.2 -> -74.5 ps, 908 -> 340 failing, all of them west inputs.

Clock trees in LVT
  The tile's insertion at SS fell from 308 to 239 ps and the top's from
  583 to 447 ps. At 5% on-chip variation on each side of a path, that gave
  back about 37 ps in the tile (-74.9 -> -37.7 ps after finishing) and
  most of the top's clock-skew part (-138 -> -26 ps after repair). The
  balancing cells followed in a later run: with the ``axi_clk`` delay chain
  still in RVT and balanced at FF, ``axi_clk`` came 122 ps behind ``clk``
  at SS and the crossing's hold was -17.0 ps.

Budgets at 833 ps
  The credit inputs arrive about 300 ps after the clock, through the top's
  link reset gating, so they have a budget of their own (Specification,
  section Port budgets). The tile's scan ports in ``func`` had exactly the
  top's figures, which left the top's port buffer and wire nothing, and
  take 0.10 ns more now. The configuration copies at 165 um tileward
  left tile 7's side 14 ps short, while the register block's side kept
  126 to 191 ps, and they stand 250 um tileward since. Status registers
  at the midpoint broke the register block's own paths by up to 260 ps
  and were moved back. The held-cycle count's sample of the selected
  status bit moved midway down the column, where at the north end it
  missed by 38 ps from tile 7's status.

West port registers at the pins
  The first registers of the store responses sat 20 to 60 um from their
  pins. In a 6 um strip along the west edge (363 registers), the store
  responses' pin-to-register delay fell from 140 to 113 ps, -41.8 ->
  -18.5 ps.

Hold cells
  A west input carries the hold delay that on-chip variation over the
  whole tree asks for at FF, about 40 ps, and at SS that delay takes
  twice as long. The store responses' registers are not late in the tree:
  at FF their clock arrives at 126 ps on average against 129 ps for all
  registers. LVT delay cells take 1.8 to 1.9 times their FF delay at SS,
  against 2.0 to 2.1 in RVT, and the failing west inputs went from 149 to
  77.

RTL
  The descriptor queue now takes the fetch pins straight into its
  entries, with the clamps and the size check behind it, the rotator's
  finished segments wait in two registers used in turn so that
  ``seg_ready`` reaches no clock gate, and every credit pin selects between
  values worked out from registered state (Specification, sections Fetch
  splitter, Segment rotator and Flow control). In the tile, fetch -13.1 ->
  +40.4 ps, ``seg_ready`` -32.2 -> +4.4 ps, the credit inputs +51.9 ->
  +74.6 ps. The bench and the run at ``STITCH_DEPTH`` 2 (667 per mille)
  pass.

The head by port group
----------------------

The same tables as the measure-first record, on the head's layouts
(``2d81c17``, the flow's final tile and top with the sign-off's extraction
rules at SS). Tile, 101 failing endpoints, all store responses and one
scan input into the same registers:

===========  ===  =======  =====  ============  ====  ==========  =====  ======
group        dir  outside  share  pin-register  wire  clock skew  setup  slack
===========  ===  =======  =====  ============  ====  ==========  =====  ======
fetch        in   550      253    127.3         1.8   49.9        35.4   +40.4
fetch_ready  out  550      253    186.9         4.4   5.2                +60.9
seg_ready    in   600      203    114.2         0.7   48.7        35.8   +4.4
seg          out  600      203    189.0         4.9   -16.4              +30.4
store_rsp    in   650      153    114.1         0.5   37.9        12.5   -11.6
store_req    out  500      303    227.9         6.3   1.9                +73.1
spine_in     in   250      553    446.1         1.0   44.4        37.7   +24.8
credit_in    in   300      503    360.5         5.3   38.1        29.8   +74.6
wm_cfg       in   300      503    401.0         1.2   35.6        31.7   +34.7
spine_out    out  300      503    325.5         10.0  -1.4               +178.9
credit_out   out  300      503    403.7         5.7   0.0                +99.2
status       out  300      503    419.6         14.4  12.1               +71.3
===========  ===  =======  =====  ============  ====  ==========  =====  ======

Top, 1,308 failing endpoints, 1,303 of them west ports into the tiles and
5 scan inputs into the tiles:

===========  ===  =======  =====  ============  ====  ==========  =====  ======
group        dir  outside  share  pin-register  wire  clock skew  setup  slack
===========  ===  =======  =====  ============  ====  ==========  =====  ======
fetch        in   450      353    66.5          0.4   264.4       -22.8  +45.0
fetch_ready  out  450      353    474.1         0.8   -227.1             +105.9
seg_ready    in   500      303    65.9          0.2   260.7       -21.6  -2.0
seg          out  500      303    201.5         10.1  -0.8               +102.2
store_rsp    in   550      253    76.6          0.2   260.7       -58.1  -26.3
store_req    out  400      403    479.5         0.3   -227.1             +150.6
wm           in   400      403    210.6         36.2  65.7        34.5   +92.2
axi_in       in   1000     636    301.4         59.7  59.1        50.3   +225.2
axi_out      out  1000     636    294.0         7.3   -0.9               +342.9
===========  ===  =======  =====  ============  ====  ==========  =====  ======

Cells by threshold voltage: tile LVT 16.4%, RVT 83.6%; top LVT 17.0%,
RVT 83.0%; no SLVT at either level.

What is left
------------

The store responses go from the pin through the top's port buffer and the
tile's into a register, with nothing else but hold delay. Their window is
what the two constraints leave between them: at SS, 153 ps in the tile
(253 ps at the top) less the setup and the derated difference of the two
clock paths; at FF, the hold time, 8 ps of uncertainty and the derated
difference again. On the head's top the same pin reads -26.3 ps of setup
at SS and about +7.5 ps of hold at FF, and each picosecond of delay taken
off at FF gives back only about 1.85 ps at SS, so no share of the hold
delay meets +10 ps of setup and +5 ps of hold together. Closing it needs a
wider window: less insertion delay in the trunk and the tile, which the
derates charge on both sides, or a clock path shared by the reference
register and the store-response registers. Neither was tried in this
spin. The scan inputs into the same registers follow them.

The window, second pass
-----------------------

A later spin measured each store-response path's window directly: its
setup slack at SS plus 1.95 times its hold slack at FF (an LVT cell's delay
at SS over its delay at FF), each corner in a session of its own on the
sign-off's extraction rules, on the flow's final layouts. On the head of
the first pass the tile's 320 store-response paths and 4 scan inputs had a
window of 0.4 ps at worst (median 9.4 ps), so that no share of hold delay
could meet setup and hold together, and the top's 2,560 had 5.3 ps (median
22.6 ps). Two causes stood out in the paths:

* Hold delay in RVT. Hold repair picked RVT buffers, which take 2.1 to 2.6
  times their FF delay at SS (the top's ``BUFx2`` hold cells 12.8 ps at FF
  and 33.6 ps at SS on the slow edge of the port wire), against 1.95 for
  LVT buffers and delay cells.
* Padding past the aim. The first hold rounds aim past the last, in steps
  of a whole cell, so that the tile's worst setup paths met hold at FF by
  11 to 13 ps, and the top's by 7.5 to 19 ps (median 12.8 ps).

The clock part was measured too: in the tile the store responses'
registers sit about 7.5 ps before the mean arrival at SS and 10 ps after it
at FF, as their branch runs along the 116 um strip with more wire than the
average, and OpenSTA takes no common path off an input delay counted from
a reference pin (``clock reconvergence pessimism`` 0.0 on paths whose
clocks share the root and two buffers), so that a shared clock path would
not have widened the window.

The levers of the second pass, each judged on routed tiles (4 threads) and
the top on their views:

============================================  ===========  ============  ==========
change                                        tile worst   tile window   top window
                                              window (ps)  median (ps)   worst (ps)
============================================  ===========  ============  ==========
first pass head (``2d81c17``)                 0.4          9.4           5.3
hold repair in LVT cells only, tile           1.5          8.0
clock gates swapped to LVT ``ICGx2`` in the   2.6          14.1
layout (tile mean insertion 214.6 -> 188.9
ps at SS, 120.6 -> 109.8 ps at FF)
store responses' first registers in LVT       16.6         23.5
the same after the tree, for the first        4.1          17.2
registers of the store responses,
``seg_ready`` and the scan inputs
the same, hold margin 6 ps in the first       8.7          18.2          -4.2 (1)
rounds
top hold repair in LVT only, delay cells                                 24.6
allowed, clock gates in LVT
the same without delay cells                                             23.2
============================================  ===========  ============  ==========

(1) The top with RVT hold cells on the new tile. The spread from one run to
the next is about 10 ps in the tile's worst window, with no change on its
path, so the figures above show direction more than size.

With the window wide enough at the top and close at the tile, a trim stage
after the last hold round takes back the padding (``flow/trim_window.tcl``,
``flow/trim_window.py``, stages ``trim`` of the tile and ``7_trim`` of the
top). It times each corner in a session of its own on the sign-off's
extraction, and for every late input that misses its setup aim (tile 12 ps,
top 13 ps) or its hold aim (tile 2.5 ps, top 6.5 ps) it picks the hold
cells to remove or to make faster or slower, towards setup above its aim by
1.95 times the hold slack above its own. Two rounds run, since the first
one's estimates miss once the picks are routed (standard deviation 5 ps on
the tile's setup). Delay cells are not put on nets over 8 um, whose wire
the tables' small load does not price: one such pick left a scan input at
-21.5 ps.

Trimmed layouts, timed as above (worst slack of every endpoint, each
corner alone, on the sign-off's extraction rules of the flow's final
layouts; these are not sign-off runs):

==========================================  ===============  ===============  =========
trim                                        tile setup /     top setup /      tile
                                            hold (ps)        hold (ps)        window
                                                                              worst
==========================================  ===============  ===============  =========
none (window levers above)                  -13.8 / +1.1     -4.8 / +7.3      8.7
one round, hold aim 2.5 ps                  +2.4 / -7.0      -1.6 / +4.8      11.6
two rounds, delay cells on long nets        -21.5 / -1.1     not run          10.7
two rounds, faster buffers only on long     +3.5 / -7.0      +2.3 / +0.9      11.5
nets
two rounds, any buffer on long nets, tile   +1.4 / -1.1      +6.7 / -1.0      9.3
hold aim 3.5 ps (the head)
==========================================  ===============  ===============  =========

The head's misses are hold at FF: 16 store-response paths in the tile at
-1.1 ps at worst, and 4 at the top at -1.0 ps, where the trim's estimate
of a resized cell's delay at FF was about 2 ps off. With setup met at both
levels, the windows left (tile 9.3 ps, top 11.9 ps at worst) hold both
checks at zero or better, but not the release's +10 ps of setup and +5 ps
of hold together in the tile.

Full sign-off runs of the head (commit ``bbb5238``, layouts built in
place, 2026-12-22, tile 17:45 to 18:02, top 18:02 to 18:31), the verdict
lines and the timing items' lines:

.. code-block:: text

   stitch_tile
   PASS lock 3 of 3 items passed,
   PASS placement 4 of 4 items passed,
   PASS size 2 of 2 items passed,
   PASS design 14 of 14 items passed,
   PASS structure 7 of 7 items passed,
   PASS lvs 7 of 7 items passed,
   PASS parasitics 3 of 3 items passed,
   PASS electrical 13 of 13 items passed,
   OPEN slack 28 of 30 items passed,
   PASS corners 11 of 11 items passed,
   PASS rtl 5 of 5 items passed,
   PASS equiv 5 of 5 items passed,
   PASS crossings 2 of 2 items passed,
   PASS grid 7 of 7 items passed,
   PASS routing 6 of 6 items passed,
   PASS coverage 3 of 3 items passed,
   PASS bench 10 of 10 items passed,
   PASS drc 3 of 3 items passed,
   PASS exceptions 3 of 3 items passed,
   PASS clocks 10 of 10 items passed,
   PASS constrained 19 of 19 items passed,
   PASS sdc 22 of 22 items passed,
   PASS gatesim 14 of 14 items passed,
   PASS mutants 2 of 2 items passed,
   PASS power 3 of 3 items passed,
   PASS ir 2 of 2 items passed,
   PASS goals 1 of 1 items passed,
   OPEN record 14 of 20 items passed,
   fail hold/func/FF: -0.001123 ns (at least 0), store_rsp_data[315] to u_router.in_data[315]$_DFF_P_/D; 16 of 21721 endpoints miss
   setup_slack_ns=0.001392 hold_slack_ns=-0.001123 power_mw=19.903
   SIGNOFF OPEN stitch_tile (not signed off): 26 passed; open: slack, record

   stitch_top
   PASS lock 3 of 3 items passed,
   PASS size 2 of 2 items passed,
   PASS structure 7 of 7 items passed,
   PASS placement 4 of 4 items passed,
   PASS crossings 4 of 4 items passed,
   PASS design 14 of 14 items passed,
   PASS equiv 6 of 6 items passed,
   PASS grid 7 of 7 items passed,
   PASS parasitics 3 of 3 items passed,
   FAIL electrical 13 of 14 items passed,
   OPEN slack 34 of 36 items passed,
   PASS corners 11 of 11 items passed,
   PASS rtl 6 of 6 items passed,
   PASS coverage 3 of 3 items passed,
   PASS bench 16 of 16 items passed,
   PASS macros 7 of 7 items passed,
   PASS lvs 7 of 7 items passed,
   PASS power 4 of 4 items passed,
   PASS routing 6 of 6 items passed,
   PASS ir 2 of 2 items passed,
   PASS gatesim 24 of 24 items passed,
   PASS exceptions 3 of 3 items passed,
   PASS clocks 16 of 16 items passed,
   PASS constrained 19 of 19 items passed,
   PASS sdc 23 of 23 items passed,
   PASS mutants 2 of 2 items passed,
   PASS drc 3 of 3 items passed,
   OPEN levels 0 of 1 items passed,
   PASS goals 3 of 3 items passed,
   OPEN record 16 of 22 items passed,
   fail pending/*: nothing fails under the pending row stitch_top:electrical: remove the row
   fail hold/func/FF: -0.000994 ns (at least 0), store_rsp_data[1634] to u_tile_5/store_rsp_data[34]; 4 of 19100 endpoints miss
   setup_slack_ns=0.006739 hold_slack_ns=-0.000994 power_mw=192.74
   SIGNOFF FAIL stitch_top (not signed off): 26 passed; failed: electrical; open: slack, levels, record

The window, third pass
----------------------

The misses of ``bbb5238`` came from the trim's picks, not from the
windows. On the tile's worst paths (``store_rsp_data[315]`` and its
neighbours: setup +13.6 ps, hold -1.5 ps on the layouts of that commit
rebuilt on this machine) the trim had made an ``HB3xp67`` hold cell an
``HB2xp67`` and accepted an estimated -0.5 ps of hold, because its score
weighed the two shortfalls alike and the cells at hand move hold in steps
of about 7 ps. At the top, the four misses sat behind hold cells on
105 um nets, whose new delay the tables' small load priced 3 to 8 ps
wrong. Commit ``c0d1de1`` changed the trim:

* ``trim_measure`` times each buffer of a late input's path as each LVT
  target cell in turn (``alt`` lines), so a change counts its load on the
  cell before it and its edge into the cell after it;
* ``trim_window.py candidates`` lists the 30 best combinations of each
  path by the summed changes, ``trim_check`` times every one of them with
  its cells in place (both corners loaded; the changes are taken from the
  port's own timing in the same session), and ``trim_window.py choose``
  picks by those timings;
* the pick first keeps setup and hold at +1 ps at least, and then
  balances them against the speed grade's aims, +10 ps of setup and +5 ps
  of hold at both levels (were 12 / 3.5 ps in the tile, 13 / 6.5 ps at the
  top);
* delay cells may go at a port whose net is short, and cells are only
  resized, not removed, since a removal cannot be timed in place.

On the tile's 8,385 candidates of one trim, the summed changes were off
the timed ones by a standard deviation of 3.0 ps in setup (-17.4 to
+12.5 ps) and 1.2 ps in hold (-4.5 to +7.8 ps). Late inputs of the flow's
final layouts, each corner alone on the sign-off's extraction rules:

==============================================  ===============  ===============  ===========
layout                                          tile setup /     top setup /      windows
                                                hold (ps)        hold (ps)        worst, tile
                                                                                  / top (ps)
==============================================  ===============  ===============  ===========
``bbb5238``, rebuilt on this machine            +2.6 / -1.5      +6.6 / -0.2      10.2 / 13.2
timed candidates (``c0d1de1``, ``57c4904``)     +1.9 / +1.4      +5.6 / +6.2      9.6 / 24.6
the same with the scan enable's tree repaired   +1.9 / +1.4      +8.6 / +4.4      9.6 / 22.1
at the top (``1ee683c``)
==============================================  ===============  ===============  ===========

The top's windows widened because the new trim no longer takes a path's
hold to its aim in whole cells. Two more changes were needed to route and
sign off the top on the new tile views. Its detailed route left one M7
short between two nets into neighbouring east pins of tile 2 after two
reroutes of those nets; a third attempt that also reroutes the nets with
a pin within 5 um of the marker (263 nets) closed it (``57c4904``). Its
first full sign-off then failed ``electrical`` on 25 pins of the scan
enable's tree, up to 354 ps against 320 ps at SS in both modes: the
functional constraints hold ``scan_en`` and ``test_mode`` at 0, so the
repair at global route saw no slew on those trees. Lifting the constants
for that repair, as at placement, gave the same 353 ps in the global-route
estimate, and the repair put in 13 buffers (``1ee683c``).

Full sign-off runs of these layouts, in place, each with ``--record``
(2026-12-22, tile 21:10 to 22:08 on the layout of ``c0d1de1``, which an
earlier run at 19:54 had passed the same way; top 21:10 to 22:10 on the
layout of ``1ee683c``):

.. code-block:: text

   stitch_tile
   figures: ... power_mw=19.916 period_ns=0.833 setup_slack_ns=0.003657 hold_slack_ns=0.001155 timed_endpoints=44880
   SIGNOFF PASS stitch_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   stitch_top
   figures: ... power_mw=191.63 period_ns=0.833 setup_slack_ns=0.010169 hold_slack_ns=0.004159 timed_endpoints=44076
   SIGNOFF PASS stitch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make check-flat`` on the same layouts: setup +8.0 ps at SS (-2.2 ps
against the top alone), hold +4.1 ps at FF (-0.1 ps), ``FLAT PASS``.

What limits the release's targets here: the tile's store responses have a
window (setup plus 1.95 times hold) of 9.6 ps at worst, where +10 ps of
setup and +5 ps of hold need 19.75 ps, so the trim holds both at +1 ps and
splits the rest (tile setup +3.7 ps, hold +1.2 ps). At the top the window
is 22.1 ps at worst, and setup met its +10 ps while hold came out at
+4.2 ps, 0.8 ps short of +5, on paths that the routing of the second
round's picks moved after they were timed.

The window, fourth pass
-----------------------

The tile's placement and the top's last two steps were read again on the
layouts of ``3f9f987``, each change built in a folder of its own and
timed by the sign-off's ``slack`` check alone (``signoff run ... --only
timing`` with an ``--out`` of its own), since the flow's timer picks
another reference register for the port budgets than the sign-off does
and reads the tile's ``seg_data`` outputs 23 ps worse than it.

*The tile's placement.* Global placement in timing-driven mode kept the
buffers of its own repair passes (``-keep_resize_below_overflow``
defaults to keeping them), and at 833 ps that left 2,152 ``rebuffer``
cells in the tile, 1.53 mW of its 19.92 mW. The top already leaves the
netlist alone there. Without them (``156904b``) the repair after placement
put in 858 buffers on 239 nets for slew and fanout, and the repair at
detailed placement 568 for setup; the tile's clock-tree stage ended at
-15.2 ps and a TNS of -2,462 ps in the flow's timer, against -33.4 and
-4,750 ps. The store responses' worst window (setup plus 1.95 times hold,
the flow's timing on the sign-off's extraction rules, each corner alone)
went from 9.6 to 20.9 ps, its median to 23.8 ps.

*The top on that tile.* With the tile's new views and no other change the
top's setup fell to +4.7 ps: 33 store responses into tile 5 ended at +4.4
to +9.9 ps of setup with +11 to +12 ps of hold. On ``store_rsp_data[1691]``
the last hold round, at FF alone with a margin of 7 ps, had found +6.95 ps
and put in a third ``BUFx6f`` (setup +13.8 -> +4.4 ps, hold +6.95 ->
+12.1 ps), which the trim, resizing only, could not take back. Commit
``4c3524a`` gives that round 6 ps, 1 ps over the grade's 5 ps, and lets
the trim's choose step remove one hold cell of a path whose best timed
resize still leaves setup under its aim, where the estimate (setup gains
the cell's delay at SS, hold loses its delay at FF) keeps hold 3.6 ps over
its aim, three standard deviations of the estimates' hold error. The
first trim round of the top then removed 6 hold cells, the second none.

==============================================  ===============  ===============  ===========
layout (sign-off ``slack`` alone)               tile setup /     top setup /      windows
                                                hold (ps)        hold (ps)        worst, tile
                                                                                  / top (ps)
==============================================  ===============  ===============  ===========
``3f9f987`` (release run 9)                     +3.7 / +1.2      +10.2 / +4.2     9.6 / 22.1
tile placement without the kept repairs         +8.3 / +3.5      +4.7 / +6.9      20.9 / 25.3
(``156904b``)
and the top's last hold round at 6 ps           +8.3 / +3.5      not timed        20.9 / 25.3
(flow timing: top setup +6.5, hold +6.8 ps)
and hold cells removed by the trim              +8.3 / +3.5      +10.2 / +6.8     20.9 / 25.3
(``4c3524a``)
==============================================  ===============  ===============  ===========

The tile's worst paths on ``4c3524a``: setup +8.3 ps at SS from
``u_rotator.show_a[4]`` to ``seg_data[187]`` (a register-to-output path
through the select's inverter of 31 loads, launched 9 ps after the
reference register), then the store responses from +8.7 ps
(``store_rsp_data[70]``) and ``seg_ready`` into ``u_rotator.show_b[0]``
at +8.8 ps; hold +3.5 ps at FF from ``scan_in[0]`` into the scan input of
``u_router.in_data[0]``, then the store responses from +4.6 ps. The top's:
setup +10.2 ps from ``store_rsp_data[896]`` into
``u_tile_2/store_rsp_data[256]``, hold +6.8 ps from
``store_rsp_data[1645]`` into tile 5.

What still limits the tile: the store responses' picks move in the steps
of whole cells. On ``store_rsp_data[70]`` (setup +9.4, hold +7.8 ps in
the flow's timing, window 24.5 ps) the port buffer made ``BUFx2`` would
give +16.7 / +4.3 ps and ``BUFx3`` +19.4 / +3.2 ps, so the trim keeps the
path as it is. ``scan_in[0]``'s path is its port buffer alone on a 141 um
net; each other buffer for it trades 7 to 20 ps of setup for 4 ps of hold
or loses hold, and only a new cell beside the register would do. The
``seg_data`` outputs read 23 ps worse in the flow's timer than in the
sign-off, so the repairs already work on them as failing and stop.

The release by port group
-------------------------

The measure-first tables on release run 10's layouts (``660b647``,
``make tile-path-classes top-path-classes`` on that run's build, the
sign-off's own timing at SS), to set beside the record Speed grade,
measure first and the head's tables above. No endpoint fails at either
level. Tile:

===========  ===  =======  =====  ============  ====  ==========  =====  ======
group        dir  outside  share  pin-register  wire  clock skew  setup  slack
===========  ===  =======  =====  ============  ====  ==========  =====  ======
fetch        in   550      253    188.3         3.5   24.9        14.8   +25.0
fetch_ready  out  550      253    179.8         4.7   8.5                +64.7
seg_ready    in   600      203    133.1         5.6   37.5        23.6   +8.8
seg          out  600      203    185.6         5.7   9.1                +8.3
store_rsp    in   650      153    94.3          0.5   34.0        16.0   +8.7
store_req    out  500      303    236.3         8.8   -10.9              +77.6
spine_in     in   250      553    454.5         1.3   42.9        31.1   +24.6
credit_in    in   300      503    350.5         47.6  36.8        30.2   +85.5
wm_cfg       in   300      503    414.5         1.1   41.5        33.6   +13.3
spine_out    out  300      503    337.7         10.7  2.4                +162.9
credit_out   out  300      503    424.1         19.0  -7.7               +86.6
status       out  300      503    407.7         12.9  8.4                +86.9
===========  ===  =======  =====  ============  ====  ==========  =====  ======

Top:

===========  ===  =======  =====  ============  ====  ==========  =====  ======
group        dir  outside  share  pin-register  wire  clock skew  setup  slack
===========  ===  =======  =====  ============  ====  ==========  =====  ======
fetch        in   450      353    50.1          0.3   248.2       24.6   +30.2
fetch_ready  out  450      353    447.0         0.5   -192.1             +98.0
seg_ready    in   500      303    70.3          0.1   226.4       -5.5   +11.8
seg          out  500      303    204.3         0.9   24.2               +74.5
store_rsp    in   550      253    54.1          0.2   248.2       -59.5  +10.2
store_req    out  400      403    455.7         0.4   -192.1             +139.4
wm           in   400      403    220.6         34.7  67.7        39.3   +75.4
axi_in       in   1000     636    350.9         9.3   55.4        19.5   +210.2
axi_out      out  1000     636    299.0         10.4  -1.5               +338.5
===========  ===  =======  =====  ============  ====  ==========  =====  ======

Cells by threshold voltage: tile LVT 5,840 (20.1%), RVT 23,220 (79.9%);
top LVT 11,506 (36.7%), RVT 19,821 (63.3%); no SLVT at either level.
Against release 1.2 timed at 833 ps (908 tile and 3,529 top endpoints
failing, worst -141.2 and -143.6 ps), every group now passes; the groups
that stay under +10 ps are the tile's ``seg_ready``, ``seg`` outputs and
store responses.

Tried and not kept
------------------

============================================  ==========================================
change                                        result
============================================  ==========================================
clock-pin slew bound 45 ps in the tile,       tile -43.2 ps, TNS -6,674 ps, against
  for faster leaves                           -31.7 ps and -1,272 ps
hold margin 6 ps in the tile's first rounds   store responses -28.6 ps, no gain beyond
                                              the run-to-run spread
store responses' clock gate one buffer up     their clock-skew part 38 -> 51 ps, hold
  the tree                                    delay 114 -> 107 ps, -11.6 -> -17.8 ps
top chain-split scan ports fixed at release   top -75.0 ps on the store responses and
  1.2's places (``7029d26``)                  -13 ps of hold at the crossing, against
                                              -26.3 and +7.3 ps
status registers at the midpoint              register block -260 ps, reset copy to
                                              ``error_seen`` -129 ps
status registers at the midpoint and          global route overflowed in the spine
  ``error_seen`` at 165 um                    column beside tile 5
clock gates in LVT ``ICGx1`` (not ``ICGx2``)  tile window -9.1 ps at worst, hold -5.6 ps
setup repair on the sign-off's extraction     tile window 3.1 ps at worst, no gain
  before the last hold round
setup repair after the last hold round, then  tile window 4.3 ps, no gain: setup repair
  hold repair at 2 ps                         takes out no hold cell
delay cells in the top's hold repair          hold repair made three port buffers of
                                              scan inputs delay cells (75.5 ps, 123 ps
                                              edge at the tile pin), -40.2 ps
tile trim aims 10.8 / 5.5 ps, for the 0.7 /   tile +8.3 / +3.5 ps (store responses'
  0.4 ps that the sign-off read below the     hold +4.5 ps), no gain: the worst paths
  trim's timing on ``156904b``                have no pick between the cells' steps
a tile stage with one corner a session        the flow's session at SS alone read the
  (setup at SS to 11 ps, then hold at FF to   ``seg_data`` outputs at -20.8 ps against
  6 ps, the trim's paths untouched)           the reference register of its own
                                              (175.3 ps early, the sign-off's 211.3 ps)
                                              and resized 5 cells; hold at FF alone
                                              resized 1 cell; no gain
============================================  ==========================================
