.. ---------------------------------------------------------------------
.. interface.rst
.. Ports, registers and behaviour at the ports
.. ---------------------------------------------------------------------

=================================
bream-rxcm interface
=================================

1. Design
=========

bream-rxcm receives the TLP stream of a PCIe Gen5 x8 link layer, checks
ECRC and format, maps each TLP to one of 2,048 functions, stores it in the
bank that owns the function and delivers it on a 256-bit valid/ready
application port. Link credit is returned on the ``cr_`` port. The
transmit side reserves completion space on the ``rsv_`` port, and software
programs the limits through the ``reg_`` port.

Every port except ``reg_`` is synchronous to ``core_clk`` (1.125 GHz). The
``reg_`` port is synchronous to ``reg_clk`` (100 MHz), which is
asynchronous to ``core_clk``. A cycle is a ``core_clk`` cycle unless stated
otherwise, and cycle t + n is the n-th cycle after cycle t.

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
test_mode     in    1       Test mode, bypasses the reset synchronizers
scan_in       in    8       Scan chain inputs (chain 7 is the reg_clk chain)
scan_out      out   8       Scan chain outputs
============= ===== ======= =================================================

2.2 Link-layer input (west edge)
--------------------------------

The link layer presents at most one beat a cycle and has no back-pressure.
Its ports are listed below.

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

Every credit return output is driven from a register. The ports are listed
below.

============= ===== ======= =================================================
Port          Dir   Width   Description
============= ===== ======= =================================================
cr_ready      out   1       Block out of reset and initialized
cr_enable     out   1       Flow control enabled
cr_init_ph    out   8       Initial posted header credit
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

The application port is listed below. Once ``app_valid`` is high it stays
high, with the beat unchanged, until the beat is accepted.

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

The register port is synchronous to ``reg_clk`` and is listed below.

============= ===== ======= =================================================
Port          Dir   Width   Description
============= ===== ======= =================================================
reg_req       in    1       Request, four-phase handshake
reg_write     in    1       1 write, 0 read
reg_addr      in    12      Byte address, bits [1:0] ignored
reg_wdata     in    32      Write data
reg_ack       out   1       Acknowledge
reg_rdata     out   32      Read data, valid while reg_ack is high
reg_error     out   1       Refused or unmapped access, valid with reg_ack
============= ===== ======= =================================================

3. TLP format
=============

3.1 Beats
---------

A TLP is one header beat followed by its payload beats, on consecutive
cycles with ``ll_valid`` high. The header beat carries the header in
``ll_data[127:0]``, dword n of the header in bits [32n+31:32n], each dword
with the PCIe bit numbering (bit 31 is the most significant bit of the
first byte). Byte 0 of a dword is therefore in bits [31:24] and byte 3 in
bits [7:0], each with its bit 7 at the top. Its ``ll_dwen`` is 0x07 for a
3-dword header and 0x0F for a 4-dword header. ``ll_data[255:128]`` and,
for a 3-dword header, ``ll_data[127:96]`` are ignored.

Payload beats carry 8 dwords each. Payload dword 8i + k of the TLP is in
``ll_data[32k+31:32k]`` of the i-th payload beat (i from 0), with the same
bit numbering as the header. Every payload beat but the last has
``ll_dwen`` = 0xFF. The last has the low ``Length mod 8`` dwords enabled, or
0xFF when Length is a multiple of 8, and its disabled dwords are ignored.
A TLP with Length L dwords and data has 1 + ceil(L / 8) beats, so a
256-byte write takes nine.

The TLP Digest is one dword on ``ll_digest``, with digest byte 0 in
``ll_digest[31:24]`` and the same bit numbering. It is read on the TLP's
last beat when TD is set and ignored otherwise.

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
10-bit tag of PCIe. Function bits [10:9] select the bank.

3.3 Format errors
-----------------

A TLP is dropped as a format error, and counted in FORMAT_ERRORS, in each
of the cases below.

