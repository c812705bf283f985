.. ---------------------------------------------------------------------
.. checks_first_pass.rst
.. The project's own checks on the first full pass
.. ---------------------------------------------------------------------

===================================
Own checks on the first full pass
===================================

The project's own checks were run on bank run 16, ingress run 23 and top
run 14 (files of commit dd68225), after their sign-off runs. Each
excerpt below is copied from the check's output. ``make targets-fail``
then refused every bad input for its expected reason.

Utilization (``make targets-utilization``, global placement)
=============================================================

::

    check_floorplan: rxcm_bank from build/flow/rxcm_bank/5_global_place.odb
    pass utilization: 49.7% (9073 of 18257 um2, base revision)
    check_floorplan: rxcm_ingress from build/flow/rxcm_ingress/5_global_place.odb
    pass utilization: 49.3% (2456 of 4980 um2, base revision)

Channels and M7 bands (``make targets-channels targets-bands``, routed top)
===========================================================================

::

    pass widest channel 11.772 um near (413.6, 41.2), at most 12.0
    pass 2206 of 6590 M7 tracks kept (33.5%) in 19 bands
    pass no M7 signal wires in a band
    pass no M7 supply wires in a band
    pass no M7 pins in a band
    pass abstract: no M7 obstruction or pin in a band

The abstract first failed with 41 M7 shapes in the bands (default bloat,
band blockages written as obstructions), then with 19 (unbloated); the
abstract is now written unbloated and without the band blockages.

SLVT share (``make targets-slvt``, final netlists)
==================================================

::

    Level          Copies     Cells     SLVT  SLVT %
    rxcm_bank           4     68339    10771    15.8  pass
    rxcm_ingress        1     19415     3541    18.2  pass
    rxcm_top            1     12836     3287    25.6  pass
    design              1    305607    49912    16.3  pass

Clocks across the levels (``make targets-clocks``), FAIL
========================================================

::

    Level          Corner Clock     Sinks      Count      Min     Mean      Max    Skew
    rxcm_bank      slow   core_clk  register   10315    370.9    421.8    531.9   161.1
    rxcm_ingress   slow   core_clk  register    3188    274.6    297.1    324.8    50.2
    rxcm_top       slow   core_clk  register    2304    498.0    516.2    541.1    43.1
    rxcm_bank      fast   core_clk  register   10315    235.9    282.1    383.0   147.1
    rxcm_ingress   fast   core_clk  register    3188    179.2    201.7    226.3    47.1
    rxcm_top       fast   core_clk  register    2304    322.7    332.7    343.8    21.2

    Instance    Corner Direction         Paths    Worst  Over
    u_bank0     slow   into partition      325    169.3    46  FAIL
    u_bank3     slow   into partition      325    178.5    46  FAIL
    u_ingress   slow   into partition      187    127.4   187  FAIL
    u_bank0     slow   out of partition    322    -79.5     0  pass
    check_clock_skew: 10 failures

Flat timing (``make targets-flat``), FAIL
=========================================

::

    FAIL func slow setup WNS -593.9 ps, TNS -3081401.8 ps, 18787 failing endpoints
    FAIL func slow hold WNS -51.3 ps, TNS -2716.6 ps, 164 failing endpoints
    FAIL func fast hold WNS -114.3 ps, TNS -81773.5 ps, 2966 failing endpoints
    pass shift slow setup WNS 5267.3 ps, TNS 0.0 ps, 0 failing endpoints
    FAIL shift slow hold WNS -4.3 ps, TNS -8.3 ps, 2 failing endpoints
    FAIL shift fast hold WNS -53.2 ps, TNS -4558.2 ps, 213 failing endpoints

Scan shift (``make check-scan check-scan-fails``, final netlists)
=================================================================

::

    PASS rxcm_bank chain 0: 2579 flops, inverting, 102 cycles matched
    PASS rxcm_bank chain 3: 2578 flops, in phase, 103 cycles matched
    PASS rxcm_ingress chain 0: 797 flops, inverting, 102 cycles matched
    PASS rxcm_top chain 5: 7735 flops, inverting, 130 cycles matched
    PASS rxcm_top chain 7: 82 flops, in phase, 7783 cycles matched
    scan shift of rxcm_top finished after 7864 edges, 0 of 8 chains failed
    PASS scan case: chain 0 broken at init_done, seen by the trace and the shift

Every chain of every level passed (4, 4 and 8). The top's trace had first
failed every chain on its ends, since it read the top's report of
partition segments as end flops; the trace now takes the ends only from
a report whose header names them.

Four-state reset (``make check-reset check-reset-fails``, synthesized netlists)
===============================================================================

::

    PASS power-up reset: 711 core and 60 register cycles with every control output known
    PASS core reset: 264 core and 23 register cycles with every control output known
    PASS register reset: 257 core and 23 register cycles with every control output known
    PASS reset case: the check failed on a register port without reset

IR drop summed over the levels (``make targets-ir``), FAIL
==========================================================

::

    rxcm_top       VDD     17.042    119.00      1.0  u_bank3
    rxcm_top       VSS     14.866    104.00      1.0  u_bank3
    FAIL VDD: top 17.042% + rxcm_bank 2.276% = 19.318%, at most 3.0%
    FAIL VSS: top 14.866% + rxcm_bank 3.224% = 18.090%, at most 3.0%
