.. ---------------------------------------------------------------------
.. model.rst
.. Model checking of the bank protocol
.. ---------------------------------------------------------------------

==============================
bream-rxcm bank model checking
==============================

1. Models
=========

The bank's ordering and credit protocol is checked in Murphi with rumur.
Two models are kept in ``model/``. The message model (``bank_protocol.m``)
contains one bank and its share of the tag table, with every step atomic.
The pipeline model (``bank_pipeline.m``) contains ``bank_admit``,
``bank_pick`` and ``bank_deliver`` cycle by cycle as they are built, with
their memories and flops.

``make model`` runs four checks and passes only when each verifier ends
with no error. ``make -C model fault`` runs the variants with a planted
fault and passes only when each of them reports an error. Both run
outside CI. The generated C is compiled with ``-O2 -mcx16`` for four
threads. Fault variants are compiled for one thread, so that the search is
breadth-first and the trace is the shortest. Output goes to
``build/model``, and a run longer than 300 s fails.

2. Message model
================

2.1 Contents
------------

The model contains one bank, its link partner, the completer, and the tag
table of ``ing_tag``. A TLP opens at its header beat, where the bank takes
a header entry, and closes at its last beat. There it is dropped (ECRC)
or charged and appended. Deliveries, credit returns, completion-space
returns, reservations, releases and pauses interleave with it freely.
Credit returns and ``cpl_free`` travel as messages and can arrive late
against any later event. Reservation, completion lookup and release each
take the tag table in one step, as the ordered read-modify-write pipeline
of ``ing_tag`` does, so a release and a completion of one tag race in
either order (R7).

A bank may deliver the head of any eligible queue. A queue is eligible
when it is non-empty and not paused, and its head does not wait for an
earlier posted TLP of its function. A free choice covers every arbiter,
the round robin included. Each TLP is a record that moves through its
queue, and entries and rows are counted. Entry numbers, links and flags
are checked in the pipeline model.

Delivery is one atomic step, which stands for the last beat of the TLP on
``out_``. The bank removes a TLP from its queue earlier, at stage W, and
the model was kept as it is, for the reasons below.

* A TLP between removal and delivery still counts as held for the charge
  and still holds its entry, rows, pool use and credit. An arrival in that
  window therefore sees exactly what it sees before the atomic step.
* The removal releases the non-posted TLPs and completions that wait for a
  posted TLP. In the model they are released later, at the delivery. The
  readout is in removal order, so no TLP released early can leave ahead of
  its posted TLP, and the model's order is the stricter one.
* A pause stops picks, not the readout. A TLP removed before a pause is
  delivered after it, which the model shows by placing the pause after
  that delivery.

A message that the receiving state does not expect stops the check with an
error. These are a header beat without a free header entry, a completion
beat without a free row, a credit return above the window, a
completion-space return above the bank's space, and a completion delivered
to a function other than the one whose read it answers.

2.2 Sizes
---------

The model is the smallest size at which the requests collide. Its sizes
are listed below.

====================== ======= ==============================================
Item                   Value   Reason
====================== ======= ==============================================
Functions              2       One stalls while the other must flow. Both
                               compete for the pool.
Tags                   1       Reserved again after a release while its old
                               completions still hold space
Minimum posted         1       Each function has a guaranteed minimum
Minimum non-posted     0
Posted pool            1       Shared by the two functions
Non-posted pool        0       The pool path is the same for both classes
Posted ceiling         2       A function past its minimum may use the pool
Non-posted ceiling     1
Window PH, NPH         1, 1
Completion space       2, 2    Headers and rows, one read of 2 units
Read length            1, 2    Completions of 0, 1 or 2 units
Queue depth            3
Header entries         7       The capacity rule, taken with equality
====================== ======= ==============================================

2.3 Checks
----------

The model checks the properties below in every state.

* Header entries and completion rows: free plus held equals the total.
* Link credit per class: the partner's credit, the returns in flight, the
  open TLP and the window-charged TLPs held add up to the window.
* Pool use per class equals the pool-charged TLPs held and never passes the
  pool. The minimum-charged TLPs of a function never pass its minimum.
* Completion space: free space, returns in flight, unclaimed reservations
  and completions held add up to the space, for headers and for rows.
* Deadlock: from every reachable state a state can be reached in which no
  TLP is open, no return is in flight, and every queue is empty unless it
  is paused or its head waits for a paused posted queue of its function.
  Only function 0 is paused, and a pause is never lifted, so a consumer
  that stalls stays stalled (R3). A pause only removes deliveries, so the
  other properties lose nothing by never lifting it.

