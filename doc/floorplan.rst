.. ---------------------------------------------------------------------
.. floorplan.rst
.. Floorplan, clocking and port budgets
.. ---------------------------------------------------------------------

===============================
bream-rxcm floorplan and clocks
===============================

1. Outlines
===========

1.1 Utilization
---------------

Every partition outline is set by a utilization of 50% on the base
netlist. Utilization is the standard-cell area after global placement,
with scan flops, clock gates, tap and end cells counted and fill and
decap left out, over the core area less the memory footprints and their
halos. The flow measures the denominator as the area of the placement
rows, because the rows are cut exactly around each memory and its halo.

An outline is drawn from the synthesized cell area and the growth to
global placement, which is made of the scan flops (SDFH is 0.0729 um2
larger than DFFHQN), the tap and end cells, and the buffers of electrical
and timing-driven repair. When the measured utilization misses 50% by
more than two points, the outline is redrawn once from the measured
area. The growth depends on how far timing is missed: the ingress
measured 20%, the bank between 19.6% and 26.5% over the earlier
revisions of its RTL, and 23.5% once its long paths were retimed. The outlines below
are drawn from the measured cell area after global placement.

1.2 Grid of the outlines
------------------------

Each partition has a core margin of 1.08 um on every side. Core heights
are whole numbers of rows (0.27 um) and widths whole numbers of sites
(0.054 um). At the top, every partition origin is a multiple of 0.192 um
in y, the common pitch of M4 and M6, so that the partitions' M4 and M6
pins sit on the top's tracks, and the banks' origin is a multiple of
0.432 um in x, the least common multiple of the site width and the M5
pitch (0.048 um). The top's floorplan checks both and stops otherwise.

1.3 Memory keep-out
-------------------

The area taken from the rows by the memories is given below, as measured
in the first placements. Each memory is 8.36 x 33.6 um with a halo of
1.08 um. Halos of two memories placed back to back overlap, and a pin gap
(section 2.2) keeps its rows.

============ ======== ==================================== ===============
Level        Memories Arrangement                          Rows removed
============ ======== ==================================== ===============
rxcm_bank    15       one row on the south edge            4,975 um2
rxcm_ingress 4        one column on the west edge          1,342 um2
============ ======== ==================================== ===============

1.4 Measured areas and outlines
-------------------------------

The areas of the present base RTL, measured after synthesis and after
global placement (bank run 35, ingress run 38), the outlines drawn for
them, and the area of their rows are listed below.

============ ====== ============ ============ ============= ================= =================
Level        Cells  Synthesis    Placed       Rows          Core (w x h)      Die (w x h)
============ ====== ============ ============ ============= ================= =================
rxcm_bank    67,967 8,728.1 um2  10,917 um2   21,602 um2    396.9 x 66.96     399.06 x 69.12
rxcm_ingress 13,920 2,029.3 um2  2,562 um2     5,215 um2    23.328 x 281.07   25.488 x 283.23
============ ====== ============ ============ ============= ================= =================

At these areas the bank is at 50.5% and the ingress at 49.1%. The bank
is 3.2 times the plan's 21,000 cells and the ingress 0.8 times its
18,000, so the outlines follow the measured figures, not the plan's.

The ingress's width holds its four stream copies (*rxcm_ingress*,
section 2.4), for which it was drawn 77 sites wider (ingress run 14),
and its height reaches 2.206 um above bank 0's top stream row. The
bank's outline was last redrawn when the pick's reads of the addressed
queue's bits grew its synthesized area from 8,001.8 to 8,728.1 um2,
which at bank run 34's growth to global placement would have read
about 56% in the outline of 380.754 x 64.26 um. The bank is now ten rows
taller and 16.146 um wider; CI's placement measured 51.8% there on the
first registered form of the reads (commit cf33c0b), and bank run 35's
global placement 50.5% on the present RTL (``runs/addressed_bits.rst``).

