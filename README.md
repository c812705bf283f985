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
and south, in an outline two redraws old. `runs/rxcm_ingress_routed.png`
and `runs/rxcm_ingress_placed.png` are the routed and placed ingress of
run 38 in the present outline; `runs/rxcm_bank_routed.png` and
`runs/rxcm_bank_placed.png` are bank run 34 (RTL of commit eb2f12a) in
the bank's previous outline, and `runs/rxcm_top_placed.png` shows the
placed top of run 20 with the M7 bands kept free for the chip.

## Status

The bank's pick clears the flag of a pick group whose only queues with
TLPs are all picked already, and keeps it only for an update that makes
another queue of the group eligible, which it finds from the pause and
ready bits of the queue that the update addresses (Bank partition,
sections 7.1 and 7.3). Resume updates of an idle or unpaused queue, TLPs
to a paused queue and releases into a paused queue therefore keep no
flag, however long they last. The header_only run holds the stream of
function 3 with 40 and 77 every tenth TLP, beside paused and empty 42
and a resume update of idle 41 in every cycle, to one TLP a cycle: it
reads 1.000 cycles a TLP, and 1.100 on the RTL of commit eb2f12a, where
the run fails. The ordering run checks turns and one header beat a cycle
beside resume updates of an idle queue and TLPs to a paused queue.

A far group whose flag shows no queue that a pick can take still costs a
slot, and no turn, for a cycle after the pick two cycles before spent its
last queue or a pause took it, and while picks are on their way after a
pause took the queue that kept a spent pick from being alone
(`signoff/pending`, bank_pick_residual). Probe streams, run outside the
bench, show what that costs at one message a cycle: functions 3, 64, 130,
64, 3, 3, 200, 201, 3 and 130 in turn leave every 1.054 cycles, and runs
of 1 to 4 messages of functions 3, 40, 44, 77 and 200 in random order
every 1.004 cycles, on the present RTL and with the pick of commit
eb2f12a; the first stream read 1.000 with the pick of commit 664269f,
whose stage 2 took the near group's lowest function where the present
one makes no pick. The
header-only target of one TLP a cycle is therefore missed for such
streams (`signoff/pending`, header_only_streams). A print of stage 2 in
a probe build traced the first stream's lost slots to far groups whose
only queue the pick two cycles before had spent: its spent flag reaches
the group flags a cycle late, and stage 2 makes no pick when the far row
is empty and the search holds another group.

The reads grew the bank's synthesized area from 8,001.8 to 8,728.1 um2,
and the outlines were redrawn from it (`runs/addressed_bits.rst`): the
bank is 399.06 x 69.12 um (core 396.9 x 66.96), the ingress 25.488 x
283.23 um and the die 448.128 x 298.752 um. CI's placement of the bank
reads 50.0% on the present RTL (4 threads, as CI runs it; 51.8% on
commit cf33c0b), and bank run 35's global placement 50.5%, against 50%
within 2 points; ingress run 38's global
placement reads 49.1%.

Bank run 35 and ingress run 38 are the first layouts in the new
outlines. Ingress run 38 is signed off (SIGNOFF PASS, setup +14.1 ps,
hold +8.6 ps): it finishes from an ECO session that sizes up the buffers
of output ports on setup paths under the ECO's margin
(`flow/scripts/eco_ports.tcl`, flow.mk `12_eco`), after its first
sign-off, from the fourth ECO session, failed by 1.28 ps at SS into
`bank_in_sop[0]`. Bank run 35 is being laid out on the present RTL
(commit e001773): its detailed route reached 0 violations, its routed
extraction read -428.1 ps at SS (bank run 34: -336.9 ps), its ECO's
first session took that to -354.4 ps, and at this commit the ECO's
second session is running; it has not been signed off. No top
has been laid out in the new outlines, so the top is not signed off. The
last finished bank layout is bank run 34, on the RTL of commit eb2f12a
(SIGNOFF FAIL on setup), and the last top sign-off is top run 20, on an
earlier RTL (SIGNOFF FAIL), both in the outlines before this redraw.

The bench catches 26 of the 30 mutants of the bank's draw on the present
RTL, and 18 of the 20 in its control logic, with the header-only
streams added in this work (a rotation over groups 0, 2, 4 and 6 catches
a wrong group index in the held alone flags).

