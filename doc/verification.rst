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
tb/rxcm_tb.sv            Top module: model, agents, test choice, watchdog
tb/rxcm_tb_dut.svh       Clocks, the interface and ``dut``, included by
                         ``tb/rxcm_tb.sv`` and by ``tb/rxcm_tb_scan.sv``
tb/rxcm_tb_scan.sv       Scan port bench of section 1.3, a bench of its own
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

1.3 Scan port bench
-------------------

The RTL holds no scan chain, and the top's ``scan_out`` is driven to zero
in it (Top level, section 9). The flow replaces that driver with the end
of each chain, so in the laid-out netlist ``scan_out`` follows the last
flop or partition segment of its chain in the functional mode too. The
design's bench also runs on that netlist in the gate-level check, and
therefore does not read ``scan_out``. A second bench, ``rxcm_tb_scan``
(``tb/rxcm_tb_scan.sv``, with the interface of ``tb/rxcm_tb_if.sv``),
checks the RTL's value: it holds both resets low for 60 core cycles,
waits for ``cr_ready``, and runs 300 core cycles in the functional mode,
300 in the shift mode (``scan_en`` and ``test_mode`` high) and 300 in the
functional mode again, with a new random ``scan_in`` in every core cycle.
It samples ``scan_out`` at both edges of both clocks from the start and
fails on any value other than zero, or on fewer than 1,200 samples. It is
the top's ``[[extra_bench]]``, which the mutant and coverage checks run on
the RTL alone, and which does not count at a release. In the laid-out
netlist the chains are checked by the scan shift simulation instead.

2. Reference model
==================

2.1 Checks
----------

Section numbers in this chapter refer to the interface specification
(bream-rxcm interface). The model reconstructs every TLP from the ``ll_``
beats, decodes and classifies it, computes the ECRC of the PCI Express
Base Specification, section 2.7.1, over the header and payload bytes as
section 3.1 places them, applies the format rules of section 3.3 and looks
completions up in its own tag table. It then follows each TLP to ``app_``.

The model's ECRC is checked at the start of the errors run against
published values of CRC-32. ASCII ``123456789`` must give the digest dword
2639 F4CBh (check value CBF4 3926h, least significant byte first), and the
CRC continued over the digest bytes must leave the residue C704 DD7Bh.

The checks are listed below.

============= ===============================================================
Port          Checked
============= ===============================================================
``app_``      Every accepted TLP delivered exactly once, header, payload,
              dword enables and ``app_func`` on every beat, upper half of
              the header beat zero. Nothing delivered that was not sent, a
              dropped or unexpected TLP never delivered. FIFO order per
              queue, and no non-posted TLP or completion ahead of an
              earlier posted TLP of its function. No header beat of a
              paused queue from TLPs that arrived 5 cycles after the pause,
              nor after 16 header beats of its bank. A beat offered and not
              taken stays unchanged until taken. In the round-robin
              tests of the ordering run, each header beat of a bank from
              the first function after the previous one, wrapping at 512,
              that held a TLP from 4 cycles before the previous one's TLP
              arrived, and in bank 0 the class order within a function
              that the class pointer of its group and the picks in
              flight give.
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

The twelve runs are listed below with what each drives, checks and
covers.
Review findings are named as in the design review table, and C1 to C5 are
the cases listed in section 4.

============= ====================================== ======================== ============================
Run           Drives                                 Checks                   Covers
============= ====================================== ======================== ============================
workload      240 writes of 256 bytes over           Delivery, credit, rate   Throughput,
              functions of all four banks, 3- and                             ``FIGURE
              4-dword headers, ECRC on half                                   wr256_cycles_per_tlp``
