.. ---------------------------------------------------------------------
.. bank_signoff.rst
.. Bank run 15, routed, and its first sign-off run
.. ---------------------------------------------------------------------

======================================
Bank run 15: route and first sign-off
======================================

Run 15 repeats bank run 14 from synthesis on 8 threads, on the RTL of
commit 17e1a02 and the scripts of commit ebfdec8. Every figure up to the
detailed route matched run 14's: setup after the tree -106.2 ps, FF hold
with 955 delay cells on 668 scan links and 1,364 buffers, 1,690
global-route overflows, 738 slew buffers, -159.3 ps on placement
parasitics at the global route, and the detailed route's rounds
(58,315, 15,244, 13,080, 1,169, 246, 54, 11, 11, 0), which took 48.7
minutes.

Extraction
==========

On the routed bank's extraction at SS, setup fell to -507.4 ps (TNS
-827,749 ps) and hold to -81.3 ps. The worst paths run on long routed
nets that the global route had not foreseen, with weak drivers:

::

     2   36.1  479.0  196.5  750.7 ^ u_deliver/out_data[86]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    1.7   94.3  202.8  953.5 v u_deliver/_3387_/Y (INVx2_ASAP7_75t_R)
     1   25.3   32.0  203.0 1215.2 v wire26412/Y (BUFx16f_ASAP7_75t_R)
     1    1.8   18.8  125.4 1340.5 v wire1003/Y (BUFx16f_ASAP7_75t_R)

1,047 pins are over the 320 ps slew limit at SS, the worst at 971 ps in
``u_deliver``. The clock nets took detours as well: a balancing buffer on
the output register's gated branch adds 79 ps at FF, and 752 FF hold
paths miss, the worst by 111.2 ps from ``skid_data`` to ``out_data`` scan
inputs.

ECO
===

The ECO's SS session inserted 155 buffers on 259 nets over the slew
limit, resized 4,139 cells (4,073 of them threshold-voltage swaps), which
took setup only to -385.8 ps on its estimate, and inserted 228 hold
buffers (hold +6.0 ps). It then removed the wires of 9,878 nets, those of the
swapped cells among them, and after DRT-1231 on a flop's scan enable pin
the wires of the scan enable too. The reroute stood at 144,130 violations
after its first round and was stopped. The bank's final database now
comes from its detailed route (``FINISH_INPUT_rxcm_bank``), so run 15 is
signed off without any repair after routing.

Sign-off
========

``signoff run signoff/rxcm_bank.toml`` (8 threads, 16 minutes) failed
six checks and passed 21:

============ ====================================================================
Check        Result
============ ====================================================================
slack        setup -500.2 ps at SS (5,070 of 22,640 endpoints), output setup
             -500.2 ps (246 of 321 outputs), hold -81.3 ps at SS, -111.2 ps
             at FF (752 endpoints)
electrical   slew 1,047 pins over at SS, capacitance 2 pins over
clocks       port skew 136.6 ps (at most 44.4 ps), clock slew 156.8 ps at TT
             on 17 pins (at most 60)
equiv, rtl   next states of ``u_pick.paused[1166]``,
             ``u_pick.stage_eligible[14]`` and ``u_pick.stage_fresh[14]``
             differ from the synthesized netlist and the RTL
gatesim      every run fails from the all-ones start at cycle 3 (link
             partner holds 4,350 PD credits, above the 4,095 advertised),
             on the synthesized and the final netlist
============ ====================================================================

The equivalence failure is a fault of the scan restitch after the tree.
Its walk back from ``scan_out[3]`` through buffers stopped at
``load_slew22339``, a buffer that repair had also hung ``u_pick`` logic
on, and reconnected its input to the chain's new last flop. The netlists
of every stage up to the detailed placement prove equal to synthesis on
these three registers, and those from the tree on differ; putting that
one pin back restores equivalence. The restitch now walks back only
through a buffer whose net has no other load (a later commit), and the
bank must run again from its tree.

The gate-level failure from the all-ones start was the bench's. The
reset reaches the credit flops three edges after the pin, and the bench
took the simulator's initial low value of ``cr_ready`` in cycle 1 as the
sign that it had. The RTL bench failed the same way from that start.
With the sign counted only after ``core_rst_n`` is released (commit
b1356a6), ``signoff run --only bench,gatesim`` passed 24 of 24 runs on
the same netlists.

