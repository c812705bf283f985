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
