.. ---------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ---------------------------------------------------------------------

=================================
bream-rxcm design review
=================================

1. Method
=========

The plan was reviewed before design work from the requirements and the
plan alone, independently of the plan's writing. Each finding below is a
concrete case worked through the plan until it fails. Findings R1 to R15
come from the first review, which looked at ordinary operation, at limits,
errors and mode changes, and at budgets. Findings R16 to R20 come from a
second review of the fixed plan, and R21 records a change made while the
interface was written. Findings from R22 on came from checking the
interface against the plan and the requirements.

Severity is High for a loss of a TLP, a credit or a reservation, a stop of
the link, or a missed requirement. It is Medium for a fault that needs an
unusual condition to appear or whose effect is limited, and Low for a rule
that cannot be verified as written.

The last column names what must show the fix: a run of the top-level
testbench (by its ``+test`` name), one of the two Murphi models of the bank
(the message model and the pipeline model), or a run of the flow.

2. First review
===============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Function 5 holds one posted TLP A. Delivery removes A while write B
       of function 5 is in admission and has read tail A. B is linked
       behind a freed entry and is never delivered, and its entry, rows
       and credit leak.
     - High
     - The empty state of every queue and the per-entry links are kept in
       flops in one place that both pipelines see in the same cycle. A
       removal and an append of one queue in one cycle apply the removal
       first, and the append starts a new queue.
     - Pipeline model, ``races`` (append meeting the last removal at every
       admission stage offset)
   * - R2
     - The completions of two 512-byte reads fill bank 0's completion
       space while the function's completion class is paused. If the space
       returned when a completion arrives, new reservations would take
       rows promised to minimums, pool and window, and a posted write
       whose credit had returned would be lost.
     - High
     - Completion space returns to ``ing_tag`` only when the bank delivers
       or drops the completion. A reservation is charged its worst-case
       split (9 headers and 17 rows for 512 bytes).
     - ``completions`` (completion class paused with the space full)
   * - R3
     - Read R of function 9 waits for its consumer, which first needs
       completion C of function 9. With one pause bit per function, C
       waits behind R and function 9 deadlocks.
     - High
     - Pause is kept per function and per class. A paused non-posted head
       is passed by posted TLPs and completions.
     - ``ordering``, message model (order and deadlock)
   * - R4
     - One function can be picked only every fourth cycle, so back-to-back
       header-only TLPs of that function leave at a quarter of the arrival
       rate. The bank fills and the link throttles.
     - High
     - The dequeue word's read-modify-write has a bypass from its
       write-back register, so ``bank_pick`` can pick one function in
       consecutive cycles.
     - ``header_only`` (``FIGURE hdr_cycles_per_tlp``, goal 1.0)
   * - R5
     - Header-only arrivals rotating over functions 0, 4, 8 and 12 use
       enqueue memory 0 in every cycle. Delivered totals waiting for a free
       read slot of that memory are never applied, and their queue grows
       without bound.
     - Medium
     - The plan's fix (masked copies with a stale bit and a background
       refresh) was found unsafe by R17 and is replaced by the
       delivered-totals memory.
     - ``header_only`` (rotation), ``credit``
   * - R6
     - 64 pool-charged TLPs sit in bank 0 under back-pressure. Software
       sets the pool to 0, which the capacity rule accepts, and ``rsv_``
       then grants 64 more entries of completion space. The bank is asked
       to hold 192 entries in 128.
     - High
     - Minimums, profiles, pools, window and completion space are written
       only while flow control is disabled, and enabling checks the
       capacity rule. Ceilings can change at any time. R18 tightens this.
     - ``registers`` (writes while enabled refused, enable refused when
       the rule fails)
   * - R7
     - The timeout release of tag 9 arrives one cycle after the late
       completion of tag 9 has passed lookup. The release returns the
       whole reservation, the next grant reuses those rows, and the
       completion lands on a closed tag.
     - High
     - Lookup, reservation and release run in one ordered
       read-modify-write pipeline in ``ing_tag``. A release returns only
       the space that no completion has claimed.
     - Message model (release racing a completion), ``completions``
       (release at each cycle offset)
   * - R8
     - After a core reset the memories still hold old head and tail
       pointers and tag valid bits. A new TLP is linked after a stale
       tail, and delivery frees entries in use.
     - High
     - After every core reset an initialization pass writes every row of
       the function-state and tag memories. The ports stay closed until it
       ends.
     - ``core_reset``, four-state reset simulation
   * - R9
     - A core reset alone loses the TLPs held in the banks and their
       credit. The link partner either stalls or advertises past the
       window.
     - High
     - Output ``cr_ready`` is low from reset until initialization ends.
       Flow control restarts from the window at the rise of ``cr_enable``
       (R19).
     - ``core_reset`` (credit restarts at exactly the window)
   * - R10
     - A reservation in the first cycle after ``core_rst_n`` rises reaches
       ``ing_tag`` while the ingress is still in reset and is never
       answered. A pause set before the reset is lost while the consumer
       is still stalled.
     - Medium
     - ``rsv_``, ``app_pause_`` and register requests are held off while
       ``cr_ready`` is low. The application sends its pause settings again
       after the rise.
     - ``core_reset``, ``reg_reset`` (an access in the first cycle after
       each reset ends)
   * - R11
     - The memory's 210 signal pins lie along its 33.6 um side. Standing
       upright in a 48 um stripe, each pin side faces the next macro, and
       pin escape and hold buffers land in the gaps between macros.
     - High
     - Macros are placed in mirrored pairs whose pin sides face a shared
       logic gap sized from the LEF. The bank outline is recomputed from
       it.
     - First placement of ``rxcm_bank`` (congestion map, orientation and
       pin-side check)
   * - R12
     - Seven two-entry skid buffers of 300 bits in the merge make 4,200
       flops and 3,000 select cells (about 1,920 um2), so the 12 x 200 um
       east channel starts 80% full.
     - High
     - Registered pair merges with a single skid buffer at ``app_``. The
       top is recounted unit by unit after synthesis.
     - First synthesis of ``rxcm_top`` (cells by unit), channel
       utilization
   * - R13
     - One-beat TLPs across functions of one enqueue memory need two reads
       a TLP on one read port, and one function's TLPs are limited to one
       every four cycles. The 256-byte workload passes and hides both.
     - High
     - As R4 and R17, with a sustained header-only run and its own figure.
     - ``header_only`` (``FIGURE hdr_cycles_per_tlp``, goal 1.0)
   * - R14
     - Four minimums and four ceilings per function need 56 bits, the
       enqueue word has 15 spare, and flops for them would exceed the bank.
     - Medium
     - Minimums and ceilings are counted in TLPs per class and taken from
       eight limit profiles in ``top_regs``. Each function holds a 3-bit
       profile index. The word layouts are given field by field.
     - ``registers`` (each profile, a function changing profile while
       disabled)
   * - R15
     - Credit summing in the west channel would drive ``cr_`` pins on the
       far side of the ingress, and ``top_regs`` at the south end of the
       east channel would need routes across the banks. The top crosses
       partitions only north to south.
     - High
     - Credit summing moves into the ingress (``ing_credit``), which drives
       ``cr_`` from its west edge. A south channel of at most 12 um carries
       ``top_regs`` and its links.
     - First top-level global route (overflow, nets that cross partitions)