The bank's height is set by the 3:2 die, the channels and the gaps
between banks (section 1.5). With the bank die 69.12 um high, the die is
448.128 x 298.752 um and the west and east channels are 7.200 and 11.772
um wide. The ingress is 283.23 um high, 10.914 um short of the core, and
the space above it is left to the top's cells.

The final revision adds about 2,200 cells to each bank's picker. At the
bank's measured 0.161 um2 a cell after global placement (bank run 35:
10,917 um2 for 67,967 synthesized cells), that is about 354 um2, which
takes the bank from 50.5% to about 52.2% in its outline once frozen. The east end of the bank, where ``bank_pick`` is placed, holds
it without a change of outline.

1.5 Die and channels
--------------------

The die is built from the partition abstracts as follows:

* the ingress is a column on the west edge, from the south core edge;
* the four banks are horizontal stripes stacked north to south
  (``u_bank0`` on top), all in R0, so one abstract serves every copy,
  with a gap of 2.304 um between neighbours;
* the west channel lies between the ingress and the banks, the east
  channel between the banks and the east edge, and the south channel
  under the banks and both channels.

The partitions block M1 to M6 over their whole area, and M7 runs
vertically, so a top wire can run over a bank only north to south and
must reach that M7 track on a horizontal layer from a channel. The gaps
between banks give the top's wires, the merge's among them, such an
entry at every bank boundary. They carry wires only and hold no rows,
since the halo above and below a partition takes half a gap. With rows
there, global placement drew 164 cells into the gaps in a first trial, and
legalization failed on them.

The height is fixed first, and the 3:2 aspect gives the width. The east
channel keeps its set width of 11.772 um, because it already carries about
600 nets at its worst cut, and the west channel takes the rest of the
core width, 443.52 - 25.488 - 399.06 - 11.772 = 7.200 um. The bank
origins are multiples of 0.192 um in y, the common pitch of M4 and M6, so
that every bank pin stays on the top's tracks, and the bank origin x
(2.304 + 25.488 + 7.200 = 34.992 um) is a multiple of 0.432 um, which the
floorplan checks. The sizes are listed below.

============== ========== ====================================================
Item           Size       Content
============== ========== ====================================================
West channel   7.200 um   Stream copies crossing on M4, ``top_returns``,
                          ``top_fanout``
East channel   11.772 um  ``top_merge``, final merge at mid-height beside
                          ``app_``
South channel  10.752 um  ``top_regs`` and its links to the ingress and banks
Bank gaps      2.304 um   Wires only, three gaps
Core margin    2.304 um   Pins and end cells
Die            448.128 x  Height 4 x 69.12 + 3 x 2.304 + 10.752 + 2 x 2.304,
               298.752 um width 1.5 times the height
============== ========== ====================================================

2. Memories
===========

2.1 Abstract
------------

Every memory is ``fakeregfile_128x64``. The facts of its abstract that
set the floorplan are listed below.

==================== ========================================================
Item                 Value
==================== ========================================================
Size                 8.36 x 33.6 um
Signal pins          210 on the west side in R0, on M4, at a pitch of
                     0.144 um, from y = 0.05 to 31.85 um
Inputs               146 (two addresses of 7 bits, data and mask of 64 bits,
                     two enables) and two clocks
Supply               VDD and VSS rails on M4 across the whole width
Obstructions         M1 to M3 over the whole memory, M4 inside the pin edge
==================== ========================================================

2.2 Pin gap
-----------

Memories are placed in mirrored pairs, MY then R0, so that both pin sides
face one shared gap. The gap holds the hold buffers, the read-data
registers and the escape of 420 pins. About five hold buffers are allowed
for each of the 292 inputs (BUFx2, 0.0729 um2) and one register for each
of the 128 read-data bits (SDFHx1, 0.3645 um2), 153 um2 in all. Over the
33.6 um of the pin sides at a local density of 60%, that needs 7.6 um,
rounded to 8.64 um (160 sites). With a halo of 1.08 um on both memories
the gap is 10.80 um. Its 240 M3 and 180 M5 tracks give each of the 420
pins a vertical escape of its own, since every M4 pin track must turn
within the gap.

