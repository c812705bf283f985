.. ---------------------------------------------------------------------
.. ingress.rst
.. Ingress partition: pipeline, checks, tags and credit
.. ---------------------------------------------------------------------

=================================
rxcm_ingress
=================================

1. Design
=========

The ingress partition takes the 256-bit TLP stream from the link layer,
checks its format and ECRC, maps each TLP to its function and passes it
to its bank on the ``bank_in_`` ports, which hold one registered copy of
the stream for each bank. It keeps the 1,024-tag table behind the ``rsv_``
port and the completion space of the four banks, and it sums the link
credit returned by the banks and by its own drops onto the ``cr_``
port. TLPs are streamed beat by beat and never buffered whole.
Every beat takes the same five cycles from ``ll_`` to ``bank_in_``.

The partition contains six units and four tag memories. The units are
listed below.

============ ==============================================================
Unit         Function
============ ==============================================================
ing_parse    Input register, header decode, format checks, beat count
ing_ecrc     CRC-32 of each TLP in two stages, verdict per last beat
ing_map      Function by address or target ID, tag of each completion
ing_tag      Tag table, reservations, completion lookup, completion space
ing_stream   Alignment stages, forward and drop decision, bank copies
ing_credit   Credit sums, ``cr_ready``, ``cr_enable`` and the window
============ ==============================================================

All flops use one synchronous reset, the ``core_rst_n`` port registered
once (section 9). Data path registers have no reset. The scan ports pass straight through until scan insertion.

2. Stream pipeline
==================

2.1 Stages
----------

A beat on ``ll_`` in cycle t appears on its bank's copy of ``bank_in_`` in
cycle t + 5. The stages are listed below, with the cycle in which each
register holds the beat.

===== ================= ====================================================
Cycle Register          Work done on the beat in that cycle
===== ================= ====================================================
t     (``ll_`` pins)    Completion header decoded from the pins for
                        ``rsv_ready`` while ``cr_ready`` is high
t + 1 Input             Header decode, format checks, beat count, ECRC data
                        term, function from address or ID
t + 2 Checked beat      ECRC remainder update, completion lookup issued to
                        the tag table, early end of a forwarded TLP
t + 3 Alignment         ECRC compare, tag memory word selected
t + 4 Decision          Tag table result, forward or discard, drop bit,
                        error pulses, drop credit, bank select
t + 5 Bank copy         Beat on the ``bank_in_`` slice of its bank
===== ================= ====================================================

The header latency of the ingress is therefore 5 cycles for a TLP whose
header is its last beat. A completion's function and its verdict
(expected or not) come from the tag table, whose read and update take two
cycles after the lookup is issued in cycle t + 2, so the stream is held
to that depth for every TLP to keep one beat a cycle in order.

2.2 Latency
-----------

The ECRC verdict alone would allow a decision in cycle t + 3, but the tag
table sets the depth, and neither way of taking a cycle out of it works
at 888.8 ps.

* The lookup cannot be issued in cycle t + 1. A request accepted on
  ``rsv_`` in cycle t is issued from its port register in cycle t + 1 and
  must take effect before the completion (bream-rxcm interface, section
  5.3). The two would then need two reads of one memory in one cycle, and
  ``rsv_ready`` cannot be lowered in cycle t for a header that is only
  seen in cycle t.
* The read and update stages cannot be merged. The update stage alone
  reaches its registers at about 690 ps on the mapped netlist at the slow
  corner (required time 848 ps). Fed from the memory instead of the read
  register, the path gains 150 ps of clock-to-output (218 ps against
  66 ps) and the 8:1 word select, estimated at 70 ps, which gives about
  910 ps before any wire load.

The ingress therefore keeps its 5 cycles. With no channel register
between the copies and the banks' input registers, the block's header
latency is at most 19 cycles, one under the limit of the interface
specification (bream-rxcm interface, section 6.3).

2.3 Output
----------

