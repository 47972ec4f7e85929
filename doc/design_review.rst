Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it. They worked concrete cases through it
and recomputed its budgets, and reported only faults that they could show
with a failing case. Each fix below is part of the Specification or
Interface, or is a rule for the cores in Integration notes.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The stitch-buffer credit loop was four cycles, not three. A word that
       spends a cycle in the buffer before rotator stage 1 keeps its credit
       away for four cycles, so 3 entries gave 750 per mille and 2 gave 500,
       against 1000 and 667.
     - An empty buffer is bypassed from the spine register into rotator
       stage 1, and the credit goes back in that cycle from registered
       state. Credit pins are not registered and ``seg_ready`` passes a skid
       register. The request links work the same way. Fallback is a
       four-cycle loop with ``STITCH_DEPTH`` 4.
     - ``neighbour`` at least 990 per mille. The same run built at
       ``STITCH_DEPTH`` 2 (``make test-depth2``) about 667. Pipeline
       protocol model.
   * - R2
     - high
     - South crossings missed the request limit. In row order a 72 x 72
       block with 64 local rows reaches the neighbour's store at about
       cycle 200, and any south crossing with two local words is late.
       Reading the neighbour rows early instead breaks the return limit.
     - Every block issues its neighbour run first. Segments return as the
       neighbour run and then the local run, each in row order, with the
       block row on ``seg_row``.
     - ``latency`` over blocks crossing north and south at each pair,
       local parts of 1 to 71 rows, widths 1, 32, unaligned 64 and 72.
       Request at most 9 cycles, return at most 10.
   * - R3
     - high
     - The gate could not tell pictures apart, since the descriptor carried
       only a slot. A requester one picture ahead reads slot B, which its
       owner has not started and which still holds the picture before, and
       gets stale samples with no error. Holding on any slot match
       deadlocks two cores instead.
     - The descriptor carries the reference picture number (8 bits). Each
       core publishes the number it is building and its completed rows. An
       earlier picture passes, the same picture passes once the row is
       complete, and a later one is held.
     - Message protocol model with a requester one picture ahead. Bench run
       ``watermark``, with one core stalled mid-picture while its
       neighbour references the next picture, and a read of a completed
       older picture that must pass at once.
   * - R4
     - high
     - Two copies of the configuration drifted apart across resets. With
       AXI out of reset and the core domain still held, software programs
       size and enable, the core copy stays at its defaults, and the tiles
       run disabled while reads show the programmed values.
     - Configuration and counters have one home, in the core domain. An
       access to it during a core reset completes with SLVERR and changes
       nothing. An AXI reset alone clears only the AXI interface.
     - Bench run ``corereset`` (program during reset, then after it,
       fetch in the first cycle after it ends). Bench run ``axireset``
       (mid-traffic, with read-back, and an access in the first cycle
       after it ends).
   * - R5
     - high
     - Columns outside the picture were lost. At x = 7700, width 16, on a
       picture 7680 samples wide, the splitter read word 240, past the row,
       and never word 239, which holds the edge sample. The same happened
       at x = -40.
     - The splitter clamps word columns to the first and last word, always
       reads the edge word, and passes pad counts to the rotator.
     - Bench runs ``edges`` and ``random``, with both failing cases and blocks
       partly and wholly outside each picture edge at tiles 0 and 7,
       against the reference model.
   * - R6
     - medium
     - The peak workload was not defined. The round robin halves two
       requesters on one store, so a workload with all tiles crossing
       north leaves tiles 0 and 1 at 500 per mille and store 7 idle.
       Unaligned rows of 64 samples cap at 667.
     - The peak workload is a pairwise exchange (0 with 1, 2 with 3, and so
       on), aligned blocks 32 or 64 wide, each tile fetching only from its
       partner's stripe.
     - ``workload`` checks that no store port sees two requesters in a
       cycle of the measured window, and ``segment_rate_permille`` at least
       990.
   * - R7
     - medium
     - A change from a local run to a neighbour run left about five empty
       cycles at the segment port, because the neighbour path has five more
       registers. Back-to-back 23 x 23 crossing blocks ran near 820 per
       mille.
     - The next block's neighbour run is issued while the current local run
       is read, and the local return path has enough places for local reads
       to run ahead while a neighbour run plays.
     - ``backtoback`` with 23 x 23 and 72 x 72 blocks crossing north and
       south, rate printed. A rate under 990 is listed as a miss.
   * - R8
     - medium
     - The 1 ns window between ``clk`` and ``axi_clk`` was taken whole.
       Separate trees differ by about 250 ps, which leaves about 660 ps for
       a 700 um status path from tile 7, and hold fixing on 240
       configuration bits would cost about 2,900 buffers.
     - The ``axi_clk`` tree is built to the insertion delay of ``clk`` at
       the crossing registers. Configuration and counters sit on ``clk``
       next to the AXI interface, so long wires are ``clk`` to ``clk``.
     - After the clock tree, both clocks' latency at the crossing registers
       and the inter-clock setup and hold at SS and FF are reported.
   * - R9
     - medium
     - The control pins did not fit in one lane band. Bands of 2.6 to 3.2 um
       give about 90 to 107 tracks against about 300 east control pins.
       Core 7's watermark pins had no channel south of its tile.
     - A control band of about 9 um in the middle of each edge, lanes 0 to
       15 above it and 16 to 31 below. A routing strip of at most 10 um
       along the south edge for core 7.
     - Floorplan check in CI, which holds each pin to its band, edge and
       layer, and each core's watermark pins to a channel or the strip.
   * - R10
     - medium
     - Neither IR analysis saw the drop along the tile's M6 between the
       top's M7 straps, about 0.12% at a 20 um M7 pitch, 0.47% at 40 um and
       0.73% at 50 um, on top of the tile's own drop.
     - The M7 pitch over the tile column is fixed at 20 um or less. The
       tile's analysis takes its supply only at the M7 crossing points on
       its M6.
     - Tile sign-off with those points as its sources. The top's drop
       report at each tile position adds the tile's figure.
   * - R11
     - low
     - Counters on ``axi_clk`` missed one-cycle core events and counted
       back-to-back events as one.
     - Counters live in the core domain (R4).
     - Bench run ``registers``, with errors on consecutive cycles and
       on both ``clk`` phases of ``axi_clk``, read back against the model.
   * - R12
     - low
     - Readies stayed high for a cycle after an asynchronous reset
       assertion, so a handshake could complete in reset.
     - Every ready is gated by its domain's synchronised reset. S2 settles
       the timing, and readies fall at the edge at which the synchronised
       reset asserts.
     - Bench runs ``corereset`` and ``axireset``, with the reset asserted
       between clock edges and a transfer offered.
   * - R13
     - low
     - One pair of scan ports cannot serve chains kept to one clock domain.
     - ``scan_in`` and ``scan_out`` are vectors, with 4 chains per tile and
       3 ``clk`` and 1 ``axi_clk`` chains in the top.
     - Scan shift simulation through each chain at both levels.

