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
(at most 12)". The held-cycle cases were therefore added to two released
runs, so that they count at a release and at gate level: ``registers`` makes the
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

Every case of ``heldcount`` and ``heldrace`` also runs in ``registers``, and
every case of ``heldreset`` in ``corereset``.

=====================================  ===========  ==================================================
case                                   run          check
=====================================  ===========  ==================================================
count against the model, reads held    heldcount    tiles 1, 3, 5 and 7 held together with different
at four tiles                                       release times, each selected in turn, tile 2 also:
                                                    every read inside the model's bounds, and every
                                                    whole hold with the same offset
select change from a tile held in      heldcount    tile 3 held throughout, then 6 selected: reads of
every cycle to one never held                       exactly 0 at once and 40 cycles later, then tile 3
                                                    again counts from the select write
pattern written to HELD_CYCLES         heldcount    every strobe value with tile 3 held: the count
                                                    since the clear, never the pattern, and with no
                                                    strobe the count goes on. With tile 6 selected a
                                                    pattern reads back as 0.
HELD_SELECT readback and strobes       heldcount    bits 2:0 of the data and other bits 0, and writes
                                                    without byte 0 leave the select and the count
writes to other registers              heldcount    CTRL, PIC_SIZE and every STRIPE_FIRST, STATUS
                                                    and ERRORS written with tile 3 counted: the select
                                                    and the count go on
read and clear together, read then     heldcount    with the write first, no more than the cycles
clear                                               since the clear, and with the read first, the
                                                    count before it
clear racing a held cycle              heldrace     release swept over 16 cycles against a clear and
                                                    then a select write: counts inside the bounds,
                                                    steps of 0 or 1, one pass at exactly 1 after a
                                                    pass at 0, and the first 1 two cycles earlier
                                                    for the clear than for the select write
rst_n alone in mid-count               heldreset    tile 3 counted, then a core reset: writes and
                                                    reads of both registers answered SLVERR. Reads
                                                    offered 0 to 9 cycles before the pin rises answer
                                                    SLVERR or OKAY with 0, and both answers occur.
                                                    The select then reads 0 and the count 0, and
                                                    tile 0 held after the reset is counted with no
                                                    select write.
axi_rst_n alone in mid-count           heldreset    three AXI resets while tile 3 is counted: the read
                                                    offered through each is taken at the third edge
                                                    and reads the count so far (or the select, 3), and
                                                    the whole hold keeps tile 0's offset
saturation                             counter      count deposited at 0xFFFF_FFF0 with the tile held:
                                       bench        it climbs to all ones and stays there, held or
                                                    not. A clear leaves 0 or 1 and a select write 0,
                                                    and one below all ones stays with other tiles held.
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
copy                        change                                   run          failing line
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
writes taken as held        every write marked as one to the         heldcount,   after a write to CTRL: HELD_CYCLES of
                            held-cycle registers                     registers    tile 3 reads 0, expected 444 to 460, after
                                                                                  a select read of 5 for 3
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
-j 6 --out build/signoff_eco_function``, and once more with ``--seed 2``
and ``--out build/signoff_eco_function_seed2`` to draw more of the new
logic. Each folder holds the last run of its seed, which is the committed
bench. Lock was N/A (no lock to compare with), and design, bench and
mutants passed in every run.

=====================================  ====  ============  ============  ===================
bench                                  seed  all modules   control       design's bench
                                                                         alone (all)
=====================================  ====  ============  ============  ===================
held-cycle runs as an extra bench      1     27 of 30      20 of 20      25 of 30 (83.3%)
cases in registers and corereset       1     27 of 30      20 of 20      27 of 30 (90.0%)
cases in registers and corereset       2     28 of 30      19 of 20      28 of 30 (93.3%)
writes to other registers added        2     29 of 30      19 of 20      29 of 30 (96.7%)
writes to other registers added        1     27 of 30      20 of 20      27 of 30 (90.0%)
=====================================  ====  ============  ============  ===================

