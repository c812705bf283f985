.. ---------------------------------------------------------------------
.. plan.rst
.. Specification of bream-rxcm
.. ---------------------------------------------------------------------

=================================
bream-rxcm specification
=================================

1. Design
=========

bream-rxcm is the receive credit and queue manager of a PCIe Gen5 x8
endpoint, one of two in a SmartNIC whose x16 host port bifurcates. It sits
between the controller's link layer and the NIC fabric. It takes the link
layer's 256-bit TLP stream, checks ECRC and format, maps each TLP to one of
2,048 functions, stores it in the bank that owns the function, returns link
credit, and delivers TLPs round-robin over functions under the PCIe
ordering rules on a 256-bit valid/ready application port. The transmit side
reserves completion space for its reads, because completion credit is
advertised infinite. The core runs at 1.125 GHz in ASAP7, and a 100 MHz
register clock serves the configuration port.

The design is built in three levels, whose names are fixed and are used by
the sign-off limits. They are listed below.

========= ================ =========================== ======= =============
Level     Module           Instances                   Macros  Planned cells
========= ================ =========================== ======= =============
Top       ``rxcm_top``     1                           0       11,000
Ingress   ``rxcm_ingress`` ``u_ingress``               4       18,000
Bank      ``rxcm_bank``    ``u_bank0`` to ``u_bank3``  15 each 21,000 each
========= ================ =========================== ======= =============

The four banks are one hardened block placed four times. A bank owns the
512 functions whose bits [10:9] equal its number. It takes no parameter
override and no bank number, because the top removes the bank select bits
from the function number. Every memory is the two-port 128x64 macro
``fakeregfile_128x64`` behind the wrapper ``rxcm_ram_128x64``. Clock gates
and synchronizers are used only through ``rxcm_clock_gate`` and
``rxcm_sync``.

The main figures are listed below. The interface gives every port and
register and the behaviour at the ports in full.

=============================== ==============================================
Figure                          Value
=============================== ==============================================
Core clock                      1.125 GHz (888.8 ps)
Functions                       2,048 in four banks of 512
Input and output                One 256-bit beat a cycle each
Sustained 256-byte writes       One TLP every 9 cycles
Sustained header-only TLPs      One TLP a cycle
Header latency                  At most 20 cycles, without contention
Tags                            1,024
Header entries per bank         ``HDR_ENTRIES``, 96 to 128 (section 8)
Payload per bank                128 rows of 32 bytes (4 KB)
Memories                        64 two-port 128x64 macros
Cells (requirement)             About 113,000, about 122,000 in the final
                                revision
=============================== ==============================================

The specification is made of this chapter and the chapters listed below.

================================== ==========================================
Chapter                            Content
================================== ==========================================
bream-rxcm interface               Ports, TLP format, credit, reservation,
                                   delivery, registers, resets, collisions
Partition interfaces               Signals between the partitions and the top
rxcm_ingress                       Ingress partition
Bank partition                     Bank partition
Top level                          Channels, merge, registers and resets
bream-rxcm bank model checking     Murphi models of the bank
bream-rxcm floorplan and clocks    Outlines, memories, pins, power, clocks,
                                   port budgets
bream-rxcm verification            Testbench, runs and their coverage
bream-rxcm design review           Review findings and their coverage
================================== ==========================================

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The design has two clocks, which are listed below. Every flop is a scan
flop, and every clock gate has its test enable on ``scan_en``.

=========== ================= ================= ============= ==============
Clock       Functional        Scan shift        Levels        Relation
=========== ================= ================= ============= ==============
core_clk    888.8 ps          10 ns             every level
reg_clk     10 ns             10 ns             top only      asynchronous
=========== ================= ================= ============= ==============

Setup uncertainty is 25 ps and hold uncertainty 10 ps on every clock in
both modes. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and
FF, with 5% OCV on the cells and 10% on the memories, whose model is
typical only. Every partition builds its own ``core_clk`` tree, and the top
balances its tree to the partitions' measured insertion delay. The tree
structure and the port budgets are given in *bream-rxcm floorplan and
clocks*, sections 6 and 7.

