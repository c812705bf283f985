.. ---------------------------------------------------------------------
.. top_signoff.rst
.. Top run 12, routed on clock-tree partition views
.. ---------------------------------------------------------------------

=========================================
Top run 12: routed on clock-tree views
=========================================

Run 12 builds the top (commit 06aaffe scripts, RTL of 17e1a02) on views
written after each partition's tree: bank run 14 and ingress run 17, whose
tree and hold stages runs 18 and 19 kept. It runs on 4 threads beside the
bank's detailed route, so that the top reaches routing before the
partitions are final.

Slew limit on the design
========================

In run 11 the scan net from ``u_bank1/scan_out[2]`` to
``u_bank0/scan_in[3]`` crossed the die unbuffered, with 68.3 fF of load
and 580 ps of slew at the bank pin, and missed setup by 147.6 ps in
functional mode. The partitions' timing models carry no slew or
capacitance limit on their pins, so nothing asked repair to buffer nets
between partitions. Both top SDCs now set the cells' own limit of 320 ps
on the design. Placement then buffered 103 nets (270 buffers), and setup
after the tree was -25.1 ps at the same pin.

Link-layer nets
===============

The first attempt (run 12a) repaired FF hold on 503 endpoints with 582
buffers. Many sat on the ``ll_data`` nets, whose slack at the ingress pin
was +6.5 ps before repair, under the 10 ps margin only. The gap between
the die edge and the ingress has no rows, so the buffers went to the
channel east of the ingress, and each net crossed the ingress twice on
the horizontal layers, which the ingress blocks:

::

    M2              522545         74008           14.16%             2 /  0 / 7425
    M4              468087         75137           16.05%             2 /  1 / 6300
    M6              294189         16142            5.49%             2 /  0 / 1440
    Total          2567899        400260           15.59%             7 /  2 / 15170

All 15,170 overflows lay at x < 40 um. Run 12a was stopped in its first
detailed-route round. The floorplan now marks the 360 nets that join an
``ll_`` or ``cr_`` port straight to a partition pin as don't-touch, and run
12b repeated the top from its floorplan.

Run 12b
=======

The tree reached the partition registers at 549.0 ps at SS, with the bank
insertion at 346.5 ps and the ingress's at 211.4 ps. FF hold took 1,042
delay cells on 845 scan links and 368 buffers, and left -2.9 ps. The
global route gave 45 overflows, as in run 10. Its setup repair on
global-route parasitics ended at -108.7 ps on 39 endpoints, worst at
``u_merge/g_pair[0].u_arbiter/owner``, and the incremental route ended
with overflow, so the stage's reports fell back to placement parasitics
(-80.1 ps at ``u_ingress/scan_in[3]``).

The detailed router (4 threads) went as follows:

============ ============ ============
Round        Run 11       Run 12b
============ ============ ============
0            5,785        5,597
1            953          985
2            n/a          642
3            n/a          33
last         953 (stop)   10
============ ============ ============

It took 1 hour 52 minutes. The 10 violations left were all shorts of
``ll_valid``, routed across the ingress on M2 to M6. That net joins the
west port both to the ingress's west pin and to the quiet-window flop of
``top_regs`` in the south channel, and the plan lets a top wire travel
west to east only inside a partition or in the south channel. The ECO's
SS session read -34.0 ps of setup on extracted parasitics (24 endpoints,
TNS -267 ps, worst at ``u_merge/busy``) and -14.7 ps of hold at SS (132
endpoints); it added 2 buffers for slew and 1 for hold and rerouted 19
nets. The machine stopped during that route, so run 12 ended there and
its databases were lost.

Change after run 12
===================

The ingress now registers ``ll_valid`` once and drives the copy,
``stream_beat``, from its south-east pins to the quiet window, so that no
top net needs to cross the ingress (Top level, section 6.2). The
quiet window is 32 cycles and the extra cycle falls inside it; the bench's
model keeps 40 cycles after the last beat before it expects EMPTY.

Run 13
======

