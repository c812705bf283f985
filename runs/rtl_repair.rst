.. ---------------------------------------------------------------------
.. rtl_repair.rst
.. ECRC and pick repairs: tests, ingress run 35, bank run 26
.. ---------------------------------------------------------------------

======================================================
ECRC and pick repairs: ingress run 35 and bank run 26
======================================================

Two faults of the RTL were found by directed tests at the top's ports,
and both inputs were legal. The ingress checked a CRC of its own over
whole beats instead of the ECRC of the PCI Express Base Specification
(section 2.7.1), so every TLP with a real digest was dropped. The bank's
pick was round robin over groups of 32 functions instead of over
functions, so a function alone in its group took half the picks, and a
header-only rotation such as functions 3, 20 and 37 lost a slot before
about every fifth header. Both are repaired in the RTL (commits 20f0c38
and 9223411 for the ECRC, b48ab26 and 7207ac8 for the pick), with tests
in the testbench (2fa392a, 4e7fd4e, ced6af5, 7f1b591 to f3ba032). The
layout is built again from synthesis: ingress run 35 and bank run 26. The
top has not yet been built on them.

Tests before and after
======================

The bench at commit bd144ca, with the standard's ECRC in its model and
the new pick checks, was run on the RTL before the repairs (``signoff run
--only bench`` on the top). It failed every run: the errors run with 14
errors (every TLP with a model digest dropped, ECRC_ERRORS 14 where 3 was
expected), the header-only run with ``header-only TLPs in rotation leave
every 1.200 cycles``, the pick checks with 9 header beats out of turn for
functions 165, 177 and 253 and 18 for the 41 functions, and every other
run through TLPs with TD dropped. On the repaired RTL the bench passes,
12 runs at commit d450104 (16 of 16 items on the top, 15 of 15 on the
ingress in its sign-off run).

A top-level simulation with a link layer that keeps to the credit window
(1,500 header-only messages to bank 0) measured the rate below, in
cycles a TLP at ``app_``, on the old pick and on commit 7207ac8.

========================== ============ ======
Functions                  Before       After
========================== ============ ======
3, 20, 37                  1.192        1.000
3, 19, 35                  1.192        1.000
0, 16, 32                  1.192        1.000
3, 20, 37, 54, 71          1.093        1.000
0, 1, 2 and 0, 64, 128     1.000        1.000
3, 100, 300                1.000        1.000
One function               1.000        1.000
========================== ============ ======

Stage M dropped 280 picks in the 3, 20, 37 rotation before and 5 after,
all after the last arrival. One function streaming with a single TLP of
another function every tenth TLP still leaves at 1.207 cycles a TLP, as
before, which ``signoff/pending`` lists.

The ECRC check was first built with six 32 x 32 matrices (commit
20f0c38). That took ``ing_ecrc`` from 2,809 to 4,809 cells and the
ingress to 55.2% of its row area at global placement, against 50% within
2 points. Commit 9223411 places the header at the end of the beat and
compares a short last beat against the residue of the message and its
digest, which needs no matrix outside the loop: 3,926 cells and 562.5
um2, and 51.3% at global placement.

Ingress run 35
==============

Run 35 built the ingress from synthesis at commit 0e4d9d7 (the ECRC of
commit 9223411), in the default build folder at 4 threads. Its
figures are listed below against run 34.

=========================== ============ ============
Figure                      Run 34       Run 35
=========================== ============ ============
Cells at synthesis          12,814       13,920
Utilization at placement    49.8%        51.3%
Global route overflow       54           0
Detailed route rounds       7            7 (6,713 to 0)
ECO slack, last session     n/a          -0.7 ps
Sign-off setup at SS        +17.6 ps     +10.0 ps
Sign-off hold               +0.8 ps      +7.5 ps
Power on the workload       47.74 mW     47.86 mW
Timed endpoints             16,314       16,318
=========================== ============ ============

``signoff run --record`` (4 threads) gave SIGNOFF PASS with 27 checks
passed (frozen, antenna, rebuilt, levels, goals, faults and record not
applicable), and wrote its figures to ``runs/signoff.csv``. Its mutants
passed 29 of 30 and 18 of 20, with the survivors already explained in
the verification document, section 6.1. At placement ``u_ecrc`` kept
45.6 ps of setup slack at SS (227.2 ps with the matrix version).

Bank run 26
===========

Run 26 built the bank from synthesis at commit a8e650b (the pick of
commit 7207ac8), in the default build folder at 8 threads. A first start on commit b48ab26
stopped in synthesis, where Yosys's FSM extraction had run for 17
minutes on the pick's 5-bit pointer; 7207ac8 holds the pointer as a
mask and synthesized in about 5 minutes.

=========================== ============ ============
Figure                      Run 25       Run 26
=========================== ============ ============
Cells at synthesis          57,244       59,399
Utilization at placement    52.4%        51.7%
Placement, after repair     -35.9 ps     -47.7 ps
Tree stage                  -101.0 ps    -206.1 ps
Hold buffers, FF and SS     1,463 / 28   1,489 / 5
Global route overflow       1,991        196
Wire length                 1,047,235 um 971,663 um
Global route stage reports  -236.9 ps    -186.1 ps
=========================== ============ ============

