.. ---------------------------------------------------------------------
.. top.rst
.. Top level: channels, merge, registers and resets
.. ---------------------------------------------------------------------

=================================
Top level
=================================

1. Design
=========

``rxcm_top`` holds the ingress partition, the four bank partitions and the
logic that joins them. That logic sits in three channels. The west channel
carries the bank returns to the ingress and the pause register, and the
ingress's four copies of the TLP stream cross it on M4, each straight to
its bank. The east channel carries the merge of the four bank outputs onto
the application port. The south channel carries the register port, the
configuration registers and their links to the partitions. Every partition
output is registered once in its channel, so every path between two
partitions is register to register through one channel stage. The stream
copies are the exception. Each runs from its register in the ingress to
the bank's input register with no channel stage.

The units of the top are listed below.

====================== ======= =================================================
Unit                   Channel Function
====================== ======= =================================================
``top_fanout``         West    Pause register and its bank select
``top_returns``        West    Bank credit and completion-space returns,
                               ``banks_ready``, the top's copy of
                               ``cr_ready``
``top_merge``          East    Pair merges, final merge with the ``app_``
                               output register and its skid entry
``top_regs``           South   Register crossing, registers, limit writes to
                               the banks, capacity check, status
``top_reset_sync``     South   Reset synchronizer of one domain
====================== ======= =================================================

The partitions are ``u_ingress`` and ``u_bank0`` to ``u_bank3``. They take
no parameter override.

2. Pipeline
===========

2.1 Stream and returns
----------------------

The cycle of each channel stage is listed below, counted from the cycle in
which the partition drives its output.

=========================== =============== ============ ====================
Path                        Source cycle    Register     Destination cycle
=========================== =============== ============ ====================
``bank_in_`` to ``in_``     n               none         n
Bank returns to ingress     n               returns      n + 1
``init_done`` to            n               returns      n + 1
``banks_ready``
``banks_ready`` and         n               returns      n + 1
ingress ``init_done`` to
``ready_copy``
``app_pause_`` to           t               fan-out      t + 1
``pause_``
Bank ``out_`` to ``app_``   n (accepted)    pair, output n + 2
Status to ``top_regs``      n               south        n + 1
=========================== =============== ============ ====================

Each bank's ``in_`` port is wired to its slice of the ingress's
``bank_in_`` ports (bank b in slice b). Only the copy of the bank of
function bits [10:9] raises its valid, and it carries function bits [8:0].
The floorplan places each bit of a copy level with the bank's pin, so the
net crosses the west channel on one M4 track. The pause path registers
``app_pause_*`` once and raises ``pause_valid`` only at the bank of
``app_pause_func`` [10:9]. An update is dropped when ``cr_ready`` is low in
its cycle.

The top never reads the ``cr_ready`` pin of the ingress, which is on the
ingress's west edge for the link layer. ``top_returns`` forms its own copy,
``ready_copy``, by registering ``banks_ready`` AND the ingress's
``init_done``. ``ing_credit`` registers the same AND into ``cr_ready``, so
the copy equals ``cr_ready`` in every cycle after the first cycle of a
core reset. At the assertion of a reset the copy falls one cycle before
``cr_ready``, because the ingress registers its reset (ingress chapter,
section 9). In that cycle the fan-out's pause register is already held in
reset, so no update is seen differently. The first cycle in which the port
shows ``cr_ready`` high therefore accepts an update, and every earlier one
drops it. The copy also gates the register requests in ``top_regs``.

The merge takes two cycles from the bank port to ``app_`` without
contention. The plan allowed three for the merge and the output register.
The final merge register is the ``app_`` output register itself.

2.2 Register access
-------------------

A register access is counted in ``reg_clk`` edges from the edge that first
samples ``reg_req`` high (edge 1). The sequence for a read or a simple
write is listed below.

===== ============================================================= ==========
Edge  Event                                                         Domain
===== ============================================================= ==========
1     Launch: address, data and direction copied, ``request`` set   reg_clk
1+    ``request`` synchronized, command copied, decoded, executed,  core_clk
      acknowledge set (about 7 core cycles)
3     Acknowledge seen through the two-flop synchronizer            reg_clk
4     ``reg_ack`` high with ``reg_rdata`` and ``reg_error``,        reg_clk
      ``request`` cleared
===== ============================================================= ==========