The first review also recomputed the outline, the 17-cycle latency sum,
the 55% final bank utilization, the port budgets, the memory read paths and
the admission loop at 888.8 ps, and found them consistent.

3. Second review
================

The second review worked its cases through the plan as fixed after the
first. Every case below held, and the fix is now part of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - A posted write arrives for function 3, whose posted queue is
       empty. The head pointer lives in the dequeue word, which
       ``bank_deliver`` owns, and that memory's one write port is taken by
       deliveries in the same cycle. ``ll_`` cannot be held, so the head is
       never written and the TLP is never delivered.
     - High
     - Every header entry keeps its queue number (function [8:0] and
       class) and a first-entry flag in flops. An append to an empty queue
       sets the flag and never writes the dequeue word. When the head of a
       served queue is not valid in its dequeue word, ``bank_deliver``
       finds it by matching flag and queue number over all entries, and
       clears the flag.
     - Pipeline model, ``races`` (append to an empty queue whose last
       removed entry was since reused by another function)
   * - R17
     - Functions 0, 4, 8 and 12 have a posted minimum of 1, the posted
       window is 4 TLPs and the pool is full. Their header-only rotation
       keeps enqueue memory 0 busy, so the delivered totals copied into
       the enqueue word go stale. When the consumers pause, each function
       holds one TLP, which the stale totals charge to the window instead
       of the minimum. The four TLPs take the whole window and the link
       stops, though no function is past its guaranteed minimum.
     - High
     - One of the four enqueue memories holds only the delivered totals
       (512 functions x 16 bits). It is written only by ``bank_deliver``
       and read only by ``bank_admit``, which forwards the writes still in
       flight.
     - Pipeline model, ``credit`` (guaranteed minimum under load, rotation
       with paused consumers), ``header_only`` (rotation)
   * - R18
     - A paused function holds eight pool-charged 256-byte writes (64
       rows) under posted pool 8, posted window 4 TLPs (PH 4, PD 64, 34
       rows), non-posted window 1 (1 row) and completion space 17 rows,
       116 rows in all. Software disables flow control, writes pool 0 and
       a posted window of 12 (PH 12, PD 192, 102 rows), and enables. The
       rule sees 102 + 1 + 17 = 120 rows and accepts, but the bank may now
       be asked for 64 + 120 = 184 rows, and a posted write whose credit
       was advertised is lost.
     - High
     - Limit writes, and the enable that follows them, are accepted only
       while flow control is disabled, every bank is empty and no
       reservation is outstanding.
     - ``registers`` (re-enable with new limits while a bank holds TLPs)
   * - R19
     - ``cr_ready`` rises when initialization ends, before software has
       written the window and enabled flow control. A link layer that
       starts flow control then advertises a window of zero, which PCIe
       reads as infinite credit, and overruns the banks.
     - High
     - Outputs ``cr_enable`` and ``cr_init_ph``, ``cr_init_pd``,
       ``cr_init_nph`` and ``cr_init_npd``. The link layer starts flow
       control from these values at the rise of ``cr_enable``.
     - ``registers`` (``cr_enable`` and initial credit values),
       ``core_reset``
   * - R20
     - A write is launched and its request is still in the synchronizer
       when ``reg_rst_n`` is asserted. The master then clears address,
       data and direction, and the core takes the request with the cleared
       values and applies a write that was never made.
     - Medium
     - Address, data and direction are captured at launch in ``reg_clk``
       flops without reset and held until the core has finished or
       dropped the request.
     - ``reg_reset`` (register reset in mid-write)
   * - R21
     - With the window counted as eight rows a TLP, the credit of a
       window-charged header-only TLP is away for up to 37 cycles (its own
       beat, 20 cycles to ``app_``, then 16 to ``cr_``) plus the link
       layer's own turnaround. One TLP a cycle needs at least 37 TLPs of
       window, or 296 rows, and the bank has 128. A window of 16 TLPs
       fills every row and sustains at most 16 / 37 = 0.43 TLP a cycle.
     - High
     - The window is advertised in header and data credits (PH, PD, NPH,
       NPD). Its headers reserve entries and only its data credits reserve
       rows. A window of 40 PH and 16 PD reserves 40 entries and 16 rows.
     - ``header_only``, ``credit``, ``registers`` (capacity rule)

