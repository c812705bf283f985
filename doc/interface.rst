.. ---------------------------------------------------------------------
.. interface.rst
.. Ports, registers and behaviour at the ports
.. ---------------------------------------------------------------------

=================================
bream-rxcm interface
=================================

1. Overview
===========

bream-rxcm receives the TLP stream of a PCIe Gen5 x8 link layer, checks
ECRC and format, maps each TLP to one of 2,048 functions, stores it in the
bank that owns the function and delivers it on a 256-bit valid/ready
application port. Link credit is returned on the ``cr_`` port. Completion
space is reserved on the ``rsv_`` port, and limits are programmed through
the ``reg_`` port.

All ports except ``reg_`` are synchronous to ``core_clk`` (1.125 GHz).
The ``reg_`` port is synchronous to ``reg_clk`` (100 MHz), which is
asynchronous to ``core_clk``. In the tables below a cycle is a
``core_clk`` cycle unless stated otherwise.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

============= ===== ======= =================================================
Port          Dir   Width   Description
============= ===== ======= =================================================
core_clk      in    1       Core clock, 888.8 ps
core_rst_n    in    1       Core reset, active low, asynchronous
reg_clk       in    1       Register clock, 10 ns
reg_rst_n     in    1       Register-domain reset, active low, asynchronous
scan_en       in    1       Scan shift enable
test_mode     in    1       Test mode: bypasses the reset synchronizers
scan_in       in    8       Scan chain inputs (chain 7 is the reg_clk chain)
scan_out      out   8       Scan chain outputs
============= ===== ======= =================================================

2.2 Link-layer input (west edge)
--------------------------------

The link layer presents one beat per cycle and has no back-pressure.

============= ===== ======= =================================================
Port          Dir   Width   Description
============= ===== ======= =================================================
ll_valid      in    1       Beat valid
ll_sop        in    1       First beat of a TLP (the header beat)
ll_eop        in    1       Last beat of a TLP
ll_data       in    256     Beat data
ll_dwen       in    8       Dword enables, bit n for ll_data[32n+31:32n]
ll_digest     in    32      ECRC digest, valid with ll_eop when TD is set
============= ===== ======= =================================================

2.3 Credit return (west edge)
-----------------------------

The credit return port is listed below. Every output is driven from a
register.

============= ===== ======= =================================================
Port          Dir   Width   Description
============= ===== ======= =================================================
cr_ready      out   1       Block out of reset and initialized
cr_enable     out   1       Flow control enabled; the link layer starts flow
                            control at its rise
cr_init_ph    out   8       Initial posted header credit, stable while
                            cr_enable is high
cr_init_pd    out   12      Initial posted data credit
cr_init_nph   out   8       Initial non-posted header credit
cr_init_npd   out   12      Initial non-posted data credit
cr_ph_inc     out   4       Posted header credits returned this cycle
cr_pd_inc     out   8       Posted data credits returned this cycle
cr_nph_inc    out   4       Non-posted header credits returned this cycle
cr_npd_inc    out   4       Non-posted data credits returned this cycle
============= ===== ======= =================================================

2.4 Application port (east edge)
--------------------------------

The application port is listed below.

================ ===== ======= ==============================================
Port             Dir   Width   Description
================ ===== ======= ==============================================
app_valid        out   1       Beat valid
app_ready        in    1       Beat accepted when app_valid and app_ready
app_sop          out   1       Header beat
app_eop          out   1       Last beat
app_data         out   256     Beat data
app_dwen         out   8       Dword enables
app_func         out   11      Function of the TLP, on every beat
app_pause_valid  in    1       Pause update
app_pause_func   in    11      Function to pause or resume
app_pause_class  in    2       0 posted, 1 non-posted, 2 completion
app_pause_set    in    1       1 pauses the queue, 0 resumes it
================ ===== ======= ==============================================

2.5 Completion reservation (south edge)
---------------------------------------

The reservation port is listed below.

================= ===== ======= =============================================
Port              Dir   Width   Description
================= ===== ======= =============================================
rsv_valid         in    1       Request valid
rsv_ready         out   1       Request accepted when rsv_valid and rsv_ready
rsv_release       in    1       0 reserves, 1 releases
rsv_tag           in    10      Tag
rsv_func          in    11      Function that will receive the completions
rsv_len           in    8       Read length in dwords, 1 to 128
rsv_resp_valid    out   1       Response, exactly 4 cycles after acceptance
rsv_resp_tag      out   10      Tag of the response
rsv_resp_granted  out   1       1 granted or released, 0 refused
================= ===== ======= =============================================

2.6 Register port (south edge)
------------------------------

The register port is listed below. It is synchronous to ``reg_clk``.