A forwarded TLP leaves with its beats in order on consecutive cycles, on
the copy of the bank that function bits [10:9] select. On the header beat
data bits [255:128] are zero. The function bits [8:0] and the class are
valid on every beat. The drop bit is set only on a last beat, when the TLP
fails its ECRC or ends early with a format error (section 3.2). A
completion whose lookup fails is not forwarded at all. A TLP whose header
beat arrives while ``cr_ready`` is low is discarded up to its ``ll_eop``,
even when ``cr_ready`` rises before that beat, without credit or count.

2.4 Bank copies
---------------

The output register is built four times, once for each bank. Each copy
holds valid, ``sop``, ``eop``, drop, function [8:0], class, 256 data bits
and 8 dword enables (279 flops) and drives its slice of the ``bank_in_``
ports, bank b in slice b. Its valid is set for a forwarded beat of its
bank. The other fields load through a clock gate of their own, enabled by
``(decide_valid && for_bank) || !rst_n``, where ``for_bank`` compares
function bits [10:9] with the bank number. The enable leaves out the
forward decision to keep the tag table's hit compare off the gate. A copy
therefore also loads the discarded beats of its bank, with its valid low.
The gate is open during reset so that ``sop``, ``eop``, drop, function
and class can be cleared. Data and dword enables have no reset.

All four copies load from the decision stage in the same cycle, and a TLP
goes to one bank only, so no order between banks changes. The copies'
pins face their banks on M4 (*bream-rxcm floorplan and clocks*, section
3), and their outputs have an external delay of 600 ps (same chapter,
section 7.3).

3. Format checks
================

3.1 Header checks
-----------------

A header beat is checked in cycle t + 1 against the rules of the
interface specification (bream-rxcm interface, section 3.3): an accepted
Fmt and Type, ``ll_dwen`` of 0x07 or 0x0F to match the header size, the
Length limits, and ``ll_eop`` on the header beat exactly when the TLP has
no data. A header that fails is not forwarded and one format error is
counted.

Every header, accepted or not, gives its TLP ceil(Length / 8) payload
beats when Fmt[1] is set (Length 0 gives 128) and none otherwise. The TLP
ends with the first of these:

* the beat with ``ll_eop``,
* the last payload beat that Length gives,
* a gap in ``ll_valid`` or the next header, which end it on the beat
  before.

A payload beat that arrives while no TLP is open is a stray, which is
discarded and counted as one format error. The last payload beat must
carry the low (Length mod 8) dword enables, or 0xFF when Length is a
multiple of 8.

3.2 Errors after the header
---------------------------

An error found after a header has been forwarded ends the forwarded TLP
early. The beat that ends it is sent with ``eop`` and drop
set, so the bank discards the TLP as it does on an ECRC failure, and one
format error is counted when that beat reaches the decision stage. The
cases are listed below.

============================== ============================================
Error                          Beat sent as the last, with drop set
============================== ============================================
``ll_eop`` before the last     The beat with the early ``ll_eop``
beat that Length gives
No ``ll_eop`` on the last      That beat. Later beats are strays.
beat that Length gives
Payload ``ll_dwen`` wrong      That beat. The TLP's later beats are
                               discarded without a count.
Header while a TLP is open     The open TLP's previous beat, already in
                               the checked-beat register
``ll_valid`` low inside a TLP  The open TLP's previous beat. Payload beats
                               after the gap are strays.
============================== ============================================

A payload beat outside any TLP is ignored and counted as a format error.
A completion that ends early has already claimed its space in the tag
table, and the bank returns that space on ``cpl_free`` when it drops the
completion, with the rows computed from the header's Length.

3.3 Error counts
----------------

Each TLP is counted once, in this order of precedence: a header error, an
unexpected completion, an early end, an ECRC failure. Each stray beat is
counted on its own. Header errors and stray beats are found in cycle t + 1
and the other errors in cycle t + 4, so two format errors can fall in one
cycle. ``error_format`` gives one pulse a cycle from a count of up to 7
waiting pulses, which the stream can never fill because it carries at most
one error per beat.

3.4 Credit of a dropped TLP
---------------------------