The review also checked these and found them sound: the total size
(8 x 25,000 + 16,000 = 216,000), the IR split (3% / 1.25 = 2.4% = 0.6 + 1.8),
the direction rule and the spine merge (exclusive and free of deadlock), the
reach of a block (stripes of at least 128 rows against 128 rows of motion
and 72 of block), the north-crossing latencies, synchronous reset for the
ASAP7 scan flop, pin totals against the M4 and M6 tracks of both tile edges
and of the top's west edge, channel width, spine column capacity and the
west port budgets.

Second review
-------------

The plan with the fixes above was reviewed again in the same way. Four more
cases failed.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - id
     - severity
     - failing case
     - settled rule or fix
     - covered by
   * - S1
     - high
     - A long-term reference more than 127 pictures older than the current
       picture wraps in the modulo-256 compare, looks like a later picture,
       and its reads are held for ever.
     - For a reference more than 64 pictures older than its current
       picture, the core sends its current picture number minus 64. The
       slot still selects the data, and the gate sees an earlier picture.
     - Bench run ``watermark``, with a reference over 128 pictures
       old that must pass at once. Message protocol model.
   * - S2
     - high
     - An asynchronous reset assertion reached synchronous-reset flops that
       feed logic still running. An AXI reset alone could corrupt a write
       in the middle of its crossing, and ``fetch_ready`` could fall in the
       middle of a cycle.
     - Assertion is synchronised as well as release, by a two-stage
       synchroniser with no asynchronous clear. Its output, and in the core
       domain one register copied next to each user, is timed as an
       ordinary clocked path to every flop and ready. This also settles
       R12.
     - Bench runs ``corereset`` and ``axireset``, with the pin falling
       between clock edges and a transfer offered, and the traffic after it
       checked for damage.
   * - S3
     - high
     - The gate compares picture numbers, not slot contents. When an owner
       reuses a slot for a new picture while a neighbour still reads the
       old one, the read passes and returns samples of the new picture.
     - A core overwrites a slot only after both neighbours have received
       their last segment from the old picture in it (Integration notes).
     - The bench's core models keep the rule, and its store model changes a
       slot's contents on reuse, so a fault shows as wrong samples in any
       run.
   * - S4
     - medium
     - Paths between ``clk`` and ``axi_clk`` had no allowance for skew
       between the two clock ports, although the chip delivers them on
       separate wires.
     - The ports may be up to 40 ps apart. The constraints add this as
       inter-clock uncertainty for setup and hold on top of 30 and 8 ps,
       and the chip gets it as a limit for its clock distribution.
     - Sign-off timing of the top at SS and FF in ``func``.