The trial global route of the placement (five rounds, ``make
congestion-bank``) counted 1,273 overflows, 610 of them on M4, mostly
over the pick's cells above the memory row between x = 225 and 300 um;
the stage's own 30 rounds brought them to 196 (M4 113, M2 39, M6 23,
M5 13, M3 8), under run 23's 202, which routed to 0 violations.

The tree stage's worst path is the new pick's: from ``u_pick/ready[932]``
to ``u_pick/stage_far[19]``, -206.1 ps at SS, 17 gates from the group's
ready bits through the search for the next group with an eligible queue
to the 16-way select of the far group's row. The ready flop drives its
net from an SDFHx1 at 341 ps of slew and 190.8 ps from clock to output.
Run 25's worst after its tree was -101.0 ps. The bank's flow repairs
setup only at placement (its worst quarter of endpoints), so the tree
stage keeps this path; it needs a shorter stage 1 in the pick, and is
listed in ``signoff/pending``.

The global-route stage ends, as in bank runs 23 and 25, with its
reports on placement parasitics after its incremental route (EST-0005).
There the worst path is ``u_deliver/output_full`` to
``u_deliver/leaving`` (-186.1 ps, TNS -126,676 ps), about 500 ps of
buffered wire across the bank, and the pick's far-group select reads
-117.0 ps once ``repair_design`` has buffered the ready flop's net.

The detailed route of that database was run again later, by hand with
the flow's own stage script, in a folder of its own (8 threads), since
the flow's keys had moved with comment edits in the bank's settings. It
reached 0 violations in 9 rounds (47,585, 10,172, 8,770, 390, 81, 30,
19, 19, 0) and 75 minutes, with 817,877 um of wire and no antenna
violation, so the new pick's congestion routes. The flow's finish stage
(extraction, 4 threads) on that route read:

::

    Unit                       Slack ps  Endpoint
    u_pick                       -316.1  u_pick/stage_far[84]$_DFF_P_/D
    u_deliver                    -303.7  u_deliver/leaving$_SDFF_PN0_/D
    u_store                      -149.3  u_store/last_free_valid$_SDFF_PN0_/D
    u_lists                       -96.9  u_lists/g_entry[90].u_entry_gate/u_icg/ENA

with TNS -469,551 ps and hold -49.9 ps. The deliver's path starts at
``output_full`` beside the east pins (x = 362 um), reaches the readout's
gates by the memories at x = 144 um, goes to x = 266 um and back to
``leaving`` at x = 142 um: 1,150 ps of a path that is mostly buffered
wire. The pick's path reads 110 ps worse than after the tree stage
(-206.1 ps), and the deliver's unit 177 ps worse (-126.4 ps there).


A trial of the pick with a registered any-eligible flag for each group,
kept up to date from the next state of the ready and pause bits, was
measured on its synthesized netlist and not taken: it took the path from
the ready bits to ``stage_far`` from 18 mapped cells to 5, but left 17
from the new flags and 20 into them, added 2,279 cells to ``bank_pick``,
and its own mutant draw caught 25 of 30 in the "all" set, under the bar
of 26. The stage needs the late select of the far group moved to the end
of the row select, or a row select steered by registered flags, within
an area budget.

Bank run 27
===========

Run 27 built the bank from synthesis at commit 47bfdd9, in the default
build folder at 8 threads. Its pick searches registered group flags, and
its deliver loads the header slot through an enable (commit 0da6ee8).
The rows of ``runs/runs.rst`` take each stage's own reports (``wns.rpt``
and ``tns.rpt``), and run 26's placement row was set to its report
(-49.2 ps) in place of its repair's last line (-47.7 ps).

=========================== ============ ============
Figure                      Run 26       Run 27
=========================== ============ ============
Cells at synthesis          59,399       58,419
Utilization at placement    51.7%        50.5%
Placement                   -49.2 ps     -35.5 ps
Tree stage                  -206.1 ps    -79.7 ps
Hold stage, setup at SS     -206.1 ps    -112.4 ps
Hold buffers at FF          1,489        1,426
Global route overflow       196          41
Wire length                 971,663 um   909,404 um
Global route stage reports  -186.1 ps    -170.0 ps
=========================== ============ ============

The flags cost a slot where a group's last eligible queue has just gone.
A directed run outside the bench, function 5 back to back with a single
TLP of another function every tenth TLP, went from 1.207 to 1.309
cycles a TLP (2,363 to 2,513 cycles for 1,500 TLPs, one slot more for
each of the 150 newcomers). The rotations that the interface promises at
one a cycle still leave at 1.000 in the header_only run.

