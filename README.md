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

The picture is the routed top level of top run 15 in `runs/runs.rst`, on
the final views of bank run 16 and ingress run 23: the ingress column on
the west, the four bank stripes with their memory rows, and the top's
channels west, east and south. `runs/rxcm_bank_routed.png` (bank run 16)
and `runs/rxcm_ingress_routed.png` (ingress run 24) are the routed
partitions, and `runs/rxcm_top_placed.png` shows the placed top with the
M7 bands kept free for the chip.

## Status

Every level has been taken through the flow to GDS and a full `signoff
run`. The latest sign-off runs are bank run 20, ingress run 31 and top
run 17, made on commit e91e90c's RTL (records in `runs/bank_signoff.rst`,
`runs/ingress_eco.rst` and `runs/top_signoff.rst`). The ingress is
signed off; the bank and the top are not.

| Level | `signoff run` verdict | Checks still failing |
|---|---|---|
| rxcm_bank (run 20) | SIGNOFF FAIL, 24 passed (clocks failed only on a row that is now removed) | slack (-434.3 ps at SS), electrical (101 slew pins, one unbuffered scan input) |
| rxcm_ingress (run 31, a rerun of run 30) | SIGNOFF PASS, 27 passed | none |
| rxcm_top (run 17) | SIGNOFF FAIL, 18 passed | slack (-29.4 ps SS, -0.5 ps hold FF), electrical, structure, equiv, rtl, gatesim, macros, lvs, drc, ir, levels |

The bank's output queue and its output registers held at their pins
took the global route from 1,725 overflows to 37, the output ports to
+99.1 ps and the slew misses from 420 pins to 101, and its port skew now
passes; its setup is missed by 434 ps on extraction, 187 ps worse than
the global route's estimate, on `u_deliver`'s search fanout and on the
`pause_func` input into `u_pick`. The ECO's reroute still does not
converge on the bank. The top's ECO now converges, but its slew split in
`u_regs` left two undriven buffer inputs and two nets with two drivers,
which the structure, equivalence and gate-level checks fail; that fault
in `flow/scripts/eco.tcl` is open. Two sign-off items are faults of the
command and stay open as `tool:` rows in `signoff/pending`, each with
the project's own check in its place: the top's port buffer item, which
counts the ingress's pins as logic (`make targets-ports` passes 361 of
361), and the top's IR drop, which draws a partition's whole power at
single nodes of its long pins (`make targets-ir`, scripts/top_ir.tcl;
not run on top run 17). Flat timing and the clock skew across levels
were not measured on these runs (their scripts ended in errors that
were not read), and the top's chain check failed on run 17.

The RTL is not ready to freeze: the bank does not yet meet timing in its
outline. The outlines measured are 421.776 x 281.184 um (3:2) for the
die, 372.708 x 64.80 um for each bank at 51.9% utilization (bank run
20) and 25.758 x 270.00 um for the ingress at 49.7% (ingress run 31),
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
| Gate-level simulation | all pass | 24 of 24 at every level | `signoff run`, bank run 16, ingress run 24, top run 15 |
| Mutants, top level | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | `signoff run --only mutants`, dcc9f06 |
| Mutants, ingress | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | `signoff run`, ingress run 24 |
| Mutants, bank | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | `signoff run --only mutants`, dcc9f06 |
| Coverage, lines and branches | 90% | top 100% and 99.6%, bank 100% and 100%, ingress 100% and 98.9% | `signoff run --only coverage`, dcc9f06 |
| Model checks of the bank | pass, each planted fault caught | pass; 7 faults caught | `make model`, 86a9101 |
| Setup at SS | 0 or better | bank -434.3 ps (run 20), ingress +13.9 ps (run 31), top -29.4 ps (run 17); flat -593.9 ps (shift +5,197.8 ps) on bank run 16, ingress run 23 and top run 15 | `signoff run`; `make targets-flat` |
| Hold at SS and FF | 0 or better | bank -37.9 ps at FF (run 20), ingress +5.0 ps (run 31), top -0.5 ps at FF (run 17); flat -51.3 and -114.3 ps on bank run 16, ingress run 23 and top run 15 | `signoff run`; `make targets-flat` |
| Partition utilization | 50% | bank 51.9% (run 20), ingress 49.7% (run 31) | `make targets-utilization` |
| Die | 3:2 | 421.776 x 281.184 um | top run 15 |
| Channels | at most 12 um | 6.930, 11.772 and 10.626 um (widest 11.772 um) | top run 15, `make targets-channels` |
| M7 tracks kept free | at least a third | 2,206 of 6,590 tracks (33.5%) in 19 bands, routed top and its abstract | top run 15, `make targets-bands` |
| SLVT share | at most 35% of cells | bank 17.7%, ingress 19.9%, top 25.7%, design 18.2% | bank run 20, ingress run 31, top run 17, `make targets-slvt` |
| Skew across levels | at most 44.4 ps at partition ports | into each bank 105.1 to 113.2 ps at SS (20 to 30 of 325 paths over), into the ingress 45.8 ps (2 of 187) | `make targets-clocks`, bank run 16, ingress run 23, top run 15 |
| Cells | about 113,000 | 306,017 in the final netlists of bank run 16, ingress run 23 and top run 15 (ingress run 24: 18,481); at synthesis bank 56,842 (run 18) and ingress 12,814 (run 24) | `make targets-slvt`, `scripts/count_cells.py` |
| Routing | no overflow, no DRC | bank 37 global overflows and 0 violations (run 20); ingress 52 and 0 (run 31); top 0 and 0, 2 bends at sign-off (run 17) | runs above |
| Static IR drop | 2% a partition, 1% top, 3% summed | bank 3.22% (run 16), ingress 0.74% (run 24), top 17.04% (run 15); summed 19.32% (VDD) | `signoff run`, `make targets-ir` |
| Power on the workload | | bank 159.9 mW (run 16), ingress 47.8 mW (run 24), design 694.3 mW (top run 15) | `signoff run` |
| Scan shift | every chain of every level | bank 4, ingress 4 and top 8 chains pass on bank run 16, ingress run 23 and top run 14; not rerun on the later runs | `make check-scan`, final netlists |
| Four-state reset | no control output unknown after each reset | pass, 3 of 3 resets, on the synthesized netlists | `make check-reset`, dc19838 |
| Sign-off | SIGNOFF PASS | ingress PASS (run 31); bank FAIL (run 20); top FAIL (run 17) | `signoff run`, runs above |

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
