.. ---------------------------------------------------------------------
.. outline_redraw.rst
.. Outlines redrawn for the pick repair: bank run 31, ingress run 36
.. ---------------------------------------------------------------------

==================================================================
Outlines redrawn for the pick repair: bank run 31, ingress run 36
==================================================================

CI's placement of the bank (``make ci-place-bank``) on the RTL of the
pick repair (commit 0f4aba1) failed the floorplan check, and with it CI:

::

    FAIL utilization: 53.4% (9748 of 18257 um2, base revision), target 50.0% within 2.0 points

The trials of ``runs/pick_spent.rst`` showed that both parts of the
repair that cost area are needed, the spent masks for the rate and the
group clear for the turn order. The plan sets every partition outline
from the measured area at 50% (floorplan and clocks chapter, section
1.1), so the bank's outline was redrawn from this area (commit 66ced50).

Outline
=======

The 3:2 die ties the bank's width to the heights: the die's width is 1.5
times its height, and the bank takes what the ingress and the channels
leave. Six more rows in the bank add 1.08 um of height to each of the
four stripes and 9.72 um of die width, of which the bank takes what keeps
the west channel at 6.930 um and the bank's origin on the 0.432 um grid.
The gaps between banks went from 2.208 to 2.316 um so that the bank
pitch (66.42 + 2.316 = 68.736 um) stays a multiple of 0.192 um.

=========================== ================= =================
Item                        Before            After
=========================== ================= =================
Bank core                   370.548 x 62.64   380.754 x 64.26
Bank die                    372.708 x 64.80   382.914 x 66.42
Bank rows                   18,257 um2        19,493 um2
Gaps between banks          2.208 um          2.316 um
Top die                     421.776 x 281.184 431.982 x 287.988
West and east channels      6.930, 11.772 um  6.930, 11.772 um
Ingress core                23.598 x 267.84   23.598 x 274.59
Ingress stream pin offsets  211.776 ... 10.752 216.960 ... 10.752
=========================== ================= =================

The ingress grew 25 rows, so that it again ends just short of the core
edge (6.63 um) and bank 0's stream rows (bank y = 4 to 56 um) stay 2 um
or more inside it.

Measured utilization:

======================================= ==================================
Run                                     Utilization
======================================= ==================================
CI placement of the bank (3 threads)    49.7% (9,698 of 19,513 um2), PASS
Bank run 31, global placement           49.3% (9,601.2 of 19,492.5 um2)
Ingress run 36, detailed placement      49.6% (2,549 of 5,139 um2), PASS
======================================= ==================================

``make ci-flow`` (3 threads) passed on it: the early checks of the
ingress and the top, the bank's placement and floorplan check, the
refusals of bad inputs and the bank's early check.

Bank run 31
===========

Run 31 was built from synthesis on commit 66ced50 (RTL of 0f4aba1), 8
threads, in the default folder. Synthesis read 60,131 cells and 7,952.2
um2 (bank_pick 30,925 cells and 3,829.0 um2).

=========================== ============ ============
Stage                       WNS ps       TNS ps
=========================== ============ ============
Placement, before repair    -188.2       -190,473.5
Placement                   -58.3        -11,584
Tree stage                  -113.4       n/a
Hold stage (SS)             -113.7       -127,820
Global route (83 overflows) -262.5       -346,863
Finish stage's extraction   -386.0       -399,437
=========================== ============ ============

Hold after the hold stage read +9.7 ps at FF and +21.9 ps at SS, and
-40.5 ps on the finish stage's extraction. The detailed route took its
violations from 38,781 after its first round and 8,387 after its second
to 0, in 82 minutes of routing at 8 threads.