A dropped posted or non-posted TLP returns its credit through
``ing_credit``. The class follows the PCIe Type of the header, including
types that the ingress does not accept, so that the link partner gets
back what it spent. The credit is listed below.

============================================== ============ ===========
Type (Fmt[2] = 0)                              Header       Data
============================================== ============ ===========
Memory with data, any message                  1 PH         PD
Memory without data, I/O, configuration,       1 NPH        NPD
atomic operations
Completions and all other codes                none         none
============================================== ============ ===========

The data credit is ceil(Length / 4) for a TLP with data and zero
otherwise, with Length 0 standing for 1,024 dwords (256 data credits).
Only a header error can carry more than 16 data credits, because an
accepted header has at most 64 dwords, so the late drops of section 3.2
keep a 5-bit field and the header drops a 9-bit one.

4. ECRC
=======

``ing_ecrc`` checks the ECRC of the interface specification (bream-rxcm
interface, section 3.4) in two stages, by linearity. The remainder r holds
the coefficient of x^j in bit j, and A^k is the 32 x 32 matrix that
advances a remainder by k zero bits. A beat enters the CRC as eight dword
positions, position 0 first, each byte from bit 0.

In cycle t + 1 the dwords of a beat with n enabled dwords are placed as
listed below. Every position that the table does not fill enters as zero.

================= ========================================================
Beat              Positions
================= ========================================================
Header, 4 dwords  Header dwords 0 to 3 in positions 4 to 7
Header, 3 dwords  Header dwords 0 to 2 in positions 5 to 7
Payload, n = 8    Payload dwords in positions 0 to 7
Payload, n < 8    Payload dwords in positions 0 to n - 1, TLP Digest in
                  position n
================= ========================================================

A header ends in position 7, so its term is that of the header alone. On
a header beat Type[0] and EP enter as 1. The digest is placed like a
payload dword, so a short last beat adds the TLP Digest to the CRC.

The first stage then forms the data term D x d of the placed beat d,
where column k of the 32 x 256 matrix D is the polynomial advanced by the
bits that follow bit k in the beat. Each of the 32 outputs is the parity
of about 128 data bits, a tree of seven XOR levels with no feedback. The
term is summed in eight slices of 32 data bits (``ing_ecrc_slice``), each
kept as a module of its own so that it is placed beside its bits. The
placement and the zero positions are one AND-OR select of one to four
inputs in front of each slice, and the eight partial terms are added in a
balanced tree of three levels.

In cycle t + 2 the second stage folds the term into r as listed below.

============== ===========================================================
Beat           New remainder
============== ===========================================================
Payload        A^256 x r XOR D x d
Header         A^(32n) x FFFFFFFFh XOR D x d, with n of 3 or 4
============== ===========================================================

Only A^256 x r, about five XOR levels, is inside the feedback loop. A
header beat starts from one of two constants.

The expected remainder is formed in cycle t + 1 and travels with the
beat. A header beat and a full payload beat end in position 7, so the
remainder after them is the CRC register itself, and the expected
remainder is the digest mapped back to remainder bits and complemented.
This also covers a TLP without payload, whose last beat is its header
beat. A message followed by its own digest leaves the remainder
C704 DD7Bh, which the 7 - n zero positions after the digest advance. A
short last beat therefore expects A^(32(7 - n)) x C704 DD7Bh, one of seven
constants chosen by n. The digest path has no matrix.

In cycle t + 3 the remainder is compared with the expected remainder when
TD (DW0[15]) of the TLP was set. The result is registered and used in
cycle t + 4 on a TLP's true last beat only.

5. Mapping
==========

The function of an accepted header is registered in cycle t + 2 and
carried with every beat of its TLP. The sources are listed below.

=================== ========================================================
TLP                 Function
=================== ========================================================
MRd, MWr (3 DW)     DW2[22:12], ``ll_data[86:76]``
MRd, MWr (4 DW)     DW3[22:12], ``ll_data[118:108]``
CfgRd0, CfgWr0      DW2[26:16], ``ll_data[90:80]``
Msg, MsgD by ID     DW2[26:16], ``ll_data[90:80]``
Cpl, CplD           Function of the tag's reservation, in cycle t + 4
=================== ========================================================

