# Fafe-CSP

Fafe-CSP (`fafe_csp`) is the ray-continuation state pool of one streaming
multiprocessor of a ray-tracing GPU. It holds each ray that finished
traversal until the traversal unit reports it ready, bins ready rays by
callback shader and streams each bin back to the SM as a new wave, and it
spills rays to the L1 when its 512 slots run short. It is one flat block in
ASAP7 on a seven-layer stack (M1 to M7) with a 1.1 GHz core clock, eight
256x128 register banks and four 128x64 header macros. The chip places 96 of
them.

![Placed cells and macros of run r09](runs/r09_final.png)

Final layout of run r09: the L outline with the traversal unit's notch at the
northeast (hatched), the register banks of pairs 0 and 1 along the top of the
west arm and those of pairs 2 and 3 in the south arm (green), the four header
macros stacked at the elbow, and the placed logic (blue) between them.
Filler, decap and tap cells are pale.

## Status

The design is **not signed off**. Run r09, the closing run, was built from a
fresh clone with an empty build folder, and its whole `signoff run --record`
gave **SIGNOFF FAIL**. Two items kept it from SIGNOFF OPEN:

- mutants stays open under its row in `signoff/pending`: the testbench
  catches 25 of the 30 drawn mutants against a bar of 85% (26). Three
  attempts with tests of behaviour that the specification fixes caught one
  more than r08 (the reset-exit table), and each survivor changes no output
  or only what the specification leaves free.
- sdc failed on the driver of the clock ports. Run r09 was built with a
  `BUFx16f` on `clk_core` and `clk_mem` to meet a first clock-slew limit of
  160 ps, while the specification gives every port, the clocks too, a
  `BUFx4`. Commit 9110a62 puts the `BUFx4` back and sets the limit to
  227 ps, the end of the SRAM clock pin's characterised range. On the r09
  layout with those constraints, `make clock-slew` passes (175.1 ps at SS),
  and the timing checks of sign-off (`signoff run --only
  sdc,constrained,exceptions,slack,clocks,electrical`, `build/signoff/r09_spec`)
  pass sdc (the driver items included), constrained, exceptions, clocks and
  electrical, but fail slack: setup misses by 32.7 ps at SS in shift
  and capture on six endpoints of the test-mode reset bypass from
  `rst_core_n`. The weaker driver makes the clocks arrive about 47 ps later,
  and the reset's input delay counts from that arrival against a bound that
  ignores the capturing clock's latency. The ECO's test-mode repair closes
  such paths, so the layout must be built again with the release
  constraints. `make signoff` on the release commit rebuilds every stage
  from global placement on, and that run has not been made.

Every other check of the whole run passed. The project's own checks passed
beside it, and each failed on its bad input. The table gives r09's figures,
from the whole run with the constraints that built it unless marked.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 909 ps (1.1 GHz) | setup +6.7 ps at SS in func and capture, +16.0 ps in shift; +113.6 ps at TT, +151.7 ps at FF | r09 sign-off |
| hold | met | +2.2 ps at FF in every mode, +9.2 ps at TT, +15.4 ps at SS | r09 sign-off |
| port skew (clk_core) | at most 45.45 ps | 41.0 ps at SS in func and capture (clk_mem 22.8 ps) | r09 sign-off |
| clock-pin slew | at most 60 ps | 52.1 ps at TT | r09 sign-off |
| clock-tree slew | at most 227 ps (own limit) | 175.1 ps at SS, at the clk_core root buffer | r09, `make clock-slew`, final constraints |
| suspend wave, 32 rays all live | 32 cycles | 32 cycles | bench `test=workload` |
| resume wave, 32 rays all live | 32 cycles | 32 cycles | bench `test=workload` |
| suspend and resume throughput | 563 Gb/s each | 563 Gb/s each (16384 / (32 x 0.909 ns)) | bench |
| resume latency | at most 9 cycles | 8 cycles | bench `test=workload` |
| starting utilisation | 46% | 45.1% over the L | r09 placement |
| die area | at most 82,620 um2 | 66,096 um2 (the L in a 306 x 270 um box) | frozen outline |
| SLVT share | at most 25% | 0.84% (1,115 of 133,390 cells) | r09, `make slvt-share` |
| static IR drop | at most 3% per rail | 1.99% (12.5 mV) on VSS, 1.93% on VDD | r09 sign-off |
| power | no limit set | 131.0 mW at SS on the workload test (macros 78.1 mW) | r09 sign-off |
| size | about 50,000 cells (estimate) | 112,420 at synthesis (16 bins), 133,389 after the ECO | r09 |
| coverage | 90% of lines and branches | 99.87% and 99.34% | bench, r09 sign-off |
| mutants | 85% caught | 25 of 30 (83%), control 18 of 20 | r09 sign-off (open) |