Changes during design
---------------------

Two faults found during design changed the architecture, and they are kept
here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - high
     - Gating the tile's west readies and valids with ``rst_n`` inside the
       tile made a path from the reset pin on the east edge to the west
       outputs. With the tile budgets it has 1.0 - 0.30 - 0.60 - 0.03 =
       0.07 ns to cross the tile, which no placement meets.
     - The synchronised core reset passes one more register, copied next to
       each tile, each spine link and each core's west ports. The top gates
       ``fetch_ready``, ``seg_valid`` and ``store_req_valid`` in its west
       port strip, and the tile's outputs come from registered state.
     - Bench run ``corereset``, which checks the edges at which the
       top's readies and valids stop and start. Tile and top timing.
   * - D2
     - high
     - Found by the message protocol model. A tile reads a word from its
       north neighbour and keeps it in the stitch buffer while
       ``seg_ready`` is low. All north words have arrived, so it reads from
       the south neighbour, which holds a full set of credits and sends into
       the buffer that is still occupied. The buffer overflows.
     - The switch to the other neighbour waits until every word from the
       first has left the stitch buffer, so one buffer serves both.
     - Message protocol model. A bench test with a direction switch while
       ``seg_ready`` is held low.

A later change to the architecture is reviewed the same way before it is
built, and its rows are added here.

Release 1.1: held-cycle count
-----------------------------