At placement the worst path ran from the pick's held slot function
(``held_func``) through the window into ``stage_far`` (-58.3 ps), with
the lists' first pointers from the admit's commit (-33.0 ps) and the
deliver's slot from ``check_entry`` (-5.3 ps) next. After the tree the
lists' entry gates missed by 108.7 ps: ``commit_valid`` fans out through
a buffer tree of weak cells (a BUFx2 driving 19 loads at 117 ps of slew,
a BUFx5 driving 54) to the enables of clock gates, which the tree clocks
about 120 ps before the flops. At global route the worst path ran from
the deliver's ``advance`` to the enable of the output queue's entry gate
(-262.5 ps), and the pick's ready bits missed by 173.2 ps. The bank's
flow repairs setup at placement only (flow.mk, ``SETUP_REPAIR_rxcm_bank``
and ``GRT_SETUP_REPAIR_rxcm_bank``), so nothing mends these paths after
the tree.

On the finish stage's extraction the pick's ready bits missed by 386.0
ps: from the lists' ``tail_match`` (an SDFHx1 driving 18.7 fF at 245 ps
of slew, 153.5 ps) through the ready logic, where a BUFx6f drives 13
loads on 45.8 fF and the OA211 at the far end of that net takes 326.4
ps. The deliver (-275.8 ps), store (-233.2 ps), admit (-134.1 ps) and
lists (-115.3 ps) follow. These are wires and drives that a repair on
the routed database would size or buffer, and the bank has none (see
``signoff/pending``, bank_eco).

Ingress run 36
==============

Run 36 was built from the ingress's synthesis (unchanged RTL) in the new
outline, 4 threads. Placement met setup (+7.7 ps after repair), global
route left 6 overflows and the detailed route 0 violations. Its ECO's
third session (SS) put 11 buffers on 12 nets near the slew limit and
ended at +15.9 ps with those nets not yet extracted; the finish stage's
extraction then read -31.0 ps, and ``signoff run`` read:

::

    FAIL  slack        35 of 36 items passed, 152 s
            fail setup/func/SS: -0.033373 ns (at least 0), window_nph[6] to u_credit/cr_init_nph[6]$_SDFFE_PN0N_/D; 4 of 6958 endpoints miss, by 0.04198 ns in all
    SIGNOFF FAIL rxcm_ingress (not signed off): 26 passed; failed: slack, record

The path runs from ``window_nph[6]`` through two BUFx2 on the long wire
to the credit unit (56.8 and 86.4 ps, at 108 and 119 ps of slew), the
first added by the ECO's FF session and the second by its third session
(read from the databases of the sessions), and the other three misses
are ECRC terms (-4.4 to -1.1 ps). ``record`` failed on the areas, the wire length and the
slack that the new outline moved.

The fix is a scripted fourth ECO session (``11_eco``, flow.mk): SS, on
a fresh extraction of the ECO's database, with no slew margin, so that
it adds no buffer, and setup repaired by threshold-voltage swaps, which
keep every wire. It started from -27.4 ps (24 endpoints), swapped 17
cells, ended at +16.1 ps and listed no net to reroute. Sign-off of that
database (run 36b in the table) met setup (+22.4 ps) and hold (+0.5 ps)
but failed routing, lvs and parasitics on 46 open nets, and drc on one
M2 corner spacing (M2.S.6 and V1.S.3 at 10.68, 255.09 um):

::

    fail opens: 46 of 19711 nets open: window_nph[6] (u_credit/wire796/A on M1 at 18.171 99.225 um does not reach port window_nph[6]), ...

The 46 nets are those of the 17 swapped cells. None of them lacked a
wire in the ECO's database and all 46 did in the fourth session's
(counted on both databases): the incremental global route gives up the
wires of the nets that the repair touched, swaps in place included, and
the earlier sessions' detailed routes had mended such nets along with
the ones they listed, while a session that listed none ran no route.
The ECO now adds every signal net left without a wire to its reroute
(commit bd298e1). On the rerun the four sessions found 202, 0, 60 and 46
such nets beside the 961, 6, 53 and 0 that they listed, and the ingress
finishes from the fourth session's database.

Sign-off of the ingress (run 36c in the table), on the rerun with the
ECO's fix, 4 threads, 31 minutes, with ``--record``:

