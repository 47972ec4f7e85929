Specification
=============

The stitcher serves motion-compensation reference fetches for an eight-core
8K decoder. Each core decodes one horizontal stripe of each picture and
keeps that stripe of the reference pictures in a local store. A
reference block near a stripe boundary needs rows that the neighbouring core
owns, and because consecutive pictures overlap in flight, that core may
still be building them. The stitcher reads the local rows from the core's
own store, fetches the others from the neighbour over a spine, holds any
row its owner has not yet completed, and returns the block to the core as
aligned 32-sample row segments.

The design has two levels. ``stitch_tile`` is hardened once and placed
eight times, one per core. ``stitch_top`` holds the eight tiles, the spine,
the watermark registers and the AXI4-Lite register block. All buffers are
flops, so there are no macros. The process is ASAP7, and ``clk`` runs at
1.2 GHz (833 ps at SS, 0.63 V, 100 C).

=====  ================  ================================  =======================  ==========================
level  module            instances                         planned cells            routing layers
=====  ================  ================================  =======================  ==========================
tile   ``stitch_tile``   8, ``u_tile_0`` to ``u_tile_7``   25,000 each, placed      M1 to M6
top    ``stitch_top``    1                                 12,000 own, synthesized  M1 to M7, M8 and M9 power
=====  ================  ================================  =======================  ==========================

What is seen at the ports and in the registers is specified in Interface.
This document explains how the design meets it and derives the main sizes
and margins. Numbers are from the plan unless a run is named with them.
Section Size gives the final sizes, and the other measured figures are in
the README and in the run records listed in Layout runs.

Tile
----

Data crosses the tile from west to east. The core side (west) takes fetch
descriptors and store words in and sends segments and store requests out.
The spine side (east) carries the cross-stripe requests and responses of
both neighbours, their credits, the watermarks and the configuration.

====================  =====================  ================================================
unit                  module                 job
====================  =====================  ================================================
fetch splitter        ``fetch_splitter``     Registers the descriptor, clamps rows and words
                                             to the picture, cuts the block at the stripe
                                             boundary into a neighbour run and a local run,
                                             and issues one read per store word from two
                                             sequencers, one for each run.
watermark gate        ``watermark_gate``     Holds a read until its owner has completed the
                                             row (Interface, section Reference pictures and
                                             watermarks).
store arbiter         ``store_arbiter``      Shares the store read port between local reads
                                             and both neighbours' requests, one read a cycle,
                                             and grants a read only against a reserved place
                                             for its word.
response router       ``response_router``    Sends each store word to the local return path
                                             or to the neighbour that asked, takes the
                                             neighbour's words into the stitch buffer, and
                                             hands words to the rotator in fetch order.
rotator               ``segment_rotator``    Aligns the block's first sample to sample 0
                                             from two consecutive words, pads columns
                                             outside the picture with the edge sample, and
                                             drives the segment port.
====================  =====================  ================================================

The tile has one parameter, ``STITCH_DEPTH`` (2 to 4, planned 3), and the
instances keep its default. Everything that differs between the eight
positions (stripe bounds, whether a neighbour exists) comes in on ports, so
one hardened tile serves all eight places in the column.

Segment order
~~~~~~~~~~~~~

A block's segments leave as its neighbour run first and then its local run,
each in row order, and ``seg_row`` tells the core where each one belongs. We
issue the neighbour run first because a block that crosses the south
boundary would otherwise read up to 71 local rows before its first
neighbour row and miss the request limit by far. The splitter's two
sequencers run side by side, so the next block's neighbour run can be
issued while the current block's local run is still being read. This keeps
the segment port busy across a change from a local run to a neighbour run,
whose path is several registers longer.

A tile has one response input and reads from one neighbour at a time. A
switch from the north neighbour to the south one (or back) waits until the
last word from the first neighbour has left the stitch buffer, so one
stitch buffer of ``STITCH_DEPTH`` entries serves both. Blocks are decoded in
raster order inside a stripe, so crossings of the north boundary come early
in a stripe and those of the south boundary late, and the switch is rare.

Latency
-------

Both limits are counted for an isolated block that crosses either
boundary, with ``seg_ready`` at 1 and nothing else in flight. The store
returns a word two cycles after its request. Cycle 0 is the cycle in which
the descriptor is accepted at the requesting tile's ``fetch_*`` ports.

=====  =====================================================  ============
cycle  request path                                           tile
=====  =====================================================  ============
1      descriptor queue entry at the tile input               requester
2      splitter, clamp and cut                                requester
3      splitter, word sequencer (first neighbour read)        requester
4      watermark gate                                         requester
5      request output register (``xreq_out_*``)               requester
6      spine register                                         top
7      arbiter input register and grant                       server
8      store request register (``store_req_*``)               server
=====  =====================================================  ============

The first read reaches the neighbour's store port in cycle 8, one cycle
inside the limit of 9. The descriptor queue is empty for an isolated block
and adds no cycle. The gate passes a read whose row is complete in the same
cycle, so a held read adds the hold time and nothing more.

On the return path cycle 0 is the cycle in which the word is on the serving
tile's ``store_rsp_data``.

=====  =====================================================  ============
cycle  return path                                            tile
=====  =====================================================  ============
1      store input register                                   server
2      response output register (``xrsp_out_*``)              server
3      spine register                                         top
4      rotator stage 1, straight from the spine register      requester
5      rotator shift and padding, segment register            requester
6      segment register at the port (``seg_*``)               requester
=====  =====================================================  ============

The segment leaves in cycle 6 against a limit of 10. The four spare cycles
are kept as margin and are not spent elsewhere. The interface states both
paths exactly, and the bench holds the design to 8 and 6 cycles.

The rotator's whole shift and the padding take cycle 5, from stage 1 into
a register that holds the finished segment and its place (330 flops).
Until release 1.1 the coarse shift ended cycle 4 in a 447-flop stage of
350 shifted bits, masks and edge samples, and the fine shift and padding
took cycle 5. At peak workload that stage is clocked in every cycle, and
the power of the tile's registers at TT makes it the rotator's largest
share (record Power by class and unit). The merged shift has +129 ps of
setup at SS on the routed tile, so the narrower register costs no timing.
Removing the stage altogether would make the return path 5 cycles, which
the bench's ``latency`` run rejects (record Rotator stage). For an unaligned row the
segment is completed by its second word, and cycle 0 is that word's. An
aligned crossing block therefore shows its first segment 16 cycles after the
descriptor is accepted (8 to the store, 2 in the store, 6 back).

Flow control
------------