For a completion, ing_map issues a lookup with the tag
{DW0[23], DW0[19], DW2[15:8]}, the Length (zero for Cpl) and the data
flag. The class is posted for MWr, Msg and MsgD, non-posted for MRd,
CfgRd0 and CfgWr0, and completion for Cpl and CplD.

6. Tag table
============

6.1 Memory organization
-----------------------

The table holds 1,024 entries of 32 bits in four ``rxcm_ram_128x64``
memories, two entries a row. Tag bits [9:8] select the memory, bits [7:1]
the row and bit [0] the half, and a write updates one half under the
write mask. Each operation reads one memory. The initialization pass of
section 9 clears every entry.

The entry is selected beside each memory (``ing_tag_read``): the half
that the tag names is taken from that memory's word, or zero where the
memory was not read, and ORed into the entry passed on from the memory
beyond it, toward the middle of the stack. Only 32 wires then cross
between neighbouring memories, where a select of all four words would
gather 256 at one height of the column.

6.2 Entry layout
----------------

An entry is laid out as listed below. The field widths follow from a
read of at most 128 dwords, split at 64-byte boundaries.

======= ========== ========================================================
Bits    Field      Meaning
======= ========== ========================================================
[31]    valid      The tag is reserved
[30:20] func       Function that receives the completions; [30:29] is the
                   bank
[19:12] remaining  Dwords not yet received, 0 to 128
[11:8]  headers    Headers still reserved, 0 to 9
[7:3]   rows       Rows still reserved, 0 to 17
[2:0]   spare      Zero
======= ========== ========================================================

6.3 Read-modify-write pipeline
------------------------------

Reservations, releases and completion lookups pass one ordered pipeline,
at most one operation a cycle. A request accepted on ``rsv_`` in cycle a
is issued in cycle a + 1. A completion whose header is on ``ll_`` in
cycle t is issued in cycle t + 2. Because ``rsv_ready`` is low in cycle
t + 1, no request is issued in the same cycle as a lookup, and the
pipeline order is the order of the interface specification (bream-rxcm
interface, section 5.3), in which the request takes effect in its cycle
of acceptance and the lookup in cycle t + 1. The stages are listed below
for an operation issued in cycle i.

========== ================ ===============================================
Cycle      Stage            Work
========== ================ ===============================================
i          Issue            Memory read of the tag's row, H and R of a
                            reservation, headroom space - H and space - R
i + 1      Read             Entry half selected from the memory word, tag
                            compared with the three operations ahead,
                            margin against the space in use
i + 2      Update           Current entry chosen, decision, new entry,
                            space change, lookup result to the stream
i + 3      Write-back       Memory write of a changed entry,
                            ``rsv_resp_`` on the port, space change applied
i + 4      Bypass copy 2    Entry kept for the bypass
i + 5      Bypass copy 3    Entry kept for the bypass
========== ================ ===============================================

A request accepted in cycle a is therefore answered in cycle a + 4.

The memory read in cycle i misses the writes of the three operations
issued in cycles i - 1 to i - 3, since a write lands at the end of the
write-back cycle and a read of the row being written returns the old
word. In the read stage the tag is compared with the tags of those three
operations, and in the update stage the newest matching entry (update
result now in write-back, then copy 2, then copy 3) replaces the memory
word. Every operation carries its resulting entry through these stages,
changed or not, so operations on one tag in consecutive cycles see each
other in order.

6.4 Reservations and releases
-----------------------------

A reservation of length L dwords needs H = ceil((L + 15) / 16) headers
and R = ceil((L + 7) / 8) rows in the bank of ``rsv_func``. It is granted
when ``cr_enable`` was high in its cycle of acceptance, L is 1 to 128, the
entry is not valid and the bank's free space holds H and R. The enable is
captured with the request in the port register and carried down the
pipeline, so a change of ``cr_enable`` after acceptance has no effect on
it. Releases and completion lookups do not look at the enable. A granted
reservation writes the entry
{1, func, L, H, R}. A release of a valid entry clears it and returns its
headers and rows. A release of a free tag and a refused reservation change
nothing. The response is granted for a granted reservation or release.