DRC (the deck on 54 of 266 windows), LVS, routing, placement, grid, IR
drop (1.34%, 9.39 mV at SS), power (160.2 mW on the workload), the bench,
coverage and mutants passed. The figures were written to
``runs/signoff.csv`` with ``--record``.

Run 16
======

Run 16 rebuilds the bank from synthesis on 8 threads, on the RTL in which
``out_ready`` selects the output registers' load instead of enabling
their clock gate (commit dc19838), with the scan restitch that walks back
only through single-load buffers (commit c14789a) and the ECO that keeps
the wires of cells swapped in place (commit a2b6f66).

Synthesis gave 55,053 cells, and placement 49.8% of the row area. After
the tree, setup stood at -241.7 ps (run 15: -106.2 ps), at
``u_pick/ready[1131]`` from ``u_admit/append_func[4]`` through
``u_lists``, with ``u_lists`` at -202.7 ps and ``u_deliver`` at -138.1
ps. FF hold took 934 delay cells on 652 scan links and 1,581 buffers. The
global route left 319 overflows (run 15: 1,690), 144 on M4, 91 on M2 and
76 on M6, and buffered 240 nets for slew; its reports, on placement
parasitics after the overflow, read -226.6 ps at ``u_deliver/out_data[78]``.
The detailed route took 34.0 minutes to 0 violations (48,859, 9,356,
7,684, 256, 5, 5, 0).

On the extraction at SS setup fell to -608.3 ps (TNS -835,459 ps) and
hold to -51.3 ps. The worst path runs from ``out_ready``, now the output
registers' load select, through routed wires of 131 and 114 ps to
``out_data[78]``.

ECO
===

The ECO's SS session buffered 159 nets for slew (66 buffers), resized
4,228 cells, 4,182 of them threshold-voltage swaps (setup -561.1 ps on
its estimate), and added 104 hold buffers. 4,150 cells were swapped in
place and kept their wires, and 592 nets lost theirs. The route stood at
53,443 violations 60% into its first round when it stopped on DRT-1231 at
``u_pick/paused[5]``'s scan enable pin; with the scan enable's wires
removed as well it stood at 70,567, 34,397 and 32,921 violations in its
first three rounds, and was stopped. The bank again finishes from its
detailed route (``FINISH_INPUT_rxcm_bank``).

Sign-off
========

``signoff run signoff/rxcm_bank.toml --record`` (8 threads, 18 minutes)
failed four checks and passed 23, equivalence, RTL, gate-level
simulation, routing, DRC and LVS among them:

============ ====================================================================
Check        Result
============ ====================================================================
slack        setup -646.3 ps at SS, ``out_ready`` to ``u_deliver/out_data[78]``
             (4,716 of 22,640 endpoints); output setup -234.9 ps at
             ``out_data[124]``; hold -51.3 ps at SS (41 endpoints) and
             -114.4 ps at FF (714 endpoints), ``u_admit/payload_write_data``
             to the memory's ``wdata_in``
clocks       port skew 71.7 ps at SS (at most 44.4 ps, 32 of 2,166 port
             registers, ``u_deliver/out_func[8]``); clock slew 214.2 ps at
             TT on 12 pins (at most 60)
electrical   slew over the limit on 633 pins at SS, the worst 684 ps in
             ``u_deliver``
ir           2.28% on VDD (15.9 mV) and 3.22% on VSS (22.6 mV), at most 2%,
             both at ``clkbuf_leaf_101_core_clk`` (185.0, 35.9 um)
============ ====================================================================

Power on the workload is 159.9 mW, and the placed cells fill 61.2% of the
core on sign-off's count (placed cells, tree and fill included).

The equivalence and RTL checks that failed in run 15 pass, so the scan
restitch no longer changes the logic. Moving ``out_ready`` from the
clock gate's enable to the load select did not shorten its path: the
select was synthesized ahead of the readout data's long wires, and the
path from ``out_ready`` now misses by 646.3 ps, against 397.7 ps for the
clock gate's enable in run 15. The change stays, since the enable path
of a clock gate cannot be repaired after the tree, while this one can be
by placing the output registers and the select at the readout; it is
listed as open.

========================================
Bank run 16c: tree out of the memory row
========================================

