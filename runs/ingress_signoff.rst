.. ---------------------------------------------------------------------
.. ingress_signoff.rst
.. Ingress runs 16 and 17 on the reset fix, to sign-off
.. ---------------------------------------------------------------------

===========================================
Ingress runs 16 and 17: routed, ECO, GDS
===========================================

Runs 16 and 17 take the ingress with the reset of the pending counter
registers (12,866 cells, commit 47a4587) from synthesis to GDS, on 4
threads, in the 23.598 x 267.84 um core of run 14.

Run 16
======

Placement ended at 49.2% of the rows with +20.0 ps at SS. FF hold repair
closed at +9.6 ps. Global route handed 5,863 overflows to the detailed
router (run 15: 5,299), on the vertical layers beside the tag memories:

::

    M3              199389        166451           83.48%             0 /  4 / 1879
    M5              160688        110618           68.84%             0 /  6 / 3642
    Total           757417        405783           53.57%             1 / 15 / 5863

Its repair on global-route parasitics ended at -125.7 ps at
``u_credit/cr_init_npd[3]``. The detailed router then came down from
23,609 violations in round 0 to 0, where run 15 had stayed at 4 from
round 41 on:

============ ============
Round        Violations
============ ============
0            23,609
1            4,759
2            3,497
3            587
4            250
5            119
6            95
last         0
============ ============

On the extracted parasitics of the routed block the ECO stage read setup
at -25.6 ps on 7 endpoints (TNS -90.6 ps, worst ``bank_in_dwen[7]``) and
hold at +26.6 ps at SS. Its setup repair then stopped:

::

    [WARNING RSZ-0075] makeBufferedNet failed for driver u_stream/g_copy\[3\].data\[228\]$_DFF_P_/QN
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_stream/g_copy\[3\].valid$_SDFF_PN0_/QN' and net 'u_stream/_0004_' at grid (17955, 133095): found route to 1 pins, expected 2

The routed database keeps global routes that do not reach every pin of
some nets, and the repair rebuilds a changed net's parasitics from them.
Without buffering and cloning (``-skip_buffering -skip_gate_cloning``) the
repair stopped at the same net in run 17, after sizing its driver. Reading
placement estimates ahead of the SPEF stopped it with EST-0104
(inconsistent parasitics state). With threshold-voltage swaps alone
(``-sequence "vt_swap"``) it ended in a scratch run at +0.2 ps, with 9
swaps, 2 cells sized in its last pass and one pin swap, and the ECO stage
now repairs setup that way.

Run 16 placed and routed with scripts that still held two placement
options of the bank trials (``runs/bank_floorplan.rst``), unset for the
ingress. Once they were dropped, the stage keys no longer matched, so run
17 repeats it from the floorplan with the committed scripts.

Run 17
======

Run 17 repeated run 16 from the floorplan with the committed scripts and
gave the same placement, tree, hold repair, global route (5,863
overflows) and detailed route, down to 0 violations. Its ECO stage then
repaired setup at SS with threshold-voltage swaps and two sizings (11
cells, one pin swap) from -25.6 ps to +0.2 ps on the stage's estimate, and
its detailed route went from 529 violations to 0 in five rounds. The FF
session found 10 hold endpoints and inserted 10 buffers, but its detailed
route began at 10,587 violations, against 529 in the SS session for a
larger change (327 nets against 194), and was at 1,558 after 9 rounds
when this record was written. The cause was not found. The GDS and the
``signoff run`` of run 17 had not been reached.