The requirements' 50,000 cells is an estimate made before the RTL. The
design synthesises to 112,420 cells at 16 bins, with nothing cut from the
function or added to it. Most flip-flops hold register data in flight (the
resume unit's assembly queues and slot buffer, the pairs' write and read
queues, the spill FIFOs), whose depths follow from the credit loops. The
specification's limits plan 100,000 cells and allow 1.5 times that, so the
size check passes. The outline was sized from the measured cells and macros
(45.1% of the 64,849 um2 core at placement). *Design plan*, section Size,
gives the breakdown.

## Release 1.0

Release 1.0 is the commit that carries this README; its constraints are those
of commit 9110a62. Its layout is run r09 (row r09 in
`runs/runs.rst`, record *Closing run* in `runs/r09_closing.rst`), built
from commit 50c81c1, whose constraints differ from the release commit's only
in the clock ports' driver and the clock-slew limit (see Status).

- Whole `signoff run --record` on r09 (`build/signoff/full`, 8 threads):
  **SIGNOFF FAIL**, with mutants open and sdc failing on the clock ports'
  driver.
- `signoff run --release` on the same build was stopped after 14 checks,
  when memory ran short beside the whole run. Under the release bars
  mutants had already failed, so its verdict could only be SIGNOFF FAIL.
- Pending (`signoff/pending`): mutants, 25 of 30 caught.
- The hand-off views of r09 (`make handoff RUN=r09`) passed `handoff-check`:
  1,854 signal pins agree in the abstract, the netlist and both timing
  models, and the nine views agree with the manifest of run r09, commit
  50c81c1. Their SDC carries the 160 ps clock-slew limit of that commit.

The closing run was made as a new user would make it, in a fresh clone with
an empty `HOME` and an empty build folder, following this README: `make gds`
(2 h 15 min on 8 threads, and about 5 minutes for each of the two `eco_vt`
fixes in the record), `make signoff RUN=r09` (the whole run, with
the own checks and the hand-off views beside it, 2 h 3 min), and
`make handoff RUN=r09`, which found the views already built (10 minutes
inside `make signoff`). `make ci` passed from another fresh clone with an
empty `HOME` (`.ci/run`, 973 s on 2 + 2 threads beside a sign-off run).
The README had left out that make must run with `TERM` set: under `env -i`
synthesis stopped twice in ABC. It says so now.

Release 1.0 does not contain a layout built with its own constraints, a
single whole run at SIGNOFF OPEN or PASS, or a `--release` run that ran to
its end. The design is not signed off: mutants is one catch short of its bar
with no test left against the specification, and the release constraints
have not yet built and signed off a layout.

## RTL freeze

The RTL is frozen as of commit fd5cc55 (runs r04 and r06). A later RTL change needs a
reason from a report, a review or a failing test. The outline is frozen with
it:

| figure | value |
| --- | --- |
| bounding box of the L (W x H) | 306 x 270 um |
| notch at the northeast | 153 x 108 um |
| die area (the L) | 66,096 um2 |
| core area | 64,849 um2 |
| utilisation over the L at placement | 45.1% |

## Use

The test command, as CI runs it:

    make ci

It checks the lock, builds and runs the testbench with coverage and mutants,
runs the flow from synthesis through detailed placement with its own checks
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, and the floorplan and scan targets), then `signoff run --early` on
the placed database. The testbench checks run on 7 threads beside the flow
and its early run on 8, each part with its own log in `build/ci/`, and both
logs are printed when both parts have ended. It takes about 15 minutes, set
by the flow and its early run.

