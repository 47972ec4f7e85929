Tile sign-off
=============

The routed tile went through the sign-off command twice on the same layout.
Every layout, timing and deck check passed in both runs. The second run
(20:23) failed only on two items that are not about the layout::

    SIGNOFF FAIL stitch_tile (not signed off): 25 passed; failed: mutants, record
    FAIL  mutants  fail all: 73.333 % (at least 85), 22 of 30 caught
    ERROR record   runs/signoff.csv has no row for stitch_tile

The tile's bench is the top's bench with the tile where it stands, and the
tile's design file gave it only the workload run. With all twelve runs a
scratch run caught 30 of 30 mutants and 18 of 20 in control logic, so the
tile's design file now lists them all. The record needs one run with
``--record``.

======================================  =====================
figure (run of 20:23)                   value
======================================  =====================
setup slack, func, SS / TT / FF         +34.8 / +152.9 / +206.3 ps
hold slack, func and shift, FF          +4.8 ps
setup slack, shift, SS                  +4.69 ns
clock latency, skew, slew at TT         253 ps, 26 ps, 40.3 ps
port skew                               15 ps
router violations, DRC violations       0, 0
cell area, utilisation                  6,374 um2, 58.9%
power, tile 0 in the peak workload, TT  17.76 mW (clock 2.72 mW)
static drop at the M7 crossings         0.400% (limit 0.6%)
======================================  =====================

The clock tree has 442 buffers. About 6,600 hold buffers went onto the scan
paths between flops and the input paths, whose minimum input delay is 0,
and they take the utilisation from 53% after placement to 59%. The DRC deck
also drew 19,449 markers in the rules that the kit's own blocks break,
which the sign-off does not count.

A second build from synthesis in another folder gave a byte-identical DEF
and GDS.

Full run of the committed configuration: SIGNOFF PASS
-----------------------------------------------------

The committed configuration (the top's bench with the tile where it
stands, all twelve runs) went through two full runs on the same layout,
on 2026-12-20. The first, with ``--record``, passed every check but
``record``, which failed only because its pending row was still listed; it
wrote the tile's figures into ``runs/signoff.csv``. The second, from 23:10
to 23:45 with ten jobs, compared them and passed::

    PASS  drc          3 of 3 items passed, 1502 s
    PASS  gatesim      8 of 8 items passed, 1522 s
    PASS  mutants      2 of 2 items passed, 1560 s
    PASS  clocks       10 of 10 items passed, 1571 s
    PASS  power        3 of 3 items passed, 1691 s
    PASS  ir           2 of 2 items passed, 1856 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS stitch_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

======================================  ==================================
figure (run of 23:45)                   value
======================================  ==================================
setup / hold slack                      +34.8 ps (SS) / +4.8 ps (FF)
mutants caught, all / control           29 of 30 (96.7%) / 18 of 20 (90%)
line / branch coverage                  528 of 528 / 191 of 191
static drop, VDD / VSS                  0.382% / 0.400% (limit 0.6%)
power, tile 0 in the peak workload, TT  17.76 mW (clock 2.72 mW)
DRC                                     0 violations in the 36 of 120
                                        windows that the deck drew;
                                        19,449 markers in 11 rules that
                                        stock blocks break, not judged
======================================  ==================================

The deck checks a sample of windows, so 84 of the tile's 120 windows were
not checked by this run.

Surviving mutants of this run, since traced to cases that the tile's bench
list never made and caught by the runs added at commit ``6d36876`` (see
the record Bench strength, section Tile survivors):

* 22 (all modules): ``rtl/tile/stitch_tile.sv`` line 135, ``last_word[5]``
  stuck at 1;
* 93 (control): ``rtl/tile/stream_fifo.sv`` line 43, ``almost_full`` of the
  response router's order queue stuck at 0;
* 105 (control): ``rtl/tile/response_router.sv`` line 182, the reset value
  of ``last_south`` stuck at 0.