2.3 Bank row
------------

The bank's 15 memories stand upright in one row on the south edge, in
data-flow order from west to east: the four enqueue-state memories of
``bank_admit``, the four payload memories and three header memories of
``bank_store``, and the four dequeue-state memories of ``bank_deliver``.
The pairs are (enqueue, enqueue) twice, (payload, payload) twice,
(header, header), (header, dequeue) and (dequeue, dequeue), and the last
dequeue memory stands alone in MY, its pins facing the east end. Backs of
neighbouring pairs are placed within one site of each other.

The row starts 43.20 um from the west edge of the core, so
``bank_admit``, the input registers and ``bank_profiles`` have the west
end, and it ends 126 um from the east edge, where ``bank_pick``,
``bank_lists`` and ``bank_deliver`` are placed with the final revision's
cells. The strip above the row, 27.9 um high, spans the whole bank.

Global placement spreads the bank's cells at a target density of 0.54,
close to its utilization, where the ingress uses 0.60. At 0.60 the placer
packed the strip above the row to about 65%, and the tree and hold repair
took it to 75 to 80%, while over the memories only M6 crosses the row
from west to east. A trial global route of that placement overflowed
9,414 times, two thirds of them at bank x = 120 to 140 um, against 5,685
at 0.54 (bank run 13). Most of that overflow was the wiring of
``bank_lists`` itself, and with each list entry checking whether it is
its queue's tail (*Bank partition*, section 5.1) it fell to 882 (bank
run 14).

2.4 Ingress column
------------------

The ingress core is 23.328 um wide, narrower than a pair (27.52 um), so
its four tag memories stand in one column on the west edge of its south
half, all in MY with their pins facing east. The strip east of the
column, 14.16 um wide after the halo, is their pin gap. The stack starts
at the south edge next to ``rsv_`` and leaves 2.16 um between memories.
The stream rows of banks 2 and 3 lie level with the column, so the copies
for those banks and their wires share this strip with the memory pins.

3. Pins
=======

3.1 Edges
---------

Pins are placed by interface edge. Partitions use M4 and M6 on the west
and east edges and M5 on the south edge, with two tracks between pins.
The stream and return pins are the exception (section 3.2), and so are
the ingress's link-layer pins: ``ll_valid``, ``ll_sop``, ``ll_eop``,
``ll_dwen``, ``ll_data[127:0]``, ``ll_digest`` and ``ll_data[255:128]``
stand in that order on M4 from y = 145 to 265 um of the ingress, 0.40 um
apart, so that the input register and the ECRC slices of each group of
bits are placed beside their pins. The edges of each level are listed
below.

============ ======== ======================================================
Level        Edge     Ports
============ ======== ======================================================
rxcm_bank    West     ``in_`` and returns (``arrival_``, ``delivery_``,
                      ``cpl_free_``) on M4 rows, ``limit_``, ``profile_``,
                      status, clock, reset and scan
rxcm_bank    East     ``pause_``, ``out_``
rxcm_bank    North    None
rxcm_ingress West     ``ll_``, ``cr_``
rxcm_ingress South    ``rsv_``
rxcm_ingress East     ``bank_in_`` and bank returns on M4 rows level with
                      each bank; ``window_``, ``cpl_space_``, other
                      configuration and status, clock, reset and scan in
                      the lowest 14 um, beside the south channel
rxcm_top     West     ``ll_``, ``cr_``
rxcm_top     East     ``app_``
rxcm_top     South    ``rsv_`` below the ingress; ``reg_``, clocks, resets
                      and scan below the south channel
============ ======== ======================================================

3.2 Stream and return rows
--------------------------

