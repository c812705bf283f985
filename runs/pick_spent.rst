.. ---------------------------------------------------------------------
.. pick_spent.rst
.. Spent picks, readout and output queue timing: tests and bank run 29
.. ---------------------------------------------------------------------

==================================================================
Spent picks, readout and output queue timing: tests, bank run 29
==================================================================

A directed test at the top's ports found that header-only streams in
which one queue runs out still lost slots at the pick after the
rotation over functions (``runs/rtl_repair.rst``) was built. With the
link layer keeping to a window of 90 PH and spending each credit in the
cycle after it returns, 1,500 messages to function 3 of bank 0 with
every tenth to function 20 left at 1.208 cycles a TLP on ``app_``, and
with every tenth to a new function of the bank (20, 57, 94 and on, 37
apart) at 1.302. The ready bits see a removal five picks later, so the
single TLP of function 20 still showed eligible after its pick, and the
rotation took it at every second turn; stage M found no head for those
picks and dropped them. With a new function each time, the newcomer's
group flag also stayed set for a cycle after its only queue ran out, and
stage 2 then moved the window on without a pick.

The repair (commit 77a7448) counts, in the pick register's cycle, the
entries of the picked queue that a pick can still take, and marks the
pick spent when that count does not exceed the queue's picks in the pick
register and stage M; stage 2 masks spent queues out of its window, a
spent pick alone in its group clears the group's flag, and an empty far
row makes stage 2 take the near group again (Bank partition, sections
7.1 and 7.3). Three timing changes from the paths of bank runs 27 and 28
follow in the same layout: the payload memories read at every header
load (7f35ae2), the output queue's two entries are used in turn
(8c16d83, fe194eb), and the append's flags compare the tail numbers with
the entry at stage W (8c16d83). The bank's flow folds its scan chains
and holds the output queue's registers at their pins (853fb5e).

Tests before and after
======================

The header-only run of the bench gained both streams (commit 77a7448).
Built with Verilator on the RTL before the repair (72eb1ba) it failed,
with ``header-only TLPs in rotation leave every 1.302 cycles``; on the
repaired RTL it passes. The rates are cycles a TLP between header beats
on ``app_``, over 1,300 intervals after 100 messages.

============================================ ========== ==========
Stream                                       72eb1ba    77a7448
============================================ ========== ==========
Function 3, function 20 every tenth TLP      1.208      1.000
Function 3, a new function every tenth TLP   1.302      1.000
One function back to back                    1.000      1.000
Rotation over 0, 4, 8 and 12                 1.000      1.000
Rotation over 64, 68, 72 and 76              1.000      1.000
Rotation over 3, 20 and 37                   1.000      1.000
============================================ ========== ==========

The other eleven runs passed on both, in the same number of cycles
within 25 (the ordering, races and credit runs take 15,268, 21,567 and
16,578 cycles on the repaired RTL against 15,273, 21,565 and 16,601).
The timing changes of 7f35ae2, 8c16d83 and fe194eb left every run's
cycles and figures as they were at 77a7448.

Bank run 29
===========

Run 29 was built from synthesis on commits 853fb5e (RTL fe194eb), 8
threads, in the default folder, and stopped in its hold stage. Its
synthesis read 61,470 cells and 8,111.2 um2 (trial run 28: 58,263 and
7,819.6 um2), and its global placement 54.7% utilization (9,983 of 18,257
um2), which fails the target of 50% within 2 points: the timing-driven
placement's buffering at the first repair read 715.6 um2 against 387.3 um2
on run 28, most of it on the pick's nets and bank_lists' queue numbers.
After placement it read -157.8 ps at SS (TNS -162,791 ps), from the pick
register through bank_lists' count into the pick's group flags, and
-118.9 ps from the take entry through its fan-out in bank_lists into the
header slot. After its tree ``scan_out[3]`` read -689.0 ps: the folded
chain 3 ended by the west edge but drove three wire buffers that the
placement's repair had put on the way to the old chain end, 300 um east.

A quick synthesis of ``bank_pick`` alone (Yosys and ABC on the RVT cells
at SS) put the preference for classes without a pick in flight at 115.7
um2, the spent masks at 50.6 um2 and the group clear at 32.6 um2. Commit
1368598 removes the class preference, whose purpose the spent masks now
serve, moves the pick register's spent flag to the end of the group flag's
next state, counts without a second decode of the take entry, takes the
payload memories' enable and address select from the readout's state
alone, and starts and ends folded chains on the port buffers. The same
quick synthesis reads ``bank_pick`` at 3,233.7 um2 and ``bank_lists`` at
1,573.9 um2, against 3,182.9 and 1,479.0 um2 on the RTL before the repair
(72eb1ba).

While the short-queues rounds were written, they found two faults of the
first repair, both out-of-turn picks: two spent queues of one group,
neither alone in its row, left the group's flag set, and a removal update
with a successor raised the flag of a queue that a later pick had already
spent. On each, stage 2 met an empty far row and took the near group again
for every select until the flag cleared. Commit 1368598 mends both (the
alone test counts the pick register's spent queue, and removals raise no
flag), and a stale far group now costs one select. All twelve bench runs
pass on it.

