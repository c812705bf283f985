.. ---------------------------------------------------------------------
.. top_pins.rst
.. Bank pin plans against the top's trial global route
.. ---------------------------------------------------------------------

===========================================
Top runs 6 to 8: bank pin plans and overflow
===========================================

Top run 4 overflowed 195,731 times with every bank pin of the stream
(``in_``, 279 nets) and the limits (``cfg_``, 272 nets) on the bank's west
edge. Each of those nets reaches all four banks, so every one runs the
height of the stack in the west channel, about twice its vertical tracks
(design review R26). Runs 6 to 8 moved these pins and compared the trial
global route of the placed top, five rounds of rip-up at the platform's
layer adjustment of 0.25 (``flow/scripts/congestion.tcl``), on the same
outline and top netlist.

Setup
=====

Run 6 took the abstract of the placement that bank runs 8 and 9
started from. Runs 7 and 8 took the pins from a floorplan of the bank
with each plan (``SETTINGS`` pointing at a copy of the bank's settings)
and the obstructions of that placed abstract, since a floorplan alone
blocks only M1 to M4. For a column plan, the pins of a group are shared
over the M7 columns that the top leaves free, between its kept bands and
clear of its M7 supply pairs, so that a net can run down the stack on one
M7 track. The three plans and the overflow by layer are listed below.

======= ============================================ ======== ======= ======= ======= =======
Run     Pins moved to the north edge                 Total    M2      M3      M5      M7
======= ============================================ ======== ======= ======= ======= =======
4       none                                         195,731  n/a     n/a     n/a     n/a
6       ``in_`` and ``cfg_``, bank x 1 to 186 um     166,575  20,977  110,348 16,118  42
7       ``cfg_`` only, on free M7 columns            105,850  8,638   67,748  16,965  960
8       ``in_`` and ``cfg_``, on free M7 columns     171,137  n/a     n/a     n/a     n/a
======= ============================================ ======== ======= ======= ======= =======

Diagnosis
=========

The congestion reports of runs 6 and 8 put most of the overflow on
horizontal wires over the banks, where the top has no horizontal layer.
A net that comes from ``top_fanout`` in the west channel must run east to
its M7 column in a bank gap (2.208 um, about 140 horizontal tracks) or in
the south channel, and 551 such nets do not fit three gaps and the core
margin. The limits come from ``top_regs`` in the south channel, so their
horizontal runs lie in that channel, and on their own columns they left
only 960 overflows on M7 in run 7. In run 7 the stream, back on the west
edge, makes most of the rest. Its broadcast nets (one ``place`` buffer
driving the pins of all four banks) run up the west channel and spill
over the ingress, where the top has no horizontal layer either.

Outcome
=======

No plan routes. Run 7's plan is the best of the three, and bank run 10
takes it. The pins stay open until the RTL freezes. The stream needs a
change of structure to fit. The ingress's east edge faces all four
banks, so if it drove one registered copy of the stream for each bank,
level with that bank, every copy would cross the west channel straight
and none would run along it. That moves about 840 flops into the ingress
and changes the ingress's and the top's ports, so it goes through design
review first. The item stays pending (``top_channel_routing``).

Not checked: timing of any plan, and the full 50-round global route.
