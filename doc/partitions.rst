.. ---------------------------------------------------------------------
.. partitions.rst
.. Signals between the partitions and the top
.. ---------------------------------------------------------------------

Partition interfaces
====================

Every partition registers each of its ports on the inside, and the top
registers each partition output once in its channel, so a path between
partitions is register to register with one channel stage. The stream is
the exception. Each copy runs from its register in the ingress straight
to the bank's input register, with no channel stage. The ready inputs of
valid/ready ports are the other exception, because a registered ready would
either repeat a beat or halve the rate. A bank's ``out_ready`` reaches only
the valid flag, count and read side of its two-entry output queue, whose
read side selects the entry on ``out_``, and ``app_ready`` at the top reaches only its output and skid
control flops. Widths and
directions are those of ``rxcm_ingress``, ``rxcm_bank`` and ``rxcm_top``.
All signals are synchronous to ``core_clk``.

TLP stream
----------

The ingress drives one registered copy of the stream for each bank on its
``bank_in_`` ports, bank b in slice b, and each bank takes its copy on its
``in_`` port. A copy carries one beat a cycle and has no back-pressure. The
ports are listed below.

============== ======= ============ =========================================
Ingress port   Width   Bank port    Meaning
============== ======= ============ =========================================
bank_in_valid  4       in_valid     Beat valid. Raised only in the copy of
                                    the bank that function bits [10:9]
                                    select.
bank_in_sop,   4 each  in_sop,      Header beat and last beat.
bank_in_eop            in_eop
bank_in_data   1,024   in_data      Beat as received, 256 bits a bank. On
                                    the header beat bits [255:128] are zero.
bank_in_dwen   32      in_dwen      Dword enables, 8 bits a bank.
bank_in_func   36      in_func      Function bits [8:0] on every beat of the
                                    TLP, 9 bits a bank.
bank_in_class  8       in_class     0 posted, 1 non-posted, 2 completion, on
                                    every beat, 2 bits a bank.
bank_in_drop   4       in_drop      On the last beat only: 1 discards the
                                    TLP (ECRC failure, or a format error
                                    found after the header was forwarded).
============== ======= ============ =========================================

A copy loads only on beats decided for its own bank, and its fields are
meaningful only while its valid is high. The bank samples them only
then.

TLPs with format errors found at the header, unexpected completions and
beats received while ``cr_ready`` is low are never forwarded. A format error
found later (a TLP that ends early or runs long, or a wrong dword enable)
ends the forwarded TLP with ``eop`` and ``drop`` on the beat that shows it,
so a dropped TLP can have fewer beats than its Length gives. A dropped TLP's
link credit is returned by the ingress. A dropped completion's space is
returned by the bank on ``cpl_free``, with the rows computed from the
header's Length, not from the beats received, because the tag table claimed
them from the Length.

Returns from a bank
-------------------

Each bank returns link credit and completion space to ``ing_credit`` and
``ing_tag`` through one register stage in the west channel. Each is a
single-cycle pulse.

================== ==========================================================
Signal             Meaning
================== ==========================================================
arrival_valid      A posted or non-posted TLP was charged to its minimum or
                   to the pool; its credit returns now.
delivery_valid     A TLP charged to the window was delivered; its credit
                   returns now.
\*_nonposted       0 returns 1 PH and the data as PD, 1 returns 1 NPH and
                   the data as NPD.
\*_data            Data credits, 0 to 16.
cpl_free_valid     A completion was delivered or dropped; it returns one
                   header and ``cpl_free_rows`` rows to its bank's space.
================== ==========================================================

Configuration and status
------------------------

``top_regs`` drives the configuration to the banks and to the ingress.
The limits change only while flow control is disabled, except the
ceilings. Each bank keeps its own copy of the limits, which ``top_regs``
writes a byte a cycle through the narrow ``limit_`` port. The byte
addresses are listed below.

=========== ==========================================================
Address     Byte
=========== ==========================================================
0 to 7      Minimum posted of profile 0 to 7, in TLPs
8 to 15     Minimum non-posted of profile 0 to 7
16 to 23    Ceiling posted of profile 0 to 7
24 to 31    Ceiling non-posted of profile 0 to 7
32          Posted pool of the bank
33          Non-posted pool of the bank
34 to 63    Not used
=========== ==========================================================

The copy has no reset. After every core reset ``top_regs`` writes the 32
profile bytes to all banks at once and then the two pool bytes of each
bank, 40 cycles in all, which end well inside the banks' initialization
pass of 128 cycles. A register write of a minimum, a ceiling or a pool
sends its two bytes, posted first, and is acknowledged only when both are
in every copy they are sent to. A ceiling is one byte, so a bank never sees a ceiling
half written while flow control is enabled.

The signals are listed below.

===================== ========================================================
Signal                Meaning
===================== ========================================================
limit_valid           Write strobe, one for each bank (bank b in bit b of
                      ``top_regs``). The bank's copy holds ``limit_data`` at
                      byte ``limit_addr`` from the second cycle after it.
limit_addr            Byte address, shared by the banks.
limit_data            Byte value, shared by the banks.
profile_valid         Pulse: set the profile of function ``profile_func`` to
                      ``profile_index``. ``profile_done`` pulses when the
                      enqueue word has been written. ``top_regs`` issues the
                      next only after ``profile_done``.
min_sum               Sum over the bank's functions of the minimum posted
                      plus minimum non-posted of each one's profile, valid
                      16 cycles after a profile change or the last limit
                      byte that moves it.
empty                 The bank holds no TLP, complete or partial.
init_done             The bank's initialization pass has ended.
fc_enable             Flow control enabled.
window_*              The advertised window: PH, PD, NPH, NPD.
cpl_space_*           Completion space of bank b in bits [8b+7:8b].
banks_ready           Every bank's ``init_done``, registered by the top.
tags_idle             No tag is reserved and every bank's completion space
                      is fully returned.
stream_beat           ``ll_valid`` registered once, for the top's quiet
                      window.
error_*               Pulse for each TLP dropped for ECRC, format or an
                      unexpected completion.
===================== ========================================================

Pause
-----

The top registers ``app_pause_*`` once and passes it to the bank of
function bits [10:9] as ``pause_valid``, ``pause_func`` [8:0],
``pause_class`` and ``pause_set``. It drops updates while ``cr_ready`` is
low.

Output stream
-------------

Each bank's ``out_`` port is valid/ready. A beat moves when ``out_valid``
and ``out_ready`` are both high. The beats of one TLP leave in order and
are never interleaved with another TLP's; ``out_valid`` may fall between
them. ``out_func`` holds the function's bits [8:0] on every beat.
``top_merge`` adds the bank number as ``app_func`` [10:9].

Resets
------

The top synchronizes ``core_rst_n`` and drives every partition's
``core_rst_n`` port from the synchronizer. Each partition may add its own
reset pipeline registers. After reset each bank writes every row of its
eight function-state memories, and the ingress every row of its four tag
memories, then raises ``init_done``. ``cr_ready`` rises from a register in
the ingress once ``banks_ready`` and the ingress's own ``init_done`` are
high.
