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
3      ``4573693``  09:29, 140 min   0           release: tile and top SIGNOFF PASS with
                                                 ``--release``, own and floorplan checks
                                                 pass, hand-off views built
4      ``8ecf0ff``  16:09, 21 min    2           release 1.1: stopped after the tile's
                                                 SIGNOFF PASS, the ECO's start had no rule
5      ``c3b5e80``  16:40, 20 min    2           release 1.1: stopped after the tile's
                                                 SIGNOFF PASS, module synthesis ran before
                                                 the tile's view was made
6      ``5dfa639``  17:05, 77 min    2           release 1.1: tile, top and ECO top SIGNOFF
                                                 PASS with ``--release``, own and floorplan
                                                 checks pass on both tops, stopped at the
                                                 last step (the ECO's views)
7      ``01bdead``  18:29, 75 min    0           release 1.1: tile, top and ECO top SIGNOFF
                                                 PASS with ``--release``, own and floorplan
                                                 checks pass on both tops, hand-off views of
                                                 both releases built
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

Run 3, release 1.0
------------------

``make signoff RELEASE=1`` gives both sign-off runs ``--release``, which
allows nothing open. It ran on the new layouts (record Hold load and clock
distribution, by cause) from a fresh clone of ``ea02ff8`` with no build
folder and an empty ``HOME``. During the run the clone was fast-forwarded
to ``4573693``, before any step read what those commits changed: the scan
check's cell models (read at the end), the pictures (read by no step) and
the top's figures in ``runs/signoff.csv`` (read by the top's ``record``
check). Every file that the run read is therefore that of ``4573693``, the
release commit. Both levels' ``final.def`` and GDS came out byte for byte
the same as those of the layouts whose checks are in the record above
(``md5sum``).

::

    PASS  sdc          22 of 22 items passed, 2113 s
    PASS  mutants      2 of 2 items passed, 2679 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stitch_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    ...
    PASS  clocks       16 of 16 items passed, 2694 s
    PASS  drc          3 of 3 items passed, 4590 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS stitch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks that followed printed::

    SCAN PASS: 4 chains over 2842 shift cycles
    SCAN PASS: 36 chains over 2842 shift cycles
    XPROP PASS: control outputs known at 85 edges after reset
    pass  stitch_tile: 0 of 29781 cells SLVT (0.0%, limit 35%)
    pass  stitch_top: 0 of 30405 cells SLVT (0.0%, limit 35%)
    setup: flat 0.0287 ns against 0.0217 ns alone, +7.0 ps
    hold: flat 0.0042 ns against 0.0027 ns alone, +1.5 ps
    FLAT PASS
    worst position 1.797% against 3%
    IR PASS
    pass  4 of 4 chains from scan_in to scan_out (lengths 2714 2714 2714 2712)

and each bad case failed as it must (a broken tile chain, a skipped top
flop, a reset value taken out of the rotator, an all-SLVT tile netlist, a
cut period for flat timing, a raised tile drop, a moved pin at each level).
The hand-off views of both levels were built last.

=================================  ==========  ==========
figure                             run 2       run 3
=================================  ==========  ==========
setup, tile / top (SS)             +34.8 ps /  +50.4 ps /
                                   +3.4 ps     +21.7 ps
hold, tile / top (FF)              +4.8 ps /   +6.1 ps /
                                   +2.3 ps     +2.7 ps
flat timing, setup / hold          +0.4 ps /   +28.7 ps /
                                   +5.0 ps     +4.2 ps
port skew, top (FF)                39.2 ps     27.1 ps
power at the peak workload (TT)    172.0 mW    163.5 mW
drop, worst tile position          1.778%      1.797%
tile utilisation, routed           58.9%       54.7%
hold cells, a tile / the top       6,593 /     770 /
                                   12,098      1,218
=================================  ==========  ==========

Not run here: DRC beyond the windows drawn (36 of the tile's 120, 275 of
the top's 1,372), and the checks that no tool here makes (dynamic drop,
electromigration, antennas, device LVS).

Runs 4 to 7, release 1.1
------------------------