Order is the rule of section 6.1 of the interface. Within a queue it is
the queue itself, and each non-posted TLP or completion waits while
posted TLPs of its function that were appended before it are held. The
deadlock check shows that this rule, with per-class pause, never holds a
completion or a posted TLP behind a paused non-posted queue.

2.4 Results
-----------

The message model passes with 865,600 states and 5,420,944 rules in 42 s
of wall time on four threads, including rumur's liveness pass.

3. Pipeline model
=================

3.1 Contents
------------

One rule is one ``core_clk`` cycle. Its inputs are a header-only TLP
(function, class) whose last beat is in the input register, the queue in
the pick register, and ``out_ready``. The stages are listed below, with
the cycles of section 2.1 of the bank specification.

========== ===== ============================================================
Unit       Cycle Work in the model
========== ===== ============================================================
admit      1     Entry from the free list, enqueue word read
admit      2     Forwarding of the enqueue word and delivered totals, held
                 count
admit      3     Commit: write-back register forwarded, charge, append in
                 flops, ready bit, write-back register loaded
admit      4     Enqueue memory written
pick       4, 5  Stage 1 and stage 2, from the ready bits of cycle 4
deliver    6     Pick register, dequeue word read
deliver    7     Stage M: head from the dequeue word with the removal of
                 stage W forwarded, or from the first-flag search, which
                 skips the entry removed at W. No head drops the pick.
deliver    8     Stage W: a head that waits drops the pick. Otherwise the
                 head is removed, the ready bits are updated and the
                 successor and delivered total go into the write-back
                 register.
deliver    9     Dequeue memory written. Readout: descriptor queue, header
                 slot, output queue, in removal order.
deliver    10    Last beat accepted when ``out_ready`` is high
deliver    11    Delivery point: delivered total written, pool use
                 released, entry freed at the end of the cycle
========== ===== ============================================================

The pick is free: the pick register may take any queue whose ready bit
was set ``PICK_DELAY`` cycles earlier (2 as built). This covers both
round-robin levels, the pointers and the ranking of queues with picks in
flight, and pick credit, which only remove picks. A queue that was ready
then can have up to four picks on their way, with no head left or with a
head that waits, and stages M and W must drop them.

Memories return the word one cycle after the read, and a read in the
cycle of a write to the same row returns the old word. The flops are the
entry state, queue number, link, first flag, wait flag, barrier, charge
and descriptor of every entry, the ready bit of every queue and the pool
use per class. A reference queue per queue holds the entry numbers in
order of append, and the checker compares the bank against it.

The forwarding of the word written in the read cycle (the older registers
of section 5.3 of the bank specification) is not kept as a register. That
word is what the write puts into the row, so the model reads the memory
one cycle late, in the cycle that first uses the word, and gets the same
value. The stage registers keep their copies of the word as the RTL does.
Fault 3 reads at the true cycle without the older word.

3.2 Sizes
---------

The sizes are listed below.

====================== ======= ==============================================
Item                   Value   Reason
====================== ======= ==============================================
Functions              2       Commits of two functions alternate through
                               the forwarding registers
Classes                2       Posted and non-posted
Header entries         3       A posted barrier and two non-posted entries,
                               so that a repeated pick finds a waiting head
Minimum, pool, ceiling 1, 1, 2 For both classes
Counters               2 bits  Held counts reach 3
``PICK_DELAY``         2, 3    As built, and with the ready update one cycle
                               later
====================== ======= ==============================================

Functions and entries are scalarsets, so rumur reduces by symmetry over
both. Each counter is stored relative to the enqueued total of its queue,
and all copies are shifted together when a TLP is appended. The bank uses
only differences of these counters, so no behaviour is lost.

3.3 Checks
----------

The model checks the properties below.

* Every queued entry is in exactly one queue, every removed entry is in
  the readout once, and links follow the order of append with no link at
  the tail.
* Stage M finds a head exactly when the queue holds a TLP after this
  cycle's removal, and that head is the oldest. Stage W removes only the
  oldest entry of the picked queue.
* A non-posted TLP is never removed while a posted TLP of its function
  that was appended before it is queued. The readout is in removal order,
  so this is also the order on ``out_``. The wait flag is set exactly while
  such a posted TLP is queued.
* The ready bit of every queue equals non-empty with a head that does not
  wait.
* The held count used for the charge equals the TLPs of the queue that
  hold an entry at the start of the commit cycle (queued, in readout, or
  in the cycle after their last beat). Pool use equals the pool-charged
  TLPs that hold an entry, and the minimum-charged TLPs of a queue never
  pass the minimum.