============= ===== ======= =================================================
Port          Dir   Width   Description
============= ===== ======= =================================================
reg_req       in    1       Request, four-phase handshake
reg_write     in    1       1 write, 0 read
reg_addr      in    12      Byte address, bits [1:0] are zero
reg_wdata     in    32      Write data
reg_ack       out   1       Acknowledge
reg_rdata     out   32      Read data, valid while reg_ack is high
reg_error     out   1       Refused or unmapped access, valid with reg_ack
============= ===== ======= =================================================

3. TLP format
=============

3.1 Beats
---------

A TLP is one header beat followed by its payload beats. The header beat
carries the header in ``ll_data[127:0]``, dword n of the header in bits
[32n+31:32n], each dword with the PCIe bit numbering (bit 31 is the most
significant bit of the first byte). Its ``ll_dwen`` is 0x07 for a 3-dword
header and 0x0F for a 4-dword header. ``ll_data[255:128]`` of the header
beat is ignored.

Payload beats follow with 8 dwords a beat. Every payload beat but the last
has ``ll_dwen`` = 0xFF. The last has the low ``Length mod 8`` dwords enabled
(0xFF when Length is a multiple of 8). A TLP with Length L dwords and data
has ``1 + ceil(L/8)`` beats, so a 256-byte write takes nine. The beats of
one TLP are on consecutive cycles with ``ll_valid`` high.

3.2 Accepted TLPs
-----------------

The accepted Fmt and Type codes, their class and the function that they
map to are listed below. DW0[31:29] is Fmt and DW0[28:24] is Type.

=============== ========= ======== ============ ===============================
TLP             Fmt       Type     Class        Function
=============== ========= ======== ============ ===============================
MRd             000, 001  00000    non-posted   address bits [22:12]
MWr             010, 011  00000    posted       address bits [22:12]
CfgRd0          000       00100    non-posted   DW2[26:16] (target ID)
CfgWr0          010       00100    non-posted   DW2[26:16] (target ID)
Msg, by ID      001       10010    posted       DW2[26:16] (target ID)
MsgD, by ID     011       10010    posted       DW2[26:16] (target ID)
Cpl             000       01010    completion   tag table
CplD            010       01010    completion   tag table
=============== ========= ======== ============ ===============================

The address is DW2[31:0] for a 3-dword header and DW3[31:0] for a 4-dword
header. The tag of a completion is {DW0[23], DW0[19], DW2[15:8]}, the
10-bit tag of PCIe. The function's bits [10:9] select the bank.

3.3 Format errors
-----------------

A TLP is dropped as a format error, and counted in FORMAT_ERRORS, when any
of these holds:

* its Fmt and Type are not in the table above;
* its header beat's ``ll_dwen`` does not match the header size;
* MWr, MsgD or CplD has Length above 64 dwords (256 bytes), or CfgWr0 has
  Length other than 1;
* ``ll_eop`` comes on another beat than the one the Length gives, or a
  header beat arrives while a TLP is open (the open TLP is the error);
* a payload beat's ``ll_dwen`` differs from the pattern of 3.1.

A payload beat outside a TLP is ignored and counted as a format error.

3.4 ECRC
--------

When TD (DW0[15]) is set, ``ll_digest`` on the last beat must equal the
CRC-32 of every beat of the TLP. The CRC uses the polynomial 0x04C11DB7,
starts at 0xFFFFFFFF, takes each beat's 256 bits from bit 255 down to bit
0 (all bits, enabled or not), and is inverted at the end. A mismatch drops
the TLP and counts it in ECRC_ERRORS. When TD is clear no check is made.

3.5 Application port format
---------------------------

The application port carries the header beat and the payload beats as they
were received, with ``app_func`` added on every beat. On the header beat
``app_data[127:0]`` is the received header, ``app_data[255:128]`` is zero
and ``app_dwen`` is the received header beat's. The digest is not
forwarded. The beats of one TLP are never interleaved with those of
another, but ``app_valid`` can be low between them.

4. Credit
=========

4.1 Credit of a TLP
-------------------

Each accepted posted or non-posted TLP takes link credit as listed below.
Completions take none, because completion credit is advertised infinite.

============ ============= ===================================================
Class        Header        Data
============ ============= ===================================================
posted       1 PH          ceil(Length / 4) PD; 0 for Msg
non-posted   1 NPH         1 NPD for CfgWr0; 0 otherwise
============ ============= ===================================================

4.2 Charging
------------

Each bank charges every posted or non-posted TLP when its last beat is
accepted. Let h be the number of TLPs of that class that the function holds
(admitted and not yet delivered), and min and ceiling the values of the
function's limit profile for the class.

1. If h < min, the TLP is charged to the minimum, and its credit returns on
   arrival.
2. Otherwise, if h < ceiling and the bank's pool of that class has room,
   the TLP is charged to the pool and its credit returns on arrival. The
   pool's use rises by one and falls when the TLP is delivered.
