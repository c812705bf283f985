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

<img src="runs/rxcm_top_placed.png" width="480" alt="Placed top level">

The picture is the placed top level of top run 10 in `runs/runs.rst`, on
placement-stage views of bank run 12 and ingress run 14: the ingress
column on the west, the four bank stripes with the gaps between them, the
top's cells in the west, east and south channels, and the M7 bands kept
free for the chip in green. `runs/rxcm_bank_placed.png` and
`runs/rxcm_ingress_placed.png` are the placed partitions of the same runs.

## Status

Each bank takes its own registered copy of the stream from the ingress and
a narrow limit port (design review R27 to R32), which took the top's trial
global route from 105,850 overflows at best to 45 (top run 10). Every
level passes its function checks on the current RTL (lock, design, bench,
coverage and mutants), and the four-state reset check passes on the
synthesized netlists since the pending counter registers of `ing_tag` are
reset (commit 47a4587).

The ingress routes in its outline on the current RTL (ingress runs 16 and
17): global route leaves 5,863 vertical overflows beside the tag memories,
and the detailed router clears them to 0 violations. Its ECO stage now
meets setup at SS with threshold-voltage swaps, but the reroute of its 10
FF hold buffers had not converged (1,558 violations after 9 rounds), so the
ingress has no GDS or sign-off run on the current RTL yet. Its SIGNOFF
PASS of run 12 was on the RTL before the copies.

The bank has not been routed yet. Placement trials (bank run 13)
traced its overflow to the wiring of `u_lists`, mostly east to west in the
strip above the memory row, which no placement removed. A density of 0.54
cut the trial overflow from 9,414 to 5,685. Each list entry now checks
whether it is its queue's tail, which removes the widest read trees of
`u_lists` with no change of function (commit 17e1a02). Bank run 13 was
stopped in its setup repair after the tree, and the bank on the new RTL
(bank run 14) placed with 882 overflows in a trial global route, against
5,685 on the previous RTL at the same density, and went on to its clock
tree. The top (top run 11) was taken through its
clock tree and global route on views written after each partition's tree
and waits for routed partitions. The final revision (relaxed ordering and
ID-based ordering in the bank's picker) has not been started.

The RTL is not ready to freeze, because the bank does not route in its
outline at 50% utilization yet. The outlines measured so far are
421.776 x 281.184 um (3:2) for the die, 372.708 x 64.80 um for each bank
at 49.5% (bank run 14) and 25.758 x 270.00 um for the ingress at 49.2%
(ingress run 17), with channels of 6.930 (west), 11.772 (east) and
10.752 um (south).

The targets and the measured results are listed below. A figure names the
run and commit that gave it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| 256-byte posted writes | at most 9.0 cycles a TLP | 9 | bench, workload run, 17e1a02 |
| Header-only TLPs | at most 1.0 cycle a TLP | 1 | bench, header_only run, 17e1a02 |
| Header latency without contention | at most 20 cycles | 19 | bench, latency run, 17e1a02 |
| Bench, twelve runs | all pass | 12 of 12 pass at every level | `signoff run --only bench`, bank and top 17e1a02, ingress 47a4587 |
| Mutants, top level | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | `signoff run --only mutants`, 17e1a02 |
| Mutants, ingress | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 (two more proved equivalent) | `signoff run --only mutants`, 47a4587 |
| Mutants, bank | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | `signoff run --only mutants`, 17e1a02 |
| Coverage, lines and branches | 90% | top 100% and 99.6%, bank 100% and 100% (17e1a02), ingress 100% and 98.9% (47a4587) | `signoff run --only coverage` |
| Model checks of the bank | pass, each planted fault caught | pass; 7 faults caught | `make model`, 86a9101 |
| Setup at SS, ingress | 0 or better | -25.6 ps on the routed block's extraction before the ECO, +0.2 ps on the ECO's estimate after it | ingress runs 16 and 17 (sign-off figure not reached) |
| Hold at FF, ingress | 0 or better | +9.6 ps after hold repair, placement parasitics | ingress run 17 |
| Setup at SS, bank | 0 or better | -40.9 ps after the tree and SS repair, placement parasitics; -155.4 ps after the tree at density 0.54 | bank runs 12 and 13 |
| Hold at FF, bank | 0 or better | +6.7 ps after hold repair, placement parasitics | bank run 13 |
| Partition utilization | 50% | bank 49.5%, ingress 49.2% | bank run 14, ingress run 17 |
| Die | 3:2 | 421.776 x 281.184 um | top run 11 |
| Channels | at most 12 um | 6.930, 11.772 and 10.752 um (widest 11.772 um) | top run 11, `make targets-channels` on the placed top |
| M7 tracks kept free | at least a third | 2,206 of 6,590 tracks (33.5%) in 19 bands, placed top | top run 11, `make targets-bands` |
| SLVT share | at most 35% of cells | bank 18.7%, ingress 26.6%, top 28.3% at synthesis | `scripts/count_cells.py`, 17e1a02 |
| Cells | about 113,000 | 241,275 at synthesis (bank 54,448, ingress 12,866, top 10,617) | synthesis, 17e1a02 |
| Routing | no overflow, no DRC | ingress 5,863 global overflows, 0 detailed-route violations; bank 12,407 global overflows (5,685 in a trial route at density 0.54); top 49 | ingress runs 16 and 17, bank runs 12 and 13, top run 11 |
| Static IR drop | 2% a partition, 1% top | ingress 0.74% (5.2 mV) on the RTL before the copies; not run since | ingress run 12 |
| Sign-off | SIGNOFF PASS | not run on the current RTL at any level; the ingress passed on the RTL before the copies (run 12, f253e5d) | |
| Four-state reset | no control output unknown after each reset | pass, 3 of 3 resets, on the synthesized netlists | `make check-reset`, 47a4587 |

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
