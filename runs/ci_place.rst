.. ---------------------------------------------------------------------
.. ci_place.rst
.. CI placement of the bank and the time of CI
.. ---------------------------------------------------------------------

======================================
CI placement of the bank, runs 1 and 2
======================================

CI places the bank through global placement in a folder of its own
(``build/flow/ci``), judges its reports and its floorplan, and checks
that the floorplan check refuses a wrong settings file. The placement in
CI must measure the same utilization as the full flow, because the
floorplan check holds it to 50% within two points. Global placement of
the full flow runs a pass without pins for the pin placer, then the
timing-driven and routability-driven modes, and took 13.5 minutes of the
bank's 21 minutes or so from a clean build on 4 threads.

Run 1
=====

Run 1 kept the pins of the floorplan and placed once, without the
timing-driven and routability-driven modes. Its reports passed, and the
stage took about 3 minutes. The floorplan check failed on utilization,
both in the outline of bank run 5 (46.0% against the full flow's 47.5%)
and in the outline of bank run 6:

::

    ci-place-bank: PASS (constrained endpoints, matched constraints, legal memories, connected supplies)
    FAIL utilization: 48.0% (8747 of 18236 um2), target 50.0% within 2.0 points

The timing-driven mode keeps the buffers of its repair passes, 786 um2
in bank run 6, and the electrical repair that follows placement puts back
only part of them. Without it the bank reads 375 um2 less, about a fifth
of its growth from synthesis, so CI cannot drop that mode and still hold
the outline to its target.

Run 2
=====

Run 2 keeps the timing-driven mode and drops only the pass without pins
and the routability-driven mode. Neither changes the cell area, and the
pins of the floorplan are on the same edges as those that the pin placer
would choose. Utilization came out within 0.2 points of the full flow:

::

    ci-place-bank: PASS (constrained endpoints, matched constraints, legal memories, connected supplies)
    pass utilization: 50.2% (9161 of 18236 um2)
    check_floorplan: PASS

The reports that CI judges (``check_setup``, the constraint warnings of
the log, the memory and grid reports) are written by the same code in
both modes, so CI still fails on an unconstrained endpoint, an unmatched
constraint, an illegal memory or an open supply. Global placement took
11.2 minutes on 4 threads against 13.5 in the full flow. Most of it is
the two timing-driven passes, which cannot be dropped.

Times
=====

``make ci`` was run whole on 8 cores (``FLOW_CORES=8``), from a copy of
the working tree without a build folder, as CI sees it. Its pieces took
the times listed below, in the order in which they run.

============================== ========= ================================
Piece                          Time      Content
============================== ========= ================================
Lock, design and bench         220 s     three levels, 70 to 80 s each
Early check, ingress           110 s     netlist 60 s, check 50 s
Early check, top               110 s     black-box netlist 50 s, check
                                         60 s
Bank placement and checks      962 s     synthesis 283 s, floorplan,
                                         grid and scan 33 s, global
                                         placement 643 s
Wrong settings refused         5 s
Early check, bank              140 s     on the CI placement
Mutants, bank                  732 s     failed, 14 of 30 caught
Whole, to that failure         2,290 s
============================== ========= ================================

The run stopped at the bank's mutants, which caught 14 of 30 against the
bar of 85%, so the mutants of the ingress and the top did not run. The
copy of the tree was taken before that score joined the list of open
items, with which the run would have gone on to the other two levels.
The ingress's mutants, run alone on 4 cores, took 307 s (25 of 30
caught, an open item). With all three levels CI would take about 50
minutes on 8 cores.

Without the mutants CI takes about 26 minutes, against the aim of 20.
Global placement takes 11 minutes of it, and its timing-driven passes
cannot be dropped (run 1). On 4 cores the same pieces took about 31
minutes, so the stages gain little from more threads.

The early check of the top reads the partitions' views where they exist.
In a clean checkout they do not, and the check passes with the note that
the partitions' paths are not judged. In a working tree that holds the
views of a full run, with their typical corner, it judges those paths
too, and passes.

CI with the levels side by side
===============================

``make ci`` now runs the three levels' function checks (lock, design,
bench, coverage and mutants) and the flow part as four jobs of four
threads. In a fresh clone of commit 3949ee4 with no HOME, ``.ci/run``
passed in 1,811 s (30.2 minutes), on a machine that was also running two
detailed routes on six threads. The function checks of the three levels
ended after about 23 minutes, so the flow part (the early checks, the
bank's CI placement and the bad-input cases) sets the length. The lock
check reported N/A, because the clone had no lock beside it.

Utilization of the bank after the pick's repair
===============================================

The landing of commit eaa6dd6 failed CI at the floorplan check of the
bank's CI placement. It was the first CI run on the pick that rotates
over all 512 functions (bank run 26's RTL):

::

    FAIL utilization: 52.5% (9593 of 18257 um2, base revision), target 50.0% within 2.0 points

The CI placement runs the timing-driven mode (run 2), and its repair
passes buffer the paths that miss. Bank run 26 missed by 206.1 ps after
its tree in the pick's stage 1, and its global placement counted 629.9
um2 of timing-driven growth (``GPL-1013``). Commit 0da6ee8 shortened
that stage (registered group flags) and loads the deliver's header slot
through an enable. ``make ci-place-bank`` on 4 threads, in the default
CI folder, then read:

::

    pass utilization: 50.6% (9236 of 18257 um2, base revision)
    check_floorplan: PASS

The bank thus reads 357 um2 less after global placement, with 32 flops
more in the pick. The figure depends on how far the bank misses timing
at placement, so a later change that slows the bank can move it again.

Placement at commit 0f4aba1
===========================

``make ci`` at commit 95691f2 (RTL 0f4aba1, the repair of spent picks)
failed at the bank's CI placement, and the checks after it did not run:

::

    pass settings: target utilization 0.50
    FAIL utilization: 53.4% (9748 of 18257 um2, base revision), target 50.0% within 2.0 points

The function checks of the three levels (lock, design, bench, coverage
and mutants) and the early checks of the ingress and the top passed in
the same run. The trials that located the growth are in
``runs/pick_spent.rst``.