4. Findings in the interface
============================

These findings were made while the interface was checked against the plan
and the requirements. The interface carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - An MWr with Length 0 (1,024 dwords) is dropped as a format error,
       and only 16 PD were to be returned for it. The link layer spent 256
       PD, so every such TLP takes 240 PD out of the window for good, and
       posted traffic stops after a few of them.
     - Medium
     - A dropped TLP returns the full credit that its header's Length
       gives.
     - ``errors`` (credit of dropped TLPs)
   * - R23
     - Software enables with NPD = 0, meaning a window for reads only. The
       capacity rule counts 0 rows for it and accepts, but the link layer
       reads an initial credit of zero as infinite and may send CfgWr0
       requests up to NPH, whose data rows were never reserved.
     - High
     - Enabling is refused while any of PH, PD, NPH and NPD is zero.
     - ``registers`` (enable refused)
   * - R24
     - A bank reports empty once its last TLP has left it, while that TLP
       still waits in ``top_merge`` under ``app_ready`` low and its window
       credit is not yet returned. An enable applied then is followed by
       that credit on ``cr_``, and the link layer, counting from
       ``cr_init_*``, holds one TLP of credit more than the window.
     - Medium
     - STATUS.EMPTY is set only when nothing is held between ``ll_`` and
       ``app_`` and no credit return is pending, and the enable checks it.
     - ``registers`` (enable in the first cycles after the last delivery)
   * - R25
     - A pause was bounded by 64 cycles with ``app_ready`` high. With the
       other three banks sending 256-byte writes, the merge gives the
       paused bank every fourth TLP, so the up to 9 TLPs already picked in
       that bank take up to 9 x 36 = 324 cycles to leave.
     - Low
     - The bound counts header beats of the paused bank instead of cycles.
       At most 9 picked TLPs wait in the bank and 3 in the merge, and the
       bound is 16.
     - ``ordering`` (pause with the other banks busy)

   * - R26
     - Each bank has 617 pins on its west edge, of which about 550 carry
       the same stream and limit nets to all four banks. Every one runs
       the full height of the bank stack, and with the partitions blocking
       M1 to M6 the only vertical tracks are those of the west channel
       (about 470 after the layer adjustment at 11.09 um) and M7 over the
       banks, which no wire could reach from the side. A trial global
       route overflowed 225,773 times with channels of 6.43 um and
       195,731 times with 11.09 um channels and gaps between banks.
     - High
     - Gaps of 2.208 um between banks let a top wire step from a channel
       onto M7 over a bank (top run 4). They do not close the demand.
       Moving the broadcast pins to the bank's north edge (top runs 6 to
       8) lowered the overflow to 105,850 at best, with the limits under
       the top's free M7 columns and the stream still on the west edge,
       because the stream must run east from the west channel in the bank
       gaps, which hold about 140 horizontal tracks each. Open. The fix
       proposed is for the ingress to drive one registered copy of the
       stream for each bank, level with it, so that no copy runs along
       the west channel. It changes the ports of the ingress and the top
       and is to be reviewed before it is made.
     - top runs 4 and 6 to 8, ``signoff/pending`` (top_channel_routing)

5. Open
=======

The final revision's change to ``bank_pick`` (relaxed ordering and
ID-based ordering) changes the architecture and is to be reviewed in the
same way before its patch is written. That review has not been made.
