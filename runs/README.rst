Layout runs
===========

One row for each run that decided something. Slack is at the slow corner
(setup) and the fast corner (hold), in ps, with 5% derates and the
specification's uncertainty. Placed runs use ideal clocks and placement
parasitics, routed runs extracted parasitics. Overflow counts global-route
edges over capacity, DRC the router's markers on the final layout. Area is
cell area without fill. The last column names the record of each run, as
listed below the notes.

=====  ==========  =====  ============  =======================  ========  ========  =====  ============  ===  ============  =======
level  date        time   commit        stage reached            WNS (ps)  TNS (ps)  hold   overflow      DRC  area (um2)    record
=====  ==========  =====  ============  =======================  ========  ========  =====  ============  ===  ============  =======
tile   2026-12-20  16:39  not recorded  detailed placement       -55.0     -62.9     --     --            --   4,895 (1)     A
tile   2026-12-20  17:27  not recorded  detailed placement       +76.2     0         --     --            --   5,002 (1)     A
tile   2026-12-20  18:52  not recorded  detailed placement       +63.2     0         --     --            --   --            B
tile   2026-12-20  18:50  42588e6       routed, sign-off (2)     +25.9     0         +5.3   0             0    6,420         C
tile   2026-12-20  20:23  42588e6       routed, sign-off         +34.8     0         +4.8   0             0    6,374         C
tile   2026-12-20  23:45  42588e6       routed, sign-off PASS    +34.8     0         +4.8   0             0    6,374         C
top    2026-12-20  17:07  not recorded  detailed placement (3)   -56       -34,000   --     --            --   --            D
top    2026-12-20  17:30  not recorded  detailed placement (3)   +71.2     0         +29.3  --            --   --            D
top    2026-12-20  18:17  not recorded  detailed placement       +64.8     0         +18.2  --            --   --            E
top    2026-12-20  21:20  not recorded  routed, sign-off         -26.7     -117.9    met    107 (4)       0    96,828 (5)    F
top    2026-12-20  23:05  26ba28e       routed, sign-off (6)     +3.4      0         +2.3   208 (4)       0    96,629 (5)    G
top    2026-12-21  01:10  26ba28e       routed, sign-off PASS    +3.4      0         +2.3   208 (4)       0    96,629 (5)    F
tile   2026-12-21  02:35  fca4dd9       clean make signoff PASS  +34.8     0         +4.8   0             0    6,374         H
top    2026-12-21  03:46  fca4dd9       clean make signoff PASS  +3.4      0         +2.3   208 (4)       0    96,629 (5)    H
tile   2026-12-21  04:29  ce12e9a       clean make signoff PASS  +34.8     0         +4.8   0             0    6,374         H
top    2026-12-21  05:44  ce12e9a       clean make signoff PASS  +3.4      0         +2.3   208 (4)       0    96,629 (5)    H
tile   2026-12-21  09:17  6e77afb       routed, sign-off PASS    +50.4     0         +6.1   1             0    5,916         I
top    2026-12-21  08:28  none          routed, sign-off (7)     +7.4      0         -7.0   --            0    95,629 (5)    I
top    2026-12-21  08:50  none          routed, sign-off (7)     +12.7     0         -0.1   --            0    95,705 (5)    I
top    2026-12-21  09:17  none          routed, sign-off (7)     +17.1     0         +0.8   --            0    95,597 (5)    I
top    2026-12-21  09:28  36ee2b3       routed, sign-off (7)     +21.7     0         +2.7   16 (4)        0    95,633 (5)    I
ECO    2026-12-21  15:03  67be8f8       routed, sign-off (8)     +21.5     0         +2.7   --            0    95,673 (5)    J
ECO    2026-12-21  15:30  ea2c610       routed, sign-off (8)     +25.2     0         +2.7   --            --   95,672 (5)    J
ECO    2026-12-21  16:28  ea2c610       routed, sign-off PASS    +25.2     0         +2.7   0             0    95,672 (5)    J
tile   2026-12-21  18:52  01bdead       clean make signoff PASS  +50.4     0         +6.1   1             0    5,916         H
top    2026-12-21  19:37  01bdead       clean make signoff PASS  +21.7     0         +2.7   16 (4)        0    95,633 (5)    H
ECO    2026-12-21  19:39  01bdead       clean make signoff PASS  +25.2     0         +2.7   0             0    95,672 (5)    H
top    2026-12-21  20:57  d563037       routed, sign-off (9)     +6.7      0         +1.1   not recorded  0    not recorded  K, O
tile   2026-12-21  21:27  not recorded  routed, sign-off (10)    +53.9     0         +6.0   not recorded  0    5,799         K, M
top    2026-12-21  21:45  93270f1       routed, sign-off (7)     +3.9      0         +5.9   not recorded  --   94,949 (13)   O
top    2026-12-21  22:07  aa3054a       routed, sign-off (7)     +15.5     0         +5.6   not recorded  --   95,132 (13)   O
top    2026-12-21  22:29  5772a87       routed, sign-off (7)     +26.4     0         +5.8   not recorded  --   94,864 (13)   N
top    2026-12-21  22:43  not recorded  routed, sign-off (7)     +13.9     0         +5.7   not recorded  --   94,751 (13)   O
tile   2026-12-21  22:47  a1a2be4       routed, sign-off PASS    +25.8     0         +3.7   not recorded  0    5,812         O
top    2026-12-21  22:57  8fcc4b7       routed, sign-off (7)     +5.6      0         +6.1   not recorded  --   94,804 (13)   O
top    2026-12-21  23:05  d27eaa0       routed, sign-off (7)     +13.2     0         +6.0   not recorded  --   94,820 (13)   O
top    2026-12-21  23:26  not recorded  routed, sign-off (11)    --        --        --     not recorded  --   not recorded  O
tile   2026-12-21  23:13  8fcc4b7       routed, sign-off PASS    +25.8     0         +6.4   1             0    5,813         O
top    2026-12-22  00:14  0fac60a       routed, sign-off (12)    +18.0     0         +6.1   not recorded  0    not recorded  O
top    2026-12-22  00:57  567fe3e       routed, sign-off PASS    +22.8     0         +6.4   not recorded  0    94,766 (13)   O
top    2026-12-22  01:08  4e7f119       routed, sign-off PASS    +23.4     0         +7.0   not recorded  0    94,819 (13)   O
top    2026-12-22  02:02  54df358       routed, sign-off (7)     +23.4     0         +7.0   53 (14)       --   94,859 (5)    P
top    2026-12-22  02:21  54df358       routed, sign-off PASS    +23.4     0         +7.0   53 (14)       0    94,859 (5)    P
tile   2026-12-22  02:37  d5c44c3       clean make signoff PASS  +25.8     0         +6.4   1             0    5,813         H, R, S
top    2026-12-22  03:00  d5c44c3       clean make signoff PASS  +23.4     0         +7.0   53 (14)       0    94,859 (5)    H, R, S
tile   2026-12-22  04:25  d5c44c3       release 1.2 at 833 (15)  -141.2    --        --     --            --   5,813         T
top    2026-12-22  04:25  d5c44c3       release 1.2 at 833 (15)  -143.6    --        --     --            --   94,859 (5)    T
tile   2026-12-22  04:34  e6674f4       routed (16)              -74.5     -7,890    +0.8   not recorded  --   5,952         U
tile   2026-12-22  04:43  d967011       finished (16)            -36.7     -3,203    -0.3   not recorded  --   5,854         U
top    2026-12-22  04:47  d967011       repaired (16)            -26.4     -23,084   --     not recorded  --   94,687 (5)    U
tile   2026-12-22  05:05  c0f8c84       finished (16)            -41.8     -5,199    +0.4   not recorded  --   5,835         U
tile   2026-12-22  05:14  57d20e1       finished (16)            -30.8     -1,272    +1.8   not recorded  --   5,856         U
tile   2026-12-22  05:29  f10c10a       finished (16)            -31.1     -221      +2.1   not recorded  --   5,853         U
top    2026-12-22  05:35  f10c10a       repaired (16)            -48.6     --        --     not recorded  --   not recorded  U
tile   2026-12-22  06:39  2d81c17       routed, sign-off (17)    -11.6     -581      -0.5   2             0    5,984         U
top    2026-12-22  07:00  2d81c17       routed, sign-off (17)    -26.3     -13,480   +7.3   33            0    94,951 (5)    U
tile   2026-12-22  17:45  bbb5238       routed, sign-off (18)    +1.4      0         -1.1   not recorded  0    not recorded  U
top    2026-12-22  18:02  bbb5238       routed, sign-off (18)    +6.7      0         -1.0   not recorded  0    not recorded  U
tile   2026-12-22  19:54  c0d1de1       routed, sign-off PASS    +3.7      0         +1.2   1             0    5,891         U
top    2026-12-22  20:29  57c4904       routed, sign-off (19)    --        --        --     37 (4)        --   not recorded  U
tile   2026-12-22  21:10  c0d1de1       routed, sign-off PASS    +3.7      0         +1.2   1             0    5,891         U
top    2026-12-22  21:10  1ee683c       routed, sign-off PASS    +10.2     0         +4.2   37 (4)        0    95,040 (5)    U
tile   2026-12-22  22:53  51c71e1       clean make signoff PASS  +3.7      0         +1.2   1             0    5,891         H
top    2026-12-22  23:39  51c71e1       clean make signoff PASS  +10.2     0         +4.2   37 (4)        0    95,040 (5)    H
tile   2026-12-23  00:52  156904b       routed, sign-off (20)    +8.3      0         +3.5   1             0    5,870         U
top    2026-12-23  01:11  156904b       routed, sign-off (20)    +4.7      0         +6.9   46 (4)        0    not recorded  U
tile   2026-12-23  01:48  none          routed, sign-off (20)    +8.3      0         +3.5   1             0    not recorded  U
top    2026-12-23  01:56  4c3524a       routed, sign-off (20)    +10.2     0         +6.8   46 (4)        0    95,159 (5)    U
tile   2026-12-23  02:11  4c3524a       routed, sign-off (21)    +8.3      0         +3.5   1             0    5,870         U
top    2026-12-23  02:24  4c3524a       routed, sign-off (21)    +10.2     0         +6.8   46 (4)        0    95,159 (5)    U
tile   2026-12-23  03:03  660b647       clean make signoff PASS  +8.3      0         +3.5   1             0    5,870         H
top    2026-12-23  03:45  660b647       clean make signoff PASS  +10.2     0         +6.8   46 (4)        0    95,159 (5)    H
tile   2026-12-23  16:47  d286dcb       clean make signoff PASS  +8.3      0         +3.5   1             0    5,870         H
top    2026-12-23  17:11  d286dcb       clean make signoff PASS  +10.2     0         +6.8   46 (4)        0    95,159 (5)    H
=====  ==========  =====  ============  =======================  ========  ========  =====  ============  ===  ============  =======