* Its Fmt and Type are not in the table above.
* Its header beat's ``ll_dwen`` does not match the header size.
* MWr, MsgD or CplD has Length above 64 dwords (Length 0 means 1,024), or
  CfgWr0 has Length other than 1.
* ``ll_eop`` comes on another beat than the one that Length gives.
* A header beat arrives while the TLP is open, or ``ll_valid`` is low
  between two of its beats. The open TLP is the error.
* A payload beat's ``ll_dwen`` differs from the pattern of section 3.1.

No other field is checked. MRd, CfgRd0 and Msg are accepted whatever their
Length.

A payload beat outside a TLP is ignored and counted as a format error. A
TLP that is found in error after its header beat can already have reached
its bank, which then discards it. Every TLP in error is counted once.

3.4 ECRC
--------

When TD (DW0[15]) is set, the TLP Digest must equal the ECRC of the PCI
Express Base Specification, section 2.7.1. A mismatch drops the TLP and
counts it in ECRC_ERRORS. When TD is clear no check is made.

The ECRC covers every byte of the header and the payload and nothing
else, which is the header dwords and the enabled payload dwords of section
3.1. Its parameters are listed below.

==================== ======================================================
Parameter            Value
==================== ======================================================
Polynomial           04C1 1DB7h
Initial value        FFFF FFFFh
Input                Bytes in TLP order (header DW0 byte 0 first), bit 0
                     of each byte first
Variant bits         Type[0] (DW0[24]) and EP (DW0[14]) taken as 1
Result               Complemented, and mapped to the TLP Digest by the
                     standard's table (result bit 24 to bit 7 of digest
                     byte 0, bit 31 to bit 0 of byte 0, bit 0 to bit 7 of
                     byte 3)
==================== ======================================================

The result bit numbering is that of the CRC register, bit j holding the
coefficient of x^j. The digest bytes are then the same as the frame check
sequence of IEEE 802.3 over the TLP's bytes. With C the CRC-32 in its
reflected form (check value CBF4 3926h for the ASCII string
``123456789``) of the TLP's bytes, Type[0] and EP set to 1,
``ll_digest`` = {C[7:0], C[15:8], C[23:16], C[31:24]}.

The examples below give the dwords as they stand on ``ll_data``.

============================================ ================ ============
TLP                                          Dwords           ll_digest
============================================ ================ ============
MWr, 3-dword header, Length 1                40008001h,       0AFB 8BCBh
                                             0000000Fh,
                                             00005000h,
                                             12345678h
MRd, 4-dword header, Length 10               2000800Ah,       2BB4 84C8h
                                             00000000h,
                                             00000000h,
                                             00006000h
============================================ ================ ============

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

Each accepted posted or non-posted TLP takes the link credit listed below.
Completions take none, because completion credit is advertised infinite.

============ ============= ===================================================
Class        Header        Data
============ ============= ===================================================
posted       1 PH          ceil(Length / 4) PD, 0 for Msg
non-posted   1 NPH         1 NPD for CfgWr0, 0 otherwise
============ ============= ===================================================

A TLP that the ingress drops (format or ECRC error) takes the credit that
the link layer charged for it, whatever its Fmt and Type. That is one
header credit of the class listed below and, when Fmt[1] is set (the TLP
carries data), ceil(Length / 4) data credits of that class, with Length 0
meaning 1,024 dwords.

=============== ========================= ===================================
Class           Type (Fmt below 100)      TLPs
=============== ========================= ===================================
posted          0000x with data, 10xxx    MWr, Msg, MsgD
non-posted      0000x without data,       MRd, MRdLk, IORd, IOWr, CfgRd,
                00010, 0010x, 01100,      CfgWr, FetchAdd, Swap, CAS
                01101, 01110
none            any other, or Fmt 1xx     Completions, prefixes, reserved
=============== ========================= ===================================

A payload beat outside a TLP takes no credit.