The bank misses setup. Bank run 34 read -219.6 ps at sign-off, from
`out_ready` into `u_deliver/out_valid`, where its ECO's threshold-voltage
swaps left no swap; most other misses are the pick's 1,536 ready bits,
behind stage W's head entry, the append's empty-queue test and its
broadcast across the bank (`runs/spent_clears.rst`). Bank run 35 read
-146.0 ps after its placement stage (run 34: -243.8 ps).

ECOs are stages of the flow (`flow/flow.mk`, `flow/scripts/eco.tcl` and
`flow/scripts/eco_ports.tcl`), run by make on every build; no ECO patch
or metal-change script outside the flow was written for any layout.

Two top items stay `tool:` rows in `signoff/pending`. The port buffer
item counts the ingress's pins as logic and fails the same 361 ports on
every try, and `make targets-ports` passes 361 of 361 in its place. The
IR item puts each bank's whole power on one node at the bank's centre,
which read 17.3% on top run 20, while the top's own cells read 0.867% in
the same solution, and `make targets-ir` stands in. They are tried again
on the next top sign-off, which has not run at this commit.

The RTL is not ready to freeze: the bank does not yet meet timing in its
outline, and the header-only target is missed for the streams above. The
die-area goal is not added to the limits until the RTL is frozen. The
second revision (relaxed ordering and ID-based ordering in the bank's
picker) has not been started.

