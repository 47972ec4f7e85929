Release 1.1 testbench: held-cycle count
=======================================

Release 1.1 adds ``HELD_SELECT`` (0x080) and ``HELD_CYCLES`` (0x084), which
count the cycles in which the ``status_held`` pin of one tile is 1. The
patched bench checks them from the ports only, against a model of those pin
cycles built from the held reads that the bench sets up itself. A small
bench of the counter alone covers saturation, which no run can reach.

The patched bench is in the release 1.1 patch (``tb/stitch_tb.sv`` and the
new ``tb/held_counter_tb.sv``). ``make eco-test`` builds it from the patched
copy with the released simulator settings and runs the thirteen released
runs, the three held-cycle runs and the counter bench. The last line of
every run must be BENCH PASS.

Where the runs stand
--------------------

The design's bench takes twelve runs at most, and the twelve released runs
fill it. A list of fourteen was refused by the design check with "14 runs
(at most 12)". The held-cycle cases were therefore added to two released runs,
so that they count at a release and at gate level: ``registers`` makes the
count, select and race cases after its own, and ``corereset`` makes the
reset cases after its own. The same cases also run alone as
``+test=heldcount``, ``+test=heldrace`` and ``+test=heldreset``, from make
only. The design's bench list is unchanged. The counter bench names the
counter's own register, so it cannot run on a netlist. It is listed as an
extra bench of the ECO configuration and runs from make as
``eco-test-saturation``.

How the count is modelled
-------------------------

Each held read is a crossing block whose neighbour run reads a picture that
its owner has started with no row complete. The block is accepted in cycle
``a`` and held until the bench completes the owner's picture, which is at
the ports in cycle ``w``. The document fixes neither edge of the pin exactly,
so the model bounds them:

===================  ==========================  ===========================================
edge                 bound                       from
===================  ==========================  ===========================================
pin rises            ``a+2`` to ``a+8``          a read that passes reaches the neighbour's
                                                 store 8 cycles after its descriptor
pin falls            last 1 in ``w+2`` to        two watermark registers before the gate,
                     ``w+4``                     and the read has left the gate by ``w+4``
access served        after its last handshake,   no service time is given, so the window
                     before its first response   is measured at the ports for each access
===================  ==========================  ===========================================

A read served in cycle ``s`` must then return a count between the least and
the most pin cycles from the restart up to ``s-3``. The restart is the
service cycle of the last select write, of the last clear less 2, or the
end of the last core reset. A whole hold that begins after the select
write is bounded only by the pin edges. Because "this lag is the same for
every tile", every whole hold must also give the same count less
``w - a`` (it is -1 with the patched RTL, and the count lies 1 below the
cycles from descriptor to release).

Cases and checks
----------------

=====================================  ===========  ==================================================
case                                   run          check
=====================================  ===========  ==================================================
count against the model, reads held    heldcount,   tiles 1, 3, 5 and 7 held together with different
at four tiles                          registers    release times, each selected in turn, tile 2 also:
                                                    every read inside the model's bounds, and every
                                                    whole hold with the same offset
select change from a tile held in      heldcount    tile 3 held throughout, then 6 selected: reads of
every cycle to one never held                       exactly 0 at once and 40 cycles later, then tile 3
                                                    again counts from the select write
pattern written to HELD_CYCLES         heldcount    every strobe value with tile 3 held: the count
                                                    since the clear, never the pattern, and with no
                                                    strobe the count goes on; with tile 6 selected a
                                                    pattern reads back as 0
HELD_SELECT readback and strobes       heldcount    bits 2:0 of the data, other bits 0; writes
                                                    without byte 0 leave the select and the count
read and clear together, read then     heldcount    write first: no more than the cycles since the
clear                                               clear; read first: the count before it
clear racing a held cycle              heldrace     release swept over 16 cycles against a clear and
                                                    then a select write: counts inside the bounds,
                                                    steps of 0 or 1, one pass at exactly 1 after a
                                                    pass at 0, and the first 1 two cycles earlier
                                                    for the clear than for the select write
