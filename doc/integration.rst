Integration notes
=================

``stitch_top`` sits between the eight decoder cores and their reference
stores. Each core hands its fetch descriptors to one tile, the tile owns
the read port of the core's store, and the segments come back on the core's
segment port. The cores also publish their watermarks, and software
sets the picture geometry through the AXI4-Lite registers. Everything seen
at the ports is specified in Interface, and this note gives what the chip
must do for the block to work.

Rules for the cores and software
--------------------------------

The stitcher checks none of the rules below. A core that breaks one gets
wrong samples or a held fetch, with no error reported.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - rule
     - reason
   * - Neighbouring cores are never more than 63 pictures apart.
     - Picture numbers are compared modulo 256 within half of their
       range.
   * - While a block that a core asked for is not yet delivered, the
       core's ``wm_pic`` moves on by at most one picture.
     - A long-term reference passes only while its owner is at most 64
       pictures ahead of the picture at which it was sent.
   * - For a reference more than 64 pictures older than its current
       picture, a core sends its current picture number minus 64 (mod
       256) on ``fetch_pic``.
     - A long-term reference would otherwise wrap round, look like a
       later picture and be held for ever. The slot still selects the
       data.
   * - A core overwrites a store slot only after both neighbours have
       received the last segment that they fetched from the old picture
       in it and will fetch from it no more.
     - The watermark gate compares picture numbers, not slot contents,
       and cannot protect a read of a reused slot.
   * - A core changes ``wm_pic`` and ``wm_row`` together, and starts a
       new picture with ``wm_row`` at its first row.
     - The gate releases rows from the two fields taken as one.
   * - Every stripe is 128 to 1024 rows tall, ``STRIPE_FIRST[0]`` is 0
       and the bounds rise.
     - A block must never reach past one neighbour.
   * - ``PIC_WIDTH`` is a multiple of 32, from 32 to 8160.
     - Store words hold 32 samples, and a row has at most 255 of them.
   * - Software changes ``PIC_SIZE`` and ``STRIPE_FIRST`` only while
       ``CTRL.ENABLE`` is 0 and all tiles are idle (``STATUS`` busy at
       0).
     - A block is cut at the stripe bound of its own tile, and the
       serving tile converts each row with its own ``STRIPE_FIRST`` when
       the read arrives, so a change under traffic can give wrong
       samples.
   * - The store returns each word exactly two cycles after its request
       and never stalls.
     - The tile cannot stop a read once it is granted.

Held-cycle count
----------------

Two registers serve the software that schedules the cores (Interface,
section Held-cycle count). ``HELD_CYCLES`` counts the cycles in which reads
of the tile named in ``HELD_SELECT`` wait at its watermark gate, so
software can see how long the pictures in flight hold each other up and set
their overlap. To measure tile ``c``, write ``c`` to ``HELD_SELECT`` (which
also restarts the count), or write any value to ``HELD_CYCLES`` to restart
the count of the tile already selected, and read ``HELD_CYCLES`` later. The
count saturates after about 3.6 s of held cycles at 1.2 GHz. Both registers
are cleared by the core reset, and an access during the core reset ends
with SLVERR, like the other core-domain registers.

Clocks
------

``clk`` runs at 1.2 GHz (833 ps at SS 0.63 V 100 C) and ``axi_clk`` at 600
MHz. ``axi_clk`` must be ``clk`` divided by two at the clock source, and
its rising edges must reach the block's ports within 40 ps of a rising edge
of ``clk``. The block's constraints take that 40 ps as inter-clock
uncertainty, so the chip's clock distribution must hold it at all corners.
A path between the two clocks therefore has one ``clk`` period less those
40 ps, 793 ps, and since the two trees share no path inside the block, both
insertion delays are derated in full. Both clocks must run while either
reset is asserted, since the reset synchronisers act on clock edges. The
insertion delay of both clocks at the block's registers is given in section
Clock insertion delay.

Resets
------