Run 16c rebuilds the clock tree on run 16's placement, with the scripts
of commit 073a9e0, and takes it through hold repair and the global route
on 4 threads. Its clock figures are read on the global route's
parasitics, which at run 16 matched sign-off's clock check closely (12
register clock pins over 60 ps at TT against sign-off's 12).

Cause
=====

On the tree stage's estimate run 16's registers spread only from 378.7
to 423.9 ps at SS, and their clock slew stayed under 41 ps. At the
global route they spread from 400.1 to 568.3 ps and the slew reached
311 ps. The stages that grew most, from a buffer's input to its last
sink, were clock nets that ran east to west inside the memory row, where
the memories block M1 to M4:

::

    clkbuf_1_0__f_u_lists/g_entry[9].link_clk  (164,15)  4 sinks  20.7 -> 121.0 ps  slew 18 -> 311 ps
    wire23505                                  (256,16)  3 sinks  32.9 -> 104.0 ps  slew 43 -> 246 ps
    wire23501                                  (221,20)  8 sinks  30.4 -> 100.8 ps  slew 44 -> 245 ps

The first drives flops in the gap west of the payload and header pair
from the gap east of it, 32.5 um apart, and the global route took it
round the memories on M2 and M3. The builder had left 228 tree buffers
inside the row, and moved those it pushed out to the row's north edge,
so that the first row above the memories held 40 clock buffers, 30 of
them BUFx12 or stronger. That row is where sign-off found the IR drop
of run 16.

Fix
===

The tree is built with the row and 2.16 um above it blocked, buffers
left in the row are moved north of it, and 63 clock nets whose sinks
lay in more than one gap got a copy of their driver for each further
gap (*bream-rxcm floorplan and clocks*, section 6.1). A trial that also
raised the clock wire estimate to 30 ohm/um and 0.23 fF/um, about what
the routed clock nets averaged, left 283 port registers off the mean by more
than 44.4 ps and hold at -11.6 ps at the global route, and was dropped.

Results
=======

The figures before and after are listed below. Arrivals and slew at the
tree stage are on its placement estimate, and at the global route on
the global route's parasitics. Setup and hold are the stages' own
reports.

================================= ======================= =======================
Figure                            Run 16                  Run 16c
================================= ======================= =======================
Registers at SS, tree             378.7 to 423.9 ps       375.4 to 454.9 ps
Registers at FF, tree             246.1 to 280.2 ps       243.8 to 298.6 ps
Port registers at SS, tree        384.7 to 411.9 ps       385.2 to 413.4 ps
Registers at SS, global route     400.1 to 568.3 ps       395.0 to 531.0 ps
Registers at FF, global route     253.9 to 411.5 ps       254.7 to 377.6 ps
Port registers at SS, mean        465.1 ps                448.9 ps
Port registers over 44.4 ps, SS   286 of 2,166            41 of 2,166
Port registers over 44.4 ps, FF   286 of 2,166            19 of 2,166
Clock slew at TT, global route    308.9 ps, 12 pins > 60  70.5 ps, 8 pins > 60
Setup after the tree              -241.7 ps, -533,674 ps  -260.8 ps, -573,174 ps
Setup at the global route         -226.6 ps, -387,574 ps  -214.4 ps, -376,501 ps
Hold at FF after repair           +8.2 ps                 +8.0 ps
Clock buffers                     2,651                   2,837
Global-route overflow             319                     292
================================= ======================= =======================

The port registers still off the mean are the input beat registers of
``u_admit``, 44 to 50 ps early, and four flops on two leaves of the
register tree, 55 to 77 ps late. The slew over 60 ps at TT is on seven
flops behind the current gate of ``u_deliver`` and one of
``u_lists/g_entry[58]``, at 60.2 to 70.5 ps. Routed trunk nets of the
tree, which may use only M4 to M6, still carried 20 to 40% more wire
capacitance than their estimate (median by length), and the registers'
insertion delay at the global route is 438.0 ps at SS and 290.3 ps at
FF (run 16: 454.4 and 304.9). The ingress's tree is unchanged by the
new script. Not checked: the detailed route, extraction and sign-off of
run 16c, and so its IR drop.

Run 18
======

Run 18 builds the bank from synthesis on 8 threads with the RTL of run
17 (output queue, tail matches a stage early, rows from the last-read
link; commit 804e466) and the clock tree of run 16c (memory row kept out,
clock nets split at its gaps; commit 073a9e0), in a build folder of its
own, so that the top's sign-off kept reading bank run 16's views. The
ECO is not part of it (``FINISH_INPUT_rxcm_bank`` stays at the detailed
route).

