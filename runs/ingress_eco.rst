.. ---------------------------------------------------------------------
.. ingress_eco.rst
.. Ingress runs 25 to 30: scan flop sizes and the ECO, to sign-off
.. ---------------------------------------------------------------------

==============================================
Ingress runs 25 to 30: the ECO, up to sign-off
==============================================

Ingress run 24 missed sign-off on slew alone (30 pins at SS). Runs 25 to
30 build the ingress from the same RTL (commit 562aa2e) on 4 threads,
with the flow changes of commit 251aed8: repair may now size scan flops
(the SDFH drives are no longer excluded after synthesis), and the
ingress finishes from its ECO by default. Run 25 routed from synthesis.
Runs 26 to 30 took run 25's detailed route again and changed only the
ECO, so their placement, tree and route are run 25's. Run 30 gave
SIGNOFF PASS.

Run 25
======

Placement gave 49.8% of the row area, the global route 52 overflows and
the detailed route 0 violations in 7 rounds (6,796, 922, 511, 30, 7, 7,
0). The ECO's reroute converged in both sessions. ``signoff run`` gave
SIGNOFF FAIL with 26 checks passed:

- slack: output setup -3.6 ps at SS, ``u_stream/g_copy[3].data[1]`` to
  ``bank_in_data[769]``, 5 of 1,201 endpoints, 6.7 ps in all. The finish
  stage had read -0.7 ps.
