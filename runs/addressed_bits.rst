.. ---------------------------------------------------------------------
.. addressed_bits.rst
.. Updates read the addressed queue's bits: outlines, bank run 35,
.. ingress run 38 and top run 23
.. ---------------------------------------------------------------------

=======================================================================
Updates read the addressed queue's bits: bank run 35, ingress run 38
=======================================================================

1. Fault
========

On the RTL of commit eb2f12a three kinds of update kept a spent pick's
group clear whether or not they made a queue eligible: a resume in a
group that held a paused queue, a release of waiting entries, and an
append that did not wait to an empty queue (or to a queue that a pick on
its way had spent). The stream below, in bank 0, kept group 1's flag for
every pick of function 40:

* the posted queue of 42 (group 1) paused and empty;
* a resume update of the idle posted queue of 41 (group 1) in every
  cycle;
* messages to functions 3 (eight times), 40 and 77, repeated, one in
  every cycle that holds a PH credit, with PH 90.

The resume of 41 named group 1 in every cycle, so the pick that spent
40's only TLP kept group 1's flag while it was on its way. Group 1 then
reached stage 2 as the far group with no eligible bit while the search
held another group, and stage 2 made no pick. The header_only run of the
bench now holds this stream (1,500 messages) to one TLP a cycle, over
the stream less its first 150 and last 16 TLPs.

2. Repair
=========

An update counts as making a queue of its group eligible only by the
bits of the queue that it addresses (commit b907613):

* an append counts when its queue is not paused after the update's edge;
* a release counts when the non-posted or completion queue that it
  releases into is not paused after that edge;
