.. ---------------------------------------------------------------------
.. synthesis_first.rst
.. First synthesis: cell counts by level and unit
.. ---------------------------------------------------------------------

=========================
First synthesis of levels
=========================

Each level was synthesized hierarchically with OpenROAD-flow-scripts at
the WC corner, with ``SYNTH_ARGS = -noabc``, no adder map, ``ASAP7_USE_VT
= LVT RVT SLVT`` and DFFHQx4 excluded, so that every flop has a scan twin.
The counts below come from ``scripts/count_cells.py`` on each level's
netlist (``make synth-LEVEL``). The top was counted with both partitions
as black boxes. Area is the standard cells' LEF area, memories excluded.

Levels
======

The levels' totals are listed below, against the plan's estimates.

============ ======== ========= ======= ======== ======= ===============
Level        Cells    Area um2  Flops   Memories SLVT    Plan (cells)
============ ======== ========= ======= ======== ======= ===============
rxcm_bank    72,086   8,983.9   10,960  15       23.0%   21,000
rxcm_ingress 10,890   1,597.8   2,334   4        30.7%   18,000
rxcm_top     9,952    1,394.6   2,462   0        31.9%   11,000
Whole design 309,186  38,928.0  48,636  64       23.6%   113,000
============ ======== ========= ======= ======== ======= ===============

The whole design counts four banks. SLVT stays under the 35% limit at
every level. The bank is 3.4 times its estimate and sets the size of the
die. The RTL keeps its sizing parameter at ``HDR_ENTRIES`` = 128, and the
bank's per-entry and per-queue state held in flops (``bank_pick`` and
``bank_lists``) makes three quarters of its cells.

Units
=====

The bank's units are listed below.

=============== ====== ======== ====== ====== =========
Unit            Cells  Area um2 Flops  SLVT   Memories
=============== ====== ======== ====== ====== =========
bank_pick       30,631 3,740.8  4,453  25.4%  0
bank_lists      23,008 2,817.2  3,081  22.6%  0
bank_store       5,844   798.1  1,160  18.3%  7
bank_deliver     4,404   547.5    825  22.4%  4
bank_profiles    4,053   531.7    515  23.7%  0
bank_admit       3,257   414.4    605  15.5%  4
own logic          889   134.1    321  11.4%  0
=============== ====== ======== ====== ====== =========

The ingress's units are listed below.

=============== ====== ======== ====== ====== =========
Unit            Cells  Area um2 Flops  SLVT   Memories
=============== ====== ======== ====== ====== =========
ing_tag          3,325   425.1    508  23.5%  4
ing_ecrc         2,557   423.6    133  73.8%  0
ing_stream       1,887   308.7    882   2.2%  0
ing_parse        1,533   235.2    599   8.4%  0
ing_credit       1,457   187.7    182  31.6%  0
ing_map            131    17.4     30  33.6%  0
=============== ====== ======== ====== ====== =========

The top's own units are listed below.

=============== ====== ======== ====== ====== =========
Unit            Cells  Area um2 Flops  SLVT   Instances
=============== ====== ======== ====== ====== =========
top_regs         5,209   693.2    963  31.8%  1
top_merge        3,938   568.0  1,116  37.6%  1
top_fanout         608   101.8    298   1.6%  1
top_returns        176    29.3     81   8.0%  1
top_reset_sync      20     2.2      4  60.0%  2
=============== ====== ======== ====== ====== =========

Notes
=====

The RTL was still landing during these runs. The bank's first run gave
72,174 cells and the next, on a revision of ``bank_admit``, 72,086, which
the outlines use. ``ing_ecrc`` reaches 74% SLVT,
since ABC maps its XOR trees for speed, and the level still lands at 31%.