rst_n alone in mid-count               heldreset,   tile 3 counted, core reset: writes and reads of
                                       corereset    both registers answered SLVERR; reads offered 0
                                                    to 9 cycles before the pin rises answer SLVERR or
                                                    OKAY with 0, and both answers occur; then the
                                                    select reads 0, the count 0, and tile 0 held
                                                    after the reset is counted with no select write
axi_rst_n alone in mid-count           heldreset,   three AXI resets while tile 3 is counted: the read
                                       corereset    offered through each is taken at the third edge
                                                    and reads the count so far (or the select, 3), and
                                                    the whole hold keeps tile 0's offset
saturation                             counter      count deposited at 0xFFFF_FFF0 with the tile held:
                                       bench        climbs and stays at all ones, held or not; a
                                                    clear leaves 0 or 1, a select write 0; one below
                                                    all ones stays with other tiles held
DECERR probe                           registers    moved from 0x080 to 0x088
=====================================  ===========  ==================================================

Saturation is shown by simulation of the counter alone, not proved. The
race cases rest on one assumption beyond the document: a clear and a select
write, offered at the same phase of ``axi_clk``, are served in the same
cycle after their handshakes. Both take the same path through the
interface.

Failing copies
--------------

Each new check was seen to fail on a copy of the patched RTL in a scratch
folder, built with the same bench. The released RTL and the patch were not
touched.

==========================  =======================================  ===========  ==========================================
copy                        change                                   run          first failing line
==========================  =======================================  ===========  ==========================================
wrong tile                  held bit of ``select + 2``               heldcount,   after the holds: HELD_CYCLES of tile 3
                                                                     registers    reads 97, expected 144 to 152
tile 1 longer               tile 1 counted while busy                heldcount    tile 1: 158 held cycles, 120 from its
                                                                                  descriptor to its release, where tile 3
                                                                                  gave -1
tile 0 longer               tile 0 counted while busy                heldreset    tile 0 released: reads 96, expected 53
                                                                                  to 61, then the offset line
double step                 count + 2                                heldcount,   while partly released: reads 176,
                                                                     heldrace     expected 80 to 94; a release one cycle
                                                                                  later moved the count from 1 to 3
select keeps count          select write leaves the count            heldcount    before the holds: HELD_CYCLES of tile 1
                                                                                  reads 148, expected 0 to 0
select keeps held bit       select write keeps the held register     heldrace     first count of 1 with the release 2
                                                                                  cycles after a clear and 3 after a
                                                                                  select write, expected 2 apart
clear to 0                  clear ignores the held bit               heldrace     same line, 3 and 4
clear leaves 2              clear loads twice the held bit           heldrace     moved the count from 0 to 2; no pass
                                                                                  left the count at exactly 1
clear ignored               no clear                                 heldcount    after a write with strobes 0001: reads
                                                                                  212, expected 4 to 20; clear and read
                                                                                  together: read 404
clear on byte 0 only        clear needs ``wstrb[0]``                 heldcount    strobes 0010: reads 78, expected 4 to 20
clear with no strobe        clear without a strobe                   heldcount    a write with no strobe cleared
                                                                                  HELD_CYCLES: 20 after 114
clear loads the data        tile 6 count loaded with the write data  heldcount    HELD_CYCLES reads back the pattern
                                                                                  written
select on any strobe        select write on any strobe               heldcount    read of 080 gave 00000006, expected 3
select bits                 bit 3 of HELD_SELECT reads 1             heldcount    read of 080 gave 00000008, expected 0
count not reset             no reset of the count                    heldreset,   read of HELD_CYCLES at the end of a core
                                                                     corereset    reset gave 00000029