Synthesis gave 56,842 cells (run 16: 55,053) and placement 51.2% of the
row area (49.7%), within the 2-point band of the plan's 50%. The tree
stage moved 83 buffers and 3 wire buffers out of the memory row and split
47 clock nets at it. FF hold took 999 delay cells on 710 scan links and
1,108 buffers, and hold then stood at +8.8 ps at FF.

================================= ============ ============
Figure                            Run 16       Run 18
================================= ============ ============
Setup after the tree (WNS)        -241.7 ps    -94.4 ps
Setup after the tree (TNS)        -533,674 ps  -179,191 ps
Setup at the global route (WNS)   -226.6 ps    -159.9 ps
Setup at the global route (TNS)   -387,574 ps  -213,889 ps
Global-route overflows            319          1,049
Detailed route, rounds 0 to 3     48,859,      55,467,
                                  9,356,       13,628,
                                  7,684, 256   12,752, 2,062
================================= ============ ============

The worst paths after the global route, on placement parasitics, are the
output ports (-159.9 ps at ``out_data[150]``, the output queue's select
fanning out to 276 multiplexers before 180 ps of wire to the east edge),
``u_pick`` (-108.8 ps into the pause bits from the ``pause_func``
decoder) and ``u_deliver`` (-60.4 ps at ``take_word``). The overflows lie
on M4 (500), M2 (338) and M6 (190). The detailed route reached 0 violations
in 31 rounds (55,467, 13,628, 12,752, 2,062, 901, ... 8, 4, 2 for nine
rounds, 0) and the finish stage extracted it. On that extraction at SS
setup stood at -326.0 ps (TNS -753,266 ps; run 16: -608.3 ps and
-835,459 ps), with ``u_pick`` at -326.0 ps (``function_last``), the
output ports at -316.0 ps, ``u_deliver`` at -280.1 ps (``take_word``),
``u_lists`` at -220.0 ps (a link gate enable) and ``u_store`` at -150.1
ps (a payload read address), and hold at -42.2 ps. The gap between the
global route's estimate and the extraction (-159.9 against -326.0 ps)
stays large. Sign-off was not run on run 18.

Run 19
======

Run 19 rebuilds the bank from synthesis on 8 threads, in the default
build folder, with the output queue's port register (commit 251aed8) and
three flow changes aimed at the gap between estimate and extraction that
run 18 showed:

- On run 18's routed database the placement estimate read -169.6 ps of
  setup and the extraction -309.8 ps. Extracted wire capacitance was 1.31
  times the estimate's on 561 sampled nets (1.32 on those over 3 fF).
  With the platform's wire resistance and capacitance both scaled by 1.3
  (``rc_scale``), the estimate read -302.8 ps on the same database.
- Repair may size scan flops: an SDFHx1 driving 29 fF lost 197 ps on run
  18's worst path, and synthesis's exclusion of every SDF cell had kept
  its bigger drives out of repair as well.
- Placement repair takes a quarter of the failing endpoints (run 18: a
  tenth).

Synthesis gave 56,842 cells, as in run 18. Global placement's electrical
repair, on the scaled estimate, inserted 3,394 buffers and resized 695
cells (run 18: 2,601 and 327), and placement stood at 53.0% of the row
area (run 18: 51.2%), over the plan's band of 50% within 2 points.
Placement repair took 40 minutes for 5,000 moves on 990 endpoints and
went from -461.7 ps to -69.8 ps (TNS -822,525 to -154,502 ps).

The tree stage moved 93 buffers out of the memory row and split 54 clock
nets at it. After the tree setup stood at -199.4 ps (TNS -299,910 ps),
the worst path running from ``out_ready`` to the skid entry's clock gate
enable. That gate's clock arrives 224 ps after the edge, against a mean
of 435 ps at the port registers from which the port budget counts, so
the gate loses that from its 450 ps budget. A first hold stage repaired
setup at SS alone, capped at 2,000 moves; it made 20 moves a minute and
stayed at -129.8 ps on the port entry's gate, and was stopped after 240.
The hold stage then ran without setup repair, as in run 18: 1,026 delay
cells on 712 scan links and 1,281 buffers at FF, hold +8.7 ps at FF, and
setup -222.2 ps at SS (TNS -332,500 ps).

