.. ---------------------------------------------------------------------
.. stream_copies.rst
.. Runs on the stream copies and the limit port
.. ---------------------------------------------------------------------

==========================================
Runs on the stream copies and the limit port
==========================================

These runs follow commit bcd48a3, which gives each bank a stream copy in
the ingress and a narrow limit port (design review R27 to R32). They
start again from synthesis, because the build folder of the earlier runs
was lost with the machine.

1. Ingress run 13: outline of R27
=================================

Synthesis gave 12,857 cells (1,906.1 um2) and 3,187 flops, of which
``ing_stream`` holds 1,717. In the 22.302 um core of R27 the cell area
after global placement was 2,488.5 um2, 53.7% of the 4,633 um2 of rows,
where the review had estimated 2,314 um2. Timing-driven placement
buffered the stream bits to the four copies (674 buffers in its first
repair), which the estimate of 60 um2 left short. The floorplan check
failed:

::

    FAIL utilization: 53.7% (2488 of 4633 um2, base revision), target 50.0% within 2.0 points

Setup after the tree read -96.2 ps at ``bank_in_data[961]`` of copy 3,
and 0 after the tree's setup repair. The run was stopped in hold repair.

2. Ingress run 14: 24 sites wider
=================================

The core was widened by 1.296 um to 23.598 um (die 25.758 x 270.00 um),
taken from the west channel, which goes from 8.226 to 6.930 um. The
placement then stood at 49.4% (2,457.1 of 4,978.4 um2). With the clock
gates' pins taken 80 ps early at placement (``place.tcl``), setup after
the tree read -10.2 ps, against -96.2 ps in run 13, and +4.4 ps after the
hold sessions. FF hold after repair was +9.6 ps, with 63 delay cells on
51 scan links.

Global route did not converge. After 50 rounds it stopped with 5,292
overflows, all but two vertical:

::

    M2              136747         64862           47.43%             0 /  1 / 26
    M3              199389        168106           84.31%             0 /  4 / 1918
    M4              149729         54448           36.36%             1 /  2 / 109
    M5              160688        110456           68.74%             0 /  4 / 3144
    M6              110938         12373           11.15%             0 /  2 / 95
    Total           757491        410245           54.16%             1 / 13 / 5292

Summed in 20 um bands, 3,520 of them lie at ingress y = 40 to 100 um,
beside the tag memories, where every bit of copies 2 and 3 runs south
from the stream's last stage, and 1,337 at y = 200 to 220 um. This is
the cut that R28 put at 95% on its estimate. The horizontal layers stand
at 11 to 47%.

3. Top run 10: trial route with the copies
==========================================

The top was placed on the placement-stage views of bank run 12 and
ingress run 14 (``VIEW_SOURCE=place``). The die is 421.776 x 281.184 um
with channels of 6.930 um (west), 11.772 um (east) and 10.752 um
(south). The floorplan's check found every one of the 1,196 stream and
return pins of the ingress at the height and on the layer of its bank
pin. A five-round trial global route (``make congestion-top``) gave 45
overflows, all on M2, with 207.3 mm of wire:

::

    M2              522586         57592           11.02%             1 /  0 / 45
    M3              633749        115216           18.18%             0 /  0 /  0
    M4              468041         66228           14.15%             0 /  0 /  0
    M5              470037         57934           12.33%             0 /  0 /  0
    M6              294248         11721            3.98%             0 /  0 /  0
    M7              179292          7581            4.23%             0 /  0 /  0
    Total          2567953        316272           12.32%             1 /  0 / 45

The table below compares it with the earlier plans.

======== ============================================ =========
Top run  Plan                                         Overflow
======== ============================================ =========
4        every bank input on the west edge            195,731
7        limits on the bank's north edge              105,850
10       stream copies and limit port (R27 to R32)    45
======== ============================================ =========

Setup on placement parasitics was met, worst at ``u_ingress/scan_in[3]``
(+42.1 ps). These figures rest on placement-stage partition models and
are estimates. The top was not taken past placement in this run.

4. Bank run 12: limit port and stream rows
==========================================

Synthesis gave 55,513 cells (7,410.5 um2) and 10,315 flops, of which
``bank_limits`` holds 657 cells and 287 flops. Global placement stood at
50.3% of the rows. Placement took the 460 clock gates' pins 80 ps early
and ended at -12.4 ps (TNS -1,090 ps). The tree and the restitch joined
1,513 leaves with 1,511 links and removed 1,072 unloaded scan buffers.

Setup after the tree read -94.1 ps (TNS -145,425 ps), against -161.2 ps
(TNS -222,025 ps) in run 11, worst from ``u_lists`` entry functions to
``u_pick`` ready bits, where the skid gate of ``u_deliver`` sits 176 ps
above the flops that launch its enable. FF hold took 940 delay cells on
683 scan links and 1,724 buffers on 501 other endpoints (+9.9 ps). The
SS session then repaired setup at SS alone on the worst tenth of the
endpoints, in about 75 minutes:

============= ============ ============
Figure        Before       After
============= ============ ============
WNS           -90.2 ps     -40.9 ps
TNS           -128,449 ps  -4,415 ps
SS hold       n/a          +17.4 ps
============= ============ ============

It added 69 buffers and resized 1,251 cells, 1,127 of them by threshold
voltage. Global route ran its 30 rounds and handed 12,407 overflows to
the detailed router (run 10: 15,927), with 1,007.5 mm of wire:

::

    M2              490367        329058           67.10%             6 /  0 / 2092
    M3              678605        407558           60.06%             1 /  3 / 96
    M4              530227        322229           60.77%             7 /  1 / 5954
    M5              546944        137851           25.20%             1 /  5 / 285
    M6              395266        198501           50.22%             6 /  1 / 3980
    Total          2641409       1395197           52.82%            21 / 10 / 12407