Run 13 rebuilds the top from synthesis on 4 threads, on the RTL with
``stream_beat`` (commit 2a8db92) and the clock-tree views of bank run 15
and ingress run 21. The tree reached the partition registers at 549.0 ps
at SS (bank insertion 346.5 ps, ingress 212.9 ps), and FF hold took 1,040
delay cells on 877 scan links and 317 buffers. The global route left no
overflow, against 45 in run 12b, since no top net crosses the ingress any
more. Its setup repair on global-route parasitics ended at -162.7 ps on
307 endpoints (``u_merge/g_pair[0].u_arbiter/owner``), and the stage's
reports read -25.3 ps and hold +10.0 ps. The detailed route went from
4,985 violations to 0 in 5 rounds (32.8 minutes).

On the extraction at SS, setup read -50.2 ps on 209 endpoints (TNS
-3,106 ps, ``u_returns`` taking bank returns) and hold +4.8 ps. The ECO's
SS session buffered 12 nets for slew, swapped threshold voltages (-37.6
ps on its estimate), added 1 hold buffer, locked 12,863 unchanged cells
for legalization and rerouted 21 nets, then the scan enable after
DRT-1231. That route ended after 64 rounds with 328 violations, all
metal spacing between clock nets and the supply rails on M1 and M2 in the
west channel, which the first round had already shown and no round
changed. The FF session added 3 hold buffers, rerouted 6 nets, and its
route, which checks the whole die, ended at 0. The final reports read
-31.6 ps of setup at ``u_bank0/scan_in[3]`` (a scan path, which
sign-off's functional mode holds off by case analysis) and +0.2 ps of
hold.

The top's GDS and sign-off wait for the routed ingress, which run 21 did
not reach (see the ingress record).
The session then ended, and run 13's databases were lost with the
machine before its GDS was streamed, so run 13 gave no sign-off figure.

Run 14
======

Run 14 rebuilds the top from synthesis on 4 threads, on the RTL of
commit dc19838 and the clock-tree views of bank run 16 and ingress run 23
(``make finish-top VIEW_SOURCE=cts``), while the partitions routed. The
tree reached the partition registers at 558.9 ps at SS (bank insertion
356.4 ps, ingress 212.9 ps), setup after it stood at -50.2 ps, and FF hold
took 1,130 delay cells on 912 scan links and 281 buffers. The global
route left no overflow; its setup repair ended at -191.0 ps on 323
endpoints (``u_merge/g_pair[0].u_arbiter/owner``), and its hold repair
at +7.8 ps. The detailed route went from 5,187 violations to 0 in 8
rounds (36.6 minutes).

On the extraction at SS, setup read -131.8 ps (TNS -1,636 ps) and hold
-5.6 ps. The ECO's SS session buffered 8 nets for slew, resized 2 cells
and added a hold buffer, and its reroute of 8 nets went from 333
violations to 0 in 5 rounds. The FF session added 6 hold buffers and
rerouted 12 nets from 154 violations to 0 in 5 rounds. The final
reports read -39.5 ps of setup at ``u_bank0/scan_in[3]`` (a scan path,
which the functional mode holds off by case analysis) and -5.3 ps of
hold, with both corners on one extraction.

The GDS was streamed with ``make gds-top -o build/flow/rxcm_top/final.odb``
once the partitions' GDS existed, since the top was built on clock-tree
views and make would otherwise have rebuilt it on the final ones. A later
``make views-top`` with the same option did not keep make off the top's
earlier stages: it reran the top's synthesis and stages up to detailed
placement on the partitions' final views before it was stopped in the
tree. Those stage databases and ``build/rxcm_top/synth.v`` are therefore
that rerun's, not run 14's; sign-off's equivalence check proves run 14's
final netlist equal to that synthesis netlist (6 of 6 items). The top's
abstract and its SS model were then written by running
``views_top.tcl`` by hand on run 14's final database, and its FF and TT
models come from the earlier ``make views-top`` sessions of the same
script.

Sign-off
========

The first ``signoff run signoff/rxcm_top.toml`` on run 14 also failed
structure, crossings, equivalence and RTL for entries that the
configuration lacked (the scan inserted at layout, the unread address
and data bits, the register port's and resets' crossings). With them
added, the full run (``--record``, 8 threads) failed eight checks and
passed 21, bench (16 of 16), gate-level simulation (24 of 24),
equivalence, RTL, structure, crossings, clocks, routing, coverage and
mutants among them:

============ ====================================================================
Check        Result
============ ====================================================================
slack        setup -398.2 ps at SS, ``u_merge/u_final_arbiter/owner`` to
             ``u_bank0/out_ready`` (15 of 6,630 endpoints, 2.241 ns in all);
             hold -28.4 ps at SS and -43.3 ps at FF, ``ll_data`` into the
             ingress (288 endpoints at FF); in shift, hold -83.7 ps at SS on
             ``core_rst_n`` into its synchronizer
electrical   ``scan_out[5]`` and ``scan_out[4]`` over the slew limit (605 ps
             at SS); 387 ports meet logic with no buffer between
macros       each partition's final abstract differs from the clock-tree
             abstract the top was made with, in 12 obstruction layers
sdc          the scan ports' functional delays are 0 ns against the mean
             clock arrival, where a budget above 0 is wanted
ir           17.04% on VDD (119 mV) and 14.87% on VSS (104 mV) at
             ``u_bank3``, at most 1%, fed over the 22 M7 pin shapes of each
             supply
lvs          3 shorts, on ``ll_data`` nets with VDD and on VSS, from the
             ingress's unfinished route (traced to the partitions' pins)
