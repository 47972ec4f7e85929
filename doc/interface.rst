Interface
=========

This page gives everything that can be seen at the ports of ``stitch_top``
and ``stitch_tile`` and in the AXI4-Lite registers. A testbench can be
written from it together with the reference model in ``tb/``.

Conventions
-----------

Every signal is active high unless its name ends in ``_n``. A transfer on a
valid/ready pair happens on a rising edge of ``clk`` at which both are 1.
Once offered, a segment and its valid stay unchanged until the segment is
taken. A descriptor that has not been accepted may be changed or withdrawn.
A sample is 10 bits. A store word and a segment hold 32 samples, sample
``i`` in bits ``10*i+9`` to ``10*i``. Store word ``w`` of a picture row holds
columns ``32*w`` to ``32*w+31``.

At the top, each per-core port is packed over the eight cores: core ``c``
owns bits ``c*W`` to ``c*W+W-1`` of a port that is ``W`` bits wide for one
core. Core ``c`` is served by tile ``u_tile_c``, which owns stripe ``c``.

Picture geometry
----------------

The picture is ``PIC_WIDTH`` samples by ``PIC_HEIGHT`` rows, both set in
the registers. ``PIC_WIDTH`` is a multiple of 32 from 32 to 8160 (at most
255 words). Stripe ``c`` holds rows ``STRIPE_FIRST[c]`` up to
``STRIPE_FIRST[c+1] - 1``, and stripe 7 ends at ``PIC_HEIGHT - 1``.
``STRIPE_FIRST[0]`` must be 0, the bounds must rise, and every stripe must
be between 128 and 1024 rows tall, so that a block never reaches past one
neighbour. Each core stores its own stripe only, addressed by the row's
offset from ``STRIPE_FIRST[c]``.

Fetch results
-------------

A descriptor asks for a block of ``width`` by ``height`` samples whose top
left sample is at column ``x`` and row ``y`` of reference picture number
``pic`` held in store slot ``slot``. Both ``x`` and ``y`` are signed and may
lie outside the picture. Every row ``r(j)`` must lie in the tile's
stripe or in a neighbour's.

Block row ``j`` (0 to ``height-1``) reads picture row
``r(j) = clamp(y + j, 0, PIC_HEIGHT-1)``. The row belongs to the north
neighbour when ``r(j)`` lies above the tile's stripe, to the south
neighbour when it lies below, and to the tile otherwise. Each row gives
``ceil(width/32)`` segments. Segment ``k`` of row ``j`` holds, in sample
``i``, the picture sample at column ``clamp(x + 32*k + i, 0,
PIC_WIDTH-1)`` of row ``r(j)``. Every sample of a segment is defined, also
those past the block's width.

The segments of a block leave in this order: first the rows that belong to
the neighbour (the neighbour run), in increasing ``j``, then the tile's own
rows (the local run), in increasing ``j``, and within a row in increasing
``k``. ``seg_row`` gives ``j``, ``seg_col`` gives ``k``, and ``seg_last``
marks the block's final segment. Blocks return in the order in which their
descriptors were accepted.

A width or height of 0 or over 72 is an error. It is counted in the tile's
``ERRORS`` register and the value is clamped to 1 to 72 before use.

A row needs ``ceil(width/32)`` store reads when ``x`` is a multiple of 32
and one more read otherwise (word ``floor(x/32) + k`` for each segment and
the word after the last, each word index clamped to the picture). The store
port serves one read a cycle, so an aligned row of 32 samples takes one
cycle, an aligned row of 64 takes two and an unaligned row of 64 takes
three.

Reference pictures and watermarks
---------------------------------

Each core publishes on ``wm_pic`` the number of the picture it is building
and on ``wm_row`` the first row of its stripe that is not yet complete (an
absolute row number). Rows from ``STRIPE_FIRST`` up to ``wm_row - 1`` of
picture ``wm_pic`` are complete. Both fields change together. A core that
starts a new picture publishes its number with ``wm_row`` equal to its
first row.

Every store read is held until its row is complete. For a read of row ``r``
of picture ``p`` owned by core ``o``, let ``d = (p - wm_pic[o]) mod 256``,
taken as a signed 8-bit number:

=============  =========================================================
``d``          outcome
=============  =========================================================
below 0        an earlier picture: the read passes at once
0              the picture being built: the read passes once ``r < wm_row[o]``
above 0        a later picture, not started by the owner: the read is held
=============  =========================================================

Picture numbers are therefore compared within half of their range, and the
cores must keep these rules:

* Cores that are neighbours are never more than 63 pictures apart.
* While a block that a core asked for is not yet delivered, the core's
  ``wm_pic`` moves on by at most one picture.
* A descriptor for a reference picture more than 64 pictures older than
  the requesting core's current picture carries the current picture number
  minus 64 (mod 256) in place of the real one. The slot still selects the
  data, and the gate then sees an earlier picture and passes the read. A
  long-term reference would otherwise wrap round and be held for ever.
* A core overwrites a slot with a new picture only after both neighbours
  have received the last segment that they fetched from the old picture in
  that slot and will fetch from it no more. The gate compares picture numbers, not slot contents, and
  cannot protect a read of a slot that its owner has reused.

A held read stops the run that it belongs to. The other run of the tile can
go on (the neighbour run of a later block, or the local run of an earlier
one), and other tiles are not affected.

The watermarks pass one register in the top and one at the tile's input.
The gate compares a read with the watermark of the previous cycle, so a
read that was held reaches the ``store_req`` ports of its own store 4
cycles, and of a neighbour's store 7 cycles, after the cycle in which the
releasing watermark is at the ``wm_*`` ports.

Store port
----------

Each tile owns the read port of its core's reference store. A request is
a cycle with ``store_req_valid`` at 1. The store returns the word on
``store_rsp_data`` exactly two cycles later (a request in cycle ``t`` gives
data in cycle ``t+2``) and never stalls. The store serves the tile's own
reads and those of both neighbours, one a cycle. When more than one
requester is waiting, the grants rotate: after a local read come the north
neighbour's and then the south neighbour's, and a requester with nothing to
read, or with no free place for its word, is skipped.

Latency
-------

For an isolated block that crosses a stripe boundary, with ``seg_ready`` at
1 and no other traffic:

* the first read of the neighbour run reaches the neighbour's
  ``store_req`` ports 8 cycles after the cycle in which the descriptor was
  accepted (limit 9);
* a store word that completes a segment leaves as that segment on the
  requesting core's ``seg_*`` ports 6 cycles after it was on the serving
  store's ``store_rsp_data`` (limit 10). At ``STITCH_DEPTH`` 2 a word after
  the first two of a run can wait for a response credit, within the limit.

A tile sustains one segment a cycle for blocks in its own stripe and for
blocks wholly in a neighbour's stripe, as long as each row needs one read
per segment and the serving store is not shared.

Tile direction rule
-------------------

A tile has one response input and one stitch buffer. It reads from one
neighbour at a time: it issues no read to the other neighbour until every
response from the first has arrived and has left the stitch buffer, so
that all its response credits are back. Reads to the other neighbour wait,
and the order of segments is not changed.

Resets
------

``rst_n`` resets the core domain: all tiles, the spine, the watermark
registers, the configuration and the counters. ``axi_rst_n`` resets the
AXI4-Lite interface only. Both are active low and may be asserted and
released at any time, with both clocks running. Each passes a two-stage
synchroniser in the top, for assertion and release alike, so a domain
enters and leaves reset on its own clock edges. The synchronised core
reset then passes one distribution register, copied near each tile, near
each spine link and in the west port strip, because it must reach the
whole column within one cycle. The reset must be held for at least four
cycles of its clock. In ``test_mode`` the pins drive the domains directly,
past the synchronisers and the distribution registers, so readies and
valids are 0 at every edge at which a pin is low. ``rst_n`` must be low
over at least two rising edges of ``clk``, and ``axi_rst_n`` over one of
``axi_clk``, and the first edge after the pin rises can accept a transfer.

