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
and south. `runs/rxcm_bank_routed.png` (bank run 16) and
`runs/rxcm_ingress_routed.png` (ingress run 24) are the routed
partitions, and `runs/rxcm_top_placed.png` shows the placed top with the
M7 bands kept free for the chip.

## Status

Every level has been taken through the flow to GDS and `signoff run`.
The latest signed-off runs are bank run 23, ingress run 34 and top run 20, with the
records in `runs/bank_signoff.rst`, `runs/ingress_eco.rst` and
`runs/top_signoff.rst`. Bank run 23 and ingress run 34 rebuilt bank run
20 and ingress run 32 on a new machine. The ingress is signed off; the
bank and the top are not.

| Level | `signoff run` verdict | Checks still failing |
|---|---|---|
| rxcm_bank (run 23) | SIGNOFF FAIL, 24 passed | slack (-296.4 ps at SS, -43.4 ps hold at FF), electrical (60 slew pins), clocks (clock-pin slew 60.4 ps at TT on 3 pins) |
| rxcm_ingress (run 34) | SIGNOFF PASS, 27 passed | none |
| rxcm_top (run 20) | SIGNOFF FAIL, 21 passed | slack (-16.7 ps SS, -22.5 ps hold FF), electrical (port buffers, a `tool:` row), ir (a `tool:` row: 17.3% at each bank's centre node, the top's own cells 0.867%), clocks (11 clock pins at 65.7 ps at TT), macros and lvs (the top was routed against the bank's tree-stage abstract, and one net runs inside a bank's edge), drc (two bends of M5 and M6, as run 17), levels |

Top run 20 is the first top with the reroute of changed pins only in its
ECO and with one M7 pair over the west channel: every ECO session's
route ended at 0 violations (runs 18 and 19 kept 138), the M7 bands keep
33.5% of the tracks free, and the top's own cells drop at most 0.867%
in sign-off's IR solution (run 18: 1.067%). It started before the bank
was routed, on the bank's tree-stage views, and that cost it: its tree
balanced the ingress to a model 9 ps earlier than the routed ingress,
so the link-layer inputs miss hold by up to 22.5 ps at FF, and its
router used a 1.057 um strip along the banks' edges that the early
abstract left open, where one net shorts against the bank. Early
abstracts now obstruct the whole outline, and the next top reads the
final views from its floorplan on.

The bank's setup is missed over many paths that cross its 370 um wide
outline. Bank run 23's sign-off read -296.4 ps at SS on the head search
of `u_deliver`, whose nets carry the 60 pins over the slew limit, and
the pause input into the 1,536 pause bits of `u_pick` missed at every
corner. The pause update now has an input register in the bank, and
picks stop from cycle t + 5 (Interface specification, section 6.2).
Bank run 25, the first with it, read -101.0 ps after its tree (run 23:
-162.3 ps) and -236.9 ps at its global route (run 23: -267.7 ps), with
no pause bit among the worst paths, but its global route kept 1,991
overflows (run 23: 202), so it was stopped before detailed routing. An
ECO trial on run 23 showed why the bank's ECO does not converge: even
with only 172 nets to reroute, the router reroutes the whole bank
(39,829, 3,683 and 43,354 violations in its first rounds), so slew and
setup repair on extracted parasitics cannot yet reach a routed bank.

Two top items stay `tool:` rows in `signoff/pending`. The port buffer
item counts the ingress's pins as logic; tried again on top run 20 it
still fails the same 361 ports, and `make targets-ports` passes 361 of
361 in its place. The IR item puts each bank's whole power on one node
at the bank's centre, which read 17.3% on top run 20 (and on runs 15
and 17, but not 18); the top's own cells read 0.867% in the same
solution, and `make targets-ir` (which splits the partitions' pin
shapes) stands in.

The RTL is not ready to freeze: the bank does not yet meet timing in its
outline. The outlines measured are 421.776 x 281.184 um (3:2) for the
die, 372.708 x 64.80 um for each bank at 51.9% utilization (bank run
20) and 25.758 x 270.00 um for the ingress at 49.7% (ingress run 32),
with channels of 6.930 (west), 11.772 (east) and 10.626 um (south). The
die-area goal is not added to the limits until the RTL is frozen. The
second revision (relaxed ordering and ID-based ordering in the bank's
picker) has not been started.

