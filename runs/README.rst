Layout runs
===========

One row for each run that decided something. Slack is at the slow corner
(setup) and the fast corner (hold), in ps, with 5% derates and the
specification's uncertainty. Placed runs use ideal clocks and placement
parasitics, routed runs extracted parasitics. Overflow counts global-route
edges over capacity, DRC the router's markers on the final layout. Area is
cell area without fill. The last column names the record of each run, as
listed below the notes.

=====  =====  ========================  ========  ========  =======  ========  ===  ==========  ======
level  time   stage reached             WNS (ps)  TNS (ps)  hold     overflow  DRC  area (um2)  record
=====  =====  ========================  ========  ========  =======  ========  ===  ==========  ======
tile   16:39  detailed placement        -55.0     -62.9     --       --        --   4,895 (1)   A
tile   17:27  detailed placement        +76.2     0         --       --        --   5,002 (1)   A
tile   18:52  detailed placement        +63.2     0         --       --        --   --          B
tile   18:50  routed, sign-off (2)      +25.9     0         +5.3     0         0    6,420       C
tile   20:23  routed, sign-off          +34.8     0         +4.8     0         0    6,374       C
tile   23:45  routed, sign-off PASS     +34.8     0         +4.8     0         0    6,374       C
top    17:07  detailed placement (3)    -56       -34,000   --       --        --   --          D
top    17:30  detailed placement (3)    +71.2     0         +29.3    --        --   --          D
top    18:17  detailed placement        +64.8     0         +18.2    --        --   --          E
top    21:20  routed, sign-off          -26.7     -117.9    met      107 (4)   0    96,828 (5)  F
top    23:05  routed, sign-off (6)      +3.4      0         +2.3     208 (4)   0    96,629 (5)  G
top    01:10  routed, sign-off PASS     +3.4      0         +2.3     208 (4)   0    96,629 (5)  F
tile   02:35  clean make signoff PASS   +34.8     0         +4.8     0         0    6,374       H
top    03:46  clean make signoff PASS   +3.4      0         +2.3     208 (4)   0    96,629 (5)  H
tile   04:29  clean make signoff PASS   +34.8     0         +4.8     0         0    6,374       H
top    05:44  clean make signoff PASS   +3.4      0         +2.3     208 (4)   0    96,629 (5)  H
tile   09:17  routed, sign-off PASS     +50.4     0         +6.1     1         0    5,916       I
top    08:28  routed, sign-off (7)      +7.4      0         -7.0     --        0    95,629 (5)  I
top    08:50  routed, sign-off (7)      +12.7     0         -0.1     --        0    95,705 (5)  I
top    09:17  routed, sign-off (7)      +17.1     0         +0.8     --        0    95,597 (5)  I
top    09:28  routed, sign-off (7)      +21.7     0         +2.7     16 (4)    0    95,633 (5)  I
ECO    15:03  routed, sign-off (8)      +21.5     0         +2.7     --        0    95,673 (5)  J
ECO    15:30  routed, sign-off (8)      +25.2     0         +2.7     --        --   95,672 (5)  J
ECO    16:28  routed, sign-off PASS     +25.2     0         +2.7     0         0    95,672 (5)  J
tile   18:52  clean make signoff PASS   +50.4     0         +6.1     1         0    5,916       H
top    19:37  clean make signoff PASS   +21.7     0         +2.7     16 (4)    0    95,633 (5)  H
ECO    19:39  clean make signoff PASS   +25.2     0         +2.7     0         0    95,672 (5)  H
top    20:57  routed, sign-off (9)      +6.7      0         +1.1     --        0    --          K, O
tile   21:27  routed, sign-off (10)     +53.9     0         +6.0     --        0    5,799       K, M
top    21:45  routed, sign-off (7)      +3.9      0         +5.9     --        --   --          O
top    22:07  routed, sign-off (7)      +15.5     0         +5.6     --        --   --          O
top    22:29  routed, sign-off (7)      +26.4     0         +5.8     --        --   --          N
top    22:43  routed, sign-off (7)      +13.9     0         +5.7     --        --   --          O
tile   22:47  routed, sign-off PASS     +25.8     0         +3.7     --        0    5,812       O
top    22:57  routed, sign-off (7)      +5.6      0         +6.1     --        --   --          O
top    23:05  routed, sign-off (7)      +13.2     0         +6.0     --        --   --          O
top    23:26  routed, sign-off (11)     --        --        --       --        --   --          O
tile   23:13  routed, sign-off PASS     +25.8     0         +6.4     --        0    5,813       O
top    00:14  routed, sign-off (12)     +18.0     0         +6.1     --        0    --          O
top    00:57  routed, sign-off PASS     +22.8     0         +6.4     --        0    --          O
top    01:08  routed, sign-off PASS     +23.4     0         +7.0     --        0    --          O
top    02:02  routed, sign-off (7)      +23.4     0         +7.0     --        --   --          P
top    02:21  routed, sign-off PASS     +23.4     0         +7.0     --        0    --          P
tile   02:37  clean make signoff PASS   +25.8     0         +6.4     --        0    5,813       H
top    03:00  clean make signoff PASS   +23.4     0         +7.0     --        0    --          H
=====  =====  ========================  ========  ========  =======  ========  ===  ==========  ======

(1) Synthesized cell area. (2) A scratch copy of the configuration, run on
layout, timing and decks only. (3) With stand-in tile views. (4) Edges over the 0.25-adjusted
capacity, all with free tracks. (5) Tiles included. Times are of
2026-12-20, and from 01:10 on of 2026-12-21; the repository's history gives the
commit of each state. (6) A scratch copy of the configuration, run on
slack and clocks only. (7) The sign-off's ``slack`` check alone, with an
``--out`` of its own. (8) The release 1.1 ECO of the released top, signed
off on some groups only: the first layout's address view also took the
address registers' hold paths (``equiv`` failed), the second is the
fixed one. (9) Release 1.2's baseline, the folded design laid out with the
released scripts: ``clocks`` failed on port skew (72 ps against 50), and
``levels`` and ``record`` on the changed RTL. (10) ``ir`` failed on feed
points of the old outline, and ``record`` on the moved figures. (11)
``clocks`` failed on port skew again (72 ps, eleven watermark registers on
a far tap), and the run was stopped. (12) ``electrical`` failed on the
slew of the unbuffered ``test_mode`` net (2.3 ns). From 20:57 on the
times are of the evening of 2026-12-21 and, after midnight, of
2026-12-22. The last two top runs and the 23:13 tile run recorded their
figures with ``--record``; the flat check failed on both top layouts
(-8.3 ps, then -0.5 ps of hold at FF). The 02:21 top run, after the last
hold round at FF alone, recorded its figures with ``--record`` too, and
the flat check passed on its layout (+7.1 ps of hold at FF). The last two
rows are release 1.2's run from a clean checkout (run 8 of record H).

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

The testbench of release 1.1 has its own record, Release 1.1 testbench:
held-cycle count.

``runs/signoff.csv`` holds the figures that the sign-off's ``record`` check
compares, a row for each configuration and figure, and a run with
``--record`` renews those of its own configuration. It holds the rows of
``stitch_tile`` and ``stitch_top``. The rows of release 1.1's ECO top
(``stitch_top_eco``), whose configuration left the head with the fold of
release 1.1, are at commit ``01bdead``.
