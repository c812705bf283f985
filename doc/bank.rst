.. ---------------------------------------------------------------------
.. bank.rst
.. Bank partition micro-architecture
.. ---------------------------------------------------------------------

=================================
Bank partition
=================================

1. Design
=========

``rxcm_bank`` stores the TLPs of the 512 functions whose number bits
[10:9] select it and delivers them on ``out_``. Each function has a posted,
a non-posted and a completion queue, kept as linked lists of header
entries. A TLP is charged at its last beat, appended to its queue, picked
round-robin over functions and read out as its header beat followed by its
payload beats. The bank has no back-pressure on ``in_``.

The bank is built from the units listed below.

================== ===========================================================
Unit               Function
================== ===========================================================
``bank_admit``     Input register, entry and row allocation, header and
                   payload writes, enqueue word read-modify-write, charge,
                   pool use, arrival credit
``bank_store``     Four payload and three header memories, row free list and
                   row links
``bank_lists``     Entry free list and per-entry queue state: queue number,
                   links, first flag, charge
``bank_pick``      Ready and pause bits of every queue, ordering barriers,
                   round robin over the bank's functions in two stages
``bank_deliver``   Dequeue word read-modify-write, head removal, descriptor
                   queue, header and payload readout, delivery returns
``bank_limits``    The bank's copy of the limit profiles and its pools
``bank_profiles``  Functions per limit profile and ``min_sum``
================== ===========================================================

All 15 memories of the bank are ``rxcm_ram_128x64``. The queue state that
both pipelines change (the per-entry links, queue numbers and first flags,
and the per-queue ready bits) is held in flops, so an append and a removal
of one queue in one cycle are resolved in one place and never through a
memory.

2. Pipeline
===========

2.1 Stages
----------

Cycle 0 is the cycle in which the last beat of a TLP is on the ``in_``
pins. The stages of an uncontended header-only TLP are listed below. A
longer TLP takes its entry and first row at its header beat and one row at
each payload beat, and then follows the same stages from its last beat.

===== ================ ========================================================
Cycle Unit             Action
===== ================ ========================================================
1     ``bank_admit``   The input register holds the beat. At a header beat
                       the entry and first row are taken and the header
                       entry is written. At the last beat the enqueue and
                       delivered-totals memories are read at row func[8:2]
2     ``bank_admit``   Lane func[1:0] is selected, the older write-backs and
                       delivered-total writes are forwarded, and the held
                       count, minimum and ceiling are registered. Each entry
                       of ``bank_lists`` matches its queue number with the
                       TLP's function and class
3     ``bank_admit``   The held count is compared with the minimum and
                       ceiling. Commit with the charge, the append to the
                       queue, the ready bit and the write-back register
4     ``bank_pick``    Stage 1 registers the 96 eligible bits of the group
                       of the last pick and of the next group with an
                       eligible queue. ``arrival_valid`` is set for a minimum
                       or pool charge
5     ``bank_pick``    Stage 2 takes a function and class round-robin into
                       the pick register
6     ``bank_deliver`` The dequeue memories are read at row func[8:2];
                       ``bank_lists`` matches the entries with the pick and
                       counts those that a pick can still take
7     ``bank_deliver`` Stage M takes the head from the dequeue word, with
                       three removals forwarded, or from the first-flag search
8     ``bank_deliver`` Stage W checks the barrier, removes the head, writes
                       its successor and delivered total into the dequeue
                       word and reads the header memory
9     ``bank_deliver`` The header beat leaves the readout into the output
                       queue and the first payload row is read
10    ``bank_deliver`` The header beat is on ``out_``
===== ================ ========================================================

The bank's share of the latency budget is compared with the plan below.

========================================== ========= =========
Step                                       Plan      Built
========================================== ========= =========
Bank input register                        1         1
Enqueue commit and non-empty bit           2         2
Pick                                       2         2
Dequeue word read and header read          4         4
Bank output queue                          1         1
Bank total, ``in_`` to ``out_``            10        10
========================================== ========= =========

2.2 Throughput
--------------

The bank takes one beat a cycle on ``in_`` and gives one beat a cycle on
``out_`` while ``out_ready`` is high. A header-only TLP a cycle is
sustained in and out, also when every TLP is of one function and one
class. The header of the next TLP is read while the payload of the current
one is read out, so 256-byte writes leave at one header every 9 cycles.

2.3 Ports
---------

Every input port reaches a register inside the bank through at most a
gate or a decoder, and every output port is driven from a register with
no logic after it. The first register of each input is listed below.

