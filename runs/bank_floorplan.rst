.. ---------------------------------------------------------------------
.. bank_floorplan.rst
.. Placement trials against the bank's routing overflow
.. ---------------------------------------------------------------------

=========================================
Bank run 13: placement trials on overflow
=========================================

Bank run 12 handed 12,407 global-route overflows to the detailed router,
most of them horizontal and over the middle of the memory row. Before
another run, eight placements of run 12's netlist (55,513 cells, commit
bcd48a3) were compared by a five-round trial global route
(``flow/scripts/congestion.tcl``, 4 threads). Each trial ran in a build
folder of its own with a copy of the settings, so the stage keys of the
main build were not touched.

Where the overflow lies
=======================

The trial route of run 12's own placement gave 9,414 overflows (896.6 mm
of wire). Summed over 20 x 16 um windows, 6,395 of them lie at bank
x = 120 to 140 um, over the whole height, and most of the rest at x = 100
to 160 um. In the strip north of the memory row the congested tiles hold
mainly nets inside ``u_lists``, whose cells fill a 95 x 22 um band there
at about 80% after the tree. Over the memories, which block M1 to M4, the
tiles have a horizontal capacity of 6 (M6 only), and hold the payload
nets of ``u_store`` and their buffers. The placement's own HPWL shows the
shape of the problem: 65 of the 87.5 mm inside ``u_lists`` run east to
west.

Trials
======

The trials and their figures are listed below. WNS is at the end of the
placement stage's repair, on placement parasitics, and the first figure
in parentheses is where that repair started.

===== ============================================ ============= ========== ==========
Trial Change from run 12                           WNS ps        Overflow   Wire mm
===== ============================================ ============= ========== ==========
none  run 12's placement                           -11.8 (-151.5) 9,414     896.6
A     memory order payload, header, enqueue,        n/a (-444.9)  n/a        n/a
      dequeue, row 21.6 um from the west edge
B     A, and ``u_lists`` fenced to x 224 to 272 um  n/a (-720.6)  n/a        n/a
C     ``u_lists`` padded by 2 sites in global      -11.8 (-151.5) 9,414     896.6
      placement
D     placement density 0.54 instead of 0.60       -41.0 (-273.8) 5,685     1,075.3
E     45% density screen over the strip north of   -21.7 (-213.2) 23,426    975.3
      the memory row
F     D, and ``u_lists`` fenced to x 246 to 292 um  -424.2 (-652.8) 262,344  1,298.0
      east of the row, as the floorplan chapter
      places it
G     D, the row moved 21.6 um east and            -111.9 (-423.0) 230,829  1,321.6
      ``u_lists`` fenced to the west end
      (x 6.5 to 62.6 um)
===== ============================================ ============= ========== ==========

Trial A left ``u_lists`` in the strip (x = 110 to 217 um) and moved
``u_store`` to the west landing, and its placement repair started 293 ps
behind run 12's, so it was stopped. Trial B's fence took ``u_lists`` out
of the strip, but timing-driven placement then added 2,448 buffers on
1,402 nets (run 12: 205 on 159), utilization rose to 54.9%, and the
repair started at -720.6 ps, so it was stopped too. Trial C changed
nothing at all: the global placer does not read ``set_placement_padding``
(it takes only its own global ``-pad_left`` and ``-pad_right``). Trial E's
partial blockage was read by the global placer (1,655 um2 more fixed
area), but the detailed placer took it for a full blockage and failed
(DPL-0036), so the screen was removed after global placement. Its cells
then crowded the middle of the row further, and the overflow more than
doubled, so the screen was dropped.

Trial F put ``u_lists`` where the floorplan chapter places it, east of
the memory row beside ``bank_pick``, with trial D's density. The fence
was used in global placement only. ``bank_pick`` then lost the room it
takes east of the row and spread over the strip, ``u_lists`` was pulled
150 um from ``bank_admit``, utilization rose to 53.1% with buffering, and
M2 and M4 ran at 104% and 98% of their capacity. Trial G gave ``u_lists`` the west end at full height instead, beside
``bank_admit``, with the row moved east to make room. Its own wiring then
overflowed the west end: of the 146,978 overflows that the congestion
report places, 137,025 lie at x = 40 to 100 um, so
``u_lists`` needs far more routing than its 1,651 um2 of cells suggest,
wherever it is placed. The fence code was not kept.

``u_lists`` holds the per-queue state and the per-entry links of 96
header entries in 2,313 flops, and 65 of its 87.5 mm of internal wire run
east to west in the strip. The fix that these trials point to is in its
structure or its share of the bank's area, not in the placement alone.

Trial D spreads every cell closer to the bank's mean utilization. It cut
the overflow by 40%, most of all on M4 (5,574 to 2,844) and M2 (2,479 to
1,625), for 20% more wire and 29 ps of setup at placement. Its overflow
still lies over the middle of the row (x = 80 to 140 um):

::

                   x um:   0    20    40    60    80   100   120   140   160
    y 48 to 64 um          0     0     0     0   299   306   294    46     1
    y 32 to 48 um          0     9    49    43   296   526   451   112    15
    y 16 to 32 um          0     0   253    43   230   354   461    41     1
    y  0 to 16 um          0     0   230     1   459   398   598     0     0

Run 13 takes trial D's density into the main flow. The cause, the
horizontal capacity over the middle of the memory row against the
traffic of ``u_lists`` and the payload memories, is not removed by it.

Run 13 in the flow
==================