drc          37 violations (M5.AUX.3, M6.AUX.3, M6.S.1, V5.S.1-2-3,
             V5.W.1), all at y = 13.6 to 13.9 um
levels       the partitions' own runs failed
============ ====================================================================

Power on the workload is 694.0 mW for the whole design, and the top
itself has 10,617 cells at synthesis and 12,836 placed.

Run 15
======

Run 15 rebuilds the top from synthesis on 4 threads, on the final views
of bank run 16 and ingress run 23 (the top RTL of commit dc19838), with
four changes from run 14 (commit bbaaf5f):

- ``pdn.tcl`` cuts every top supply shape below M7 back to 0.1 um from
  each partition and stops if one is left inside. In run 14, on the
  clock-tree views, pdngen had left an M6 VSS strap 0.54 um inside
  ``u_bank3`` (y = 13.599 to 13.887 um, over the bank's own VDD strap at
  13.665 to 13.953 um) and another inside ``u_bank0``, with the M5 straps
  that reach them: the VDD-VSS shorts of its LVS and its 37 DRC markers
  at y = 13.6 um. On the final views pdngen left one shape within the
  0.1 um, which was cut.
- ``buffer_ports`` now runs at the top, so every port but the 361
  link-layer and credit ports gets a buffer; those join the ingress's
  pins at the die edge, where the top has no rows, and keep one wire.
- The functional scan ports have a budget of 100 ps (0 before), as the
  SDC check wants one above 0.
- Hold from the reset pins is timed, so that hold repair covers the
  shift-mode path from ``core_rst_n`` into its synchronizer (-83.7 ps in
  run 14).

The die stays 421.776 x 281.184 um with channels of 6.930, 11.772 and
10.752 um and 19 M7 bands of 7.464 um. The tree reached its latest sink
at 634.9 ps, with the banks' insertion at 432.8 ps and the ingress's at
278.4 ps on their final models (run 14, clock-tree models: 356.4 and
212.9 ps), and FF hold took 1,085 delay cells on 827 scan links. The
global route left no overflow, and the detailed route reached 0 in 7
rounds (5,942, 1,033, 650, 21, 9, 9, 0) and 41 minutes.

ECO
===

Run 15 went through the flow twice. In the first pass the ECO's SS
session resized 100 cells (93 threshold-voltage swaps) and swapped the
pins of 97, kept the wires of 92 cells swapped in place and rerouted 32
nets. The reroute stopped twice on DRT-1231 and stood at 1,050, 221,
1,297 and 444 violations, and was stopped. The cells whose pins had been
swapped had kept their wires, which now ended on the wrong pins. The ECO
now compares each cell's pin-to-net connections as well and runs without
pin swaps (commit dea5880), and repairs slew in both sessions (commit
8d64cad). The second pass ran from global placement, since the port
buffering script had meanwhile lost a second pass that buffered nothing,
and its tree and hold figures repeated the first pass's, while its
detailed route began at 5,942 violations against the first pass's 5,816.
The figures above are the second pass's. Its ECO's SS session
resized 111 cells
(18 upsized, 93 swapped), added 4 slew and 2 hold buffers, and removed
the wires of 703 nets; the reroute stood at 1,610, 306 and 1,898 after
three rounds and was stopped as well. The cause of that count is not
traced. The top therefore finishes from its detailed route, as the
partitions do.

