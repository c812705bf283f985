.. ---------------------------------------------------------------------
.. bank_place.rst
.. Bank placement: outlines and long paths
.. ---------------------------------------------------------------------

===========================
Bank placement, runs 1 to 6
===========================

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

Run 3
=====

The RTL changed again before run 3 (57,083 cells, 7,467.6 um2). The
outline was drawn at the bank height that keeps the die 3:2, 370.332 x
62.64 um, with a growth of 22%. Global placement measured 51.8%, within
the two points allowed, and a growth of 26.5%. It left channels of 4.05
and 8.86 um beside the banks, too narrow for the fan-out and the merge.
Setup repair started from a WNS of -493 ps over 4,712 failing endpoints:

::

    [INFO RSZ-0099] Repairing 471 out of 4712 (10.00%) violating endpoints...
       0* | ... | -493.341 |  -360774.2 | -1169433.0 |   4712 | u_pick/ready\[344\]$_DFFE_PP_/D

The run was stopped there, and the bank moved one step of height up with
both channels at 12 um (section 1.4 of the floorplan and clocks chapter).

The revisions of the RTL that these runs met are listed below.

============================== ======= ========= ===============
RTL revision                   Cells   Area um2  Outline run
============================== ======= ========= ===============
HDR_ENTRIES 128, first         72,174  8,967.3   none
HDR_ENTRIES 128, second        72,086  8,983.9   none
HDR_ENTRIES 128, third         71,212  8,829.9   1
HDR_ENTRIES 96, first          66,860  8,274.5   none
HDR_ENTRIES 96, second         68,215  8,389.4   2
HDR_ENTRIES 96, third          57,083  7,467.6   3, 4
============================== ======= ========= ===============

Run 4
=====

Run 4 placed the same netlist as run 3 in the final outline, 372.870 x
64.80 um. Global placement measured 49.2%, and the check and the CI
reports pass on it (``make ci-place-bank``). Setup repair of the worst
tenth of the failing endpoints took WNS from -725.6 to -456.8 ps. The
worst path of each unit after detailed placement is listed below.

============== ========= ================================================
Unit           Slack ps  Path
============== ========= ================================================
bank_pick      -456.8    ``u_admit/back_func`` to ``u_pick/ready[352]``
bank_deliver   -449.9    ``out_ready`` (port) to ``u_deliver/row[2]``
bank_store     -445.8    ``out_ready`` (port) to ``u_store/free_map[41]``
bank_admit     -415.9    ``u_admit/read_func`` to
                         ``u_admit/commit_below_ceiling[1]``, 21 levels
bank_lists     -400.2    ``u_admit/back_func`` to the enable of
                         ``u_lists/g_entry[53].u_link_gate``
bank_profiles  -386.0    ``u_profiles/step`` to ``u_profiles/min_sum[9]``
out_data       -137.4    ``u_deliver/out_data[40]`` register to the port
============== ========= ================================================

The requirement 9 loops, from ``reports/loops.rpt``, both miss: the
admission loop (``u_admit/read_func`` through the bypass compare to
``commit_below_ceiling``) by 415.9 ps, and the delivery loop
(``u_deliver/check_entry`` to ``u_deliver/take_valid``) by 448.0 ps. The
enqueue memories' read data also reaches ``commit_below_ceiling`` through
16 levels:

::

    239.8  239.8 ^ u_admit/g_enqueue[2].u_enqueue/u_macro/rdata_out[8]
    156.5  688.2 ^ u_admit/place20922/Y (BUFx2_ASAP7_75t_L)   fanout 17
     ... 8 levels ...
     35.3 1154.1 ^ u_admit/_4956_/Y (AND4x1_ASAP7_75t_SL)
           -358.4   slack (VIOLATED)