``rst_n`` (core domain) and ``axi_rst_n`` (AXI domain) are active low and
may be asserted and released at any time. Each must be held for at least
four cycles of its clock. The block synchronises both edges, so a
domain enters and leaves reset a few cycles after its pin changes.
Either reset may be applied alone. Interface, section Resets, gives what
each does and the exact edges at which the ports stop and start again. A
core reset returns the configuration to an 8K picture (7680 x 4320 samples
in eight stripes of 540 rows) with ``CTRL.ENABLE`` at 1, so the tiles take
descriptors as soon as the reset ends. For any other
geometry software must clear ``ENABLE``, program ``PIC_SIZE`` and
``STRIPE_FIRST`` and set ``ENABLE`` again after each core reset, and the
cores must not fetch before it has done so. In ``test_mode`` the reset
pins drive the domains directly, and ``rst_n`` must then be low over at
least two rising edges of ``clk`` and ``axi_rst_n`` over one of
``axi_clk``.

Port timing
-----------

The top's port budgets are the specification's limits and stand in the
top's constraints. Specification, section Port budgets, gives them as
maximum delays and derives the tile's from them. Every budget counts from
the clock edge as it reaches the block's registers, which the constraints
take as the register nearest the mean arrival of that clock at each corner.
The chip's clock tree must therefore bring the edge to the cores' registers
at the same time as to the block's registers. The insertion delay that this
takes is given in section Clock insertion delay, and the block's Liberty
views carry it as clock-tree-path arcs on ``clk`` and ``axi_clk``.

The hold side of the contract is the minimum delay. The block is built and
signed off with a minimum delay of 0 ps on every port group, in both modes.

=========================================  ====  ===========  ===============  ===============
port group                                 dir   clock        minimum, func    minimum, shift
=========================================  ====  ===========  ===============  ===============
``fetch_valid``, ``fetch_x`` to            in    ``clk``      0 ps             0 ps
``fetch_pic``
``fetch_ready``                            out   ``clk``      0 ps             0 ps
``seg_ready``                              in    ``clk``      0 ps             0 ps
``seg_valid``, ``seg_data``, ``seg_row``,  out   ``clk``      0 ps             0 ps
``seg_col``, ``seg_last``
``store_rsp_data``                         in    ``clk``      0 ps             0 ps
``store_req_*``                            out   ``clk``      0 ps             0 ps
``wm_pic``, ``wm_row``                     in    ``clk``      0 ps             0 ps
AXI4-Lite inputs                           in    ``axi_clk``  0 ps             0 ps
AXI4-Lite outputs                          out   ``axi_clk``  0 ps             0 ps
``scan_in[34:0]``                          in    ``clk``      0 ps             0 ps
``scan_out[34:0]``                         out   ``clk``      0 ps             0 ps
``scan_in[35]``                            in    ``axi_clk``  0 ps             0 ps
``scan_out[35]``                           out   ``axi_clk``  0 ps             0 ps
``scan_en``, ``test_mode``                 in    ``clk``      held at 0        held at 1
``rst_n``, ``axi_rst_n``                   in    none         not checked      held at 1
=========================================  ====  ===========  ===============  ===============

The reset pins are asynchronous and feed only the first stage of their
synchronisers, so hold is not checked on them and their wire is bounded to
one ``clk`` period, 833 ps.

A minimum input delay of 0 ps lets an input change at the earliest at the
clock edge at the block's registers. The block's own paths from its pins
then meet hold, with 8 ps of hold uncertainty, at every corner of the
sign-off. A core must keep every output that drives the block steady until
that edge, so its minimum output delay (clock-to-output and wire, at the
fast corner), counted from the edge at the block's registers, must be at
least 0 ps.
Counted from the edge at the block's clock port, it must be at least the
block's mean insertion delay, which the sign-off's constraints take at
each corner (section Clock insertion delay, column mean). A core's clock
that reaches its registers ahead of the block's registers counts against
this, and so does any skew of the chip's tree between them.

For an output, the block keeps the old value until the edge at its
registers, with at least 18.0 ps to spare at FF after the 8 ps of hold
uncertainty (the flat check's session at FF on the build of run 11 of the
record Sign-off from a clean checkout, with a report of the hold paths to
every output, worst at ``seg_data[2092]`` from tile 6). A core's capturing
register may need no more hold time than the wire from the block's pin and
that margin give it.