header_only   500 messages to one function back to   Delivery, credit, rate,  R4, R5, R13, ``FIGURE
              back while idle functions of the       turn order               hdr_cycles_per_tlp``
              other 15 groups are paused in turn,
              then 500 messages and reads in
              rotation over functions 0, 4, 8 and
              12, then 400 messages in rotation
              over functions 3, 20 and 37, each PH
              credit spent in the cycle after its
              return, then 1,500 messages to
              function 3 with every tenth to
              function 20, and 1,500 with every
              tenth to a new function of the bank
              (20, 57, 94 and on, 37 apart), and
              1,500 to function 3 with 40 and 77
              every tenth while the posted queue
              of 42 is paused and empty and idle
              41 gets a resume update in every
              cycle, then 600 each at one a cycle
              to function 5, to 40 and 44, and to
              3 and 77, 1,500 in turn to 3, 3, 64,
              130, 65, 3, 200, 3, 66 and 131, and
              14 drains of 3 to 9 messages of
              function 5 at one a cycle after a
              resume, then 400 to functions 267,
              285 and 412 in turn, and 900 with a
              resume update of the idle queue of
              function 348 in every cycle, then
              eight rounds over two functions of
              group g, one of g + 1 and one of
              g + 9 (g = 0, 2, ..., 14): 80
              messages in runs of one to three,
              two back-pressure phases of one to
              four each, 60 back to back to one,
              and three to six to one behind
              back-pressure, beside 0 to 70
              entries held by a paused function
              of g + 4, with the turn order
              checked
latency       54 TLPs of every kind, one at a time,  Latency limit of 20      ``FIGURE
              over all banks                         cycles and the plan's    header_latency_cycles``
                                                     built 19
ordering      With ``app_ready`` low, a read and a   Turn order of each bank, R3, round robin
              message to function 32g + 1 of every   class order of bank 0,   (section 6.1)
              group of bank 0, one read and a        order, pause, delivery
              message, then two reads and a message, of the others
              to function 1 beside functions 2 and
              300, a read spent beside a message
              of its function after a spent queue
              of the same position in group 1, a
              spent group 8 beside a rotation over
              groups 9, 15 and 3, 24 messages,
              reads and
              2-dword writes to functions 165, 177
              and 253 of every bank, and two
              messages to each of 41 functions of
              bank 1, 12 messages each to functions
              267, 285 and 412 while paused function
              348 receives 36, the same with a
              resume update of 348's idle queue in
              every cycle, 30 messages of 412
              beside a stream to 267 and 285 with
              those resume updates, 12 messages
              each to functions 1292, 1294 and 1461
              of bank 2 beside single messages of
              1312 with a resume update of 1319's
              idle queue in every cycle, the same
              with paused function 1318 holding
              two, and 12 each to 1160, 1173 and
              1341 beside single messages of 1311
              while paused function 1286 receives
              19, with one header beat a cycle
              checked in the first and the last.
              Then each class
              paused in turn
              with the other two flowing, an update
              of class 3, pause and resume in
              consecutive cycles, then 200 mixed
              TLPs with random pauses and 60% ready,
              then a message and a read to every
              function while one posted and one
              non-posted queue of each bank is
              paused and completions to both
              functions flow, then single queues of
              five other function groups paused,
              with a completion pause the last
              update
completions   Grant and refusal arithmetic, split    Responses, space,        R2, R7
              completions, unexpected completions,   unexpected count
              release against a completion at
              offsets -6 to 6, completion class
              paused with its space full, requests
              against back-to-back completion
              headers
errors        Known answer of the ECRC model, TLPs   Drops, drop credit,      ECRC, error counters
              with digests of the model and copies   counters
              with bits outside the TLP changed,
              ECRC failures of six kinds, nine
              format errors, errors among traffic,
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
              of a reset, then a reset 13 to 37
              cycles (in steps of 3) into a write of
              PROFILE_MIN_1 with function 0 in
              profile 1, STATUS checked after each
reg_reset     Register reset in traffic and in a     Core unaffected, old or  R10, C5
              read, first-cycle accesses, resets 1   new value, no other
              ns after a write is launched at four   register changed
              offsets
races         Append after the last removal at gaps  Delivery once and in     R1, C1
              0 to 24 and against a resume at -4     order
              to 20, back-to-back TLPs of one
              function, an empty queue whose entry
              another function holds, a read behind
              a paused posted queue, a read against
              the removal of a posted tail on every
              entry of each bank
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
       without paused consumers, and over functions 3, 20 and 37 of   credit
       three function groups; function 3 back to back with one TLP
       of another function every tenth, the same one or a new one
       each time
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
C1     Function 1 appends after its last entry was delivered and the  races
       entries were cycled by function 2, which holds HDR_ENTRIES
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