3. Otherwise the TLP is charged to the window, and its credit returns when
   it is delivered.

Credit for a TLP that the ingress drops (format, ECRC) is returned at the
drop. Credit returned for a TLP on arrival or at a drop leaves ``cr_``
within 16 cycles of its last beat on ``ll_``. Credit returned on delivery
leaves ``cr_`` within 16 cycles of the TLP's last beat on ``app_``. The sums of the credit
returned on ``cr_`` equal, at any quiet time, the credit of every TLP taken.
A TLP longer than the 256-byte maximum payload is dropped, and only the
data credit of 64 dwords is returned for it.

4.3 Capacity rule
-----------------

Each bank has ``HDR_ENTRIES`` header entries (128) and 128 payload rows of
32 bytes. A minimum or pool charge reserves one entry and eight rows, the
largest payload. The window reserves its header credits as entries and its
data credits as rows: the posted window takes min(PD, ceil((PD + PH) / 2))
rows and the non-posted window NPD rows. Completion space reserves its own
entries and rows.

For each bank b, with M_b the sum over its 512 functions of the minimum
posted plus minimum non-posted of each function's profile:

* M_b + POOL_POSTED_b + POOL_NONPOSTED_b + PH + NPH + CPL_HEADERS_b is at
  most HDR_ENTRIES;
* 8 (M_b + POOL_POSTED_b + POOL_NONPOSTED_b) + rows(window) + CPL_ROWS_b is
  at most 128.

Enabling flow control is refused unless the rule holds in every bank.

4.4 Flow-control enable
-----------------------

``cr_enable`` rises in the cycle after a successful write of 1 to
CONTROL.ENABLE and falls after a write of 0. While it is high,
``cr_init_ph``, ``cr_init_pd``, ``cr_init_nph`` and ``cr_init_npd`` hold the
window registers' values. The link layer starts flow control from these
values at the rise of ``cr_enable``, not at the rise of ``cr_ready``.
While flow control is disabled, arriving TLPs are still stored, charged and
delivered, and their credit is still returned on ``cr_``.

5. Completion reservation
=========================

5.1 Reserving and releasing
---------------------------

A reservation charges the bank of ``rsv_func`` the worst case of the read's
completions split at 64-byte boundaries: H = ceil((rsv_len + 15) / 16)
headers and R = ceil((rsv_len + 7) / 8) rows. A 128-dword read takes 9
headers and 17 rows. A reservation is granted when flow control is
enabled, the tag is free, rsv_len is 1 to 128, and the bank's completion
space holds H headers and R rows. Otherwise it is refused and changes
nothing.

A release of a reserved tag returns the headers and rows that no completion
has claimed and frees the tag; the response is granted. A release of a free
tag is refused and changes nothing.

5.2 Completions
---------------

A completion for a reserved tag claims one header and ceil(Length / 8) rows
from the tag's reservation and takes Length dwords from its remaining
length. It is unexpected, dropped and counted in UNEXPECTED_COMPLETIONS
when the tag is free, its Length exceeds the remaining length, or the
reservation has no header or too few rows left for it. The tag is
freed, and its unclaimed headers and rows return to the bank's space, by a
completion that brings the remaining length to zero or by a completion
without data. The space claimed by a completion returns when the bank
delivers it or drops it.

5.3 Order and timing
--------------------

Requests and completion lookups take effect in one order, one a cycle, in
the order in which they reach the tag table. ``rsv_ready`` is low while
``cr_ready`` is low and in the cycle after a completion's header beat on
``ll_``, in which the lookup takes the tag table. The response to an
accepted request is given exactly 4 cycles after the cycle of acceptance.
A release and a completion of one tag therefore take effect in the order of
their cycles: the completion's header beat one cycle before the release's
acceptance counts first.

6. Delivery
===========

6.1 Order
---------

Each function has three queues, posted, non-posted and completion. The
base revision keeps the order below, measured at the header beats on
``app_``. Pairs not listed may be delivered in either order.

* TLPs of one queue are delivered in their order of arrival.
* A non-posted TLP or a completion is never delivered before a posted TLP
  of the same function that arrived before it.

A bank picks among functions with an eligible queue round-robin, so a
paused or slow function never delays another. The order among the eligible
queues of one function is free, and so is the order between banks.

6.2 Pause
---------

A pause update in cycle t stops picks of that queue from cycle t + 4. A TLP
picked earlier is delivered, so no header beat of a paused queue appears on
``app_`` after 64 cycles with ``app_ready`` high have passed since the
update. A paused posted queue also holds the
non-posted TLPs and completions of its function that arrived after its
TLPs. A paused non-posted queue holds nothing else.

6.3 Latency
-----------

Without contention a header beat appears on ``app_`` at most 20 cycles
after the last beat of its TLP on ``ll_``.

7. Registers
============

7.1 Register map
----------------