Scan test
---------

The block has 36 scan chains, each kept to one clock domain. Scan shift is
the mode ``shift`` of the constraints and of the sign-off, with the pins
held as below.

==========================  ================================================
pin                         during shift
==========================  ================================================
``test_mode``               1, so the reset pins drive the domains directly
``rst_n``, ``axi_rst_n``    1, both domains out of reset
``scan_en``                 1, every flop takes its scan input and every
                            clock gate is open
``clk``, ``axi_clk``        10 ns (100 MHz), rising edges aligned
``scan_in``                 arrives at most 5.0 ns and at least 0 ps after
                            the edge at the block's registers
``scan_out``                valid at most 5.0 ns after the edge at the
                            block's registers, and held until that edge
==========================  ================================================

Other inputs do not reach the chains while ``scan_en`` is 1. In ``func``
mode ``scan_en`` and ``test_mode`` must be 0.

The chains are stitched by place after global placement and put in
clock-leaf order once the clock tree is built, each keeping its flops. The
lengths are those of the release layouts (the floorplan checks of both
levels in the log of run 11 of the record Sign-off from a clean checkout),
and that run's shift check (``make checks``) shifted a pattern through all
36 chains of the routed netlists and got it back after exactly these
lengths.

==========  ===========  ============  ===========================  ===============
chains      ports        clock         flops per chain              output
==========  ===========  ============  ===========================  ===============
0 to 31     31:0         ``clk``       2,690 (chains 4c to 4c+2),   not inverted,
                                       2,689 (chain 4c+3)           inverted
32, 33      32, 33       ``clk``       2,000                        not inverted
34          34           ``clk``       1,999                        inverted
35          35           ``axi_clk``   99                           inverted
==========  ===========  ============  ===========================  ===============

Tile ``c`` owns chains ``4c`` to ``4c+3``, which hold all 10,759 of its
flops. Chains 32 to 35 hold 6,098 of the top's 6,102 flops. The four left
out are the two stages of each reset synchroniser, which sample a pin that
may change at any time and are bypassed in ``test_mode``. A chain gives its
pattern back inverted when its length is odd. The longest chain needs 2,690
shift cycles, 26.9 us at 100 MHz, and the shift check ran 2,818 (128 more,
to compare the output).

The same run signed off ``shift`` at SS, TT and FF with a setup slack of at
least 4.54 ns (SS, the top) and a hold slack of at least 3.5 ps (FF, the tile).

A capture cycle needs ``scan_en`` at 0 with ``test_mode`` still at 1, and
that combination is in no mode of the sign-off, since ``func`` holds
``test_mode`` at 0 and ``shift`` holds ``scan_en`` at 1. With both resets
at 1, ``test_mode`` only selects the reset pins, which are then constant,
so a capture uses the functional paths that ``func`` times. The table shows
what that leaves.

========================================  ==========================================
capture needs                             covered by
========================================  ==========================================
functional paths, setup                   ``func`` at 0.833 ns (``clk``) and 1.666 ns
                                          (``axi_clk``), SS, TT and FF
functional paths, hold, both clocks'      ``func``, whose hold checks include the
rising edges aligned                      aligned edges of the two clocks
``scan_en`` falling before the capture    no run, because ``scan_en`` is a constant
edge and rising after it                  in both modes and its tree is not timed
reset pins with ``test_mode`` at 1        no run, so both resets must stay at 1
                                          through capture
capture at speed (1.2 GHz) with           no run
``test_mode`` at 1
patterns and fault coverage               no run, since the block has no test
                                          patterns
========================================  ==========================================

A capture at the shift rate should therefore work, but no run has timed
it. The tester should give ``scan_en`` a whole shift period (10 ns) on each
side of the capture edge. Capture at speed needs a capture mode in the
block's constraints and sign-off first.

Physical integration
--------------------

The core pins are on the west edge, each core's pins in line with its
tile, and its watermark pins beside the channel south of that tile. The
AXI4-Lite pins, ``axi_clk`` and ``axi_rst_n`` are on the north edge, and
``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan ports on the
east edge. The outline is 132.516 um by 971.460 um (the top's sign-off in
the release run).

