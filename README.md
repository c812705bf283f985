# bream-rxcm

bream-rxcm is the receive credit and queue manager of a PCIe Gen5 x8
endpoint, hardened in ASAP7 at 1.125 GHz. It takes the link layer's 256-bit
TLP stream, checks ECRC and format, maps each TLP to one of 2,048
functions, stores it in the bank that owns the function, returns link
credit, and delivers TLPs round-robin over functions under the PCIe
ordering rules on a 256-bit valid/ready application port. Completion space
is reserved on a reservation port and limits are programmed through a
request/acknowledge register port on a 100 MHz clock. The design is an
ingress partition, four identical bank partitions and a top, with 64
two-port 128x64 memories.

<img src="runs/rxcm_top_routed.png" width="480" alt="Routed top level">

The picture is the routed top level of top run 20 in `runs/runs.rst`
(its GDS, drawn by `flow/scripts/render_gds.py`), with the GDS of bank
run 23 and ingress run 34: the ingress column on the west, the four
bank stripes with their memory rows, and the top's channels west, east
and south, in the outline before the redraw. `runs/rxcm_bank_routed.png`
(bank run 34, present RTL) and `runs/rxcm_ingress_routed.png` (ingress
run 37) are the routed partitions in the present outlines,
`runs/rxcm_bank_placed.png` is the placed bank of run 34 and
`runs/rxcm_ingress_placed.png` the placed ingress of run 37, and
`runs/rxcm_top_placed.png` shows the placed top of run 20 with the M7
bands kept free for the chip.

## Status

The bank's pick clears the flag of a pick group whose only queues with
TLPs are all picked already unless an update may have made another of its
queues eligible, and a far group whose flag shows no queue that a pick
can take costs no function its turn (Bank partition, sections 7.1 and
7.3). TLPs to a paused queue and resume updates of an idle queue beside
single TLPs of a function of the same group therefore cost no other
function its turn and the bank no slot: the ordering run checks both
cases for turns and for one header beat a cycle, and both fail on the RTL
of commit 664269f. Where a resume in a group that holds a paused queue, a
release of waiting entries or the first TLP to an empty queue of such a
group keeps the flag, it costs at most one slot and no turn (the ordering run
counts one beside a paused function holding TLPs; `signoff/pending`,
bank_pick_residual). The pick passes over queues whose TLPs are all
picked already, the ingress checks the ECRC of the PCI Express Base
Specification, section 2.7.1, and the pick is one rotation over the
bank's 512 functions (`runs/rtl_repair.rst`, `runs/pick_spent.rst`,
`runs/spent_clears.rst`).

The present RTL differs from that of commit 0f4aba1 only in the bank's
pick (also its initialization pass, registered at the pick for timing).
Ingress run 37, on the present ingress RTL, is signed off (SIGNOFF PASS).
Bank run 34, on the present RTL, was routed to 0 violations and finished
from its ECO, and its sign-off fails on setup (-219.6 ps at SS) and on
clock-pin slew at TT. The top is being laid out on the final views of
bank run 34 and ingress run 37 as top run 22, whose detailed route left
1 violation (a short on M6) and whose ECO was running at this commit; the
last top sign-off is run 20, on an earlier RTL. CI's placement of the bank on the present RTL reads 51.3%
(`runs/spent_clears.rst`).

The outlines were redrawn from the measured area of the RTL of commit
0f4aba1 (`runs/outline_redraw.rst`): CI's placement of the bank read
53.4% utilization in the old outline, against 50% within 2 points, so
the bank is now 382.914 x 66.42 um (core 380.754 x 64.26), the ingress
25.758 x 276.75 um and the die 431.982 x 287.988 um. CI's bank placement
then read 49.7%, and reads 51.3% on the present RTL.