select not reset            no reset of the select                   heldreset    read of 080 gave 00000003, expected 0
SLVERR always               held accesses answered SLVERR            heldreset    write to 080 answered 2, expected 0
SLVERR after reset          held accesses SLVERR for 12 ``axi_clk``  heldreset    the reads did not span the end of the
                            cycles after the core reset                           core reset
AXI reset reaches count     register file reset by ``axi_rst_n``     heldreset    first read of HELD_CYCLES after the AXI
                                                                                  reset gave 0, expected 52 to 66
late read ready             ``axi_arready`` waits for ``rready``     heldreset    read taken at AXI edge 4 after the reset
                                                                                  pin rose, expected the third
wide decode                 0x088 decoded as HELD_SELECT             registers    write of ffffffff to 088 answered 0,
                                                                                  expected 3
no saturation               count wraps                              counter      count went from fffffffe to 00000001
                                                                                  while held
saturated, clear ignored    no clear                                 counter      cleared from saturation: ffffffff,
                                                                                  expected 0
saturated, select keeps     select write leaves the count            counter      select of an idle tile from saturation
read data                   read data ignores the kept value         counter      read data fffffffe with no access served
wrong tile, counter         held bit of ``select + 1``               counter      count fffffff0 after 16 held cycles
==========================  =======================================  ===========  ==========================================

Mutants
-------

The ECO configuration's function checks ran on the patched copy with
``signoff run signoff/stitch_top_eco.toml --only lock,design,bench,mutants
-j 6 --out build/signoff_eco_function``.

The check passed. Both draws are the same as at release 1.0, with two
mutants of the new logic in the draw over all modules.

==================  ===========  ===========  ==============================
draw                caught       bar          by the design's bench alone
==================  ===========  ===========  ==============================
all modules         27 of 30     26 of 30     27 of 30 (90.0%)
control logic       20 of 20     14 of 20     20 of 20
==================  ===========  ===========  ==============================

The two held-cycle mutants were caught by ``corereset``, which now makes
the reset cases: 8, ``count[27]`` stuck at 1 in ``index_low ? count :
{29'd0, select}`` (``held_counter.sv`` line 90), and 17, bit 4 of the
constant inverted in ``aw_addr[9:1] == 9'd16`` (``held_address.sv`` line
18). One more (9) was proved equivalent, and one (23) was set aside by rule
and redrawn.

In a first run of the same command, with the held-cycle runs as an extra
bench of their own, the figures were also 27 of 30 and 20 of 20, but only
25 of 30 came from the design's bench, which is what binds at a release.
That is why the cases were added to ``registers`` and ``corereset``.

The three survivors are the three of release 1.0, with new numbers, and
none is in the new logic. Bench strength: mutant survivors, Tracing the
survivors, gives the reason that no port shows each of them.

* 12, ``g_link_reset[5].u_link_copy.u_bypass.rst_n stuck at 1 in
  'req_north_valid & rst_n'`` (``spine_link.sv`` line 147). The gate acts
  only in a cycle in which tile 5 is itself in reset, because both reset
  copies load on the same edge.
* 19, ``rst_n stuck at 1 as the condition of 'if (!rst_n[c]) begin'`` in
  ``u_watermark_regs.pic`` (``watermark_regs.sv`` line 22). It changes only
  what the register holds in reset, and the register reloads from its pins
  before any read can reach the gate.
* 25, ``'y_wide[13:0] > {1'b0, cfg_last_row}' stuck at 0`` in
  ``u_tile_0.u_splitter.y_below`` (``fetch_splitter.sv`` line 219). The compare
  is 1 only for a block that starts below the picture, whose rows lie at
  least six stripes from tile 0, and the picture geometry rules out such a
  block.

Not run
-------

Gate-level simulation, coverage and every later check of the ECO
configuration were not run, so the held-cycle cases have not yet run on a
netlist. The released ``test-depth2`` run was not repeated on the patched
RTL. The lock check had no lock to compare with (N/A).