6.5 Completion lookups
----------------------

A completion of Length L (zero for Cpl) claims one header and
C = ceil(L / 8) rows. It is expected when the entry is valid, L is at
most remaining, headers is at least 1 and rows is at least C. An expected
completion with data that leaves remaining above zero writes
{1, func, remaining - L, headers - 1, rows - C}. A Cpl, or a CplD that
brings remaining to zero, clears the entry and returns headers - 1 and
rows - C. The claimed header and rows stay in use until the bank returns
them on ``cpl_free``. An unexpected completion changes nothing and is not
forwarded.

6.6 Completion space counters
-----------------------------

Each bank has two 8-bit counters of space in use, headers and rows,
matching the 8-bit fields of CPL_SPACE. A granted reservation adds H and
R. A release or a final completion subtracts the returned space. A
``cpl_free`` pulse subtracts one header and its rows. The change of the
operation in the update stage is registered and applied in the following
cycle, and the margin for the next reservation is formed in its read
stage as headroom - used, adjusted by the change then pending. The update
stage compares that margin with the change of the operation just ahead
in the same bank. A reservation thus sees every earlier operation in
order. A ``cpl_free`` return is seen one cycle after it is applied,
which can only refuse a reservation that would have fitted one cycle
later. A return on the ``bank_cpl_free_`` port in cycle y reaches the
counters in cycle y + 2, which is the read stage of a reservation accepted
in cycle y. The ingress therefore adds no delay of its own to the 16
cycles that the interface specification allows from delivery to a
reservation that sees the space (bream-rxcm interface, section 5.2), and
the whole bound falls to the bank and the top.

``tags_idle`` is high when no tag is reserved, no space change is
pending, and every counter is zero. The count of reserved tags is 11 bits
(0 to 1,024).

7. Credit return
================

7.1 Credit sums
---------------

``ing_credit`` takes ten returns a cycle: arrival and delivery from each
bank and the drops of section 3.4 from the input stage and the decision
stage. A return on its port in cycle y appears on ``cr_`` in cycle y + 3
when the output fields are not full. The stages are listed below.

===== ====================================================================
Cycle Work
===== ====================================================================
y     Return on the bank port
y + 1 Bank returns registered
y + 2 Sum per class registered: PH and NPH count their returns (at most
      10), PD and NPD add their data credits (at most 400)
y + 3 Sum plus carried credit sent on ``cr_*_inc``, up to the field
      maximum, and the excess carried to the next cycle
===== ====================================================================

The output fields carry at most 15 headers of each class, 255 PD and 15
NPD a cycle. The excess is carried to the next cycle. Credits of one type
are interchangeable, so the carried excess counts as the drop's, and a
bank return that meets a large drop is taken as sent first. The carried
credit is held in 8 bits for headers and 12 bits for data, the widths of
the advertised window, which bounds the credit outstanding.

A header error in cycle t + 1 starts its return on ``cr_`` in cycle
t + 4. An ECRC failure or early end decided in cycle t + 4 starts it in
cycle t + 7. The cycle of the last credit on ``cr_`` is listed below for
the largest cases with no other return in the way, beside the limit
counted from the beat that ends the TLP.

=================================== =========== =======
Drop                                Last credit Limit
=================================== =========== =======
Late drop, at most 16 data credits  t + 7       16
Header error, 256 PD                t + 5       32
Header error, 256 NPD, 15 a cycle   t + 21      32
=================================== =========== =======

The bank's own arrival path must fit its share of the 16-cycle limit
after the 5 cycles of the ingress and the 3 of ``ing_credit``. A run of
header errors that each claim 256 NPD on consecutive beats returns more
NPD than the 4-bit field can carry in 32 cycles, so the limit holds for
such drops only when they are at least 18 cycles apart.

7.2 Port state
--------------

The outputs of the west edge are listed below. Each is a register.