(1) Synthesized cell area. (2) A scratch copy of the configuration, run on
layout, timing and decks only. (3) With stand-in tile views. (4) Edges over
the 0.25-adjusted capacity, all with free tracks. (5) Tiles included. (6) A
scratch copy of the configuration, run on slack and clocks only. (7) The
sign-off's ``slack`` check alone, with an ``--out`` of its own. (8) The
release 1.1 ECO of the released top, signed off on some groups only: the
first layout's address view also took the address registers' hold paths
(``equiv`` failed), the second is the fixed one. (9) Release 1.2's
baseline, the folded design laid out with the released scripts:
``clocks`` failed on port skew (72 ps against 50), and ``levels`` and
``record`` on the changed RTL. (10) ``ir`` failed on feed points of the
old outline, and ``record`` on the moved figures. (11) ``clocks`` failed
on port skew again (72 ps, eleven watermark registers on a far tap), and
the run was stopped. (12) ``electrical`` failed on the slew of the
unbuffered ``test_mode`` net (2.3 ns). (13) Tiles included, counted on the
sign-off run's own copy of the layout (``layout/final.odb``) as the flow's
final report counts it, every cell but fill and decaps, since later builds
overwrote the flow's log of that layout. (14) The most of the layout's
global routes, 26 and then 31 edges in the route stage and 6 and then 53
in the repair stage (``7_route.log`` and ``7_repair.log`` of the release
run, and the same in the in-place build of the 02:02 and 02:21 runs), all
with free tracks. The tile's overflow in release 1.2 is that of its
``route.log``, in the release run and in the in-place build of 22:55 that
the 23:13 run read, which made the same layout.