Of these, 12,013 are horizontal, and 9,852 lie at bank x = 100 to 160 um
over the whole height of the bank, above the middle of the memory row.
Read from the placement, that is the west end of ``u_lists`` (tenth to
ninetieth percentile of its cells at x = 106 to 201 um), between
``u_admit`` and ``u_store`` in the west (x below 115 um) and ``u_pick``
in the east (x = 251 to 346 um). Of the nets that the congestion report
lists in the overflowed tiles there, 56% are inside ``u_lists``, 21% are
the payload read data and the store's nets, and 8% are clock nets, so
the cause is ``u_lists`` itself, placed in the 29 um strip north of the
memories, rather than traffic through it. The memories block M1 to M4,
so over the row itself only M6 runs east to west. The placer's
routability mode had seen the same: its estimate stayed at a weighted
congestion of 1.18 to 1.22 over ten rounds, it could inflate cells by
only 0.1 to 0.5%, and it ended above its target (GPL-0089).

After global route the repair of the electrical rules added 540
buffers, and on placement parasitics (the estimate from the global
routes stops with EST-0005 after an incremental route that overflows)
setup read -56.7 ps (TNS -22,044 ps). The bank has no setup repair at
global route, which leaves it to the ECO. Detailed routing was started
late in the session on 8 threads. Its round 0 ended after about 50
minutes with 98,247 violations, and round 1 stood at 57,857 at 90% of
its work when the route was stopped at the end of the session. The south-west corner, which held 6,836 overflows in run 10
with 617 pins on the west edge, now holds none: no overflow lies west
of x = 100 um.

5. Top runs 10 and 11: clock tree on partition views
====================================================

Top run 10 went on from its placement to the clock tree on the
placement-stage views. The buffer in front of each bank's clock pin then
drove 4,234 fF (1,441.8 ps, slew 4.8 ns), because a placement-stage model
puts the clock pins of all the partition's registers on ``core_clk``. The
balance delayed every other sink to match, the tree reached 2.5 ns, and
FF hold repair stopped at its buffer limit (RSZ-0060) with -237.9 ps
left. Run 10 is judged at placement only.

Top run 11 was built on views written after each partition's tree
(``VIEW_SOURCE=cts``, bank run 12 and ingress run 14), whose clock pin
carries 9.8 fF and an insertion delay of 318.6 ps at SS on the bank. The
tree then reached every sink between 546.5 and 566.5 ps at SS, with 155
delay cells:

============== ============== ===============
Sink           Pin            Registers
============== ============== ===============
u_ingress      323.2 ps       559.4 ps
u_bank0 to 3   197.5-197.8 ps 553.4-553.6 ps
channel flops  n/a            546.5-566.5 ps
============== ============== ===============

Setup after the tree failed only on scan links between partitions in
functional mode (worst ``u_bank0/scan_in[3]``, -147.6 ps), and the
functional paths closed with +29.6 ps in ``u_regs``. FF hold took 1,013
delay cells on 895 scan links and closed at +9.8 ps, SS hold at +28.1 ps.
Global route gave 49 overflows (45 on M2, 4 on M5). On global-route
parasitics its setup repair ended at -207.2 ps on 515 endpoints, worst at
``u_merge/busy``, and the incremental route left overflow, so the
stage's reports fell back to placement parasitics (EST-0005). Detailed
routing (2 threads, at most 10 rounds) ended round 0 with 5,785
violations and round 1 with 953, and was stopped in round 2 at the end
of the session.

6. Ingress run 15: overflow handed to the detailed router
=========================================================

Run 15 repeated run 14 with the global route's overflow handed on after
30 rounds (5,299 left, 3,276 on M5 and 1,787 on M3). Its repair on
global-route parasitics left setup at -121.1 ps on 24 endpoints, worst at
``u_credit/cr_init_npd``, and FF hold at -19.8 ps at the ``SI`` pin of
``u_stream/decide[33]``. These go to the ECO on the routed database. The
incremental route after the repair also ended with overflow, so the
stage's own reports fell back to placement parasitics, where both are
met.

The detailed router (4 threads) took the violations down as follows,
by the round labels of its log, which marks every round up to 16 and
every eighth after:

============ ====================
Rounds       Violations
============ ====================
0            25,879
1            6,561
2            4,723
3            1,321
5            620
8            323
10           114
11           31
17 to 24     22 down to 8
25 to 32     8 down to 7
33 to 40     7 down to 5
41 to 48     5 down to 4
49 onward    4
============ ====================

Rounds 0 to 16 took about 95 minutes, and rounds 41 and 49 about 40
minutes each. The route was stopped at the end of the session, in a
long round after its last count of 4, so the ECO, GDS and the signoff run were not
reached.

7. Bank placement trial: routability estimate from the global router
=====================================================================

A trial in a separate build folder placed bank run 12's netlist with a
placement density of 0.55 (0.60 in run 12) and the routability mode's
estimate taken from the global router (``-routability_use_grt``), to give
the mode room and a truer map of the strip over ``u_lists``. The mode
again could not inflate more than 0.15% of the cell area, its estimate
stayed at 1.055 to 1.060 against its target, and it reverted to its best
round at a density of 0.576 (GPL-0089). The timing-driven pass that
followed then stopped on a floating-point exception (signal 8) in the
resizer's ``repair_design`` (``rsz::RepairDesign::repairNetWire``), so no
placement came out and no global route was tried. The flow keeps its
settings. A redraw of the bank that gives ``u_lists`` more than the strip
north of the memory row is the next step.
