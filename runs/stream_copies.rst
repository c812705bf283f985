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
