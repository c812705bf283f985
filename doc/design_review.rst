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
     - Gaps between banks (2.304 um today) let a top wire step from a channel
       onto M7 over a bank (top run 4). They do not close the demand.
       Moving the broadcast pins to the bank's north edge (top runs 6 to
       8) lowered the overflow to 105,850 at best, with the limits under
       the top's free M7 columns and the stream still on the west edge,
       because the stream must run east from the west channel in the bank
       gaps, which hold about 140 horizontal tracks each. Open. The fix
       proposed is for the ingress to drive one registered copy of the
       stream for each bank, level with it, so that no copy runs along
       the west channel. Its review (section 5.1, R27 to R32) found six
       faults, each with a fix. The change and its fixes are now in the
       RTL and the flow, and the runs that confirm them have not been
       made.
     - top runs 4 and 6 to 8, ``signoff/pending`` (top_channel_routing)

5. Open
=======

5.1 Stream copies for the banks
-------------------------------

R26 leaves the top unroutable. The change makes the ingress drive one
registered copy of the stream for each bank from its east edge, level
with that bank, and removes the stream from ``top_fanout``. Its faults
are listed below. Each was worked from the routed ingress database, the
bank's pin plan of that time with every input on the west edge, and the
top outline of run 4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R27
     - The four copies hold 4 x 279 = 1,116 flops where today's ``tlp_``
       register holds 281, so the ingress gains 835 SDFHx1 (304.4 um2).
       With about 60 um2 of buffers to spread each bit over the column,
       its area after global placement goes from 1,949.5 to about
       2,314 um2, which is 59.9% of its 3,865 um2 of rows against the 50%
       that sets its outline.
     - High
     - The ingress is redrawn 53 sites wider, to a core of 22.302 um and
       a die of 24.462 x 270.00 um, which gives 49.96%. The width is taken
       from the west channel (11.088 to 8.226 um) and never from the east
       channel, which already carries about 600 nets at its worst cut.
     - Ingress placement with the copies (utilization against the
       target), floorplan check of the outlines
   * - R28
     - Banks 2 and 3 stand level with the tag memory column, so every bit
       of copy 3 runs past tag memories 3 and 2. At the top of bank 3's
       band (ingress y = 76 um) the routed ingress uses 330 vertical
       tracks today (182 on M3, 148 on M5). The 278 bits to copy 3 make
       608, against 712 tracks (307 on M3 in the strip and halo, 405 on
       M5) or 534 after the layer adjustment of 0.25, which is 114%.
     - High
     - The redraw of R27 adds 79 M3 and 59 M5 tracks, for 850, or 638
       after the adjustment, so the cut stands at 95%. This is the
       tightest figure of the change, and the ingress's trial route must
       confirm it before the ports change.
     - Trial global route of the ingress with the copies (overflow at
       y = 50 to 142 um)
   * - R29
     - The bank's present pin plan packs the 279 ``in_`` pins into 17.3 um
       of its west edge (bank y = 7.68 to 24.96 um). Copy 2 must then
       stand at ingress y = 85.4 to 102.7 um, in the 10 um strip beside
       tag memory 2, where routed cells already fill 102.6 of 172.6 um2.
       Its 279 flops (101.7 um2) bring that to 118%, and to 92% after the
       redraw of R27.
     - High
     - The bank's ``in_`` pins are spread over bank y = 4 to 56 um, and
       the returns are placed beside them. The limit of 56 um is set by
       bank 0: the ingress's north edge stands 2.206 um above that row,
       10.914 um below the core edge. Copy 2 then takes 417.6 of 666.7
       um2 (62.6%, routed), against 54.9% for the whole routed ingress.
       The ingress's stream and return pins are placed by query at the
       bank abstract's pin positions shifted to each bank's origin, since
       placement by edge intervals does not keep the bit order.
     - Pin check of the ingress against the bank abstract at each bank
       origin (same layer and height for every ``in_`` and return bit),
       ingress placement density beside tag memory 2
   * - R30
     - Bank origins step by 67.008 um, which is not a multiple of the
       5.4 um pitch of the M6 straps. Of each bank's 118 stream and return
       pins on M6, 30 to 36 (135 of 472) lie at a height where the
       ingress's or the top channel's M6 strap pair runs. For example
       ``in_data[0]`` of ``u_bank1``, at bank y = 24.720 um, meets the
       ingress's strap at ingress y = 169.233 to 169.521 um, so that bit
       cannot cross the channel straight on M6.
     - Medium
     - The stream and return pins of both partitions are on M4 only,
       which carries no strap at any level. 299 pins at three tracks
       (0.144 um) take 43.1 um of the 52 um window of R29.
     - Same pin check as R29, top trial global route
   * - R31
     - With the limits broadcast as today (``cfg_``, 256 nets shared by
       the banks and 64 pool nets), two pin plans remain. On the west edge
       all 320 run up the west channel from ``top_regs`` beside about 143
       other nets, 445 against about 324 vertical tracks after the
       adjustment in the 8.226 um channel of R27 (137%). On the north edge
       under the top's free M7 columns (top run 7's plan), a trial global
       route of the placed bank overflowed 17,492 times with 1,058 mm of
       wire, against 5,469 times and 876 mm with every input on the west
       edge (bank run 10's placement).
     - High
     - Each bank is written its limits through a narrow port: a write
       strobe for each bank, a 6-bit byte address (8 profiles x 4 limits,
       and 2 pools) and 8 data bits. That is 15 pins a bank and 18 nets in
       the channel. The bank's 272 limit input registers become its own
       copy under 34 byte enables, about 0.2 points of its utilization.
       ``top_regs`` writes a limit to the banks before it acknowledges the
       register write, and writes every bank's whole copy during the
       initialization pass after each core reset (34 of its 128 cycles),
       so the copies need no reset. A ceiling is one byte, so a change
       while flow control is enabled is never seen half written.
     - ``registers`` (each limit, a ceiling changed while enabled),
       ``core_reset`` (limits after a core reset), trial global routes of
       the bank and the top
   * - R32
     - Without the channel register, the stream runs from a copy register
       in the ingress straight to the bank's input register. Both
       partitions keep budgets of 450 ps and so may use 413.8 ps each,
       which leaves 888.8 - 25 - 2 x 413.8 = 36.2 ps for the crossing and
       the skew between the two partitions' port registers. The ingress
       alone has 17.8 ps of port skew (ingress run 8), and top run 5 left
       38.9 ps between its channel flops and the partitions' registers, so
       two partitions that each meet their budget can fail together.
     - Medium
     - The ingress's stream outputs get an external delay of 600 ps,
       which leaves it 263.8 ps for a copy register at its pin (about
       120 ps with derate), and the bank's ``in_`` keeps 450 ps. The
       crossing and the skew then have 186.2 ps, of which an 8.2 um M4
       wire takes under 1 ps.
     - Partition port budgets at sign-off, flat timing across the
       hierarchy on the routed top

With these fixes the budgets pass as follows. The ingress's east edge
carries 1,319 pins (484 today): 299 stream and return pins on M4 in each
bank's 52 um window (55% of the M4 slots at two tracks), and 111
configuration and status pins with 12 clock, reset and scan pins in the
8.75 um beside the south channel (77% of the slots on M4 and M6). The
bank's west edge carries 360 pins (617 today) and its north edge none.
The west channel then carries no stream along it. Its worst cut, above
the south channel, holds 143 nets (80 status, 16 profile, 18 limit, 4
return summaries, up to 20 scan links and 5 reset, test and clock nets)
against about 320 tracks after the adjustment (45%). The bank gaps and
the M7 over the banks carry no stream or limit net, and the south
channel's west end about 240 nets of about 365 horizontal tracks (66%).
The pause register stays where the top's placer already puts it, in the
east channel beside ``app_pause_`` (top run 4). Inside the ingress the
farthest copy stands about 130 um from the stream's last stage, about
130 ps of buffered wire, so that path takes about 270 ps of 863.8 ps.
Every copy loads from the same stage in the same cycle, and a TLP has
one bank, so no order between banks changes. The header latency falls
by the fan-out register's cycle, from 18 to 20 cycles to 17 to 19. Each
copy's valid, ``sop``, ``eop``, ``drop``, function and class keep the
reset of today's ``tlp_`` register (60 reset flops), and the copies enter
and leave reset in the same cycle as the banks, because both partitions
register their reset port once. The ingress's flops go from 2,352 to
3,187, four chains of about 797, and the top's longest chain stays at
7,725 flops. All area and density figures beside the memories come from
the routed ingress with its hold buffers and are estimates
until the ingress is placed with the copies.

R27 to R32 are applied in the RTL and the flow. The built limit fill
takes 40 cycles rather than the 34 of R31, because each bank's pool bytes
are sent to that bank alone after the profile bytes.

The runs that followed (the records of the stream copies) confirmed
R29 to R32 and found R27 and R28 optimistic. The table below sets each
estimate against the measured figure.

====== ======================================= ===================================
Fix    Estimate                                Measured
====== ======================================= ===================================
R27    2,314 um2 after global placement,       2,488.5 um2, 53.7% (ingress run
       49.96% in a 22.302 um core              13); the core was widened by a
                                               further 24 sites to 23.598 um
                                               (49.4%, ingress run 14), which
                                               narrows the west channel to
                                               6.930 um
R28    95% of the vertical tracks at the       5,292 vertical overflows after 50
       tightest cut                            rounds, M3 at 84% and M5 at 69%
                                               (ingress run 14); the detailed
                                               router brought them to 4
                                               violations (ingress run 15)
R29,   every stream and return pin of the      all 1,196 pins level and on M4
R30    ingress level with its bank pin on M4   (top run 10)
R31    top channels routable with the narrow   45 overflows in a trial global
       limit port                              route of the placed top (top run
                                               10), 49 in top run 11
R32    600 ps output budget on the copies      +1.8 ps at ``bank_in_drop[0]``
                                               after the ingress's tree and its
                                               setup repair, placement
                                               parasitics (ingress run 14);
                                               routed figure not reached
====== ======================================= ===================================

R28 stays open. The ingress routes only slowly in its outline at 50%
utilization, and its remaining violations and routed timing are not known
yet.

5.2 Final revision
------------------

The final revision's change to ``bank_pick`` (relaxed ordering and
ID-based ordering) changes the architecture and is to be reviewed in the
same way before its patch is written. That review has not been made.