The output register of ``out_data`` sits next to the payload memories,
about 170 um west of the east pins, and the way to the pin takes 440 ps
of buffered M4 and M6. Every one of these paths needs an RTL change: a
register between the first-entry search and the ready bits, a register
on ``out_ready`` inside the bank, fewer levels between the enqueue read
data and the charge compares, and a second output stage near the east
edge. The header memories' reads miss by up to 87 ps and the payload
memories' reads meet.

======================= ============ ============ ============ ============
Figure                  Run 1        Run 2        Run 3        Run 4
======================= ============ ============ ============ ============
Cells (synthesis)       71,212       68,215       57,083       57,083
Outline (core)          392.04 x     382.212 x    370.332 x    372.870 x
                        67.50        64.80        62.64        64.80
Utilization (gpl)       49.1%        52.8%        51.8%        49.2%
WNS before repair       -736.6 ps    not run      -493.3 ps    -725.6 ps
WNS placed              not run      not run      not run      -456.8 ps
TNS placed              not run      not run      not run      -1,299,585 ps
Slew violations         n/a          n/a          n/a          9
======================= ============ ============ ============ ============

The placed database has no unplaced cell, both supplies connect, and
check_setup finds nothing. Not checked at this stage: hold, clock skew and
detailed routing. The RTL changed again while run 4 was placed, so its
figures are those of the netlist of run 3.

Congestion of run 4
===================

A trial global route of run 4 (``flow/scripts/congestion.tcl``, five
rounds of rip-up, no clock tree) leaves overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              519629        344419           66.28%             4 /  0 / 712
    M3              713769        437024           61.23%             1 /  5 / 1786
    M4              555359        348232           62.70%             5 /  1 / 718
    M5              572880        184250           32.16%             1 /  5 / 1265
    M6              412045        254490           61.76%             3 /  1 / 408
    Total          2773682       1568415           56.55%            14 / 12 / 4889

Of the 3,391 congested cells of the report, 1,857 lie in the west 40 um of
the bank, where the 256-bit stream, the 272 configuration bits and the
returns meet ``bank_admit`` and ``bank_profiles``, and 970 in the pick
region 280 to 320 um from the west edge. The pin gaps between the memory
pairs hold only the 523 of the first pair's neighbourhood, so the gap of
section 2.2 of the floorplan and clocks chapter serves its pins. Most
overflow is in the strip above the memories (30 to 60 um up). A fifty-round
route ran past 30 minutes and was stopped. The figures are estimates: the
clock tree, hold buffers and the RTL's fixes for the long paths will move
them.

Run 5
=====

The retimed RTL (55,527 cells, 7,386.3 um2) registers the ready updates
on the removal side a cycle later, releases the ordering barriers per
entry, puts a skid buffer on the output with ``out_ready`` through one
gate, and moves the admission compares a stage earlier. Run 5 placed it
in the outline of run 4 (``make place-bank``, 4 threads). Timing-driven
placement met a worst slack of -176 ps in its first pass, against
-630 ps on the RTL of run 4, so it buffered less, and utilization fell
to 47.5%, a growth of 23.5% from synthesis:

::

    cell_area_um2 9120.9
    row_area_um2 19187.2
    utilization 0.4754

That misses 50% by more than two points, so the run was stopped at the
start of setup repair and the outline redrawn once. Setup repair had
started from the figures below, a sixth of run 4's WNS:

::

    [INFO RSZ-0094] Found 2721 endpoints with setup violations.
       0* | ... | -120.564 |   -75290.9 |  -120786.6 |   2721 | u_pick/stage_fresh\[5\]$_DFF_P_/D

At a bank height of 64.80 um the 3:2 die and channels of at most 12 um
hold the bank at 372.87 um or wider, so the bank cannot shrink at that
height. The outline moved one step of height down, to 370.548 x 62.64 um,
drawn at 50% from the measured area. The die became 411.48 x 274.32 um
with channels of 6.43 um (section 1.4 of the floorplan and clocks
chapter), and the ingress was redrawn to the new height.

Run 6
=====