The targets and the measured results are listed below. A figure names the
run and commit that gave it. Rows that the current RTL has not yet
reached keep the earlier runs' figures, as named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| 256-byte posted writes | at most 9.0 cycles a TLP | 9 | bench, workload run, eeb6214 |
| Header-only TLPs | at most 1.0 cycle a TLP | 1.000 in every stream of the bench: one function back to back, rotations over functions 0, 4, 8 and 12, 64 to 76, 3, 20 and 37, and 267, 285 and 412 of one bank (the last also with a resume update of an idle queue in every cycle), function 3 with function 20, a new function, or 40 and 77 beside paused 42 and resume updates of 41, every tenth TLP, single TLPs at one a cycle to 5, to 40 and 44, to 3 and 77 and to a rotation over groups 0, 2, 4 and 6, and drains of a resumed queue; missed by probe streams outside the bench, up to 1.054 (`signoff/pending`, header_only_streams) | bench, header_only run, e001773 and 91bc5b7 |
| Header latency without contention | at most 20 cycles | 19 | bench, latency run, eeb6214 |
| Bench | all pass | top 16 of 16 items, bank 15 of 15 and ingress 15 of 15 (bench of 91bc5b7) | `signoff run --only lock,design,bench,coverage,mutants`; ingress in run 38's sign-off |
| Gate-level simulation | all pass | ingress 24 of 24 items (run 38), bank 24 of 24 (run 34, RTL of eb2f12a); top run 20 passed on an earlier RTL | `signoff run` |
| Mutants, top level | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 (93.3% and 95.0% by the design's own bench alone); the scan port bench runs as an extra bench | `signoff run --only mutants`, e001773, bench of 91bc5b7 |
| Mutants, ingress | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | ingress run 38's sign-off, 91bc5b7 |
| Mutants, bank | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 (24 of 30 with the bench of 0b43343) | `signoff run --only mutants`, e001773, bench of 91bc5b7 |
| Coverage, lines and branches | 90% | top 100% (1,989 lines) and 99.6% (702 of 705 branches), bank 100% and 100% (979 and 338), ingress 100% and 98.9% (579 and 179 of 181), bench of 91bc5b7 | `signoff run --only coverage` |
| Setup at SS | 0 or better | ingress +14.1 ps (run 38); bank -219.6 ps (run 34, RTL of eb2f12a; -107.7 ps at TT), and -428.1 ps on bank run 35's routed extraction before its ECO; top -16.7 ps (run 20, earlier RTL); flat -296.4 ps on bank run 23, ingress run 34 and top run 20 (earlier RTL) | `signoff run`; `make targets-flat` |
| Hold at SS and FF | 0 or better | ingress +8.6 ps (run 38); bank -3.3 ps at FF (run 34, one scan input); top -22.5 ps at FF (run 20, earlier RTL); flat -26.5 ps at SS and -43.4 ps at FF on bank run 23, ingress run 34 and top run 20 (earlier RTL) | `signoff run`; `make targets-flat` |
| Partition utilization | 50% | bank 50.5% at bank run 35's global placement and 50.0% at CI's placement (4 threads) on the present RTL, in the outline redrawn from the reads' area (CI's placement read 51.8% on commit cf33c0b); ingress 49.1% (run 38) | `scripts/check_floorplan.tcl` on the global placement |
| Die | 3:2 | 448.128 x 298.752 um as drawn (flow/rxcm_top/settings.tcl and the partition outlines); no top floorplan in it yet; 431.982 x 287.988 um in top run 21's floorplan, the previous outline | settings; top run 21 |
| Channels | at most 12 um | 7.200, 11.772 and 10.752 um as drawn, bank gaps 2.304 um; 6.930, 11.772 and 10.752 um in top run 21's floorplan | settings; top run 20, `make targets-channels` |
| M7 tracks kept free | at least a third | 2,206 of 6,590 tracks (33.5%) in 19 bands, routed top and its abstract | top run 20, `make targets-bands` |
| SLVT share | at most 35% of cells | bank 17.7%, ingress 19.8%, top 25.7%, design 18.2% (earlier RTL); at synthesis bank 22.0% (run 27) | bank run 23, ingress run 34, top run 20, `make targets-slvt` |
| Skew across levels | at most 44.4 ps at partition ports | into the banks 81.5 to 96.6 ps at SS and 76.2 to 94.0 ps at FF, from `u_fanout`'s pause registers to the banks' pause bits; into the ingress 41.4 ps at SS and 41.1 ps at FF (pass) | `make targets-clocks`, bank run 23, ingress run 34, top run 20 |
| Cells | about 113,000 | at synthesis bank 67,967 (run 35, present RTL), ingress 13,920 (run 38) and top 10,618 (run 18), 296,406 with four banks; 316,866 in the final netlists of bank run 23, ingress run 34 and top run 20 | `scripts/count_cells.py` |
| Routing | no overflow, no DRC | ingress 136 global-route overflows cleared by the detailed route to 0 violations, and 0 after each ECO session (run 38); bank 182 global-route overflows cleared by the detailed route to 0 violations (run 35, ECO running), and 157 cleared to 0 violations and 0 after the ECO on run 34; top 3 global-route overflows (run 21), and 0 and 0 after each ECO session on run 20 | runs above |
| Static IR drop | 2% a partition, 1% top, 3% summed | ingress 0.74% (run 38); bank 1.12% on VDD and 1.20% on VSS (run 34); top 0.867% on VDD and 0.858% on VSS (run 20, top_ir.tcl; sign-off's item a `tool:` row); summed 2.250% on VDD and 2.058% on VSS on runs 23, 34 and 20 (pass) | `signoff run`, `make targets-ir` |
| Power on the workload | | ingress 48.04 mW (run 38); bank 161.9 mW (run 34); design 702.5 mW (top run 20); estimates, since the memories' power is only what their Liberty states | `signoff run` |
| Scan shift | every chain of every level | ingress 4 chains on the final netlist of ingress run 38, bank 4 on bank run 34's; top 8 chains on top run 20 with bank run 23 and ingress run 34 | `make check-scan-rxcm_bank`, `check-scan-rxcm_ingress`, `check-scan-rxcm_top` |
| Four-state reset | no control output unknown after each reset | pass, 3 of 3 resets, on the synthesized netlists of bank run 34, ingress run 37 and top run 22; not run on the present RTL, whose top has not been synthesized | `make check-reset` |
| Sign-off | SIGNOFF PASS | ingress PASS (run 38); bank FAIL (run 34, RTL of eb2f12a, 24 passed), run 35 being laid out; top FAIL (run 20, earlier RTL), no top in the present outlines | `signoff run`, runs above |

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
placement at 49.7%. In the outline redrawn again at commit 0b43343,
CI's bank placement reads 50.0% on the present RTL (4 threads; 51.8% on
commit cf33c0b and 52.8% on b907613, which failed it), and the function
checks of the bank, the ingress and the top pass on the present RTL and
bench. `make ci CI_CORES=2` passed in a clean clone of commit 5babfd8
with an empty HOME in 48.8 minutes, beside a bank's detailed route on 8
threads (`runs/addressed_bits.rst`); at CI's own 4 threads it was not
timed on this RTL. Side by side they passed `.ci/run` in 26.5 minutes from a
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
