.. ---------------------------------------------------------------------
.. model.rst
.. Model checking of the bank protocol
.. ---------------------------------------------------------------------

==============================
bream-rxcm bank model checking
==============================

1. Models
=========

The bank's ordering and credit protocol is checked in Murphi with rumur
before the RTL of ``bank_admit`` and ``bank_deliver`` is written. Two
models are kept in ``model/``. The message model (``bank_protocol.m``)
contains one bank and its share of the tag table, with every step atomic.
The pipeline model (``bank_pipeline.m``) contains ``bank_admit`` and
``bank_deliver`` cycle by cycle, with their memories and flops.

``make model`` runs both and passes only when each verifier ends with no
error. ``make -C model fault`` runs the variants with a planted fault and
passes only when each of them reports an error. Both run outside CI. The
generated C is compiled with ``-O2 -mcx16`` for four threads. Fault
variants are compiled for one thread, so that the search is breadth-first
and the trace is the shortest. Output goes to ``build/model``, and a run
longer than 300 s fails.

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

A bank may pick any eligible queue. A queue is eligible when it is
non-empty and not paused, and its head does not wait for an earlier posted
TLP of its function. A free pick covers every arbiter, the round-robin
included. Each TLP is a record that moves through its queue, and entries
and rows are counted. Entry numbers, links and flags are checked in the
pipeline model.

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
  that stalls stays stalled (R3). A pause only removes picks, so the other
  properties lose nothing by never lifting it.

Order is the rule of section 6.1 of the interface: within a queue it is
the queue itself, and each non-posted TLP or completion waits while
posted TLPs of its function that were appended before it are held. The
deadlock check shows that this rule, with per-class pause, never holds a
completion or a posted TLP behind a paused non-posted queue. The barrier
mechanism that implements the rule is checked in the pipeline model.

2.4 Results
-----------

The results are listed below. Run times are wall time on four threads,
including the liveness pass.

=========================================== ============ ========== ======
Run                                         States       Rules      Time
=========================================== ============ ========== ======
Message model                               865,600      5,420,944  43 s
Message model with a non-posted pool of 1   4,240,128    27,587,480 227 s
=========================================== ============ ========== ======

Both pass. The second run is not part of ``make model``, because it is too
close to the time limit.

3. Pipeline model
=================

3.1 Contents
------------

One rule is one ``core_clk`` cycle. Its inputs are a header-only TLP
(function, class) and a pick (function, class) by ``bank_pick``. The
stages are listed below.

========== ============= ====================================================
Pipeline   Stage         Work
========== ============= ====================================================
admit      A0            Entry from the free list, read of the enqueue word
                         and of the delivered totals
admit      A1            Bypass and forwarding, held count, charge, append in
                         flops, write-back register loaded
admit      A2            Enqueue memories written
deliver    D0            Pick, read of the dequeue word
deliver    D1            Bypass, head (dequeue word or first-flag search),
                         removal in flops, entry freed, write-back register
                         loaded
deliver    D2            Dequeue memories and delivered-totals memory
                         written
========== ============= ====================================================

Memories return the word one cycle after the read, and a read in the cycle
of a write to the same row returns the old word. The flops are the entry
state, queue number, link, first flag, wait flag, barrier and charge of
every entry, and the non-empty and blocked bits of every queue, and the
pool use per class. A reference queue per queue holds the entry numbers in
order of append. The checker compares the bank against it.

3.2 Sizes
---------

The sizes are listed below.

====================== ======= ==============================================
Item                   Value   Reason
====================== ======= ==============================================
Functions              2       Rotation over two functions puts one function
                               at a distance of two cycles (R5)
Classes                2       Posted and non-posted
Header entries         3       A posted barrier and two non-posted entries
Minimum, pool, ceiling 1, 1, 2 For both classes
Counters               2 bits  Held counts reach 3
====================== ======= ==============================================

Each counter is stored relative to the enqueued total of its queue, and
all copies are shifted together when a TLP is appended. The bank uses only
differences of these counters, so no behaviour is lost.

3.3 Checks
----------

The model checks the properties below.

* Every queued entry is in exactly one queue. Links follow the order of
  append, and the tail has no link.
* The delivered entry is the oldest of its queue, and a head pointer or a
  first flag never names an entry outside its queue.
* A non-posted TLP is never delivered while a posted TLP of its function
  that was appended before it is held. The wait flag is set exactly while
  one is held.