- electrical: 21 pins over the 320 ps slew limit at SS (the worst 374.5
  ps at ``place2683/A``), 11 at TT and 13 at FF, most of them the scan
  enable pins of ``u_stream``'s bank 3 copy, and ``scan_in[2]`` on logic
  with no buffer (a 166 um net to its chain's first flop).

On run 25's final database and extraction, the ECO's ``repair_design``
found 9 slew violations (it counts a driver once) and left 10 pins over;
with ``-slew_margin 20`` none was left on its own estimate.

Runs 26 to 30
=============

The ECO now repairs slew with a margin of 20%, and gives an input port
whose net reaches logic its buffer back; a top port on a partition pin
keeps its wire (commit 557b59c). Run 26 repaired setup to 10 ps. Its SS
session read +10.3 ps after repair, but the nets that the repair made
have no parasitics until the next extraction, and sign-off read -5.6 ps
at the same output (2 endpoints). The slew pins were gone. Run 27
repairs setup to 25 ps (commit 1a3ac56), and met setup at sign-off, but
six scan enable pins of ``u_stream``'s bank 3 copy stood 0.1 to 1.4 ps
over the limit at FF, 107 ps of wire from their BUFx16f.

The ECO then gives the pins over the slew limit on its extraction a
buffer of their own before ``repair_design`` runs. In run 28 (commit
e8f9f89) that buffer stood at the pins' centre, and the long wire ended
at its input instead (326 ps at SS). In run 29 (commit 70d1eb7) it stands
halfway between the driver and the pins, and one data pin of a bank copy,
on a net that the reroute of 706 nets had moved, read 324.2 ps. Run 30
(commit 873d19c) adds a last SS session on a third extraction, whose
route is not capped in rounds; it buffered that one net and rerouted 185
nets to 0 violations in 6 rounds (2,233, 65, 20, 4, 4, 0).

The figures of the ECO and of sign-off are listed below. Runs 28 and 29
were stopped once their failing check was known; every other check that
had ended by then passed (run 28: 26 of them, run 29 the slack check
among them).

=================================== ========== ========== ========== ========== ========== ==========
Figure                              Run 25     Run 26     Run 27     Run 28     Run 29     Run 30
=================================== ========== ========== ========== ========== ========== ==========
ECO setup margin                    0 ps       10 ps      25 ps      25 ps      25 ps      25 ps
Slew buffers at pin groups (SS)     n/a        n/a        n/a        14         14         14, 1
Nets rerouted (SS, FF, last SS)     n/a        779, 33    779, 17    718, 13    706, 0     706, 0, 185
Finish stage setup at SS            -0.7 ps    -4.2 ps    0.0 ps     0.0 ps     0.0 ps     0.0 ps
Finish stage hold                   +7.4 ps    +7.2 ps    +7.0 ps    +7.0 ps    +7.3 ps    +7.6 ps
Sign-off setup at SS                -3.6 ps    -5.6 ps    met        met        met        +13.9 ps
Sign-off hold (worst corner, FF)    +5.2 ps    +5.3 ps    met        met        met        +5.0 ps
Sign-off slew pins over the limit   21 (SS)    0          6 (FF)     1 (SS)     1 (SS)     0
Sign-off verdict                    FAIL, 26   FAIL, 26   FAIL, 27   stopped    stopped    PASS, 28
=================================== ========== ========== ========== ========== ========== ==========

Run 26's second failed check was electrical, only because its pending
row no longer had anything under it; the row was removed.

Run 30's sign-off read power 47.75 mW on the workload, IR drop 0.74%,
clock skew 35.3 ps, port skew 20.3 ps and clock slew 30.6 ps at TT, with
16,314 endpoints timed. The placement stood at 49.8% of the row area.

Run 31
------

Run 30's flow was run again from an empty build folder on a new machine,
on the same commit's ingress RTL and scripts, at 4 threads. ``signoff
run --record`` gave SIGNOFF PASS with 27 checks passed and the same
figures as run 30: setup +13.9 ps, hold +5.0 ps, 47.75 mW, 16,314 timed
endpoints.

Run 32
------

The ingress was built again from its routed database of run 31 on commit
0e3eec5 (the ECO fix), at 4 threads: only the ECO and the later stages
were stale. In run 31's final netlist the project's scan trace
(``make check-scan-rxcm_top`` on top run 17) found net ``net6573`` with two
drivers, ``slew_split_10_eco_slow_56581/Y`` and
``u_stream/g_copy[2].data[59]$_DFF_P_/QN``: the ECO's slew split had taken
a net's driver among the buffer's loads, the fault that top run 17 showed
in ``u_regs``. Sign-off's structure, equivalence and gate-level checks had
passed run 31. The split now buffers only loads, and each ECO session
stops unless every loaded net has one driver
(``flow/scripts/net_drivers.tcl``); all six checks of this run passed.

==================================== ==========================
Figure                               Run 32
==================================== ==========================
Slew buffers at pin groups           14 (SS), 1 (FF), 1 (last)
Nets rerouted (SS, FF, last SS)      623, 6, 88
Router violations (SS, FF, last)     1,248 (bounded), 0, 0
Finish stage setup at SS, hold       0.0 ps, +7.3 ps
Sign-off setup at SS                 +17.6 ps
Sign-off hold (worst corner)         +0.8 ps
Sign-off verdict                     PASS, 28 passed
==================================== ==========================

Sign-off read 47.74 mW on the workload, IR drop 0.74%, clock skew 42.5 ps
and port skew 27.7 ps, with 16,314 endpoints timed; the placement stood
at 49.8% of the row area and synthesis at 12,814 cells. The run was made
without ``--record``, so ``runs/signoff.csv`` still holds run 31's
figures. Excerpt of the verdict::

    PASS  slack        36 of 36 items passed, 487 s
    PASS  gatesim      24 of 24 items passed, 1021 s
    PASS  drc          3 of 3 items passed, 1031 s
    PASS  mutants      2 of 2 items passed, 1143 s
    SIGNOFF PASS rxcm_ingress: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

Run 33
------

Run 33 ran the ECO of run 32 again from its routed database with a hold
margin of 12 ps in place of 6 (commit d5239d0), at 4 threads, so that the
input ports keep more than the few picoseconds by which the top's clock
reaches the ingress apart: run 32 read +0.8 to +3 ps at its own
``ll_`` inputs at FF, and top run 18 missed hold by 2.5 ps on
``ll_data[0]``. The FF session added 90 hold buffers and rerouted 352
nets to 0 violations; the finish stage read +12.0 ps of hold. The last
session was started after commit 4bc0ae6, so its copy of ``eco.tcl``
differs from the one that its stage key was computed with.

``signoff run --record`` gave SIGNOFF FAIL with 26 checks passed, setup
+15.1 ps and hold +3.6 ps: electrical failed on one pin,
``u_stream/g_copy[3].data[210]$_DFF_P_/D``, at 332.1 ps against the 320
ps slew limit at SS, on a net that the hold buffers' reroute moved. The
run wrote its figures to ``runs/signoff.csv``. The hold gain was 2.8 ps
for one slew miss, so the ingress keeps the 6 ps margin of run 32, which
stays its signed-off run, and run 32's databases were put back in the
default build folder.

Run 34
------

Run 34 rebuilt the ingress from synthesis on a new machine, in the
default build folder at 4 threads, with run 32's RTL and settings; the
scripts differed from run 32's only by options that the ingress does not
set (commit dd7dbd6). It read run 32's figures stage by stage: slew
buffers 14, 1 and 1, nets rerouted 623, 6 and 88, the FF and last
sessions' routes at 0 violations, and the finish stage's setup at SS
+24.9 ps at its worst port and hold +7.3 ps. Its first global route's
congestion report counted 54 overflows (the table's figure; run 32's 52
was read at another point of the stage). Its GDS was streamed by
hand with the flow's own commands (the stage's key had gone stale on a
script edit, see the run table's notes).

``signoff run --record`` (3 threads) on run 34 gave SIGNOFF PASS with 27
checks passed (frozen, antenna, rebuilt, levels, goals, faults and
record not applicable): setup +17.6 ps, hold +0.8 ps, 47.74 mW on the
workload and 16,314 endpoints timed, run 32's figures. The run wrote its
figures to ``runs/signoff.csv``.