On the extraction at SS the routed top read -371.0 ps of setup at
``u_bank0/out_ready`` (the bank's own ``out_ready`` path in its run-16
model), -36.0 ps at ``u_merge``'s pair gate enable and -5.9 ps at
``scan_out[2]``, with TNS -1,534 ps, and -9.6 ps of hold.

Sign-off
========

``signoff run signoff/rxcm_top.toml --record`` (8 threads, 46 minutes)
passed 21 checks, DRC among them (deck on 250 of 1,247 windows, 0
violations against run 14's 37), and macros and SDC failed only on their
rows in ``signoff/pending``, under which nothing failed any more (the
rows are now removed). The checks still open are listed below.

============ ====================================================================
Check        Result
============ ====================================================================
slack        setup -371.0 ps at SS, ``u_merge/u_final_arbiter/owner`` to
             ``u_bank0/out_ready`` (13 of 6,630 endpoints, 1.559 ns in all);
             hold -4.7 ps at SS on ``core_rst_n`` into its synchronizer, in
             both modes (run 14: -83.7 ps in shift); the ``ll_data`` hold
             misses into the ingress of run 14 are gone
electrical   12 pins over the slew limit at SS (worst 375 ps at
             ``u_regs/_5175_/B``); the port buffer item fails the 361
             link-layer and credit ports that join the ingress at the die
             edge (run 14: 387 ports)
ir           17.04% on VDD (119 mV) and 14.87% on VSS at ``u_bank3``, as in
             run 14
lvs          2 shorts, VDD with ``ll_data[145]``, ``[146]`` and ``[150]``,
             and ``ll_data[148]`` with ``ll_data[56]``, from ingress run 23's
             unfinished route; run 14's VSS short is gone
levels       the partitions' own runs are not signed off
============ ====================================================================

The port buffer item reads a partition's Liberty cell as logic, so it
cannot see the buffer that the ingress puts behind each of those pins.
``make targets-ports`` follows each such port into the ingress's netlist
and found a buffer or inverter alone on all 361 pins' nets; the item is
kept open as a fault of the command (``signoff/pending``). The IR drop did
not move with the shorts removed, so it comes from the top's own grid, one
M7 pair in each gap between the kept bands, which is not yet sized for
the banks' current. Power on the workload was 694.3 mW, clock skew 48.2
ps and port skew 28.6 ps at SS.

Run 16
======

Run 16 builds the top from synthesis on 6 threads, in a flow folder of
its own, so that it could start while the bank was still routing. Up to
its detailed route it read the bank's views from bank run 19's tree
stage (7_cts_setup.odb, one corner a session) and the ingress's final
views of ingress run 25. A partition's pins and its abstract's
obstructions are fixed from its placement on (every layer from M1 to M6
is occupied, so the abstract blocks all of them at either stage), so the
top's layout is the same on either set of views; its repair and tree
balance are not. From the ECO on it reads the partitions' final views.

Synthesis gave 10,617 cells and the top's rows stood at 21.8%. The tree
balanced the partition pins to the models' insertion (bank 391.7 ps,
ingress 253.3 ps) against a latest sink of 593.5 ps, with 161 delay
cells. After the tree setup stood at -260.4 ps, on a scan link between
banks in functional mode: ``u_bank1/scan_out[2]`` to
``u_bank0/scan_in[3]``, where the bank model's clock to ``scan_out[2]``
is 969 ps. The bank's own constraints give each scan port 300 ps outside
of the bank, so two banks' halves of such a link can together take
more than the period. The global route ended with no overflow at -260.7
ps, and the detailed route reached 0 violations in 8 rounds (5,727,
1,170, 692, 18, 4, 2, 2, 0).

Top run 15's record above took its IR drop for the top grid's own. The
own check ``scripts/top_ir.tcl`` (``make targets-ir``) showed that the
figure comes from sign-off's model of a hardened partition, which draws
the partition's whole power at one node on each supply pin shape: with
the pins left whole it reads 17.025% on VDD and 14.852% on VSS on top run
15, as sign-off does, and with the power drawn along the pins 0.695% and
0.738%.