================================= ============================================
Port                              First register
================================= ============================================
``in_*``                          Input beat register of ``bank_admit``
``limit_*``                       Input register of ``bank_limits``
``profile_*``                     Input registers of ``rxcm_bank``
``pause_*``                       Pause input register of ``bank_pick``
``out_ready``                     ``out_valid``, the count and the read side
                                  of the output queue
``core_rst_n``                    Reset register of ``rxcm_bank``
================================= ============================================

A beat accepted in cycle t must be replaced on the port at the next edge,
so ``out_ready`` cannot wait for a register of its own without repeating the
beat or halving the rate. It therefore reaches the control flops of the
output queue, through one gate, and not the entries' data. It reaches no
clock gate enable, since a clock gate's
clock arrives about 200 ps ahead of the registers' and would take that
from the port budget (bank run 19, clock tree stage: -199.4 ps at the
skid entry's gate). The readout itself advances on the queue's room flag,
a register (section 8.1). The outputs come from the registers listed
below.

================================= ============================================
Port                              Register
================================= ============================================
``out_*``                         Entries of the output queue of
                                  ``bank_deliver``, through the select of
                                  its read side
``arrival_*``, ``profile_done``   Return registers of ``bank_admit``
``delivery_*``                    Return registers of ``bank_deliver``
``cpl_free_*``, ``empty``,        Registers of ``rxcm_bank``
``init_done``
``min_sum``                       Sum register of ``bank_profiles``
================================= ============================================

3. Memories
===========

3.1 Organization
----------------

The memories of a bank are listed below.

============== ====== ============================ ===========================
Use            Macros Organization                 Owner
============== ====== ============================ ===========================
Payload        4      128 rows of one 256-bit      ``bank_store``, written by
                      beat, lane n in memory n     ``bank_admit``, read by
                                                   ``bank_deliver``
Header         3      128 entries of 192 bits,     ``bank_store``, as above
                      header [127:0] and metadata
                      [191:128]
Enqueue word   3      512 functions x 48 bits      ``bank_admit``
Delivered      1      512 functions x 16 bits      written by
totals                                             ``bank_deliver``, read by
                                                   ``bank_admit``
Dequeue word   4      512 functions x 64 bits      ``bank_deliver``
============== ====== ============================ ===========================

Function f is held in row f[8:2] of each function-state memory, in the
16-bit lane f[1:0], and is written under the write mask. Bits [16k+15:16k]
of a word are in memory k of its group. Entries at or above
``HDR_ENTRIES`` leave their header rows unused.

3.2 Enqueue word
----------------

The enqueue word is read at the last beat and written back at the commit.
Its fields are listed below. Bits not listed are written as zero.

===================== ========= ===============================================
Field                 Bits      Use
===================== ========= ===============================================
enqueued_posted       [7:0]     Posted TLPs admitted, modulo 256
enqueued_nonposted    [15:8]    Non-posted TLPs admitted, modulo 256
tail_posted           [22:16]   Entry of the last posted TLP appended
tail_nonposted        [30:24]   Entry of the last non-posted TLP appended
tail_completion       [38:32]   Entry of the last completion appended
profile               [42:40]   Limit profile of the function
===================== ========= ===============================================

A tail is not cleared when its queue empties. It names the queue's tail only
while that entry is queued with the same function and class (section 5.1).

3.3 Delivered-totals word
-------------------------

The delivered-totals word is written by ``bank_deliver`` one byte at a time
under the write mask and needs no read. Its fields are listed below.

===================== ========= ===============================================
Field                 Bits      Use
===================== ========= ===============================================
delivered_posted      [7:0]     Posted TLPs delivered, modulo 256
delivered_nonposted   [15:8]    Non-posted TLPs delivered, modulo 256
===================== ========= ===============================================

The number of TLPs of a class that a function holds is the enqueued total
minus the delivered total, modulo 256. It never exceeds ``HDR_ENTRIES``, so
the difference is exact.

3.4 Dequeue word
----------------

The dequeue word is read at the pick and written back at stage W. Its
fields are listed below. A head byte holds the entry in bits [6:0] and a
valid bit in bit 7.

===================== ========= ===============================================
Field                 Bits      Use
===================== ========= ===============================================
head_posted           [7:0]     Head of the posted queue
delivered_posted      [15:8]    Posted TLPs delivered, modulo 256
head_nonposted        [23:16]   Head of the non-posted queue
delivered_nonposted   [31:24]   Non-posted TLPs delivered, modulo 256
head_completion       [39:32]   Head of the completion queue
(none)                [63:40]   Written as zero
===================== ========= ===============================================

The delivered totals here are ``bank_deliver``'s own copy, from which it
writes the delivered-totals word.

3.5 Header entry metadata
-------------------------

The metadata is written with the header at the header beat. Its fields are
listed below, with bit 0 at bit 128 of the entry.

===================== ========= ===============================================
Field                 Bits      Use
===================== ========= ===============================================
first_row             [6:0]     First payload row
payload_beats         [10:7]    Payload beats, ceil(Length / 8) when the Fmt
                                says data, else 0
last_dwen             [18:11]   Dword enables of the last payload beat
header_dwen           [26:19]   Dword enables of the header beat as received
data_credit           [31:27]   Data credit, ceil(Length / 4) for posted
                                TLPs with data, 1 for CfgWr0, else 0
(none)                [63:32]   Written as zero
===================== ========= ===============================================

The header itself keeps the attribute bits (DW0[13] RO, DW0[18] IDO) and
the requester ID (DW1[31:16], the completer ID of a completion). They are
also carried in flops from the header beat to the commit and reach
``bank_pick`` with the append as ``append_relaxed``, ``append_id_ordering``
and ``append_requester``. The base revision does not use them, so synthesis
removes them, and the final revision changes only ``bank_pick``.

4. Flops
========

4.1 Per entry
-------------

The state of each header entry is listed below. At ``HDR_ENTRIES`` = 96 it
is 35 bits an entry and 3,360 flops. The queue number, charge, link,
barrier and completion bit of an entry load through a clock gate of their
own (section 13), so they need no hold multiplexer.

=============== ====== ============== ==========================================
State           Bits   Unit           Use
=============== ====== ============== ==========================================
free            1      ``bank_lists`` Entry on the free list
queue           11     ``bank_lists`` Function [8:0] and class, set at the
                                      append
queued          1      ``bank_lists`` Appended and not yet removed
first           1      ``bank_lists`` Appended to an empty queue, head not in
                                      the dequeue word
linked          1      ``bank_lists`` A successor is linked
next            7      ``bank_lists`` Successor entry
charge          2      ``bank_lists`` 0 none (completion), 1 minimum, 2
                                      pool, 3 window
tail match      1      ``bank_lists`` Queued with the function and class of
                                      the next cycle's append
search match    1      ``bank_lists`` Function and class of the last cycle's
                                      pick, for stage M's head search
posted match    1      ``bank_lists`` Queued in the posted queue of the
                                      function of the next cycle's append
waiting         1      ``bank_pick``  Waits for its barrier
barrier         7      ``bank_pick``  Posted entry that it waits for
completion      1      ``bank_pick``  The waiting entry is a completion
=============== ====== ============== ==========================================

4.2 Per queue and per row
-------------------------

The state of each of the 1,536 queues and each of the 128 payload rows is
listed below.

=============== ====== ============== ==========================================
State           Bits   Unit           Use
=============== ====== ============== ==========================================
ready           1      ``bank_pick``  Queue non-empty and its head not
                                      waiting
paused          1      ``bank_pick``  Set and cleared by pause updates
row next        7      ``bank_store`` Next payload row of the TLP
row free        1      ``bank_store`` Row on the free list
row open        1      ``bank_store`` Row taken by the TLP being received
=============== ====== ============== ==========================================

A queue is eligible when it is ready and not paused, and stage 2 takes it
only while no pick in flight has spent it (section 7.3). Ready combines the
non-empty and blocked states, because a blocked queue is never eligible and
the append finds emptiness from the tail entry.

5. Queues
=========

5.1 Append
----------

At the commit the new entry n becomes the tail of queue (f, c) in the
enqueue word. The queue is empty when its tail entry T is not queued with
function f and class c, or when T is removed in the same cycle. Removals
apply first, so an append that meets the removal of the queue's last entry
finds the queue empty. An append to an empty queue sets n's first flag and
writes the queue's ready bit. An append to a non-empty queue links T to n
and leaves the ready bit alone.

T and the posted tail of function f are chosen at cycle 2, where a commit
of the same queue in that cycle gives its own entry, and are registered
both as entry numbers and one-hot. Also at cycle 2, each entry of
``bank_lists`` compares its own queue number with the function and class
that ``bank_admit`` holds in that stage, and registers two match bits: queued
with (f, c), and queued with (f, posted). An entry removed at stage W in
cycle 2 registers no match. The entry that the commit of cycle 2 appends
is not yet queued and registers none either. It can be T only for a commit
of the same queue, which cycle 2 already marks as fresh, and the append
then links to it without a check.

At the commit the live tail is the entry whose one-hot bit and match bit
are set and which is not removed at stage W in the same cycle. The OR of
the one-hot bits and match bits over all entries says that T is queued
with the append's queue, and a compare of the entry at stage W with T's
number, with T's waiting bit read through its one-hot bit, says that T is
removed in this cycle; a posted tail never waits, so its removal is the
compare alone. The append's first and barrier flags come from these two
terms, which keeps the decode of the entry at stage W over the 96
entries off their path into the ready bits (trial bank run 28, -55.1 ps
after the clock tree). The link from T to n loads through the clock gate
of T, with the enable formed at the entry from its own match bit and its
own removal.

5.2 Removal and head lookup
---------------------------

At stage M the head of the picked queue is taken from its dequeue word, or,
when the head byte is not valid, from the one entry whose first flag,
function and class match. The function and class match is the one that
each entry made with the pick register in the cycle before (section 7.3),
registered. That search ignores the entry removed at stage W in the same
cycle. At stage W the head is removed unless it waits for its
barrier. Its successor, when linked, is written into the head byte, and
otherwise the byte is cleared. The queued, first and linked bits of the
removed entry are cleared. Each entry finds its own removal from the entry
at stage W and its own waiting bit, so the barrier check does not fan out
to the entries.

The ready bit of the queue is updated in the cycle after the removal, from
a registered command. It is set from the successor's waiting bit, or
cleared when there is no successor. When an append in the cycle of the
removal found the queue empty (section 5.1), the append has already set the
ready bit and the command leaves it alone. The append side is never
delayed, because it is on the latency path of section 2.1.

5.3 Forwarding
--------------

Every read-modify-write loop keeps the memory's read latency out of the
loop. The forwarding paths are listed below.

================= =================================== =========================
Word              Writes forwarded                    Where
================= =================================== =========================
Enqueue word      Commits 2 and 3 cycles earlier      Cycle 2
Enqueue word      Commit 1 cycle earlier              Commit, from the
                                                      write-back register
Delivered totals  Writes in the read cycle and the    Cycle 2
                  cycle after
Dequeue word      Removal in stage W this cycle       Stage M
Dequeue word      Removals 1 and 2 cycles earlier     Stage M, from the
                                                      write-back registers
================= =================================== =========================

A read-modify-write spans three cycles (the read, the write-back register
and the write), and a read in the cycle of a write returns the old word, so
two words must be forwarded into every read. The enqueue word gets the
write-back register and the word written in the read cycle at cycle 2, and
the commit one cycle earlier at the commit. The delivered totals get the
writes in the read cycle and the cycle after. The dequeue word gets the
write-back register, the word written in the read cycle and the removal of
stage W. A bypass from the write-back register alone would miss a word two
cycles apart, which is counterexample C1 of the pipeline model.

The function compares that choose the forwarded words are made a cycle
ahead of their use. In cycle 1 the read's function is compared with the
commit stage, the write-back register and the delivered-total writes that
will be forwarded in cycle 2, and in cycle 2 it is compared with the commit
stage, which is the write-back register at the commit.

At cycle 2 the held count, the minimum and the ceiling of the TLP's class
and profile are registered. At the commit the held count is compared with
the minimum and the ceiling both as read and plus one. A commit of the same
queue in the cycle before can only have added one TLP and made its own
entry the tail, so the commit selects the second comparison and takes that
entry as the tail, which is known to be queued. The room of each pool is
registered for the next commit from the pool use after either outcome of
the present one. The loop of requirement 9 therefore runs from registers
through the charge to the pool use and room, and from the write-back
register through the counter increment back to it, with no compare and
with the memory's read latency outside it. The compares of the held count
start from registers and are not part of either loop. Stage M of one queue follows stage W of the same queue in the
next cycle in the same way.

The charge of a commit counts a TLP as delivered when its last beat left
the readout three or more cycles before (section 8.2). A commit in the
cycle after a profile update of its own function is charged with the old
profile. Profile updates are accepted only while the bank is empty and flow
control is disabled, so no TLP meets one.

6. Order
========

A non-posted TLP or completion whose function's posted queue is non-empty
at its append records a waiting bit and the posted tail as its barrier. The
posted queue counts as empty when its tail is removed in the same cycle.
When a posted entry is removed at stage W, every entry waiting for it
clears its bit, and in the next cycle, with the removal's own command, the
ready bits of the function's non-posted and completion queues are set when
any of their entries was released. Because barriers of one queue are in the
posted order, a released entry of a queue implies that the queue's head no
longer waits.

Order follows from the pick order, because every picked TLP leaves the bank
in pick order. Posted TLPs never wait, so they pass non-posted TLPs and
completions, and a paused non-posted queue holds nothing else. The barrier
is decided in one expression in ``bank_pick`` at the append, where the
final revision waives it by attribute from the RO, IDO and requester ID of
the append (section 3.5).

7. Pick
=======

7.1 Round robin
---------------

The pick serves the 512 functions of the bank in one rotation. After a
pick of function f, the next pick is the first function after f, wrapping
from 511 to 0, that has an eligible queue in the ready and pause bits that
stage 1 sees. Within that function it takes the first eligible class after
the class pointer of the function's group and leaves the pointer on the
class picked. A queue whose TLPs are all picked already is passed over,
as a function or as a class (section 7.3).
After a core reset the function pointer stands on function 511 and every
class pointer on the completion class, so the first pick is the lowest
eligible function and, within it, the lowest eligible class.

The rotation is built over 16 groups of 32 functions (group f[8:5]).
Stage 1 registers the eligible bits of two groups: the near group, which
holds the last pick, and the far group, which is the first group after it
with an eligible queue, or the near group itself when no other group has
one. Stage 2 takes the first function above the last pick in the near
group, or else the lowest function of the far group. No group between the
two has an eligible queue, so this is the first function after the last
pick over all 512, and no function is passed over or served twice in one
turn.

A pick from the far group makes the far group the next near group. Stage 1
therefore finds the first group with an eligible queue after both the near
and the far group, and stage 2 chooses between the two results through
the one-hot group selects in the same cycle. Stage 1 thus registers the
window that follows the pick being made, and one pick a cycle follows the
rotation with no gap.

Stage 1 searches registered group flags, not the OR of the ready bits.
The eligible bits take the pause bits as the update of the same cycle
leaves them, so a pause or a resume is seen by the rows at once and by
the flags a cycle later. A group's flag is the OR of its eligible bits in
the last cycle, less the groups whose only eligible queues picks have
spent (section 7.3). A group in which an append that does not wait
filled an empty queue at the last edge joins the flags at once when it
holds no paused queue and no pause addresses it in that cycle or the
next, so that the TLP of an idle function is picked without delay. Other
appends, releases of waiting entries and resumes join a cycle later,
through the OR. No port input therefore raises the flag of a group that
holds no eligible queue: an append to a paused queue, a release of
paused entries, a pause, or a resume of an empty or already resumed
queue raises none.

A flag can still show a group that holds no queue that a pick can take,
for a short time: for one cycle when the pick two cycles before spent
its last queue, since that pick's spent flag comes late in the pick
register's cycle, or when a pause took its last eligible queue; and
while picks are on their way when a pause took the queue that kept a
spent pick from being alone (section 7.3). No other port input keeps
such a flag, however long it lasts: an update keeps a spent pick's clear
only when it makes a queue of the group eligible. As the far group it
reaches stage 2 with no eligible bit. When the near group holds
an eligible function above the last pick, stage 2 takes it as usual.
Otherwise, when the search held no group besides the two of the window,
the next function in turn is the near group's lowest, and stage 2 takes
it; when the search held another group, the next function lies beyond
the far group, and stage 2 makes no pick, keeps the last pick and moves
the window on past the far group. Such a flag costs at most a slot, once
for each such pick or pause, and never a turn. In streams of single
TLPs at one a cycle such picks are frequent: probe streams lose up to
5.4% of their slots (the pending item header_only_streams), which
misses the header-only target; in the one stream traced, the slots went
to far groups whose only queue the pick two cycles before had spent. When the near group has no eligible queue either, stage 2
makes no pick and moves the window on to the far group.

7.2 Pick credit
---------------

Stage 1 starts a pick only when the descriptor queue can take both its
pick and the pick in stage 2, so stage 2 never holds. The credit is the
depth of the descriptor queue (5) less its occupancy and the picks in the
pick register, stage M and stage W. Header-only TLPs a cycle keep three
picks in flight and an empty descriptor queue, which needs a depth of 5.

7.3 Picks in flight
-------------------

The ready bit of a queue changes in the cycle after its removal reaches
stage W, four cycles after the pick, and stage 2 sees that change two
cycles later. Up to five picks of a queue can therefore be on their way
while the queue still shows eligible: one in each of the pick register,
stage M and stage W, one whose ready update is pending (stage U), and one
just applied (stage V).

A pick is spent when it took the last entry of its queue that a pick can
take. ``bank_lists`` finds this in the pick register's cycle. Every entry
compares its queue with the pick register's, and a tree of pairwise sums
counts, up to three, the matching entries that are queued, do not wait
for a barrier and are not the entry that stage W takes in that cycle,
with an append of the queue in the same cycle. The pick is spent when
the count is not above the picks of its queue in the pick register and
stage M. The waiting entries of a queue are its last ones, since its
barriers are in the posted order, so the entries that do not wait are
the ones that picks take next. The same match, registered, serves stage
M's head search a cycle later.

The flag moves with the pick through stages M, W, U and V. An append of
the queue that does not wait, or a release of its entries at stage W,
clears it. Stage 2 masks the queues of spent picks out of both rows of the
window, so a queue whose TLPs are all picked is not taken again while it
still shows eligible, and the rotation passes on to the next function.
Once the pick leaves stage V, the ready bit has followed. A spent pick that
was alone in its row at stage 2 also clears the group's flag (section 7.1)
while it is on its way, unless an update comes that makes a queue of
the group eligible: an append that does not wait, to an empty queue of
the group or to the queue of a pick on its way that spent it (of the
pick register's pick in any case, whose count comes late), when that
queue is not paused after the update's edge; a release of waiting
entries into a non-posted or completion queue that is not paused after
that edge; or a resume of a paused queue whose ready bit is set and
that no pick on its way has spent (the spent flags of the pick register
and the held picks, matched against the resumed queue). Each of these
reads the pause or ready bits of the queue that the update addresses,
one bit of the 1,536. No other update keeps the clear, however long it
lasts: an append to a queue that is neither empty nor spent, or to a
paused queue, a release into a paused queue, a resume of a queue that
is not paused, is empty or is spent, a pause, or a removal of the
queue's own head. The reads cross the bank's pick, so their result is
registered and applied a cycle later: to the alone flags at the next
edge, and until then to the clears and to stage 2's alone test, which
are the cycles in which the update would have reached them unregistered.
The pick register's spent flag, which comes late, is taken for the
resume from held slot 0 in that later cycle. The reads grew
``bank_pick`` by 719.9 um2 in the flow's synthesis
(``runs/addressed_bits.rst``). A pick is alone when its
row held no other eligible queue, or none but the pick register's queue
when that pick spent it, and no such update addressed the group in that
cycle or the one before, whose changes the row may not show. Both row tests are made on the row before the pick: a row whose
eligible queues are one holds only the queue picked from it. The clear from the pick register's own spent flag, which comes late in
the cycle from the count, has a register of its own and is applied to the
flags as stage 1 reads them.

A pick is checked where the head is known. Stage M drops it when the queue
has no further head, and stage W drops it when that head waits. A dropped
pick changes no state. The header-only run of the bench measures one TLP
a cycle for one function back to back, for rotations over functions of
one group and of three groups (3, 20 and 37, and 267, 285 and 412, also
with a resume update of the idle queue of function 348 in every cycle),
and for function 3 back to back with one TLP of another function every
tenth, the same function (20) each time or a new one each time, and
with 40 and 77 every tenth while the posted queue of 42 (group 1) is
paused and empty and the idle posted queue of 41 (group 1) gets a resume
update in every cycle. The ordering run checks the turns and one header
beat a cycle for functions 1292, 1294 and 1461 of bank 2 beside single
TLPs of function 1312 with a resume update of the idle queue of 1319
(group 9) in every cycle, and for 1160, 1173 and 1341 beside single TLPs
of 1311 with TLPs to paused function 1286 (group 8) in every other
cycle; with a paused function holding TLPs in group 9 as well, it checks
the turns and counts the header beats that follow a gap.

The spent flag of a pick is found in the pick register's cycle, a cycle
too late for the select of that cycle. When that select sees no other
eligible queue in its window, it can take the queue just picked again,
and stage M drops that pick, which costs one slot.

7.4 Pause
---------

``pause_*`` has an input register of its own, and the pause bits are
written from it. An update on the pins in cycle t is registered at the end
of cycle t, written to the pause bits at the end of cycle t + 1, seen by
stage 1 in cycle t + 2, and the pick register holds no pick of a paused
queue from cycle t + 4, which is cycle t + 5 at ``app_pause_``. A resume
takes effect at the same cycle. The input register gives the decode of the
update over the 1,536 pause bits a cycle of its own: written straight from
the pins, the pause bits missed setup by 115.6 ps at SS after the clock
tree of bank run 23, since the update leaves the top's fan-out register
late in the cycle and crosses the bank's width. Updates with class 3 and updates before the initialization
pass ends are ignored. After an update, at most 10 header beats of the
bank's TLPs leave ``out_`` before the queue stops, because picks in flight
and queued descriptors are at most 5, with one TLP in the header slot and
two in the output queue.

8. Delivery
===========

8.1 Readout
-----------

Stage W pushes a descriptor (entry, function, class, charge and the new
delivered total) into the descriptor queue, or issues the header read at
once when the queue is empty and the header slot is free. The header
memory holds its read data until the next read and serves as the header
slot. The readout gives the header beat when the previous TLP's payload is
out, and in the same cycle the first payload row is read and the next
header is read. Each payload beat that it gives reads the next row, which
is the link of the row read last. The first row goes from the header
memory's output only to the read address and the last-row register, so
no link lookup or free-list update follows the memory in the same cycle.
The payload memories read at every header load, also for a TLP without
data, whose beat is never taken, so that their enable and address select
come from the header load alone and the beat count in the header memory's
output reaches only the readout's registers and the row frees. Through
that select the count missed setup by 344.5 ps at SS in bank run 27's
sign-off, from the header memory's output across the bank into the
payload memories' read address.

A row is freed once its link has been followed, that is in the cycle after
the next row of its TLP is read, and the last row of a TLP in the cycle
after it is read. A row therefore keeps its link until the readout no
longer needs it, even while ``out_ready`` holds the readout, and the last
row is free two cycles before the delivery point of section 8.2. A TLP
that is being read out holds at most the rows it was given, so the rows in
use stay within the reservations of the capacity rule.

The readout advances while the output queue is not full. The queue has
two entries, used in turn: the readout writes the entry of the write side,
and ``out_`` shows the entry of the read side through a two-way select
after the registers. A count of the beats held, ``out_valid`` and the
read side follow ``out_ready``, and nothing else does, so ``out_ready``
reaches neither the entries' data nor a clock gate enable. As the select
of a port entry's input multiplexer over 275 bits, it missed setup by
43.7 ps after trial bank run 28's clock tree. The room flag that lets the
readout advance is a register of its own beside the memories, while the
count lies by the port at the east edge, so that neither crosses the bank
in the cycle that uses it (one shared full flag did, bank run 26,
-303.7 ps at sign-off). Each entry loads through its own clock gate,
opened by a beat from the readout on its side.

The queue behaves at the ports exactly as an output register with a skid
buffer would. A beat written into an empty queue is on ``out_`` at the
next edge, as the latency of section 2.1 requires. While ``out_ready``
stays high the queue holds at most one beat and one beat a cycle leaves.
With ``out_ready`` low the second beat fills the queue and stops the
readout, and an empty queue keeps showing the entry of its read side,
which holds the last beat that left. The function is carried with each
beat.

8.2 Delivery point
------------------

A TLP counts as delivered when its last beat leaves the readout. By then
every payload row it held has been read and released, the last one to be
back on the free list at the end of that cycle, and the beat itself is
held in the output queue. Two cycles later its entry is freed, the
delivered total of a posted or non-posted TLP is written,
pool use falls for a pool charge, ``delivery_valid`` is given for a window
charge and ``cpl_free_valid`` for a completion, all from registers. While
``out_ready`` is high this is the cycle after the last beat is accepted on
``out_``, and under back-pressure it can come before that beat.

Counting the TLP at its header beat would release its minimum or pool
reservation of eight rows while up to seven of its rows were still unread
under ``out_ready`` low, so a TLP within the capacity rule could find no
row. With the delivery point at the last beat, the rows in use never exceed
the reservations of the capacity rule. A TLP that is being received is
covered by the link window until its commit.

Note that the last beat on ``out_`` can come after the header beat on
``app_``. For a TLP with payload, a TLP of the same function and class that
is committed in between is charged as if the earlier one were still held.
Both outcomes are within the charging rule of the interface specification,
which lets the bank count a TLP delivered at any point between its pick and
its last beat on ``app_``.

9. Free lists
=============

Entries and rows each have a free bitmap and an allocation register that
holds the lowest free one, refilled in the cycle it is taken. The lowest
free one is found by a tree of pairwise choices and cleared through a
decoder. One entry and one row can be taken a cycle. Entries are freed by a discarded TLP at its
last beat and at the delivery point, two in one cycle at most. Rows are
freed by the readout, two in one cycle at most (section 8.1), and a
discarded TLP frees every row it took in one cycle from the open-row
bitmap.

A TLP whose last beat carries ``in_drop`` is discarded, and its entry and
rows are freed at once. A discarded completion returns one header and its
rows on ``cpl_free``. Completion returns from a discard and a delivery in
one cycle are summed, and ``cpl_free`` gives back one header a cycle with
at most eight rows, which keeps the totals.

A header beat that finds no free entry, or no free row when it has data,
and a payload beat that finds no free row, mark the TLP for discard. Its
link credit is returned on ``arrival_`` at its commit, and a completion's
space on ``cpl_free``. While the link layer keeps to the window and the
capacity rule holds, this cannot happen. The path is kept because the
interface defines the outcome for a link layer that exceeds the window,
and for TLPs that arrive while flow control is disabled, when the limits
need not satisfy the rule.

10. Initialization
==================

After ``core_rst_n`` rises, the bank registers the reset once and then
writes one row of each of the eight function-state memories a cycle, rows
0 to 127, with zeros. ``bank_pick`` registers the pass and clears the
ready and pause bits of the four functions of each row a cycle later,
since the pass counter lies at the far end of the bank from those 3,072
bits, and it makes no pick until its copy of the pass has ended.
``init_done`` rises after row 127, and ``in_``, ``pause_*`` and
``profile_valid`` are ignored until then. Entries
and rows are all free after reset. The ``limit_`` port is not held off
during the pass, because ``top_regs`` fills the limit copy in the first 40
cycles after the reset (section 11).

11. Limits, profiles and min_sum
================================

``bank_limits`` holds the bank's copy of the limits, 34 bytes at the
addresses given in *Partition interfaces*: the posted and non-posted
minimum and ceiling of the eight profiles and the bank's two pools. The
``limit_`` port is registered once, without reset, and in the next cycle
the byte is written into the copy. Each byte loads through a clock gate
of its own, opened by the strobe and its address, and has no reset, since
``top_regs`` writes every byte after each core reset before the
initialization pass ends. A byte on the port in cycle c is therefore used
from cycle c + 2.

A profile update is applied in the first cycle without a last beat, as a
read-modify-write of the enqueue word through the same stages and
forwarding as a commit. ``profile_done`` pulses one cycle after its commit.
Eight 10-bit counters hold the functions in each profile (all 512 in
profile 0 after reset) and follow every update.

``min_sum`` is the sum over the profiles of the counter times the
profile's posted plus non-posted minimum. A profile update registers the
new and the old profile's minimum in the next cycle, their difference in
the cycle after, and adds it to ``min_sum`` in the third cycle. When a
configured minimum differs from the one that ``min_sum`` holds for its
profile, the counter is multiplied by the difference one bit a cycle over
ten cycles and the product is added. A profile update of that profile in
the meantime restarts the product, and so does a new minimum for it,
because a profile's posted and non-posted bytes reach the copy in
consecutive cycles. When no other product is under way, a single
minimum byte on the ``limit_`` port is reflected in ``min_sum`` 15 cycles
later, and a pair of bytes at most 16 cycles after the second. No product
starts before ``init_done``. The copy is whole by then, and every minimum
that ``min_sum`` holds is still zero. The largest value is 512 x 510 =
261,120, which fits 18 bits.

12. Status
==========

``empty`` is set when every entry is free, no TLP is being received,
readout is idle, and no arrival, delivery or completion-space return is
pending in the bank.

13. Clock gating
================

Registers that are wide and load only on a condition are clocked through
``rxcm_clock_gate``, with ``scan_en`` as the test enable. The data of every
gated register comes from registers on ``core_clk``. The gated registers are
listed below.

=========================== ================ ======= =========================
Registers                   Unit             Bits    Gate enable
=========================== ================ ======= =========================
Input beat                  ``bank_admit``   278     ``in_valid``
Limit copy                  ``bank_limits``  8 x 34  Write of the byte
Queue number and charge     ``bank_lists``   13 x 96 Append of the entry
Link                        ``bank_lists``   7 x 96  Append behind the entry
Barrier and completion bit  ``bank_pick``    8 x 96  Append of the entry
Row link                    ``bank_store``   7 x 128 Payload beat from the row
Descriptor queue            ``bank_deliver`` 28 x 5  Take at stage W that is
                                                     pushed if its head does
                                                     not wait, into the slot
Current TLP                 ``bank_deliver`` 45      Header load
Output queue entries        ``bank_deliver`` 275 x 2 Beat leaving the readout
                                                     on the entry's side
=========================== ================ ======= =========================

Note that in a Verilator simulation a gated register samples its data
after stimulus that an initial block changes at the clock edge. Inputs of
the bank must therefore come from registers, as they do from the ingress
and the top.
