.. ---------------------------------------------------------------------
.. verification.rst
.. Top-level testbench and its runs
.. ---------------------------------------------------------------------

=================================
bream-rxcm verification
=================================

1. Testbench
============

The testbench ``rxcm_tb`` checks ``rxcm_top`` at its ports against a
reference model written from the interface specification alone. It acts as
the link partner on ``ll_`` and ``cr_``, as the application on ``app_``, as
the transmit side on ``rsv_`` and as software on ``reg_``. The model watches
every port, predicts every output and reports each difference as an
``ERROR`` line. The design is instantiated once as ``dut`` and is never
reached into, and the testbench uses no DPI and writes no file.

1.1 Files
---------

The files are compiled in the order below, after the design and the memory
model.

======================== ====================================================
File                     Contents
======================== ====================================================
tb/rxcm_tb_pkg.sv        Stimulus random numbers, ECRC, header builders,
                         TLP decoding, credit and reservation arithmetic
tb/rxcm_tb_if.sv         Interface with one signal for each port of the top
tb/rxcm_tb_model.sv      Reference model and port checkers (class
                         ``reference_model``)
tb/rxcm_tb_bench.sv      Link partner, application, reservation and register
                         agents, and the twelve tests (class ``bench``)
tb/rxcm_tb.sv            Top module: clocks, ``dut``, watchdog
======================== ====================================================

The agents and tests are class methods because Verilator inlines every
module task at each call, which made one C++ function of several
megabytes. As classes the testbench builds in under a minute.

1.2 Running
-----------

Verilator builds the testbench with ``--binary --timing``. A run is chosen
with ``+test=NAME``. The core clock period comes from ``+period_ns``
(0.8888 by default), and the register clock runs at 10 ns with a 3.3 ns
offset. ``+seed`` selects the stimulus seed (1 by default), and ``+trace``
prints every beat on ``ll_`` and ``app_``. Stimulus uses a random generator
of its own, so a run repeats exactly whatever the simulator does to
``$urandom``.

A run prints ``BENCH PASS`` as its last line when no check failed. Each
failed check prints one ``ERROR`` line, and the run ends with
``BENCH FAIL``, at once after 20 errors or when a wait runs past its limit.
A watchdog ends any run after 80 us of simulated time.

2. Reference model
==================

2.1 Checks
----------

Section numbers in this chapter refer to the interface specification
(bream-rxcm interface). The model reconstructs every TLP from the ``ll_``
beats, decodes and
classifies it, computes its ECRC as section 3.4 defines it, applies the
format rules of section 3.3 and looks completions up in its own tag table.
It then follows each TLP to ``app_``. Its checks are listed below.

============= ===============================================================
Port          Checked
============= ===============================================================
``app_``      Every accepted TLP delivered exactly once, header, payload,
              dword enables and ``app_func`` on every beat, upper half of
              the header beat zero. Nothing delivered that was not sent, a
              dropped or unexpected TLP never delivered. FIFO order per
              queue, and no non-posted TLP or completion ahead of an
              earlier posted TLP of its function. No header beat of a
              paused queue from TLPs that arrived 4 cycles after the pause,
              nor after 16 header beats of its bank. A beat offered and not
              taken stays unchanged until taken.
``cr_``       Running credit sums never above the credit of the TLPs
              received. Credit of a TLP charged to its minimum or the pool,
              and of a dropped TLP, returned within 16 cycles of its last
              beat (32 for a dropped TLP longer than 64 dwords). Credit of
              a TLP charged to the window returned within 16 cycles of its
              last beat on ``app_``, and not before its queue is resumed
              when it arrived paused. Sums equal to the credit received at
              every drain. ``cr_init_*`` equal to the WINDOW registers.
              ``cr_enable`` changing only around an accepted write of
              CONTROL.
``rsv_``      Response exactly 4 cycles after each acceptance and at no
              other time, with its tag and the granted or refused outcome
              of section 5.1. ``rsv_ready`` low exactly in the cycle after
              a completion header beat and while ``cr_ready`` is low.