* The non-empty and blocked bits match the queue and its head.
* The held count used for the charge equals the TLPs of the queue held at
  the start of the cycle. Pool use equals the pool-charged entries.
* Deadlock: every state can drain to empty queues and empty stages, and no
  state is stuck.

3.4 Results
-----------

The results are listed below.

=========================================== ============ ========== ======
Run                                         States       Rules      Time
=========================================== ============ ========== ======
Pipeline model                              926,748      5,186,295  118 s
Pipeline model with drops (``DROPS`` = 1)   1,589,911    12,961,455 247 s
=========================================== ============ ========== ======

Both pass. The first run took 92 s on a quiet machine. Most of the time is
spent in rumur's liveness pass, which runs on one thread. Symmetry reduction over the header entries is needed:
without it the run passes 27 million states in 300 s and is cut off.

4. Decisions
============

The decisions below were needed to build the models, and the pipeline
model passes with them. ``bank_admit``, ``bank_deliver`` and ``bank_pick``
should be written to them.

4.1 Bypass depth
----------------

The read-modify-write of a word spans three cycles: read, compute into the
write-back register, write. A read issued in the cycle of the write
returns the old word. So the bypass must forward two words: the word in
the write-back register, and the word written in the cycle of the read
(one more register, or the write data captured when the read and write
addresses match). This holds for the enqueue word in ``bank_admit``, for
the forwarding of delivered totals into ``bank_admit``, and for the
dequeue word in ``bank_deliver``. A bypass from the write-back register
alone fails at a distance of two cycles (counterexample C1).

4.2 Repeated pick of one queue
------------------------------

``bank_pick`` may pick a queue again while its earlier pick is still in D1
only if the queue holds at least two entries, and none of its entries
waits. Both are found by matching the per-entry queue number against the
one queue in flight. The blocked bit describes the head at the start of
the cycle, which is the entry in D1. Without the wait check, a non-posted
TLP passes a posted one (counterexample C2).

4.3 Append against removal
--------------------------

In one cycle, the removal of D1 applies first (R1). An append in A1 treats
its queue as empty when the non-empty bit is clear or D1 removes that
queue's last entry in the same cycle. It then sets the first flag and the
blocked bit and writes no link. The wait flag of a non-posted append is
decided in the same way from the posted queue of its function.

4.4 Blocked bits
----------------

The blocked bit of a queue is updated by three events. An append to an
empty queue copies the new entry's wait flag. A delivery copies the
successor's wait flag, or clears the bit when the queue empties. A posted
delivery clears the wait flag of every entry whose barrier it is, and
clears the blocked bit of each queue that holds such an entry. A head that
waits has the oldest barrier of its queue, because barriers follow the
posted order. So a queue with an entry waiting for the delivered barrier
has no older waiter left.

4.5 Held count and returns
--------------------------

The held count h of section 4.2 of the interface, as ``bank_admit`` uses
it in A1, is the TLPs appended in earlier cycles less those removed in
earlier cycles. A removal in the same cycle is not seen, so a TLP that
arrives in the cycle of a delivery of its queue may be charged one step
higher. This is the order-free case of a same-cycle collision. An entry
is freed in the D1 cycle that removes it. Its pool use, delivery credit
and ``cpl_free`` return leave in that cycle, never before the entry is
free.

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

Each trace below is the shortest that the model finds. Each
counterexample should become the directed test of the testbench run named
in section 5.2.

5.1 Traces
----------

The traces are listed below. Cycle n is the n-th rule of the trace.
Functions f and g share a bank, and function f has minimum 1 in both
classes.

==== ======================== ====================================================
ID   Variant                  Trace and error
==== ======================== ====================================================
C1   Bypass from the          Posted TLPs of f, g, f in cycles 1 to 3. In cycle 3
     write-back register      the second TLP of f reads the enqueue word while the
     only (``FAULT`` = 3)     first one's word is written, and gets the old word.
                              In cycle 4 the write-back register holds g's word.
                              ``held count used for the charge differs from the
                              TLPs held`` (0 used, 1 held), after 4 cycles. The
                              TLP is charged to the minimum twice and linked
                              behind the wrong tail.
C2   Repeated pick without    Non-posted N1, posted P1, non-posted N2 of f in
     the wait check           cycles 1 to 3, so N2 waits for P1. Picks of f's
     (``FAULT`` = 4)          non-posted queue in cycles 4 and 5. ``non-posted TLP
                              delivered ahead of an earlier posted TLP`` in
                              cycle 6.
