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

The RTL now gives each bank its own registered copy of the stream from
the ingress and a narrow limit port (design review R27 to R32), which
took the top's trial global route from 105,850 overflows at best to 45
(top run 10). Every level passes its function checks on this RTL
(lock, design, bench, coverage and mutants). No level is signed off on
it yet. The ingress, 24 sites wider than R27 proposed to hold the copies
at 49.4%, reached detailed routing (ingress run 15), where global route
left about 5,300 vertical overflows beside the tag memories and the
detailed router brought them to 4 violations. The bank reached global
route (bank run 12) with 12,407 horizontal overflows over `u_lists`,
north of its memory row. The top (top run 11) was taken through its
clock tree and global route (49 overflows) on views written after each
partition's tree. The ingress's SIGNOFF PASS of run 12 was on the RTL
before the copies. The final revision (relaxed ordering and ID-based
ordering in the bank's picker) has not been started.

The RTL is not ready to freeze, because neither partition routes cleanly
in its outline at 50% utilization yet. The outlines measured so far are
421.776 x 281.184 um (3:2) for the die, 372.708 x 64.80 um for each bank
at 50.3% and 25.758 x 270.00 um for the ingress at 49.4%, with channels
of 6.930 (west), 11.772 (east) and 10.752 um (south).

The targets and the measured results are listed below. A figure names the
run and commit that gave it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| 256-byte posted writes | at most 9.0 cycles a TLP | 9 | bench, workload run, 9301262 |
| Header-only TLPs | at most 1.0 cycle a TLP | 1 | bench, header_only run, 9301262 |
| Header latency without contention | at most 20 cycles | 19 | bench, latency run, 9301262 |
| Bench, twelve runs | all pass | 12 of 12 pass at every level | `signoff run --only bench`, 9301262 |
| Mutants, top level | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | `signoff run --only mutants`, 9301262 |
| Mutants, ingress | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 (one more proved equivalent) | `signoff run --only mutants`, 9301262 |
| Mutants, bank | 85% of 30, 70% of 20 | 29 of 30, 17 of 20 | `signoff run --only mutants`, 9301262 |
| Coverage, lines and branches | 90% | top 100% and 99.6%, bank 100% and 100%, ingress 100% and 98.9% | `signoff run --only coverage`, 9301262 |
| Model checks of the bank | pass, each planted fault caught | pass; 7 faults caught | `make model`, 86a9101 |
| Setup at SS, ingress | 0 or better | +4.4 ps after the tree and hold repair, placement parasitics | ingress run 14 (routed figure not reached) |
| Hold at FF, ingress | 0 or better | +9.6 ps after hold repair, placement parasitics | ingress run 14 |
| Setup at SS, bank | 0 or better | -40.9 ps after the tree and SS repair, placement parasitics | bank run 12 |
| Hold at FF, bank | 0 or better | +9.9 ps after hold repair, placement parasitics | bank run 12 |
| Partition utilization | 50% | bank 50.3%, ingress 49.4% | bank run 12, ingress run 14 |
| Die | 3:2 | 421.776 x 281.184 um | top run 11 |
| Channels | at most 12 um | 6.930, 11.772 and 10.752 um (widest 11.772 um) | top run 11, `make targets-channels` on the placed top |
| M7 tracks kept free | at least a third | 2,206 of 6,590 tracks (33.5%) in 19 bands, placed top | top run 11, `make targets-bands` |
| SLVT share | at most 35% of cells | bank 19.7%, ingress 25.3%, top 28.3% at synthesis | `scripts/count_cells.py`, bcd48a3 |
| Cells | about 113,000 | 245,526 at synthesis (bank 55,513, ingress 12,857, top 10,617) | synthesis, bcd48a3 |
| Routing | no overflow, no DRC | ingress 5,299 global overflows, 4 detailed-route violations after 48 rounds; bank 12,407 global overflows; top 49 | ingress run 15, bank run 12, top run 11 |
| Static IR drop | 2% a partition, 1% top | ingress 0.74% (5.2 mV) on the RTL before the copies; not run since | ingress run 12 |
| Sign-off | SIGNOFF PASS | not run on the current RTL at any level; the ingress passed on the RTL before the copies (run 12, f253e5d) | |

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