``reg_``      Read data of every register, address bits [1:0] ignored,
              ``reg_error`` on refused, read-only and unmapped accesses,
              refused writes changing nothing, the four counters, STATUS
              bits, the capacity rule, acknowledge within 16 ``reg_clk``
              cycles.
Resets        Every port closed while ``cr_ready`` is low, ``cr_ready``
              rising 128 to 160 cycles after ``core_rst_n``, the model's
              state lost at a core reset and kept at a register reset, a
              register request waiting for ``cr_ready``, a TLP whose header
              beat came while ``cr_ready`` was low discarded whole.
============= ===============================================================

2.2 Allowances
--------------

The specification leaves some timing inside a window. The model accepts
every outcome inside the windows below and no other.

======================================= =====================================
Case                                    Outcome accepted
======================================= =====================================
Charge of a TLP while an earlier TLP of Minimum, pool or window, as each
its function and class is between pick  count in the range allows (4.2)
and last beat
Pool use while a pool-charged TLP is    Either count
between pick and last beat
Completion space of a delivered         Returned at any time after its
completion                              arrival, certainly 24 cycles after
                                        its last beat on ``app_``
Reservation within 4 cycles of a change Either enable state (5.1)
of ``cr_enable``
Reservation whose space is uncertain    Either outcome, the model then
                                        follows the response
PROFILE_CEILING write in flight         Any ceiling until 4 cycles after
                                        the acknowledge
Write to a quiet-only register while    Either outcome, the model follows
the quiet state is uncertain            ``reg_error``
Register reset during a write           Old or new value of that register
Core reset during a register write      Reset or new value of that register
Credit of a header that breaks a rule   From its header beat
======================================= =====================================

Each run prints how many charges the model predicted exactly. In the
workload, header-only, latency and registers runs every charge is
predicted, and the credit checks are then exact.

3. Runs
=======

The twelve runs are listed below with what each drives, checks and covers.
Review findings are named as in the design review table, and C1 to C5 are
the cases listed in section 4.

============= ====================================== ======================== ============================
Run           Drives                                 Checks                   Covers
============= ====================================== ======================== ============================
workload      240 writes of 256 bytes over           Delivery, credit, rate   Throughput,
              functions of all four banks, 3- and                             ``FIGURE
              4-dword headers, ECRC on half                                   wr256_cycles_per_tlp``
header_only   500 messages to one function back to   Delivery, credit, rate   R4, R5, R13, ``FIGURE
              back, then 500 messages and reads in                            hdr_cycles_per_tlp``
              rotation over functions 0, 4, 8 and
              12
latency       54 TLPs of every kind, one at a time,  Latency limit of 20      ``FIGURE
              over all banks                         cycles                   header_latency_cycles``
ordering      Each class paused in turn with the     Order, pause, delivery   R3
              other two flowing, an update of class  of the others
              3, pause and resume in consecutive
              cycles, then 200 mixed TLPs with
              random pauses and 60% ready, then a
              message and a read to every function
              while one posted and one non-posted
              queue of each bank is paused and
              completions to both functions flow,
              then single queues of five other
              function groups paused, with a
              completion pause the last update
completions   Grant and refusal arithmetic, split    Responses, space,        R2, R7
              completions, unexpected completions,   unexpected count
              release against a completion at
              offsets -6 to 6, completion class
              paused with its space full, requests
              against back-to-back completion
              headers
errors        ECRC failures of six kinds, nine       Drops, drop credit,      Error counters
              format errors, errors among traffic,   counters
              one of each after a clear
registers     Reset values, field masks, unmapped    Register model, refused  R6, R14, C3, C4
              and read-only accesses, the capacity   writes, charges by
              rule at its edges and broken by one    profile, cr_enable and
              function's minimum in each bank in     cr_init
              turn, every quiet-only register
              written while enabled, charges by
              profile, ceiling changes, new limits
              while paused writes are held, profile
              change