============== ============================================================
Output         Behaviour
============== ============================================================
cr_ready       High from the cycle after ``banks_ready`` and
               ``init_done`` are both high until the next core reset
cr_enable      ``fc_enable`` delayed by one register
cr_init_*      Follow ``window_*`` while ``cr_enable`` is low and hold the
               value of the cycle before its rise while it is high
cr_*_inc       Section 7.1
============== ============================================================

``rsv_ready`` rises with ``cr_ready`` and is low in every cycle that
follows a completion header on ``ll_`` (Fmt 000 or 010, Type 01010, with
``ll_valid`` and ``ll_sop``) that arrived while ``cr_ready`` was high.

8. Ports of the partition
=========================

The ports between the ingress and the top carry the signals of the
partition interface. Their use by the ingress is listed below.

========================= ==================================================
Port                      Use
========================= ==================================================
bank_in_*                 Section 2.4, bank b in slice b
bank_arrival_*,           Section 7.1, registered on entry
bank_delivery_*
bank_cpl_free_*           Section 6.6, registered on entry
banks_ready               ``cr_ready`` condition
fc_enable                 Reservation grant and ``cr_enable``
window_*                  ``cr_init_*``
cpl_space_headers,        Free space per bank, bank b in bits [8b+7:8b],
cpl_space_rows            registered on entry
init_done                 Tag memories initialized. The top also
                          registers it into its own copy of ``cr_ready``
core_rst_n                Registered once, then every unit's reset
tags_idle                 Section 6.6
stream_beat               ``ll_valid`` registered once, for the top's
                          quiet window
error_ecrc, error_format, One pulse per counted error, section 3.3
error_unexpected
========================= ==================================================

9. Reset and initialization
===========================

The ``core_rst_n`` port is registered once in ``rxcm_ingress``, and that
flop alone drives the reset of every unit. Without it the port fanned out
through the reset tree to every flop within the 450 ps channel budget,
which made it the worst path of every ingress placement run (15 ps of
slack in the last one). The partition therefore enters and leaves reset
one cycle after its port, as the bank partitions do.

While the registered reset is low every control flop is cleared, and the
tag memories are written with zero at row 0. With r the first cycle in
which the ``core_rst_n`` port is high, the initialization pass writes rows
0 to 127 of all four memories in cycles r + 1 to r + 128. ``init_done`` is
high from cycle r + 129 and ``cr_ready`` from cycle r + 130 when
``banks_ready`` is high. Until then no beat is forwarded or counted, no
request is accepted and no credit is returned.

Counted from the rise of the top-level ``core_rst_n``, which reaches the
partition ports two cycles later, the ingress alone would raise
``cr_ready`` after 132 cycles. The banks end their own pass in the same
cycle as the ingress, and ``banks_ready`` is registered once more in the
top, so ``cr_ready`` rises after 133 cycles, inside the limit of 160
(bream-rxcm interface, section 8.1). A TLP that starts while
``cr_ready`` is low is followed to its ``ll_eop`` and discarded, even when
``cr_ready`` rises in its middle. Gaps in ``ll_valid`` before the rise do
not end it.

10. Size
========

The partition's own logic from a generic synthesis (Yosys ``synth``,
memories as black boxes) is listed below. The cells were counted before
the bank copies replaced the single output register, and ``ing_stream``
has not been synthesized again since. Its flops follow from the RTL: the
281 flops of the old output register gave way to four copies of 279, so
the unit gained 835.

============ ========== ========
Unit         Cells      Flops
============ ========== ========
ing_parse    846        609
ing_ecrc     4,306      134
ing_map      54         30
ing_tag      2,421      511
ing_stream   not run    1,717
ing_credit   1,155      186
Total        not run    3,187
============ ========== ========

The stream registers (four stages of about 276 bits and the four copies)
and the ECRC data term (about 4,000 two-input XOR functions before
sharing) make up most of the area. Mapped to the ASAP7 LVT cells at the
slow corner the netlist before the copies had about 8,600 cells and met
888.8 ps after sizing, without wire load or placement.