The block routes signals on M1 to M7. M8 and M9 carry the block's power
mesh under the bumps, so the chip must route no signal on M8 or M9 anywhere
inside the block's outline.

The block's VDD and VSS bumps and their coordinates are in Grid note,
section Bump map, and the chip's bumps must sit there, since the block's
grid and its drop figures are built on them.

Power
-----

The table gives the power over the peak workload's measured window (595 to
3,091 ns of the bench run ``workload``, 3,000 cycles, every tile sending a
segment each cycle while serving its partner), on the release layouts
(run 11 of the record Sign-off from a clean checkout).

=================  ==========  ==========  =============================
corner             top's own   each tile   whole block (top and 8 tiles)
=================  ==========  ==========  =============================
SS, 0.63 V, 100 C  26.8 mW     16.09 mW    155.5 mW
TT, 0.70 V, 25 C   33.25 mW    20.01 mW    193.35 mW
FF, 0.77 V, 0 C    42.3 mW     25.85 mW    249.1 mW
=================  ==========  ==========  =============================

The budget should take the FF figure, 249.1 mW, which is the highest.
Leakage is highest at SS, 1.38 mW of the block (0.13 mW at TT and 0.07 mW
at FF).

The TT figures are the sign-off's own (power check of both levels). The SS
and FF figures come from ``make tile-power-corners`` and
``top-power-corners``, one OpenROAD session per corner and level: the
routed DEF with the kit's LEF, the kit's Liberty files of the corner, the
sign-off's extracted parasitics and port loads, and the activity file that
the sign-off's power check wrote from the bench run. The top's session
reads the tile's Liberty view of the corner, with its clock-to-output arcs
read as combinational arcs as the sign-off reads them at TT, and counts no
power inside the tiles. Each tile's power comes from the tile's own
session and activity (that of tile 0 in the bench run) and is counted
eight times. Run at TT, the same sessions give the sign-off's figures
within 0.01% (20.012 against 20.013 mW a tile, 193.346 against 193.351 mW
the block), and in the SS and FF sessions every pin took its activity from
the file.

Views and corners
-----------------

======  ==============  ===============================================
corner  conditions      use
======  ==============  ===============================================
SS      0.63 V, 100 C   setup at 1.2 GHz, slew and capacitance limits
TT      0.70 V, 25 C    power, clock slew, static drop
FF      0.77 V, 0 C     hold
======  ==============  ===============================================

The chip should time the block at each corner with the block's Liberty view
of that corner, or with the netlist and SPEF under the top's constraints.
The sign-off checked setup and hold at all three corners in both modes.
The margins that bind are setup at SS and hold at FF: +10.2 and +6.8 ps at
the top, +8.3 and +3.5 ps in its tile, and +10.3 and +6.2 ps in flat
timing. The Liberty views model the ``func`` mode only, because they are
written under the ``func`` constraints. Timing of scan shift at the chip
needs the netlist, the SPEF and the constraints of ``shift`` in the
repository.

Some figures rest on an estimate or an ideal:

* The static drop (Grid note, section Power and drop) takes ideal supplies
  at the bump points, with no bump or package resistance, and covers no
  dynamic drop. It is computed at the TT power. No drop analysis was run
  at FF, where the current is 1.17 times that at TT (249.1 mW at 0.77 V
  against 193.35 mW at 0.70 V).
* Power comes from a simulation without cell delays, so glitch power is
  left out. Every tile is counted at the power of tile 0.
* The kit has one set of extraction rules, so the parasitics are the same
  at every corner.
* Electromigration is not checked, since the kit gives no current limits.

Hand-off views
--------------

``make handoff`` builds every view below from the routed layouts, and
``make signoff`` ends with it. Each Liberty view is written in a session of
its own corner. The tile's views are under
``build/stitch_tile`` (GDS) and ``build/stitch_tile/final_views``, the
top's under ``build/stitch_top`` (GDS) and ``build/stitch_top/views``.

=======  =====  ===========  ========================  ==============================================
view     level  corners      make target               run that reads it
=======  =====  ===========  ========================  ==============================================
GDS      tile   --           ``tile-gds``              the tile's sign-off (DRC, LVS), the top's GDS
                                                       merge and sign-off