The commit is the one whose scripts and sources built the layout that the
run read: the clone's commit for a run from a clean checkout, and
otherwise the one that the run's record, a commit message or the run's
own outputs tie to that layout. A run made before its change was committed
names the commit that took the change in just after it. "none" marks a
layout that was tried and not kept, and "not recorded" a figure or commit
that no log, record or message gives: the first runs of 2026-12-20 read a
flow and RTL that were first committed after them, layout G was built
before the top's default tile views became the routed tile's
(``26ba28e``), and the logs of most layouts of release 1.2 were
overwritten by the next build in the same folder.

The 00:57 and 01:08 top runs and the 23:13 tile run recorded their figures
with ``--record``, and the flat check failed on both of those top layouts
(-8.3 ps, then -0.5 ps of hold at FF). The 02:21 top run, after the last
hold round at FF alone, recorded its figures with ``--record`` too, and
the flat check passed on its layout (+7.1 ps of hold at FF). The 02:37 and
03:00 rows are release 1.2's run from a clean checkout (run 8 of record H). The 22:53 and 23:39
rows of 2026-12-22 are release 1.3's run 9 and the 03:03 and 03:45 rows of
2026-12-23 its run 10 in one piece, and the 16:47 and 17:11 rows run 11,
the head on a new machine (record H).