A transfer between tiles passes one spine register, and both
link kinds use credits. The response link is the one that sets the rate. A
serving tile holds ``STITCH_DEPTH`` response credits for each neighbour and
loads its response output register only with a credit in hand. The
requesting tile returns a credit in the cycle in which it takes a word into
rotator stage 1, either straight from the spine register (stitch buffer
empty) or from the buffer. Neither tile registers its credit pins, so a
credit arriving at the server can load the output register in the same
cycle. The loop is three cycles long.

The table follows a neighbour stream with ``STITCH_DEPTH`` = 3. Words are
numbered, ``c0`` is the credit returned for word 0, and the credit count is
the server's at the start of the cycle.

=====  ===========  ==================  ================  ==============  ============
cycle  credits      server output reg   spine register    requester       credit pulse
=====  ===========  ==================  ================  ==============  ============
0      3            loads w0
1      2            w0, loads w1
2      1            w1, loads w2        w0                takes w0        ``c0`` out
3      0 + ``c0``   w2, loads w3        w1                takes w1        ``c1`` out
4      0 + ``c1``   w3, loads w4        w2                takes w2        ``c2`` out
5      0 + ``c2``   w4, loads w5        w3                takes w3        ``c3`` out
=====  ===========  ==================  ================  ==============  ============

From cycle 1 on the server sends a word each cycle. With two credits the
same stream runs as follows.

=====  ===========  ==================  ================  ==============  ============
cycle  credits      server output reg   spine register    requester       credit pulse
=====  ===========  ==================  ================  ==============  ============
0      2            loads w0
1      1            w0, loads w1
2      0            w1                  w0                takes w0        ``c0`` out
3      0 + ``c0``   empty, loads w2     w1                takes w1        ``c1`` out
4      0 + ``c1``   w2, loads w3
5      0            w3                  w2                takes w2        ``c2`` out
6      0 + ``c2``   empty, loads w4     w3                takes w3        ``c3`` out
=====  ===========  ==================  ================  ==============  ============

The output register is empty in cycles 3 and 6, so the rate is two words in
three cycles. In general a loop of L cycles with D credits gives min(D/L, 1)
words a cycle.

===================  ===========  ===============
loop                 credits      words per cycle
===================  ===========  ===============
3 cycles (planned)   2            0.667
3 cycles (planned)   3            1.0
3 cycles (planned)   4            1.0
4 cycles             2            0.5
4 cycles             3            0.75
4 cycles             4            1.0
===================  ===========  ===============

When ``seg_ready`` falls, the rotator stops taking words, words collect in
the stitch buffer and their credits stay at the requester. The buffer has
one entry per credit and cannot overflow. ``seg_ready`` acts only on the
two segment registers at the port (section Late west inputs), so it never
reaches a credit pin, and the credit output depends only on registered state
and ``xrsp_in_valid``.

The request link works the same way. For each neighbour the server has an
arbiter input register, which plays the part of rotator stage 1, and a
queue of ``REQ_CREDITS`` (3) entries behind it, which plays the part of the
stitch buffer. A request credit is returned in the cycle in which the
request moves into the arbiter input register.

Because the credit pins are not registered, the credit paths cross the tile
within one cycle. With the tile budgets below, a spine input arrives at
0.25 ns and a credit output must leave by 0.30 ns before the next edge, so at
833 ps the tile has 0.833 - 0.25 - 0.30 - 0.03 = 0.25 ns for the path from
``xrsp_in_valid`` to ``xcredit_rsp_*_out``. A credit input passes the top's
reset gating of the link after its spine register and reaches the tile about
0.30 ns after the clock, which leaves about 0.50 ns to the registers it loads.

Registering the credit inputs would make the loop four cycles long. Two
credits then give 0.5 words a cycle, and the ``neighbour`` run at
``STITCH_DEPTH`` 2 must show 600 to 720 per mille, so there is no such
fallback. The credit paths are built shallow instead:

- Beside each credit count a register says whether a credit is in hand. It
  is worked out in the cycle before, so a credit pin only completes a
  transfer that waits for it, through one gate into the ready and one more
  into the load.
