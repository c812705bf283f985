.. ---------------------------------------------------------------------
.. top_place.rst
.. Top placement on placement-stage partition models
.. ---------------------------------------------------------------------

==========================
Top placement, runs 1 to 3
==========================

The top places its own cells in the channels, with the partitions as
fixed blocks from the abstracts and SS models that ``views.tcl`` writes
from the placed partitions, one corner a session, without a driving
cell. These models have ideal clocks and estimated wires, and the bank's
model comes from the netlist of its run 4, one RTL revision behind the
current one. Every top figure below rests on them and is an estimate.
Since the bank's RTL had moved on, the top was run with the partitions'
views taken as they stood (``make place-top SYNTH_PREREQUISITES_rxcm_top=
SYNTH_KEYS_rxcm_top=``), so the run did not rebuild the bank.

Trials
======

Trials on partition views written from floorplans decided three things
before run 1:

* ``place_macro`` moved the partitions by up to 0.1 um to its own grid,
  which pushed the top bank out of the core. Partitions are now placed by
  database edit on origins that are multiples of 2.16 um.
* The first M7 supply pair fell beside the ingress's own M6 straps, and
  ``check_power_grid`` found the ingress's VSS open. The pairs are now
  offset 1.35 um into each free gap, over the ingress's straps.
* Inclusive regions holding each unit to its channel made global
  placement fail (GPL-0301, then GPL-0305, since a region's rows are kept
  for its members). The units are placed by connectivity instead.

Run 1
=====

Run 1 stopped in global placement. The routability mode inflated the top's
1,716 um2 of cells by 110% inside channels of 12 um, and the placer
diverged:

