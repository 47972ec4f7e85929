Bench strength: mutant survivors
================================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 85% and 70% of them. The first
draws on the finished RTL fell short of the first bar.

=====  ==============================  ===========  ===========
run    bench                           all draw     control
=====  ==============================  ===========  ===========
17:15  first twelve runs               25 of 30     16 of 20
18:50  latency, contention, held       24 of 30     passed
       segments, strobes added
19:53  the cases below                 27 of 30     20 of 20
=====  ==============================  ===========  ===========

Each survivor was traced to a case the bench never made. The block-order
queue of a tile (16 one-block records) never filled, so a fault in its
deepest entry was invisible: the ``backtoback`` run now stalls every
segment port and queues one-row blocks of five kinds until ``fetch_ready``
falls, then drains and checks every segment. No run held a local read
behind the tile's own watermark, so a wrong first row of a cut local run
read the right data anyway: the ``watermark`` run now holds each tile's
reads of its own current picture at every row alignment and releases them
in two steps. The bench never set ``test_mode``: the ``corereset`` run now
pulses each reset pin for two edges in test mode with blocks in flight and
checks that the pins act at once.

Three survivors remain, and we found no input that shows them at the
ports. The reset gate of a spine link's request valid acts only in cycles
in which the receiving tile is also in reset, because every reset copy
loads on the same edge. The watermark registers reload from their pins in
the first cycle after reset, before any read can reach the gate. Tile 0's
compare against the picture's last row can only be reached by a block that
lies below stripe 1, which the stripe rules exclude.

Runs of ``signoff run signoff/stitch_top.toml --only
lock,design,bench,coverage,mutants``. Coverage passed in all three.

Tile survivors
--------------

The tile's own mutant check runs the tile's bench list (a subset of the
top's runs, tested through the top). Its passing run of 2026-12-20 23:45
left three survivors, and each was traced to a case that the list never
made.

* 22, ``last_word[5]`` stuck at 1 (``rtl/tile/stitch_tile.sv`` line 135).
  At a width of 7680 the last word index is 239, whose bit 5 is already 1.
  Only the 992-wide geometry (last word 30) shows it, in the runs
  ``random`` seed 2 and ``corereset``, which were not in the tile's list.
  Random seed 2 was added because it sends blocks past the right edge on
  purpose. It fails with "store 1: read of slot 7 row 60 word 32 belongs to
  no outstanding block".
* 93, the order queue's ``almost_full`` stuck at 0
  (``rtl/tile/stream_fifo.sv`` line 43). ``backtoback`` did fill the
  queue, and the mutant took 23 records into 16 entries, but every block
  past the ninth was the same aligned neighbour block, so a lost record was
  replaced by an equal one. A sixth stall kind makes every odd block
  unaligned, so each record differs from the one before. The design then
  stops at 15 entries and the mutant reaches 19 and fails with "tile 1:
  segment row 0 col 0 sample 0 is 1d7, expected 109 (owner 0)".
* 105, ``last_south`` stuck at 0 (``rtl/tile/response_router.sv`` line
  182), so south-bound words always go first at a serving tile's response
  output. No word is lost or reordered, only delayed, and the
  specification did not say how the output chooses. Interface, Links
  between tiles, now says that it takes a word for each neighbour in turn,
  and the new ``share`` run checks it at the ports. Tiles 2 and 4 read
  store 3 while core 3 is idle and tile 2 stalls for 60 cycles. Each reader
  must then get a segment at least every second cycle. The design gives 2
  and 2 cycles. The mutant starves tile 2 for 1029 cycles and fails.

=============================================  ===========  ===========
tile run (``--only bench,mutants``)            all draw     control
=============================================  ===========  ===========
2026-12-20 23:45, full run, four runs listed   29 of 30     18 of 20
random seed 2 and stall kind 5 added           30 of 30     19 of 20
``share`` added                                30 of 30     20 of 20
=============================================  ===========  ===========

With the changed bench the top's check still catches 27 of 30 and 20 of
20, with the same three survivors. The top's list stays at twelve runs,
the most that the sign-off takes, so ``share`` runs in the tile's list and
in ``make test`` only.

Another draw
------------

The mutant check draws its mutants with a fixed seed. On 2026-12-21 we ran
``--only bench,mutants --seed 2`` at both levels, on the bench of commit
``ce12e9a``, to see how the bench holds against a different draw. Both
levels passed their bars, but the draw left survivors that the default
draw does not reach. They are open, and each needs a better test.

=====  =========  =======  ================================================================
level  draw       number   mutant
=====  =========  =======  ================================================================
tile   all        3        ``fetch_splitter.sv`` line 325, ``cut_last_row[8]`` stuck at 0
tile   all        12       ``fetch_splitter.sv`` line 240, ``north`` inverted in the
                           logic of ``nb_first_below``
tile   all        30       ``stream_fifo.sv`` line 88, ``write_en[15]`` of the order
                           queue inverted
tile   control    100      ``response_router.sv`` line 330, ``!tag_empty`` stuck at 0 in
                           ``busy``
top    all        14       ``watermark_regs.sv`` line 22, bit 2 of the reset value of a
                           picture number inverted
top    control    96       ``register_file.sv`` line 70, ``ack`` inverted in ``serve``
top    control    99       ``response_router.sv`` line 177 (tile 0), ``!load_s`` stuck
                           at 1 in ``load_n``
top    control    104      ``stream_fifo.sv`` line 121 (tile 5), order queue
                           ``write_en[15]`` inverted
top    control    105      ``response_router.sv`` line 163 (tile 7), ``!nq_s_empty``
                           inverted in the south queue's pop
=====  =========  =======  ================================================================

The tile caught 27 of 30 and 19 of 20 in this draw, and the top 29 of 30
and 16 of 20. None of them has been traced yet. Some look like cases that
the top's list cannot reach, because ``share`` and the sixth stall kind
run only on the tiles that those runs use (tiles 2 to 4, and tiles 1 and
4), while the top's draw mutates any tile.