The global route took 29 minutes and ended with 1,725 overflows (M6
708, M4 702, M2 287; run 18: 1,049), at 62% of the resources used.
Electrical repair after it inserted 742 buffers on 512 nets, and on
global-route parasitics setup stood at -255.6 ps (TNS -424,541 ps). The
worst paths are the ``pause_func`` decoder into ``u_pick``'s pause bits
(-255.6 ps), the output ports (-244.4 ps at ``out_data[203]``) and
``out_ready`` to the skid entry's clock gate (-226.2 ps). The port
register of ``out_data[203]`` stands far from the east edge: seven wire
buffers and 570 ps of wire lie between its output and the pin, because
placement keeps the port entry beside the payload memories that feed it.

The detailed route reached 0 violations in 9 rounds (67,203, 15,697,
13,568, 854, 140, 18, 13, 13, 0) and the finish stage extracted it. On
that extraction setup stood at -480.1 ps at SS (TNS -744,698 ps) and
hold at -68.0 ps, both worse than run 18's -326.0 and -42.2 ps. The
estimate's scaling did not close the gap: the global route's scaled
estimate read -255.6 ps, 225 ps better than the extraction, against
166 ps in run 18. The worst paths are ``u_admit``'s read compare into
``commit_held`` (-480.1 ps), the pause decoder into ``u_pick`` (-415.2
ps), ``out_ready`` to the port entry's clock gate (-402.8 ps), the
commit into ``u_lists``' entries (-340.7 ps), the free map of
``u_store`` (-286.9 ps) and the output ports (-255.1 ps); the worst hold
path runs from ``u_pick``'s ready bits to its pause bits.

Three causes are plain in these paths, and none is a setting. The
global route's 1,725 overflows on the horizontal layers (the bank is a
372 by 65 um strip, and M5 stood at 33% of its capacity while M2, M4 and
M6 were full) turn into detours that no estimate sees. ``out_ready``
reaches two clock gate enables, whose clock arrives about 210 ps ahead
of the port registers' (in the output queue of commit cb935c7, made
after this run, ``out_ready`` reaches none and selects the port entry's
input instead). And
the port entry is placed beside the payload memories, 570 ps of wire
from the east pins.