The smoke testbench measured ``reg_ack`` high at the fifth edge after
``reg_req`` was raised, which is edge 4 above. A write that changes a
capacity input holds its acknowledge until the capacity check has run
again (section 6), about 29 core cycles. A minimum or pool write waits
5 cycles more for its bytes to reach every bank's copy, and a ceiling
write is held for those 5 cycles only. A FUNCTION_PROFILE write also waits
for the bank's ``profile_done``. An enable waits for the capacity
result. Each case stays well inside the 16 ``reg_clk`` cycles of the
interface.

3. Channel register stages
==========================

Every channel register is a plain flop with its reset only on the
valid, pulse and status bits. Data fields have no reset. The stream has no
channel stage. The stages are listed below.

====================== ================================= ========= ===========
Stage                  Signals                           Flops     Reset
====================== ================================= ========= ===========
Fan-out pause          valid (4), func [8:0], class, set 16        valid only
Returns                arrival, delivery and cpl_free    82        pulses,
                       of four banks, ``banks_ready``,             ready
                       ``ready_copy``
South status           ``ready_copy``, empty (4),        85        all but
                       min_sum (4 x 18), profile_done              min_sum
                       (4), ``tags_idle``, error pulses
                       (3)
====================== ================================= ========= ===========

The configuration outputs of ``top_regs``, the limit port included, are
the registers themselves and need no further stage. The ingress output
``init_done`` is registered only into ``ready_copy``.

Two signals that cross the die are driven straight from a flop, so that
the wire has the whole cycle. The merge's ``busy`` is a flop loaded with
the next state of the pair, output and skid valid bits, so it equals their
OR in every cycle without its gate or the skid select fan-out ahead of the
wire to ``top_regs``. The capacity check registers every bank's
``min_sum`` a second time beside its bank select (section 6.5).

4. Merge
========

4.1 Structure
-------------

Banks 0 and 1 and banks 2 and 3 each feed a pair register. The two pair
registers feed the final merge, whose register drives ``app_`` directly. A
skid entry beside the output register takes the one beat that can arrive in
a cycle in which ``app_ready`` is low. Each 2:1 merge has an owner register
and switches only at TLP boundaries. The merge adds the bank number: the
pair merge stores it as bit [9] of its function field, and the final merge
adds the pair number as bit [10].

The ready of each stage is formed from registers of the merge only:

* the pair register j accepts when it is empty or drains in the cycle;
* it drains when it is valid, the final owner is j and the skid entry is
  empty;
* ``out_ready`` of a bank is the acceptance of its pair register while the
  pair owner is that bank.

``out_ready`` therefore never depends on the bank's ``out_valid`` in the
same cycle, and no combinational path runs from a bank output back into a
bank. ``app_ready`` reaches only the output and skid control flops and the
clock gates of the output register and the skid entry, never the 278 beat
flops, to keep inside its 445 ps input budget.

4.2 Arbitration
---------------

Each 2:1 merge keeps an owner bit and a mid-packet bit. The owner changes
in two cases:

* the owner's last beat (``eop``) moves and the other input is valid;
* no beat moves, the owner is not inside a TLP, the owner is not valid and
  the other input is valid.

This is round-robin at TLP boundaries. With all four banks backlogged the
TLPs leave in the bank order 0, 2, 1, 3, and no bank sends two TLPs in a
row while another waits. When the owner is idle and the other input becomes
valid, the switch costs one cycle, which only adds latency.

4.3 Skid buffer and throughput
------------------------------

The output register loads when it is empty or ``app_ready`` is high. It
takes the skid entry when that holds a beat, otherwise the beat of the
final merge. The skid entry loads when a beat moves from a pair register
while the output register is full and ``app_ready`` is low. While the skid
entry holds a beat no pair register drains. With ``app_ready`` high the
skid entry stays empty and one beat moves every cycle. ``app_valid``, once
high, stays high with the beat unchanged until ``app_ready`` takes it.

One skid entry is enough because ready is not registered between the
stages. A stage with a registered ready would need two entries, as would
each of the seven stages of a tree of two-entry skid buffers. The flop
count is derived below.

=============================== ======= ======= ===========
Register                        Count   Width   Flops
=============================== ======= ======= ===========
Pair register and valid         2       277     554
Output register and valid       1       278     278
Skid entry and valid            1       278     278
Owner and mid-packet bits       3       2       6
Total                                           1,116
=============================== ======= ======= ===========

A beat is sop, eop, 256 data bits, 8 dword enables and the function (10
bits in a pair register, 11 after the final merge). The pair registers,
the output register and the skid entry load through four clock gates
(``rxcm_clock_gate``) and need no hold multiplexer.