The held-cycle count was reviewed as an ECO of the released top, against
the requirements and the plan, before it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The held bits cross the column unbuffered. Tile 7's ``STATUS``
       register lies about 700 um from the register block, and with new
       cells only at the north end and the released cells locked, its flop
       drives the whole wire: about 570 ps of slew and over 860 ps of path
       at SS against about 925 ps.
     - Each held bit gets an inverter beside its ``STATUS`` register and a
       repeater about every 90 um up the column, in place of fill, 27 in
       all, on a line clear of the ``clk`` trunk.
     - The ECO's routed timing and the sign-off ``slack`` and
       ``electrical`` checks at SS and FF. The worst paths through the new
       logic are in the ECO record.
   * - E2
     - high
     - Taking the changed registers' fan-in cones by name takes in the
       whole AXI read multiplexer, since the read-data register changes.
       Its released repeaters have no match in the new synthesis and are
       deleted, the readback nets lose their buffers, released cells are
       removed, and the patch grows to about 1,000 cells.
     - The ECO is the logic difference only. The new logic is two modules
       synthesised on their own, the counter with one merge per bit into
       the read-data register's D input and the address view at four
       address bits. The released read multiplexer and decoder stay.
     - ``frozen`` with placement kept and no released cell moved, removed
       or resized; ``equiv`` of the final netlist with the resynthesised
       patched RTL; the goal on added cells.
   * - E3
     - medium
     - A select write does not give a clean count. With tile 3 held every
       cycle and tile 6 never, a write of 6 in cycle t leaves 1 (the
       same-cycle rule), the registered bit still carries tile 3 into t+1,
       and software reads 2 for a tile that was never held.
     - A write to ``HELD_SELECT`` loads 0 into the registered bit and the
       count, and that cycle's held bit is not counted.
     - Bench run ``registers`` (its held-cycle cases, also run alone as
       ``heldcount``): a select change from tile 3, held in every cycle, to
       tile 6, never held, reads 0.
   * - E4
     - medium
     - The released top is filled, so the new cells have no free site, and
       removing fill to make room changes the frozen placement.
     - Each new cell takes the place of the fill nearest to where it
       belongs, and repair gets the fill within 3 um of the new cells. The
       fill goes back in after routing. The new flops and their leaf buffer
       are the ``[frozen]`` exceptions of the clock tree.
     - The ECO's placement reports (fill removed) and ``frozen`` passing
       with only those exceptions.
   * - E5
     - low
     - ``HELD_CYCLES`` listed as RW fails a register read-back test, since
       a write clears it.
     - Listed as read-only, cleared by a write whose data is ignored.
     - Bench run ``registers`` (also ``heldcount``): a pattern written to
       ``HELD_CYCLES`` reads back as the count since the clear, never as
       the pattern.

Building the ECO found one more fault, which is kept here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E6
     - high
     - The address view first took over every logic load of the four
       address bits. One load of each is the register's own hold path (its
       D input keeps the old address while the channel is full), so a held
       address would have become word 16 or 17 in the register itself.
       Sign-off ``equiv`` found the four registers' next states different.
     - Only the loads that lead to the decode get the view. A buffer that
       feeds both the hold path and the decode is looked through, and its
       decode loads are moved one by one.
     - ``equiv`` and ``rtl`` of the ECO's final netlist.

Release 1.2: power and area recovery
------------------------------------

