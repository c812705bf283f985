.. ---------------------------------------------------------------------
.. bank_route.rst
.. First pass of the bank past placement
.. ---------------------------------------------------------------------

===================================
Bank run 7: scan and clock tree
===================================

Run 7 took the bank (commit 2d29c56 RTL) through scan stitching, a new
placement and the clock tree on 8 threads. Placement matched run 6
(WNS -29.5 ps against -27.0, utilization 50.0%). The 10,300 flops form
four chains of 2,575.

Clock tree
==========

The tree builder split the clock into 426 sinks that it treats as macros
(the 428 clock gates, which it clocks ahead of their registers) and 5,675
register sinks, built with 2,111 buffers of BUFx4, BUFx8 and BUFx12f in
SLVT. Each of the 15 memories has its own BUFx12f. The registers sit
about 345 ps behind the clock pin at SS, and the clock gates about 100 ps
ahead of the registers that they feed. With that offset the enable of a
clock gate loses about 100 ps, and the worst paths after the tree end at
enables:

::

    Unit                       Slack ps  Endpoint
    u_lists                      -110.2  u_lists/g_entry[46].u_link_gate/u_icg/ENA
    u_deliver                    -102.0  u_deliver/u_slot_gate/u_icg/ENA
    u_pick                        -75.8  u_pick/ready[1363]$_DFFE_PP_/D
    u_admit                       -59.7  u_admit/commit_below_ceiling[1]$_DFF_P_/D
    u_store                       -54.6  u_store/g_header[2].u_header/u_macro/ren_in

The path into ``g_entry[46]``'s link gate starts at an ``u_admit``
register clocked at 344.7 ps and reaches the gate, clocked at 246.7 ps,
through 830 ps of logic, 280 ps of it in a fan-out of 21, 34 and 46 loads
that placement left on BUFx2 to BUFx6 cells. TNS is -98,005 ps over
3,376 endpoints, and hold at FF misses by up to 53.7 ps on 4,270
endpoints, mostly scan inputs and the inputs, whose minimum external
delay is 0.

Repair
======

Setup repair with SS and FF loaded together ran for more than an hour on
the first attempt without passing its first report line, where the same
repair at placement with SS alone took 12 minutes. It was stopped. Hold
repair that keeps every setup slack then ran for 56 minutes on the 4,270
hold endpoints without ending, and was stopped too. The bank now leaves
setup to the ECO on the routed database (SS alone), and its hold repair
may spend setup slack (``SETUP_REPAIR_rxcm_bank`` in the flow). That run
was stopped unfinished in hold repair after about 1.5 hours on the 4,270
endpoints, so the bank has not reached global routing.

The fix that these paths call for lies in the RTL and the tree: the
enables of the per-entry clock gates in ``bank_lists`` and the slot gate
of ``bank_deliver`` need a register stage or a shorter decode, and the
high-fan-out selects out of ``bank_admit`` need duplication. Neither has
been made.

A note on the repair logs: without ``-verbose``, ``repair_timing``
prints a progress line only now and then, so "no line past the header"
above does not show that the repair had stalled. With ``-verbose`` and
the scan links mended first (run 8), hold repair at FF alone printed a
line every 10 iterations and ended in minutes, while the same repair
with SS and FF loaded printed no line in 10 minutes.

==================================================
Bank runs 8 and 9: branch balance, memory clocks
==================================================

Runs 8 and 9 started from a new placement with the stream and limit
pins on the west half of the north edge (WNS -57.2 ps at placement, the
worst in ``u_pick`` and ``u_admit``).

Branch balance
==============

After the tree, the sinks' arrivals spread from 285 to 376 ps at SS.
``clock_balance.tcl`` put 264 BUFx2 cells ahead of early branches and
left them between 330 and 376 ps. The enables of the clock gates lost
less time, and the worst paths after the tree read:

::

    Unit                       Slack ps  Endpoint
    u_admit                      -102.9  u_admit/commit_below_ceiling[1]$_DFF_P_/D
    u_pick                        -78.5  u_pick/ready[983]$_DFFE_PP_/D
    u_lists                       -70.3  u_lists/g_entry[95].u_entry_gate/u_icg/ENA
    u_deliver                     -61.2  u_deliver/g_descriptor[1].u_descriptor_gate/u_icg/ENA

Memory clocks
=============

The worst path of run 8 started at an enqueue memory clocked through
``u_store/g_row[84].u_link_gate``. The memory clock hookup took the
nearest register leaf without asking whether a clock gate stood above
it, and 13 of the 15 memories hung on gated leaves, which would have
clocked them only when those gates opened. Run 8 was stopped in hold
repair. The hookup now takes only leaves that the memory clock reaches
through buffers alone. The ingress's four memories were on ungated
leaves in every run.

Hold
====

Run 9, with the memories on ungated leaves, repaired hold at FF with
4,907 HB delay cells on 3,560 scan links and then 3,529 buffers on the
966 other endpoints, and found nothing left at SS. Cell area rose to
about 70% of the rows.