core_reset    Reset in the middle of a write with    Closed ports, state      R8, R9, R10
              pauses and reservations outstanding,   lost, credit from the
              an access on every port in the first   window, first-cycle
              cycle after, credit from exactly the   accesses
              window, reused tags, short resets, a
              register write met by a reset, a reset
              in test mode, writes across the end
              of a reset
reg_reset     Register reset in traffic and in a     Core unaffected, old or  R10, C5
              read, first-cycle accesses, resets 1   new value, no other
              ns after a write is launched at four   register changed
              offsets
races         Append after the last removal at gaps  Delivery once and in     R1, C1
              0 to 24 and against a resume at -4     order
              to 20, back-to-back TLPs of one
              function, an empty queue whose entry
              another function holds
credit        Minimum, pool and window charges with  Exact credit, partner    C2, R5
              paused consumers, a shared pool, the   credit never stuck
              minimum under a busy enqueue memory
              with the pool full, rotation with
              paused consumers, then in each bank
              112 of the 128 payload rows held by
              paused 256-byte writes and retaken
              by shorter writes as they drain
random        280 mixed TLPs over 12 functions, 24   Every check              Mixed traffic
              reservations, random pauses, 70%
              ready, 4% ECRC failures, seed 1
============= ====================================== ======================== ============================

4. Review coverage
==================

Every finding of the design review that names a test, and each case of the
second review, is covered as listed below.

====== ============================================================== ============
Case   Test                                                           Run
====== ============================================================== ============
R1     A message follows the last of its queue at every gap from 0 to races
       24 cycles, and at every offset from -4 to 20 cycles against
       the resume of the paused queue
R2     Two 128-dword reservations fill bank 0, its completion class   completions
       is paused with 8 completions held, requests are refused until
       the space returns, and posted writes in the bank flow
R3     Non-posted class paused while posted TLPs and completions of   ordering
       the function pass it
R5     Sustained rotation over functions 0, 4, 8 and 12, with and     header_only,
       without paused consumers                                       credit
R6     Every quiet-only register written while enabled, and an enable registers
       refused by each part of the capacity rule
R7     Release of a full and of a partial reservation at each offset  completions
       from -6 to 6 cycles of its completion's header beat
R8     Tags and functions used before a core reset used again after   core_reset
R9     Credit after a core reset starts at the window: exactly PH     core_reset
       messages to a paused function are taken, none credited
R10    An access on ``ll_``, ``rsv_``, ``app_pause_`` and ``reg_``    core_reset,
       held across the end of each reset, accepted in its first cycle reg_reset
R13    Header-only rate measured, goal 1.0                            header_only
R14    One function on each of the eight profiles, and a function     registers
       moved to another profile while disabled
C1     Function 1 appends after its last entry was delivered and the  races S
       entries were cycled by function 2, which holds HDR_ENTRIE
       minus 26 TLPs while paused
C2     Functions 0, 4, 8 and 12 with a minimum of 1, posted window 4  credit
       and a full pool get a message each while reads keep the
       enqueue memory busy, pause, and get another. The partner's
       posted credit must be back at 4
C3     Pool and window writes and the enable refused while a paused   registers
       function holds 256-byte writes, no write lost, then accepted
       once the bank is empty
C4     ``cr_enable`` stays low through 200 cycles after the limits    registers
       are written, rises only on an accepted enable with
       ``cr_init_*`` equal to the windows, and the partner starts its
       credit only then
C5     Register reset 1 ns after the request edge, and 1 ns after the reg_reset
       first, second and third edges after it, with address, data and
       strobe cleared
====== ============================================================== ============

5. Results
==========

The results below were measured with Verilator 5.046 on the RTL in the
checkout when this section was written (``HDR_ENTRIES`` 96). The cycle
counts repeat exactly. The times come from the bench stage of one sign-off
run on a shared machine and vary with its load. The twelve runs take
101,602 cycles and 30.9 s together, against the 40 s that the mutant and
gate-level checks allow, because they repeat every run.