4.2 Charging
------------

Each bank charges every accepted posted or non-posted TLP when its last
beat arrives. Let h be the number of TLPs of that class that its function
holds, that is, the TLPs of the function and class that arrived before it
and that the bank has not yet counted delivered. Let min and ceiling be
the values of the class in the function's limit profile.

1. If h < min, the TLP is charged to the minimum, and its credit returns on
   arrival.
2. Otherwise, if h < ceiling and the bank's pool of that class has room,
   the TLP is charged to the pool and its credit returns on arrival. The
   pool's use rises by one and falls when the TLP is delivered.
3. Otherwise the TLP is charged to the window, and its credit returns when
   it is delivered.

The bank counts a TLP delivered at a point of its own between picking it
and its last beat on ``app_``, because its payload rows stay in use until
its beats have been read. A TLP of a function that, counted at the last
beats on ``app_``, holds fewer than min TLPs of its class is therefore
always charged to the minimum. While a TLP of the same function is between
its pick and its last beat, the charge of an arriving TLP can go either
way.

Credit returned on arrival leaves ``cr_`` within 16 cycles of the TLP's
last beat on ``ll_``. Credit returned on delivery leaves ``cr_`` no later
than 16 cycles after the TLP's last beat on ``app_``. Credit of a dropped
TLP leaves ``cr_`` within 16 cycles of the beat that ends it (its last beat,
or the header beat that closes it), or within 32 cycles when its Length is
above 64 dwords. At any time when no TLP is held and no return is due, the
sums of the credit returned on ``cr_`` since the last rise of ``cr_ready``
equal the credit of every TLP received since then.

4.3 Capacity rule
-----------------

Each bank has ``HDR_ENTRIES`` header entries (96 to 128, fixed at
synthesis) and 128 payload rows of 32 bytes. A minimum or pool charge
reserves one entry and eight rows, the largest payload. The window
reserves its header credits as entries and its data credits as rows. The
posted window takes min(PD, ceil((PD + PH) / 2)) rows and the non-posted
window NPD rows. Completion space reserves its own entries and rows.

For each bank b, with M_b the sum over its 512 functions of the minimum
posted plus the minimum non-posted of each function's profile:

* M_b + POOL_POSTED_b + POOL_NONPOSTED_b + PH + NPH + CPL_HEADERS_b is at
  most HDR_ENTRIES.
* 8 (M_b + POOL_POSTED_b + POOL_NONPOSTED_b) + rows(window) + CPL_ROWS_b is
  at most 128.

Enabling flow control is refused unless the rule holds in every bank.
STATUS.CAPACITY shows whether it holds for the present register values.
A TLP that finds no free entry or row in its bank, which the rule prevents
while the link layer keeps to the window, is discarded without a count and
its credit is returned as on arrival.

4.4 Flow-control enable
-----------------------

``cr_enable`` rises in the cycle after a write of 1 to CONTROL.ENABLE is
accepted and falls in the cycle after a write of 0. ``cr_init_ph``,
``cr_init_pd``, ``cr_init_nph`` and ``cr_init_npd`` follow the WINDOW
registers, which change only while ``cr_enable`` is low. The link layer
starts flow control from these values at the rise of ``cr_enable`` (not at
the rise of ``cr_ready``) and sends TLPs only while ``cr_enable`` is high.
A TLP that arrives while ``cr_enable`` is low is still stored, charged and
delivered, and its credit is still returned on ``cr_``.

Enabling is refused while any of PH, PD, NPH and NPD is zero, because the
link layer reads an initial credit of zero as infinite.

5. Completion reservation
=========================

5.1 Reserving and releasing
---------------------------

