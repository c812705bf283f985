.. ---------------------------------------------------------------------
.. ingress_eco.rst
.. Ingress runs 25 to 27: scan flop sizes and the ECO's margins
.. ---------------------------------------------------------------------

======================================================
Ingress runs 25 to 27: scan flop sizes and ECO margins
======================================================

Ingress run 24 missed sign-off on slew alone (30 pins at SS). Runs 25 to
27 build the ingress from the same RTL (commit 562aa2e) on 4 threads,
with the flow changes of commit 251aed8: repair may now size scan flops
(the SDFH drives are no longer excluded after synthesis), and the
ingress finishes from its ECO by default. Run 25 routed from synthesis.
Runs 26 and 27 took run 25's detailed route again and changed only the
ECO, so their placement, tree and route are run 25's.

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

Runs 26 and 27
==============

The ECO now repairs slew with a margin of 20%, and gives an input port
whose net reaches logic its buffer back; a top port on a partition pin
keeps its wire (commit 557b59c). Run 26 repaired setup to 10 ps. Its SS
session read +10.3 ps after repair, but the nets that the repair made
have no parasitics until the next extraction, and sign-off read -5.6 ps
at the same output (2 endpoints). The slew pins were gone. Run 27
repairs setup to 25 ps (commit 1a3ac56).

=================================== ============ ============ ============
Figure                              Run 25       Run 26       Run 27
=================================== ============ ============ ============
ECO slew buffers (SS session)       n/a          61           61
ECO threshold-voltage swaps (SS)    n/a          28           64
ECO setup after repair (estimate)   n/a          +10.3 ps     +16.8 ps
Nets rerouted (SS, FF)              n/a          779, 33      779, 17
Finish stage setup at SS            -0.7 ps      -4.2 ps      0.0 ps
Finish stage hold                   +7.4 ps      +7.2 ps      +7.0 ps
Sign-off setup at SS                -3.6 ps      -5.6 ps      see below
Sign-off slew pins over (SS)        21           0            see below
Sign-off verdict                    FAIL, 26     FAIL, 26     see below
=================================== ============ ============ ============

Run 26's second failed check was electrical, only because its pending
row no longer had anything under it; the row was removed.