The utilization is the global placement's share of the row area, and
``check_floorplan.tcl`` reads the same 50.5% (9,217 of 18,257 um2) on
run 27's global placement. After the tree the pick's stage 1 is
off the list of worst paths. The worst are the deliver's descriptor
gates, whose enable came through the barrier check of stage W (-79.7
ps), and the ready bits' next state, from ``u_deliver/check_entry``
through the removal match of ``bank_lists`` and the append's first flag
(-73.1 ps). The global-route stage, on placement parasitics after its
incremental route as before, reads ``u_store``'s payload read address
(-170.0 ps) and ``u_deliver/payload_link_row`` (-131.5 ps) worst. The
bank's flow repairs setup at placement only (``GRT_SETUP_REPAIR`` and
the tree stage's repair are off for the bank), so every later loss
stays.

The detailed route reached 0 violations in 7 rounds (39,542, 7,774,
5,941, 171, 1, 1, 0) and 55 minutes, and the finish stage's extraction
read:

::

    Unit                       Slack ps  Endpoint
    u_store                      -344.5  u_store/g_payload[2].u_payload/u_macro/raddr_in[2]
    u_deliver                    -313.7  u_deliver/payload_link_row[0]$_DFFE_PP_/D
    u_pick                       -221.0  u_pick/ready[572]$_DFFE_PP_/D
    u_lists                       -55.0  u_lists/first[21]$_SDFF_PN0_/D

with TNS -203,181 ps and hold -38.2 ps. The worst path starts at the
header memory's read data (239.8 ps from its clock, on 42.5 fF) and
runs through the first-read select of the readout into the payload
memory's read address, so the first payload read of a TLP follows the
header read in the same cycle, across the memory row. The pick's worst
is now the ready bits' next state (-221.0 ps against -73.1 ps after the
tree). From the tree stage to extraction these four units lost 62 ps
(``u_lists``) to 324 ps (``u_store``, -20.0 ps after the tree), which the
bank's flow, repairing setup at placement only, does not win back.

``signoff run signoff/rxcm_bank.toml --record`` (8 threads, 29 minutes)
on run 27 gave:

::

    SIGNOFF FAIL rxcm_bank (not signed off): 24 passed; failed: clocks; open: slack, electrical

Setup read -344.5 ps at SS on 2,279 of 23,097 endpoints, hold -38.2 ps
at FF on 284, with 45 pins over the slew limit at SS and one output over
the capacitance limit (``signoff/pending``). The clocks item failed only
because its pending row, the clock-pin slew of bank run 23, no longer
fails, and the row was removed. Equivalence, gate-level simulation (24
of 24), DRC and LVS passed, and the mutants caught 29 of 30 and 19 of
20. Power on the workload read 161.2 mW at TT and IR drop 1.294% on VDD
and 1.150% on VSS, both estimates, since the memories' power is only
what their Liberty states. Its picture is ``runs/rxcm_bank_routed.png``.

Bank run 28 (trial)
===================

Run 28 is a trial of two more deliver changes (commit 13a3f50), built
in a folder of its own (``FLOW_BUILD`` outside ``build/``, 4 threads):
the readout takes its own copy of the output queue's full flag
(``advance``), and a descriptor loads on every take that could be
pushed, so that the barrier check stays off its gate enable. The bench
passed 16 of 16 on the top, and the bank's mutants 29 of 30 and 19 of
20, with the same two survivors as before. Both answer
paths that bank runs 26 and 27 showed above.

=========================== ============ ============
Figure                      Run 27       Run 28
=========================== ============ ============
Cells at synthesis          58,419       58,263
Utilization at placement    50.5%        50.7%
Placement                   -35.5 ps     -8.8 ps
Placement TNS               -13,870 ps   -134 ps
Tree stage                  -79.7 ps     -53.9 ps
Tree stage TNS              -62,214 ps   -40,401 ps
Hold stage, setup at SS     -112.4 ps    -82.6 ps
=========================== ============ ============

After its tree the worst paths are the ready bits' next state (-53.9
ps), ``scan_out[3]`` (-50.4 ps, the last flop of chain 3 far from the
west edge) and the port entry's select from ``out_ready`` (-43.3 ps).
Its global route was started with the setup repair after the global
route turned on for the bank (``GRT_SETUP_REPAIR_rxcm_bank=1`` on make's
command line, capped at 250 moves by the bank's settings), to judge
whether that repair holds the losses after the tree. On global-route
parasitics the repair started at -619.2 ps with 4,228 endpoints failing
(``u_deliver/out_eop``) and ended at -524.2 ps:

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -619.176 |   -40419.0 |  -537576.4 |   4228
    final |      46 |    1625 |      107 |     59 |    82 |    +0.2% | -524.156 |   -40328.2 |  -449378.8 |   4189

Run 27's extraction read -344.5 ps, so these parasitics read the bank
far worse than extraction does. The bank's settings scale the layer
resistance and capacitance by 1.3 for every estimate, a factor fitted to
placement estimates (bank run 18); whether it causes the difference is
not traced. The hold repair that follows, on both corners at once, made
no move past its first line in 60 minutes and was stopped there:

::

        0 |       0 |       0 |            0 |    +0.0% | -97.839 | -14383.568 | u_deliver/current_last_dwen[7]$_DFF_P_/SI

This is the stall for which the bank repairs hold a corner at a time
after its tree and runs its global route without repairs. A setup repair
at the global route would need the hold repair split by corner as well.
Run 28 therefore ends at its hold stage.