From release 1.1 on, ``make signoff`` builds release 1.0 as before, then
the ECO of its top, signs off the released top and the ECO top side by side
(7 sign-off jobs each) and runs the project's own checks on both. Runs 4 to
6 each stopped at a make rule that only a clean build reaches, and each fix
is a commit of its own: the released top's database had no rule of its own
(it is written with the DEF), the ECO's new modules were synthesised with
the tile's timing view that the other branch of the parallel make had not
made yet, and the ECO top's abstract had no recipe, so make tried a
built-in rule for it. None of the fixes touches a layout input, and every
run built the same layouts.

Run 6 passed every sign-off run and every check before it stopped::

    SIGNOFF PASS stitch_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2639 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS stitch_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 170 s
    PASS  mutants      2 of 2 items passed, 2107 s
    PASS  drc          3 of 3 items passed, 2729 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS stitch_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The own checks on the ECO top printed::

    SCAN PASS: 36 chains over 2842 shift cycles
    XPROP PASS: control outputs known at 85 edges after reset
    setup: flat 0.0287 ns against 0.0252 ns alone, +3.5 ps
    hold: flat 0.0077 ns against 0.0027 ns alone, +5.0 ps
    FLAT PASS
    worst position 1.797% against 3%
    IR PASS
    floorplan and scan targets met

with each bad case failing as it must, among them chain 32 shifted one
flop short (``expected 1999 flops inverted, shifts as 1998 flops not
inverted``). In a clone outside the project's folder the sign-off's
``lock`` check has no lock to compare and is not applicable, so the tile
counts 27 passed and the top 29, against 28 and 30 in the project, where
``signoff lock`` passes. The DEFs and GDS of all three layouts came out
byte for byte the same as those of the builds whose sign-off runs are in
the records ECO of release 1.1 and Hold load and clock distribution, by
cause (``cmp``).

Run 7, on the commit with the last fix, repeated run 6 to the end: the same
three verdicts, the same checks and figures, and the hand-off views of the
released top and of the ECO top, whose LEF is byte for byte the released
one. It exited 0 after 75 minutes.


Run 8, release 1.2
------------------

From release 1.2 on, ``make signoff`` builds the folded design of both
levels, with no ECO, and ends with power at SS and FF besides the TT
breakdown. Run 8 ran on a fresh clone of ``d5c44c3`` beside the project's
own folder, with an empty build folder, an empty ``HOME`` and
``SIGNOFF_JOBS=14`` on the command line, on 2026-12-22 from 02:22 to 03:03
(41 minutes). It exited 0. The tile's sign-off ended at 02:37 and the
top's at 03:00::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 374 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stitch_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    ...
    PASS  mutants      2 of 2 items passed, 892 s
    PASS  drc          3 of 3 items passed, 1162 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS stitch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs had ``--release``. In this clone the ``lock`` check found the
lock and passed at both levels. The own checks that followed printed::

    SCAN PASS: 4 chains over 2813 shift cycles
    SCAN PASS: 36 chains over 2813 shift cycles
    XPROP PASS: control outputs known at 85 edges after reset
    pass  stitch_tile: 0 of 28820 cells SLVT (0.0%, limit 35%)
    pass  stitch_top: 0 of 29537 cells SLVT (0.0%, limit 35%)
    setup: flat 0.0198 ns against 0.0234 ns alone, -3.6 ps
    hold: flat 0.0071 ns against 0.0070 ns alone, +0.1 ps
    FLAT PASS
    worst position 1.583% against 3%
    IR PASS
    pass  tile: 15.9182 mW within 1% of the sign-off's 15.9188 mW, every instance in one class
    pass  top: 152.4939 mW within 1% of the sign-off's 152.4996 mW, every instance in one class
    pass  top: 121.3790 mW at SS, every instance in one class
    pass  top: 195.6030 mW at FF, every instance in one class
    SS: skew 22.8 ps late, 25.2 ps early, derated spread 72.6 ps, insertion 251.0 to 273.9 ps
    pass  every one of 7573 repair cells in exactly one group