* Deadlock: every state can drain to free entries and empty stages. This
  is checked in a run with ``out_ready`` held high (section 3.4).

3.4 Results
-----------

The results of the pipeline model in ``make model`` are listed below. Run
times are wall time on four threads of a loaded machine (load average 15
to 20 on 15 cores), including rumur's liveness pass, which runs on one
thread.

=========================================== ============ =========== ======
Run                                         States       Rules       Time
=========================================== ============ =========== ======
Pipeline model, ``PICK_DELAY`` = 2          3,732,494    15,608,723  141 s
Pipeline model, ``PICK_DELAY`` = 3          6,309,456    28,793,475  253 s
Pipeline model, drain, ``out_ready`` high   2,703,254    8,674,410   283 s
=========================================== ============ =========== ======

All three pass. The drain run has little margin. It took 245 s in an
earlier run of the same model and 283 s in ``make model``, so a busier
machine can push it past the limit, and it then fails.

The pipeline model was cut down to fit the time limit. The drain check
runs only with ``out_ready`` held high and ``PICK_DELAY`` = 2, because
rumur's liveness pass proved about 3,000 states a second on one thread
in the run with stalls, which has 3.7 million. That run was stopped. The
safety properties are checked with stalls of any length, but the drain
check does not cover states that only a stalled output reaches.

4. Decisions
============

The decisions below were needed to build the models. They match the RTL
as built, and the pipeline model passes with them.

4.1 Forwarding depth
--------------------

A read-modify-write of a word spans three cycles (the read, the
write-back register and the write), and a read in the cycle of a write
returns the old word. So every read must get two words forwarded: the word
in the write-back register and the word written in the read cycle. This
holds for the enqueue word in ``bank_admit`` (commits 2 and 3 cycles
earlier at cycle 2, and the commit 1 cycle earlier at the commit), for the
delivered totals (writes in the read cycle and the cycle after), and for
the dequeue word in ``bank_deliver`` (the removal in stage W this cycle,
and removals 1 and 2 cycles earlier). Forwarding from the write-back
register alone fails for two TLPs of one function 3 cycles apart
(counterexample C1).

4.2 Pick and drops
------------------

``bank_pick`` does not decide at the pick whether a queue with a pick in
flight can take another. It ranks such queues last but may pick them
again. Stage M drops a pick when the queue has no head after the removal
of stage W in the same cycle. Stage W drops a pick when the head waits for
its barrier. A drop changes no state. The first-flag search at stage M must
skip the entry that stage W removes in the same cycle, because its first
flag is cleared only at the end of that cycle (counterexample C5).
Without the check at stage W, a non-posted TLP passes a posted one
(counterexample C2).

The ready bits are updated by the removal at stage W and seen by the pick
register two cycles later. The model passes with that delay and with one
more cycle, so a retimed ready update needs no other change.

4.3 Append against removal
--------------------------

In one cycle, the removal at stage W applies first (R1). An append at the
commit treats its queue as empty when the tail of its enqueue word is not
queued with the same function and class, or when stage W removes that
tail in the same cycle. Whether an entry is queued with the append's
function and class is taken a cycle ahead, at stage 2, where an entry that
stage W removes in that cycle does not match, as in ``bank_lists``. It then sets the first flag and writes the ready
bit, which wins over the removal's update of the same bit. A tail
appended in the cycle before is taken from the write-back register and is
known to be queued. The barrier of a non-posted append is decided in the
same way from the posted tail.

4.4 Ready bits
--------------

The ready bit of a queue is written by three events. An append to an
empty queue writes the inverse of the new entry's wait flag. A removal
writes the successor's inverse wait flag, or clears the bit when there is
no successor. A posted removal clears the wait flag of every entry whose
barrier it is, and sets the ready bit of each queue that holds such an
entry. Barriers follow the posted order, so a queue with an entry
released by the removed barrier has no older waiter left.

4.5 Held count and delivery point
---------------------------------

A TLP counts as delivered when its last beat is accepted on ``out_``. Its
delivered total is written, its pool use released and its entry freed in
the next cycle. The held count h of section 4.2 of the interface, as the
commit uses it, counts a TLP as delivered when its last beat was accepted
two or more cycles before the commit. A TLP between removal and its last
beat is held, so an arrival in that window is charged one step higher than
after it. This is the order-free case of section 4.2 of the interface.
Counting the delivery at the removal instead lets a TLP be charged to the
minimum while an earlier one still holds its entry and rows
(counterexample C6).