============= ====== ======= ======== =====================================
Run           Result Cycles  Time (s) Figure
============= ====== ======= ======== =====================================
workload      pass   3,321   0.9      wr256_cycles_per_tlp 9.00
header_only   pass   1,695   0.4      hdr_cycles_per_tlp 1.000
latency       pass   5,027   1.4      header_latency_cycles 20
ordering      pass   13,413  3.7
completions   pass   5,432   1.4
errors        pass   4,375   1.3
registers     pass   22,186  5.8
core_reset    pass   8,052   2.6
reg_reset     pass   8,418   3.0
races         pass   8,030   2.6
credit        pass   10,632  3.9
random        pass   11,021  3.9
============= ====== ======= ======== =====================================

The workload and header-only runs were shortened from 400 writes and 2 x
1,200 messages, with the rates now measured over 200 and 400 TLPs in
steady state, which saved 2,841 cycles. The tests added for the mutant
check cost 9,869 cycles: the sweep over every function in the ordering run
(4,569), the held payload rows in the credit run (2,882), the capacity
rule of each bank in the registers run (1,813), the single paused queues
in the ordering run (166) and the counts after a clear in the errors run
(439).

6. Mutant and coverage checks
=============================

6.1 Mutants
-----------

The mutant check simulates the RTL as Yosys reads it. In that netlist a
variable part-select on the left of an assignment becomes a shift by a
negative amount, which Verilator 5.046 evaluates as if the offset were
zero. The four such writes in ``bank_deliver`` and ``bank_admit`` are
therefore coded with fixed ranges in the RTL, and every run passes on the
Yosys-read RTL with no mutant on.

The draw depends only on the RTL, so the same 50 mutants are drawn at every
run of the check (seed 1). Its results before and after the tests of the
ordering and errors runs that target the survivors are listed below. The
bar for all modules is still missed by one mutant.

============ ====== ===== ====== ===== ======
Draw         Drawn  Bar   Before After Result
============ ====== ===== ====== ===== ======
All modules  30     26    22     25    miss
Control      20     14    12     16    pass
============ ====== ===== ====== ===== ======

The survivors that the new tests catch, and the input that shows each one,
are listed below.

========================================= ====================================
Mutant                                    Input that shows it
========================================= ====================================
``top_regs`` counter increment bit 11     An odd FORMAT_ERRORS count. The bit
inverted (FORMAT_ERRORS)                  toggles at every count, so the even
                                          counts read before were right
``bank_pick`` paused bit inverted (bank   Non-posted queue of function 636
1, function 636 non-posted)               paused with a read held. The bit
                                          toggles while not written
``bank_pick`` pause update of functions   Posted queue of function 260 paused,
256 to 271 lost (bank 0)                  its message must be held
``bank_pick`` pause update of functions   Posted queue of function 1060
1056 to 1071 lost (bank 2)                paused, its message must be held
``bank_pick`` pause select of function    A completion of function 387 sent
387 stuck at 1 (bank 0, completions)      while the last pause update set
                                          another function's completion class
``bank_pick`` head update stuck at 1      Completion of function 748 held by a
(bank 1, function 748 completions)        pause. Its ready bit is lost, so it
                                          is never delivered after the resume
``bank_pick`` head update stuck at 1      Read of function 1165 held by a
(bank 2, function 1165 non-posted)        pause and resumed before any posted
                                          TLP of the bank leaves
========================================= ====================================

The survivors left are listed below with the reason that the runs miss
them.

========================================= ====================================
Mutant                                    Reason
========================================= ====================================
``bank_store`` free-row tree node stuck   A wrong row is taken only when every
at 0 (bank 0, rows 80 to 87)              free row lies in rows 80 to 87 and a
                                          TLP of several rows then takes them.
                                          The other 120 rows must be held while
                                          the partner still has the credit for
                                          that TLP, and the capacity rule
                                          allows at most 118 in that state