and each bad case failed as it must: a broken tile chain, a skipped top
flop, a reset value taken out of the rotator, an all-SLVT tile netlist, a
cut period for flat timing, a raised tile drop, a moved pin at each level,
the clock rate halved for both power breakdowns, and a missing SPEF for the
tile's clock report. The hand-off views of both levels were built last.
The DEFs and GDS of both levels came out byte for byte the same as those
of the in-place builds whose sign-off runs wrote ``runs/signoff.csv``
(``md5sum``), so the pictures in ``runs/`` are of the release layouts.

===============================  ================  ================
figure                           run 7 (1.1)       run 8 (1.2)
===============================  ================  ================
setup, tile / top (SS)           +50.4 / +25.2 ps  +25.8 / +23.4 ps
hold, tile / top (FF)            +6.1 / +2.7 ps    +6.4 / +7.0 ps
flat timing, setup / hold        +28.7 / +7.7 ps   +19.8 / +7.1 ps
power at the peak workload (TT)  163.6 mW          152.5 mW
drop, worst tile position        1.797%            1.583%
tile utilisation, routed         54.7%             54.1%
placed cells, a tile / the top   29,781 / 30,723   28,820 / 29,537
===============================  ================  ================

The top's sign-off left two mutants of its default draw alive (19 and 25,
28 of 30), and the tile's none. Both are faults that the record Bench
strength: mutant survivors traces under other numbers on release 1.1's
RTL. Not run here: DRC beyond the windows drawn, and the checks that no
tool here makes (dynamic drop, electromigration, antennas, device LVS).

Run 9, release 1.3
------------------

Run 9 ran on a fresh clone of ``51c71e1`` beside the project's own folder,
with an empty build folder, an empty ``HOME`` and ``SIGNOFF_JOBS=14`` on
the command line, on 2026-12-22 from 22:12 to 23:40 (88 minutes, with a
continuous-integration run from another clone beside it for 25 minutes).
Both levels' sign-off passed with ``--release``, the tile's at 22:53 and
the top's at 23:39::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stitch_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... power_mw=191.63 period_ns=0.833 setup_slack_ns=0.010169 hold_slack_ns=0.004159 ...
    SIGNOFF PASS stitch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and the tile's figures were setup +3.657 ps, hold +1.155 ps and
19.916 mW. The first own check that followed, the scan flush of the tile,
stopped on ``ICGx2_ASAP7_75t_L``: the layouts put that clock gate in
place of synthesis's ``ICGx1_ASAP7_75t_R``, the kit's Liberty gives clock
gates no function, and ``tests/scan/cell_models.v`` had models of the x1
gates only, so ``make`` exited 2. Commit ``56c9fe0`` added the x2 models
and changed nothing that the layouts read. The clone was fast-forwarded
to it, and the rest of the ``signoff`` recipe (the checks and their bad
cases, the floorplan checks, the power sources, the power reports, the
clock and cell reports and ``handoff``) ran in it from 23:41 to 23:45 and
exited 0. It printed::

    SCAN PASS: 4 chains over 2818 shift cycles
    SCAN PASS: 36 chains over 2818 shift cycles
    XPROP PASS: control outputs known at 85 edges after reset
    pass  stitch_tile: 0 of 29456 cells SLVT (0.0%, limit 35%)
    pass  stitch_top: 0 of 30575 cells SLVT (0.0%, limit 35%)
    setup: flat 0.0080 ns against 0.0102 ns alone, -2.2 ps
    hold: flat 0.0041 ns against 0.0042 ns alone, -0.1 ps
    FLAT PASS
    worst position 1.971% against 3%
    IR PASS
    pass  tile: 19.9158 mW within 1% of the sign-off's 19.9163 mW, every instance in one class
    pass  top: 191.6279 mW within 1% of the sign-off's 191.6335 mW, every instance in one class
    pass  top: 154.0098 mW at SS, every instance in one class
    pass  top: 246.9804 mW at FF, every instance in one class
    SS: skew 24.1 ps late, 21.9 ps early, derated spread 56.8 ps, insertion 185.7 to 209.8 ps
    pass  every one of 8794 repair cells in exactly one group

