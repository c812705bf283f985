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