The bars are 26 of 30 and 14 of 20. Only the design's own bench counts at
a release, and with the held-cycle runs as an extra bench it reached 25 of
30. That is why the cases were added to ``registers`` and ``corereset``.

Four mutants of the new logic were drawn, and all are caught now.

* 8 (seed 1), ``count[27]`` stuck at 1 in ``index_low ? count : {29'd0,
  select}`` (``held_counter.sv`` line 90), caught by ``corereset``.
* 11 (seed 2), ``read_value[14]`` stuck at 1 in ``read_held ? read_value :
  read_kept`` (``held_counter.sv`` line 91), caught by ``corereset``.
* 17 (seed 1), bit 4 of the constant inverted in ``aw_addr[9:1] ==
  9'd16`` (``held_address.sv`` line 18), caught by ``corereset``.
* 19 (seed 2), ``aw_held`` stuck at 1 in ``access_write ? aw_held :
  ar_held`` (``held_address.sv`` line 26). It survived the first seed-2
  run. Every write is then served as one to the held-cycle registers as
  well, so a write to CTRL loads the select and one to PIC_SIZE clears the
  count. No case wrote another register while a count ran. The count cases
  now write CTRL, PIC_SIZE and every STRIPE_FIRST, STATUS and ERRORS with
  tile 3 counted, and the mutant fails in ``registers`` with "read of 080
  gave 00000005, expected 00000003".

The other survivors are those of release 1.0, with new numbers, and none is
in the new logic. Bench strength: mutant survivors, Tracing the survivors,
gives the reason that no port shows each of them.

* 12 (seed 1), ``g_link_reset[5].u_link_copy.u_bypass.rst_n stuck at 1 in
  'req_north_valid & rst_n'`` (``spine_link.sv`` line 147). The gate acts
  only in a cycle in which tile 5 is itself in reset, because both reset
  copies load on the same edge.
* 19 (seed 1), ``rst_n stuck at 1 as the condition of 'if (!rst_n[c])
  begin'`` in ``u_watermark_regs.pic``, and 15 (seed 2), bit 2 of the
  reset picture number inverted there (``watermark_regs.sv`` line 22). Both
  change only what the register holds in reset, and the register reloads
  from its pins before any read can reach the gate.
* 25 (seed 1), ``'y_wide[13:0] > {1'b0, cfg_last_row}' stuck at 0`` in
  ``u_tile_0.u_splitter.y_below`` (``fetch_splitter.sv`` line 219). The
  compare is 1 only for a block that starts below the picture, whose rows
  lie at least six stripes from tile 0, and the picture geometry rules out
  such a block.
* 99 (seed 2, control), ``'!load_s' stuck at 1 in 'ready_n && !load_s'``
  in ``u_tile_0.u_router.load_n`` (``response_router.sv`` line 177). The
  spine ties tile 0's north request input to 0, so ``ready_n`` is always 0
  there and the mutant is equivalent at tile 0.

Open points
-----------

The pin edges are bounded, not fixed, because the document gives no cycle
for them. A probe of the tile's pin in a scratch copy of the bench (not
committed, since the bench may not reach inside the design) showed the pin
at 1 from ``a+4`` and last at 1 in ``w+2``, three cycles before the read
reaches the store. That matches the two watermark registers, and the
document's "leaves the gate in the fourth cycle" then counts to the read's
exit from the gate's output queue. A sentence on the pin's edges in
Interface, Held-cycle count, would let the model fix them. No RTL fault
was found.

Not run
-------

The runs above stopped at the mutants. The ECO's full sign-off run later
ran gate-level simulation (24 of 24, the held-cycle cases of ``registers``
and ``corereset`` included, on the ECO's final netlist), coverage (3 of 3)
and mutants (2 of 2) on the same bench (record ECO of release 1.1). The
released ``test-depth2`` run was not repeated on the patched RTL.
