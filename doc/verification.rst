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
tb/rxcm_tb_if.sv         Interface with one signal for each port of the top
tb/rxcm_tb_pkg.sv        Stimulus random numbers, ECRC, header builders,
                         TLP decoding, credit and reservation arithmetic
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
and header beat
Pool use while a pool-charged TLP is    Either count
between pick and header beat
Completion space of a delivered         Returned from its last beat on
completion                              ``app_`` or earlier, certain 24
                                        cycles after it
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
workload      400 writes of 256 bytes over           Delivery, credit, rate   Throughput,
              functions of all four banks, 3- and                             ``FIGURE
              4-dword headers, ECRC on half                                   wr256_cycles_per_tlp``
header_only   1,200 messages to one function back    Delivery, credit, rate   R4, R5, R13, ``FIGURE
              to back, then 1,200 messages and                                hdr_cycles_per_tlp``
              reads in rotation over functions 0,
              4, 8 and 12
latency       54 TLPs of every kind, one at a time,  Latency limit of 20      ``FIGURE
              over all banks                         cycles                   header_latency_cycles``
ordering      Each class paused in turn with the     Order, pause, delivery   R3
              other two flowing, an update of class  of the others
              3, pause and resume in consecutive
              cycles, then 300 mixed TLPs with
              random pauses and 60% ready
completions   Grant and refusal arithmetic, split    Responses, space,        R2, R7
              completions, unexpected completions,   unexpected count
              release against a completion at
              offsets -6 to 6, completion class
              paused with its space full, requests
              against back-to-back completion
              headers
errors        ECRC failures of six kinds, nine       Drops, drop credit,      Error counters
              format errors, errors among traffic    counters
registers     Reset values, field masks, unmapped    Register model, refused  R6, R14, C3, C4
              and read-only accesses, the capacity   writes, charges by
              rule at its edges, every quiet-only    profile, cr_enable and
              register written while enabled,        cr_init
              charges by profile, ceiling changes,
              new limits while paused writes are
              held, profile change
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
              paused consumers
random        360 mixed TLPs over 12 functions, 30   Every check              Mixed traffic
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
checkout when this section was written (``HDR_ENTRIES`` 96), running two
runs at a time. The twelve runs take about 15 s together.

============= ====== ======= ======== =====================================
Run           Result Cycles  Time (s) Figure
============= ====== ======= ======== =====================================
workload      pass   4,750   0.5      wr256_cycles_per_tlp 9.00
header_only   pass   3,096   0.6      hdr_cycles_per_tlp 1.000
latency       pass   5,004   0.5      header_latency_cycles 20
ordering      pass   10,792  1.4
completions   pass   5,410   0.9
errors        pass   3,936   0.6
registers     pass   24,258  3.0
core_reset    pass   7,988   1.3
reg_reset     pass   8,497   1.4
races         pass   12,478  1.3
credit        pass   8,670   1.4
random        pass   13,192  1.2
============= ====== ======= ======== =====================================

Every run passes, so ``tb/pending`` is empty.

6. Limits
=========

The testbench does not check the points below.

* Counter saturation at 0xFFFFFFFF, which would take 2^32 errors.
* Completions with a format error found in their header, whose lookup
  the specification leaves open. The tests send none.
* The order between a counted error and a clear of its counter. Counters
  are read and cleared only when no error has been counted for 64 cycles.
* Scan shift, and test mode beyond one core reset with the synchronizers
  bypassed.
* Charges that the specification leaves open are checked only for their
  credit deadline at delivery. In mixed traffic this is between a third
  and a half of the charges.
* The space of a delivered completion is assumed returned 24 cycles after
  its last beat on ``app_``, a figure the specification does not give.
