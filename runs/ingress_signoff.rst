.. ---------------------------------------------------------------------
.. ingress_signoff.rst
.. Ingress runs 16 and 17 on the reset fix, to sign-off
.. ---------------------------------------------------------------------

===========================================
Ingress runs 16 and 17: routed, ECO, GDS
===========================================

Runs 16 and 17 take the ingress with the reset of the pending counter
registers (12,866 cells, commit 47a4587) from synthesis to GDS, on 4
threads, in the 23.598 x 267.84 um core of run 14.

Run 16
======

Placement ended at 49.2% of the rows with +20.0 ps at SS. FF hold repair
closed at +9.6 ps. Global route handed 5,863 overflows to the detailed
router (run 15: 5,299), on the vertical layers beside the tag memories:

::

    M3              199389        166451           83.48%             0 /  4 / 1879
    M5              160688        110618           68.84%             0 /  6 / 3642
    Total           757417        405783           53.57%             1 / 15 / 5863

Its repair on global-route parasitics ended at -125.7 ps at
``u_credit/cr_init_npd[3]``. The detailed router then came down from
23,609 violations in round 0 to 0, where run 15 had stayed at 4 from
round 41 on:

============ ============
Round        Violations
============ ============
0            23,609
1            4,759
2            3,497
3            587
4            250
5            119
6            95
last         0
============ ============

On the extracted parasitics of the routed block the ECO stage read setup
at -25.6 ps on 7 endpoints (TNS -90.6 ps, worst ``bank_in_dwen[7]``) and
hold at +26.6 ps at SS. Its setup repair then stopped:

::

    [WARNING RSZ-0075] makeBufferedNet failed for driver u_stream/g_copy\[3\].data\[228\]$_DFF_P_/QN
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_stream/g_copy\[3\].valid$_SDFF_PN0_/QN' and net 'u_stream/_0004_' at grid (17955, 133095): found route to 1 pins, expected 2

The routed database keeps global routes that do not reach every pin of
some nets, and the repair rebuilds a changed net's parasitics from them.
Without buffering and cloning (``-skip_buffering -skip_gate_cloning``) the
repair stopped at the same net in run 17, after sizing its driver. Reading
placement estimates ahead of the SPEF stopped it with EST-0104
(inconsistent parasitics state). With threshold-voltage swaps alone
(``-sequence "vt_swap"``) it ended in a scratch run at +0.2 ps, with 9
swaps, 2 cells sized in its last pass and one pin swap, and the ECO stage
now repairs setup that way.

Run 16 placed and routed with scripts that still held two placement
options of the bank trials (``runs/bank_floorplan.rst``), unset for the
ingress. Once they were dropped, the stage keys no longer matched, so run
17 repeats it from the floorplan with the committed scripts.

Run 17
======

Run 17 repeated run 16 from the floorplan with the committed scripts and
gave the same placement, tree, hold repair, global route (5,863
overflows) and detailed route, down to 0 violations. Its ECO stage then
repaired setup at SS with threshold-voltage swaps and two sizings (11
cells, one pin swap) from -25.6 ps to +0.2 ps on the stage's estimate, and
its detailed route went from 529 violations to 0 in five rounds. The FF
session found 10 hold endpoints and inserted 10 buffers, but its detailed
route began at 10,587 violations, against 529 in the SS session for a
larger change (327 nets against 194), and was at 1,558 after 9 rounds
when this record was written. The cause was not found. The GDS and the
``signoff run`` of run 17 had not been reached.

Run 18
======

Run 18 repeats run 17's ECO stage with the detailed route's guides saved
(``-save_guide_updates``), as the routing stage saves them. The SS session
gave the same result as run 17 (11 cells changed, 327 nets rerouted, 529
violations to 0). The FF session again inserted 10 hold buffers and
rerouted 194 nets, and its route now began at 3,175 violations instead of
10,587, but it still came down slowly:

============ ============ ============
Round        Run 17       Run 18
============ ============ ============
0            10,587       3,175
1            3,247        2,404
2            2,664        2,075
4            n/a          1,765
6            n/a          1,602
9            1,558        not reached
============ ============ ============

The 10 endpoints that the FF session repaired were all at +7.7 ps or
more, under the 10 ps margin of the placement and tree stages only. Run
18 was stopped in round 7.

Run 19
======

On extracted parasitics the ECO now repairs hold to a margin of 6 ps,
which covers what a partition's hold can lose against flat timing. The SS
session repeated run 18's. The FF session found no endpoint under 6 ps
(worst +7.75 ps), changed nothing and rerouted nothing, so the stage took
11 minutes. The finish stage and the GDS followed.

The full ``signoff run signoff/rxcm_ingress.toml`` (3 threads, 30
minutes) failed on three checks and passed the other 25:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 92 pins over; worst u_credit/arrival_data[15]$_DFF_P_/D 0.5249 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
            fail setup/func/SS: -0.026322 ns (at least 0), window_npd[3] to u_credit/cr_init_npd[3]$_SDFFE_PN0N_/D
            fail output_setup/func/SS: -0.007793 ns (at least 0), u_stream/g_copy[3].valid$_SDFF_PN0_/QN to bank_in_valid[3]
    FAIL  record       8 of 17 items passed
    SIGNOFF FAIL rxcm_ingress (not signed off): 25 passed; failed: slack, electrical, record

