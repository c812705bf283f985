.. ---------------------------------------------------------------------
.. bank_floorplan.rst
.. Placement trials against the bank's routing overflow
.. ---------------------------------------------------------------------

=========================================
Bank run 13: placement trials on overflow
=========================================

Bank run 12 handed 12,407 global-route overflows to the detailed router,
most of them horizontal and over the middle of the memory row. Before
another run, seven placements of run 12's netlist (55,513 cells, commit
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
M2 and M4 ran at 104% and 98% of their capacity. The fence code was not
kept.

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