(15) Release 1.2's signed-off layouts timed at the speed grade's periods on
the sign-off's extraction, with the path-class report. (16) A flow run of
the speed grade, each in a build folder of its own; WNS is the path-class
report's on the sign-off's extraction rules at SS (``flow/signoff_rc.tcl``)
and TNS and hold the flow's own report of the stage. The commit is the
one that took in the run's change. (17) The head's full sign-off runs at
833 ps, ``SIGNOFF FAIL`` on the items of ``signoff/pending``; TNS is the
sign-off's total over the failing endpoints. (18) Full sign-off runs of the
layouts built in place, after the first trim stage: ``SIGNOFF OPEN`` on
slack (hold) and record in the tile, and at the top also on levels, with
``electrical`` failing on a pending row that no longer applied; the build
folder of those layouts was lost with the machine, so overflow and area
were not recorded.
(19) Stopped after ``electrical`` failed on 25 pins of the scan enable's
tree (354 ps against 320 ps at SS); ``slack`` had passed. The 21:10 tile
run repeated the 19:54 one on the same layout, with ``--record``, since
the first run's record had been lost from the working copy; both 21:10
runs wrote ``runs/signoff.csv``. Area is the sign-off's ``cell_area_um2``
for the tile and the flow's final report for the top.
(20) The sign-off's timing groups alone (``--only timing``, an ``--out``
of its own) on a layout built in a folder of its own from the commit's
scripts; the 01:48 tile run had the trim's aims at 10.8 / 5.5 ps, not
kept, and the 00:52 run the power group as well (20.013 mW). DRC is the
router's count. (21) The layouts of ``4c3524a`` built in place, timed by
``--only timing`` with ``--record`` after ``--only placement,routing``
with ``--record`` (01:43 tile, 01:55 top); these runs wrote the figures of
``runs/signoff.csv`` that the release run compares. After the release run
``--only power`` with ``--record`` on the same layouts, with the release
run's sign-off folders copied beside them for the top's view of the tile,
renewed the two power figures (tile 20.013 mW, top 193.35 mW, 04:16 and
04:35).

Records:

* A: Tile placement: reset feed-through to the west outputs
* B: Tile size against the stitch-buffer depth
* C: Tile sign-off
* D: Top placement: the spine's response select and the register copies
* E: Top power grid: strap widths from a drop estimate
* F: Top sign-off
* G: Top clock repair on the routed layout
* H: Sign-off from a clean checkout
* I: Hold load and clock distribution, by cause
* J: ECO of release 1.1: held-cycle count
* K: Power by class and unit
* L: Rotator stage
* M: Port buffers at the tile crossings
* N: Repair cells at the top, by the nets they drive
* O: Hold at the top against the sign-off's extraction
* P: Port budgets and the corners of a session
* Q: Tile clock skew (runs of the clock-tree stage alone, not listed above)
* R: Port skew of release 1.2 (the release run's port skew and its cause)
* S: Worst paths of release 1.2 (the release run's worst setup and hold paths of each level)
* T: Speed grade, measure first
* U: Speed grade closure

The testbench of release 1.1 has its own record, Release 1.1 testbench:
held-cycle count.

``runs/signoff.csv`` holds the figures that the sign-off's ``record`` check
compares, a row for each configuration and figure, and a run with
``--record`` renews those of its own configuration. It holds the rows of
``stitch_tile`` and ``stitch_top``. The rows of release 1.1's ECO top
(``stitch_top_eco``), whose configuration left the head with the fold of
release 1.1, are at commit ``01bdead``.
