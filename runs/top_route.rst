.. ---------------------------------------------------------------------
.. top_route.rst
.. Top outline with bank gaps, channel demand, first tree
.. ---------------------------------------------------------------------

==================================
Top run 4: outline and channel load
==================================

Run 4 placed the top in a new outline on the partition views of bank
run 6 and ingress run 7 (placement-stage models with ideal clocks, so
every timing figure below is an estimate). The views predate the scan
stitching of the partitions, so their models still carry the old
``scan_in`` to ``scan_out`` feedthrough, and the scan paths of the top
read as failing in functional mode (up to -577.6 ps at ``scan_out[3]``).
Those paths are not judged here.

Outline
=======

Run 3 left channels of 6.43 um and stacked the banks edge to edge. The
partitions block M1 to M6, and M7 runs vertically, so no top wire could
reach M7 over a bank except from the south channel. Run 4 puts a gap of
2.208 um between neighbouring banks and takes the width from the 3:2
aspect, which widens the channels. The figures of both runs are listed
below.

======================= ================ ================
Figure                  Run 3            Run 4
======================= ================ ================
Die                     411.48 x 274.32  421.776 x 281.184
West and east channels  6.43 / 6.43 um   11.088 / 11.772 um
South channel           10.80 um         10.752 um
Gaps between banks      none             3 x 2.208 um
check_power_grid        VDD, VSS open    VDD, VSS connected
Trial global route      225,773          195,731
======================= ================ ================

The trial global route is five rounds of rip-up at the platform's layer
adjustment of 0.25 (``flow/scripts/congestion.tcl``). The first placement
in the new outline failed legalization on 164 cells that global placement
had put into the rows of the gaps, so the gaps now hold no rows (the halo
above and below a partition takes half a gap), and the second placement
legalized. With the gaps the top's grid passes ``check_power_grid`` on
both nets, which run 3 did not. The cause of run 3's open grid was not
isolated.

Channel demand
==============

The overflow of run 4 is still on the vertical layers of the west channel
and over the ingress column, where wires that cannot find a vertical
track in the channel detour across the column:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              673299        358657           53.27%             2 / 24 / 132111
    M5              498320        192164           38.56%             1 / 17 / 42907
    M7              198690         46967           23.64%             0 /  5 / 1799

A count of the bank abstract's pins explains it. Each bank has 617 pins
on its west edge and 292 on its east edge. Of the west pins, ``in_data``
(256), the four ``cfg_`` limit buses (64 each) and the smaller stream and
profile fields are the same nets at every bank, so about 550 nets run the
full height of the bank stack in the west channel, beside about 240
returns from the banks to the ingress. The west channel of 11.09 um has
about 300 M3, 230 M5 and, outside the kept band that crosses it, about
90 M7 tracks, or about 470 after the layer adjustment. The demand is
close to twice that, so no router setting closes it. The east channel
carries each bank's 266 output bits to the pair merges and the pair
outputs to the final merge, about 600 nets at its worst cross-section.

The fix that follows from this is to take the broadcast off the channel:
move each bank's ``in_`` and ``cfg_`` pins to its north edge in the west
part of the bank, and let each broadcast net run as one vertical M7 trunk
over the stack that drops into every gap to the pin below it. At 64 nm
and two thirds of M7 free, 550 trunks need about 55 um of bank width. It
changes the bank's pins, so the bank must be placed and routed again.
It has not been done in this run.

First clock tree
================

The clock tree of run 4 stopped in legalization on 924 cells, all of them
delay buffers that the tree builder inserted to balance the top's channel
flops against the insertion delay in the partitions' models (up to
``delaybuf_5682_core_clk``). Placed on the tree's geometry, many lie over
the banks, more than the legalizer's 27 um from a row. The tree will be
built again on the routed partitions' views, whose insertion delay is
the measured one, with the tree builder made aware of obstructions.

==============================================
Top run 5: clock tree on clock-tree bank views
==============================================

Run 5 is a trial in a build folder of its own, so that the top could
start before the bank was routed. Its bank views were written from the
bank's clock-tree database of run 7 (propagated clocks, estimated wires,
insertion 247.6 to 335.0 ps at SS) by a one-off script outside the flow,
and its ingress views are those of ingress run 8. The M7 bands are one
track wider than a third, and the top's chains run down the west
channel, along the south channel and up the east one.

