.. ---------------------------------------------------------------------
.. bank_place.rst
.. Bank placement: outlines and long paths
.. ---------------------------------------------------------------------

=============================
Bank placement, runs 1 to 3
=============================

Run 1
=====

Run 1 placed the RTL with ``HDR_ENTRIES`` = 128 (71,212 cells) in a first
outline of 392.04 x 67.50 um, drawn from the first synthesis with a growth
of 20% (``make place-bank``, 7 threads). Global placement took 25 minutes
and measured 49.1% utilization, a growth of 19.6%.

Timing at global placement, before any setup repair, missed the target by
700 ps. The worst path of each unit is listed below.

============== ========= ================================================
Unit           Slack ps  Path
============== ========= ================================================
bank_pick      -736.6    ``u_deliver/check_entry`` through ``u_lists``
                         to ``u_pick/ready[1022]``, 30 levels
bank_deliver   -561.4    ``out_ready`` (port) through ``u_deliver`` and
                         ``u_store`` to ``u_deliver/row[2]``
bank_lists     -526.9    ``u_deliver/check_entry`` to ``u_lists/first``
bank_store     -450.5    ``out_ready`` (port) to ``u_store/free_map``
bank_admit     -81.4     ``u_admit/read_func`` to
                         ``u_admit/commit_below_ceiling``, 19 levels
bank_profiles  -37.9     ``u_admit/profile_new`` to ``u_profiles/min_sum``
out_data       -18.8     ``u_deliver/out_data`` register to the port
============== ========= ================================================

The two leading paths are in the RTL. The first is the search for a
queue's first entry over all header entries, in ``bank_lists``, which
feeds the ready bits of ``bank_pick`` in the same cycle:

::

     61.9   61.9 v u_deliver/check_entry[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     73.8  400.1 v u_lists/wire24643/Y (BUFx16f_ASAP7_75t_R)   fanout 56
    ... 7 levels in u_lists ...
     53.4  834.5 v u_lists/_27756_/Y (AND2x2_ASAP7_75t_R)
    ... 14 levels in u_pick ...
     11.3 1571.3 ^ u_pick/_49177_/Y (NOR2x1_ASAP7_75t_SL)
           -736.6   slack (VIOLATED)

The second starts at the port ``out_ready``, which is not registered in
the bank, against the partition's rule that every port is, and runs
through the delivery and the free map of ``bank_store``. No placement or
repair closes either, so the place stage repairs only the worst tenth of
the failing endpoints, to keep the run short, until the RTL changes.

The admission loop of requirement 9 (``u_admit/read_func``, the bypass
compare, then the minimum and ceiling compares) misses by 81 ps before
repair.

Run 2
=====

The RTL then moved to ``HDR_ENTRIES`` = 96 (68,215 cells). The outline was
redrawn on the 2.16 um grid (floorplan and clocks chapter, section 1.2)
as 382.212 x 64.80 um from the synthesized area and a growth of 20%.
Global placement measured 52.8%:

::

    cell_area_um2 10450.8
    row_area_um2 19792.6
    utilization 0.5280

The growth from synthesis had risen to 24.6%, since the timing-driven
placement buffers the long paths above. The run was stopped before setup
repair and the outline redrawn once from the measured area, which also
moved the bank to the next step of height (386.532 x 66.96 um), the only
one that keeps the die at 3:2 with channels of at most 12 um.