A reservation charges the bank of ``rsv_func`` the worst case of the read's
completions split at 64-byte boundaries, H = ceil((rsv_len + 15) / 16)
headers and R = ceil((rsv_len + 7) / 8) rows. A 128-dword read takes 9
headers and 17 rows. A reservation is granted when flow control is
enabled, the tag is free, ``rsv_len`` is 1 to 128, and the bank's
completion space holds H headers and R rows. Otherwise it is refused and
changes nothing. A reservation sees flow control enabled exactly when
``cr_enable`` is high in its cycle of acceptance. A request that is
withdrawn before it is accepted has no effect.

A release of a reserved tag returns the headers and rows that no completion
has claimed, frees the tag, and is answered as granted. A release of a free
tag is refused and changes nothing. Releases and completions are served
whether flow control is enabled or not.

The transmit side must not reserve a tag again while a completion of its
earlier reservation can still arrive. The block cannot tell such a late
completion from one of the new reservation, and delivers it to the new
reservation's function.

5.2 Completions
---------------

A completion for a reserved tag claims one header and ceil(Length / 8) rows
from the tag's reservation and takes Length dwords from its remaining
length. A Cpl counts as Length 0, whatever its Length field holds. It is
unexpected, dropped and counted in UNEXPECTED_CPL when the
tag is free, its Length exceeds the remaining length, or the reservation
has no header or too few rows left for it. A completion that brings the
remaining length to zero, or a completion without data, frees the tag and
returns its unclaimed headers and rows to the bank's space. The space
claimed by a completion returns when the bank delivers it or drops it, and
a reservation accepted 16 cycles or more after the completion's last beat
on ``app_``, or after the beat on ``ll_`` that ends a dropped completion,
sees it returned.

A completion whose header beat fails a format check is not looked up and
changes nothing in the tag table. A completion that passed lookup and is
then dropped (ECRC error, or a format error found after its header beat)
keeps its effect on the tag and returns the space that it claimed.

5.3 Order and timing
--------------------

Requests and completion lookups take effect one a cycle, in the order in
which they reach the tag table. A completion whose header beat is on
``ll_`` in cycle t takes the tag table in the order place of cycle t + 1,
and ``rsv_ready`` is low in that cycle. ``rsv_ready`` is also low while
``cr_ready`` is low. A request accepted in cycle t or earlier therefore
takes effect before the completion, and one accepted in cycle t + 2 or
later after it. The response to an accepted request is given exactly 4
cycles after the cycle of acceptance.

6. Delivery
===========

6.1 Order
---------

Each function has three queues (posted, non-posted and completion). The
base revision keeps the order below, measured at the header beats on
``app_``. TLPs arrive in the order of their header beats on ``ll_``. Pairs
not listed can be delivered in either order.

* TLPs of one queue are delivered in their order of arrival.
* A non-posted TLP or a completion is never delivered before a posted TLP
  of the same function that arrived before it.

A bank picks among functions with an eligible queue round-robin, so a
paused or slow function never delays another at the pick. Its TLPs charged
to the window keep that credit until they are delivered, so they can hold
the link's whole window. The order among the eligible
queues of one function is free, and so is the order between banks.

6.2 Pause
---------

Every queue is resumed after a core reset. A pause update in cycle t stops
picks of that queue from cycle t + 5, and a resume update in cycle t makes
it eligible again from cycle t + 5. TLPs picked earlier are still
delivered, so after a pause update in cycle t a header beat of that queue
can appear on ``app_`` only among the first 16 header beats of its bank's
functions after cycle t. Updates of one queue take effect in their order,
and an update with ``app_pause_class`` = 3 is ignored.

A paused posted queue also holds the non-posted TLPs and completions of its
function that arrived after its TLPs. A paused non-posted or completion
queue holds nothing else.

6.3 Latency and throughput
--------------------------

A header beat appears on ``app_`` at most 20 cycles after the last beat of
its TLP on ``ll_``, when the TLP's queue is empty and resumed, its bank
holds no other TLP, the other banks are idle and ``app_ready`` is high.