| Level | Last finished run | Sign-off |
|---|---|---|
| rxcm_ingress | run 37 (its RTL unchanged since; run 36 rebuilt with the present ECO script) | SIGNOFF PASS, 27 passed, setup +19.8 ps, hold +8.5 ps |
| rxcm_bank | run 34, routed to 0 violations, finished from the ECO | SIGNOFF FAIL, 24 passed; failed electrical and record only on their pending rows, which nothing failed under and which were removed, after which `signoff run --only electrical,record,slack,clocks` passed both; open slack and clocks: setup -219.6 ps, hold -3.3 ps |
| rxcm_top | run 21, on the final views of bank run 31 and ingress run 36 | routed to 0 violations, its ECO stopped in its first session, not to be finished; top run 22 on bank run 34 and ingress run 37 is being laid out (detailed route: 1 violation, ECO running); the last sign-off is run 20 (earlier RTL, bank run 23, ingress run 34): SIGNOFF FAIL, 21 passed |

The bank misses setup. Bank run 34 read -243.8 ps after placement,
-275.5 ps after its tree and hold stages, -422.1 ps at global route and
-336.9 ps on its routed extraction. Its ECO's threshold-voltage swaps
took that to -219.4 ps, where the worst path, from `out_ready` into
`u_deliver/out_valid`, has no swap left; most other misses are the pick's
1,536 ready bits, behind stage W's head entry, the append's empty-queue
test and its broadcast across the bank (`runs/spent_clears.rst`). The
ECO's first session's reroute ended at 4,381 violations after a pin
without access point, and its second session's reroute cleared them.
The ingress's ECO has a fourth session at SS with no slew margin
(flow.mk, `11_eco`), after the third session's slew buffers, timed
without parasitics, left -33.4 ps at ingress run 36's sign-off.

No ECO patch or metal-change script outside the flow was written for
any earlier layout: every ECO is a stage of the flow (`flow/flow.mk`,
`flow/scripts/eco.tcl`), run by make on every build.

Two top items stay `tool:` rows in `signoff/pending`. The port buffer
item counts the ingress's pins as logic and fails the same 361 ports on
every try, and `make targets-ports` passes 361 of 361 in its place. The
IR item puts each bank's whole power on one node at the bank's centre,
which read 17.3% on top run 20, while the top's own cells read 0.867% in
the same solution, and `make targets-ir` stands in. They are tried again on the next top sign-off, which has not run at this commit.