::

    PASS  slack        36 of 36 items passed, 444 s
    PASS  routing      6 of 6 items passed, 458 s
    PASS  gatesim      24 of 24 items passed, 1631 s
    PASS  drc          3 of 3 items passed, 1702 s
    PASS  mutants      2 of 2 items passed, 1886 s
    SIGNOFF PASS rxcm_ingress: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +21.7 ps and hold +8.5 ps, 2,721.8 um2 of cells and 206,700
um of wire.

Sign-off of the bank (run 31), 3 threads, 98 minutes:

::

    OPEN  electrical   7 of 13 items passed, 2522 s
    OPEN  slack        27 of 36 items passed, 2534 s
            fail setup/func/SS: -0.38603 ns (at least 0), u_lists/tail_match[15]$_DFF_P_/QN to u_pick/ready[1511]$_DFFE_PP_/D; 3710 of 23355 endpoints miss, by 399.4 ns in all
            fail hold/func/FF: -0.040462 ns (at least 0), u_admit/payload_write_data[13]$_DFF_P_/QN to u_store/g_payload[0].u_payload/u_macro/wdata_in[13]; 165 of 23355 endpoints miss, by 2.101 ns in all
    FAIL  clocks       8 of 10 items passed, 4578 s
            fail slew/func/TT: 136.67 ps (at most 60), u_deliver/current_credit[0]$_DFF_P_/CLK; 23 of 10673 pins over
    PASS  gatesim      24 of 24 items passed, 4707 s
    PASS  drc          3 of 3 items passed, 4719 s
    PASS  mutants      2 of 2 items passed, 5873 s
    SIGNOFF FAIL rxcm_bank (not signed off): 24 passed; failed: clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Slew read 144 pins over the limit at SS, the worst 707 ps at
``u_deliver/total_write_value[4]``. The mutants caught 26 of 30 and 19
of 20, with survivors 4, 13, 19, 22 and 101. Power on the workload read
161.7 mW and IR drop 1.36% on VDD and 1.15% on VSS, both estimates. The
record item compares with bank run 27's figures in the old outline, since
this run was not recorded (``signoff/pending``, rxcm_bank:record).

Top run 21
==========

Run 21 was built from synthesis on the final views of bank run 31 and
ingress run 36, 8 threads. Its floorplan drew the die at 431.982 x
287.988 um with channels of 6.930, 11.772 and 10.752 um and 19 M7 bands
of 7.643 um at a pitch of 22.736 um. Synthesis read 10,618 cells (1,456.0
um2). Placement met setup; after the tree and hold stages setup read
-51.6 ps at SS and hold -4.3 ps at FF, and the global route's repair
took setup to +3.8 ps with 3 overflows left. The detailed route reached
0 violations in 69 minutes. Its ECO's first session (SS) listed 88 nets
and found 284 more without wires after its incremental global route (111
cells swapped in place), and its reroute stood at 2,000 violations when
this record was written. The run's sign-off has not run.

ECO trial on bank run 31
========================

The ECO's SS session was run by hand on bank run 31's routed database,
in a folder of its own with 4 threads, on a fresh extraction (-386.0 ps):

::

    eco: 30 nets with pins over the slew limit, 30 buffers at their pins
    [INFO RSZ-0094] Found 3864 endpoints with setup violations.
        final |       0 |    2059 |        0 |      0 |     0 |    +0.0% | -114.188 |   -17145.9 |   -35041.4 |   3060 | u_pick/stage_near\[42\]$_DFF_P_/D
    eco: 1977 cells swapped in place, not listed
    eco: 1069 nets to reroute
    eco: 4729 more nets without wires after the incremental global route

The slew buffers and repair_design alone took the worst slack to -149.0
ps, and the swaps to -114.2 ps (the session's estimate, with its new nets
not yet extracted). The incremental global route left 4,729 nets without
wires beside the 1,069 that the session listed, so the reroute covered
about 5,800 nets. Its detailed route had not finished its first round
when the trial was stopped. The swaps
need to keep their wires, for example by making them after the
incremental route has ended, before the bank can finish from its ECO.