The block takes one beat a cycle on ``ll_`` and gives one beat a cycle on
``app_`` while ``app_ready`` is high. Sustained 256-byte writes spread over
functions of all four banks leave at one TLP every 9 cycles. Sustained
header-only TLPs leave at one a cycle, both back-to-back TLPs of one
function and a rotation over functions of one bank.

7. Registers
============

7.1 Register map
----------------

Registers are 32 bits wide. Bits not listed read as zero and are ignored on
writes. Every register resets to zero except ID. The access types are
listed below.

====== ===================================================================
Type   Access
====== ===================================================================
RO     Read only
RW     Read and write at any time
RWq    Read and write, written only while quiet (section 7.2)
WOq    Write only, written only while quiet, reads as zero
CW     Count, saturating at 0xFFFFFFFF, cleared by any write
====== ===================================================================

The registers are listed below. Index b is a bank (0 to 3) and p a limit
profile (0 to 7).

======= ===================== ===== ========================================
Address Name                  Type  Fields
======= ===================== ===== ========================================
0x000   ID                    RO    0x5258434D
0x004   STATUS                RO    [0] READY, [1] ENABLED, [2] EMPTY,
                                    [3] TAGS_IDLE, [4] CAPACITY
0x008   CONTROL               RW    [0] ENABLE
0x010   WINDOW_POSTED         RWq   [7:0] PH, [27:16] PD
0x014   WINDOW_NONPOSTED      RWq   [7:0] NPH, [27:16] NPD
0x020   POOL_b                RWq   [7:0] posted pool, [15:8] non-posted
        (0x020 + 4b)                pool, in TLPs
0x030   CPL_SPACE_b           RWq   [7:0] headers, [15:8] rows
        (0x030 + 4b)
0x040   PROFILE_MIN_p         RWq   [7:0] posted, [15:8] non-posted, in
        (0x040 + 4p)                TLPs
0x060   PROFILE_CEILING_p     RW    [7:0] posted, [15:8] non-posted, in
        (0x060 + 4p)                TLPs
0x080   FUNCTION_SELECT       RW    [10:0] function
0x084   FUNCTION_PROFILE      WOq   [2:0] profile of the selected function
0x090   ECRC_ERRORS           CW    TLPs dropped for ECRC
0x094   FORMAT_ERRORS         CW    Format errors
0x098   UNEXPECTED_CPL        CW    Unexpected completions
0x09C   REFUSED_WRITES        CW    Refused writes
======= ===================== ===== ========================================

The STATUS bits are defined below.

========== ==================================================================
Bit        Set when
========== ==================================================================
READY      ``cr_ready`` is high (it always reads 1, because a request
           waits for ``cr_ready``)
ENABLED    CONTROL.ENABLE is set
EMPTY      No TLP is held anywhere between ``ll_`` and ``app_``, and no
           credit return is due on ``cr_``
TAGS_IDLE  No tag is reserved and every bank's completion space is fully
           returned
CAPACITY   The capacity rule of section 4.3 holds in every bank
========== ==================================================================

7.2 Refused writes
------------------

A register of type RWq or WOq is written only while flow control is
disabled and STATUS.EMPTY and STATUS.TAGS_IDLE are set. Otherwise the write
is refused: it changes nothing, is acknowledged with ``reg_error`` set, and
is counted in REFUSED_WRITES. A write of 1 to CONTROL.ENABLE while disabled
is refused in the same way, and also when the capacity rule fails in any
bank or any window field is zero. A write of 0 to CONTROL.ENABLE, and a
write of 1 while enabled, is always accepted. PROFILE_CEILING can be
written at any time. A write to an RO register or an access to an unmapped
address is acknowledged with ``reg_error`` set, changes nothing and is not
counted.

7.3 Handshake
-------------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, waits for ``reg_ack``, lowers ``reg_req`` and waits
for ``reg_ack`` to fall before the next request. Address, data and
direction are captured in ``reg_clk`` registers when the request is
launched, and the core uses only this copy. A write has taken effect,
including its effect on STATUS, when ``reg_ack`` rises. While ``cr_ready``
is high, ``reg_ack`` rises within 16 ``reg_clk`` cycles of ``reg_req``. A
request that reaches the core while ``cr_ready`` is low waits until it
rises.