The results below were measured with Verilator 5.046 on the current RTL
(``HDR_ENTRIES`` 96) and the bench of commit 91bc5b7, in the bench stage
of ``signoff run signoff/rxcm_top.toml -j 4 --only
lock,design,bench,coverage,mutants``, which ran beside a layout of the
bank and CI's placement of the bank. The cycle counts repeat exactly. The
times are the wall times that Verilator printed for each run, 45.9 s
together, which the check reported as 46 s in all; they vary with the
machine's load. The twelve runs take 154,220 cycles. The guide is 40 s,
which the mutant and gate-level checks allow because they repeat every
run, and the bench stages of the bank and ingress checks repeat the same
runs.

============= ====== ======= ======== =====================================
Run           Result Cycles  Time (s) Figure
============= ====== ======= ======== =====================================
workload      pass     3,365 1.0      wr256_cycles_per_tlp 9.00
header_only   pass    19,010 6.3      hdr_cycles_per_tlp 1.000
latency       pass     5,430 1.7      header_latency_cycles 19
ordering      pass    17,985 4.7
completions   pass     7,319 2.0
errors        pass     5,468 1.6
registers     pass    22,638 7.1
core_reset    pass    14,777 4.4
reg_reset     pass     8,407 2.7
races         pass    21,886 6.4
credit        pass    16,578 4.7
random        pass    11,357 3.2
============= ====== ======= ======== =====================================

The round-robin tests at the start of the ordering run, with the class
tests of section 6.1.1, cost 1,818 cycles at commit b030bdb, before the
class test with one read and the two directed pick tests were added, which
were not timed on their own. The rotation over functions 3,
20 and 37 measures 250 intervals after 100 messages of start-up, the two
streams of function 3 with another function every tenth TLP measure
1,300 intervals each after 100 messages, and the
ECRC cases against the standard are sent back to back and checked one by
one once the bank has drained.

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

Each level draws its own 50 mutants (seed 1). The top draws over the whole
design, and the bank and the ingress draw over their own modules, which the
testbench reaches where they stand (``dut.u_bank0`` and ``dut.u_ingress``).
The draw depends only on the RTL, so every run of the check meets the same
mutants. The stream copies of the ingress (``ing_stream``) and the bank
copies of the limits, which ``top_regs`` writes through a byte-wide port
(``bank_limits``), changed the RTL of every level and therefore every draw.
The reset of the pending counter registers in ``ing_tag`` changed the
ingress and top draws again, and the changes of the pick changed the bank
and top draws. A mutant proved equivalent is not counted. The ingress
control draw met two (90 and 106) and the top control draw one (91, the
tail select of bank 3's entry 89 in ``bank_lists``), so 22 and 21 were
drawn to count 20.

The scores on the current draw, which the pick's reads of the addressed
queue's bits (commits b907613 to e001773) changed for the bank and the
top, are listed below: ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants`` on the bank and the top with the
bench of commit 91bc5b7, and the ingress's mutant check in the sign-off
of ingress run 38 with the same bench. The top runs the scan port bench
(section 1.3) as an extra bench, and its scores by the design's own bench
alone, which bind at a release, were 93.3% and 95.0%, the same. With the
bench of commit b907613 the bank caught 24 of 30, and the header-only
streams of 91bc5b7 caught two more (14 and 22, below).

======= ======== ===== ===== ======= ======
Level   Draw     Drawn Bar   Caught  Result
======= ======== ===== ===== ======= ======
top     all      30    26    28      pass
top     control  20    14    19      pass
bank    all      30    26    26      pass
bank    control  20    14    18      pass
ingress all      30    26    29      pass
ingress control  20    14    18      pass
======= ======== ===== ===== ======= ======

The bank's survivors are a stuck commit valid in the append of
``bank_admit`` (by reasoning it changes nothing once a core reset has
lasted the interface's four cycles, since the commit kind follows the
idle operation by then; not proved), a class bit of the held picks in
the pick's refill test for the clears (``add_flight``), the class match
of the resume against the pick register (``resume_flight``), the append
term of the pick register's refill test (by reasoning the claim count
already counts that append, so this mutant may be equivalent; not
proved), and in the control draw a stuck profile valid and the kept last
pick of stage 2 (``stage_others``). The two on the held picks' and the
pick register's class can hide a group while its picks are on their way
only while the group is outside the pick's window, which the bench's
turn check, with its margin of four cycles, does not judge; a sweep of
resume offsets against a message of the same function, run on a copy of
the RTL with the resume's class match stuck, left the resumed read's
latency unchanged and is not in the bench, and no test is in the bench
for either. The top's survivors are the reset of ``ing_credit``'s
returned non-posted data count, the OR of the banks' arrival valids into
the register block's return, and stage 2's near pick when the search
holds no other group (``picked``).