4.6 Completions and tags
------------------------

A completion claims its header and rows at lookup, before the ECRC verdict
on its last beat. When it is then dropped, the bank returns the claimed
space on ``cpl_free`` exactly as for a delivery, and the tag stays as the
lookup left it. A release returns only unclaimed space. A tag is reserved
again only after the completer owes nothing on it. A late completion for a
released tag that has been granted again would match the new reservation
and reach its function. This is an assumption about the transmit side,
which the bank cannot check.

5. Counterexamples
==================

5.1 Traces
----------

Each trace below is the shortest that the model finds. Cycle n is the
n-th rule of the trace, with a TLP's last beat in the input register in
its cycle and a pick in the pick register in its cycle. Function f has
minimum 1 in both classes, and ``out_ready`` is low unless stated.

==== ======================== ====================================================
ID   Variant                  Trace and error
==== ======================== ====================================================
C1   Forwarding from the      Posted TLPs of f in cycles 1 and 4. The second reads
     write-back registers     the enqueue word in the cycle the first one's word
     only (``FAULT`` = 3)     is written, and the write-back register is empty
                              by cycle 5. ``held count used for the charge
                              differs from the TLPs holding an entry`` in cycle 6
                              (0 used, 1 held).
C2   Stage W removes a        Non-posted N1, posted P1, non-posted N2 of f in
     waiting head             cycles 1, 4 and 5, so N2 waits for P1. Picks of f's
     (``FAULT`` = 4)          non-posted queue in cycles 6 and 7. The second
                              pick finds N2 at stage M in cycle 8. ``non-posted
                              TLP removed ahead of an earlier posted TLP`` in
                              cycle 9.
C3   Planted fault (a):       Posted TLP of f in cycle 1, another in cycle 6 with a
     head written through     pick of f. The first is removed at stage W in cycle
     the dequeue word         8, in the cycle the second is appended to the
     (``FAULT`` = 1)          emptied queue. The head write of cycle 9 is lost to
                              the removal's write. The pick of cycle 8 reaches
                              stage M in cycle 9. ``stage M drops the pick of a
                              queue that holds a TLP``.
C4   Planted fault (b):       Posted TLP of f in cycle 1, picked in cycle 6, last
     delivered totals copied  beat accepted on ``out_`` in cycle 10. A second
     late into the enqueue    posted TLP of f in cycle 10 reads the enqueue word
     word (``FAULT`` = 2)     before the copy lands. ``held count used for the
                              charge differs from the TLPs holding an entry`` in
                              cycle 12: it is charged to the pool although f
                              holds no TLP.
C5   First-flag search        Posted TLP of f in cycle 1, picks of f in cycles 6
     finds the entry          and 7. In cycle 8 stage W removes the TLP while the
     removed at W             second pick searches at stage M and finds the same
     (``FAULT`` = 5)          entry. ``stage M finds a head in an empty queue``.
                              The TLP would leave twice.
C6   Delivery counted at      Posted TLP of f in cycle 1, picked in cycle 6 and
     removal (``FAULT`` = 6)  removed in cycle 8, with ``out_`` stalled. A second
                              posted TLP of f in cycle 8 sees the delivered total
                              written in cycle 9. ``held count used for the
                              charge differs from the TLPs holding an entry`` in
                              cycle 10 (0 used, 1 held). Both are charged to the
                              minimum while the first still holds its rows.
C7   Planted fault: a         Reservation of 2 units for f, one completion of 1
     release returns claimed  unit (lookup claims a header and a row), release.
     space (message model,    ``invariant "completion headers conserved"
     ``FAULT`` = 1)           failed`` after 3 steps. The space returned would be
                              granted again while the completion still holds it
                              (R7).
C8   One header entry fewer   17 steps: non-posted of g, reservation of 2 for g,
     than the capacity rule   posted of f, two completions, three more posted TLPs
     (message model)          with the posted credit returned on arrival.
                              ``header beat without a free header entry``.
==== ======================== ====================================================

C3 and C4 are the faults that the review of the plan found. C1, C2, C5 and
C6 show that the model catches a fault in each of the forwarding, the
drops at stages W and M, and the delivery point. C7 shows the tag-table
race of R7. C8 shows that the capacity rule of section 4.3 of the
interface is tight. It comes from a run of the message model with
``ENTRIES`` lowered by one, which is not part of ``make -C model fault``.
The traces of C1 to C7 are from the runs of section 5.3.

5.2 Directed tests
------------------

Each counterexample should become the directed test listed below.