GDS      top    --           ``top-gds``               the top's sign-off (DRC, LVS)
LEF      tile   --           ``tile-final-views``      every stage of the top's layout, the top's GDS
                                                       merge and sign-off
LEF      top    --           ``top-views``             none
Liberty  tile   SS, TT, FF   ``tile-final-views``      the top's synthesis and layout at SS, its
                                                       layout from the clock tree on at FF, and the
                                                       top's sign-off at all three (TT in its power
                                                       check)
Liberty  top    SS, TT, FF   ``top-views``             none
netlist  tile   --           ``tile-final-views``      ``make check-flat``
netlist  top    --           ``top-views``             none as a view. ``make check-flat`` reads
                                                       ``final.v``, the same file
SPEF     tile   SS, TT, FF   ``tile-final-views``      ``make check-flat`` at SS and FF, none at TT
SPEF     top    SS, TT, FF   ``top-views``             none as a view. ``make check-flat`` reads
                                                       ``final.spef``, of which the FF view is a
                                                       copy
SDC      tile   ``func``     ``tile-final-views``      none
SDC      top    ``func``     ``top-views``             none
=======  =====  ===========  ========================  ==============================================

The top's LEF, Liberty and SDC views are read by no run of the project, so
nothing has checked them against the layout. The document Grid note goes
with the views, for the bump map, the grid and the drop at each tile
position.

Clock insertion delay
---------------------

The table gives the insertion delay of ``clk`` and ``axi_clk`` from the
block's clock ports, with the 5% derates of the constraints (minimum early,
maximum late), on the release layouts (run 11 of the record Sign-off from a
clean checkout). Minimum and maximum cover every register, the tiles'
registers included. The mean is taken over the top's own registers, midway
between early and late arrival, and is the figure from which the
constraints count the port budgets. The last column is the difference of
the two clocks' means, which is the skew between the two ports that a chip
tree would see if it balanced each port to its own insertion delay. At FF
that uses 19.5 ps of the 40 ps that the constraints allow between the ports
(section Clocks).

======  ========  ========  =========  ============  ============  =============  ===============
corner  ``clk``   ``clk``   ``clk``    ``axi_clk``   ``axi_clk``   ``axi_clk``    ``clk`` minus
        min       max       mean       min           max           mean           ``axi_clk``
======  ========  ========  =========  ============  ============  =============  ===============
SS      392.6     508.2     452.3      426.2         484.9         455.9          -3.6
TT      299.8     393.5     344.8      314.1         356.9         335.7          +9.0
FF      247.4     328.1     284.1      247.7         281.4         264.6          +19.5
======  ========  ========  =========  ============  ============  =============  ===============

All figures are in ps, for the rising edge. The ``clk`` minimum lies at
tile 2's pin, with the tile's internal latency, and the maximum at the core
reset copy of tile 5 (``g_core_reset[5].u_port_copy``), at every corner.
The eight tiles' ``clk`` pins and the tile's own tree, from its pin to its
10,759 registers, give:

======  ===========  ===========  ===========  ===========  ===========
corner  tile pins    tile pins    in the tile  in the tile  in the tile
        earliest     latest       min          max          mean
======  ===========  ===========  ===========  ===========  ===========
SS      235.9        292.0        163.9        223.7        193.3
TT      184.9        231.9        117.7        161.9        140.4
FF      156.4        197.9        92.2         131.2        111.8
======  ===========  ===========  ===========  ===========  ===========

The earliest pin is that of tile 2 and the latest that of tile 5 at every
corner. The tile's figures are those of the tile alone under its own
``func`` constraints. Its Liberty view carries its tree as clock-tree-path
arcs.