6.1.1 Tests aimed at mutants
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each survivor was traced to the queue, entry or tag that it changes, and a
test now drives that case and checks it against the model or a rule of the
interface specification. The tests are listed below with the mutants that
they show. Functions below 512 belong to bank 0. A mutant report names a
bit of an unpacked array by its place in the flattened vector that Yosys
reads, in which entry 0 is the highest element. Bit ``entry_func[195]``
of a bank's lists is therefore bit 6 of entry 74, because 195 =
(95 - 74) x 9 + 6. The entry numbers in the mutant column of the rows
written before the bank 2 read were not checked against this reading and
may name the mirrored entry (95 less the number). Their tests show their
mutants either way.

=========== ===================================== ================================
Run         Input                                 Mutant shown
=========== ===================================== ================================
ordering    The completion queue of function 1360 Bank: pause bit of the bank's
            (bank 2) paused beside the other      function 336 completion queue
            single paused queues, with a          inverted in the pause update
            completion held, then resumed
ordering    Posted queues of functions 31, 177,   Bank: a pick that merges
            224 and 232 and the completion queue  functions 18 and 29 into 31, or
            of 312 paused with TLPs held, while   groups 1 and 7 into function
            functions 5, 18 and 29 are picked     232. Pause bit of function 177
            back to back and functions 0, 40 and  (posted) or 312 (completions)
            227 in turn under back-pressure       never set
ordering    Completions to functions 35, 62 and   Bank: ready bit of an empty
            435 while the last pause update had   completion queue left clear at
            paused another queue                  its append (62, 435). Completion
                                                  pause of 35 following other
                                                  queues' updates
ordering    Queues of functions 260, 636, 748,    Top: pause and head updates of
            1060 and 1165 paused singly           single queues lost
ordering    From the class pointers of a core     Bank: class pointer of the far
            reset, a read ahead of a message in   group 6 read from group 2.
            function 32g + 1 of every group, each Flight bit of the posted queue
            reached from the group before it.     of the far group's function 1
            Then group 0's pointer on posted and
            functions 1, 2 and 300 in turn, with
            function 1's read in flight at its
            next turn and its message waiting
ordering    Function 71's only read picked right  Bank: the pick register's
            after function 39 (group 1, the same  position taken as its queue in
            position) spent its queue, while 71   every group, which cleared
            holds messages                        group 2 as if 71 were alone
ordering    Function 257 (group 8) spent while    Bank: stage V's clear of group 8
            289 (group 9), 500 and 97 rotate      also clearing group 9
header_only Short queues over eight group pairs   Bank: the pause release's rise
            beside a paused function              held on for the group of the last
                                                  pause update
completions A delivered completion of bank 0 and  Bank: more than 8 rows returned
            one dropped for ECRC (5 beats) at     in one cycle miscounted, rows of
            gaps 0 to 24, then the whole space    a dropped completion lost.
            of bank 0 reserved again (tags 560 to Ingress: writes to the third
            564)                                  tag memory lost
completions Two reservations in consecutive       Ingress: the margin of a
            cycles, the second fitting bank 1's   reservation against the one
            rows only without the first           ahead of it
errors      A message and a read of bank 0        Bank: entry of a dropped
            dropped for ECRC, then STATUS         header-only TLP not freed
errors      A completion with a four-dword header Ingress: the header taken for a
            (Fmt 001) naming a reserved tag       completion and looked up
errors      Odd FORMAT_ERRORS count after a clear Top: counter increment bit 11
registers   Writes of FUNCTION_SELECT, of CONTROL Top: every write held for the
            with 0 and a clear of REFUSED_WRITES, capacity check (CPL_SPACE term)
            each acknowledged at the same reg_clk
            edge as a read, and a ceiling write
            at most one edge later
core_reset  A core reset 13 to 37 cycles into a   Top and bank: the reset of the
            write of PROFILE_MIN_1 while function sum of minimums' busy flag in
            0 is in profile 1, then STATUS        ``bank_profiles`` lost