The only crossings are in ``top_regs``. The register request and the
core's engaged and acknowledge levels each cross through a two-flop
``rxcm_sync``. Address, data and
direction are held stable in ``reg_clk`` flops from the launch of a
request until the core has finished with it, so they cross as qualified
data and need no synchronizer.

2.2 Resets
----------

Each domain has its own active-low reset input, ``core_rst_n`` and
``reg_rst_n``. The top releases each through a two-flop synchronizer
(``top_reset_sync``), and ``test_mode`` bypasses the synchronizer so that
scan test controls the reset from the pin. Every flop with a reset uses a
synchronous one, because the ASAP7 kit has no scan flop with an
asynchronous reset. Data-path flops have no reset. Partitions receive the
synchronized core reset on their ``core_rst_n`` port and may add their own
reset pipeline registers.

The memories have no reset. After every core reset each bank writes every
row of its eight function-state memories and the ingress every row of its
four tag memories, all in parallel, and ``cr_ready`` rises from a register
in the ingress once every partition has finished. The banks' copies of the
limits have no reset either, and ``top_regs`` writes them again in the
first 40 cycles after the reset, well inside that pass. A core reset alone loses
every stored TLP, reservation, pause and register value. A register reset
alone aborts the handshake in flight and leaves the core running. The
outcomes at the ports, and the first cycle after each reset, are given in
*bream-rxcm interface*, section 8.

2.3 Modes
---------

The two modes are listed below. Each has its own constraints, and the
sign-off runs setup and hold in both.

====== ========= =========== ==================================================
Mode   scan_en   test_mode   Use
====== ========= =========== ==================================================
func   0         0           Functional operation
shift  1         1           Scan shift at 100 MHz on every clock
====== ========= =========== ==================================================

The top has eight scan chains. Chains 0 to 6 run on ``core_clk`` and
chain 7 on ``reg_clk``, so that no chain mixes domains. Each partition has
four chains, stitched by location, which the top joins with its own flops.
No chain ends on the first stage of a synchronizer.

3. Levels and units
===================

A TLP passes the units in the order of the tables below. Every partition
registers each of its ports on the inside, and the top registers each
partition output once in its channel, so every path between partitions is
register to register with one channel stage. The stream is the exception.
The ingress drives a registered copy for each bank, which crosses the west
channel to the bank's input register with no channel stage. The signals
between the partitions are given in *Partition interfaces*, and each
level's chapter gives its units and pipeline in detail.

3.1 Ingress
-----------

The ingress is a full-height column on the west edge. Its units are listed
below.

============== ===============================================================
Unit           Function
============== ===============================================================
``ing_parse``  Input register, header decode, format checks, beat count
``ing_ecrc``   ECRC over the TLP's enabled dwords in two stages, verdict
               on the last beat
``ing_map``    Function of each TLP (address aperture, target ID, or tag)
``ing_tag``    1,024-tag table in four memories. Reservations, completion
               lookups and releases in one ordered read-modify-write
               pipeline. Completion space of each bank
``ing_stream`` Alignment stages, forward or discard decision, one output
               register for each bank (``bank_in_``)
``ing_credit`` Sums the banks' arrival and delivery credit and the ingress's
               drop credit, and drives ``cr_``, ``cr_ready`` and
               ``cr_enable`` from the west edge
============== ===============================================================

Every beat takes five cycles from ``ll_`` to ``bank_in_``. The stream is
held to the depth of the tag lookup, so that a completion leaves with its
function and verdict in order with the other TLPs. A format error found
after a header has been forwarded ends the TLP early with ``drop`` set, and
the bank discards it as it does on an ECRC failure.

3.2 Top
-------

The top owns no memory. Its units sit in the channels between the
partitions and are listed below.

=================== ======= ==================================================
Unit (instance)     Channel Function
=================== ======= ==================================================
``top_fanout``      West    Pause register, bank select from function bits
(``u_fanout``)              [10:9]
``top_returns``     West    Register stage of the banks' credit and
(``u_returns``)             completion-space returns, ``banks_ready``
``top_merge``       East    A registered 2:1 merge for each bank pair and a
(``u_merge``)               final 2:1 into the ``app_`` output register,
                            switching only at TLP boundaries, with one skid
                            entry