Global route
============

Run 9's global route was stopped after 24 minutes in round 14 of 50.
Its log shows the router dropping the builder's double-spaced rule from
about a dozen gated clock nets at a time (63 in a five-round trial on
the same database) and starting its rounds again, each round taking
several minutes. Its overflow was not reported before it was stopped.
Cell area in the north rows under the stream pins reached 85 to 87% of
some 20 x 8 um bins, against about 60% elsewhere. Run 10
builds the tree without the rule, takes the stream back to the west
edge (top run 7's plan), and lets global route hand what overflow is
left after 30 rounds to the detailed router.

=====================================
Bank run 10: inputs west, no clock NDR
=====================================

Run 10 went back to every input on the bank's west edge. A trial of top
run 7's plan on the bank itself (limits under the top's free M7 columns
on the north edge, stream on the west edge, ``SETTINGS`` pointing at a
copy) placed with 1,058 mm of wire and overflowed 17,492 times in a
five-round global route. The same trial on run 10's placement gave 876 mm
and 5,469, so the bank keeps its inputs on the west edge and the top's
channel overflow stays pending. The placement matched run 7 (WNS
-29.5 ps, utilization 50.0%).

The tree was built without the double-spaced rule. The balance put 142
BUFx2 cells ahead of early branches (sinks from 299.5 to 383.4 ps, then
344.6 to 380.8 ps at SS), every memory hung on an ungated leaf, and setup
after the tree read -129.1 ps (TNS -109,694 ps), worst at the enable of
``u_lists/g_entry[46].u_link_gate``. Hold at FF took 4,913 HB cells on
3,609 scan links and 3,199 buffers on 923 other endpoints.

Global route ran its 30 rounds in about an hour without dropping any
rule, and 15,927 overflows remained, mostly on the horizontal layers:

::

    M2              490627        342455           69.80%            10 /  1 / 3007
    M3              678605        422622           62.28%             1 /  7 / 1942
    M4              530227        333843           62.96%            10 /  1 / 5891
    M5              546944        149712           27.37%             2 /  5 / 1100
    M6              395266        222921           56.40%             6 /  3 / 3987
    Total          2641669       1471553           55.71%            29 / 17 / 15927

Before the tree and the hold cells a five-round trial of the same
placement gave 5,469 overflows. The 8,112 hold cells add about 4% of the
rows' area (0.06 to 0.10 um2 each), and the scan links took most of
them, because neighbours in a chain, stitched by location before the
tree, sit on different leaves. Restitching the chains by leaf
after the tree, or a smaller margin on the scan links, are the next
steps, with the bank's timing repair before routing.

The congestion report of run 10's global route, summed over 40 x 16 um
windows, puts 6,836 of the 15,927 overflows in the bank's south-west
corner (x 0 to 40 um, y 0 to 32 um), west of the first memory, where the
617 west-edge pins enter, and about 7,400 over x 80 to 160 um, mostly on
nets of ``u_lists`` and ``payload_read_data``. The narrow limit port of
R31 would take 257 of the west-edge pins away.

The stage then stopped at its reports with EST-0005: after the
incremental route of the repaired netlist, which also ended with
overflow, ``estimate_parasitics -global_routing`` found no routes, so
``8_global_route.odb`` was not written and detailed routing did not
start. The reports now fall back to placement parasitics in that case.
Not reached in run 10: detailed routing, the ECO, GDS, ``signoff run``,
the scan shift simulation and flat timing.

=========================================
Bank run 11: scan chains restitched by leaf
=========================================

Run 11 took run 10's placement (commit 7f706db flow, RTL of 25dd7d7)
through a new clock tree with the scan chains restitched leaf by leaf
after it (``scan_restitch.tcl``). The restitch joined the 1,469 leaves
with 1,467 links and removed 934 scan buffers left without a load. The
link lengths fell as below.

============ ========= =========
Link length  Run 10    Run 11
============ ========= =========
median       3.6 um    3.4 um
90th pct.    16.9 um   12.0 um
99th pct.    44.7 um   36.6 um
longest      100 um    82.6 um
============ ========= =========

Hold repair at FF then took 828 HB cells on 612 scan links and 2,595
buffers on the other endpoints, against 4,913 HB cells and 3,199 buffers
in run 10. FF hold ended at +6.07 ps and SS hold at +11.38 ps. Setup
after the tree read -161.2 ps (TNS -222,025 ps, -229,890 ps after the
hold cells), worst at ``u_pick/stage_fresh[62]`` from a ``ready`` flop
whose output drives a load 100 um away, then the enable of
``u_lists/g_entry[46].u_link_gate`` (-159.1 ps), ``u_deliver``
(-112.8 ps) and ``u_store`` (-63.4 ps).

The machine was shut down during run 11's global route, and its
databases were lost with the build folder, so its overflow is not known.
The bank's ports changed with R27 to R32 before it could be repeated, so
run 12 starts again from synthesis.