reg_reset   A request raised as the register      Top: reset_wait reset value 2
            reset ends, not acknowledged before   instead of 3
            edge 9
races       Function 2 holds entries 0 to 90 with Bank: link of entry 79 written
            79 in its middle, reads of function 1 by an append that found its
            race on entry 91 at gaps 0 to 10,     queue empty, tail state of
            function 1's posted tail stays on 79, entries 85 (queued) and 91
            function 3 takes entry 93             (waiting) inverted, entry 93
                                                  loaded at every append
races       The gap sweep of an append against    Top: waiting bit of the tail
            the last removal repeated in bank 3,  stuck at 1 in bank 3
            full but for entries 38 and 39
races       A read of function 1100 sent 4 cycles Top: bit 6 of entry 74's
            after 75 messages that fill bank 2's  function inverted in the posted
            entries 0 to 74 while its posted      tail compare of bank 2
            queue is paused
credit      Reads of functions 20 to 23, one per  Bank: valid bit of lane 3's
            dequeue lane, held by back-pressure   non-posted head never written
credit      Flow control disabled, bank 0 holding Top: free-row tree node of rows
            every row but 80 to 87, a write that  80 to 87 stuck. Bank: the
            takes them, then a write without rows overflow of a TLP at its header
            and a message without an entry        lost for its payload beats
credit      Flow control disabled, every bank     Top: payload overflow of bank 2
            holding all rows but 4, a 256-byte    inverted
            write that runs out of rows at its
            fifth beat, then a 128-byte write
credit      Flow control disabled, a non-posted   Top: bit 6 of bank 3's copy of
            minimum of 66 in profile 7 (function  the profile 7 non-posted
            1557, bank 3), a non-posted pool of   minimum, bit 6 of bank 0's
            70 in bank 0 (function 48) and a      non-posted pool use, bank 0's
            non-posted ceiling of 2 in profile 4  copy of the profile 4 non-posted
            (function 44), with the pool written  ceiling loaded by every other
            last                                  limit byte
credit      Back-to-back messages to functions 8  Top: read clock of bank 2's
            and 12 of each bank, on different     enqueue memory 2 inverted
            profiles, which share a lane of the
            enqueue memories in neighbouring rows
credit      800 back-to-back header beats of      Ingress: PD saturation misses
            1,024-dword writes, each closed by    total_pd bit 10
            its own ``ll_eop`` and dropped with
            256 data credits, building a backlog
            above 1,024
core_reset  Completions of function 45 stopped    Bank: initialization pass
            with a next head in its dequeue word, skipping the completion half
            another function delivered last, a    of the dequeue word
            core reset, then a completion for 45
header_only One function back to back while       Bank: the pause term of the
            idle functions of the other 15        pick's flag of group 8 stuck at
            groups are paused in turn, at one     1 (``group_rise_next``)
            TLP a cycle
header_only Rotation over functions 64, 68, 72    Bank: ready bit of function 82
            and 76 after function 82 emptied      (posted) never cleared, rate
                                                  1.25
header_only Function 21 gets one message while    Bank: fresh mask of the pick
            functions 0 to 11 each hold three,    inverted
            and must be delivered within 12 + 10
            header beats
header_only One function alternating reads and    Bank: a read picked after a
            completions without data, at one TLP  completion becomes a pick of
            a cycle                               class 3
header_only Functions 3, 3, 64, 130, 65, 3, 200,  Bank: bit 6 of a held pick's
            3, 66 and 131 in turn at one TLP a    function stuck at 0 in the
            cycle                                 held alone flags (``held_func
                                                  [s - 1]``), rate 1.100
header_only The streams at one TLP a cycle and    Bank: the two-and-one term of
            the drains of a resumed queue of      a node of the claim count
            commit 91bc5b7 (which of them caught  stuck at 0 (``bank_lists``)
            it was not traced)
races       A message and then a read to function Bank and top: the removal term
            300, the read 0 to 12 cycles later,   of the posted tail match
            and the read's append meeting the     inverted or stuck (entries 67
            message's removal at stage W on       and 9), so that the read waits
            entries 0 and 2 to 95 of each bank    on a barrier never released.
            (functions 300, 812, 1324 and 1836)   Top: removed bit of bank 2's
                                                  entry 35 stuck at 0