``top_regs``        South   Register port crossing, configuration and profile
(``u_regs``)                registers, limit writes to the banks' copies,
                            capacity check, status
``top_reset_sync``  South   Reset release synchronizer of each domain
(``u_core_reset``,
``u_reg_reset``)
=================== ======= ==================================================

A beat crosses from ``bank_in_`` to a bank's ``in_`` within its cycle and
takes two cycles from a bank's ``out_`` to ``app_``. STATUS.EMPTY is
formed in the top from every bank's ``empty``, the merge's occupancy and a
quiet time of 32 cycles after any beat on ``ll_`` (registered once in the
ingress) or bank return, which covers the ingress pipeline and the credit still on its way to ``cr_``.

3.3 Bank
--------

Each bank takes the stream on its west edge and delivers on its east edge.
Its units are listed below.

================= ============================================================
Unit              Function
================= ============================================================
``bank_admit``    Input register, entry and row allocation, header and
                  payload writes, enqueue word read-modify-write with a
                  bypass, charge, pool use and arrival credit
``bank_store``    Payload rows (four memories, one 64-bit lane each), header
                  entries (three memories, 192 bits an entry), row free list
                  and row links
``bank_lists``    Entry free list and per-entry queue state (queue number,
                  link, first flag, charge)
``bank_pick``     Ready and pause bits of every queue, ordering barriers,
                  round robin over 512 functions in two levels (16 groups
                  of 32)
``bank_deliver``  Dequeue word read-modify-write with a bypass, head removal,
                  descriptor queue, header and payload readout, delivery
                  returns
``bank_limits``   The bank's copy of the limit profiles and its pools
``bank_profiles`` Functions per limit profile and ``min_sum``
================= ============================================================

An uncontended header-only TLP takes 10 cycles from its last beat on
``in_`` to its header beat on ``out_``: three in ``bank_admit`` up to the
commit, two in ``bank_pick``, four in ``bank_deliver`` up to the header
read, and the output register. A TLP counts as delivered when its header
beat is accepted on ``out_``.

Each function has three queues (posted, non-posted and completion), kept
as linked lists of header entries. The empty and non-empty state of every
queue, the per-entry links, and each entry's queue number and first-entry
flag are kept in flops in one place, which ``bank_admit`` and
``bank_deliver`` see in the same cycle. An append that meets the removal of
a queue's last entry is resolved there and never through the memories
(R1). An append to an empty queue marks its entry first and never writes
the dequeue word, and ``bank_deliver`` finds such a head by matching the
flag and queue number over all entries (R16).

Requirement 9 binds ``bank_admit``. The counter and pool update for
back-to-back TLPs of one function closes in one cycle through a bypass
from the write-back register, so the memory's read latency is outside the
loop. ``bank_deliver`` has the same bypass on its dequeue word, so
``bank_pick`` can pick one function in consecutive cycles and a bank
sustains one header-only TLP a cycle in and out (R4, R13).

In the base revision a non-posted TLP or a completion that arrives while
its function's posted queue is not empty records a waiting bit and the
entry of that queue's tail as its barrier. Removing the barrier clears the
bit. ``bank_pick`` keeps a ready bit for every queue (non-empty and its
head not waiting) and a pause bit, and a queue is eligible when it is ready
and not paused. Posted TLPs never wait, so they pass the other classes, and
nothing passes an earlier posted TLP of its function.

4. Memories
===========

4.1 Allocation
--------------

Every memory is a 128x64 two-port macro of 8.36 x 33.6 um with its signal
pins along one 33.6 um side. It has one read and one write port with a
per-bit write mask. Read data comes one cycle after the read address and
holds until the next read, and a read of the row being written returns the
old word. The 64 memories are used as listed below.

======= =================== ====== ==========================================
Level   Use                 Macros Organization
======= =================== ====== ==========================================
Bank    Payload             4      128 rows of one 256-bit beat, lane n in
                                   memory n
Bank    Headers             3      128 entries of 192 bits (128-bit header
                                   and 64 bits of entry metadata)
Bank    Enqueue words       3      512 functions x 48 bits, owned by
                                   ``bank_admit``