``make clock-insertion`` measures these figures in one OpenROAD session per
corner and level on the release run's sign-off outputs: its layout
(``layout/final.odb``), its extraction of the corner (``parasitics/SS.spef``
and so on), the Liberty files that its timing session of the corner read
(the tile's view of the corner among them at the top) and the ``func``
constraints, read after the SPEF, with propagated clocks. Minimum and
maximum are those that ``report_clock_latency -include_internal_latency``
prints, and at the tiles' pins their earliest early and latest late
arrivals. The means are the sign-off's own figures
(``clock_arrival_clk_func_SS_ns`` and the like in each level's
``report.json``).

The ``axi_clk`` chain is matched to ``clk`` at the crossing registers, not
to the mean of all registers (Specification, section Clock distribution),
which is why the two means differ. The crossing paths keep their setup and
hold slack at every corner.

Release history
---------------

The sections above give release 1.3, which is signed off at commit
``660b647`` (run 10 of the record Sign-off from a clean checkout). Their
figures come from run 11 of that record, a rebuild of the head whose
sign-off gave the same figures as run 10. Releases 1.0, 1.1 and 1.2 are
rebuilt at their own commits (``4573693``, ``01bdead`` and ``d5c44c3``),
and the figures of these notes for each of them are in the table at the
end.

Release 1.1
~~~~~~~~~~~

Release 1.1 added the held-cycle count as an ECO of the released top. The
ports, the pins, the outline, the port budgets and the tile stayed those of
release 1.0. The top's GDS, netlist, SPEF and Liberty views at SS, TT and
FF were new (``make eco-gds`` and ``eco-views``, under
``build/stitch_top_eco`` at that commit), its LEF was the same abstract of
the same outline and pins, and its SDC was unchanged. The chip took the
tile's views of release 1.0 with the top's views of release 1.1. Chain 32
held the 37 new flops as well, 1,999 in all, and gave its pattern back
inverted.

Release 1.2
~~~~~~~~~~~

Release 1.2 is a full spin of both levels with the held-cycle count in the
RTL. The ports, their names, widths and budgets, the register map and the
rules above stay as in release 1.1, and so does the hold contract at the
ports (a minimum delay of 0 ps on every port group). Every view of both
levels changes (GDS, LEF with outline and pin positions, Liberty, netlist,
SPEF and SDC). The pin order and the pins' sides, layers and lane bands
stay, and every pin moves with the band it is in. The bump map is new
(Grid note, section Bump map).

Release 1.3
~~~~~~~~~~~

Release 1.3 is a speed grade of release 1.2 for cores that run at 1.2 GHz.
It keeps the function and the cycle behaviour at every port, the ports,
the pin order, sides, layers and lane bands, the tile outline, the top
die, the channels, the bump map and the hold contract at the ports, so a
chip that places release 1.2 takes it without a floorplan change. For the
chip it changes these:

* ``clk`` runs at 1.2 GHz and ``axi_clk``, still ``clk`` divided by two,
  at 600 MHz. No integer division of 1.2 GHz gives the 500 MHz of the
  requirements, so the AXI4-Lite side runs 20% faster than with release
  1.2.
* The window of a path between ``clk`` and ``axi_clk`` is 793 ps, and the
  reset pins' wire is bounded to 833 ps.
* The port budgets stay in picoseconds, so the block's share of each
  cycle is 167 ps less.

Every view of both levels is new (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC). ``make lef-compare`` against release 1.2's views,
rebuilt at ``d5c44c3``, finds the tile's abstract unchanged (97.092 x
116.100 um and all 1,600 pins, with their directions, layers and shapes),
and the top's outline and 6,214 of its 6,218 pins unchanged. Four test
pins on the east edge, ``scan_out[32]``, ``scan_in[33]``, ``scan_out[33]``
and ``scan_in[34]``, stand where the top's own scan chains split, and they
move by 0.2 to 2.1 um.

Figures by release
~~~~~~~~~~~~~~~~~~

==================================================  =====================  =====================  ======================
figure                                              release 1.0            release 1.1            release 1.2
==================================================  =====================  =====================  ======================
clock periods, reset pins' wire                     1.0 / 2.0 ns, 1.0 ns   1.0 / 2.0 ns, 1.0 ns   1.0 / 2.0 ns, 1.0 ns
tile outline (die), um                              97.416 x 116.640       97.416 x 116.640       97.092 x 116.100
tile core, um                                       95.256 x 114.480       95.256 x 114.480       94.932 x 113.940
tile lane band, um                                  3.296                  3.296                  3.279
top die, um                                         132.84 x 976.05        132.84 x 976.05        132.516 x 971.460
tile channel, um                                    5.088                  5.088                  5.052
bump map (Grid note)                                VDD x 3.92 + 50 k,     VDD x 3.92 + 50 k,     VDD x 3.76 + 50 k,
                                                    y 13.04 + 50 k         y 13.04 + 50 k         y 10.72 + 50 k