Bank run 30
===========

Run 30 was built from synthesis on commit 1368598, 8 threads, in the
default folder, and stopped in its global route once the RTL had moved on
(commits d21e100 and 0f4aba1). Its synthesis read 59,879 cells and 7,937.1
um2, and its global placement 53.2% utilization (9,705.8 of 18,236.4 um2
of row area), still over 52%.

=========================== ============ ============
Figure                      Run 28       Run 30
=========================== ============ ============
Cells at synthesis          58,263       59,879
Area at synthesis           7,819.6 um2  7,937.1 um2
Utilization at placement    50.7%        53.2%
Placement                   -8.8 ps      -109.8 ps
Tree stage                  -53.9 ps     -167.2 ps
Hold stage, setup at SS     -82.6 ps     -186.2 ps
Hold stage, hold at FF      n/a          +10.0 ps
=========================== ============ ============

At placement the worst paths ran into ``pick_alone`` through the function
choice (-109.8 ps) and into the take entry through stage M's head search
(-69.9 ps); after the tree into the group flags from bank_lists' count
(-167.2 ps). ``scan_out[3]`` read +55.8 ps at placement and the output
ports +52.4 ps after the tree, so the folded chains and the output queue
in turn answered the two port paths of trial run 28. Commit 0f4aba1 makes
the alone tests on the rows ahead of the pick and registers the pick
register's group clear on its own.

Utilization trials
==================

Each trial ran CI's placement (``make ci-place-bank``, 4 threads or 3, in a
work tree of its own) and read the floorplan check's utilization.

======================================================== ===========
Trial                                                    Utilization
======================================================== ===========
1368598, output queue registers not held at their pins   54.1%
1368598, output queue of 72eb1ba (port and skid entry)   53.5%
pick and lists of 72eb1ba, the rest as at 1368598        50.3%
lists of 1368598, pick of 72eb1ba                        51.2%
0f4aba1 as committed (placement density 0.54)            53.4%
0f4aba1, placement density 0.60                          52.2%
0f4aba1, placement density 0.64                          52.5%
0f4aba1, spent masks tied off (a measure only)           52.5%
0f4aba1, group clear tied off (a measure only)           51.9%
0f4aba1, every alone test tied off (a measure only)      52.3%
0f4aba1, the test beside the pick register's queue off   52.7%
bb7ba68, which removed that test                         53.4%
======================================================== ===========

The timing-driven placement's first repair of design rules added 380.0
um2 in the third trial and 404.1 um2 in the fourth, against 671.3 um2 on
run 30: the pick's changes cause most of the growth, 0.9 point of it at
synthesis and the rest in that repair, and the count in bank_lists about
0.9 point. The
density was set to 0.54 so that the strip above the memory row is not
packed to 60% (bank run 13); a higher density has not been routed. The
trials that tie logic off measure its share only: without the group
clear, the short-queues rounds fail their turn check with seeds 2 to 5
and the ordering run with seeds 1 and 2. Commit bb7ba68 removed the one
part whose loss the bench does not see, the alone test that passed over
the pick register's spent queue; the bench passed on it with seeds 1 to 8
of the header-only run and the bank's function check with mutants 26 of
30 and 19 of 20, but CI's placement of that commit read 53.4%, as
0f4aba1 did, and the trial at 52.7% had been within the spread of these
readings: 52.3% and 51.9% for two trials that synthesis reduces to the
same logic, and 53.2% in run 30's full flow against 53.4% in CI's
placement on nearly the same RTL. Commit f16ba76 reverts it, so the pick
is again that of 0f4aba1. Only the spent masks (about 0.9 point) and the
group clear with its alone tests (about 1.1 to 1.5 points) are large
enough to matter, and both are needed: the first for the rate, the
second for the turn order.

Function checks and the ingress
===============================

At commit 5c3135f (RTL 0f4aba1), ``signoff run --only
lock,design,bench,mutants`` passed on the bank (15 of 15 bench items;
mutants 26 of 30 and 19 of 20) and on the top (16 of 16; 28 of 30 and 19
of 20). The bank's mutants read 22 of 30 at commit 853fb5e, 23 at
1368598 and 24 at d21e100, before the directed pick tests of 5c3135f;
the survivors left are listed in the verification chapter, section
6.1.2. The ingress's RTL has not changed since ingress run 35, and
``signoff run`` on run 35 with the bench of 5c3135f gave SIGNOFF PASS,
28 items passed, with setup +10.0 ps and hold +7.5 ps as before, and
its mutants 29 of 30 and 18 of 20. The ingress's flow scripts changed
in two files that it does not use in their changed parts
(``port_registers.tcl``, which the ingress does not source, and the
folded chains of ``scan_restitch.tcl``, which it does not set), so its
keys are stale and make rebuilds it from global placement; that rebuild
was not run here.