``ing_credit`` returned_pd without reset  Its sources are reset a cycle before
                                          the ingress, whose reset is
                                          registered at its port, so the
                                          register reloads zero in any reset
                                          of 4 cycles or more
``top_reg_port`` reset_wait reset value   One more ``reg_clk`` cycle of wait,
                                          inside the 16-cycle bound
``rxcm_top`` arrival returns left out of  STATUS.EMPTY can rise a few cycles
the activity for STATUS.EMPTY             before an arrival return leaves
                                          ``cr_``. The model accepts either
                                          outcome of a quiet-only write while
                                          the quiet state is uncertain
``rxcm_ram_128x64`` read clock inverted   The read is taken half a cycle early
(bank 2 enqueue memory 2)                 from a stable address, with the
                                          same result
``bank_admit`` pool use bit 6 (bank 0)    A pool holds at most 16 TLPs under
                                          the capacity rule, so the count
                                          never reaches 64
``bank_lists`` tail_waiting stuck at 1    Not analysed
(bank 3)
``top_regs`` capacity restart on every    Delays STATUS.CAPACITY only, and
write (CPL_SPACE term)                    ``reg_ack`` waits for it inside its
                                          bound
``bank_admit`` payload overflow inverted  Differs only when the rows run out,
(bank 2)                                  which needs a TLP beyond the window.
                                          The specification defines that
                                          outcome (section 4.3), but the link
                                          partner keeps to the window and the
                                          model does not follow such a TLP
========================================= ====================================

6.2 Coverage
------------

All runs together cover 1,722 of 1,728 lines (99.7%) and 623 of 633
branches (98.4%). The points not reached are listed below.

=================================== ==========================================
Point                               Reason
=================================== ==========================================
``bank_lists`` entry taken with the Needs every header entry in use, at the
free list empty                     capacity rule's edge
``bank_store`` row taken with the   Needs all 128 rows in use, the credit run
free list empty                     holds 112
``bank_profiles`` multiply aborted  A profile change during the multiply,
                                    which register writes may not reach
``ing_credit`` PH and NPH           At most 10 header returns a cycle against
saturation                          an output of 15, so never reached
``ing_credit`` PD and NPD           Needs a dropped TLP of more than 64
saturation                          dwords of data in one cycle's returns
``rxcm_bank`` completion rows above A delivered and a dropped completion of
8 in a cycle                        one bank in the same cycle
``top_regs`` capacity check still   Not analysed
pending in STATE_CHECK
``top_regs`` default state          No input leads to an unused state code
=================================== ==========================================

7. Limits
=========

The testbench does not check the points below.

* Counter saturation at 0xFFFFFFFF, which would take 2^32 errors.
* Completions with a format error found in their header, a TLP whose beats
  go on after ``ll_valid`` falls inside it, and a TLP longer than its
  Length. The specification leaves their lookup or their count open, and
  the tests send none.
* A TLP sent beyond the window, which the link partner never does.
* The order between a counted error and a clear of its counter. Counters
  are read and cleared only when no error has been counted for 64 cycles.
* Scan shift, and test mode beyond one core reset with the synchronizers
  bypassed.
* Charges that the specification leaves open are checked only for their
  credit deadline at delivery. In mixed traffic this is between a third
  and a half of the charges.
* Credit of a TLP charged to the window is held back from the running sums
  only while its queue is paused. Elsewhere an early return is caught only
  when the sums exceed the credit received.
* The space of a delivered completion is assumed returned 24 cycles after
  its last beat on ``app_``, a figure the specification does not give.
* The throughput figures depend on the link partner's windows (8 PH and
  128 PD with pools of 4 for the writes, 48 PH and HDR_ENTRIES minus 48 NPH
  for the header-only run). A design that returns credit late, but within
  the 16 cycles allowed, shows a lower rate.
* The random run covers 280 TLPs and 24 reservations, which the run time
  allows.