and each bad case failed as it must. The DEFs and GDS of both levels came
out byte for byte the same as those of the in-place builds whose sign-off
runs wrote ``runs/signoff.csv`` (``md5sum``), so the pictures in ``runs/``
are of the release layouts. The whole recipe was not run again in one
piece after ``56c9fe0``.

===============================  ================  ================
figure                           run 8 (1.2)       run 9 (1.3)
===============================  ================  ================
period of ``clk``                1.0 ns            0.833 ns
setup, tile / top (SS)           +25.8 / +23.4 ps  +3.7 / +10.2 ps
hold, tile / top (FF)            +6.4 / +7.0 ps    +1.2 / +4.2 ps
flat timing, setup / hold        +19.8 / +7.1 ps   +8.0 / +4.1 ps
power at the peak workload (TT)  152.5 mW          191.6 mW
drop, worst tile position        1.583%            1.971%
tile utilisation, routed         54.1%             53.4%
placed cells, a tile / the top   28,820 / 29,537   29,456 / 30,575
===============================  ================  ================

Not run here: DRC beyond the windows drawn, and the checks that no tool
here makes (dynamic drop, electromigration, antennas, device LVS).

Run 10, release 1.3 in one piece
--------------------------------

Run 10 ran on a fresh clone of ``660b647`` beside the project's own folder,
with an empty build folder, an empty ``HOME`` and ``SIGNOFF_JOBS=14`` on
the command line, on 2026-12-23 from 02:25 to 03:49 (84 minutes, with a
continuous-integration run from another clone of the same commit beside
it for 18 minutes, 16 steps passed). The whole ``signoff`` recipe ran in
one piece and ``make`` exited 0. Both levels' sign-off passed with
``--release``, the tile's at 03:03 and the top's at 03:45::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=20.013 period_ns=0.833 setup_slack_ns=0.008314 hold_slack_ns=0.003524 ...
    SIGNOFF PASS stitch_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... power_mw=193.35 period_ns=0.833 setup_slack_ns=0.01022 hold_slack_ns=0.006813 ...
    SIGNOFF PASS stitch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks then printed::

    SCAN PASS: 4 chains over 2818 shift cycles
    SCAN PASS: 36 chains over 2818 shift cycles
    XPROP PASS: control outputs known at 85 edges after reset
    pass  stitch_tile: 0 of 29060 cells SLVT (0.0%, limit 35%)
    pass  stitch_top: 0 of 31327 cells SLVT (0.0%, limit 35%)
    setup: flat 0.0103 ns against 0.0102 ns alone, +0.1 ps
    hold: flat 0.0062 ns against 0.0068 ns alone, -0.6 ps
    FLAT PASS
    worst position 2.053% against 3%
    IR PASS
    pass  utilisation 53.2% (54.0% within 2.0 points)
    pass  tile: 20.0121 mW within 1% of the sign-off's 20.0127 mW, every instance in one class
    pass  top: 193.3457 mW within 1% of the sign-off's 193.3513 mW, every instance in one class
    pass  top: 155.4941 mW at SS, every instance in one class
    pass  top: 249.0681 mW at FF, every instance in one class
    SS: skew 26.4 ps late, 23.6 ps early, derated spread 59.8 ps, insertion 186.5 to 212.9 ps
    FF: skew 21.1 ps late, 19.8 ps early, derated spread 38.6 ps, insertion 103.1 to 124.2 ps
    pass  every one of 8849 repair cells in exactly one group