8. Resets
=========

8.1 Core reset
--------------

``core_rst_n`` must be held low for at least 4 ``core_clk`` cycles with the
clock running. It is synchronized in the top, and its release reaches every
partition two cycles after the input rises. While the core is in reset and
during the initialization pass that follows (128 cycles), ``cr_ready``,
``cr_enable``, ``app_valid``, ``rsv_ready`` and ``rsv_resp_valid`` are low
and ``cr_*_inc`` are zero. In that time beats on ``ll_`` are discarded
without credit and not counted, pause updates are ignored, and a register
request waits. ``cr_ready`` rises at most 160 cycles after ``core_rst_n``
rises, and in the first cycle in which it is high every port accepts. A
TLP whose header beat came while ``cr_ready`` was low is discarded whole,
without credit or count, even when ``cr_ready`` rises before its last
beat.

A core reset loses every stored TLP, reservation and pause, and every
register returns to its reset value, so flow control is disabled and every
function is in profile 0. A register request that the core was serving when
the reset came is either finished before it, and then undone by it, or
served again after ``cr_ready`` rises. Either way ``reg_ack`` rises once.
After ``cr_ready`` rises software programs the limits and enables flow
control, and the application sends its pause settings again.

8.2 Register reset
------------------

``reg_rst_n`` must be held low for at least 4 ``reg_clk`` cycles with the
clock running. Asserted alone, it leaves the core and every register value
as they are. It lowers ``reg_ack`` and abandons the handshake in flight. A
request that had already been launched is completed by the core intact or
has no effect, and it is never applied with other address or data. After
the register domain leaves reset, a new request waits until the core has
finished any request that was launched before the reset.

9. Collisions
=============

The outcomes where requests meet on one address or resource are listed
below.

========================================= ====================================
Case                                      Outcome
========================================= ====================================
Reserve and release of one tag in one     Cannot happen, one request a cycle
cycle
Two requests of one tag in consecutive    Applied in the order of acceptance
cycles
Two completions of one tag                Looked up in their order on ``ll_``
Completion lookup and a request in one    Cannot happen, ``rsv_ready`` is low
cycle                                     in the lookup's cycle
Reservation or release racing a           Applied in the order of section 5.3.
completion of its tag                     A release returns only unclaimed
                                          space
Reservation of a tag whose last           Granted when space allows. The
completion is not yet delivered           delivered completion's space
                                          returns later
Delivery of a queue's last TLP and        The new TLP becomes the queue's
arrival of its next one                   first and is delivered once, after
                                          the earlier one
Arrival to an empty queue while another   Order between the classes free
queue of its function is picked           within section 6.1
Arrival and delivery of one function's    The charge of the arriving TLP
TLPs of one class                         follows section 4.2
Limit write (RWq, WOq) against traffic    Refused unless quiet
PROFILE_CEILING write against traffic     Applies to TLPs whose last beat is
                                          accepted at least 4 cycles after
                                          the write's acknowledge, order
                                          free before
CONTROL.ENABLE write against a            Decided by ``cr_enable`` in the
reservation                               cycle of acceptance (section 5.1)
Counter cleared in the cycle of an        Order free, the count reads 0 or 1
error
Pause against pick                        Picks stop from cycle t + 5
                                          (section 6.2)
Pause and resume of one queue in          The later update wins
consecutive cycles
Core reset alone                          Section 8.1
First cycle after the core reset ends     Ports closed until ``cr_ready``
                                          rises, then open in its first cycle
Register reset alone                      Section 8.2
First cycle after the register reset      A request waits, and is served
ends                                      once the synchronized reset is
                                          released and any earlier request
                                          has finished
========================================= ====================================