The setup miss is one input path: ``window_npd[3]`` reaches its first
buffer over 45.7 fF of wire (174.1 ps at SS), since ``u_credit`` sits far
from the pin in the 270 um column. The ECO's threshold-voltage swaps cannot
buffer it. The slew misses are routed nets longer than their global-route
estimate in the congested column, on the detours of its 5,863 overflows.
Both need buffering on the routed database, which the ECO leaves out since
run 16 stopped there with RSZ-0074. The record check compared the run with
run 12's figures on the RTL before the stream copies. The run was then
repeated with ``--record``, which gave the same verdict on slack and
electrical and wrote this run's figures to ``runs/signoff.csv``.

Hold was met in both modes at every corner, worst +4.5 ps at FF from
``ll_data[178]`` to ``u_parse/in_data[178]``, which is less than the 7.75
ps that the ECO's FF session read. DRC, LVS, equivalence, IR drop and the
gate-level bench passed. The antenna check does not apply, since the kit
has no antenna rules.

Run 20
======

Run 20 repeats run 19's ECO stage with slew repair by buffering on the
extracted nets of the SS session (``repair_design``), before the
threshold-voltage swaps. The session inserted 40 buffers on 50 nets,
setup read +2.4 ps on its estimate, and 1,060 nets were rerouted. The
detailed route began far higher than the 327 nets of run 19 had:

======= ======= ======= ======= =======
Round   0       1       2       3
======= ======= ======= ======= =======
DRC     24,331  6,839   29,954  12,380
======= ======= ======= ======= =======

The machine stopped in round 4, and the databases were lost with it.
Whether this route would have converged is not known.

Run 21
======

Run 21 rebuilds the ingress from synthesis with ``stream_beat``, a
registered copy of ``ll_valid`` for the top's quiet window (top run 12),
on 4 threads. FF hold took 57 delay cells on 49 scan links and 1,636
buffers, and the global route left 6,123 overflows (5,863 in run 17),
3,423 of them on M5 and 2,221 on M3, with setup at -21.6 ps and hold at
+7.9 ps in its reports. The detailed route came down slowly:

======= ======= ======= ======= ======= ======= ======= ======= =======
Round   0       1       2       3       4       5       8       11      15
======= ======= ======= ======= ======= ======= ======= ======= =======
DRC     30,927  9,949   8,185   4,948   4,366   4,068   3,668   2,844   2,071
======= ======= ======= ======= ======= ======= ======= ======= =======

Round 16 stood at 2,064 violations after 27 minutes, at 90% of its
work. At that pace the route would not end within the session, so run 21
was stopped in that round.

Run 22
======

Run 22 was a trial outside make on run 21's global-route database: the
detailed route alone, on 10 threads, with the router stopped after
round 8, to reach a GDS and a sign-off run with the violations left. Its
rounds repeated run 21's to the count (3,920 violations in round 6). The
session ended before the route finished, and the database was lost with
the machine, so run 22 gave no GDS and no sign-off figure.

Run 23
======

Run 23 rebuilds the ingress from synthesis on 4 threads (the scan
restitch that walks back only through single-load buffers, commit
c14789a). Its router stops after round 12 (the ingress settings), with
one antenna round, and the ingress finishes from its detailed route, so
that the first full pass reaches a GDS and a sign-off run.

Synthesis gave 12,876 cells, and placement 49.3% of the row area. The
tree met setup (+2.2 ps at ``bank_in_data[477]``), FF hold took 57 delay
cells on 49 scan links and 1,636 buffers, as in run 21, and the global
route left 6,123 overflows (M5 3,423, M3 2,221, M6 285, M4 149, M2 45),
with setup at -21.6 ps and hold at +7.9 ps in its reports. The detailed
route's rounds:

======= ======= ======= ======= ======= ======= ======= ======= =======
Round   0       1       2       3       4       6       8       10      12
======= ======= ======= ======= ======= ======= ======= ======= =======
DRC     30,978  9,967   8,032   4,874   4,276   3,702   3,405   2,572   2,203
======= ======= ======= ======= ======= ======= ======= ======= =======

The antenna check then found no violation, so no repair round ran. The
final reports read -41.0 ps of setup and +8.8 ps of hold.

Sign-off
========

``signoff run signoff/rxcm_ingress.toml --record`` (4 threads) failed six
checks and passed 21, bench, coverage, mutants, gate-level simulation (24
of 24), equivalence, power (48.3 mW on the workload) and IR drop (0.74%,
5.2 mV) among them:

============ ====================================================================
Check        Result
============ ====================================================================
routing      468 shorts and the spacing and end-of-line rules of M2 to M6
             and V2 to V5 (2,203 router violations)
drc          83 violations of M4.S.2, M5.S.2, M6.S.2, V4.S.1-2-3 and
             V5.S.1-2-3
lvs          110 shorts, among them VDD to clock nets
slack        setup -51.4 ps at SS, ``ll_data[29]`` to ``u_tag/rsv_ready``
             (7 of 6,956 endpoints, 118 ps in all); output setup -1.4 ps
             at ``bank_in_data[899]``; hold met at every corner (+8.8 ps
             at FF)
clocks       clock slew 68.4 ps at TT on one pin (at most 60)
electrical   slew over the limit on 92 pins at SS, the worst 567 ps at
             ``u_credit/wire563``
============ ====================================================================

Of the router's 2,203 markers, 98% lie between y = 205.5 and 221.1 um
(the lowest at 81.8 um), a window of the column just above the bottom of
bank 0's stream copy pins (211.8 um); their nets are ``in_data``,
``ll_data``, ``beat_data``, clock nets and cells of ``u_parse``,
``u_ecrc`` and ``u_credit``. The congestion is that of one window of the
column, not of the whole column; its cause is not traced yet.