races       One paused posted queue on every      Bank: removed bit of entry 95
            entry but 48 and 95 of each bank,     stuck at 1. Top: tail match of
            each append behind a live tail, a     bank 2's entry 26 inverted
            second queue appending behind 95
            once 48 is freed
core_reset  Function 24 picked before a core      Bank: group 0's function
            reset, then functions 28 and 6 of     pointer kept through the reset
            group 0 eligible together under
            back-pressure, 6 first
ordering    A pause of function 42 while          Bank: function 26 paused by
            functions 10, 26 and 58, which share  updates of the other functions
            its bits [3:0], get a message each    of its bits [3:0] (select of its
            and function 1821 (bank 3) a          bits [8:4] inverted). Top: bank
            completion                            3's completion pause bit of
                                                  function 285 loaded with
                                                  pause_set outside its own
                                                  updates
latency     Function 70 (group 2), 130 (group 4)  Bank: bit 6 of stage M's
            in the next cycle and 90 (group 2) 0  function read as 0 where a rise
            to 8 cycles later, with a paused      of its group clears the pick's
            queue in group 2, each within the     alone flag (21 cycles at gap 3)
            built latency of 19 cycles
header_only Functions 1124 (group 3) and 1274     Bank: entry 5 claimable only in
            (group 7) paused with 3 to 5 messages the cycle of its removal. Top:
            each on entries 0 to 9 in turn,       the completion queue of function
            resumed together, one header beat a   246 shown eligible in bank 2's
            cycle                                 far row of group 7
races       Function 8 holds entries 0 to 65, 16  Bank: link of entry 66 written
            takes entry 66 and is delivered, 12   by an append whose tail names
            holds 67, 66 and 68 paused, and 16    it, without the tail match
            appends behind its stale tail on 66
scan_ports  ``scan_out`` sampled at every clock   Top: ``scan_out`` driven high
            edge in both modes (``rxcm_tb_scan``, instead of low in the RTL
            section 1.3)
=========== ===================================== ================================

The faults of the core_reset and scan_ports rows above (the reset of
``bank_profiles``'s busy flag removed, and the top's ``scan_out`` driven
high) were applied by hand to a copy of the RTL of commit 8c5b3bc and
built with Verilator as written. With the first, the core_reset run fails
at offsets 22, 25, 28 and 31, where STATUS reads 0x0D instead of 0x1D (8
errors: the model's STATUS check and the run's own at each offset), from a
start of zeros and from a start of all ones: the busy flag holds through
the reset, the product runs on, and the bank adds it to its sum of
minimums after the reset. Every other run passes from zeros, which is how
the bench check starts; from all ones the registers run fails too (11
errors), because the power-up reset then holds a busy flag of one. A sweep
of offsets 0 to 80 in steps of 2 with the fault failed at 22 to 30 only,
and the run's offsets of 13 to 37 lie around that span. With the second,
the scan bench fails at every sample from the first core edge. Both pass
on the unchanged RTL, from zeros and from all ones.

With flow control disabled the link layer is not held to the window, so the
credit run sends its last TLPs without credit. The model then follows the
entries and rows of each bank and expects a TLP that finds none to be
discarded, with its credit returned as on arrival. Limits written beyond the
capacity rule are checked through the model's credit ledger. The interface
specification leaves the order among the eligible queues of one function
free, so the class order that the ordering run checks is the one that the
bank partition specification, sections 7.1 and 7.3, gives. The second class
test asserts its order only when function 1 is served again exactly 3 header
beats and 3 cycles after its read, which is one pick a cycle, and stops the
run otherwise.

6.1.2 Survivors
^^^^^^^^^^^^^^^

The survivors left are listed below with the reason that no run shows them.

======= ===================================== ================================
Level   Mutant                                Reason
======= ===================================== ================================
top     ``ing_credit`` returned_pd without    Every source is cleared in the
        reset                                 first cycle of a reset, so the
                                              register holds zero again from
                                              the second. Only a reset shorter
                                              than the 4 cycles required would
                                              show it
top     ``rxcm_top`` arrival returns left out An arrival return follows its
        of the activity for STATUS.EMPTY      ``ll_`` beat within 16 cycles,
                                              and that beat holds EMPTY low
                                              for 32. EMPTY then rises only
                                              some cycles early, after the
                                              credit has left ``cr_``, which
                                              the interface specification
                                              allows