With the partitions' final views (bank run 19, ingress run 30) the ECO
read -196.0 ps of setup at SS on its first extraction (TNS -59,194 ps)
and -13.5 ps of hold at FF before its FF session. Its three sessions
converged, unlike run 15's ECO:

=============== ============== ============== ============= ======================================
Session         Slew groups    Swaps in place Nets rerouted Detailed route rounds
=============== ============== ============== ============= ======================================
SS              3              78             1,775         2,669, 517, 376, 13, 9, 9, 0
FF              1              0              33            406, 241, 231, 8, 0
Last SS         0              18             1,290         1,757, 369, 237, 0
=============== ============== ============== ============= ======================================

The finish stage's extraction read -157.6 ps of setup at SS (TNS
-1,042.6 ps) and +7.4 ps of hold. The worst paths all end or start in a
bank model: ``u_merge``'s pair owner into ``u_bank2/out_ready``
(-157.6 ps), a bank's output into ``u_merge/busy`` (-85.1 ps) and a
bank's ``scan_out[5]`` to the top's port (-63.0 ps). The GDS was
streamed by hand with the partitions' final layouts, as the flow folder
is not the default one.

Run 16's ``signoff run`` was started on this database and stopped with
its machine before it ended, so run 16 has no sign-off verdict. The
next top run is built on new partition runs.

Run 17
------

Run 17 was built in a flow folder of its own on the clock tree views of
bank run 20 and the final views of ingress run 31 (10,617 cells at
synthesis; global route 0 overflows; detailed route 0 violations in 7
rounds), then its ECO and finish ran on the partitions' final views,
and the results were copied to the default folders. The ECO's SS
session rerouted 1,742 nets and ended at 336 violations, the FF session
had nothing to repair, and the last SS session rerouted 1,315 nets to 0.
The finish stage read -11.2 ps of setup (TNS -18.6 ps) and -1.8 ps of
hold.

``signoff run --record`` (12 threads) gave SIGNOFF FAIL with 18 checks
passed:

- slack: setup -29.4 ps at SS, ``app_ready`` to ``u_merge``'s skid gate
  enable (4 of 6,630 endpoints); hold -0.5 ps at FF from ``ll_data[100]``
  into the ingress (8 endpoints).
- electrical: 3 slew pins at SS, the worst 322.3 ps; port buffers on the
  361 ingress ports (the tool row).
- structure, equiv, rtl and gatesim: the ECO's slew split in ``u_regs``
  left two buffers with undriven inputs and two nets with two drivers
  (``u_regs.net4053``, ``net4076``), so three registers' next states
  differ (``profile_func[0]``, ``profile_index[1]``, ``result_data[0]``)
  and five gate-level tests fail on register reads and credit returns.
  This is a fault of the ECO script's pin-group slew buffer, not traced
  further yet.
- macros: the bank's LEF differs in 12 obstruction layers (the threshold
  voltage layers and others) from the clock-tree-stage abstract that the
  top was placed with.
- lvs: one short, ``clk_east_6_net`` with ``merge_busy`` and two nets.
- drc: one bend on M5 and one on M6 in the top's own wires.
- ir: 17.26% on VDD and 15.06% on VSS at ``u_bank3``, the tool row.
- levels: the bank is not signed off.

The clock check passed, as did bench, coverage, mutants, power,
crossings, routing and the rest. The project's own checks on run 17:
utilization (bank 51.9%, ingress 49.7%), channels (11.772 um), M7 bands
(2,206 of 6,590 tracks, 33.5%), SLVT (design 18.2%) and ports (361 of
361) passed; the chain check failed at the top (chains 4, 5 and 6 hold
no top flop), and the clock and flat timing scripts ended with errors
that were not read, so they give no figure for this run.

Run 18
------

Run 18 was built in a flow folder of its own from synthesis on the final
views of bank run 20 and ingress run 32, on commit fc41cef: the skid
entry's gate no longer takes ``app_ready``, the reset inputs' bound was
meant to count from the pin, and the ECO's slew split buffers only loads
(10,618 cells at synthesis). The detailed route reached 0 violations in
7 rounds. The ECO's SS session rerouted 1,605 nets to 0 violations, the
FF session 657 nets to 0, and the last SS session's 17 nets stood at 138
violations (spacing and shorts among ``u_regs``' clock and signal nets
in the south channel, x = 88 to 205 um) through its 64 rounds. The
finish stage read 0.0 ps of setup and -0.1 ps of hold.

