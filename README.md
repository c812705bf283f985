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

The picture is the placed top level of top run 5 in `runs/runs.rst`, a
trial on partition views written before the bank was routed: the ingress
column on the west, the four bank stripes with the gaps between them, the
top's cells in the west, east and south channels, and the M7 bands kept
free for the chip in green. `runs/rxcm_ingress_routed.png` is the routed
ingress of run 12.

## Status

The ingress is signed off on the base RTL: `signoff run` gave SIGNOFF
PASS on ingress run 12 (flow and RTL of commit f253e5d), and the
project's own checks that can run on one level pass on it. The bank has
been taken through scan, its clock tree with a balance of the gated
branches, hold repair a corner at a time and global route (bank run 10),
where 15,927 overflows remain after 30 rounds and the stage stopped at
its reports (EST-0005, now handled). Its detailed routing, ECO, GDS and
`signoff run` have not been reached. The top has run only as
trials on placement-stage views of the partitions: its own clock
structure (top run 9) and three bank pin plans (top runs 6 to 8). It does
not route, and the final revision (relaxed ordering and ID-based
ordering in the bank's picker) has not been started.

The RTL is not ready to freeze. The top's channels cannot carry the
stream and the limits that every bank receives (design review R26). The
change proposed for it, one registered copy of the stream from the
ingress for each bank and a narrow limit port into each bank, was
reviewed (R27 to R32) and changes the ports of the ingress, the bank and
the top. The die outline and partition shapes measured so far are
421.776 x 281.184 um (3:2) for the die, 372.708 x 64.80 um for each bank
at 50.0% and 21.60 x 270.00 um for the ingress at 50.3%; R27 widens the
ingress.

The targets and the measured results are listed below. A figure names the
run and commit that gave it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| 256-byte posted writes | at most 9.0 cycles a TLP | 9.00 | bench, workload run, c6f70b9 |
| Header-only TLPs | at most 1.0 cycle a TLP | 1.000 | bench, header_only run, c6f70b9 |
| Header latency without contention | at most 20 cycles | 20 | bench, latency run, c6f70b9 |
| Bench, twelve runs | all pass | 12 of 12 pass | `signoff run`, ingress run 12 |
| Mutants, top level | 85% of 30, 70% of 20 | 26 of 30, 16 of 20 | `signoff run --only mutants`, 82ca196 |
| Mutants, ingress | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | `signoff run --only mutants`, 82ca196 |
| Mutants, bank | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 | `signoff run --only mutants`, 82ca196 |
| Coverage, lines and branches | 90% | top 99.9% and 99.2%, bank 100% and 99.7%, ingress 100% and 98.8% | `signoff run --only coverage`, 82ca196 |
| Model checks of the bank | pass, each planted fault caught | pass; 7 faults caught | `make model`, 86a9101 |
| Setup at SS, ingress | 0 or better | +102.6 ps (routed, extracted) | ingress run 12, `signoff run` |
| Hold at FF, ingress | 0 or better | +9.8 ps in both modes | ingress run 12, `signoff run` |
| Clock skew and port skew, ingress | sign-off's limits | 25.8 ps, 14.4 ps at SS | ingress run 12, `signoff run` |
| Setup at SS, bank | 0 or better | -129.1 ps after the clock tree, before repair | bank run 10 |
| Partition utilization | 50% | bank 50.0%, ingress 50.3% | bank run 10, ingress run 12 |
| Die | 3:2 | 421.776 x 281.184 um | top run 4 |
| Channels | at most 12 um | 11.09, 11.77 and 10.75 um | top run 4 |
| M7 tracks kept free | at least a third | 2,206 of 6,590 tracks (33.5%) in 19 bands, no M7 wire of the top in them before routing | top run 5, `make targets-bands` |
| SLVT share | at most 35% of cells | ingress 22.2% (routed); bank 11.9%, top 23.0% (placed) | `make targets-slvt` |
| Cells | about 113,000 | 243,676 at synthesis (bank 55,527, ingress 11,200, top 10,368) | synthesis, 2d29c56 |
| Static IR drop, ingress | 2% share | 0.74% (5.2 mV) | ingress run 12, `signoff run` |
| Sign-off, ingress | SIGNOFF PASS | SIGNOFF PASS, 27 checks | ingress run 12, f253e5d, `signoff run --record` |
| Sign-off, bank and top | SIGNOFF PASS | not run: no routed database yet | bank run 10 stopped after global route |
| Bank routing | no overflow | 15,927 after 30 rounds of global route | bank run 10 |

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
Run one after another, the same steps took about 54 minutes, so CI stays
over the 20-minute aim. Other targets:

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
