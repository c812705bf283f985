.. ---------------------------------------------------------------------
.. spent_clears.rst
.. Spent groups' flags kept by port input, bank run 34 and ingress run 37
.. ---------------------------------------------------------------------

=======================================================================
Spent groups' flags kept by port input, bank run 34 and ingress run 37
=======================================================================

1. Fault
========

On the RTL of commit 664269f a spent pick cleared its group's flag only
while no append that did not wait, no release and no resume addressed
the group. Resume updates of an idle queue (case A) and TLPs to a paused
queue (case B) in the group of a function that got single TLPs therefore
kept the flag of a group whose only queue with TLPs was picked already.
As the far group it reached stage 2 with an empty row, and stage 2 took
the near group again from its lowest function: the near group's turn
came twice while the group after the flagged one waited, and a pick of
the queue just spent was dropped at stage M.

The ordering run of the bench now holds the two cases as given (bank 2:
functions 1292, 1294 and 1461 backlogged beside single messages of 1312
with a resume update of 1319 in every cycle; 1160, 1173 and 1341 beside
single messages of 1311 with messages to paused 1286 in every other
cycle), with a turn check over the backlogged functions from the ninth
header beat and a check of one header beat a cycle while the backlog
lasts, and a third case C, which is A with paused function 1318 holding
two TLPs in group 9. C checks the turns and counts its gaps.

2. Repair
=========

The repair (commit eb2f12a) has two parts. An update keeps a spent
pick's clear only where it may make a queue of the group eligible that
the row does not show: an append that does not wait to an empty queue,
or to a queue that a pick on its way spent, a release of waiting
entries, or a resume in a group that held a paused queue before the
update. And when the far row comes empty and the near group has nothing
above the last pick, stage 2 takes the near group's lowest function only
when the search held no other group; otherwise it makes no pick and
moves the window on past the far group.

Verilator, ordering run:

=========================== ======================================= ==================================
RTL                         Cases A, B and C                        Result
=========================== ======================================= ==================================
664269f                     A: 1292 after 1294 at header beat 32,   FAIL (8 errors)
                            one gap; B: 1173 after 1173 at beat 36;
                            C: 1292 after 1294 at beat 32
the update rules only       A, B pass; C: 1292 after 1294 at beat   FAIL (3 errors)
                            32, 1461 after 1292 at beat 33
the stage 2 rule only       A, B: turns pass, one gap each          FAIL (4 errors)
eb2f12a (both)              A, B pass; C turns pass, one header     PASS
                            beat after a gap (counted)
=========================== ======================================= ==================================

The two partial versions were built in folders of their own from eb2f12a
with one part taken back, and were not committed. All twelve bench runs
pass on eb2f12a: header-only 1.000 cycles a TLP, latency 19 cycles,
256-byte writes 9.00 cycles a TLP.

3. Area
=======

The flow's synthesis of the bank, each in a folder of its own, and CI's
global placement judged by ``scripts/check_floorplan.tcl`` against 50%
within two points:

=============================================== ======== =========== =========== ============
RTL                                             Cells    Bank area   bank_pick   CI placement
=============================================== ======== =========== =========== ============
664269f                                         59,374   7,987.2 um2 3,875.8 um2 51.5%
reading the addressed queue's pause and ready   67,986   8,853.7 um2 4,706.0 um2 not placed
bits at each append, release and resume
eb2f12a                                         59,513   8,001.8 um2 3,888.4 um2 51.3%
=============================================== ======== =========== =========== ============

The version that read the bits of the addressed queue (the appended
queue's pause bit, the released queues' pause bits and the resumed
queue's ready bit) was exact for every update, and grew ``bank_pick`` by
830.2 um2 (817.6 um2 more than eb2f12a). It was dropped, and the
updates that it would have told apart keep the clear in eb2f12a, at a
cost of at most one slot each (case C).

4. Layouts
==========

Bank run 34 is built from synthesis on eb2f12a in the default build
folder, 8 threads. Ingress run 37 rebuilds ingress run 36 (unchanged
RTL) in the default build folder, 4 threads, since the build folder was
empty at the start of this work; its ECO sessions run the script of
commit 9161aa2.