A port never accepts a transfer while the logic behind it is in reset.
From the edge at which its reset asserts (for the core domain, the
distributed copy), every ready and
valid of that domain is 0 at the top's ports (``fetch_ready``,
``seg_valid`` and ``store_req_valid`` for ``rst_n``; ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` for
``axi_rst_n``), and the spine links carry no valid or credit. With the pin
changing between two rising edges, the core domain's readies and valids
are 0 at the fourth rising edge after ``rst_n`` falls and stay 0 up to the
third rising edge after it rises, and a descriptor can be accepted at the
fourth. The AXI domain has no distribution register: its readies and
valids are 0 from the third ``axi_clk`` edge after ``axi_rst_n`` falls up
to the second edge after it rises, and an access can be accepted at the
third. The top gates the tiles' west readies and valids with a copy of the
distributed reset kept in its west port strip. A tile's own outputs come
from registered state and are not gated, because the spine registers and
the top's gates discard what they carry during reset.

========================  ==================================================
event                     result
========================  ==================================================
``rst_n`` alone           Fetches in flight and their segments are dropped.
                          Configuration and counters return to their reset
                          values. AXI4-Lite accesses go on: one that reaches
                          a core-domain register while the core domain is
                          in reset completes with SLVERR and changes
                          nothing. The configuration returns to the 8K
                          default with ``ENABLE`` at 1, so the first cycle
                          after the reset ends accepts a descriptor.
``axi_rst_n`` alone       An access in flight is abandoned without a
                          response. The core domain, the configuration and
                          the tiles run on untouched. A write whose
                          address and data had both been accepted before
                          the reset may still take effect. The first cycle
                          after the reset ends accepts an access.
========================  ==================================================

AXI4-Lite registers
-------------------

The interface runs on ``axi_clk``, which is ``clk`` divided by two, with
rising edges aligned at the ports. ``ID`` and ``SYS`` live in the AXI
domain. All other registers live in the core domain and are reached
through a request that crosses between the two clocks as a timed,
synchronous path. An access takes a few ``axi_clk`` cycles. An access
that finds the interface idle always takes the same number of cycles from
its last address or data handshake. The interface handles one access at a
time. When a read and a write are both offered in the same cycle, the
write is done first and the read returns the new value. A write of which
the address or the data has already been accepted goes before any read
that is waiting. Byte strobes are honoured. Bits that the table does not
name read as 0 and ignore writes. Writes to read-only registers are
ignored and answered OKAY. An address that holds no register is answered
with DECERR.

Address bits 1:0 are ignored.

=========  ==================  ======  =====  ===================================================
offset     name                access  reset  contents
=========  ==================  ======  =====  ===================================================
0x000      ID                  RO      const  0x5354_4331
0x004      SYS                 RO      --     bit 0: core domain in reset
0x008      CTRL                RW      1      bit 0: ENABLE, tiles accept descriptors
0x00C      PIC_SIZE            RW      note   bits 12:0 PIC_WIDTH, bits 28:16 PIC_HEIGHT
0x010+4c   STRIPE_FIRST[c]     RW      note   bits 12:0, first row of stripe c (c = 0 to 7)
0x040+4c   STATUS[c]           RO      0      bit 0 busy, bit 1 held, bit 2 reading north,
                                               bit 3 reading south (tile c)
0x060+4c   ERRORS[c]           RW      0      bits 15:0, descriptors with a size error
                                               (saturates; a write with a strobe on
                                               byte 0 or 1 clears it, whatever the data)
0x080      HELD_SELECT         RW      0      bits 2:0, the tile whose held cycles are counted
0x084      HELD_CYCLES         RO      0      bits 31:0, held cycles of the selected tile
                                               (saturates; a write with any byte strobe
                                               clears it, whatever the data)
=========  ==================  ======  =====  ===================================================

``STATUS`` is registered in the tile and once more in the top. Busy means that the tile
holds a descriptor or a segment not yet delivered. Held means that a read
of the tile is waiting at the gate in this cycle. Reading north or south
is the direction of the tile's response input, set by its first read from
that neighbour and cleared when all response credits are back.

The reset values describe an 8K picture in eight equal stripes:
``PIC_WIDTH`` 7680, ``PIC_HEIGHT`` 4320 and ``STRIPE_FIRST[c]`` = 540 c.
While ``ENABLE`` is 0, ``fetch_ready`` is 0 at every tile, from the cycle
in which the write that clears it raises ``axi_bvalid``. Clearing
``ENABLE`` stops new descriptors, and blocks in flight complete. Software
must change ``PIC_SIZE`` and ``STRIPE_FIRST`` only with ``ENABLE`` at 0 and
all tiles idle. A change under traffic can give wrong samples.

An ``ERRORS`` counter counts every error, also on consecutive cycles. A
write that clears it in the same cycle as an error leaves it at 1.

Held-cycle count
~~~~~~~~~~~~~~~~

``HELD_SELECT`` and ``HELD_CYCLES`` came in release 1.1. They let
software measure how long reads of one tile wait at its watermark gate.
``HELD_CYCLES`` counts the ``clk`` cycles in which the ``status_held``
output of tile ``HELD_SELECT`` is 1, and stops at 0xFFFF_FFFF. Both
registers live in the core domain, like ``ERRORS``.

The count lags the tile by a fixed three cycles. The tile's
``status_held`` is registered once in the top (``STATUS``) and once more
beside the register block, so a 1 on the tile's ``status_held`` in cycle
``t`` is in the count from cycle ``t+3`` on. Since ``status_held`` is itself
registered in the tile, a read that waits at the gate in cycle ``g`` is in
the count from cycle ``g+4``. This lag is the same for every tile. A read
of ``HELD_CYCLES`` that the core domain serves in cycle ``s`` returns the
held cycles of the tile's ``status_held`` up to cycle ``s-3``.

A write to ``HELD_SELECT`` with a strobe on byte 0 loads bits 2:0 and
restarts the count at 0 for the new tile. Served in cycle ``s``, it drops
what was still on its way from the old tile, and the count then holds
exactly the cycles from ``s`` on in which the new tile's ``status_held`` is
1. A write to ``HELD_SELECT`` without a strobe on byte 0 changes nothing.
Software that changes the selection therefore never reads a count that
mixes two tiles. For example, with tile 3 held in every cycle and tile 6
never, a write of 6 is followed by reads of 0.

A write to ``HELD_CYCLES`` with any strobe set clears it, and its data is
ignored. The held cycles that were already on their way are not lost: a
clear served in cycle ``s`` leaves the count at the number of cycles from
``s-2`` on in which the tile's ``status_held`` is 1. In particular a held
cycle that reaches the count in the clearing cycle leaves it at 1, as a
clear of ``ERRORS`` that meets an error does. A write with no strobe set
changes nothing.

=================================  =================================================
case                               result
=================================  =================================================
clear and held cycle together      the count is 1 after the clear
select write and held cycle        the held cycle is dropped, and the count is 0
read and clear offered together    the write goes first, so the read returns the
                                   held cycles counted since the clear (0 for a
                                   tile that is not held)
read, then clear                   the read returns the count before the clear
count at 0xFFFF_FFFF               it stays there until a clear or a select write
``rst_n`` alone                    ``HELD_SELECT`` and ``HELD_CYCLES`` return to 0,
                                   and an access while the core domain is in reset
                                   completes with SLVERR and changes nothing
first access after ``rst_n``       served as usual: both read 0 unless tile 0 was
                                   held since the reset ended
``axi_rst_n`` alone                the count goes on untouched, and the first access
                                   after the reset ends reads the count so far
=================================  =================================================

Clocks
------

=============  ========  =========================================================
clock          period    notes
=============  ========  =========================================================
``clk``        0.833 ns  core domain: tiles, spine, watermarks, configuration
``axi_clk``    1.666 ns  AXI4-Lite interface; ``clk`` divided by two, synchronous
both, shift    10 ns     scan shift, ``scan_en`` at 1
=============  ========  =========================================================

The rising edges of ``axi_clk`` must reach the ports within 40 ps of a
rising edge of ``clk``. The constraints add this skew as inter-clock
uncertainty for setup and hold, so the chip's clock distribution must hold
it.

Ports of ``stitch_top``
-----------------------

The widths below are for one core; the port is eight times as wide.

West edge, per core:

===================  ===  =====  ===============================================
port                 dir  width  meaning
===================  ===  =====  ===============================================
``fetch_valid``      in   1      descriptor offered
``fetch_ready``      out  1      descriptor accepted when both are 1
``fetch_x``          in   14     signed column of the block's first sample
``fetch_y``          in   14     signed row of the block's first row
``fetch_width``      in   7      samples per row, 1 to 72
``fetch_height``     in   7      rows, 1 to 72
``fetch_slot``       in   5      store slot of the reference picture
``fetch_pic``        in   8      reference picture number
``seg_valid``        out  1      segment offered
``seg_ready``        in   1      segment taken when both are 1
``seg_data``         out  320    32 samples
``seg_row``          out  7      block row ``j``
``seg_col``          out  2      segment ``k`` in the row
``seg_last``         out  1      last segment of the block
``store_req_valid``  out  1      store read
``store_req_slot``   out  5      slot
``store_req_row``    out  10     row offset from the stripe's first row
``store_req_col``    out  8      word index in the row
``store_rsp_data``   in   320    word, two cycles after its request
``wm_pic``           in   8      picture being built by the core
``wm_row``           in   13     first incomplete row of that picture
===================  ===  =====  ===============================================

North edge: the AXI4-Lite slave, ``axi_clk`` and ``axi_rst_n``.

==================  ===  =====
port                dir  width
==================  ===  =====
``axi_awvalid``     in   1
``axi_awready``     out  1
``axi_awaddr``      in   12
``axi_wvalid``      in   1
``axi_wready``      out  1
``axi_wdata``       in   32
``axi_wstrb``       in   4
``axi_bvalid``      out  1
``axi_bready``      in   1
``axi_bresp``       out  2
``axi_arvalid``     in   1
``axi_arready``     out  1
``axi_araddr``      in   12
``axi_rvalid``      out  1
``axi_rready``      in   1
``axi_rdata``       out  32
``axi_rresp``       out  2
==================  ===  =====

East edge: ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
``scan_in[35:0]`` and ``scan_out[35:0]``. Chains 0 to 31 are the tiles'
(tile ``c`` owns chains ``4c`` to ``4c+3``), chains 32 to 34 are the top's
own ``clk`` chains and chain 35 is its ``axi_clk`` chain. In ``func`` mode
``scan_en`` and ``test_mode`` are 0.

Ports of ``stitch_tile``
------------------------

West (core side): ``fetch_*``, ``seg_*``, ``store_req_*`` and
``store_rsp_data`` for one core, as in the table above.

East (spine side):

=======================  ===  =====  ===============================================
port                     dir  width  meaning
=======================  ===  =====  ===============================================
``xreq_out_valid``       out  1      read request to a neighbour
``xreq_out_south``       out  1      0: to the north neighbour, 1: to the south
``xreq_out_addr``        out  26     slot (25:21), absolute row (20:8), word (7:0)
``xreq_n_valid``         in   1      request from the north neighbour
``xreq_n_addr``          in   26
``xreq_s_valid``         in   1      request from the south neighbour
``xreq_s_addr``          in   26
``xcredit_req_n_in``     in   1      a request credit back from the north neighbour
``xcredit_req_s_in``     in   1      a request credit back from the south neighbour
``xcredit_req_n_out``    out  1      a request credit to the north neighbour
``xcredit_req_s_out``    out  1      a request credit to the south neighbour
``xrsp_out_valid``       out  1      response word to a neighbour
``xrsp_out_south``       out  1      0: to the north neighbour, 1: to the south
``xrsp_out_data``        out  320
``xrsp_in_valid``        in   1      response word from the neighbour being read
``xrsp_in_data``         in   320
``xcredit_rsp_n_in``     in   1      a response credit from the north neighbour
``xcredit_rsp_s_in``     in   1      a response credit from the south neighbour
``xcredit_rsp_n_out``    out  1      a response credit to the north neighbour
``xcredit_rsp_s_out``    out  1      a response credit to the south neighbour
``wm_own_pic``           in   8      watermarks of the tile's own core
``wm_own_row``           in   13
``wm_n_pic``             in   8      of the north neighbour's core
``wm_n_row``             in   13
``wm_s_pic``             in   8      of the south neighbour's core
``wm_s_row``             in   13
``cfg_enable``           in   1      ``CTRL.ENABLE``
``cfg_pic_width``        in   13
``cfg_pic_height``       in   13
``cfg_row_first``        in   13     first row of the tile's stripe
``cfg_row_end``          in   13     first row below the tile's stripe
``status_busy``          out  1
``status_held``          out  1
``status_north``         out  1
``status_south``         out  1
``status_error``         out  1      one cycle for each descriptor with a size error
``clk``                  in   1
``rst_n``                in   1      synchronised core reset, sampled on ``clk``
``scan_en``              in   1
``scan_in``              in   4
``scan_out``             out  4
=======================  ===  =====  ===============================================

Links between tiles
-------------------

Every link passes exactly one spine register, and a link's valid and its
credits are 0 while the core domain is in reset. A tile that may send a
request to a neighbour holds ``REQ_CREDITS`` (3) credits for it, one for
each entry of the neighbour's arbiter queue, and spends one per request.
A serving tile holds ``STITCH_DEPTH`` credits for each neighbour, one for
each entry of that neighbour's stitch buffer, and spends one per response
word. A credit is a one-cycle pulse and returns one entry.

A serving tile returns a request credit when a request moves from its
arbiter queue into the arbiter input register, and a requesting tile
returns a response credit when a word moves from its stitch buffer (or
straight from the response input) into rotator stage 1.

Neither tile registers its credit pins. A credit output comes from the
tile's registered state and from the valid of the word or request that is
taken in the same cycle, and a credit input may load the tile's output
register in the cycle in which it arrives. The loop is three cycles, so
three credits sustain one transfer a cycle and two give two transfers in
three cycles.

A serving tile sends the words for both neighbours through one response
output register. When words for both neighbours are waiting and each
neighbour has a response credit, the register takes a word for each
neighbour in turn. For example, two neighbours that read one store
together while its own core is idle each receive a word every second
cycle, and this holds again from the first cycle in which a neighbour that
had stalled returns a credit.