`make signoff` runs outside CI. It builds every stage from a clean checkout to
the GDS (`synth`, `scan`, `floorplan`, `pdn`, `global_place`, `place`, `cts`,
`global_route`, `route`, `eco`, `eco_vt`, `finish`, `gds`), then runs the
whole `signoff run --record` into `build/signoff/full` and, beside it, the
project's own checks (`make signoff-own`, log in `build/signoff/own.log`):

- `reset-x`: a four-state Icarus simulation of the final netlist with the
  kit's cell models, in which no valid or ready output is unknown after both
  resets. It runs on the netlist because Icarus cannot compile the RTL's
  assignment patterns into packed structs.
- `slvt-share`: SLVT cells at most 25% of the standard cells.
- `check-stack`: no shape on M8, M9 or their vias in the GDS.
- `scan-sim-final`: a pattern shifted through all 16 chains of the final
  database.
- `check-floorplan`: outline, utilisation over the L, keep-outs, macros,
  pins, layers and scan chains of the placed database.
- `handoff-check`: the abstract's signal pins against the netlist's ports
  and each timing model's pins, and every view against the manifest's
  checksums. It builds the hand-off views first.
- `clock-slew`: the slew at every pin of both clock trees, from the ports
  through buffers and clock gates to every register and SRAM clock pin, in
  each mode at SS, TT and FF on the final layout with the ECO's parasitics.
  It fails on a pin over the clock-path limit that the constraints set
  (227 ps), or when the traced tree misses a register or SRAM clock pin.
- `clock-report`: the insertion delay of `clk_core` and `clk_mem` (minimum,
  mean and maximum) and `report_clock_skew` for each corner and mode, in
  `build/checks/clock_report.txt`. It fails on an unclocked register or
  SRAM clock pin.

`make signoff-own-fault` runs each of these checks on a bad input and passes
only when each fails for the intended reason. The block has one flat level,
so flat timing across a hierarchy does not apply.

Run make with `TERM` set, as `.ci/run` does. Twice under `env -i` without
it, Yosys's ABC process stopped at its first mapping and never returned. With
`TERM=xterm` the same synthesis took 87 s.

### Deliverables

| deliverable | how it is made and checked |
| --- | --- |
| derived seven-layer stack | `make setup` (`scripts/derive_stack.tcl`) writes the technology LEF, tracks and RC settings for M1 to M7 into `build/fafe_csp/stack/` |
| GDS, M1 to M7 | `make gds` writes `build/fafe_csp/final.gds`; `make check-stack` fails on any M8 or M9 shape |
| hand-off views | `make handoff RUN=<run>` writes GDS, abstract LEF, netlist, SPEF, an SDC for each mode, Liberty at SS and FF and `MANIFEST.txt` into `build/fafe_csp/handoff/`; `make handoff-check` holds them to each other and to the manifest (see *Integration notes*) |
| layout picture | `make picture` draws `build/fafe_csp/final.png` |
| run records | `runs/runs.rst` (run table), one record per run, `runs/signoff.csv` |

Other targets: `make place`, `make check-floorplan`, `make scan-sim`
(the placed netlist), `make model` (Murphi models, outside CI) and
`make bench`. Every stage reruns only when the content of its inputs changes.

## Tools

- `signoff`, the machine's sign-off command, is the project's sign-off. Only
  SIGNOFF PASS is signed off.
- Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and
  the ASAP7 platform under `$FLOW_HOME`.
- Debian's `tcllib` (the stage hashes read `design.json` with its json
  package).
- Debian's `rumur` for `make model`.

## Contents

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file, top `fafe_csp` |
| `tb/` | the testbench, its reference model and the macro models |
| `tests/cases/` | directed cases from the protocol models' counterexamples |
| `model/` | Murphi models of the spill protocol and the gather pipeline |
| `constraints/` | constraints for the modes func, shift and capture |
| `flow/` | the Tcl flow library and the block's setup, floorplan and settings |
| `scripts/` | the stack derivation, content hashes and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | interface specification, design plan, review table, models, integration notes |
| `runs/` | run table and run records |