Registers are 32 bits wide. Bits not listed read as zero and are ignored on
writes. The registers are listed below.

======= ===================== ===== ========================================
Address Name                  Type  Fields
======= ===================== ===== ========================================
0x000   ID                    RO    0x5258434D
0x004   STATUS                RO    [0] cr_ready, [1] enabled, [2] banks
                                    empty, [3] tags idle, [4] capacity rule
                                    holds
0x008   CONTROL               RW    [0] ENABLE
0x010   WINDOW_POSTED         RWq   [7:0] PH, [27:16] PD
0x014   WINDOW_NONPOSTED      RWq   [7:0] NPH, [27:16] NPD
0x020   POOL_b (b = 0 to 3)   RWq   [7:0] posted pool, [15:8] non-posted
                                    pool, in TLPs; bank b at 0x020 + 4b
0x030   CPL_SPACE_b           RWq   [7:0] headers, [15:8] rows
0x040   PROFILE_MIN_p         RWq   [7:0] posted, [15:8] non-posted, in
        (p = 0 to 7)                TLPs; profile p at 0x040 + 4p
0x060   PROFILE_CEILING_p     RW    [7:0] posted, [15:8] non-posted
0x080   FUNCTION_SELECT       RW    [10:0] function
0x084   FUNCTION_PROFILE      WOq   [2:0] profile of the selected function
0x090   ECRC_ERRORS           RC    count; a write clears it
0x094   FORMAT_ERRORS         RC    count; a write clears it
0x098   UNEXPECTED_CPL        RC    count; a write clears it
0x09C   REFUSED_WRITES        RC    count; a write clears it
======= ===================== ===== ========================================

Counters saturate at 0xFFFFFFFF. FUNCTION_PROFILE reads as zero.

7.2 Refused writes
------------------

A register of type RWq or WOq is written only while flow control is
disabled, every bank is empty and no reservation is outstanding (STATUS
[2] and [3] set). Otherwise the write is refused: it changes nothing, it is
acknowledged with ``reg_error`` set, and REFUSED_WRITES counts it. A write
of 1 to CONTROL.ENABLE while disabled is refused in the same way, and also
when the capacity rule fails in any bank. PROFILE_CEILING can be written at
any time. An access to an unmapped address is acknowledged with
``reg_error`` set and changes nothing.

7.3 Handshake
-------------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, waits for ``reg_ack``, lowers ``reg_req`` and waits
for ``reg_ack`` to fall before the next request. Address, data and
direction are captured in ``reg_clk`` registers when the request is
launched, and the core uses only this copy. A request that reaches the
core while ``cr_ready`` is low waits until it rises.

8. Resets
=========

8.1 Core reset
--------------

``core_rst_n`` is synchronized in the top, and its release reaches every
partition two cycles after the input rises. While the core is in reset and
during the initialization pass that follows (128 cycles), ``cr_ready`` is
low, ``cr_enable`` is low, ``app_valid`` and ``rsv_resp_valid`` are low,
``rsv_ready`` is low, and beats on ``ll_``, pause updates and register
requests are not accepted: ll_ beats are discarded without credit, pause
updates are ignored, and a register request waits. A core reset loses
every stored TLP, reservation, pause and register value; the registers
return to their reset values (all zero, flow control disabled) and every
function to profile 0. After ``cr_ready`` rises software programs the
limits and enables flow control, and the application sends its pause
settings again.

8.2 Register reset
------------------

A ``reg_rst_n`` assertion alone leaves the core running. It lowers
``reg_ack`` and abandons the handshake in flight. A request that had
already been launched is completed by the core intact or has no effect; it
is never applied with other address or data. After the register domain
leaves reset, a new request waits until the core has finished any request
that was launched before the reset.

9. Collisions
=============

The outcomes where requests meet on one resource are listed below.

==================================== =========================================
Case                                 Outcome
==================================== =========================================
Reserve and release of one tag in    Cannot happen: one request a cycle
one cycle
Completion lookup and request in     Cannot happen: rsv_ready is low in the
one cycle                            lookup's cycle
Release racing a completion          Applied in the order of 5.3; the
                                     release returns only unclaimed space
Arrival to an empty queue while its  Order free; the TLP is delivered once
function is picked                   
Delivery of a queue's last TLP and   The new TLP is linked as the queue's
arrival of its next one              first and is delivered once
Configuration write against traffic  RWq writes are refused unless quiet;
                                     a PROFILE_CEILING write applies to
                                     TLPs whose last beat is accepted at
                                     least 4 cycles after the write's
                                     acknowledge, order free before
Pause against pick                   6.2: picks stop from cycle t + 4
Core reset alone                     8.1
Register reset alone                 8.2
First cycle after core reset ends    Ports closed until cr_ready rises
First cycle after register reset     A request is served once the register
ends                                 domain's synchronized reset is released
==================================== =========================================