* a resume counts when the resumed queue was paused, its ready bit is
  set, and no pick on its way has spent it (the pick register's and the
  held picks' spent flags against the resumed queue).

In b907613 these reads fed the alone flags in the update's cycle. The
first placement of bank run 35 on it read -546.0 ps at SS into
``u_pick/held_alone[3]``, from the pick register's class through
bank_lists' count (the late spent flag) into the resume's spent test,
and -427.2 ps from ``pause_func_q`` through the resume's read; CI's
placement read 52.8%. Commit cf33c0b registers the result
(``group_rise``, ``resume_rise``) and applies it a cycle later
(``group_risen``): to the alone flags at the next edge, and until then to
the held and pick clears and to stage 2's alone test, so an update
reaches every pick and clear in the same cycles as before, and the
resume takes the pick register's spent flag from held slot 0. Its
placement read -404.6 ps into ``group_rise[0]``, whose read of
``paused_next`` began at ``init_pass`` and crossed the pause update's
decode, and -249.3 ps into ``resume_rise``, whose read was a chain of
OR3 and AND3 gates behind a 463.8 ps fan-out of ``pause_func_q``. Commit
e001773 reads the pause bits before the update and puts the same
cycle's update in by a match against the addressed queue, and gives the
resume's read a decode and an AND-OR tree of its own. Both placements
were stopped in their placement stage.

Verilator, seed 1, ``+period_ns=0.8888``:

================================================ ============= ============
Case                                             eb2f12a       b907613,
                                                               cf33c0b and
                                                               e001773
================================================ ============= ============
header_only: 3 with 40 and 77, paused 42,        1.100 cycles  1.000 cycles
resume updates of 41                             a TLP, FAIL   a TLP
ordering: case C, header beats after a gap       1 of 38       0 of 38
all twelve runs                                  11 pass       12 pass
================================================ ============= ============

On each of the three commits, header_only, ordering, random and races
also passed with seeds 2 and 3 and random initial values.

The same stream with functions 40, 41 and 43 every tenth TLP, and with
40 and 41, without pauses or resume updates, read 1.000 cycles a TLP on
the repaired RTL in a probe build of the bench (not kept in the bench):
the alone test on the spent-masked row already clears a group whose
queues several picks on their way have spent.

3. Area and outline
===================

The flow's synthesis (``cells.txt``):

============================================ ======== =========== ===========
RTL                                          Cells    Bank area   bank_pick
============================================ ======== =========== ===========
eb2f12a (``runs/spent_clears.rst``)          59,513   8,001.8 um2 3,888.4 um2
b907613, reads of ``paused_next`` and        66,675   8,730.9 um2 4,608.0 um2
``paused & ready`` by index
trial on b907613: reads of ``paused`` with   69,727   8,899.0 um2 4,785.6 um2
the pause update matched by compare
trial on b907613: reads as AND-OR over the   68,177   8,882.0 um2 4,760.5 um2
one-hot function selects
cf33c0b, the rises registered                67,314   8,711.0 um2 4,593.0 um2
e001773, reads of ``paused`` matched against 67,967   8,728.1 um2 4,608.3 um2
the update, the resume's own decode
============================================ ======== =========== ===========

The two trials were synthesized in folders of their own and not
committed. The reads cost ``bank_pick`` 719.9 um2 on e001773.

At about 1.25 times the synthesized area after global placement (bank
run 34), the bank would have read about 56% in the outline of 380.754 x
64.26 um, outside 50% within two points, and the plan sets every outline from the
measured area at 50% (*bream-rxcm floorplan and clocks*, section 1.1).
The outlines were therefore redrawn (commit after b907613):

=========================== =================== ============================
Item                        Before              After
=========================== =================== ============================
Bank core                   380.754 x 64.26     396.9 x 66.96
Bank die                    382.914 x 66.42     399.06 x 69.12
Gaps between banks          2.316 um            2.304 um
Bank pitch                  68.736 um           71.424 um
Top die                     431.982 x 287.988   448.128 x 298.752
West and east channels      6.930, 11.772 um    7.200, 11.772 um
Ingress core                23.598 x 274.59     23.328 x 281.07
Ingress stream pin offsets  216.960, 148.224,   225.024, 153.600, 82.176,
                            79.488, 10.752      10.752
=========================== =================== ============================

Ten more rows in the bank add 2.7 um to each of the four stripes and
10.764 um to the die's height; the 3:2 die then gives the bank 16.146 um
more width with the west and east channels and the bank's origin
unchanged but for the ingress. The gap of 2.304 um keeps the bank pitch
(69.12 + 2.304 = 71.424 um) a multiple of 0.192 um. The ingress ends
2.206 um above bank 0's top stream row, 10.914 um below the core edge,
and is five sites narrower so that it stays inside 50% within two points
in its taller outline; the west channel takes the difference.

Measured utilization:

======================================= ==================================
Run                                     Utilization
======================================= ==================================
Ingress run 38, global placement        49.1%
Bank run 35, global placement           50.5% (on e001773)
CI's placement of the bank              52.8% on b907613 (FAIL), 51.8%
                                        (11,198 of 21,622 um2) on cf33c0b
                                        (3 threads), 50.0% (10,815 of
                                        21,622 um2) on e001773 (4 threads,
                                        as CI runs it)
======================================= ==================================

4. Layouts
==========

All runs are built from synthesis in the default build folder. Ingress
run 38 (4 threads) rebuilds the unchanged ingress RTL in its new outline.
Bank run 35 (8 threads) is the third start of the bank on this work's
RTL: the first two, on b907613 and cf33c0b, were stopped in their
placement stage for the paths of section 2.

Ingress run 38
--------------

Global placement 49.1%. The global route met setup (0 ps, no failing
endpoint) and hold (+9.8 ps at FF) and left 136 overflows, which the
detailed route cleared to 0 violations. The routed extraction read -33.8
ps, and the ECO's four sessions (flow.mk, ``10_eco`` and ``11_eco``) took
it to 0 violations after each reroute. ``signoff run
signoff/rxcm_ingress.toml -j 4 --record`` on that database failed only on
setup, and on its coverage item, which a kill of another job's compile
stopped (make exited with -15) and which ``--only coverage`` then
passed:

::

    FAIL  slack        35 of 36 items passed, 301 s
            fail output_setup/func/SS: -0.00128 ns (at least 0), u_stream/g_copy[0].sop$_DFF_P_/QN to bank_in_sop[0]; 1 of 1201 endpoints miss, by 0.00128 ns in all

The path ends in a BUFx2 of SLVT that drives ``bank_in_sop[0]`` over the
wire to the stream pins (133 ps), so the ECO's threshold-voltage swaps
had nothing left to swap. A fifth session (``flow/scripts/eco_ports.tcl``,
flow.mk ``12_eco``) sizes up the buffer that drives each output port on
a setup path under the ECO's margin of 25 ps, with every other cell
locked, and reroutes its nets. On ingress run 38 it sized the buffers of
``bank_in_sop[0]`` (+3.93 ps in its timing) and ``bank_in_drop[0]``
(+12.65 ps) from BUFx2 to BUFx3 and rerouted 4 nets to 0 violations;
the flow's final report then read a worst setup slack of 0 ps (no failing endpoint).

``signoff run signoff/rxcm_ingress.toml -j 4 --record`` on the database
of that session (checkout 91bc5b7 with the stage, 1,179 s):

::

    PASS  slack        36 of 36 items passed, 346 s
    PASS  gatesim      24 of 24 items passed, 990 s
    PASS  drc          3 of 3 items passed, 1061 s
    PASS  mutants      2 of 2 items passed, 1179 s
    SIGNOFF PASS rxcm_ingress: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +14.1 ps at SS (into ``bank_in_drop[0]``), hold +8.6 ps, IR 0.74%,
48.04 mW on the workload at TT, 0 routing violations; mutants 29 of 30
and 18 of 20, coverage 100% of 579 lines and 98.9% of 181 branches.
Scan shift (``make check-scan-rxcm_ingress``) passes all 4 chains of the
final netlist.

Bank run 35
-----------

Synthesis 67,967 cells, 8,728.1 um2; global placement 50.5%. The
placement stage's repair ended at -146.0 ps (-136,090 ps in all), worst
into ``u_pick/group_rise[4]``, against -243.8 ps on bank run 34; the tree
and hold stages read -147.9 ps and +9.8 ps of hold at FF. The global
route left 182 overflows; its reports fell back to placement parasitics
(EST-0005), -254.5 ps and +8.3 ps of hold (bank run 34: -422.1 ps and 157
overflows). Its detailed route reached 0 violations in 8 rounds (54,850,
12,593, 10,724, 330, 49, 16, 16, 0) and 72 minutes, with 1,035,251 um of
wire, beside CI's placement of the bank and a clean clone's ``make ci``.
The routed extraction that the ECO's first session reads gave -428.1 ps
at SS (-476,648 ps in all) and -29.6 ps of hold at SS, against -336.9 ps
on bank run 34: the global route's estimate had read better (-254.5
against -422.1 ps) and the routed result is worse, not traced. The ECO's
first session (SS) swapped the threshold voltage of 2,787 cells and
took setup to -354.4 ps (-329,310 ps in all), worst into
``u_pick/stage_near[19]``, and its reroute of 2,268 nets met DRT-1231 on
a scan enable pin (``u_store/open_map[80]``), removed that net's wires
and ended at 740 violations, as bank run 34's first session did; the
FF session read -29.0 ps of setup and -37.1 ps of hold at FF and was
rerouting 1,849 nets when this record was written. The run has not
been signed off.

5. CI
=====

``make ci CI_CORES=2`` in a clean clone of commit 5babfd8, with an empty
HOME, beside the bank's detailed route on 8 threads, passed in 48.8
minutes: the function checks of the three levels (bank 26 of 30 and 18
of 20 mutants, top 28 and 19, ingress 29 and 18), the early checks, CI's
placement of the bank and the checks that must refuse bad inputs. CI
itself runs at CI_CORES=4; that was not timed on this commit.