C3   Planted fault (a):       Posted TLP of f in cycle 1 is appended to the empty
     head written through     queue in cycle 2, and the head write is placed for
     the dequeue word         cycle 3. The pick of f in cycle 3 reads the dequeue
     (``FAULT`` = 1)          word in the same cycle and gets the old word. ``picked
                              queue has no head in its dequeue word and no first
                              entry`` in cycle 4. Where the delivery write holds
                              the dequeue ports, the head write is lost as well.
C4   Planted fault (b):       Non-posted TLPs of f and g in cycles 1 and 2. Pick of
     delivered totals copied  f in cycle 3, second non-posted TLP of f in cycle 4,
     late into the enqueue    while the first is removed. Its charge in cycle 5
     word (``FAULT`` = 2)     uses a delivered total that has not reached the
                              enqueue word. ``held count used for the charge
                              differs from the TLPs held`` (1 used, 0 held): it is
                              charged to the pool although f holds fewer than its
                              minimum.
C5   Planted fault: a         Reservation of 2 units for f, one completion of 1
     release returns claimed  unit (lookup claims a header and a row), release.
     space (message model,    ``invariant "completion headers conserved"
     ``FAULT`` = 1)           failed`` after 3 steps. The space returned would be
                              granted again while the completion still holds it
                              (R7).
C6   One header entry fewer   17 steps: non-posted of g, reservation of 2 for g,
     than the capacity rule   posted of f, two completions, three more posted TLPs
                              with the posted credit returned on arrival.
                              ``header beat without a free header entry``.
==== ======================== ====================================================

C1 and C2 are faults of the decisions as first written, and the decisions
of sections 4.1 and 4.2 fix them. C3, C4 and C5 are planted faults that
show that the models catch the faults that the review of the plan found.
C6 shows that the capacity rule of section 4.3 of the interface is tight
and that the model checks it. It was run once with ``ENTRIES`` lowered by
one and is not part of ``make -C model fault``.

5.2 Directed tests
------------------

Each counterexample should become the directed test listed below.

==== ============ ===========================================================
ID   Run          Test
==== ============ ===========================================================
C1   races        Header-only posted TLPs every cycle in rotation over two
                  functions of one bank (f, g, f, g), with both below their
                  minimum. Every credit must return on arrival, and every
                  TLP is delivered once and in order. Repeat with picks of
                  one function two cycles apart.
C2   ordering     Non-posted, posted, non-posted of one function in
                  consecutive cycles with ``app_ready`` high. The posted TLP
                  must appear on ``app_`` before the second non-posted one.
C3   races        A single TLP to an idle function, picked at once, at every
                  offset between its last beat and the delivery of the
                  function's previous last TLP (R1). Each TLP is delivered
                  exactly once.
C4   credit       One function with a non-posted minimum of 1. A non-posted
                  TLP is delivered, and the next arrives 1 to 8 cycles
                  after its header beat on ``app_``. Its credit must return
                  on arrival.
C5   completions  Reserve a 128-dword read, send one 64-byte completion with
                  the completion class paused, release the tag, then reserve
                  until refused. The grants must not exceed the space less
                  the held completion, and after the pause is lifted every
                  completion is delivered.
C6   credit       Fill one bank exactly to the capacity rule (minimums,
                  pools, window, completion space) with the consumer
                  stalled. No TLP is lost, and enabling flow control with
                  one more entry of minimum is refused.
==== ============ ===========================================================

6. Omissions
============

The message model leaves out the items below.

* Data credits and the payload rows of posted and non-posted TLPs. Rows are
  kept for completions only. The row terms of the capacity rule are
  arithmetic on credit sizes, which the model cannot show at one row a
  TLP.
* The non-posted pool in ``make model``. A run with it passes (section
  2.4).
* Ceiling writes, profile changes, configuration writes and resets.
  Ceilings are fixed.
* More than one tag, and tags of other banks.
* Format-error drops. The ingress returns their credit like that of an
  ECRC drop, and they never reach the bank.

The pipeline model leaves out the items below.

* Completions. They take the non-posted path for order and no charge.
* Multi-beat TLPs, payload rows and the header memory. Every TLP is one
  beat.
* Drops in ``make model``. A run with them passes (section 3.4).
* Pause and the round-robin arbiter. The pick is free among eligible
  queues, which covers both.
* The initialization pass. The model starts after it.
* Sharing of memory rows between functions. Each function has its own
  word. The write-port conflict of two writers arises only in fault (a).