The plan of the full spin after release 1.1 was reviewed in the same way
before it was built. P6 was found while P2 was being fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - Removing the top's port buffers breaks hold. The top's BUFx2
       (12.2 ps at FF with the early derate) covers the 10 ps by which a
       tile's registers may lag the top's, so a ``store_rsp_data`` path
       that the tile signs off at +6.1 ps reads about -4 ps at the top, and
       the cores' output hold at ``seg_data`` falls to about zero.
     - The tile's west minimum delays were derived again for each of three
       arrangements with one buffer per crossing and the cells counted at
       both levels. None saves cells at both: without the tile's buffers
       the top adds 3,779 repair and hold cells, without the top's the
       outputs fail hold at SS by 18.6 ps, and without the top's input
       buffers alone the flow puts them back, because the sign-off's
       ``electrical`` check wants a buffer at every port of each level.
       Both buffers stay and the west minimum delays stay at 0 ps.
     - Record Port buffers at the tile crossings (trials A, B and C with
       their cell counts and the failing paths); ``electrical`` and
       ``slack`` of both levels' sign-off.
   * - P2
     - high
     - The listed physical fixes cannot reach 155 mW. The flops clocked in
       every cycle at peak workload are untouched by them.
     - Power broken down by class and unit first. A 320-bit stage of the
       rotator was taken out in the RTL and then narrowed instead (P6).
       The breakdown showed about 1,270 flops of small queues, runs,
       positions and cut fields clocked in every cycle with no gate, and
       synthesis now gates their enables. The tile went from 17.17 to
       15.92 mW and the block from 163.6 to 152.3 mW (152.5 mW at the release
       run). The target stays at 155 mW.
     - ``make tile-power-classes`` and ``top-power-classes`` with their bad
       cases; record Power by class and unit; ``power`` of both levels'
       sign-off.
   * - P3
     - medium
     - The plan put a 155 mW goal in the locked top limits, which hold no
       power goal, and the top's ``power_mw`` was read as the top's own
       cells only.
     - ``power_mw`` of the top counts the eight tiles at their own runs'
       power. The target stays out of the limits, as the release's own.
     - README, section Release 1.2, against the top sign-off's
       ``power_mw``.
   * - P4
     - medium
     - A 25 ps spread cannot be met as measured: the 72 ps runs from the
       earliest early to the latest late arrival with 5% derates, which a
       perfect tree of 250 ps still spreads over 25 ps.
     - Skew is reported with the common path removed and without
       derates, with the derated spread beside it. The tree is built from
       the register banks: each gate at the centre of its entry, chains
       ordered by gate and then by leaf. A tighter bound on the builder
       reached 15 ps but cost 0.44 mW a tile in clock buffers, and was not
       kept.
     - ``make tile-clock-report`` (bad case: a missing SPEF) at SS and FF;
       ``make tile-hold-report`` for hold cells by class.
   * - P5
     - medium
     - A +15 ps setup floor at each level lets the top fail where a tile
       boundary path is sized down to +15 ps in the tile's own view.
     - No pass recovers area or power by sizing cells down after routing,
       at either level. The repairs' own moves are judged on the top's
       sign-off and on flat timing, against the +15 ps floor at each.
     - Top sign-off ``slack`` at SS; ``make check-flat``.
   * - P6
     - medium
     - The locked bench fixes timing facts: its held-cycle windows assume
       the request path's 8 cycles, its run at ``STITCH_DEPTH`` 2 expects
       600 to 720 per mille, and its ``latency`` run states the return
       path as exactly 6 cycles. Rotator stage 2 taken out made the return
       path 5 cycles and failed ``latency``.
     - The request path and the return path stay as they are. Stage 2 is
       kept as the register of the finished segment, 330 flops instead of
       447, with the whole shift in the cycle before it.
     - Bench runs ``latency``, ``registers``, ``corereset`` and the run at
       ``STITCH_DEPTH`` 2; record Rotator stage.

Building release 1.2 found one more fault, which is kept here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P7
     - medium
     - The top's port budgets count from the register nearest the mean
       clock arrival, and the flow, with both corners loaded, picked one
       in link 5 beside tile 5, where the sign-off and flat timing, one
       corner at a time, pick one in link 2. The flow's last hold repair
       read the south tiles' segment outputs about 21 ps better than
       either, and flat hold at FF was -0.5 ps on ``seg_data[1707]``.
     - A last hold round at FF alone (stage ``7_hold3``) repairs the top
       to the same 7 ps with the budgets as one corner sees them: 495
       hold buffers on 475 segment outputs of tiles 4 to 7.
     - ``make check-flat`` (hold at FF +7.1 ps); record Port budgets and
       the corners of a session.

Release 1.3: a 1.2 GHz speed grade
----------------------------------