Run 6 placed the same netlist in the new outline (6 threads, 22 minutes
from the floorplan to the views). Global placement measured 50.0% (9,122.6
of 18,236.4 um2). Setup repair of the worst tenth of the 3,047 failing
endpoints took WNS from -114.3 to -27.0 ps:

::

       0* | ... | -114.295 |   -77046.1 |  -140413.8 |   3047 | u_pick/stage_fresh\[6\]$_DFF_P_/D
    final | ... |  -26.359 |    -1627.7 |    -1017.3 |    146 | u_pick/class_last\[4\]\[0\]$_SDFF

The placed WNS of -27.0 ps is within the target of about -44 ps. The
worst path of each unit after detailed placement is listed below.

============== ========= ================================================
Unit           Slack ps  Path
============== ========= ================================================
bank_pick      -27.0     ``u_pick/stage_group[0]`` to
                         ``u_pick/class_last[4][0]``, 25 levels
bank_deliver   -11.0     header memory read (``u_store/g_header[2]``)
                         through ``u_deliver`` and ``u_store`` to
                         ``u_deliver/row[5]``, 20 levels
bank_lists     -9.5      ``u_admit/append_tail_select[7]`` to
                         ``u_lists/linked[78]``, 16 levels, through a
                         buffer of fanout 46
bank_store     +2.7      header memory read to ``u_store/free_map[68]``
bank_admit     +9.4      ``u_admit/commit_below_ceiling[1]``
outputs        +54.1     ``delivery_nonposted`` (port)
bank_profiles  +94.2     ``u_profiles/addend[15]``
============== ========= ================================================

The delivery path starts at a header memory's read data (239.8 ps with
the memory's derate) and crosses 19 levels, against the rule that a read
should reach a register through little logic:

::

    239.8  239.8 v u_store/g_header[2].u_header/u_macro/rdata_out[8] (fakeregfile_128x64)
     21.3  261.1 ^ u_deliver/_3225_/Y (NOR2x2_ASAP7_75t_SL)
     ...
     35.6  850.6 v u_deliver/_6018_/Y (AO21x1_ASAP7_75t_R)
           -11.0   slack (VIOLATED)

The requirement 9 loops (``reports/loops.rpt``) now close or nearly
close: the admission loop in ``u_admit`` at +9.4 ps, and the delivery
loop in ``u_deliver`` at -1.7 ps. The electrical report is empty, both
supplies connect, and check_setup finds nothing.

The figures before and after the retiming and the new outline are listed
below.

======================= ================ ================ ================
Figure                  Run 4            Run 5            Run 6
======================= ================ ================ ================
Cells (synthesis)       57,083           55,527           55,527
Outline (core)          372.870 x 64.80  372.870 x 64.80  370.548 x 62.64
Utilization (gpl)       49.2%            47.5%            50.0%
WNS before repair       -725.6 ps        -120.6 ps        -114.3 ps
Failing endpoints       4,712            2,721            3,047
WNS placed              -456.8 ps        not run          -27.0 ps
TNS placed              -1,299,585 ps    not run          -1,824.5 ps
Slew violations         9                n/a              0
======================= ================ ================ ================

Not checked at this stage: hold, clock skew and detailed routing.

Congestion of run 6
===================

A trial global route of run 6 (five rounds of rip-up, no clock tree)
leaves a quarter of the overflow of run 4:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              490395        252475           51.48%             3 /  0 / 299
    M4              530227        270873           51.09%             3 /  0 / 588
    M6              395266        213314           53.97%             3 /  0 / 411
    Total          2641437       1113545           42.16%            11 /  3 / 1307

Of the 1,051 congested cells of the report, 1,034 lie between 80 and
160 um from the west edge, in the memory row, where the payload memories'
write data crosses the pin gaps of the payload pairs horizontally. The
west end, which held most of run 4's overflow, is clear. The figures are
estimates, since the clock tree and hold buffers will move them.

Run 17: restructured long paths
===============================