- Every register that a credit changes (the credit counts and flags, the
  arbiter's return places, the request and response output registers)
  takes one of two values worked out from registered state, and the pin or
  the load makes the final select. Those values are kept nets in the RTL,
  because synthesis otherwise pulls the pins back into the arithmetic behind
  them. A neighbour return queue is pushed on every arrival and popped by
  the load alone.
- The data select of the response output register follows only the pin of
  the neighbour whose turn it is, so the 320 bits see one gate and its
  buffer tree. In a cycle without a load the register may take the other
  neighbour's word, which nobody reads, since ``xrsp_out_valid`` stays 0.
- Where ``xrsp_in_valid`` enters a credit output, a queue push or a queue
  pop, it passes one gate, and the local return path does not see it.

Before this structure the worst credit input path ran from
``xcredit_rsp_s_in`` through three full adders to the arbiter's room flag,
445 ps from pin to register, with +1.9 ps on the routed tile at SS and the
credit inputs at 0.30 ns. On the routed tile of commit ``a0e3132`` the
worst credit input path has +39.6 ps and ends in the read pointer of a
neighbour return queue, and the credit outputs have +117.3 ps (+81.5 ps
before).

Store loop and return places
----------------------------

A granted store read cannot be stopped, so its word must have somewhere to
go. The arbiter grants a neighbour read only when a place is free in that
neighbour's return queue on the serving tile, and a local read only when a
place is free in the local return path. A place is taken by the grant and
given back when the word moves on (into the response output register, or
into rotator stage 1). The count is registered, so a place given back in
one cycle can be granted again in the next.

=====  ===============================  ===============================
cycle  read granted in cycle g          places taken (one read a cycle)
=====  ===============================  ===============================
g      arbiter grants, takes a place    grants g-4 to g
g+1    store request register
g+2    inside the store
g+3    word on ``store_rsp_data``
g+4    store input register, moves on   place seen free in g+5
=====  ===============================  ===============================

In any cycle the reads granted in the four cycles before are still in
flight, so one read a cycle needs five places. Each neighbour return queue
therefore has five entries of 320 bits. When the requester stops returning
credits, at most five words arrive after the last grant, and the queue holds
them.

The local return path is a queue behind the store input register with no
bypass into the rotator, so its loop is one cycle longer. A place comes
back six cycles after its grant, and six places sustain one local read a
cycle, so the local return path has six places of 320 bits. Five places
give 833 per mille on a local run. The two sequencers already issue the
next block's neighbour run while the local run is read, so a change of run
needs no extra places. The ``backtoback`` run measures whether a change of
run leaves a gap (999 per mille with six places). Neither size depends on
``STITCH_DEPTH``.

Neighbour reads that have been sent but not yet taken by the rotator keep
their row, column and pad counts in a tag queue of 9 + ``STITCH_DEPTH``
entries. A read in flight holds a request credit or the serving arbiter
input register (four), a place in the serving return queue (five) or a
response credit (``STITCH_DEPTH``), so the queue can never fill and never
stops a request.

Size
----

The tile's size is set by its flops, and most of them sit in the 320-bit
word stores: return queues, the local return path, the stitch buffer and the
rotator stages. The table counts them from the structure above. Other cells
are the muxes that read those stores, the rotator's shift levels, the
splitter's adders and comparators, and buffers for the wide select lines.

==================================================  ======  ===========  ============
tile unit                                           flops   other cells  total
==================================================  ======  ===========  ============
descriptor queue, 2 x 55, and its flags             115     130          245
fetch splitter, clamp, cut and two sequencers       260     1,000        1,260
watermark inputs (3 x 21) and gate                  125     300          425
store arbiter and request queues (2 x 4 x 26)       290     500          790
store input, return queues (2 x 5 x 320), output    3,840   1,950        5,790
local return path, 6 x (320 + 30 tag)               2,100   900          3,000
stitch buffer (3 x 320), tag and order queues       1,450   750          2,200
rotator, stage 1, segment and two port registers    1,688   2,900        4,588
credits, status, clock gates and select buffers     40      1,250        1,290
total after synthesis                               9,908   9,680        about 19,600
timing repair, hold buffers and clock tree                               about 4,200
placed tile                                                              about 25,000
==================================================  ======  ===========  ============

Each stitch-buffer entry costs 320 flops and a mux level, about 700 placed
cells, so ``STITCH_DEPTH`` 2 and 4 give about 24,300 and 25,700. Tap cells
are physical only and are not counted.

The RTL gates the clocks of the 320-bit stores entry by entry. Synthesis
also puts clock gates on every other enable of eight bits or more: the
entries of the small queues, the sequencers' runs and positions and the
splitter's cut fields, 1,268 flops behind 204 gates. These registers were
clocked in every cycle of the peak workload whether or not they loaded,
and their gates take the tile from 16.90 to 15.70 mW at TT (record Power
by class and unit). The enable multiplexers go with them, so the tile
synthesizes to 24,595 cells instead of 25,919.

The top's own logic is the spine links, the response merge, the watermark
registers, the configuration and counters, and the AXI4-Lite interface. Its
flops follow from the RTL's register widths, and the top's synthesized
netlist has exactly that many (5,988 in the clean ``make signoff`` run on
commit ``ce12e9a``, 6,025 with the held-cycle count in the baseline run of
release 1.2).

==================================================  ======
top unit, from the RTL's widths                     flops
==================================================  ======
spine links, 7 boundaries x 700                     4,900
watermark registers, 8 cores x (8 + 13)             168
configuration, 1 + 2 x 13 + 8 x 13                  131
configuration copies beside the tiles, 8 x 53       424
status and error flags, 8 x (4 + 1)                 40
error counters, 8 x 16                              128
register access in the core domain                  70
AXI4-Lite interface (``axi_clk``)                   99
reset synchronisers (2 x 2) and reset copies (31)   35
held-cycle count (section Held-cycle count)         37
total                                               6,032
==================================================  ======

A boundary's 700 link flops are two request links of 27 bits, two response
links of 321 bits and four credits. The configuration is the enable, the
picture size and the eight stripe bounds, and a copy beside a tile holds
the enable and the four 13-bit fields of that tile. The core-domain access registers
are the request, write, acknowledge, index (5), strobes (4), write data (26,
since six bits of the word have no field) and read data (32). The AXI
interface holds two 10-bit addresses, the write data, strobes and index of
the access, the read data, two responses and eight state flags. The reset
copies are one per tile, one per core's west ports, two per spine link
(one for its registers and one for the gates that clear its valids and
credits) and one for the register block.

The other cells of the same netlist, by kind:

==================================================  ======
cells other than flops                              count
==================================================  ======
OAI22, the response merge of tiles 1 to 6           1,929
inverters                                           2,040
clock gates, four per spine link                    28
other gates (decode, read select, counters, AXI     1,755
handshakes, reset gating of the west ports)
buffers and tie cells                               5
total                                               5,757
==================================================  ======

Tiles 1 to 6 have a link on both sides, so each takes its response input
through a 320-bit select, and 6 x 320 = 1,920 of the OAI22 cells are that
select. Tiles 0 and 7 need none. The top synthesized to 5,988 + 5,757 =
11,745 cells in the clean run on commit ``ce12e9a``, which the table counts.
In the release run it synthesizes to 11,744, since synthesis reads the
tile's present timing view.

The plan had 16,000. It counted 6,030 port buffers and 1,350 repeaters,
clock-tree and hold buffers, which the layout adds after synthesis and the
size check does not see. It left out the 424 flops of the configuration
copies, which the top floorplan asks for (section Top floorplan), and the
inverters. The planned size of the top's own logic is therefore 12,000
cells at synthesis: the 5,988 flops of the RTL, the 1,920 cells of the
merge and the 3,837 other cells of the synthesized netlist, rounded up. The
design is left as it is. The sign-off's limit on the top's cells was set
from the old plan and still holds with room.

Main sizes
~~~~~~~~~~

The figures below are those of release 1.2's release run of both levels
(commit ``d5c44c3``), which match the values in ``runs/signoff.csv``. Placed cells leave out taps, fill and decaps.

=================================  ============  ============  ===============================
figure                             tile          top, own      from
=================================  ============  ============  ===============================
cells at synthesis                 24,595        11,896        size check, ``synth_cells``
registers                          10,738        6,032         size check
cells placed                       28,820        29,537        ``make tile-cell-classes``,
                                                               ``make top-cell-classes``
repair and tie cells placed        1,422         7,573         the same reports
hold cells placed                  708           3,433         the same reports
cell area                          5,813 um2     4,208 um2     ``cell_area_um2``
=================================  ============  ============  ===============================

The whole design synthesizes to 8 x 24,595 + 11,896 = 208,656 cells and
places as 8 x 28,820 + 29,537 = 260,097. In release 1.1 it placed as 268,971
cells, and the records of release 1.2 (Power by class and unit, Repair
cells at the top) give the causes of the difference. Most of the top's
placed buffers drive the 100 um link nets of the spine column and the west
strip.

Tile outline
------------

The outline is fixed at RTL freeze from the synthesized cell area, divided
by the utilisation of 54%, with height over width between 1.0 and 1.3.
The taller side is vertical because the pins are on the west and east
edges. Until synthesis we estimate the area from the counts above, taking
0.3645 um2 for a scan flop (SDFHx1) and 0.11 um2 on average for the other
cells, which are mostly x1 muxes and buffers.

================================  =============
item                              estimate
================================  =============
flops, 10,755 x 0.3645 um2        3,920 um2
other cells, 14,245 x 0.11 um2    1,567 um2
cell area                         5,487 um2
core area at 54%                  10,160 um2
height over width                 1.2
width                             about 92 um
height                            about 110 um
================================  =============

We take 1.2 rather than 1.3 to keep the west-to-east datapath short, while
still leaving lane bands of about 3.2 um. Once the RTL synthesizes, the
floorplan step sizes the outline from the netlist's area at the same aspect
and prints it, and it is frozen with the RTL.

The RTL is frozen at commit ``137e612`` with ``STITCH_DEPTH`` 3. The tile
synthesizes to 25,823 cells and 10,854 registers,
and the outline is fixed at 97.416 um wide by 116.640 um tall (height over
width 1.197), a core of 95.256 by 114.480 um, which places at 53.2% and
routes at 58.9% after the clock tree and hold buffers. From the freeze on,
an RTL change needs a reason from a report, a review finding or a failing
test.

Release 1.2 derives the outline again. Synthesis puts clock gates on the
registers' enables (section Size), which with the narrower rotator stage
brings the routed tile's cells and taps down to 5,843 um2, so the frozen
core would hold them at 53.6%. At 54% and height over width 1.2 that area
gives a core of 94.932 by 113.940 um (1,758 sites by 422 rows) and a die
of 97.092 by 116.100 um, on which the routed tile comes to 54.0%. The
lane bands shrink from 3.296 to 3.279 um and still hold their 20 pins on
each edge.

Pin bands
~~~~~~~~~

The 32 sample lanes run west to east in horizontal bands. Lane ``k`` holds
samples ``k`` of ``store_rsp_data`` and ``seg_data`` on the west edge and of
``xrsp_out_data`` and ``xrsp_in_data`` on the east edge, 20 pins on each
edge. The rotator's shift stages are the only logic that moves data
between bands. A control band of about 9 um in the middle of each edge
holds the remaining pins, with lanes 0 to 15 above it and 16 to 31 below.
Pins are on M4 (48 nm pitch) and M6 (64 nm pitch), which together give
36.5 tracks per um of edge.

=====  ==========  ============  =====  =================================
edge   lane pins   control pins  total  tracks on the edge (M4 + M6)
=====  ==========  ============  =====  =================================
west   640         93            733    about 4,000
east   640         225           865    about 4,000
=====  ==========  ============  =====  =================================

With a height of 110 um each lane band is (110 - 9) / 32 = 3.16 um, which
gives 65 M4 and 49 M6 tracks for its 20 pins. The control band has 187 M4
and 140 M6 tracks. The east edge's 225 control pins fill 69% of them, so
they alternate between the two layers. The east control pins are the
request links (82), credits (8), watermarks (63), configuration (53),
response valid and direction bits (3), status (5), and clock, reset and
scan (11).

Tile floorplan
~~~~~~~~~~~~~~

Placement follows the data. The west strip holds the port registers (the
descriptor queue, the store request and store input registers, and the
two segment registers at the port), the middle holds the stitch buffer, the return
queues and the local return path, and the east strip holds the response
router's output register and the request and credit logic that face the
spine. Each lane's datapath stays in its band as far as the rotator allows.
The tile routes on M1 to M6, and its power pins are its M6 straps.

Top floorplan
~~~~~~~~~~~~~

The tiles sit in one column in stripe order, ``u_tile_0`` at the north, all
in R0. Between them are plain channels of at most 10 um that hold wires and
power only. A narrow strip between the west edge and the column holds the
top's port buffers, and each core's pins line up with its tile's west pins,
so the strip needs no vertical routing. Each core's watermark pins sit on
the west edge beside the channel south of its tile and run east through
that channel. Core 7 has no channel below its tile, so a strip of at most
10 um along the south edge serves it in the same way.

The spine column lies east of the tiles. The link registers of each pair of
tiles (``u_link_0`` to ``u_link_6``) are placed at their common boundary,
so no wire from a tile pin to a link register is much longer than one
tile height. The register block sits at the north end of the spine column,
under the AXI4-Lite pins on the north edge. Each tile takes its
configuration from a copy register placed beside it, one cycle behind the
register block, and its status is registered there too, because 0.30 ns
leaves no time for a wire down the column. The clock, reset and scan pins
are on the east edge. Signals route up to M7 and cross the tiles on M7 only.

At the worst horizontal cut the spine column carries about 1,170 vertical
wires (both response buses, the request links, and the configuration and
status of the tiles further south). M3, M5 and M7 give 64 vertical tracks
per um, so a column of 30 um uses about 60% of them. That is workable, but
the spine column is the first place to widen if the router overflows. A
channel needs room only for one core's 21 watermark wires and the power
straps, so about 5 um is enough.

====================================  =============
item                                  estimate
====================================  =============
port-buffer strip                     5 um
tile column                           92 um
spine column                          30 um
width                                 about 127 um
height, 8 x 110 + 7 x 5 + 10          about 925 um
====================================  =============

Power grid
----------

VDD and VSS bumps sit on a 50 um pitch each over the whole top, with the
two rails interleaved. M9 (vertical) and M8 (horizontal) form a mesh under
the bumps that carries power only. M7 straps take the supply down over the
tile column and the spine, and each tile has M5 and M6 straps over its M1
and M2 rails. The M7 straps over the column have a fixed pitch of at most
20 um and cross all tiles at the same x, so the tile's M6 straps meet them
at the same points in all eight places.

The tile pitch and the bump pitch differ, so each tile lands at a different
offset from the bumps. With a tile pitch of 115 um (110 um tile, 5 um
channel) the offsets of tiles 0 to 7, modulo 50 um, are 0, 15, 30, 45, 10,
25, 40 and 5 um. We design the grid for the worst offset, and one tile grid serves all eight positions. The
top's floorplan script writes the real offsets, and the drop is reported at
each position from the routed top.

Static drop is linear in current, so 3% at 1.25 times the peak-workload
power is 3 / 1.25 = 2.4% at that power. The two levels' drops add, so we
share it out.

==================================  ======================================
share at peak-workload power        covers
==================================  ======================================
0.6%, tile                          the tile's M6 between the M7 straps,
                                    its M5 straps, M1 and M2 rails and vias
1.8%, top                           bumps, M9 and M8 mesh, M7 straps, down
                                    to the tile's M6
==================================  ======================================

The tile's analysis takes its supply only at the points where the top's
M7 straps cross its M6 straps, so the drop along M6 between those points
counts in the tile's share. For a strap fed at both ends and loaded evenly,
that drop grows with the square of the feed pitch. The plan puts it at
about 0.12% at a 20 um M7 pitch, 0.47% at 40 um and 0.73% at 50 um, which
is why the M7 pitch is held at 20 um or less. The tile then has about 0.48%
for the rest of its grid.

Clocks
------

=============  ========  ==================================================
clock          period    source
=============  ========  ==================================================
``clk``        0.833 ns  core clock, all tile and spine logic
``axi_clk``    1.666 ns  ``clk`` divided by two at the clock source, rising
                         edges aligned with ``clk`` at the ports
both, shift    10 ns     scan shift
=============  ========  ==================================================

Only the AXI4-Lite interface in ``axi_regs`` runs on ``axi_clk``. The
configuration and the counters sit in the core domain, next to the
interface, so the long wires to the tiles are ``clk`` to ``clk`` paths.
Because the two clocks are synchronous, the crossings are ordinary timed
paths with no synchroniser. Launch and capture are 0.833 ns apart in both
directions (an ``axi_clk`` edge to the next ``clk`` edge, and a ``clk`` edge
between two ``axi_clk`` edges to the next ``axi_clk`` edge). This is the
synchronous window.

Separate trees for the two clocks would differ by about 250 ps and take
nearly a third of that window. The ``axi_clk`` tree is therefore built to the
insertion delay of ``clk`` at the crossing registers (section Clock
distribution), and the latency of both clocks there and the inter-clock
setup and hold are reported at SS and FF after the clock tree is built.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters mid-column on the east edge and is spread by a trunk that
follows the column. A root buffer beside the port drives two branches, to
the middles of the north and south halves of the column. Each branch splits
into two, and each of those into two taps, one beside each tile's ``clk``
pin. Every tap is reached through the same five buffers (BUFx12f, at most
130 um apart on M4 to M7) and the same length of wire, about 430 um, so the
taps stay together at every corner and no tap needs a delay of its own.

A tap drives its tile's ``clk`` pin and two roots for the top's registers of
its region, one for the plain registers and one for the clock gates of the
spine links. A register joins the region of the tile that its outputs reach
(a spine link register that feeds tile 4 hangs on tap 4), so that a path
into a tile shares the trunk down to the tap and the derates on that part
cancel. Registers that reach no tile join the nearest tap. The tree builder
builds each region's trees below these roots. Each group, the plain
registers and the registers of each clock gate, is then delayed with BUFx2
cells until its mean arrival meets that of the tile's registers, which is
the tap's arrival at the tile pin plus the tile's own insertion delay from
its timing view (259 ps at SS, 138 ps at FF). The step of a BUFx2 leaves
each group within about 8 ps of its tile at SS. Buffers track buffers from
corner to corner, so the match found at SS holds at FF too.

The tile's own tree is built by the tree builder from the register banks.
Each clock gate is first moved to the centre of the registers it gates,
which for a 320-bit entry is mid-core, since an entry spans every lane
band. The scan chains are ordered by clock gate before the tree and by
leaf after it, so that each chain walks one entry at a time and a link
between leaves shares the path down to their gate. Skew among the tile's
registers at SS, without derates and with the common path removed, is
22.8 ps on late arrivals and 25.2 ps on early ones, against 72.6 ps of spread from the earliest early to the latest
late arrival with the 5% derates (``make tile-clock-report`` on the
routed tile of ``4e7f119``, record Tile clock skew). The top's
chains are ordered by leaf in the same way.

The top's trees are balanced on the router's extraction, which reads
clock and data nets differently from the sign-off's. The last repair of
the routed top therefore runs on a SPEF from the sign-off's extractor, in
two rounds, and repairs setup to 25 ps and hold to 7 ps there (record
Hold at the top against the sign-off's extraction). A third round repairs
hold again with the fast corner alone loaded. The port budgets count from
the register nearest the mean clock arrival, and with both corners loaded
the flow picked one beside tile 5 where the sign-off, one corner at a
time, picks one in link 2. The south tiles' segment outputs then read
about 21 ps more hold in the flow than in flat timing (record Port
budgets and the corners of a session).

``axi_clk`` reaches its hundred registers by a tree of its own beside its
port on the north edge. The crossing registers on the ``clk`` side sit in
the register block beside it, and ``clk`` reaches them after the trunk and a
region's tree, like every other register of the core domain. The
configuration and counters there feed every tile, so they can't take an
earlier branch without skew on all those paths. The ``axi_clk`` tree
therefore starts with a chain of BUFx4 cells, about 18, which brings it to
``clk``'s arrival at the crossing registers. The chain is matched at SS
after the trees are built and trimmed at FF on the routed layout, where the
crossing paths' hold is judged, because the trunk's wire does not scale with
the corner as the chain's cells do.

The chip may deliver the two clocks to the ports up to 40 ps apart. The
constraints add this as inter-clock uncertainty between ``clk`` and
``axi_clk``, on top of the usual 30 ps for setup and 8 ps for hold, so
crossing paths see 70 ps and 48 ps. The same 40 ps is handed to the chip as
a limit in Integration notes.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each
passes a two-stage synchroniser in the top for assertion and release alike,
with no asynchronous clear, so a domain enters and leaves reset on the edges
of its clock. Flops that need a reset take it synchronously, because the
ASAP7 scan flop has no asynchronous reset.

The core reset must reach the whole column, about 925 um, within one
cycle. The synchronised core reset therefore passes one more register,
copied near each tile (driving its ``rst_n`` pin), near each spine link, in
the register block and once per core in the west port strip. All copies are
fed from the second synchroniser stage, so all of them assert on the same
edge, and each drives only local wires. The AXI domain is small and has no
such stage. Reset paths are timed as ordinary clocked paths.

An asynchronous assertion reaching flops directly would change them
between edges while other logic still runs on their outputs. An AXI reset
alone could then corrupt a write in the middle of a crossing, and
``fetch_ready`` could fall in the middle of a cycle. With the assertion
synchronised, the readies and valids of a domain fall at the clock edge at
which its reset copy asserts, and no handshake completes in reset.

The tile's outputs come from registered state and are not gated by
``rst_n``. Gating them inside the tile would put a path from the reset pin
on the east edge to the west outputs, and with the budgets below that path
would have 0.833 - 0.30 - 0.60 - 0.03 = -0.10 ns, less than nothing, to
cross about 90 um. The top gates
each core's ``fetch_ready``, ``seg_valid`` and ``store_req_valid`` in the
west port strip with that core's reset copy instead. On the east side the
spine registers are reset in the same cycle and drop what the tiles send.

What a reset of one domain alone does, and which outputs it holds at 0, is
given in Interface, section Resets. In ``test_mode`` the reset pins drive
the domains directly, around the synchronisers, so that scan test controls
them.

Modes and scan
--------------

There are two modes. ``func`` is the main mode, with ``scan_en`` and
``test_mode`` at 0. ``shift`` runs scan shift with both clocks at 10 ns and
``scan_en`` at 1.

All flops are scan flops (SDFH) except the two stages of each reset
synchroniser. Those sample a pin that may change at any time and are
bypassed in ``test_mode`` anyway, so they stay plain flops off the chains,
and no chain ends on one. Chains are kept to one clock domain. Clock gates sit behind the ``clock_gate`` wrapper
with their test enable on ``scan_en``. They gate the stitch buffer, the
return queues, the local return path, the rotator stages and the spine
links.

=====================  ======  ===================  =====================
level                  chains  clock                flops per chain
=====================  ======  ===================  =====================
tile                   4       ``clk``              about 2,690
top, own               3       ``clk``              about 1,810
top, own               1       ``axi_clk``          about 150
=====================  ======  ===================  =====================

The top brings all 36 chains to its ports (Interface, section Ports of
``stitch_top``). The longest chain takes about 27 us to load at 100 MHz.
The chain lengths of the build and the test protocol are in Integration
notes, section Scan test.

Port budgets
------------

The top's budgets are the specification's. They are measured from the mean
clock arrival at the registers, at ``clk`` unless noted, and each
interface's figure holds in both directions. Ports are driven by a
BUFx4 and loaded with 4 fF. The figures are given in picoseconds and do
not follow the clock period, because the cores' side of each boundary does
not shrink with the clock. The block's own share is what is left of the
833 ps cycle (1,666 ps for AXI4-Lite).

========================  ===========  ============  ==========================
top ports                 input delay  output delay  inside at 833 ps, less 30
========================  ===========  ============  ==========================
``fetch_*``               0.45 ns      0.45 ns       353 ps
``seg_*``                 0.50 ns      0.50 ns       303 ps
``store_rsp_*``           0.55 ns                    253 ps
``store_req_*``                        0.40 ns       403 ps
``wm_*``                  0.40 ns                    403 ps
``axi_*``, at axi_clk     1.0 ns       1.0 ns        636 ps
every port, ``shift``     5.0 ns       5.0 ns
========================  ===========  ============  ==========================

The tile's budgets follow from these. A west port passes the top's port
buffer and the wire to the tile pin, which we allow 0.10 ns, so the tile
gets the top's figure plus 0.10 ns. At 833 ps with both clock trees in
LVT, the top's part of the worst path of each west input group came to
102 ps for ``fetch_*``, 77 ps for ``seg_ready`` and 85 ps for
``store_rsp_*`` (the top's sign-off-style timing less the tile's own, run
it2 of the record Speed grade closure), so the allowance stands. The
scan ports of the tile in ``func`` take the top's figures for its test
ports plus the same 0.10 ns. A spine link passes one spine register at the
tile boundary. Its clock-to-output and the wire to the tile pin are
allowed 0.25 ns for tile inputs, and a tile output has 0.30 ns to cross
the wire to the boundary and meet the register's setup. The credit inputs
have a budget of their own, 0.30 ns, because the top gates each credit
with its link's reset copy after the spine register, and that arrives
about 300 ps after the clock at the tile pin. Watermarks, configuration,
status and the core reset run from or into top registers close by, with
0.30 ns.

==============================  ===========  ============  ===========================
tile ports                      input delay  output delay  from
==============================  ===========  ============  ===========================
``fetch_*`` (``fetch_ready``)   0.55 ns      0.55 ns       top 0.45 + 0.10
``seg_ready``, ``seg_*``        0.60 ns      0.60 ns       top 0.50 + 0.10
``store_rsp_data``              0.65 ns                    top 0.55 + 0.10
``store_req_*``                              0.50 ns       top 0.40 + 0.10
``wm_*``                        0.30 ns                    watermark registers
``cfg_*``                       0.30 ns                    configuration registers
``rst_n``                       0.30 ns                    reset distribution copy
``xreq_*``, ``xrsp_*`` inputs   0.25 ns                    spine register
``xcredit_*`` inputs            0.30 ns                    spine register, reset gate
spine links, outputs                         0.30 ns       spine register
``status_*``                                 0.30 ns       status registers
``scan_*``, ``func``            0.65 ns      0.60 ns       top 0.55 / 0.50 + 0.10
``scan_*``, ``shift``           5.0 ns       5.0 ns        top, shift
==============================  ===========  ============  ===========================

The spine links are the ``xreq_*``, ``xrsp_*`` and ``xcredit_*`` ports.
Uncertainty is 30 ps for setup and 8 ps for hold, with 5% on-chip
variation, at both levels.

The top's configuration copies of each tile stand 250 um tileward of the
midpoint between the register block and the tile, its status registers
165 um tileward, and the held-cycle count's sample of the selected status
bit midway down the column. At 833 ps the 0.30 ns on the tile's side holds
far less wire than the whole cycle on the block's side, and these places
left both sides passing in the run of the record Speed grade closure.

Hold is checked with input and output delays of 0, except at the tile's
east inputs. Every spine link input, ``wm_*``, ``cfg_*`` and ``rst_n`` of a
tile is driven by a register of the top beside the tile, clocked from the
same tap of the clock trunk as the tile (section Clock distribution). Such
an input changes at the earliest one clock-to-output of that register after
the edge. For an RVT SDFHx1 at FF with a 5 ps clock slew into 1.44 fF (the
tile pin and a few microns of wire) that is 36.9 ps, or 35.1 ps with the 5%
early derate. The clock distribution keeps a tile's registers within 10 ps
of the top's registers beside it, which leaves 25 ps. The tile is therefore
built and signed off with a minimum input delay of 25 ps on these ports.
Without it the tile's hold repair put about 700 buffers on them. The top's
flat hold timing with the eight tiles' netlists checks the figure at every
position.

The speed grade keeps this derivation only where the cells stay as they
were. An LVT SDFHx1 takes 29.6 ps under the same conditions, or 28.1 ps
derated, which leaves 18 ps past the 10 ps, so a spine register that
synthesis builds in LVT gives its tile input 7 ps less than the tile
assumes. The top's own hold repair then meets the tile's hold arcs at that
pin, and the top's sign-off and flat hold at FF judge the result. On
release 1.2's layouts timed for the 1.2 GHz grade the tiles' registers
lagged the top's by at most 7.7 ps at FF (the top's tree report), within
the 10 ps. On the release layouts of the grade (release run 10, commit
``660b647``) flat hold at FF, which times both levels' registers together,
is +6.2 ps, and the top's hold at the tile pins +6.8 ps.

The west inputs pass only the top's port buffer after the top's own
minimum of 0. An RVT BUFx2 takes 12.2 ps at FF with the early derate, and
an LVT one, which repair may put in its place, about 2 ps less, which
leaves little or nothing past the same lag, so the west inputs keep a
minimum of 0 at the tile too. The top's own ports keep 0, since the cores
give no hold contract beyond it (Integration notes, section Port timing).
A west input therefore carries the hold delay that on-chip variation over
the whole tree asks for, about 40 ps at FF, at the tile and at the top,
and that delay takes about twice as long at SS. It is the largest part of
what the west inputs' window costs (record Speed grade closure), and the
hold repair of both levels uses LVT cells only, which take 1.8 to 1.9
times their FF delay at SS against 2.0 to 2.1 in RVT.

Late west inputs
~~~~~~~~~~~~~~~~

At 833 ps a west input leaves the tile 253 ps (``fetch_*``), 203 ps
(``seg_ready``) or 153 ps (``store_rsp_data``) before the 30 ps of
uncertainty, and the derates of both clock paths and the register's setup
come out of that. The RTL therefore keeps these inputs one gate from their
registers and away from every clock gate. A gate's enable is checked at the
gate's clock pin, and for a gate over a whole 320-bit entry that pin sits
near the clock root, about 170 ps ahead of the registers.

* The descriptor queue has two entries that take the fetch pins in turn,
  with nothing ahead of the flops but the port buffer. The entry at the
  write pointer is open in every cycle that the queue has room, so its gate
  depends on registered state alone. The size check and the height clamp
  read the entries, and ``size_error`` still rises in the cycle after the
  descriptor is accepted. The width needs no clamp, because a clamp to 1 or
  72 leaves it on the same side of 32 and 64.
* The rotator keeps finished segments in two registers used in turn, and the
  port reads the one at the head through an AND-OR multiplexer. Its selects
  are one-hot copies of the head, one pair for each band of four lanes. A
  segment is written into the register that is not at the head, so
  ``seg_ready`` moves only the head, its copies and the valid flags. The
  head moves exactly when a single output register would load. The one
  difference at the port is that after a reset it shows the first register
  while ``seg_valid`` is 0, where an output register would keep the last
  segment.
* ``fetch_valid`` and ``seg_ready`` choose, in the last gate before each
  register, between next values that are worked out from registered state.
  These candidates are kept as nets, since synthesis would otherwise fold
  the late input back into deeper logic.

We first tried gates for each band of four lanes in the rotator. With 40 to
50 flops each gate still had a buffer below it and its clock pin 90 to
100 ps ahead of the registers, and ``seg_ready``, spread over 16 enables
along the height of the tile, missed them by up to 65 ps.

The table gives the worst slack of each group on the routed tile at SS with
the sign-off's extraction, before the change (``e6674f4``), with the new
descriptor queue (``3a60d72``) and with both changes (``cc880ac``). From one
layout run to the next these figures move by 10 to 20 ps.

======================  =========  =========  =========
group                   e6674f4    3a60d72    cc880ac
======================  =========  =========  =========
``fetch_*``, in         -54.6 ps   +9.3 ps    +33.1 ps
``seg_ready``, in       -74.5 ps   -64.0 ps   +6.3 ps
``seg_*``, out          +49.1 ps   +67.1 ps   +33.6 ps
``status_*``, out       +223.8 ps  +104.3 ps  +101.3 ps
``store_rsp_data``, in  -51.1 ps   -74.3 ps   -12.2 ps
======================  =========  =========  =========

The short paths from these pins get hold buffers at FF, which take their
setup slack at SS down to a few picoseconds, so ``seg_ready`` keeps less
room than its one gate suggests. ``store_rsp_data`` goes from its port
buffer straight into the store input register, so the RTL has nothing left
to take out of that path. The layout closes it: after the last hold round
a trim stage at each level times every candidate change of the path's
buffers at both corners and keeps setup and hold at +1 ps at least before
it balances them, removing a hold cell where no resize reaches the setup
aim and the hold side can spare it (record Speed grade closure). In
release 1.3 (release run 10) the tile's worst store response has +4.6 ps
of hold at FF and +8.7 ps of setup at SS: the window (setup plus 1.95
times hold) is 20.9 ps at worst in the flow's timing, near the 19.75 ps
that the grade's +10 and +5 ps take, but the cells' steps leave the worst
paths between the two aims.

Peak workload
-------------

The peak workload is the testbench run that gives the throughput figure
and the activity for power. The tiles exchange in pairs (0 with 1, 2 with
3, 4 with 5, 6 with 7). Each tile fetches aligned blocks 32 or 64 samples
wide only from its partner's stripe, with random samples and ``seg_ready``
at 1, so every tile sends a segment each cycle while its store serves its
partner. The run checks that no store port sees two requesters in one
cycle of the measured window. Pairs are needed because the round robin
halves two requesters that share one store, and unaligned rows of 64 take
three reads for two segments.

Verification
------------

The reference model in ``tb/`` is written from this specification and
Interface, apart from the RTL. It gives the expected segments in order for
any descriptor, picture size, stripe bounds and store contents. The
self-checking testbench drives ``stitch_top`` at its ports and tests the
tiles where they stand. It is written from Interface by someone other than
the RTL's author. It checks
all 32 samples of each segment, ``seg_row``, ``seg_col``, ``seg_last``, the
order, the readies and valids in reset, and the AXI4-Lite responses.

==================  ======================================================
bench run           covers
==================  ======================================================
``workload``        the peak workload, with ``segment_rate_permille``
``latency``         isolated crossing blocks at each tile pair, local parts
                    of 1 to 71 rows, widths 1, 32, unaligned 64 and 72, with
                    ``cross_request_cycles`` and ``cross_return_cycles``
``neighbour``       blocks wholly in a neighbour's stripe at full rate
``share``           tiles 2 and 4 reading store 3 while core 3 is idle,
                    with ``seg_ready`` of tile 2 at 0 for 60 cycles, and
                    the longest gap between segments at each reader
``backtoback``      back-to-back 23 x 23 and 72 x 72 crossing blocks, with
                    the measured rate printed, a direction switch behind
                    a stalled segment port, and one-row blocks held behind
                    stalls: local, local and unaligned, in the neighbour's
                    stripe, crossing, and three mixes that fill the order
                    queue, the second with every odd block unaligned so
                    that each record differs from the one before, the
                    third with aligned blocks from the own and the
                    neighbour's stripe by turns, so that the queue fills
                    to its last entry
random traffic      all tiles, three picture geometries, unaligned blocks,
                    sizes 1 to 72, ``seg_ready`` stalls, direction switches,
                    size errors
picture edges       blocks partly and wholly outside each picture edge, at
                    tiles 0 and 7, and at stripe boundaries, and at the
                    bottom edge of a second picture height (2400 rows)
watermarks          a core stalled mid-picture, a requester one picture
                    ahead, completed older pictures, long-term references
core reset          ``rst_n`` alone in mid-traffic, a fetch in the first
                    cycle after it ends, AXI access during it, reads of a
                    register at each cycle around its end
AXI reset           ``axi_rst_n`` alone in mid-traffic, an access in the
                    first cycle after it ends
registers           all registers, byte strobes, DECERR, SLVERR, write and
                    read in one cycle, errors on consecutive cycles
==================  ======================================================

A second build of the ``neighbour`` run at ``STITCH_DEPTH`` 2
(``make test-depth2``) must show 600 to 720 per mille, against 667 expected.

==========================  =======================================  ==============
figure                      meaning                                  target
==========================  =======================================  ==============
``segment_rate_permille``   peak workload, least over the tiles of   at least 990
                            segments per cycle, times 1000
``cross_request_cycles``    most cycles from a descriptor accepted   at most 9
                            to its first read at the neighbour's
                            store port
``cross_return_cycles``     most cycles from a store word at the     at most 10
                            server's pins to its segment at the
                            requesting core
``share_gap_north_cycles``  ``share`` run, longest gap between       at most 2
                            segments at tile 2 (north reader)
``share_gap_south_cycles``  the same at tile 4 (south reader)        at most 2
==========================  =======================================  ==============

The bound of the ``share`` run follows from Interface. With core 3 idle the
store grants alternate between the two readers, and the response output
register takes a word for each in turn, so each reader gets a word every
second cycle. A row of an aligned block 64 wide needs one word per segment,
so a segment must follow the one before within two cycles. Interface
promises this again from the first cycle in which tile 2 returns a credit
after its stall, and only while both readers hold a credit. That cycle is
not seen at the ports, so we start measuring three credit loops (nine
cycles) after tile 2 takes its first segment again: one loop for the
credit to leave, one for the word it calls, and one for the credits of
tile 4, which had the output register to itself during the stall, to come
back in step. Measuring ends when either reader has delivered its last
segment.

The stitching protocol (credits, the direction rule, the watermark hold and
in-order delivery) is model-checked in Murphi with ``make model``, outside
CI. Protocol models describes the two models, what they leave out and their
state counts. Each counterexample becomes a bench test.

The message model (three tiles, one credit of each kind, a stitch buffer of
one entry) found that a shared stitch buffer overflows at a direction
switch if the switch waits only for the last word to arrive. Tile 1 takes a
word from tile 0 into its buffer while ``seg_ready`` is low, then reads from
tile 2, which still holds its own credit and sends a second word into the
full buffer. This is why the switch waits until the buffer has drained
(section Segment order), and with that rule the model finds no error. Its
writer scaled picture numbers to modulo 12, with neighbours at most 2 apart
and long-term references sent as the current picture minus 3, in proportion
to 256, 63 and 64.

The pipeline model follows one neighbour stream cycle by cycle. It confirms
the sizes above. Five return places per neighbour sustain one read a cycle
and four give four reads in five cycles, a neighbour stream sustains one
segment a cycle at ``STITCH_DEPTH`` 3 but not at 2, and the request loop is
three cycles only with the bypass into the arbiter input register. The
writer had to decide on that bypass, since the request link was only said
to work like the response link. A credit returned
when a word is written into the stitch buffer, instead of when it enters
rotator stage 1, made the model overflow the buffer within 17 cycles.

Sign-off runs the bench on the RTL and on the netlists, measures coverage
from RTL freeze on, and plants mutants in each module. A mutant that
survives means a missing check, and the bench is extended rather than the
mutant excused. A short simulation shifts a pattern through each scan
chain at both levels, and a four-state simulation checks that no control
output is unknown after reset.

Held-cycle count
----------------

``HELD_SELECT`` and ``HELD_CYCLES`` (Interface, section Held-cycle count)
belong to the register block. They came in release 1.1 as an ECO of the
released top, and the next full spin took the same RTL and bench, so the
logic below is the ECO's logic, now synthesized with the rest of the top.

``held_address`` sits beside the AXI address registers. Words 32 and 33
(0x080 and 0x084) are shown to the address decode as words 16 and 17
(``STATUS[0]`` and ``STATUS[1]``) by changing bits 5 and 4 of each held
address on their way from the address register, so the decode sends them
to the core domain and the write decode leaves them alone, since
``STATUS`` is read-only. It also gives ``access_held``, the held bit of the
address of the access in flight. The address registers hold still while
their access is served, so ``access_held`` is stable when the core domain
samples it, like the access index.

``held_counter`` sits beside the register file. It registers
``access_held`` with the access index, decodes its own two registers from
the request, the write flag, bit 0 of the index and the strobes, keeps the
3-bit select, the registered held bit and the 32-bit saturating count, and
merges its read value into the next value of the read-data register. The
read multiplexer still reads ``STATUS[0]`` or ``STATUS[1]`` for a held
access, and the merge replaces that value.

The held bit of tile ``c`` is taken from the top's ``STATUS`` register of
that tile (bit ``4c+1`` of ``status``), which sits beside the tile in the
spine column, and runs up the column to the counter. The 8-to-1 select and
the registered held bit sit at the north end, so the select sees every bit
through the same number of registers and the lag is three cycles for every
tile.

The count adds 37 flops (select 3, held bit 1, count 32, access 1) to the
top's 5,988, and about 200 gates for the incrementer, its saturation, the
select, the decode and the read merge. The folded top synthesizes to
12,005 cells with 6,025 registers.
