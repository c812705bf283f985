.. ---------------------------------------------------------------------
.. ingress_route.rst
.. First pass of the ingress to GDS
.. ---------------------------------------------------------------------

======================================
Ingress run 8: clock tree to GDS
======================================

Run 8 took the ingress from synthesis (commit 2d29c56 RTL) through the
new stages: scan stitching after global placement, the clock tree with
repair at SS and FF, global and detailed route, extraction and GDS. It
ran on 4 threads. Global placement to the end of detailed routing took
about two hours, of which detailed routing took 30 minutes.

Scan chains
===========

The 2,352 flops form four chains of 588, stitched by location in slices
of the column, from ``scan_in[k]`` to ``scan_out[k]``.

Clock tree
==========

The first tree hung each memory's clock pins on the nearest register
leaf. The memories were then clocked 100 ps after the flops:

::

    160.06         network latency u_tag/writeback_entry[0][43]$_DFF_P_/CLK
            268.74 network latency u_tag/g_memory[1].u_ram/u_macro/rclk
     63.2  268.7 ^ u_tag/g_memory[1].u_ram/u_macro/rclk (fakeregfile_128x64)

A BUFx4 of its own beside each memory, fed from the net above the leaf,
still gave 254.7 ps, since the two clock pins load 50 fF and the BUFx4
took 93 ps. With a BUFx12f the memory pins arrive between 162.5 and
172.3 ps at SS, inside the registers' spread of 144.2 to 171.3 ps
(``scripts/clock_arrivals.tcl`` on the routed database and its SPEF).

Hold repair after the tree inserted 2,174 buffers (5.1% of the area),
most on scan inputs and on the ``ll_`` inputs, whose minimum external
delay is 0 from the mean clock arrival. Global route added 47.

Results
=======

The figures of the stages are listed below (SS setup, FF hold, with
propagated clocks; placement-stage parasitics up to the tree, global
route estimates after it, extracted parasitics at the end).

============== ========== ========= =================================
Stage          WNS ps     Hold ps   Notes
============== ========== ========= =================================
Placement      +88.5      n/a       ideal clocks
Clock tree     +77.9      +7.9      2,174 hold buffers
Global route   +48.7      +10.0     no overflow, 47 hold buffers
Final          +65.8      +5.3      0 DRC after 7 rounds, 2,848 first
============== ========== ========= =================================

The worst setup path ends in ``u_credit`` (``returned_npd[8]``), and the
worst hold path is a scan input in ``u_stream``. Antenna checks found no
violation.

First sign-off run
==================

The first ``signoff run`` passed 23 checks, slack among them (36 of 36
items), and failed these:

* ``routing``, ``drc`` and ``lvs``: thousands of minimum-area, corner
  spacing and via enclosure markers on M2 to M5, and one M2 wire missing
  from the GDS. Sign-off noted that no wire had a patch, because
  ``extract_parasitics`` drops the router's patches, and the final stage
  had written its database and DEF after extraction. They are now
  written before it.
* ``structure``: ``test_mode`` is an input that the ingress does not read,
  now listed under ``[[allow]]`` with its reason.
* ``equiv`` and ``rtl``: the stitched chains were not declared, now
  listed under ``[[inserted]]`` with ``scan_en`` held at 0.
* ``gatesim``: every run stops at cycle 0 on the assertion in
  ``top_merge`` (line 245). Gate-level runs start from a random state,
  and the assertion, which is checked whenever ``core_rst_n`` is high,
  reads that state before the first reset reaches it. It is open.
* ``record``: no row in ``runs/signoff.csv`` yet.

Repeat with the committed stages
================================

The run was repeated from the clock tree with the stages as committed
(the ECO stage added, the database written before extraction). The
figures are the same: WNS +65.8 ps at SS, hold +5.3 ps at FF, 2,174 and
47 hold buffers, detailed routing down to 0 violations in 7 rounds
(2,830, 311, 192, 6, 1, 1, 0). The ECO stage found no setup violation at
SS and changed nothing. The final DEF now holds 20,138 patches.

Sign-off of the repeat
======================

``signoff run --record`` on the repeated database passed 26 checks, among
them routing, DRC and LVS, which had failed on the database without
patches. Only ``gatesim`` fails, on the ``top_merge`` assertion described
above, and it is listed as open. Its main figures are listed below (also
in ``runs/signoff.csv``).

=========================== ==========================
Figure                      Value
=========================== ==========================
Setup slack, SS             +65.8 ps
Hold slack, FF              +5.3 ps (both modes)
Clock latency, SS           153.5 ps
Clock skew, port skew       27.1 ps, 17.8 ps
Static IR drop              5.3 mV (0.76%)
Power                       46.4 mW
Router and DRC violations   0 and 0
Cells placed                14,742
Wire length                 91,922 um
=========================== ==========================

