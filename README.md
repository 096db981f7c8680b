# Fafe-CSP

Fafe-CSP (`fafe_csp`) is the ray-continuation state pool of one streaming
multiprocessor of a ray-tracing GPU. It holds each ray that finished
traversal until the traversal unit reports it ready, bins ready rays by
callback shader and streams each bin back to the SM as a new wave, and it
spills rays to the L1 when its 512 slots run short. It is one flat block in
ASAP7 on a seven-layer stack (M1 to M7) with a 1.1 GHz core clock, eight
256x128 register banks and four 128x64 header macros.

![Routed layout, run r08](runs/r08_final.png)

Final layout of run r08 (wires on M2 to M7): the L outline with the stack
memory's notch at the northeast, pairs 0 and 1 in the west arm, pairs 2 and
3 in the south arm and the header macros at the elbow.

## Status

The design is **not signed off**, because the mutants check stays open: the
testbench catches 24 of the 30 drawn mutants, against a bar of 85%, and each
survivor changes no output or only what the specification leaves free
(`signoff/pending`). Every other check of the whole `signoff run` passes on
run r08 or has nothing to judge.

Run r08 (flow of commit d6432a7, RTL of fd5cc55) is the latest layout.
`make signoff` built it on 8 threads from a clean checkout with an empty
build folder, from synthesis through scan, clock trees, global and detailed
routing, the ECO and its threshold swaps to a seven-layer GDS, in 2 h 33 min.
The first whole run found three nets open in LVS, which the threshold-swap
stage had left without wires. That stage now makes its swaps on the ECO's
database in a session of its own, and `eco_vt` and `finish` stop on any net
without a wire. Inside `make signoff`, the whole `signoff run
--record` on the new GDS (`build/signoff/full`, 2 h 1 min on 12 cores)
passed every check but two. Mutants is open under its pending row. Slack
met in every mode at every corner, and failed only because its pending row
from r07 had no miss left under it, so that row is now removed. The run
wrote `runs/signoff.csv`. A second whole run with the row removed
(`build/signoff/whole_r08`) passed slack and every other check that it
had reported within 80 minutes but mutants (lock, the function and logic
checks, placement, grid, drc, lvs, power, parasitics, electrical and
corners). It was stopped before its
routing check ended, so no single whole run has yet given SIGNOFF OPEN. The project's own checks passed on the
same files, and each failed on its bad input. The table below gives r08
figures.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 909 ps (1.1 GHz) | setup +7.8 ps at SS in func and capture, +10.8 ps in shift; +103.1 ps at TT, +145.3 ps at FF | r08 sign-off |
| hold | met | +1.9 ps at FF in every mode, +7.6 ps at TT, +11.2 ps at SS | r08 sign-off |
| port skew (clk_core) | at most 45.45 ps | 31.0 ps at SS | r08 sign-off |
| clock-pin slew | at most 60 ps | 52.6 ps at TT | r08 sign-off |
| suspend wave, 32 rays all live | 32 cycles | 32 cycles | bench `test=workload` |
| resume wave, 32 rays all live | 32 cycles | 32 cycles | bench `test=workload` |
| suspend and resume throughput | 563 Gb/s each | 563 Gb/s each (16384 / (32 x 0.909 ns)) | bench |
| resume latency | at most 9 cycles | 8 cycles | bench `test=workload` |
| starting utilisation | 46% | 45.1% over the L | r08 placement |
| SLVT share | at most 25% | 0.83% (1,104 of 132,898 cells) | r08, `make slvt-share` |
| static IR drop | at most 3% per rail | 1.99% (12.5 mV) | r08 sign-off |
| power | no limit set | 131.0 mW at SS on the workload test (macros 78.1 mW) | r08 sign-off |
| size | about 50,000 cells | 112,420 at synthesis, 132,897 after the ECO | r08 |
| coverage | 90% of lines and branches | 99.87% and 99.34% | bench, r08 sign-off |

The size misses the requirements by about a factor of two. The specification's
limits plan 100,000 cells, so the size check itself passes, but the difference
is listed in `signoff/pending`. Run r01 explains where the cells are.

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
`global_route`, `route`, `eco`, `eco_vt`, `finish`, `gds`), runs the whole `signoff run`
into `build/signoff/full`, and then the project's own checks
(`make signoff-own`):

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
  and each timing model's pins. It builds the hand-off views first.

`make signoff-own-fault` runs each of these checks on a bad input and passes
only when each fails for the intended reason. The constraints set no slew
limit on clock paths, so the project measures no clock-path slew of its own;
`signoff` judges clock-pin slew in its clocks check. The block has one flat
level, so flat timing across a hierarchy does not apply.

`make handoff` writes the views for the chip level into
`build/fafe_csp/handoff/`: GDS, abstract LEF, netlist, SPEF, an SDC for each
mode and Liberty models at SS and FF (see the integration notes).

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