5. Register crossing
====================

5.1 Handshake
-------------

The register port is synchronous to ``reg_clk``. ``top_reg_port`` copies
``reg_addr`` [11:2], ``reg_wdata`` [27:0] and ``reg_write`` into flops
without reset when it launches a request, and the core reads only this
copy. Bits [1:0] of the address and [31:28] of the data are not used by
any register. The crossing uses three levels, each through a two-flop
``rxcm_sync``, as listed below.

============= ========== ==========================================================
Level         From       Meaning
============= ========== ==========================================================
request       reg_clk    A launched request is waiting for the core
engaged       core_clk   The core has accepted a request and not yet returned to
                         idle
acknowledge   core_clk   The core has finished, ``result_data`` and
                         ``result_error`` are stable
============= ========== ==========================================================

A request is launched when ``reg_req`` is high, ``reg_ack`` is low, no
request is pending, engaged and acknowledge are both seen low, and the
reset wait of section 5.2 has ended. When the acknowledge is seen high the
register domain copies the result into ``reg_rdata`` and ``reg_error``,
raises ``reg_ack`` and clears ``request``. ``reg_ack`` falls in the cycle
after ``reg_req`` is seen low. The core returns to idle when it sees
``request`` low, and only then can a new request be launched, so the copy
never changes while the core can still read it.

The core accepts a request only while ``cr_ready`` (``ready_copy``,
registered once more in the south channel) is high, so a request that reaches the core during a core reset or the
initialization pass waits. On acceptance it copies the command into
``core_clk`` flops. Decode, execution and, where needed, the capacity check
or the profile change then run from that copy, and the acknowledge follows.

5.2 Resets and the crossing
---------------------------

A register-domain reset clears ``request``, ``reg_ack``, ``reg_rdata`` and
``reg_error`` but not the launch copy. The core then either has the request
already (it finishes it from its own copy) or sees ``request`` fall before
accepting it (it never runs it). Because the copy has no reset and reloads
only at the next launch, an aborted request is never run with other
address or data. After the reset is released the register domain waits 3
``reg_clk`` cycles and then for engaged and acknowledge to be seen low
before it launches again. The wait covers the two stale synchronizer
cycles after reset and a core that accepted the request in the last core
cycles before it saw ``request`` fall.

A core reset clears the core's engaged and acknowledge levels. A request
that the register domain still holds is served again after ``cr_ready``
rises, and its earlier effect was undone by the reset. If the acknowledge
was seen before the reset, ``request`` is already low and the request is
not served again. Either way ``reg_ack`` rises once.

6. Registers
============

6.1 Execution
-------------

The registers are those of the interface chapter, section 7. The core
sequences each request through the states listed below.

=========== ======================================================================
State       Work
=========== ======================================================================
IDLE        Accept a request when ``request`` is seen high and ``cr_ready`` is
            high
DECODE      Register the address decode
EXECUTE     Read, or write with the refusal checks of section 6.2
CHECK       Enable write: wait for the capacity result, then enable or refuse
PROFILE     FUNCTION_PROFILE write: pulse ``profile_valid`` to the function's
            bank, wait for its ``profile_done``
LIMIT       PROFILE_MIN_p, PROFILE_CEILING_p or POOL_b write: wait until its
            two bytes are in every bank's copy (section 6.4)
SETTLE      After a write that moves a capacity input, wait for a new capacity
            result so that STATUS.CAPACITY is current at ``reg_ack``
DONE        Acknowledge high until ``request`` is seen low
=========== ======================================================================

A write to ID or STATUS and an access to an unmapped address are answered
with ``reg_error`` and change nothing. FUNCTION_PROFILE reads as zero.

6.2 Write rules
---------------

A write to WINDOW_*, POOL_b, CPL_SPACE_b, PROFILE_MIN_p or FUNCTION_PROFILE,
and a write of 1 to CONTROL.ENABLE while disabled, is refused unless flow
control is disabled, STATUS.EMPTY is set and STATUS.TAGS_IDLE is set. The
enable is also refused when the capacity rule fails in any bank or any
window field is zero. A refused write is acknowledged with ``reg_error``
and counted in REFUSED_WRITES. PROFILE_CEILING, FUNCTION_SELECT and the
counters are written at any time.

