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
     - A block takes the values in force when its descriptor enters, so a
       change under traffic mixes geometries between blocks.
   * - The store returns each word exactly two cycles after its request
       and never stalls.
     - The tile cannot stop a read once it is granted.

Clocks
------

``clk`` runs at 1.0 GHz and ``axi_clk`` at 500 MHz. ``axi_clk`` must be
``clk`` divided by two at the clock source, and its rising edges must reach
the block's ports within 40 ps of a rising edge of ``clk``. The block's
constraints take that 40 ps as inter-clock uncertainty, so the chip's clock
distribution must hold it at all corners. Both clocks must run while
either reset is asserted, since the reset synchronisers act on clock edges.
In scan shift both clocks run at 10 ns with ``scan_en`` at 1.

Resets
------

``rst_n`` (core domain) and ``axi_rst_n`` (AXI domain) are active low and
may be asserted and released at any time. Each must be held for at least
four cycles of its clock. The block synchronises both edges, so a
domain enters and leaves reset a few cycles after its pin changes.
Either reset may be applied alone. Interface, section Resets, gives what
each does and the exact edges at which the ports stop and start again. A core reset returns the configuration to an 8K picture
(7680 x 4320 samples in eight stripes of 540 rows) with ``CTRL.ENABLE`` at
1, so the tiles take descriptors as soon as the reset ends. For any other
geometry software must clear ``ENABLE``, program ``PIC_SIZE`` and
``STRIPE_FIRST`` and set ``ENABLE`` again after each core reset, and the
cores must not fetch before it has done so. In ``test_mode`` the reset
pins drive the domains directly.

Test
----

In ``func`` mode ``scan_en`` and ``test_mode`` must be 0. The block has 36
scan chains, each kept to one clock domain.

==========  =================================  ===========  ============================
chains      ports                              clock        logic
==========  =================================  ===========  ============================
0 to 31     ``scan_in``, ``scan_out`` 31:0     ``clk``      tile ``c`` owns 4c to 4c+3
32 to 34    ``scan_in``, ``scan_out`` 34:32    ``clk``      the top's own logic
35          ``scan_in``, ``scan_out`` 35       ``axi_clk``  the AXI4-Lite interface
==========  =================================  ===========  ============================

The chain lengths come from the build. Clock gates take their test enable from ``scan_en``.

Physical integration
--------------------

The core pins are on the west edge, each core's pins in line with its
tile, and its watermark pins beside the channel south of that tile. The
AXI4-Lite pins, ``axi_clk`` and ``axi_rst_n`` are on the north edge, and
``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan ports on the
east edge. The block routes signals up to M7. M8 and M9 carry power only,
and the chip must not route signals on them over the block.

VDD and VSS bumps sit on a 50 um pitch each over the whole block, with the
two rails interleaved. The block's grid is built from that array for a
static drop of at most 3% per rail at 1.25 times the peak-workload power,
and the build reports the drop at each tile position.

Hand-off views
--------------

The views below are built by make from a clean checkout, and the README
lists the targets. Outline, pin positions, timing arcs and parasitics are
figures of the build, not of this note, and measured figures are in the
README and runs/.

================  ============================================================
view              contents
================  ============================================================
GDS               the routed top with the eight tiles merged, and the tile
LEF               abstracts of the top and of the tile (``make handoff``)
Liberty           timing models of the top and the tile at SS, TT and FF
netlist           the routed gate-level netlists of the top and the tile
SPEF              parasitics of the routed top and tile at each corner
SDC               the top's constraints for ``func`` and ``shift``
grid note         the document Grid note: the bump map, the grid, the
                  peak-workload power and the static drop at each tile
                  position, from the routed top
================  ============================================================

Port budgets
------------

The top's port budgets are the specification's limits and stand in the
top's sign-off configuration. The chip must deliver inputs and take outputs
within them, from the mean clock arrival at the block's registers. The
tile's budgets are derived from the top's and stand in the tile's
configuration. Both tables and the derivation are in Specification,
section Port budgets.