==== ============ ===========================================================
ID   Run          Test
==== ============ ===========================================================
C1   races        Header-only posted TLPs of one function with last beats 1
                  to 4 cycles apart, then in rotation over two functions of
                  one bank (f, g, f, g), all below their minimum. Every
                  credit must return on arrival, and every TLP is delivered
                  once and in order.
C2   ordering     Non-posted, posted, non-posted of one function with last
                  beats 0, 3 and 4 cycles apart and ``app_ready`` high. The
                  posted TLP must appear on ``app_`` before the second
                  non-posted one.
C3   races        Two header-only TLPs of one idle function, the second's
                  last beat 0 to 8 cycles after the first's, so that its
                  commit meets the removal of the first (R1). Each TLP is
                  delivered exactly once.
C4   credit       One function with a minimum of 1 in each class. A TLP is
                  delivered, and the next arrives 0 to 8 cycles after its
                  last beat on ``app_``. Its credit must return on arrival.
C5   header_only  A single header-only TLP to an otherwise idle bank, then
                  one every 2 to 6 cycles to the same function, with
                  ``app_ready`` high. Each TLP appears on ``app_`` exactly
                  once.
C6   credit       A function with a posted minimum of 1 sends 256-byte
                  writes while ``app_ready`` is low during the payload of
                  the first. No TLP within the capacity rule is discarded,
                  and the credit of each returns as section 4.2 of the
                  interface allows.
C7   completions  Reserve a 128-dword read, send one 64-byte completion with
                  the completion class paused, release the tag, then reserve
                  until refused. The grants must not exceed the space less
                  the held completion, and after the pause is lifted every
                  completion is delivered.
C8   credit       Fill one bank exactly to the capacity rule (minimums,
                  pools, window, completion space) with the consumer
                  stalled. No TLP is lost, and enabling flow control with
                  one more entry of minimum is refused.
==== ============ ===========================================================

5.3 Fault runs
--------------

The results of ``make -C model fault`` are listed below.

=================================================== ====== =====================================================================
Variant                                             Steps  Error
=================================================== ====== =====================================================================
Planted fault (a), ``bank_pipeline.1``              9      stage M drops the pick of a queue that holds a TLP
Planted fault (b), ``bank_pipeline.2``              12     held count used for the charge differs from the TLPs holding an entry
Write-back forwarding only, ``bank_pipeline.3``     6      held count used for the charge differs from the TLPs holding an entry
No drop at stage W, ``bank_pipeline.4``             9      non-posted TLP removed ahead of an earlier posted TLP
Search finds the removed entry, ``bank_pipeline.5`` 8      stage M finds a head in an empty queue
Delivery at removal, ``bank_pipeline.6``            10     held count used for the charge differs from the TLPs holding an entry
Release returns claimed space, ``bank_protocol.1``  3      ``invariant "completion headers conserved" failed``
=================================================== ====== =====================================================================

Every planted fault is caught, and each variant stops within 2 s.

6. Omissions
============

The message model leaves out the items below.

* Data credits and the payload rows of posted and non-posted TLPs. Rows are
  kept for completions only. The row terms of the capacity rule are
  arithmetic on credit sizes, which the model cannot show at one row a
  TLP.
* The non-posted pool. A run of this model with a non-posted pool of 1
  passed (4,240,128 states in 227 s) but is too close to the time limit
  for ``make model``, and it was not repeated.
* Removal before delivery (section 2.1).
* Ceiling writes, profile changes, configuration writes and resets.
  Ceilings are fixed.
* More than one tag, and tags of other banks.
* Format-error drops. The ingress returns their credit like that of an
  ECRC drop, and they never reach the bank.

The pipeline model leaves out the items below.

* Completions. They take the non-posted path for order and no charge.
* Multi-beat TLPs, payload rows and the header memory. Every TLP is one
  beat, and its last beat on ``out_`` is its header beat.
* Discards at the last beat. They free their entry at once and never read
  or write the function state.
* Pause, the round-robin pointers, the ranking of picks in flight and pick
  credit. The pick is free among the queues that were ready
  ``PICK_DELAY`` cycles earlier, which covers all of them. The depth of
  the descriptor queue is not checked.
* Allocation through the allocation register. A freed entry can be taken
  in the next cycle, one cycle earlier than in the RTL.
* Profile updates, the initialization pass and ``min_sum``. The model
  starts after the pass with every profile fixed.
* Sharing of memory rows between functions. Each function has its own
  word. The write-port conflict of two writers arises only in fault (a).
* Deadlock with ``out_ready`` low (section 3.4).