Every stream and return bit crosses the west channel on one straight M4
wire, so the ingress pin and the bank pin of a bit stand at one height.
The rows are on M4 only, because M4 carries no power strap at any level,
while the M6 straps would block some of them (*bream-rxcm design review*,
section 5.1, R30). Each bit has its own row, and the 299 rows of a bank
(279 stream and 20 return bits) are spread over bank y = 4 to 56 um on M4
tracks, with three tracks (0.144 um) or more between rows. The window's top is set by bank 0:
the ingress's north edge stands 2.206 um above bank 0's top row, 10.914
um below the core edge. The rows run south to north in the order listed
below (``flow/scripts/stream_pins.tcl``), each port from bit 0 up.

==================================================== ======= =============
Ports                                                Bits    Kind
==================================================== ======= =============
``arrival_valid``, ``arrival_nonposted``,            7       Return
``arrival_data``
``delivery_valid``, ``delivery_nonposted``,          7       Return
``delivery_data``
``cpl_free_valid``, ``cpl_free_rows``                6       Return
``in_valid``, ``in_sop``, ``in_eop``, ``in_drop``    4       Stream
``in_class``, ``in_func``, ``in_dwen``               19      Stream
``in_data``                                          256     Stream
==================================================== ======= =============

The bank places row i at its own y. The ingress places the same bit of
bank b (``bank_`` port, slice b) at that y plus the offset of bank b's
origin from the ingress origin in the top: the south channel
(10.752 um) plus whole bank pitches of 69.12 + 2.304 = 71.424 um. The
offsets are 225.024, 153.600, 82.176 and 10.752 um for banks 0 to 3.
M4 tracks lie at 0.012 um plus multiples of 0.048 um at every level, and
partition origins are multiples of 0.192 um, so a row on a bank track is
on an ingress and a top track too. The top floorplan checks that every
bit of every bank has the same layer and height on both pins and stops
otherwise.

4. Routing layers
=================

Partitions route M2 to M6 and have their supply pins on M6. The top routes
M2 to M7 and has its supply pins on M7. ASAP7's M7 runs north to south,
so top wires cross a partition only in that direction, and west-to-east
travel happens inside the partitions or in the south channel.

A third of the M7 tracks over the whole die is kept for the chip's
PHY-to-core routes, as M7 routing blockages of the top. The die width is
split into the whole number of periods that fits the nominal pitch of
21.60 um, and each period holds one band, a third of the period plus one
M7 pitch wide, because a track counts as kept only where its whole wire
lies in the band. The bands are shifted east by the least amount that
leaves the west channel's centre, with 1.864 um each side for an M7
supply pair, in a gap. The top's M7 supply straps never enter a band. In
top run 21's floorplan, in the previous outline, the die width of
431.982 um gave 19 periods of 22.736 um and bands of 7.643 um, band k
starting at x = (k + 1/3) x 22.736 + 3.076 um (band 0 from 10.655 to
18.298 um, band 18 from 419.901 to 427.544 um), with the west channel's
centre at 31.527 um. The present die width of 448.128 um holds 20
periods by the same rule; no top floorplan has drawn them yet.

5. Power grid
=============

The partitions use M1 and M2 followpins and straps on M5 (0.12 um) and M6
(0.288 um) at a pitch of 5.4 um, with their supply pins on M6. The memory
rails on M4 meet the M5 straps above them. The top adds M7 straps
(0.544 um wide, 0.64 um apart) that join the partitions' M6 pins and the
channel grid: one VDD and VSS pair in each gap between bands, at the band
period of 22.736 um from x = 3.654 um, and one more pair centred over the
west channel at 31.527 um. The static drop of 3% a rail is shared as 2%
in each partition and 1% at the top. The partitions' grids and the
top's pass ``check_power_grid``, the top's on both nets since top run 4.

6. Clocks
=========

6.1 Clock plan
--------------

The clocks of the design are listed below.