tile chains                                         2,714 / 2,714 /        2,714 / 2,714 /        2,685 / 2,685 /
                                                    2,714 / 2,712          2,714 / 2,712          2,685 / 2,683
top chains 32 to 35                                 1,962 / 1,962 /        1,999 / 1,962 /        1,977 / 1,977 /
                                                    1,961 / 99             1,961 / 99             1,975 / 99
shift, setup SS / hold FF, worst level              --                     --                     4.46 ns (top) /
                                                                                                  6.4 ps (tile)
power SS / TT / FF, block, mW                       130.1 / 163.5 /        -- / 163.6 / --        121.4 / 152.5 /
                                                    209.6                                         195.6
power SS / TT / FF, each tile, mW                   --                     --                     12.66 / 15.92 /
                                                                                                  20.48
power SS / TT / FF, top's own, mW                   --                     --                     20.1 / 25.2 / 31.8
leakage at SS, block, mW                            --                     --                     0.71
peak workload's measured window, ns                 --                     --                     715 to 3,715
top setup SS / hold FF, ps                          +21.7 / +2.7           +25.2 / +2.7           +23.4 / +7.0
tile setup SS / hold FF, ps                         --                     +50.4 / +6.1           +25.8 / +6.4
flat timing, setup SS / hold FF, ps                 +28.7 / +4.2           +28.7 / +7.7           +19.8 / +7.1
output hold to spare at FF, ps                      --                     --                     7.4 (``seg_data[2495]``,
                                                                                                  tile 7)
``clk`` mean, SS / TT / FF, ps                      591.1 / 427.8 /        --                     603.8 / 438.4 /
                                                    333.7                                         342.8
``axi_clk`` mean, SS / TT / FF, ps                  621.7 / 431.0 /        --                     590.9 / 409.6 /
                                                    322.6                                         306.6
``clk`` minus ``axi_clk`` mean, SS / TT / FF, ps    --                     --                     +12.9 / +28.8 /
                                                                                                  +36.2
``clk`` min to max, SS, ps                          485.3 to 635.5 (1)     --                     519.4 to 698.6
``clk`` min to max, TT, ps                          347.9 to 464.8 (1)     --                     380.3 to 509.5
``clk`` min to max, FF, ps                          270.7 to 366.1 (1)     --                     298.7 to 411.2
``axi_clk`` min to max, SS, ps                      583.9 to 664.6 (1)     --                     552.8 to 629.3
``axi_clk`` min to max, TT, ps                      404.5 to 460.6 (1)     --                     383.3 to 436.3
``axi_clk`` min to max, FF, ps                      302.6 to 345.0 (1)     --                     286.9 to 326.9
tile ``clk`` pins, min to max, SS / TT / FF, ps     --                     --                     311.9 to 364.9 /
                                                                                                  234.4 to 275.9 /
                                                                                                  188.7 to 223.5
in the tile, min to max (mean), SS, ps              --                     --                     214.7 to 288.0 (253.0)
in the tile, min to max (mean), TT, ps              --                     --                     148.4 to 200.4 (175.4)
in the tile, min to max (mean), FF, ps              --                     --                     110.8 to 153.2 (133.1)
==================================================  =====================  =====================  ======================

(1) On the flow's extraction (``final.spef``), which put the ``clk`` mean
22 to 27 ps earlier than the sign-off's extraction and the ``axi_clk`` mean
within 3 ps of it. The means of both releases are the sign-off's. A dash
marks a figure that the table does not give for that release. Release
1.1's setup moved from +21.7 to +25.2 ps through the reference register of
the port budgets, not through its path (record ECO of release 1.1).
Release 1.2's figures are those of its release run (record Sign-off from a
clean checkout, run 8), measured as the sections above describe.