==========================================
Ingress run 9: guarded assertions, new hold
==========================================

Run 9 rebuilt the ingress from synthesis on the RTL whose assertions wait
for the first reset, with the clock branch balance and hold repaired a
corner at a time after the tree (FF, then SS). The balance added 20
delay buffers (sinks 187.5 to 240.7 ps at SS). Hold at FF took 1,148
buffers on 1,194 endpoints in one session. The ECO loaded SS alone.

``signoff run`` gave SIGNOFF FAIL with 25 checks passed, ``gatesim``
among them (24 of 24 items). Three failed:

* ``slack``: hold at FF misses by 0.7 ps on one path, from the input
  ``fc_enable`` to ``u_tag/enable``, in both modes. The flow's own report
  after the ECO read -1.7 ps there, against +9.5 ps after the tree, so
  routing moved it by about 11 ps and the ECO, at SS alone, did not see
  it.
* ``clocks``: clock slew of 121.6 ps at TT on
  ``u_tag/request_func[2]``, against a limit of 60 ps. The flop stands
  121 um from its leaf buffer, and the tree's wire limit of 151 um let
  that wire pass.
* ``record``: setup slack, cell area and wire length moved from the
  recorded figures of run 8.

Setup slack at SS is +101.7 ps, and 0 router and DRC violations remain.
The fixes, an ECO pass at FF on a new extraction and a clock wire limit
of 60 um after the balance, are in the flow for run 10.

============================================
Ingress runs 10 and 11: ECO at FF, far sinks
============================================

Run 10 took the ECO in two passes, SS for setup and hold and then FF for
hold on a new extraction, and limited clock wires to 60 um. Its FF pass
found 90 endpoints under the 10 ps margin, and its detailed route then
stopped with DRT-1231 on the SE pin of ``u_tag/request_len[1]``, on the
scan enable net, which the pass had not touched. The ECO now removes the
wires of the nets that DRT-1231 names in its log and routes again, up to
three times.

Run 11 repeated the ingress from the floorplan, since the change of
``pins.tcl`` (intervals for the bank) changed the key of every stage,
though not the ingress's pins. Its FF pass met DRT-1231 twice, on
``u_ecrc/_4268_/B`` and ``u_ecrc/_4186_/A``, and routed at the third
attempt. The flow's final report read +103.3 ps of setup at SS and
+6.1 ps of hold at FF.

``signoff run`` gave SIGNOFF FAIL with 26 checks passed, ``slack`` among
them (36 of 36 items). Two failed:

* ``clocks``: port skew on one register, ``u_tag/request_func[2]``,
  clocked at 239.6 ps against a mean of 171.7 ps at SS (limit 44.4 ps).
  The 60 um wire limit had buffered its clock wire, which mended the slew
  of run 9, but the tree builder had hung this flop on a leaf buffer
  121 um away, beside the rest of its cluster.
* ``record``: setup slack moved from the recorded +65.8 ps to +103.3 ps.

The clock tree stage now moves a sink that stands more than 30 um from
its leaf buffer to the nearest leaf under the same clock, if that one is
at most half as far. On the ingress it moved 2 sinks, and the flop above
now hangs on a leaf 1.3 um away. With the clock wires buffered ahead of
the balance, the sinks spread from 190.6 to 210.3 ps at SS after 20
delay buffers, against 187.5 to 240.7 ps in run 11 (run 12).

==================================
Ingress run 12: signed off (base)
==================================

Run 12 repeated the ingress from the clock tree with far sinks moved to
a nearer leaf and the clock wires buffered ahead of the balance. The FF
pass of the ECO found 104 endpoints under the margin and rerouted 861
nets without a DRT-1231 stop. ``signoff run --record`` gave SIGNOFF PASS
with 27 checks passed, and its figures replaced run 8's in
``runs/signoff.csv``. The main ones are listed below.

=========================== ==========================
Figure                      Value
=========================== ==========================
Setup slack, SS             +102.6 ps
Hold slack, FF and SS       +9.8 ps and +26.4 ps (both modes)
Clock latency, SS           169.4 ps
Clock skew, port skew       25.8 ps, 14.4 ps
Clock slew at TT            21.8 ps
Static IR drop              5.2 mV (0.74%)
Power                       46.4 mW (36.7 mW in the memories, estimated)
Router and DRC violations   0 and 0
Cells placed                14,855
Wire length                 90,717 um
Mutants, coverage           93.3%; lines 100%, branches 98.8%
=========================== ==========================

The project's own checks on run 12: the scan shift simulation passes on
all four chains of 588 flops (``make check-scan-rxcm_ingress``),
``scripts/check_chains.tcl`` passes, and utilization on the plan's
definition is 50.3%. The ingress's ports change with R27 to R32, so this
sign-off is of the present base RTL only.