The targets and the measured results are listed below. A figure names the
run and commit that gave it; rows not yet measured on the runs above
keep the earlier runs' figures, as named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| 256-byte posted writes | at most 9.0 cycles a TLP | 9 | bench, workload run, dc19838 |
| Header-only TLPs | at most 1.0 cycle a TLP | 1 | bench, header_only run, dc19838 |
| Header latency without contention | at most 20 cycles | 19 | bench, latency run, dc19838 |
| Bench | all pass | bank 15 of 15, ingress 15 of 15, top 16 of 16 items | `signoff run --only bench`, dcc9f06 |
| Gate-level simulation | all pass | pass at every level (bank run 23, ingress run 34; top 24 of 24 items on top run 20) | `signoff run` |
| Mutants, top level | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | `signoff run --only mutants`, dcc9f06; 2 of 2 items pass on top run 20 |
| Mutants, ingress | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | `signoff run`, ingress run 24 |
| Mutants, bank | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | `signoff run --only mutants`, dcc9f06 |
| Coverage, lines and branches | 90% | top 100% and 99.6%, bank 100% and 100%, ingress 100% and 98.9% | `signoff run --only coverage`, dcc9f06 |
| Model checks of the bank | pass, each planted fault caught | pass; 7 faults caught | `make model`, 86a9101 |
| Setup at SS | 0 or better | bank -296.4 ps (run 23), ingress +17.6 ps (run 34, as run 32), top -16.7 ps (run 20); flat -296.4 ps (shift +5,246.9 ps) on bank run 23, ingress run 34 and top run 20 | `signoff run`; `make targets-flat` |
| Hold at SS and FF | 0 or better | bank -43.4 ps at FF (run 23), ingress +0.8 ps (run 34, as run 32), top -22.5 ps at FF (run 20); flat -26.5 ps at SS and -43.4 ps at FF (shift +3.2 ps at SS, -0.2 ps at FF on 4 endpoints) on bank run 23, ingress run 34 and top run 20 | `signoff run`; `make targets-flat` |
| Partition utilization | 50% | bank 51.9% (run 20), ingress 49.7% (run 32) | `make targets-utilization` |
| Die | 3:2 | 421.776 x 281.184 um | top run 20 |
| Channels | at most 12 um | 6.930, 11.772 and 10.626 um (widest 11.772 um) | top run 20, `make targets-channels` |
| M7 tracks kept free | at least a third | 2,206 of 6,590 tracks (33.5%) in 19 bands, routed top and its abstract | top run 20, `make targets-bands` |
| SLVT share | at most 35% of cells | bank 17.7%, ingress 19.8%, top 25.7%, design 18.2% | bank run 23, ingress run 34, top run 20, `make targets-slvt` |
| Skew across levels | at most 44.4 ps at partition ports | into the banks 81.5 to 96.6 ps at SS (17 to 31 of 325 paths over) and 76.2 to 94.0 ps at FF, from `u_fanout`'s pause registers to the banks' pause bits (run 18: 46.3 to 64.7 ps); into the ingress 41.4 ps at SS and 41.1 ps at FF (pass) | `make targets-clocks`, bank run 23, ingress run 34, top run 20 |
| Cells | about 113,000 | 316,866 in the final netlists of bank run 23, ingress run 34 and top run 20 (bank 71,451 four times, ingress 17,997, top 13,065); at synthesis bank 57,244 (run 25), ingress 12,814 (run 32) and top 10,618 (run 18) | `make targets-slvt`, `scripts/count_cells.py` |
| Routing | no overflow, no DRC | bank 202 global overflows and 0 violations (run 23; run 25 kept 1,991 overflows and was not routed); ingress 52 and 0 (run 32); top 0 overflows and 0 violations after each ECO session (run 20) | runs above |
| Static IR drop | 2% a partition, 1% top, 3% summed | bank 1.383% on VDD (run 23), ingress 0.741% (run 34), top 0.867% on VDD and 0.858% on VSS (run 20, top_ir.tcl; sign-off's item a `tool:` row); summed 2.250% on VDD and 2.058% on VSS (pass) | `signoff run`, `make targets-ir` |
| Power on the workload | | bank 161.95 mW (run 23), ingress 47.7 mW (run 34, as run 32), design 702.5 mW (top run 20) | `signoff run` |
| Scan shift | every chain of every level | bank 4 and ingress 4 chains on bank run 20 and ingress run 32; top 8 chains on top run 20 with bank run 23 and ingress run 34 | `make check-scan`, final netlists |
| Four-state reset | no control output unknown after each reset | pass, 3 of 3 resets, on the synthesized netlists | `make check-reset`, dc19838 |
| Sign-off | SIGNOFF PASS | ingress PASS (run 34, a rebuild of run 32); bank FAIL (run 23: clocks failed, slack and electrical open); top FAIL (run 20: macros, lvs, clocks and electrical failed; ir, drc, slack and levels open) | `signoff run`, runs above |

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
Side by side they passed in 30.2 minutes from a fresh clone (commit
3949ee4, the CI record in `runs/ci_place.rst`), against about 54 minutes
one after another, so CI stays over the 20-minute aim. Other targets:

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
| `tb/` | Testbench, reference model and memory model |
| `model/` | Murphi models of the bank |
| `doc/` | Specification (`plan.rst`, `interface.rst` and the level chapters), design review, verification plan |
| `flow/` | Synthesis settings, Tcl stages and SDC by level and mode |
| `scripts/` | The project's own checks and counts |
| `checks/` | Make targets and testbenches of the project's own checks |
| `signoff/` | Sign-off configurations, locked limits, open items |
| `runs/` | Table of runs, run records and pictures |
| `tests/cases/` | Inputs written for the project's own checks |