Run 13 took trial D's settings through the flow on 8 threads. Placement
matched the trial to the picosecond (-41.0 ps, 50.1% of the rows). After
the tree, setup read -155.4 ps (TNS -229,352 ps, run 12: -94.1 ps), worst
at ``u_pick/stage_fresh[7]`` and the link-gate enables of ``u_lists``
(-150.7 ps), with the skid gate of ``u_deliver`` clocked 200 ps ahead of
the registers that launch its enable. FF hold took 783 delay cells on 590
scan links and 1,285 buffers on 458 other endpoints and closed at
+6.7 ps. The SS session's setup repair of the worst tenth (374 of 3,744
endpoints) then ran for 2 hours 10 minutes with WNS held at -68.2 ps and
TNS falling only from -43,930 to -30,924 ps, and it was stopped when the
list change below was made, so run 13 has no global route of its own.

The worst enable paths of run 13 and the largest read trees of
``u_lists`` are the same logic: the one-hot selection of the two tails'
state over the 96 entries. Each entry now checks whether it is its
queue's tail (commit 17e1a02), which bank run 14 places.

===================================================
Bank run 14: per-entry tail check at density 0.54
===================================================

Run 14 placed the bank with each list entry checking whether it is its
queue's tail (commit 17e1a02), at trial D's density, on 4 threads.
Synthesis gave 54,448 cells (7,345.1 um2), 1,065 fewer than before, of
which ``bank_lists`` has 10,812. The figures are compared below.

================= ============== ============== ==============
Figure            Run 12         Run 13         Run 14
================= ============== ============== ==============
Utilization       50.3%          50.1%          49.5%
WNS at placement  -11.8 ps       -41.0 ps       -30.6 ps
Trial overflow    9,414          5,685          882
Wire              896.6 mm       1,075.3 mm     1,014.8 mm
================= ============== ============== ==============

The trial route of run 14's placement:

::

    M2              490876        329058           67.03%             3 /  0 / 132
    M3              678605        402989           59.38%             0 /  3 / 69
    M4              530227        333338           62.87%             5 /  0 / 379
    M5              546944        184404           33.72%             0 /  2 / 58
    M6              395266        256280           64.84%             2 /  0 / 244
    Total          2641918       1506069           57.01%            10 /  5 / 882

What is left lies at bank x = 120 to 140 um (461 of the 882), where the
payload memories' pins meet the strip.

Bank run 14: tree and routes
============================

The tree balanced 10,345 sinks from 327.8 to 431.3 ps onto 359.0 to
428.2 ps at SS with 303 delay buffers, and the stitch then reordered 10,315
flops on 1,566 clock leaves. Setup after the tree was -109.1 ps (TNS
-127,149 ps). FF hold took 955 delay cells on 668 scan links and 1,364
buffers on other endpoints, and ended at +6.2 ps.

The SS session then repaired setup on 10% of the 3,609 failing endpoints.
It reached -63.5 ps in 50 passes (from -115.0 ps) and then gained 4
endpoints a minute with the worst unchanged:

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -115.018 |   -41007.4 |  -152030.2 |   3609 | u_deliver/u_output_gate/u_icg/ENA
      50* |       1 |      26 |       20 |      0 |     4 |    +0.0% |  -63.496 |   -39655.3 |  -121171.5 |   3609 | u_pick/ready\[452\]$_DFFE_PP_/D
      90* |       1 |      31 |       50 |      0 |     8 |    +0.0% |  -63.496 |   -38239.5 |  -120453.7 |   3609 | u_pick/ready\[452\]$_DFFE_PP_/D

As in run 13, it would have taken hours, so it was stopped and the bank now
goes on from its tree without this repair. SS hold needed nothing.

The worst paths after the tree belong to three causes that repair cannot
remove:

* ``out_ready`` enables the clock gate of the output register
  (``u_deliver/u_output_gate``). The input arrives 450 ps after the
  registers' clock, and the gate's own clock arrives 200 ps before theirs,
  so the enable has about 230 ps less than a register input would have
  (-106.2 ps).
* The picker's first stage ORs the 96 eligible bits of each of 16 groups,
  chooses a group round-robin and selects its row in the same cycle. The
  path from ``u_pick/ready`` through 24 cells to ``u_pick/stage_fresh``
  missed by 94.4 ps, and a weak scan flop drives its first load at 178 ps
  of slew.
* ``u_lists``, ``u_store`` and ``u_admit`` miss by 45 to 54 ps.

The global route (30 rounds) left 1,690 overflows, 771 of them on M6, for
1,108 mm of wire:

::

    M2              490691        360470           73.46%             3 /  0 / 242
    M3              678605        463487           68.30%             0 /  2 / 45
    M4              530227        350571           66.12%             4 /  1 / 555
    M5              546944        185681           33.95%             1 /  4 / 77
    M6              395266        228650           57.85%             3 /  0 / 771
    Total          2641733       1588859           60.14%            11 /  7 / 1690

Its repair inserted 738 buffers on 425 nets over the slew limit. The
incremental route ended with overflow, so the stage's reports fell back to
placement parasitics: -159.3 ps (TNS -138,540 ps), worst at the output
gate's enable, then ``out_data[147]`` (-131.8 ps), ``u_profiles``
(-120.3 ps) and ``u_store`` (-119.7 ps). No antenna violation was found.
The detailed route (8 threads, about 2 hours) converged to no violation
in 8 rounds:

======= ======= ======= ======= ======= ======= ======= ======= =======
Round   0       1       2       3       4       5       6       7
======= ======= ======= ======= ======= ======= ======= ======= =======
DRC     58,315  15,244  13,080  1,169   246     54      11      11
======= ======= ======= ======= ======= ======= ======= ======= =======

The last round ended at 0. The machine stopped early in the ECO stage,
and the databases were lost with it. Bank run 15 repeats run 14 from
synthesis on 8 threads with the same inputs.
