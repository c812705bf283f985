.. ---------------------------------------------------------------------
.. pick_flags.rst
.. Stale group flags of the pick, bank runs 32 and 33
.. ---------------------------------------------------------------------

==================================================
Stale group flags of the pick, bank runs 32 and 33
==================================================

1. Fault
========

On the RTL of commit 0f4aba1, messages to a paused function, or resume
updates of an idle queue, made bank 0 pass over function 412 while
functions 267 and 285 took turn after turn, and cost slots in a
header-only rotation. Stage 1 of the pick searched registered group
flags. A flag rose for every append that did not wait, also to a paused
queue, and for every resume update, also of an empty or already resumed
queue, and a pause that took a group's last eligible queue left its flag
set for a cycle. Such a group became the far group with an empty row, and
stage 2 took the near group again from its lowest function at every turn
that met the flag.

The bench's ordering run now holds three cases with a turn check (12
messages each to 267, 285 and 412 beside paused function 348 receiving
36, the same beside a resume update of 348's idle queue in every cycle,
and 30 messages of 412 beside a stream to 267 and 285 with those updates),
and the header-only run measures the rotation over 267, 285 and 412 with
and without the resume updates. On the RTL before the repair, in
Verilator:

=========================================== ========================================
Case                                        Result before the repair
=========================================== ========================================
messages to a paused function               412 passed over from header beat 19
resume updates of an idle queue             412 passed over from header beat 13
backlog of 412 beside a stream              header beat 13 the third without 412
rotation 267, 285, 412 with resume updates  1.201 cycles a TLP
=========================================== ========================================

All pass on commits ba73440, 5716c24 and e63407c, with the other ten
runs.

2. Repair and its area
======================

The first repair registered the flags from ready and pause bits
recomputed after every update, and read the appended queue's pause bit.
It passed the bench, but synthesis grew the bank by 1,023 um2, which
would put CI's placement near 55% against the 50% within two points
that sets the outline. Three designs were synthesized with the flow's
own synthesis:

================================================ ============ ========== ============ ============
RTL                                              Bank area    bank_pick  CI placement Commit
================================================ ============ ========== ============ ============
bank run 31's netlist                            7,952.2 um2  30,925     49.8%        0f4aba1
flags from bits recomputed after every update    8,975.5 um2  41,539     not placed   3909671
exact pause and ready reads at each update       8,615.4 um2  36,366     not placed   not landed
pause bits after the update, idle-group appends  7,975.9 um2  30,016     51.4%        ba73440
the same with the registered append              8,233.7 um2  34,609     54.2%        5716c24
================================================ ============ ========== ============ ============

CI placement is CI's global placement of the bank (``make ci-place-bank``
on the given RTL in a folder of its own), judged by the flow's floorplan
check against 50% within two points.

The landed design reads the pause bits as the pause update of the cycle
leaves them, so pauses and resumes reach the rows and the flags at once
with no rise, and registers the flags from the OR of the eligible bits.
Only an append that makes an empty queue eligible in a group without
paused queues raises its group's flag at once, which keeps the
uncontended latency at 19 cycles. A version without that rise read 20
cycles in the latency run and was dropped. What remains is listed in
``signoff/pending`` (bank_pick_residual).

3. Timing of bank run 31
========================

Bank run 31's final database with its SPEF, loaded at SS as the flow's
finish stage does, gave the sign-off figures (-386.0 ps, -399.4 ns,
3,710 endpoints). Its failing endpoints, grouped by register:

====================== ========= ========== ==========
Endpoints              Failing   Worst      Total
====================== ========= ========== ==========
u_pick/ready           1,536     -386.0 ps  -210.4 ns
u_pick/paused          1,536     -157.2 ps  -151.8 ns
u_pick/stage_near      96        -192.6 ps  -9.2 ns
u_pick/stage_far       96        -141.3 ps  -8.4 ns
u_lists entry gates    60        -115.3 ps  -2.4 ns
====================== ========= ========== ==========

The ready bits were launched from ``u_lists/tail_match`` (1,503
endpoints), whose empty-queue test took 539 ps and its broadcast to the
ready bits at the east end 627 ps. The pause bits were launched from
``init_valid`` (1,574), about 280 um away at the west end.

Commit 5716c24 registered the empty-queue append beside the pick, read
through that register until written, and registered the initialization
pass in the pick. The read mux did not fold into the write mux after
synthesis: the bank grew by 258 um2, and bank run 32 on that RTL read
54.9% at its global placement (against 49.3% for bank run 31) with -485
ps at the placer's timing-driven step (-311 ps on bank run 31). It was
stopped there. Commit e63407c takes the registered append out and keeps
the registered initialization pass, a few flops. The stage 1 paths (22
to 24 cells, -33.0 ps at placement) and the ready bits' broadcast are not
changed, and are left to the repairs of the flow.

4. ECO with swaps outside the incremental route
===============================================

Setup repair by threshold-voltage swaps now runs on the extraction ahead
of the incremental global route (commit 9161aa2), whose window made every
net of a swapped cell lose its wires. A trial on bank run 31's routed
database, at 4 threads:

======================================= ==================== ==================
Step                                    Worst setup at SS    Other
======================================= ==================== ==================
extraction                              -386.0 ps            TNS -399.4 ns
after 1,896 swaps and 44 resizes        -196.4 ps            TNS -45.5 ns
new extraction of the session's output  -111.3 ps            TNS -40.1 ns
======================================= ==================== ==================

The SS session listed 1,048 nets, left no other net without wires, and
its detailed route ran 7,176, 446, 245, 40, 22, 22 and 0 violations in
rounds 0 to 6 (41 minutes, the session 1 h 55 min). The FF session began
at -40.5 ps of hold, added about 488 hold buffers (the memories'
``wdata_in`` pins), and its route stopped with DRT-1231 on a scan enable
pin in round 2; it was stopped while it started again, so its result is
not known. The bank now finishes from the ECO's fourth session.

5. Bank run 33
==============

Bank run 33 is laid out on commit e63407c with the flow of commit d8bae63,
at 8 threads. Its synthesis gave 59,374 cells and 7,987.2 um2, its global
placement 51.8% and CI's placement of the same RTL 51.5% (10,051 of
19,513 um2). After placement it read -127.7 ps and -107.0 ns at SS on
placement parasitics, against -58.3 ps and -11.6 ns for bank run 31. The
worst paths end at ``pick_cleared`` and run from the pick register through
``bank_lists``' count of the picked queue's entries, a path that bank run
31 also missed at sign-off (-112.5 ps). The placer's timing-driven step
read -455 and -362 ps in its two rounds, against -311 and -187 ps for
bank run 31. After its tree it read -172.0 ps (-152.8 ns), and after its
hold stages -226.6 ps (-153.3 ns) at SS with +9.6 ps of hold at FF,
against -113.7 ps (-127.8 ns) and +9.7 ps for bank run 31. Its global
route was running when this record was written, and its ECO sessions are
next.

6. Other levels
================

The ingress's RTL is unchanged. ``signoff run`` on ingress run 36 with the
present checkout, whose bench holds the new cases, gave SIGNOFF PASS, 28
items, setup +21.7 ps and hold +8.5 ps. Top run 21 was routed on bank run
31 and its ECO was stopped in its first session; it is not finished,
since the bank is laid out again.