STATUS.EMPTY is formed in the top from every bank's ``empty``, the merge's
occupancy (pair registers, output register and skid entry) and a quiet
window. The ingress has no empty output, so any beat on ``ll_`` and any
bank return passing the west channel holds EMPTY low for 32 cycles. That
covers the ingress pipeline and the 16 and 32 cycle limits for credit to
leave ``cr_``. The beat reaches the window as ``stream_beat``, ``ll_valid``
registered once in the ingress, since the ``ll_`` ports face the
ingress's west edge and the window sits in the south channel: a top wire
from the port to the window would cross the ingress, which blocks M2 to
M6 (top run 12b ended detailed routing with 10 shorts on that net). The
extra cycle is inside the 32.

The four counters saturate at 0xFFFFFFFF. A write clears a counter, and an
error in the same cycle is kept, so the counter then reads 1.

6.3 Configuration registers
---------------------------

The configuration registers are loaded rarely. Each one
(``top_config_register``) has its own clock gate, opened by its write
strobe and during reset, so its flops need no enable multiplexer. Every
register resets to zero with the core reset. Their outputs and the limit
writer of section 6.4 drive the banks and the ingress as listed below.

===================== ================= =========================================
Output                To                Source
===================== ================= =========================================
limit_valid           bank b in bit b   Byte strobe of the limit writer
                                        (section 6.4)
limit_addr,           every bank        Byte address and value of the limit
limit_data                              writer
profile_valid         bank of           Pulse of one cycle
                      FUNCTION_SELECT
                      [10:9]
profile_func,         every bank        FUNCTION_SELECT [8:0], written data
profile_index                           [2:0]
fc_enable             ingress           CONTROL.ENABLE
window_*              ingress           WINDOW_POSTED, WINDOW_NONPOSTED
cpl_space_headers,    ingress           CPL_SPACE_b [7:0] and [15:8] in bits
cpl_space_rows                          [8b+7:8b]
===================== ================= =========================================

6.4 Limit writes
----------------

Every bank keeps its own copy of PROFILE_MIN_p, PROFILE_CEILING_p and its
POOL_b, which ``top_regs`` writes a byte a cycle on ``limit_valid``,
``limit_addr`` and ``limit_data``. The byte addresses are given in
*Partition interfaces*. Two sources send bytes, listed below in order of
priority.

=========== ================================================================
Source      Bytes
=========== ================================================================
Fill        After every core reset: addresses 0 to 31 to all banks at once,
            then addresses 32 and 33 to each bank in turn, 40 cycles from
            the release
Update      A write of PROFILE_MIN_p, PROFILE_CEILING_p or POOL_b: its
            posted byte, then its non-posted byte, to all banks for a
            profile and to bank b for a pool
=========== ================================================================

The copies have no reset, so the fill must end before any bank's
initialization pass does. It takes 40 of the pass's 128 cycles. An update
that meets the fill waits for it, because the fill may already have sent
the old value of its bytes. Two assertions in ``top_regs`` check that no
byte is in flight when its copy of ``cr_ready`` first rises and that no
write is acknowledged while a byte is in flight.

The register write stays in the LIMIT state while a byte is in flight
(``limit_flight``), that is until the bank has registered the last strobe
and written the byte into its copy. It then goes on to SETTLE for a
minimum or a pool and is acknowledged at once for a ceiling. The three
port signals are registers, and only ``limit_valid`` has a reset.

6.5 Capacity check
------------------

``top_capacity`` checks the capacity rule of the interface chapter,
section 4.3, one bank at a time. Every bank's ``min_sum`` comes from its
own stripe through the south channel register and is registered once more
beside the bank select, so the long wires end on flops and not on the 4:1
multiplexer. A four-stage pipeline then selects a bank's operands, adds
its minimums and pools, forms its entry and row totals, and compares them
with ``HDR_ENTRIES`` and 128. The bank index advances every
cycle, so all four banks are checked every four cycles. The window's rows,
min(PD, ceil((PD + PH) / 2)) + NPD, are formed in two registered steps.

A bank's ``min_sum`` is valid 16 cycles after its inputs change. Every
write that moves a capacity input, the whole of a profile change and the
whole LIMIT state restart a settle counter of 21 cycles: 16 for the bank,
one each for the configuration register feeding the bank, the south
channel register and the local register, and two cycles of margin. The
LIMIT state ends only after the last byte has reached the bank's pins, so
the same count covers a limit write. While the counter runs,
every bank's result is cleared. A bank's result is set again only by a
check that started after the counter ended. STATUS.CAPACITY is set when
all four results are present and hold. The longest wait after a change is
therefore 21 + 4 + 4 = 29 cycles.