and each of the eleven bad cases failed as it must (the scan flushes of
both levels, the reset check, the target checks with the SLVT check on a
copy made 79.9% SLVT, flat timing at a cut period, the drop check on a
raised tile drop, a moved pin at each level's floorplan check, the power
reports of both levels on a halved clock rate, and the clock report on a
missing SPEF). The hand-off views of both levels were built. The
DEFs and GDS of both levels are byte for byte those of the in-place build
whose ``--only`` runs wrote ``runs/signoff.csv`` (``md5sum``), so the
pictures in ``runs/`` are of the release layouts. ``make tile-path-classes
top-path-classes``, ``make clock-insertion`` and ``make lef-compare``
(against release 1.2's views rebuilt at ``d5c44c3``) ran on the clone's
build afterwards.

===============================  ================  ================  ================
figure                           run 8 (1.2)       run 9 (1.3)       run 10 (1.3)
===============================  ================  ================  ================
period of ``clk``                1.0 ns            0.833 ns          0.833 ns
setup, tile / top (SS)           +25.8 / +23.4 ps  +3.7 / +10.2 ps   +8.3 / +10.2 ps
hold, tile / top (FF)            +6.4 / +7.0 ps    +1.2 / +4.2 ps    +3.5 / +6.8 ps
flat timing, setup / hold        +19.8 / +7.1 ps   +8.0 / +4.1 ps    +10.3 / +6.2 ps
power at the peak workload (TT)  152.5 mW          191.6 mW          193.4 mW
drop, worst tile position        1.583%            1.971%            2.053%
tile utilisation, routed         54.1%             53.4%             53.2%
placed cells, a tile / the top   28,820 / 29,537   29,456 / 30,575   29,060 / 31,327
===============================  ================  ================  ================

Not run here: DRC beyond the windows drawn, and the checks that no tool
here makes (dynamic drop, electromigration, antennas, device LVS).

Run 11, the head on a new machine
---------------------------------

Run 11 ran on a fresh clone of ``d286dcb`` beside the project's own
folder, with an empty build folder, an empty ``HOME`` and
``SIGNOFF_JOBS=14``, on 2026-12-23 from 16:30 to 17:13 (43 minutes), on a
machine that had replaced the one of run 10. The head differs from
``660b647`` only in reports, records and documents. ``make signoff
RELEASE=1`` ran in one piece and exited 0, with ``SIGNOFF PASS`` for
``stitch_tile`` (28 passed, 16:47) and ``stitch_top`` (30 passed, 17:11),
every own check passing and each of the eleven bad cases failing as it
must::

    figures: ... power_mw=20.013 period_ns=0.833 setup_slack_ns=0.008314 hold_slack_ns=0.003524 ...
    SIGNOFF PASS stitch_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS stitch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SCAN PASS: 36 chains over 2818 shift cycles
    setup: flat 0.0103 ns against 0.0102 ns alone, +0.1 ps
    hold: flat 0.0062 ns against 0.0068 ns alone, -0.6 ps
    worst position 2.053% against 3%
    pass  4 of 4 chains from scan_in to scan_out (lengths 2690 2690 2690 2689)
    chain 32: 2000 flops on clk
    chain 33: 2000 flops on clk
    chain 34: 1999 flops on clk
    chain 35: 99 flops on axi_clk

Every figure of ``runs/signoff.csv`` came out the same, except the top's
``wire_length_um``: 1,005,468 um against the recorded 1,007,640 um, 0.2%
apart and within the record's tolerance. ``--only routing`` on the same
build gave 1.0055e+06 again. Slack, power, cell counts, the router's
overflow (46 edges) and the trim's picks (six hold cells removed in the
first round) are those of run 10, and run 10's build is gone with the old
machine, so whether the top's routing or the measure differs was not
found. The tile's wire length is the same (302,444 um).

The build then gave the figures of Integration notes that run 10 had not
printed: ``make clock-insertion`` (the same table as on run 10's build),
the chain lengths and polarities of the shift check, the power at SS and
FF by level (``make top-power-corners``: the top's own 26.79 and
42.28 mW, a tile 16.09 and 25.85 mW, leakage 1.38 mW of the block at SS),
the ``shift`` slacks of both sign-off reports (setup at least 4.54 ns, SS,
the top; hold at least 3.5 ps, FF, the tile) and the worst output hold at
FF, +18.0 ps at ``seg_data[2092]`` from tile 6. That last figure came from
the flat check's own session at FF, with one more report of the hold paths
to every output (``report_checks -path_delay min -to [all_outputs]``), run
by hand and not part of ``make check-flat``.

Not run here: DRC beyond the windows drawn, and the checks that no tool
here makes (dynamic drop, electromigration, antennas, device LVS).