Bank    Delivered totals    1      512 functions x 16 bits, written by
                                   ``bank_deliver``, read by ``bank_admit``
Bank    Dequeue words       4      512 functions x 64 bits (40 used),
                                   owned by ``bank_deliver``
Ingress Tags                4      1,024 tags x 32 bits, two tags a row
======= =================== ====== ==========================================

Each bank has 15 memories and the ingress 4, which makes 64. When
``HDR_ENTRIES`` is below 128, the rows of the header memories above it are
not used.

4.2 Function-state layout
-------------------------

The eight function-state memories of a bank hold 16 bits of every function
in each memory. Function f is in row f[8:2] at the 16-bit lane f[1:0],
written under the write mask. Every admission therefore reads and writes
the same row of the three enqueue memories, and every delivery the same row
of the four dequeue memories.

The delivered-totals memory replaces the plan's copies of the delivered
totals in the enqueue word, which went stale while a busy enqueue memory's
write port was taken (R17). It is written only by ``bank_deliver`` and read
only by ``bank_admit``, which forwards the writes still in flight. A charge
therefore counts every TLP whose header beat left the bank two or more
cycles before it as delivered, which is before that beat reaches
``app_``.

5. Word layouts
===============

5.1 Enqueue word
----------------

The enqueue word is read by ``bank_admit`` at a TLP's last beat and written
back at its commit. Its fields are listed below, with bits [16k+15:16k] in
enqueue memory k. Bits not listed are written as zero.

=================== ======= ===================================================
Field               Bits    Use
=================== ======= ===================================================
enqueued_posted     [7:0]   Posted TLPs admitted, modulo 256
enqueued_nonposted  [15:8]  Non-posted TLPs admitted, modulo 256
tail_posted         [22:16] Entry of the last posted TLP appended
tail_nonposted      [30:24] Entry of the last non-posted TLP appended
tail_completion     [38:32] Entry of the last completion appended
profile             [42:40] Limit profile of the function
=================== ======= ===================================================

A tail is not cleared when its queue empties. It names the tail only while
that entry is queued with the same function and class, which is how an
append finds an empty queue.

5.2 Delivered-totals word
-------------------------

The delivered-totals word is written by ``bank_deliver`` a byte at a time
under the write mask, without a read, and read only by ``bank_admit``. Its
fields are listed below.

=================== ======= ===================================================
Field               Bits    Use
=================== ======= ===================================================
delivered_posted    [7:0]   Posted TLPs delivered, modulo 256
delivered_nonposted [15:8]  Non-posted TLPs delivered, modulo 256
=================== ======= ===================================================

The number of TLPs of a class that a function holds is the enqueued total
minus the delivered total, modulo 256. It never exceeds ``HDR_ENTRIES``, so
the difference is exact.

5.3 Dequeue word
----------------

The dequeue word is read by ``bank_deliver`` at the pick and written back
when the head is removed. Its fields are listed below, with bits
[16k+15:16k] in dequeue memory k. A head byte holds the entry in bits
[6:0] and a valid bit in bit 7.

=================== ======= ===================================================
Field               Bits    Use
=================== ======= ===================================================
head_posted         [7:0]   Head of the posted queue
delivered_posted    [15:8]  Posted TLPs delivered, modulo 256
head_nonposted      [23:16] Head of the non-posted queue
delivered_nonposted [31:24] Non-posted TLPs delivered, modulo 256
head_completion     [39:32] Head of the completion queue
(none)              [63:40] Written as zero
=================== ======= ===================================================

The delivered totals here are ``bank_deliver``'s own copy, from which it
writes the delivered-totals word. Bits [63:40] carry no field, so dequeue
memory 3 holds only zeros in this revision.

5.4 Header entry
----------------

A header entry holds the received header in bits [127:0] and the metadata
listed below in bits [191:128], bit 0 of the table at bit 128.

=================== ======= ===================================================
Field               Bits    Use
=================== ======= ===================================================
first_row           [6:0]   First payload row
payload_beats       [10:7]  Payload beats, ceil(Length / 8) with data, else 0
last_dwen           [18:11] Dword enables of the last payload beat
header_dwen         [26:19] Dword enables of the header beat
data_credit         [31:27] Data credit returned at delivery
(none)              [63:32] Written as zero
=================== ======= ===================================================