Run 16 missed setup on extraction on a few cones that closed only
narrowly on the placement estimate: ``out_ready`` selecting the load of
the 276 output registers, the commit's emptiness check from the entry at
stage W through ``u_lists`` into the ready bits, the header memory's read
data through the first payload row into the row free map, and the held
count compare after the enqueue memory's read. Commit 804e466 changes the
RTL without changing what the ports see or the latency (19 cycles on the
bench):

* a two-entry output queue, whose entries load without ``out_ready`` and
  whose port multiplexer is selected by a register (section 8.1 of the
  bank chapter);
* queue matches for the append registered at stage 2 in every entry, so
  the commit's check is one gate an entry and an OR tree (section 5.1);
* the next payload row taken from the link of the row read last, with
  rows freed a cycle later from registers (section 8.1);
* the held count compared at the commit from registers (section 5.3), and
  the profile differences of ``bank_profiles`` formed before their
  selection.

Run 17 is the bank from synthesis to the clock tree on 4 threads in the
outline of run 16, with the flow files of commit dbd534a. For reference,
run 16's RTL was placed the same way in a build folder of its own. The
worst slack per unit is listed below, on placement parasitics, and after
the tree against run 16's tree.

=============== ============= ========== ============= ===========
Unit            Run 16's RTL  Run 17     Run 16        Run 17
                placed        placed     tree          tree
=============== ============= ========== ============= ===========
``u_deliver``   -87.7         -26.8      -138.1        -66.5
``u_pick``      -84.2         -52.6      -241.7        -100.9
``u_store``     -77.8         +18.9      -102.1        -13.9
``u_admit``     -74.4         +29.0      -86.6         +12.6
``u_lists``     -52.0         +86.9      -202.7        +34.9
outputs         +12.5         -64.5      +7.0          -64.1
``u_profiles``  +40.7         +97.7      +25.5         +73.6
TNS             -170,056      -45,946    n/a           -193,833
=============== ============= ========== ============= ===========

Synthesis gave 56,842 cells (run 16: 55,053), 1,035 of them flops more,
and placement 51.25% of the row area (49.75% for run 16's RTL in the same
outline), with 64,365 cells after placement repair (62,819).

The three cones that run 16 failed on are gone from the worst paths. What
is left on placement is the port multiplexer and the ready bits:

::

     2    1.8   35.1   62.0   62.0 v u_deliver/output_select$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    12   35.6   40.5   36.3   98.3 v u_deliver/place21643/Y (BUFx10_ASAP7_75t_SL)
    12   18.9   23.9   51.4  149.7 v u_deliver/place21640/Y (BUFx12f_ASAP7_75t_SL)
     6    9.0   29.1   36.8  186.4 v u_deliver/place21637/Y (BUFx3_ASAP7_75t_SL)
     1    5.2   28.4   39.5  225.9 v u_deliver/_4620_/Y (OA21x2_ASAP7_75t_SL)
     1   42.1   26.9   38.2  264.1 v place14546/Y (BUFx10_ASAP7_75t_SL)
     1    1.3   28.1  182.8  446.9 v place5209/Y (BUFx6f_ASAP7_75t_SL)
                             -64.5   slack (VIOLATED)

The output entries sit at a median of 168 um from the west edge, near
the payload memories, with 235 ps of slack on their inputs, and the
multiplexer drives 183 ps of wire to the east port. The select fans out
to 276 multiplexers through three buffers. The ready path from the entry
at stage W still crosses 13 gates and 10 buffers, most of them in the OR
over the 96 entries and the fan-out of ``append_first`` to the ready
bits. After the tree the
worst ``u_pick`` path is the pause decoder from ``pause_func`` into the
pause bits (-100.9 ps), and the worst ``u_deliver`` path is the removal
forwarded into stage M (``take_word``).

The tree's hold sessions left hold at +9.3 ps at FF and +25.1 ps at SS,
with setup at -100.4 ps (TNS -193,167 ps). Not checked: global and
detailed routing, extraction and sign-off. The utilization is 1.25 points
over the 50% of the outline rule.