::

    [INFO GPL-1012] Total routability artificial inflation: 1899.40 (+110.72%)
    [INFO GPL-1014] Final placement area: 3322.27 (+93.66%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The top now places with timing-driven mode only (``place_routability``
0 in its settings). Its wires cross the partitions on M7, which the
placer's congestion estimate of the channels does not see.

Run 2
=====

Run 2 placed the top in the die of 424.44 x 282.96 um. Its channels are
18.0% full. The floorplan check passes on it: die 3:2, channels of 11.99,
11.99 and 10.80 um, 19 M7 bands over 33.3% of the width with no strap
inside, every pin on its edge. The units settled as listed below.

============ ======= ======= =======
Unit         West    East    South
============ ======= ======= =======
top_regs     4,722   0       549
top_merge    2       3,738   2
top_fanout   573     40      1
top_returns  176     0       0
============ ======= ======= =======

Timing after setup repair is listed below, by unit.

================ ========= ==================================================
Unit             Slack ps  Path
================ ========= ==================================================
top_fanout       -390.6    ``u_ingress/cr_ready`` (model, 224 ps) through
                           773 ps of wire to ``u_fanout/pause_valid[3]``
own logic        -171.9    ``u_bank0/out_ready``: the bank model asks
                           803.9 ps of setup at its unregistered pin
top_regs         +54.9     ``u_merge/skid_valid`` to ``u_regs/merge_seen``
top_merge        +147.8    into ``u_merge/app_data``
top_returns      +149.4    into ``u_returns/bank_delivery_valid``
``app_`` outputs +205.4    ``app_func[10]``
================ ========= ==================================================

WNS is -390.6 ps and TNS -2,229.8 ps. Both misses come from the
partitions' ports. ``cr_ready`` leaves the ingress on its west edge for
the link layer, and the top also reads it in ``top_fanout`` and
``top_regs``, so one net runs from the die's west edge to the channels.
The ingress needs a second, registered copy on its east edge. The bank's
``out_ready`` is not registered inside the bank, as its own run shows.

The top's power grid does not pass ``check_power_grid``: the followpins
of the west channel and of the west end of the south channel have no vias
to the straps above them, although M5, M6 and M7 straps cross them. It is
open; the east and south channels connect.

A trial global route of run 2 (``flow/scripts/congestion.tcl``, five
rounds of rip-up) overflows on the vertical layers of the channels:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              584632        232507           39.77%             1 / 19 / 50840
    M5              429180        143197           33.37%             1 / 11 / 19773
    M7              169800         36180           21.31%             0 /  3 / 990
    Total          2367708        564839           23.86%            12 / 37 / 85178

The partitions' abstracts block M1 to M6 over their whole area, so every
north-south wire of the fan-out and the merge must run in a channel of
12 um on M3 and M5, or on the two thirds of M7 outside the bands. This is
the plan's known risk of the 256-bit fan-out and merge: a top that meets
it needs more of its vertical traffic on M7 over the banks (a lower
layer adjustment on M7, or buffering in the channels at the ends of M7
runs), or the fan-out and merge split across the bank stripes.

Not checked at this stage: hold, the top's clock tree against the
partitions' insertion delay, and detailed routing.

Run 3
=====

Run 3 placed the top RTL that gives the top its own registered copy of
the ready for pause and register accept (10,368 cells of its own,
1,466.1 um2) on the views of bank run 6 and ingress run 7, in the die of
411.48 x 274.32 um with channels of 6.43 um (section 1.4 of the floorplan
and clocks chapter). The partition keys were left out of the top's
synthesis key (``SYNTH_PREREQUISITES_rxcm_top= SYNTH_KEYS_rxcm_top=``),
because a change to the CI mode of the placement script had changed
their keys but not their databases. The run took 4 minutes on 4 threads.
The channels are 26.9% full (1,848.7 of 6,867.7 um2), and the floorplan
check passes: die 3:2, channels of 6.43, 6.43 and 10.80 um, 19 M7 bands
over 33.3% of the width, every pin on its edge.

The units settled as listed below.

============ ======= ======= =======
Unit         West    East    South
============ ======= ======= =======
top_regs     1,991   0       3,444
top_merge    0       3,100   663
top_fanout   571     40      3
top_returns  178     0       0
============ ======= ======= =======

Timing meets with no repair. The worst path of each unit is listed below.

================ ========= ==================================================
Unit             Slack ps  Path
================ ========= ==================================================
top_regs         +83.5     ``u_regs/empty[3]`` to
                           ``u_regs/u_capacity/bank_checked[1]``, 13 levels
top_merge        +117.0    ``app_ready`` (port) to ``u_merge/busy``
top_fanout       +118.0    ``u_returns/ready_copy`` to
                           ``u_fanout/pause_valid[3]``
``app_`` outputs +157.3    ``app_data[74]``
own logic        +173.4    into ``u_bank0/out_ready``
top_returns      +295.3    into ``u_returns/bank_cpl_free_valid[0]``
================ ========= ==================================================

Both misses of run 2 are gone: ``cr_ready`` no longer crosses the die,
and the bank model asks no long setup at ``out_ready``. Eleven outputs in
``u_merge`` and ``u_returns`` exceed the slew limit of 320 ps, by up to
31.9 ps, and are left to the repair after the clock tree.

The top's power grid fails ``check_power_grid`` on both nets, with
7,821 shapes of VDD and at least 10,000 instances reported unconnected.
It fails in the same way on the grid database before placement, and on a
trial grid with the old channels of 11.99 um, so the narrower channels
are not its cause. Of the 20 M7 VDD straps, only the first, which lies
over the ingress, is taken as connected. The other 19 are joined to each
other by the two M6 straps of the south channel (39 vias from M6 to M7
there), but not to the first one, since the ingress fills the die's
height beneath it. The check thus appears to start from one supply pin
and not from all of them. The cause was not settled in this run, and
the grid stays open.

A trial global route overflows far more than in run 2, on the vertical
layers of the channels, which are now half as wide:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              463730        307412           66.29%             2 / 12 / 156482
    M5              338657        127315           37.59%             1 /  9 / 36220
    M7              153289         43295           28.24%             0 /  3 / 2037
    Total          1887995        665177           35.23%            18 / 31 / 225773

The figures of runs 2 and 3 are listed below. They rest on
placement-stage partition models and are estimates.

======================= ================ ================
Figure                  Run 2            Run 3
======================= ================ ================
Die                     424.44 x 282.96  411.48 x 274.32
West and east channels  11.99 um         6.43 um
Channel utilization     18.0%            26.9%
WNS                     -390.6 ps        0 (worst +83.5)
TNS                     -2,229.8 ps      0
Slew violations         n/a              11
Global route overflow   85,178           225,773
Power grid check        west channel     both nets open
                        open
======================= ================ ================

Not checked at this stage: hold, the top's clock tree against the
partitions' insertion delay, and detailed routing.
