.. ---------------------------------------------------------------------
.. ingress_place.rst
.. Ingress placement: scan feedthrough and scan enable
.. ---------------------------------------------------------------------

==============================
Ingress placement, runs 1 to 7
==============================

Run 1 placed the ingress (``make place-ingress``, 4 threads) in its
outline of 17.82 x 288.48 um with the four tag memories in one column.
It reached 49.9% utilization, within the target, and failed timing on
two faults of the flow, not of the design.

The worst path ran from ``scan_in[0]`` straight to ``scan_out[0]``. The
unstitched RTL passes the scan input to the scan output, and both ports
had the channel budget of 450 ps, which leaves nothing of the period:

::

    450.0  450.0 ^ input external delay
     16.5  466.5 ^ scan_in[0] (in)
      0.0  466.5 ^ scan_out[0] (out)
   -450.0  413.8   output external delay
            -52.7   slack (VIOLATED)

The fix gives scan ports a budget of their own in functional mode, 300 ps
each way, since they carry no data there (floorplan and clocks chapter,
section 7.3).

The electrical report showed every scan enable pin at a slew of 31.9 ns:
``scan_en`` reached 2,334 SE pins unbuffered, because the functional
constraints hold it at 0 and repair leaves a constant net alone. The
global placement and placement stages now lift the case analysis on
``scan_en`` and ``test_mode`` before repair, and restore it for the
reports, so the enable is buffered and shift paths are repaired too.

Results
=======

The figures before and after are listed below, at SS with ideal clocks and
placement parasitics.

======================= ================ ================
Figure                  Run 1            Run 2
======================= ================ ================
Utilization (gpl)       49.9%            50.6%
WNS                     -52.7 ps         0 (worst +49.7)
TNS                     -210.9 ps        0
Slew violations         2,334 (SE pins)  0
Worst internal path     +22.8 u_credit   +49.7 u_tag
Memory read, worst      +376.5 ps        +381.3 ps
======================= ================ ================

The worst path of run 2 starts at ``core_rst_n``, which fans out through
four buffer levels to every flop of ``u_tag`` with 358 ps of the 414 ps
that the partition keeps. A register on ``core_rst_n`` inside the ingress
would take that path off the budget before the tree is built.

Run 3
=====

Run 3 placed a later revision of the RTL (11,198 cells) in the outline
redrawn on the 2.16 um grid and for the banks' new height (section 1 of
the floorplan and clocks chapter): 19.008 x 276.48 um. The floorplan check
passes on it.

======================= ================ ================
Figure                  Run 2            Run 3
======================= ================ ================
Outline (core)          17.82 x 288.48   19.008 x 276.48
Utilization (gpl)       50.6%            49.9%
WNS                     0 (worst +49.7)  0 (worst +26.0)
TNS                     0                0
Worst path              core_rst_n to    core_rst_n to
                        u_tag            u_credit
Memory read, worst      +381.3 ps        +324.4 ps
======================= ================ ================

The worst path is again the reset fan-out, now to ``u_credit``:

::

    450.0  450.0 ^ input external delay
     63.7  515.0 ^ input1419/Y (BUFx2_ASAP7_75t_L)
     66.6  581.6 ^ load_slew557/Y (BUFx16f_ASAP7_75t_SL)
    ... three more buffer levels ...
     45.2  808.9 ^ u_credit/_2860_/Y (OA21x2_ASAP7_75t_R)
            26.0   slack (MET)

Runs 4 and 5
============

Runs 4 and 5 are the same netlist in the outlines that followed the
banks' height (section 1.4 of the floorplan and clocks chapter). Run 5 is
the final one, 18.954 x 276.48 um. The floorplan check passes on both,
and the trial global route (``make congestion-ingress``) finds no
overflow.

======================= ================ ================ ================
Figure                  Run 3            Run 4            Run 5
======================= ================ ================ ================
Outline (core)          19.008 x 276.48  19.602 x 267.84  18.954 x 276.48
Utilization (gpl)       49.9%            49.9%            49.6%
WNS                     0 (worst +26.0)  0 (worst +3.7)   0 (worst +15.1)
TNS                     0                0                0
Worst path              core_rst_n to    core_rst_n to    core_rst_n to
                        u_credit         u_tag            u_credit
Memory read, worst      +324.4 ps        +328.3 ps        +325.9 ps
Global route overflow   not run          0 (21.8%)        0 (22.2%)
======================= ================ ================ ================

Not checked at this stage: hold, clock skew and detailed routing, since
no tree or route exists yet.

Runs 6 and 7
============

Run 6 placed the RTL that registers ``core_rst_n`` at the ingress port
(11,200 cells, 1,631.1 um2) in the outline of run 5. Run 7 is the same
netlist in the outline that followed the banks' lower stripes (section
1.4 of the floorplan and clocks chapter), 19.44 x 267.84 um. With the
reset registered, its fan-out no longer leads: the worst path is now the
credit sum in ``u_credit``, 18 levels from ``u_credit`` state to
``returned_npd[8]``:

::

     1    1.1   18.2   39.9  602.2 v u_credit/_2470_/Y (OA21x2_ASAP7_75t_R)
     2    1.7   20.7   68.2  697.5 v u_credit/_2472_/Y (XNOR2x2_ASAP7_75t_R)
     1    0.6   37.5   10.9  740.0 ^ u_credit/_2760_/Y (AOI21x1_ASAP7_75t_SL)
                              88.5   slack (MET)

The figures of runs 5 to 7 are listed below. The floorplan check passes
on run 7.

======================= ================ ================ ================
Figure                  Run 5            Run 6            Run 7
======================= ================ ================ ================
Cells (synthesis)       11,198           11,200           11,200
Outline (core)          18.954 x 276.48  18.954 x 276.48  19.44 x 267.84
Utilization (gpl)       49.6%            49.6%            50.4%
WNS                     0 (worst +15.1)  0 (worst +87.3)  0 (worst +88.5)
TNS                     0                0                0
Worst path              core_rst_n to    u_credit         u_credit
                        u_credit
Memory read, worst      +325.9 ps        not kept         +339.9 ps
Global route overflow   0 (22.2%)        0 (21.9%)        0 (22.4%)
======================= ================ ================ ================

Not checked at this stage: hold, clock skew and detailed routing.