The RTL is not ready to freeze: the bank does not yet meet timing in its
outline. The die-area goal is not added to the limits until the RTL is
frozen. The second revision (relaxed ordering and ID-based ordering in
the bank's picker) has not been started.

The targets and the measured results are listed below. A figure names the
run and commit that gave it. Rows that the current RTL has not yet
reached keep the earlier runs' figures, as named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| 256-byte posted writes | at most 9.0 cycles a TLP | 9 | bench, workload run, eeb6214 |
| Header-only TLPs | at most 1.0 cycle a TLP | 1.000, for one function back to back, for rotations over functions 0, 4, 8 and 12, 64 to 76, 3, 20 and 37, and 267, 285 and 412 of one bank, the last also with a resume update of an idle queue in every cycle, and for function 3 back to back with function 20, or a new function of the bank, every tenth TLP | bench, header_only run, this commit |
| Header latency without contention | at most 20 cycles | 19 | bench, latency run, eeb6214 |
| Bench | all pass | top 16 of 16 items, bank 15 of 15 and ingress 15 of 15 (commit 2f7065c) | `signoff run --only lock,design,bench,coverage,mutants` |
| Gate-level simulation | all pass | ingress 24 of 24 items (run 37), bank 24 of 24 (run 34); top run 20 passed on the earlier RTL | `signoff run` |
| Mutants, top level | 85% of 30, 70% of 20 | 28 of 30, 19 of 20, the same by the design's own bench alone; the scan port bench runs as an extra bench | `signoff run --only mutants`, 2f7065c |
| Mutants, ingress | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | `signoff run --only mutants`, 2f7065c |
| Mutants, bank | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | `signoff run --only mutants`, 2f7065c |
| Coverage, lines and branches | 90% | top 100% (1,952 lines) and 99.6% (698 of 701 branches), bank 100% and 100% (942 and 334), ingress 100% and 98.9% (579 and 179 of 181) | `signoff run --only coverage`, 2f7065c |
| Setup at SS | 0 or better | ingress +19.8 ps (run 37); bank -219.6 ps (run 34; -107.7 ps at TT); top -16.7 ps (run 20, earlier RTL); run 21 met setup at its global route (+3.8 ps, an estimate before routing); flat -296.4 ps on bank run 23, ingress run 34 and top run 20 (earlier RTL) | `signoff run`; `make targets-flat` |
| Hold at SS and FF | 0 or better | ingress +8.5 ps (run 37); bank -3.3 ps at FF (run 34, one scan input); top -22.5 ps at FF (run 20, earlier RTL); flat -26.5 ps at SS and -43.4 ps at FF on bank run 23, ingress run 34 and top run 20 (earlier RTL) | `signoff run`; `make targets-flat` |
| Partition utilization | 50% | bank 51.3% at CI's placement of the present RTL and 51.0% at bank run 34's global placement, in the outline redrawn from the 53.4% that CI's placement read in the old one (bank run 31 read 49.3%); ingress 49.6% (run 37) | `scripts/check_floorplan.tcl` on the global placement |
| Die | 3:2 | 431.982 x 287.988 um | top run 21's floorplan |
| Channels | at most 12 um | 6.930, 11.772 and 10.752 um as drawn (top run 21's floorplan); 10.626 um south measured from the snapped core edge on top run 20 | top run 20, `make targets-channels` |
| M7 tracks kept free | at least a third | 2,206 of 6,590 tracks (33.5%) in 19 bands, routed top and its abstract | top run 20, `make targets-bands` |
| SLVT share | at most 35% of cells | bank 17.7%, ingress 19.8%, top 25.7%, design 18.2% (earlier RTL); at synthesis bank 22.0% (run 27) | bank run 23, ingress run 34, top run 20, `make targets-slvt` |
| Skew across levels | at most 44.4 ps at partition ports | into the banks 81.5 to 96.6 ps at SS and 76.2 to 94.0 ps at FF, from `u_fanout`'s pause registers to the banks' pause bits; into the ingress 41.4 ps at SS and 41.1 ps at FF (pass) | `make targets-clocks`, bank run 23, ingress run 34, top run 20 |
| Cells | about 113,000 | at synthesis bank 59,513 (run 34, present RTL), ingress 13,920 (run 37) and top 10,618 (run 18), 262,590 with four banks; 316,866 in the final netlists of bank run 23, ingress run 34 and top run 20 | `scripts/count_cells.py` |
| Routing | no overflow, no DRC | ingress 6 global-route overflows cleared by the detailed route to 0 violations (run 37); bank 157 global-route overflows cleared by the detailed route to 0 violations, and 0 after the ECO (run 34); top 3 global-route overflows (run 21), and 0 and 0 after each ECO session on run 20 | runs above |
| Static IR drop | 2% a partition, 1% top, 3% summed | ingress 0.74% (run 37); bank 1.12% on VDD and 1.20% on VSS (run 34); top 0.867% on VDD and 0.858% on VSS (run 20, top_ir.tcl; sign-off's item a `tool:` row); summed 2.250% on VDD and 2.058% on VSS on runs 23, 34 and 20 (pass) | `signoff run`, `make targets-ir` |
| Power on the workload | | ingress 47.97 mW (run 37); bank 161.9 mW (run 34); design 702.5 mW (top run 20); estimates, since the memories' power is only what their Liberty states | `signoff run` |
| Scan shift | every chain of every level | bank 4 chains on the final netlist of bank run 34 and ingress 4 on ingress run 37's; top 8 chains on top run 20 with bank run 23 and ingress run 34 | `make check-scan-rxcm_bank`, `check-scan-rxcm_ingress`, `check-scan-rxcm_top` |
| Four-state reset | no control output unknown after each reset | pass, 3 of 3 resets, on the synthesized netlists of bank run 34, ingress run 37 and top run 22 | `make check-reset` |
| Sign-off | SIGNOFF PASS | ingress PASS (run 37); bank FAIL (run 34, 24 passed); top FAIL (run 20, earlier RTL); run 21 not signed off | `signoff run`, runs above |

What is open is listed, with its figure, in `signoff/pending`, and each
run's record in `runs/` says what failed and what was not run.

## Tools

The project needs the installed sign-off command `signoff`, which judges
every level and whose verdict SIGNOFF PASS is the only sign-off. It also
uses OpenROAD, OpenSTA (`sta`) and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout, and rumur (Debian
package) for the model checks, which run outside CI. Only the ASAP7 kit is
used, from its installed location.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs two parts side by side, four jobs of four threads: `signoff run
--only lock,design,bench,coverage,mutants` on every level, and the flow
part, which is the early sign-off checks of every level (on the netlists
of the ingress and the top, and on the bank's placement), the bank's flow
through global placement with its report checks, and the floorplan,
chain and target checks, each of which must also refuse a bad input.
At commit 95691f2, `make ci` failed at the bank's CI placement, whose
utilization read 53.4% in the old outline; the three levels' function
checks passed there on the present RTL. In the redrawn outline `make
ci-flow` (3 threads) passed at commit 66ced50, with the bank's CI
placement at 49.7%; `make ci` as a whole has not run since. Side by side they passed `.ci/run` in 26.5 minutes from a
fresh clone with no HOME at commit 2c4d6ac, on a machine that was also running a
bank's global route on 4 threads (30.2 minutes at commit 3949ee4, the CI
record in `runs/ci_place.rst`), against about 54 minutes one after
another, so CI stays over the 20-minute aim. Other targets:

| Command | Result |
|---|---|
| `make model` | Murphi model checks of the bank |
| `make synth-bank`, `synth-ingress`, `synth-top` | Synthesis of a level |
| `make place-bank` (and the others) | A level through detailed placement |
| `make cts-bank`, `global-route-bank`, `route-bank`, `eco-bank`, `finish-bank`, `gds-bank` (and the others) | A level through each later stage |
| `make views-bank`, `views-ingress` | A partition's abstract and timing models, one corner a session |
| `make views-top` | The top's abstract and timing models for chip integration, one corner a session |
| `make handoff` | Every level to GDS, and GDS, DEF, LEF, Liberty, netlist, SPEF and SDC in `build/handoff` |
| `make signoff` | Every level from a clean build, `signoff run` on each, and `make own-checks` |
| `make own-checks` | Chains, scan shift and four-state reset simulations, and the target scripts with their bad inputs |
| `make check-floorplan-bank` (and the others) | The floorplan and scan check on a placed level |
| `make image-bank`, `image-routed-ingress` (and the others) | The placed or routed picture in `runs/` |

Each stage saves a database and reruns when the content of its inputs
changes. Build output goes to `build/`, which starts empty.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | Testbenches (the design's and the scan port bench), reference model and memory model |
| `model/` | Murphi models of the bank |
| `doc/` | Specification (`plan.rst`, `interface.rst` and the level chapters), design review, verification plan |
| `flow/` | Synthesis settings, Tcl stages and SDC by level and mode |
| `scripts/` | The project's own checks and counts |
| `checks/` | Make targets and testbenches of the project's own checks |
| `signoff/` | Sign-off configurations, locked limits, open items |
| `runs/` | Table of runs, run records and pictures |
| `tests/cases/` | Inputs written for the project's own checks |