The plan of the speed grade was reviewed in the same way, against the
requirements, by working the grade through release 1.2's design at 833 ps.
The grade is not closed yet, and the last column says what the head shows
(record Speed grade closure).

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - Faster port cells take away the hold cover at the tile boundary.
       The top's port buffer (12.2 ps at FF) covers the 10 ps by which a
       tile's registers may lag the top's, and as SLVT it falls to about
       8 to 10 ps, while an SLVT segment register loses 5 to 13 ps of
       clock-to-output at FF.
     - No SLVT anywhere, and the boundary derivation is done again for the
       LVT cells that synthesis and repair chose (Specification, section
       Port budgets): an LVT spine register leaves 18 ps past the lag
       against the assumed 25, which the top's own hold repair covers at
       the tile pin, and the west inputs keep 0. The first registers of
       the store responses, ``seg_ready`` and the scan inputs are LVT in
       the layout and the hold cells at both levels are LVT: the tile's
       own hold check at FF times them against a minimum delay of 0 ps at
       the pin, and the top's times the lag through the tile's views. The
       hold contract at the ports stays 0 ps.
     - Top sign-off ``slack`` hold at FF (+6.8 ps in release run 10, commit
       ``660b647``); ``make check-flat`` at FF (+6.2 ps); the derivation
       in the specification. Both meet the grade's +5 ps; the tile's own
       hold (+3.5 ps, ``scan_in[0]`` into a scan input) does not (README,
       section Release 1.3).
   * - S2
     - high
     - The port paths are not registered at their pins. At 833 ps the
       released layouts miss by 113 ps on ``fetch_*`` (clamps and the
       queue's shift mux between pin and register), by 141 ps on
       ``seg_ready`` (a clock gate's enable) and by 96 ps on the store
       responses (hold buffers), and the top by up to 142 ps through the
       tiles.
     - The descriptor queue takes the pins straight into its entries, the
       rotator's port registers are used in turn so that ``seg_ready``
       reaches no gate, and the west ports' own registers stand in a 6 um
       strip along the west edge. Measure-first and closure tables by
       port group.
     - Records Speed grade, measure first and Speed grade closure; tile
       and top sign-off ``slack`` at SS (+8.3 and +10.2 ps in release run
       10, commit ``660b647``); flat setup at SS (+10.3 ps). The store
       responses meet setup and hold at both levels; in the tile the
       cells' steps leave the worst of them short of the grade's +10 ps of
       setup and +5 ps of hold (listed).
   * - S3
     - medium
     - The readies are gated by the domain's synchronised reset, and a path
       from a synchroniser to the farthest tile's west pin would have about
       -8 ps.
     - Not a fault as stated: the top has a reset copy per core beside its
       west port strip, and the readies are gated by that copy. The reset
       copies to their loads are a group of the measure-first table.
     - Measure-first table (reset copies fail only into the tiles' spine
       and credit pins, 14 endpoints at release 1.2's layout, and none on
       the layouts of ``2d81c17``); top sign-off ``slack`` at SS, which
       passes at every endpoint in release run 10 (``660b647``).
   * - S4
     - medium
     - The credit loops have no fallback: a four-cycle loop at
       ``STITCH_DEPTH`` 4 gives 500 per mille in the locked run at depth 2
       against 600 to 720.
     - The credit inputs have a budget of their own (0.30 ns, after the
       top's link reset gate), and every credit pin selects between values
       worked out from registered state (Specification, section Flow
       control). The return path stays exactly 6 cycles.
     - Measure-first table, group credit paths (-105.3 ps at release 1.2,
       +74.6 ps on the tile of ``2d81c17``); the bench's run at ``STITCH_DEPTH`` 2
       (667 per mille) and its ``latency`` run.
   * - S5
     - low
     - ``axi_clk`` at ``clk`` divided by two runs at 600 MHz in this
       grade, and no integer division of 1.2 GHz gives the requirements'
       500 MHz. The crossing window of one nanosecond becomes 833 ps.
     - 600 MHz stated in the integration notes and beside the
       requirements' figure in the README. The crossing window is one
       ``clk`` period less the 40 ps between the clock ports, which the
       SDC gives as inter-clock uncertainty.
     - Top sign-off ``slack`` at SS on the crossing paths; integration
       notes, section Clocks.
