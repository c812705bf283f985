.. ---------------------------------------------------------------------
.. reset_check.rst
.. Four-state reset check on the stream-copy netlists
.. ---------------------------------------------------------------------

======================================
Four-state reset check, ingress fix
======================================

``make check-reset`` was run on the synthesized netlists of the stream-copy
RTL (commit bcd48a3: top, bank and ingress). It failed at power-up:

::

    cr_ready high 134 cycles after the power-up reset
    FAIL power-up reset: 11947 unknown samples in 3372 core and 296 register cycles, first cr_init_ph = 8'b0000x000 at 200.0 ns
    FAIL power-up reset: no reg_ack for the write of 0x010
    FAIL core reset: not reached
    FAIL register reset: not reached

Cause
=====

The unknown starts in the ingress at 63.6 ns, one cycle after its reset
ends, where bits 7 to 2 of ``u_tag`` ``used_rows[3]`` go unknown, and with
them ``tags_idle``. The register block's ``idle`` term then makes the
apply of the write to WINDOW_POSTED unknown, the enable of its clock gate
follows, ``cr_init_ph`` and ``cr_init_pd`` take unknown bits at 200 ns and
the state register of ``top_regs`` never acknowledges.

``pending_bank``, ``pending_add``, ``pending_headers`` and ``pending_rows``
in ``ing_tag`` had no reset and were loaded in every cycle from the entry
read from the tag memory, which holds unknowns until its first write. The
RTL reads them only under ``pending_valid``, which is reset. In the
netlist, the counter adder of ``used_rows[3]`` combines an XNOR and an XOR
of the same two ``pending_rows`` bits in one AND-OR cell (``_5476_``),
whose output is 0 for every value of those bits but unknown in a
four-state simulation. Forcing the twelve unreset flops through all 4,096
values with ``pending_valid`` low left every ``used_rows`` and
``used_headers`` input at its held value, so the unknown cannot occur in
silicon. It is a four-state artefact, but one that the check must not be
weakened for, since the bad case of ``make check-reset-fails`` removes
the reset from flops as well.

Fix
===

The four registers are now reset and loaded only when ``pending_valid`` is
set (``grant_reserve || freed``). Nothing at the ports changes. The
ingress grew from 12,857 to 12,866 cells. The results on the new ingress
netlist, with the top and bank netlists of bcd48a3, are listed below.

================================= ============== ==============
Check                             Before         After
================================= ============== ==============
``make check-reset``              FAIL           PASS (3 of 3)
``make check-reset-fails``        PASS           PASS
Bench, ingress and top            pass           pass
Mutants, ingress (all, control)   28/30, 18/20   28/30, 18/20
Mutants, top (all, control)       28/30, 20/20   28/30, 20/20
================================= ============== ==============

After the fix the check printed:

::

    PASS power-up reset: 711 core and 60 register cycles with every control output known
    PASS core reset: 264 core and 23 register cycles with every control output known
    PASS register reset: 257 core and 23 register cycles with every control output known

The mutant draws of the ingress and the top changed with the RTL. The
ingress control draw met two mutants proved equivalent, one of them in the
new load condition, so 22 were drawn to count 20. The bank netlist was not
synthesized again, since its RTL did not change.