bank    ``bank_admit`` commit_valid stuck at  commit_kind holds OP_COMMIT
        1 in is_commit                        without a valid commit only
                                              between the second and third
                                              edges of a core reset, from a
                                              TLP that ended as the reset
                                              arrived. The registers without
                                              reset that the false append then
                                              loads are not read before the
                                              initialization pass or the
                                              entry's next append writes them
                                              again. Only a reset shorter than
                                              the 4 cycles required would show
                                              it
bank    ``bank_pick`` the append term of the  The count in ``bank_lists``
        pick register's refill stuck at 0     takes an append of the picked
                                              queue under the same condition,
                                              so without the term a pick is
                                              marked spent only when the
                                              count, the append included,
                                              leaves no entry after the picks
                                              in flight. Traces outside the
                                              bench of two messages to one
                                              function at gaps 0 to 8 show the
                                              pick that meets the append
                                              taking the appended entry, so
                                              the flag that the term withholds
                                              is correct and the mutant only
                                              saves a select of an empty
                                              queue. No port shows it
bank    ``bank_admit`` profile_valid stuck at The function and index at the
        1 in the load of pending_func and     bank's pins change only with an
        pending_index (control)               update of the register block,
                                              which waits in its profile state
                                              for that bank's profile_done
                                              before it takes the next
                                              command, so the register holds
                                              the same value whenever it is
                                              read. Equivalent at the top's
                                              ports, though not at the bank's
ingress ``ing_credit`` sum_ph bit 2 after the Needs posted arrival returns
        four bank arrivals                    from all four banks in one
                                              cycle, which cannot happen
ingress ``ing_stream`` bank 2 copy loaded     The extra loads come only while
        more often, by its valid term and by  the bank's valid is low, and the
        its reset term (control)              bank reads the fields only while
                                              it is high
ingress ``ing_tag`` tags_idle ignores a       TAGS_IDLE falls one core cycle
        pending grant (control)               later. The specification does
                                              not fix that latency
======= ===================================== ================================

6.2 Coverage
------------

Coverage is measured with ``signoff run signoff/NAME.toml --only coverage``
over every run, with no exclusion. Points in constant functions, or
in code that constants switch off, are not counted. The figures below
were measured at commit b030bdb.

======= ================= ================== ======
Level   Lines             Branches           Result
======= ================= ================== ======
top     1,874 of 1,874    686 of 689         pass
        (100%)            (99.6%)
bank    864 of 864        322 of 322         pass
        (100%)            (100%)
ingress 579 of 579        179 of 181         pass
        (100%)            (98.9%)
======= ================= ================== ======

The tests of section 6.1.1 also reach points that were missed before: every
header entry and every payload row of a bank in use, PD and NPD returns
above a cycle's output, and more than 8 completion rows returned in one
cycle. The bank reaches every line and branch. The points still not reached
are listed below with their reason. None needs an exclusion, since every
level is above the bar of 90%.

=================================== ==========================================
Point                               Reason
=================================== ==========================================
``ing_credit`` PH and NPH           At most 10 header returns a cycle against
saturation (top and ingress)        an output of 15, so never reached
``top_regs`` capacity check still   An enable follows the last size write by a
pending in STATE_CHECK (top)        whole register access, by which time the
                                    check has finished
=================================== ==========================================

7. Limits
=========

The testbench does not check the points below.

* Counter saturation at 0xFFFFFFFF, which would take 2^32 errors.
* Completions with a format error found in their header, a TLP whose beats
  go on after ``ll_valid`` falls inside it, and a TLP longer than its
  Length. The specification leaves their lookup or their count open, and
  the tests send none.
* A TLP sent beyond the window while flow control is enabled, which the
  link partner never does. With flow control disabled, the credit run
  sends TLPs that find no room, and checks that each is discarded with its
  credit returned as on arrival.
* The order between a counted error and a clear of its counter. Counters
  are read and cleared only when no error has been counted for 64 cycles.
* Scan shift, and test mode beyond one core reset with the synchronizers
  bypassed. Shift is checked on the netlists by the project's own shift
  simulation (``make check-scan``).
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
