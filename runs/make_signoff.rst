Sign-off from a clean checkout
==============================

The design counts as signed off when one ``make signoff`` on a clean
checkout gives ``SIGNOFF PASS`` at both levels and the project's own checks
pass. We ran it twice on 2026-12-21, each time on a fresh clone with no
build folder, an empty ``HOME`` and the Makefile's settings (8 threads for
the layout, 8 sign-off jobs).

=====  ===========  ===============  ==========  ========================================
run    commit       started, length  exit code   result
=====  ===========  ===============  ==========  ========================================
1      ``fca4dd9``  02:00, 108 min   0           tile and top SIGNOFF PASS, own checks pass
2      ``ce12e9a``  03:55, 113 min   0           tile and top SIGNOFF PASS, own and floorplan
                                                 checks pass, hand-off views built
=====  ===========  ===============  ==========  ========================================

Between the two runs the bench gained the ``share`` run and two more
cases, which catch the tile's three earlier mutant survivors (record Bench
strength), and ``make signoff`` gained the floorplan checks and the
hand-off views. Neither change touches a layout input.

Run 1
-----

The layouts came out byte for byte the same as those of the signed-off
runs of 2026-12-20 and 2026-12-21 (``final.def`` of both levels compared
with ``cmp``), and the ``record`` check found every main figure equal to
``runs/signoff.csv``. Most of the time went into the sign-off runs. The
tile's layout took under two minutes, and the top's about ten::

    PASS  mutants      2 of 2 items passed, 1723 s
    PASS  ir           2 of 2 items passed, 1966 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS stitch_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    ...
    PASS  drc          3 of 3 items passed, 3988 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS stitch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks that followed printed::

    SCAN PASS: 4 chains over 2842 shift cycles
    SCAN PASS: 36 chains over 2842 shift cycles
    XPROP PASS: control outputs known at 85 edges after reset
    pass  stitch_tile: 0 of 28599 cells SLVT (0.0%, limit 35%)
    pass  stitch_top: 0 of 32658 cells SLVT (0.0%, limit 35%)
    setup: flat 0.0004 ns against 0.0034 ns alone, -3.0 ps
    hold: flat 0.0050 ns against 0.0023 ns alone, +2.7 ps
    FLAT PASS
    worst position 1.778% against 3%
    IR PASS

and each bad case failed as it must (a broken tile chain, a skipped top
flop, a reset value taken out of the rotator, an all-SLVT tile netlist, a
cut period for flat timing, a raised tile drop).

That run did not yet include the floorplan checks, which until then ran in
CI only. They were run by hand on its build (all pass, and both bad cases
fail) and are part of ``make signoff`` from commit ``ce12e9a``, together
with the hand-off views.

Run 2
-----

Run 2 repeated run 1 and added the floorplan checks and the views. Its
layouts and both GDS files are byte for byte those of run 1. The tile's
mutant check now catches every draw, and the top's is unchanged::

    PASS  mutants      2 of 2 items passed, 1706 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stitch_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    ...
    PASS  mutants      2 of 2 items passed, 2816 s
    PASS  drc          3 of 3 items passed, 4179 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS stitch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==========================================  ==============================
figure (run 2)                              value
==========================================  ==============================
mutants caught, tile, all / control         30 of 30 / 20 of 20
mutants caught, top, all / control          27 of 30 / 20 of 20
flat timing, setup SS / hold FF             +0.4 ps / +5.0 ps
drop at the worst tile position, x 1.25     1.778% (tile 0, VSS), limit 3%
tile floorplan                              outline 97.416 x 116.640 um,
                                            utilisation 53.2%, 1,598 pins
                                            on their edges and bands
top floorplan and chains                    6,216 pins checked, 36 chains
==========================================  ==============================

The floorplan checks printed ``floorplan check: all passed`` for the tile
and ``floorplan and scan targets met`` for the top, and each failed on a
DEF with one pin moved. The run ended with the views of both levels (LEF,
Liberty and SPEF at SS, TT and FF, netlist, SDC).

Not checked by either run
-------------------------

The DRC deck checks a sample of windows (36 of the tile's 120, 275 of the
top's 1,372). Runs of the deck alone on other draws are listed in the
README. Dynamic drop, electromigration, antennas (the kit has no rules)
and device-level LVS (the kit has no deck) are not checked.