========== ========== ========== ==================================================
Clock      Functional Shift      Reaches
========== ========== ========== ==================================================
core_clk   888.8 ps   10 ns      Every partition and the channel registers
reg_clk    10 ns      10 ns      ``top_regs`` in the south channel only
========== ========== ========== ==================================================

``core_clk`` enters on the south edge below the south channel. Each
partition builds its own tree from its clock pin, which is on the west
edge of a bank and the east edge of the ingress, both facing the west
channel. The top's tree drives those pins and the channel registers, and
is balanced to the partitions' measured insertion delay, which the
partitions' timing models carry as clock tree path arcs, so that skew at
the boundary registers stays inside the hold margin.

The tree is built from BUFx4, BUFx8 and BUFx12f cells in SLVT, with a
BUFx12f root, on M4 to M6, and its wires are estimated on M5 (about
19 ohm/um, against the platform's 51 for M2). Memory clock pins are taken
off the clock net before the tree is built, since the tree builder would
otherwise give them a tree of their own. After the tree, each memory gets
a BUFx12f of its own beside its clock pins, fed from the net above the
nearest register leaf that hangs on the memory clock through buffers
alone. A memory's two clock pins load 50 fF, and hung on a register leaf
directly they were clocked 100 ps after the flops in a first run of the
ingress (268.7 ps against 160 to 210 ps); with their own buffer the
spread of the ingress tree fell to 50 ps at SS. Note that a leaf behind a
clock gate must never serve, since it would gate the memory: in bank run
8 the nearest leaf was a gated one for 13 of the 15 memories.

In the bank the tree's buffers are kept out of the memory row, and out
of a margin of 2.16 um above it, while the tree is built. Over a memory
only M5 and M6 are free, so a clock wire that runs east to west inside
the row must take M6 or go round the row, which the placement estimate
does not see. A buffer that the builder leaves in the row is moved just
north of it, and a clock net whose sinks lie in two gaps of the row, or
in a gap and beside the row, gets a copy of its driving buffer for each
further gap. The bank's clock wires then enter the row only from the
north. The margin keeps the tree off the first row above the memories,
whose rail is the weakest of the bank's grid.

The tree builder balances the branches behind the bank's clock gates
only coarsely. After the bank's tree the registers' arrivals spread from
285 to 376 ps at SS, and the gated branches, clocked early, gave most of
the hold misses. ``clock_balance.tcl`` therefore walks the built tree
from the root and puts a chain of BUFx2 cells ahead of every branch whose
latest sink arrives more than one buffer before the target, the 97th
percentile of all sink arrivals. On the bank this took 264 buffers and
left the sinks between 330 and 376 ps (bank run 8).

Hold is repaired after the tree in a session for each corner, FF first
and then SS, because with both corners loaded the repair on the bank
made no visible progress in two hours. Scan links are mended first with
HB delay cells at their SI pins, where no functional path passes. The
rest is left to the resizer.

``reg_clk`` is asynchronous to ``core_clk``. Every crossing is bounded by
``set_max_delay -ignore_clock_latency`` to one core period, with hold
removed between the two clocks only. The register port's address, data
and direction are held while the synchronized request is seen, which is
what makes that bound sufficient.

6.2 Modes
---------

Each level has a functional and a shift constraint file. In functional
mode ``scan_en`` and ``test_mode`` are held at 0 by case analysis, and in
shift mode at 1, with every clock at 10 ns and a budget of 4 ns on every
port. The scan flops are swapped in before global placement and stitched
by location after global placement, before electrical repair, so that
repair buffers the chains with the rest.

6.3 Scan chains
---------------

Each partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``.
The flops are split into four slices along the partition's long side,
and each chain runs through its slice row by row, turning at each row's
end. The top has eight chains. Chains 0 to 6 run on ``core_clk`` and join
the 20 partition chains, longest first onto the shortest chain, with the
top's own ``core_clk`` flops ordered down the west channel, along the
south channel and up the east channel, so that no scan hop crosses the
die (functional mode times the scan inputs too). Chain 7 holds the
``reg_clk`` flops. A synchronizer's first stage is stitched just ahead of
its second stage, so that it drives no other scan input and never ends a
chain. ASAP7's scan flop has only an inverted output, so a chain inverts
at every stage. ``scripts/check_chains.tcl`` traces every chain from
``scan_in`` to ``scan_out`` through repeaters and fails on a flop that is
on no chain, a chain that mixes clocks, or one that ends on a first stage.

7. Port budgets
===============

7.1 Chip ports
--------------

The top's port budgets are the specification's, counted from the mean
arrival of the port's clock at the registers, with a BUFx4 driver and a
10 fF load.

========== ========= ===================================================
Ports      Clock     External delay, max (min 0)
========== ========= ===================================================
``ll_``    core_clk  355 ps input
``cr_``    core_clk  355 ps output
``app_``   core_clk  445 ps input and output
``rsv_``   core_clk  400 ps input and output
``reg_``   reg_clk   4 ns input and output
all        both      4 ns in shift mode
========== ========= ===================================================

7.2 Boundary paths
------------------

Every partition port is registered inside the partition, and the top
registers each partition output once in its channel. A boundary path is
therefore one of two register-to-register segments: from a partition
register through its port to a channel register, or from a channel
register through a partition port to a partition register. Each segment
has the period less the setup uncertainty, 888.8 - 25 = 863.8 ps, shared
between the partition and the top.

The share of each side is sized at about twice its estimate at SS with the
5% derate, because the clock tree adds skew and routing adds delay after
placement:

* partition side: a port register placed at its pin, with clock to QN of
  75 ps and one buffer of 40 ps to the pin, or one buffer and 25 ps of
  setup from the pin, about 120 ps with derate;
* top side: a channel register's 75 ps, up to 150 um of buffered wire to
  the farthest bank of a fan-out to four, about 150 ps, and 25 ps of
  setup, about 230 ps with derate.

The top is given 450 ps and the partition the remaining 413.8 ps. The
partitions' ports on the chip edge get the chip's budget and a further
20 ps for the top's wire from the die edge to the partition pin, which
is under 5 um because the ingress abuts the west and south edges.

The stream copies have no channel register. A copy runs from its register
in the ingress straight to the bank's input register, so the one segment
is shared by two partitions. With 450 ps on both sides each could use
413.8 ps, which would leave 888.8 - 25 - 2 x 413.8 = 36.2 ps for the
crossing and the skew between the two partitions' port registers. The
bank keeps 450 ps on ``in_``, and the ingress's stream outputs get 600 ps,
which leaves the ingress 263.8 ps for a copy register at its pin. The
crossing and the skew then have 863.8 - 413.8 - 263.8 = 186.2 ps, of
which the 8.2 um M4 wire across the west channel takes under 1 ps.

7.3 Partition budgets
---------------------

The external delays in the partitions' functional constraints are listed
below, counted from the mean arrival of ``core_clk`` at the partition's
registers. Minimum delays are 0, so every input keeps its hold check.

============ ============================================ ========= =========
Level        Ports                                        Input     Output
============ ============================================ ========= =========
rxcm_bank    ``in_``, ``limit_``, ``profile_``,           450 ps    450 ps
             ``pause_``, ``out_ready``, ``core_rst_n``;
             returns, status, ``profile_done``, ``out_``
rxcm_ingress ``ll_`` / ``cr_``                            375 ps    375 ps
rxcm_ingress ``rsv_``                                     420 ps    420 ps
rxcm_ingress Bank returns, configuration, status,         450 ps    450 ps
             ``core_rst_n``
rxcm_ingress ``bank_in_`` (stream copies)                           600 ps
both         ``scan_in``, ``scan_out``                    300 ps    300 ps
============ ============================================ ========= =========

Scan ports carry no data in functional mode. They are timed so that no
endpoint is unconstrained, at 300 ps each way. In shift mode every
partition port has 4 ns.