7. Configuration and enable sequence
====================================

The expected sequence after ``cr_ready`` rises is listed below.

1. Write WINDOW_POSTED and WINDOW_NONPOSTED with non-zero fields.
2. Write POOL_b and CPL_SPACE_b for each bank and PROFILE_MIN_p and
   PROFILE_CEILING_p for the profiles in use.
3. For each function that leaves profile 0, write FUNCTION_SELECT and then
   FUNCTION_PROFILE.
4. Read STATUS. CAPACITY shows whether the enable will be accepted.
5. Write 1 to CONTROL.ENABLE. ``fc_enable`` rises in the cycle after the
   check passes, and the ingress raises ``cr_enable`` one cycle later.

Ceilings can be changed at any time. Any other limit change needs a write
of 0 to CONTROL.ENABLE, a quiet block and a new enable.

8. Resets
=========

8.1 Synchronizers
-----------------

Each reset input is released through a two-flop ``rxcm_sync`` clocked by
its own domain. Its input is tied high, and its reset is the raw reset
pin. The synchronized reset drives the partitions and every flop of the
top in that domain. ``test_mode`` selects the raw pin instead, so scan
test controls the reset directly. The resets of the two domains are
listed below.

=========== ============= =========================== =========================
Reset       Clock         Drives                      Assertion to reset seen
=========== ============= =========================== =========================
core_rst_n  ``core_clk``  ``u_ingress``, ``u_bank*``, first edge
                          fan-out, returns, merge,
                          ``top_regs`` core side
reg_rst_n   ``reg_clk``   ``top_reg_port``            first edge
=========== ============= =========================== =========================

The kit has no scan flop with an asynchronous reset, so the synchronizer
flops take the raw reset as a synchronous reset. The assertion is
therefore seen at the first clock edge with the pin low, and the flops of
the domain are reset at the second edge. ``app_valid`` is low from the
second ``core_clk`` edge after ``core_rst_n`` falls. The partitions
register the reset once more, so the ingress outputs on ``cr_`` and
``rsv_`` are reset at the third edge. The release reaches every partition
port two edges after the pin rises. The assertion can be
sampled near a clock edge, so for one cycle the reset may not yet be seen.
That only shifts the reset by a cycle, because the interface requires the
pin to be held for 4 cycles.

8.2 Reset of one domain
-----------------------

A core reset alone clears the stream, the merge and every register and
leaves the register domain waiting, as section 5.2 describes. The fill of
section 6.4 then writes the reset limits into every bank's copy. A register
reset alone leaves the core, its registers and traffic untouched.

9. Scan
=======

Every partition's ``scan_in`` is tied to zero and its ``scan_out`` is left
open in the RTL, and the top's ``scan_out`` is driven to zero. The flow
stitches the chains. Every clock gate of the top has its test enable on
``scan_en``. The launch copy of the register port and the ``reg_clk`` flops
belong to chain 7, the ``reg_clk`` chain. The first stage of each
synchronizer must not end a chain.

10. Size
========

The top's own logic was synthesized with the partitions as black boxes
(Yosys ``synth``, ``dfflibmap`` and ``abc`` on the LVT SS libraries). The
result is listed below. It is an estimate before the flow's own synthesis,
scan insertion and buffering. It was made before the stream copies, and
two units have changed since. ``top_fanout`` lost its 282 stream flops and
keeps the 16 of the pause register, and ``top_regs`` gained the limit
writer of section 6.4. Their figures that cannot be read from the RTL are
marked as not run.

=============================== ======== ======== ============
Unit                            Cells    Flops    Clock gates
=============================== ======== ======== ============
``top_fanout``                  not run  16       0
``top_returns``                 94       81       0
``top_merge``                   4,485    1,116    4
``top_regs`` (own logic)        not run  not run  0
Configuration registers         951      435      27
``top_capacity``                945      186      0
``top_reg_port``                313      80       0
Synchronizers                   18       6        0
OR of the returns               4        0        0
Total                           not run  not run  31
=============================== ======== ======== ============

The plan estimated 11,000 cells, and the netlist before the change had
9,065. OpenROAD repair of that netlist with ideal clocks and no wire
parasitics closed every ``core_clk`` path at 888.8 ps. The worst core path
is in the register execution (91 ps slack before placement).
