.. ---------------------------------------------------------------------
.. ingress_congestion.rst
.. Ingress run 24: the crowded window of the column
.. ---------------------------------------------------------------------

===========================================
Ingress run 24: the crowded window resolved
===========================================

Ingress run 23 left 6,123 global-route overflows and stopped its
detailed route after 12 rounds at 2,203 violations, 98% of them between
y = 205.5 and 221.1 um of the 25.758 um wide column (ingress_signoff.rst).
Run 24 traces that window to its cause, changes the RTL and the pin
placement for it, and routes the ingress to 0 violations.

Cause
=====

Three things were stacked in that window of run 23's placement:

- The ECRC data term summed all 256 bits of ``in_data`` in one lump of
  about 3,000 XOR cells, which global placement put at y = 190 to 260 um.
- The pin placer then drew the ``ll_`` pins around that lump (y = 109.9
  to 219.6 um, on M4 and M6).
- The stream registers of each bit (``in_data``, ``beat_data``,
  ``middle``, ``decide``) stood at unrelated heights between 103 and
  264 um, so that, for example, ``decide[48]`` sat at 220 um and its four
  bank copies at 233, 165, 98 and 71 um.

On run 23's global-route guides 1,060 nets crossed y = 215 um on M3 and
M5, the two vertical layers of the column:

==================================================== =====
Nets crossing y = 215 um (run 23 guides)             Count
==================================================== =====
Inside the ECRC                                      230
``in_data`` to the ECRC and ``u_parse``              ~190
``ll_data`` and ``ll_digest`` pins to the input      ~145
register
``decide`` to the bank copies (the stream trunk)     ~250
==================================================== =====

With that window cleared, a smaller one showed beside the tag memories
(y = 40 to 110 um), where the memories block M1 to M4: 672 nets crossed
y = 65 um, about 300 of them the trunk to banks 2 and 3 and 215 inside
``ing_tag``, whose word select gathered all four memories' read data (256
wires) at one height.

Fixes
=====

Each fix keeps the cycle behaviour at the ingress ports. The ingress
bench passed 15 of 15 items and the top bench 16 of 16 on the new RTL.

- The link-layer pins stand in bit order on M4 from y = 145 to 265 um,
  0.40 um apart (``ordered_pins`` in the ingress settings, placed by
  ``pins.tcl``). The credit pins and every east and south pin stay where
  the pin placer puts them.
- ``ing_ecrc`` sums its data term in eight 32-bit slices
  (``ing_ecrc_slice``), each a module that placement can put beside its
  bits, and adds the partial terms in a balanced tree. The term matched
  the previous module on 20,000 random beats.
- ``ing_tag`` selects each memory's half beside that memory
  (``ing_tag_read``) and passes the entry toward the middle of the stack,
  so only 32 wires cross between memories. A first version built with
  multiplexers grew the unit to 466.5 um2 and the ingress to 50.6%
  utilization; the AND-OR select kept it at 417.9 um2 (421.3 before).

Trials and run
==============

The trial global routes (5 rounds on the placed block) and run 24's own
stages are listed below. Synthesis gave 12,814 cells (run 23: 12,876)
and placement 49.7% of the row area.

============================================ =============================== =================
Step                                         Global-route overflow           WNS at SS
============================================ =============================== =================
Run 23, trial on its tree database           5,993 (M3 2,934, M5 3,002)      n/a
Pins and ECRC slices, trial                  487 (M3 224, M5 261)            0 at placement
Pins, slices and multiplexer select, after   0                               -229.6 ps at the
the tree (not kept)                                                          global route
Run 24, after the tree                       65 (M3 21, M5 43, M6 1), all    +0.07 ps after
                                             at y = 50 to 110 um             repair
============================================ =============================== =================

The detailed route converged in 8 rounds and about 14 minutes on 4
threads:

======= ======= ======= ======= ======= ======= ======= ======= =======
Round   0       1       2       3       4       5       6       7
======= ======= ======= ======= ======= ======= ======= ======= =======
Run 24  7,143   1,063   761     37      14      3       3       0
Run 23  30,978  9,967   8,032   4,874   4,276   n/a     3,702   n/a
======= ======= ======= ======= ======= ======= ======= ======= =======

On extraction at SS the routed ingress read -13.7 ps of setup at
``bank_in_data[404]`` (TNS -56 ps) and +6.1 ps of hold.

Sign-off from the detailed route
================================

``signoff run signoff/rxcm_ingress.toml`` (4 threads) on the routed
ingress without the ECO passed routing, DRC (deck on 36 of 81 windows),
LVS and clocks for the first time, with setup at -18.1 ps at SS on
``bank_in_data[404]`` (11 of 1,201 output endpoints, 85 ps in all) and
-2.5 ps at ``u_credit/cr_init_ph[5]``, hold +4.7 ps, and 60 pins over the
slew limit at SS (worst 625 ps).

ECO and sign-off
================

With the detailed route clean, the ingress finishes from its ECO again
(``FINISH_INPUT_rxcm_ingress=10_eco``). The SS session inserted 20
buffers on 22 nets and swapped 21 cells' threshold voltage, and its
reroute of 239 nets converged to 0; the FF session rerouted 312 nets to
0 (258, 31, 20, 0). The final reports read -1.9 ps of setup at
``u_credit/cr_init_npd[0]`` and +6.1 ps of hold.

``signoff run signoff/rxcm_ingress.toml --record`` passed 25 checks. Slack
failed only on its row in ``signoff/pending``, under which nothing failed
any more (the row is now removed), and electrical stayed open:

============ ====================================================================
Check        Result
============ ====================================================================
slack        pass: setup +1.5 ps at SS, hold +6.1 ps (16,314 timed endpoints)
routing,     pass
drc, lvs
clocks       pass
electrical   30 pins over the 320 ps slew limit at SS, 45 at TT and 70 at FF;
             the worst 407 ps at ``place2694/A``, the end of a 150 um stream
             copy net driven by a BUFx2, and 357 ps at SS on 19 scan enable
             pins of ``u_stream``'s bank 3 copy (38 loads on one BUFx16f net)
============ ====================================================================

Power on the workload was 47.8 mW. A second ECO that repairs slew in the
FF session as well (commit 8d64cad) ended with the same 30 pins. On the
final extraction ``repair_design`` buffers the copy nets (7 buffers) but
leaves the 19 scan enable pins over; that cause is not traced. The
detailed route was judged without the ECO's figures only in the first
sign-off above.