``signoff run --record`` (3 threads, in a worktree of that commit with
run 18's files) was stopped after 25 checks, before drc and mutants
ended, to give the cores to run 19; its verdict was not reached:

- structure, equiv, rtl, gatesim, macros and lvs failed only because
  their rows in ``signoff/pending`` had nothing under them any more: the
  ECO fault is gone, the final views' LEF matches, and the short of run
  17 is gone. The rows were removed.
- slack: setup -5.2 ps at SS, ``core_rst_n`` into the first synchronizer
  stage (3 endpoints). The SDC's hold entry had replaced the late one,
  so the bound still counted from the mean clock arrival; ``-add_delay``
  fixes it (commit 7689aa0). Hold -2.5 ps at FF from ``ll_data[0]`` into
  the ingress (18 endpoints). The two clock gate enables and
  ``pause_func`` into the banks met setup.
- electrical: one slew pin, ``wire1716/A`` at 408.3 ps at SS; port
  buffers on the 361 ingress ports (the tool row, tried again).
- ir: 1.067% on VDD at ``clkbuf_4_7__f_clk_west_4_net`` (33.8, 27.5
  um), against 1%. The item no longer read the 17% at ``u_bank3`` of
  runs 15 and 17; the reason is not traced.

Clocks, crossings, routing, power, bench, coverage and the other checks
that ended passed.

Run 19
------

Run 19 took run 18's routed database into a folder of its own and ran
the ECO and the finish again, on the final views of bank run 20 and
ingress run 33 (whose abstract is the same as run 32's), with the ECO of
commit 4bc0ae6: a later session whose route ends with violations
removes the wires of the nets that they name and routes again, at most
twice. The SS session rerouted 1,605 nets to 0 violations and the FF
session 657 nets to 0, as in run 18. The last session's 17 nets again
stood at 138 violations through 64 rounds; the two further routes, each
after removing the wires of the 87 nets named, came back to the same
138. The finish stage read 0.0 ps of setup and +0.1 ps of hold. The run
was not signed off: ingress run 33 failed its own sign-off and was not
kept, and the session had no time left for the top's sign-off. The
cause of the 138 violations is not traced.

Run 20
------

Run 20 is a trial of the top's changes since run 18, in a flow folder of
its own at 6 threads on a new machine, on bank run 23 and ingress run 34
(commit a4c07ed's scripts): the reset input's bound from the clock edge
(commit 7689aa0), the M7 bands shifted 3.793 um east with one more
VDD/VSS pair over the west channel (``pdn_top.tcl``), and an ECO that
keeps 10 ps of hold margin and reroutes only the nets whose pins changed
(commit dd7dbd6). So that it could start while the bank was still
routing, its synthesis, placement, tree, global and detailed route read
the bank's views written from its tree stage (7_cts.odb, one corner a
session), and from the ECO on the bank's final views. The two abstracts
have the same pins; their obstructions differ in height (y = 0.031 to
64.625 um in the final abstract, 1.057 to 63.743 um in the tree stage's),
so the top was routed against the narrower obstructions, and only its
sign-off's drc judges the edge. The tree therefore balanced
the partition pins to the tree-stage models' insertion (bank 449.6 ps,
ingress 266.4 ps, latest sink 651.9 ps), not to the routed bank's.

The pair stands at x = 30.39 to 32.12 um over the west channel, with 52
cuts from M6 on each net between x = 27 and 37 um (3_pdn.odb). The
global route ended with no overflow (M7 at 3.9% of its resources), and
the detailed route reached 0 violations in 7 rounds (5,752, 1,228, 832,
51, 11, 11, 0).

The ECO's SS session read -225.2 ps of setup (TNS -79,829 ps) and -3.6
ps of hold on its first extraction with the bank's final views. It put
one slew buffer in, swapped 78 cells in place, and 56 cells that kept
their place gave up only the wires of their changed pins: 59 nets were
rerouted, against 1,605 in run 18's SS session. Its route stood at
1,157, 256, 232, 5 and 0 violations in its rounds. The FF session read
-14.3 ps of hold before its repair, gave 30 cells new pins and rerouted
81 nets (297, 180, 179, 1, 0 violations), and the last SS session, which
read -214.9 ps of setup (scan paths included, since the ECO times
scan_en free) and -3.8 ps of hold, rerouted 30 nets (737, 145, 135, 0).
Every session's route thus ended at 0 violations: the 138 that runs 18
and 19 kept through 64 rounds are gone with the reroute by changed pins.
The ECO and the finish ran from the checkout while it moved from commit
b40c62b to f2154b1; the ECO changes in between add options that only the
bank sets. The final database was streamed with the partitions' final
GDS by hand, with the commands of ``flow.mk``'s stream step.

Sign-off ran in full (``signoff run --record``) on commit b40c62b's
configuration, with bank run 23's and ingress run 34's final views and
GDS:

::

    FAIL  electrical   12 of 14 items passed
          fail pending/slew*: nothing fails under the pending row
          fail port_buffers: 361 ports meet logic with no buffer or pad
    FAIL  macros       10 of 11 items passed
          fail lef/rxcm_bank: 12 differences from the LEF that the layout
          was made with: the obstructions on LVTN, LVTP, RVTN, RVTP, SLVTN
          and 7 more
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 65.704 ps (at most 60),
          u_fanout/pause_valid[2]$_SDFF_PN0_/CLK; 11 of 2386 pins over
    OPEN  slack        23 of 30 items passed
          fail setup/func/SS: -0.016741 ns, app_ready to
          u_merge/u_output_gate/u_icg/ENA; 1 of 6630 endpoints miss
          fail hold/func/SS: -0.002131 ns, ll_digest[8] to u_ingress
          fail hold/func/TT: -0.014432 ns; 245 of 6628 endpoints miss
          fail hold/func/FF: -0.022532 ns, ll_data[0] to u_ingress;
          298 of 6628 endpoints miss
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 17.261 % (at most 1), 121 mV at u_bank3
          fail drop/VSS: 15.058 % (at most 1), 105 mV at u_bank3
    FAIL  lvs          6 of 7 items passed
          fail shorts: 1 shorts: cpl_space_headers[30] to limit_data[0]
          to limit_data[3] to merge_busy

The hold misses at the ingress's link-layer inputs are what the early
start costs: the tree balanced the ingress's pins to its tree-stage
model (266.4 ps of insertion), and ingress run 34's final netlist reads
a mean register insertion of 275.3 ps at SS (``make targets-clocks`` on
bank run 23, ingress run 34 and top run 20), so its flops capture later
than the top allowed for. Top run 18, balanced to final views, read -2.5
ps there. The macro item's differences come from the same early start,
and so does the short: the tree-stage abstract obstructs M1 to M6 from
1.057 um above the bank's lower edge to 1.057 um below its upper edge
(the final one from 0.031 um), and the top's ``merge_busy`` runs on M2 at
y = 13.383 um from x = 333.0 to 408.5 um, 0.327 um inside ``u_bank3``,
whose outline starts at y = 13.056 um. A top started early needs an
abstract that obstructs the whole outline.

The IR item puts each bank's 162 mW on one node at the bank's centre,
and all four read 0.5792 V. In the same solution no top cell drops more
than 0.867% on VDD (a clock buffer of the west channel at (33.9, 79.9)
um) or 0.858% on VSS, where top run 18 read 1.067% at a west clock
buffer: the M7 pair over the west channel brings the top's own cells
under their 1%. The pending row of the item is a ``tool:`` row again.

The run ended SIGNOFF FAIL with 21 checks passed (gatesim 24 of 24,
mutants 2 of 2, power 702.5 mW on the workload, routing, equiv, rtl and
bench among them); failed: macros, lvs, clocks, electrical; open: ir,
drc, slack, levels. The drc deck, on 250 of the die's 1,247 windows,
found the same two bends as run 17 (M5 at (407.80, 12.96), M6 at
(34.89, 213.98)). The own checks on bank run 23, ingress run 34 and top
run 20 are in the README's table: channels, bands, SLVT, port buffers
and the top's scan shift (8 chains) pass; skew into the banks fails at
81.5 to 96.6 ps on the pause paths, and flat timing reads -296.4 ps of
setup inside the bank.
