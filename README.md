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

The picture is the placed top level (top run 3 in `runs/runs.rst`): the
ingress column on the west, the four bank stripes, the top's cells in the
west, east and south channels, and the M7 bands kept free for the chip in
green.

## Status

The base revision is at its trial netlist: the RTL, the testbench, the
model checks and the constraints are complete, and every level is placed.
Nothing is signed off yet. Clock trees, routing, GDS and the full
`signoff run` come next, and the final revision (relaxed ordering and
ID-based ordering in the bank's picker) has not been started.

The targets and the measured results are listed below. A figure names the
run and commit that gave it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| 256-byte posted writes | at most 9.0 cycles a TLP | 9.00 | bench, workload run, c6f70b9 |
| Header-only TLPs | at most 1.0 cycle a TLP | 1.000 | bench, header_only run, c6f70b9 |
| Header latency without contention | at most 20 cycles | 20 | bench, latency run, c6f70b9 |
| Bench, twelve runs | all pass | 12 of 12 pass | `signoff run --only bench`, c6f70b9 |
| Mutants, top level | 85% of 30, 70% of 20 | 25 of 30 (83%), 16 of 20 (80%) | `signoff run --only mutants`, c6f70b9 |
| Mutants, ingress | 85% of 30, 70% of 20 | 25 of 30 (83%), control passes | `signoff run --only mutants`, c6f70b9 |
| Mutants, bank | 85% of 30, 70% of 20 | 14 of 30 (47%), 12 of 20 (60%) | `signoff run --only mutants`, c6f70b9 |
| Model checks of the bank | pass, each planted fault caught | pass; 7 faults caught | `make model`, 86a9101 |
| Placed WNS at SS, bank | about -44 ps or better | -27.0 ps | bank run 6, 2d29c56 |
| Placed WNS at SS, ingress | about -44 ps or better | +88.5 ps | ingress run 7, 2d29c56 |
| Placed WNS at SS, top (estimate on placed partition models) | about -44 ps or better | +83.5 ps | top run 3, 2d29c56 |
| Partition utilization | 50% | bank 50.0%, ingress 50.4% | bank run 6, ingress run 7, 2d29c56 |
| Die | 3:2 | 411.48 x 274.32 um | top run 3, 2d29c56 |
| Channels | at most 12 um | 6.43, 6.43 and 10.80 um | top run 3, 2d29c56 |
| M7 tracks kept free | at least a third | 33.3% of the width in 19 bands | top run 3, 2d29c56 |
| SLVT share at synthesis | at most 35% of cells | bank 17.2%, ingress 29.3%, top 28.7% | synthesis, 2d29c56 |
| Cells | about 113,000 | 243,676 (bank 55,527, ingress 11,200, top 10,368) | synthesis, 2d29c56 |
| Static IR drop, routing, DRC, LVS | limits of the sign-off files | not run yet | |

What is open is listed, with its figure, in `signoff/pending`. The main
points are the size of the bank (about 2.6 times the specification's
estimate, because its per-queue and per-entry state is held in flops), the
routing capacity of the top's channels, the top's open power grid, and the
mutant scores (one mutant short of the bar at the top and at the ingress, and
far short in the bank's own draw).

## Tools

The project needs the installed sign-off command `signoff`, which judges
every level and whose verdict SIGNOFF PASS is the only sign-off. It also
uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout, and rumur (Debian
package) for the model checks, which run outside CI. Only the ASAP7 kit is
used, from its installed location.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench` on every level, the early
sign-off checks of every level (on the netlists of the ingress and the top,
and on the bank's placement), the bank's flow through global placement with
its report checks, the floorplan check, which must also refuse a wrong
settings file, and last the mutant check of every level. In a dry run from
a fresh clone with an empty HOME, everything before the mutants passed in
about 30 minutes, and the mutant checks take 5 to 15 minutes a level, so CI
takes about 50 minutes on 8 cores, over the 20-minute aim (the CI record in
`runs/ci_place.rst` has the times). Other targets:

| Command | Result |
|---|---|
| `make model` | Murphi model checks of the bank |
| `make synth-bank`, `synth-ingress`, `synth-top` | Synthesis of a level |
| `make place-bank`, `place-ingress`, `place-top` | A level through detailed placement |
| `make check-floorplan-bank` (and the others) | The floorplan and scan check on a placed level |
| `make image-bank` (and the others) | The placed picture in `runs/` |

Build output goes to `build/`, which starts empty.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | Testbench, reference model and memory model |
| `model/` | Murphi models of the bank |
| `doc/` | Specification (`plan.rst`, `interface.rst` and the level chapters), design review, verification plan |
| `flow/` | Synthesis settings, Tcl stages and SDC by level and mode |
| `scripts/` | The project's own checks and counts |
| `signoff/` | Sign-off configurations, locked limits, open items |
| `runs/` | Table of runs, run records and pictures |
| `tests/cases/` | Inputs written for the project's own checks |