The tree builder gave the 36 clock pins of the partitions and clock
gates a tree of their own and balanced the 1,007 channel flops behind it
with 169 delay buffers (CTS-0036), so that the flops sit at 841.0 ps and
the partitions' registers at 802.1 ps (pin arrival plus the models'
insertion). The delay chain that ``cts_top.tcl`` adds when the builder
has not balanced was therefore not needed. Timing after the tree is far
from closed:

::

    [INFO RSZ-0094] Found 1305 endpoints with setup violations.
        0* | ... | -716.786 |   -40850.6 |  -454873.2 |   1305 | u_returns/bank_delivery_valid\[3\
     final | ... | -610.328 |   -39155.7 |  -390592.4 |   1304 | u_regs/u_port/held_wdata\[8\]$_DF
    [INFO RSZ-0046] Found 2564 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3220 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A path of the first trial of this tree shows why: the clock of the pair
merge's clock gate crosses the die through two wire buffers of 250 and
200 ps, and the register tree behind its 169 delay buffers reaches the
flops at 1,646.7 - 888.8 = 757.9 ps. With latencies near one period, the
5% derate on the clock alone is about 40 ps a side, and every boundary
path carries the difference between the two trees. The clock plan of the
top needs its own structure (a trunk to the partitions' pins and a
balanced tree in each channel) before the top can close. The register
port's paths (``u_regs/u_port``) fail against ``reg_clk`` inputs with the
same tree.

On the placed database of run 5, ``scripts/check_m7_bands.tcl`` counts
2,206 of the 6,590 M7 tracks (33.5%) inside the 19 bands; with bands of
exactly a third, 8 tracks of the 2,143 needed had been cut at a band
edge (33.2%).

The scan chains of the run are listed below. Chains 0 and 1 take three
bank chains each, so the longest chain is 7,725 flops.

::

    chain    length top_flops  partitions
    0          7725        0  u_bank3/2 u_bank1/3 u_bank0/0
    2          6586      848  u_ingress/0 u_bank2/1 u_bank0/2
    5          5742        4  u_ingress/3 u_bank3/0 u_bank1/1
    6          5150        0  u_bank3/1 u_bank1/2
    7            82       82

The global route of run 5 was stopped after 35 of its 50 rounds of
rip-up, before it reported its overflow.

=============================
Top run 9: own clock structure
=============================

Run 9 built the top's clock with ``flow/scripts/cts_top.tcl`` on the
placed database of run 5 and its partition views (placement-stage
models, so every figure is an estimate), followed by the one-corner hold
sessions. The structure, found by query, is a root beside the
``core_clk`` port at the south end of the west channel, a
one-dimensional H-tree up the west channel to the four bank clock pins
with equal wire to each, a cell beside the ingress's clock pin, and
H-trees along the west, south and east channels to taps that feed the
channel flops in stretches of about 40 um. The tree builder fills in only
below the taps and the gated clocks. A balance counts each partition pin
at its arrival plus the insertion delay of its Liberty view (291.3 ps for
the bank and 140.6 ps for the ingress at SS) and pads early branches with
BUFx2 cells, in two passes around legalization. The figures against run
5 are listed below.

================================= ================== ===========================
Figure (SS unless noted)          Run 5 (stock tree) Run 9
================================= ================== ===========================
Channel flops                     841 ps             485.7 to 508.5 ps, mean 501.1
Bank registers (pin + model)      802 ps             494.3 ps, all four banks
Ingress registers (pin + model)   n/a                507.6 ps
Worst clock stage                 130 to 205 ps      about 41 ps
Flop clock slew at TT             n/a                33.2 ps (limit 60)
Clock cells                       169 delay buffers  551 (55 trunk, 148 delay)
Hold repair at FF                 stopped (RSZ-0060) 1,095 scan cells, 1,537 buffers, closed
================================= ================== ===========================

At FF the channel flops run 15.7 ps ahead of the bank registers, because
the top's delay cells shrink more there than the banks' own trees, and
most hold buffers sit on the paths into the banks' ``cfg_`` and
``profile_`` inputs. Setup at SS fails at 14 endpoints (worst -262.5 ps),
none on the clock: the unbuffered scan chain ends (``scan_out[0..6]``,
-37 to -262 ps; the functional constraint now times them over the whole
period), a long wire into ``u_merge``'s scan input, ``u_fanout``'s pause
registers behind a long wire from ``u_returns``, and the enable of
``u_merge``'s output clock gate, whose 277 flops clock it about 155 ps
early. Not checked: skew after global route, and the run on routed
partition views.