The header keeps the attribute bits (DW0[13] RO, DW0[18] IDO) and the
requester ID that the final revision needs.

6. Credit and capacity
======================

6.1 Limit profiles
------------------

Minimums and ceilings are counted in TLPs per class (posted and non-posted)
and come from eight limit profiles in ``top_regs``, of which every bank
holds its own copy in ``bank_limits``. Each function selects one by the
3-bit index in its enqueue word, and every function is in profile 0 after
reset. Each bank has its own posted and non-posted pool,
and the window and completion space are advertised for the whole link. The
charging rule and the capacity rule are given in *bream-rxcm interface*,
sections 4.2 and 4.3. Completions take no link credit. Their space is
reserved on ``rsv_`` at the worst-case split and returns to ``ing_tag``
only when the bank delivers or drops the completion (R2).

Each bank keeps the sum of the minimums of its functions (``min_sum``) from
eight counters of the functions in each profile, and recomputes it within
16 cycles of a change. ``top_regs`` checks the capacity rule for one bank a
cycle and refuses the enable while it fails.

6.2 Worked example
------------------

Take ``HDR_ENTRIES`` = 128, every function in profile 0 with both minimums
0, a posted pool of 8 and a non-posted pool of 0 in every bank, a posted
window of 4 TLPs of 256 bytes (PH 4, PD 64), a non-posted window of one TLP
(NPH 1, NPD 1), and completion space for one 512-byte read (9 headers, 17
rows). The reservation of each bank is listed below.

============================== ========= ===================================
Term                           Entries   Rows
============================== ========= ===================================
Minimums (M_b = 0)             0         0
Posted pool                    8         8 x 8 = 64
Posted window                  4         min(64, ceil(68 / 2)) = 34
Non-posted window              1         1
Completion space               9         17
Total                          22        116
Capacity                       128       128
============================== ========= ===================================

The rule holds with 106 entries and 12 rows to spare, so the enable is
accepted. Rows bind first. A posted minimum of 1 for one function of a bank
adds one entry and eight rows (124 rows) and still fits, but a second such
function makes 132 rows and the enable is refused. Because M_b counts all
512 functions of a bank, a nonzero minimum is meant for a few functions in
their own profile, not for profile 0.

The window is charged to every bank in full, because the link partner may
send the whole window to one bank.

6.3 Window size
---------------

The window needed to sustain a rate follows from the credit loop. A
minimum- or pool-charged TLP returns its credit at most 16 cycles after its
last beat on ``ll_``. A window-charged one returns it at most 16 cycles
after its last beat on ``app_``, which comes at most 20 cycles after its
last beat on ``ll_`` plus one cycle for each payload beat. With L the link
layer's own cycles from a credit on ``cr_`` to the next header beat on
``ll_``, the credit in flight at full rate is listed below.

============================== ============================= =================
Traffic                        Charged to minimum or pool    Charged to window
============================== ============================= =================
Header-only, one a cycle       17 + L PH                     37 + L PH
256-byte writes, one in 9      (25 + L) / 9 TLPs             (53 + L) / 9 TLPs
============================== ============================= =================

Header-only TLPs take no rows in the window, so a window of 40 PH costs 40
entries and 0 rows. If every window TLP were counted at eight rows, 37 PH
alone would need 296 rows of the 128 (R21).

7. Latency
==========

The latency from the last beat of a TLP on ``ll_`` to its header beat on
``app_``, without contention, is budgeted below against the limit of 20
cycles. The built column counts the registers of the level chapters.

============================================== ========== ==========
Step                                           Plan       Built
============================================== ========== ==========
``ll_`` input register and ECRC verdict        3          4
Ingress output copy and bank input             2          2
Enqueue commit and non-empty bit               2          2
Pick                                           2          2
Dequeue word read and header read              4          4
Bank output register                           1          1
Merge stages and ``app_`` output register      3          2 to 4
Total                                          17         17 to 19
============================================== ========== ==========