``signoff run`` on run 19 (``--record``) gave SIGNOFF FAIL with 23
checks passed. Slack, clocks and electrical were open on their rows in
``signoff/pending``, and ir failed only because its row (run 16's 3.22%)
no longer had anything under it; the row was removed, so with the list
as it now stands the run is open on slack, clocks and electrical.

=================================== ============= =============
Figure                              Run 16        Run 19
=================================== ============= =============
Setup at SS                         -646.3 ps     -480.1 ps
Endpoints missing setup at SS       4,716         4,406
Output setup at SS                  -234.9 ps     -264.5 ps
Hold (worst corner, FF)             -114.4 ps     -68.0 ps
Pins over the slew limit at SS      633           420
Port skew at SS                     71.7 ps       76.2 ps
Clock slew at TT                    214.2 ps      49.4 ps
IR drop (VSS, worst)                3.22%         1.18%
Power on the workload               159.9 mW      161.9 mW
=================================== ============= =============

The clock slew and the IR drop now pass: the drop is 1.12% on VDD at a
memory and 1.18% on VSS at ``clkbuf_memory_1`` (109.7, 32.9 um).

Run 20
------

Run 20 has the output queue of commit 9f28fcb, in which ``out_ready``
selects the port entry's input and reaches no clock gate enable, and
holds the 317 output registers at their pins during the timing-driven
placement (``flow/scripts/port_registers.tcl``). Synthesis gave 57,209
cells, and the global placement 52.0% of the row area. The whole flow
to GDS took 1 h 45 min at 8 threads.

After the tree and hold repair setup stood at -63.0 ps, with the
output ports at +68.8 ps. The global route ended with 37 overflows
(M4 30, M5 4, M2 2, M3 1; run 19: 1,725) and read -247.7 ps on its
scaled estimate. The detailed route reached 0 violations in 8 rounds
(44,915, 8,526, 7,462, 177, 5, 4, 4, 0). The finish stage's extraction
read -434.3 ps (TNS -656,887 ps): the extraction is still 187 ps worse
than the estimate, though the detours are gone. The worst path runs
from ``u_deliver/search_func[1]`` through four placement buffers (2,
20, 32 and 15 loads) and 496 ps of wire and gate into
``u_deliver/_3929_``, towards ``check_entry[5]``.

``signoff run --record`` gave SIGNOFF FAIL with 24 checks passed. Clocks
failed only because its row in ``signoff/pending`` had nothing under it
any more (port skew now passes), and the row was removed. Slack and
electrical stay open: setup -434.3 ps at SS (3,896 endpoints), -218.3
ps at TT and -153.8 ps at FF from ``pause_func[6]`` into
``u_pick/paused[728]``; hold -37.9 ps at FF (240 endpoints, into a
payload memory's write data); 101 slew pins at SS, the worst 816 ps;
and ``scan_in[2]`` without a port buffer, which the restitch caused and
which is fixed in ``scan_restitch.tcl`` after the run (a restitch of
run 20's placed database with the fix keeps all four port buffers).

=================================== ============= =============
Figure                              Run 19        Run 20
=================================== ============= =============
Global-route overflows              1,725         37
Setup at SS                         -480.1 ps     -434.3 ps
Endpoints missing setup at SS       4,406         3,896
Output setup (finish report)        -264.5 ps     +99.1 ps
Hold (worst corner, FF)             -68.0 ps      -37.9 ps
Pins over the slew limit at SS      420           101
Power on the workload               161.9 mW      161.9 mW
Utilization (make targets-utilization) 52.9%      51.9%
=================================== ============= =============

An ECO of run 20 was tried in a folder of its own at 4 threads (run
20e). Its SS session repaired setup and rerouted, but the reroute fell
to 9,567 violations and stayed there through its last rounds, about 2.5
hours in all; its FF session then stopped on GRT-0116 (global route
congestion). The bank keeps finishing from its detailed route.

Run 21
------

Run 21 tried a registered head search (commit c550b45): each header
entry compared its function and class with the pick register a cycle
before stage M and kept the result in a flop of its own, so that stage
M read one flop an entry instead of the compare that missed setup by
434 ps in run 20. The bench passed 15 of 15 and the mutants 2 of 2.
It was built in a flow folder of its own at 8 threads. Synthesis gave
56,897 cells and the global placement 51.8% of the row area.

The idea was judged at the global route, and it did not pay:

=================================== ============= =============
Figure                              Run 20        Run 21
=================================== ============= =============
Setup after placement               -63.0 ps      -132.6 ps
Global-route overflows              37            3,600
Setup at the global route           -267.7 ps     -324.5 ps
=================================== ============= =============

The compare had moved, not gone: the pick register in ``u_pick`` now
reached the 96 entries of ``u_lists`` across the bank, -214.2 ps from
``u_pick/pick_func[6]`` to ``u_lists/search_hit[25]``, about 600 ps of
it in buffers and wire; ``init_valid`` into ``u_pick/ready`` read
-324.5 ps and ``pause_func[7]`` -251.1 ps. The overflow lay at x = 280
to 340 um, over ``u_pick`` near the east pins (M4 1,791, M2 961, M6
822). The run was stopped in its detailed route (67,573 and 20,165
violations in its first two rounds) and the change reverted (commit
c241a49). The bank's setup misses are spread over many paths that
cross the 370 um wide outline: a local change moves the miss to
another crossing.

Run 22
------

Run 22 rebuilt run 20's RTL (the revert of run 21) with the current
scripts in a flow folder of its own at 8 threads, for the restitch that
keeps the scan input port buffers. Its placement and clock tree stages
read exactly run 20's figures (-63.0 ps after placement, -162.3 ps after
the tree), as runs at a fixed thread count repeat. It was stopped in its
global route, for lack of time before the end of the session, so it has
no routed or signed-off figure.

Run 23
------

Run 23 rebuilt the bank from synthesis on a new machine, in the default
build folder at 8 threads, with run 20's RTL and settings. The scripts
had changed since run 20 only by options that the bank does not set
(commits dd7dbd6 and a4c07ed: the ECO's reroute by pins, a cap for
repairs after the tree, the top's grid). Its placement (-63.0 ps, TNS
-50,638 ps), its tree (-162.3 ps) and its global route (-267.7 ps, TNS
-279,136 ps) read run 20's and run 22's figures. The detailed route
reached 0 violations in 8 rounds (44,130, 8,229, 6,789, 215, 10, 6, 6,
0), not quite run 20's recorded sequence. The finish stage read -296.4
ps of setup (TNS -408,380 ps) on the flow's extraction, worst from
``u_deliver/search_func[0]`` to ``u_deliver/check_entry[5]`` as in run
20, and -43.4 ps of hold.

The global-route stage's figures are read on the scaled placement
estimate, not on the global routes: after the incremental route that
ends with overflow, ``estimate_parasitics -global_routing`` stops with
EST-0005 and the stage falls back (its log, run 23). A probe on run 23's
global-route database with the placement estimate read the same -267.7
ps. The "global route's scaled estimate" of run 20 above is that
estimate.

``signoff run --only slack`` on run 23 (4 threads, its own output
folder; the check extracts afresh) read the finish stage's figures
exactly, and far better than run 20's sign-off:

=================================== ============= =============
Sign-off slack                      Run 20        Run 23
=================================== ============= =============
Setup at SS                         -434.3 ps     -296.4 ps
Setup at TT                         -218.3 ps     -117.2 ps
Setup at FF                         -153.8 ps     -57.9 ps
Hold at SS                          -12.0 ps      -26.5 ps
Hold at TT                          -20.7 ps      -34.6 ps
Hold at FF                          -37.9 ps      -43.4 ps
=================================== ============= =============

The worst setup path at SS is run 20's (``u_deliver/search_func[0]``
to ``u_deliver/check_entry[5]``), at FF ``pause_func[6]`` into
``u_pick/paused[1514]``, and the worst hold path runs from
``u_deliver/slot[18]`` to ``u_deliver/total_next_func[6]`` at FF. The
two runs share their RTL, settings and every figure up to the global
route; they part at the detailed route, whose round counts differ. Why
run 20's sign-off read 138 ps worse is not traced: run 20's databases
are gone with the earlier machine, and ``make targets-flat`` on run 20
(the flow's own SPEF) had read the same -296.4 ps that run 23 reads, so
run 20's sign-off may not have read the database that the flat check
read. Only the slack check was run on run 23; its other checks were not
run in this session.

The pause input, read on run 23's tree database with the placement
estimate: ``pause_func[5]`` arrives at 954.1 ps (the 450 ps budget from
the mean clock arrival of 504.1 ps), while the capturing leaf of
``u_pick/paused[1326]`` is clocked at 424.8 ps, 79 ps before that mean.
From the port, the input buffer drives 50.6 ps of wire (158.8 ps slew)
to the predecode gate, and eight more stages, three of them placement
buffers, reach the flop's D at 1,384.4 ps: slack -115.6 ps. The decode
itself is three gates deep; the rest is wire and buffering over the
1,536 pause bits.

Run 24
------

Run 24 was a trial of setup repair after the tree, which the bank has
skipped since run 19 (``SETUP_REPAIR_rxcm_bank`` and
``hold_setup_repair_rxcm_bank`` are 0). It took run 23's placed
database with its stage keys into a folder of its own and ran the tree
and the hold stage at 4 threads, with ``hold_setup_repair_rxcm_bank=1``
and a cap of repair moves after the tree (``late_setup_repair_iterations``)
given in a trial copy of the settings.

The tree read -162.3 ps as in run 23. The SS session's setup repair
went from -162.3 ps to -98.3 ps (TNS -217,216 to -197,442 ps) in its
first 40 moves, and then stalled on the pause bits: with a cap of 250 it
reached 140 moves at -96.2 ps (TNS -193,949 ps), every worst endpoint a
``u_pick/paused`` flop, at about 1.4 moves a minute. Both attempts were
stopped; their openroad processes outlived the stopped make and shared
the cores with runs 23 and the top's trial for about 90 minutes before
they were found and ended, so the rate is not a clean figure. The run
has no routed result. The repair after the tree gains about 65 ps of
worst slack cheaply, but the pause input path is out of its reach: that
path needs a register or a larger budget, which changes the bank's pause
timing (picks stop from cycle t + 4, Interface specification, section
6.2), and has not been done.

A full ``signoff run --record`` on run 23 (4 threads) then gave SIGNOFF
FAIL with 24 checks passed (frozen, antenna, rebuilt, levels, goals,
faults and record not applicable), 161.95 mW on the workload, and wrote
its figures to ``runs/signoff.csv``. Open or failed:

- slack (open): the figures above.
- electrical (open): 60 pins over the 320 ps slew limit at SS, 39 at
  TT and 40 at FF, the worst 790 ps at ``u_deliver/_6731_/A`` and
  ``u_deliver/_3929_/A1``, on the head search's nets (run 20: 101 at
  SS). The port buffer items passed: the restitch fix keeps a buffer at
  every scan input.
- clocks (failed, not on the pending list before): the clock-pin slew
  at TT is 60.4 ps against 60 ps on 3 of 10,543 pins, the worst at
  ``u_deliver/current_last_dwen[2]$_DFF_P_/CLK``, in both modes. A
  pending row now names it; it is not traced.

Every other check passed, drc, lvs, routing, ir, power, gatesim and
mutants (2 of 2 items) among them.

ECO trial on run 23
-------------------

The trial ran the ECO's sessions on run 23's routed database in a
folder of its own at 4 threads, with the reroute of changed pins only
(``ECO_REROUTE=pins``, as the top) and the checkout's scripts of commit
b40c62b. Its first SS session was stopped after 16 minutes in the setup
repair, which went through all 4,049 failing endpoints one by one; it
was started again with a cap of 300 moves in a trial copy of the
settings.

On the first extraction the SS session read -296.4 ps, as sign-off.
The slew split put a buffer at the pins of 23 nets, and ``repair_design``
found 58 slew violations and inserted 35 buffers on 55 nets; after them
the ECO read -246.0 ps (new nets without parasitics). The swaps took it
to -145.3 ps within 150 moves and then to -139.6 ps after 4,818 swaps
(endpoint TNS -273,557 to -92,454 ps, failing endpoints 4,049 to
3,475): ``-max_iterations`` did not stop the
sequence of threshold-voltage swaps, which went through every endpoint
at 10 to 70 a minute for about 75 minutes. Hold repair added 16
buffers for 13 endpoints at SS. 4,789 cells kept their wires, 332 gave
up the wires of changed pins, and 172 nets were to be rerouted.

The route then read 676,557 guides and assigned tracks for every net,
as a full detailed route does, and stood at 39,829 violations after its
first round (the full route of run 23: 44,130), 3,683 after its
second and 43,354 after its third, and the trial was stopped there,
about three hours in. With rounds of 20 to 40 minutes at 4 threads that
do not converge, and three sessions that each reroute the whole bank,
the ECO as it stands cannot serve the bank. The ECO now caps the bank's swaps by
repairing only its worst tenth of failing endpoints (``ECO_REPAIR_TNS``,
commit f2154b1); the bank's flow still ends at its detailed route.

Run 25
------

Run 25 is the first bank run with the pause input registered in
``bank_pick`` (commit c8e845c, picks stop from cycle t + 5), from a
clean synthesis at 8 threads. Placement ended at -30.6 ps (run 23:
-59.6 ps after its repair; 5,070 resizes, 72 buffers), with 3,492 of
its endpoints failing before repair against run 23's 3,654. The tree
read -96.2 ps at SS, where run 23's read -162.3 ps, and the worst
endpoint was still a pause bit, now fed from the input register.

The hold stage first repaired setup at SS as well (the run 24 setting):
it took -96.2 ps to -61.4 ps in its first 40 moves, and then made about
3 moves a minute on 611 endpoints, so it was stopped after 15 minutes
and the hold stage ran again without it (``hold_setup_repair_rxcm_bank``
back to 0). The tree stage's report read -101.0 ps (TNS -74,348 ps), and
hold repair added 1,463 buffers at FF and 28 at SS (run 23: 1,418 and
none).

The global route ended with 1,991 overflows after its 30 extra rounds
(M4 920, M2 544, M6 479, M5 31, M3 17), against run 23's 202, and
1,047,235 um of wire (run 23: 981,219 um). Its stage reports, on the
placement estimate as before, read -236.9 ps (TNS -215,052 ps) where
run 23 read -267.7 ps (-279,136 ps), and +7.2 ps of hold at SS. The
worst paths are no longer the pause bits: they run from
``u_deliver/output_full`` to the payload memories' read pins (-236.9
ps) and from ``u_deliver/beat_valid`` to the output data register
(-232.2 ps). With ten times run 23's overflow the detailed route was not
started; the run stopped after its global route, and the cause of the
extra overflow (the congestion map is in the stage's reports) is not yet
read.