The ingress takes one cycle more than planned, because it holds every beat
to the depth of the tag lookup so that a completion leaves with its
function in order with the other TLPs. The stream has no channel stage,
because each bank's copy runs from the ingress straight to the bank's input
register. The merge takes two cycles when both of its 2:1 stages already
point at the bank, because the final 2:1 selects between the pair
registers and feeds the ``app_`` output register directly. Each stage
whose owner must first switch to the bank adds a cycle, so a TLP from a
bank other than the last one served takes up to 19 cycles, one under the
limit. The uncontended run of the testbench measures the largest latency
as ``FIGURE header_latency_cycles``.

8. Sizing
=========

``HDR_ENTRIES`` in ``rxcm_pkg`` is the number of header entries of a bank,
planned 128 and accepted from 96 to 128. It sets the per-entry state held
in flops (links, queue numbers, first-entry flags, free list, charge
records and ordering barriers), which is the largest part of the bank that
moves with a parameter. It is set once, after the first synthesis, to the
value that brings the total nearest 113,000 cells, and partitions take no
override. The first synthesis gave the counts below at 128 entries (run
record *First synthesis of levels*).

====================== ========== ==================
Level                  Planned    HDR_ENTRIES = 128
====================== ========== ==================
``rxcm_ingress``       18,000     10,890
``rxcm_bank`` (each)   21,000     72,086
``rxcm_top`` (own)     11,000     9,952
Total                  113,000    309,186
====================== ========== ==================

Every accepted value leaves the total far above 113,000, so
``HDR_ENTRIES`` is set to 96, the lowest accepted value.

9. Floorplan
============

The outline is a 3:2 rectangle, wider than it is tall. The link layer is
on the west edge, the application port on the east, and the reservation
and register ports on the south. Partitions route up to M6, and the top
routes to M7 with a third of the M7 tracks kept free for the chip's
PHY-to-core routes, as evenly spread blockage bands. Because ASAP7 M7 runs
north to south, top-level wires cross a partition only in that direction,
and west-to-east travel stays inside the partitions or in the south
channel.

The ingress is a full-height column on the west edge with its tag memories
next to ``rsv_``. The four banks are horizontal stripes stacked north to
south, each taking the stream on its west edge and delivering on its east
edge. Their 15 memories stand in one row in data-flow order, in mirrored
pairs whose pin sides face a shared gap (R11). The stream copies cross
the west channel on M4, each level with its bank. The west channel also
carries ``top_fanout`` and ``top_returns``, the east channel
``top_merge``, and the south channel ``top_regs``.

Partition utilization is 50% on the base netlist, which sets every outline.
The plan's first estimate, at 0.14 um2 a cell and the planned cell counts,
was about 306 x 204 um. The bank measured 2.6 times its planned 21,000
cells after global placement, which makes the die far larger than that
estimate. The outlines, die and channels as built, with their
derivation, the memory and pin placement, the power grid, the clock
trees and the port budgets, are given in *bream-rxcm floorplan and
clocks*, sections 1 to 7. Static IR drop is 3% per rail, shared as 2% in
each partition and 1% at the top. At base sign-off the outline,
partition shapes, pins and macro placement freeze.

10. Final revision
==================

The final revision adds relaxed-ordering and ID-based-ordering passing to
``bank_pick``, about 2,200 cells a bank. The plan expected this to take the
banks to about 55% utilization. In the outline drawn from the measured
bank it is about 51.5%, and the east end of the bank, where ``bank_pick``
is placed, holds it. Both revisions ship. The base RTL and scripts stay as they
are, and the change is a patch in ``eco/`` that make applies to a copy of
the base RTL. It is implemented inside the frozen outline, partition
shapes, pins and macro placement, at the same targets, and a comparison of
the two databases must show these identical.

The header entry already stores the attribute bits (DW0[13] RO and DW0[18]
IDO) and the requester ID, and the pick region of the bank is sized for
the change from the first floorplan. In ``bank_pick`` the change lets an
entry's barrier be waived by its attributes, as the PCIe ordering table
allows for relaxed and ID-based ordering. The base revision's ordering
logic is arranged so that the waiver is added there and nowhere else.
