# Fafe-CSP

Fafe-CSP (`fafe_csp`) is the ray-continuation state pool of one streaming
multiprocessor of a ray-tracing GPU. It holds each ray that finished
traversal until the traversal unit reports it ready, bins ready rays by
callback shader and streams each bin back to the SM as a new wave, and it
spills rays to the L1 when its 512 slots run short. It is one flat block in
ASAP7 on a seven-layer stack (M1 to M7) with a 1.1 GHz core clock, eight
256x128 register banks and four 128x64 header macros. The chip places 96 of
them.

![Placed cells and macros of release 1.1, run r11](runs/r11_eco.png)

Final layout of release 1.1 (run r11): the L outline with the traversal
unit's notch at the northeast (hatched), the register banks of pairs 0 and 1
along the top of the west arm and those of pairs 2 and 3 in the south arm
(green), the four header macros stacked at the elbow, and the placed logic
(blue) between them. The 148 cells of the release 1.1 ECO are drawn
enlarged in orange: the key fold beside the suspend input and the set logic
in the gather. Filler, decap and tap cells are pale.

## Release 1.1

Release 1.1 adds the hash shift, a functional change made as an ECO on the
routed layout of release 1.0 (run r10). The hash key packet (select 0)
takes a shift `t` in `value[17:16]`, and the set of a shader becomes
`((s ^ key) >> t)[7:0] ^ ((s ^ key) >> t)[15:8]` mod 4. With `t` = 0, the
reset value, the block behaves exactly as release 1.0. With `t` set to the
trailing zero bits of the shader step, sixteen shaders below 256 in any
step from 1 to 8 put four shaders in each set, where steps of four used to
land in one set and evict (*Interface specification*, Gather; *Design
plan*, section Release 1.1).

`rtl/` and `tb/` stay as release 1.0 has them, and `make gds` still
rebuilds r10's layout exactly. The RTL and testbench changes are patches
under `eco/`, and `make eco-gds` makes the ECO on the rebuilt database:
148 cells added, 26 removed, no cell moved, and the clock trees, pins,
outline, grid and scan chains unchanged. The ECO reuses the four key
flops that the release netlist kept and adds no register. On a clean build,
`make gds` and `make eco-gds` gave the same ECO database as the ECO on
r10's own database (record *Release 1.1: the hash-shift ECO on the r10
layout*).

- **One command from a clean checkout** (run r13, record *Release 1.1:
  make signoff as one command*): `make signoff NUM_THREADS=8` at commit
  b7bb5e5 rebuilt the layouts of r10 and r11 exactly (equal digests at
  every stage, same `final.v`) in 3 h 4 min, and release 1.0's whole
  `signoff run --record` gave **SIGNOFF PASS**, 28 passed, with r10's
  figures. The ECO's whole run, which follows it in the same command, gave
  **SIGNOFF PASS**, 29 passed, with r11's figures. Both own-check sets
  passed, and the command ended with status 0 after 7 h 32 min on one
  machine of 15 cores and 47 GB.
- **Sign-off of the ECO** (`signoff/fafe_csp_eco.toml`, the locked limits
  with a `[frozen]` table against the r10 database and the ECO's goals),
  whole `signoff run --record`, run r11: **SIGNOFF PASS**, 29 passed, in
  2 h 5 min on 8 threads, on r10's own database.
- **Own checks** on both layouts (`make signoff-own`, `make
  signoff-own-eco`, inside r13's `make signoff`): all passed (bin-count
  guard, reset X, SLVT share, stack, floorplan of release 1.0, scan shift
  through all 16 chains, hand-off pins and manifest, pins against release
  1.0's abstract, clock slew, clock report), and `make
  signoff-own-eco-fault` saw each fail on its bad input (r11).
- **Testbench after the run**: commits 71ba930 and 44d95cd before r13,
  and 3fd2f7b, 65a7961, 6851d22 and a703e2f after it, change only the
  ECO's testbench patch, the interface specification and make targets
  outside `make signoff`. On the ECO configuration at a703e2f, `signoff
  run --only lock,design,bench,coverage,mutants,gatesim` passed with the
  ECO netlist of r11, which equals r13's. The bench catches 28 of 30
  mutants (control 18 of 20), and `make eco-bench-seeds` passes every
  bench run with seeds 1 to 33.
- Pending: none.

| target | specification | release 1.1 (r11) | release 1.0 (r10) |
| --- | --- | --- | --- |
| core clock | 909 ps (1.1 GHz) | setup +5.3 ps at SS in func and capture, +8.1 ps in shift; +118.9 ps at TT, +162.4 ps at FF | +5.3 ps, +9.6 ps in shift; +118.4 ps at TT, +162.3 ps at FF |
| hold | met | +2.6 ps at FF in every mode, +7.0 ps at TT, +7.2 ps at SS | the same |
| port skew (clk_core) | at most 45.45 ps | 40.5 ps at SS (clk_mem 21.4 ps) | 40.4 ps |
| clock-pin slew | at most 60 ps | 59.4 ps at TT | 59.4 ps |
| clock-tree slew | at most 227 ps (own limit) | 191.9 ps at SS, at the clk_core root buffer | 191.9 ps |
| hash set load, steps 1 to 8 with the shift | at most 4 shaders in a set | 4 | no shift (steps of four: 16 in one set) |
| hash evictions, same runs | 0 | 0 | no shift |
| ECO: cells moved | 0 | 0 | |
| ECO: nets rerouted | at most 430 (*Design plan*, Release 1.1) | 317 | |
| suspend and resume wave, 32 rays all live | 32 cycles | 32 cycles | 32 cycles |
| resume latency | at most 9 cycles | 8 cycles | 8 cycles |
| die area | at most 82,620 um2 | 66,096 um2 (the L in a 306 x 270 um box) | the same |
| SLVT share | at most 25% | 0.85% (1,134 of 133,184 cells) | 0.85% (1,134 of 133,062) |
| static IR drop | at most 3% per rail | 1.99% (12.5 mV) | 1.99% |
| power | no limit set | 131.1 mW at SS on the workload test | 131.1 mW |
| size | about 50,000 cells (estimate) | 112,385 at synthesis, 133,184 placed | 112,420 and 133,062 |
| coverage | 90% of lines and branches | 99.87% and 99.34% | the same |
| mutants | 85% caught | 28 of 30, control 18 of 20, with the bench of 44d95cd (27 of 30 in r11) | 27 of 30, control 18 of 20 |

Figures of r11 come from its whole sign-off run (record *Release 1.1: the
hash-shift ECO on the r10 layout*), the clock-tree slew from `make
clock-slew` on its layout; those of r10 from r10's whole run (release 1.0
below). Every margin of r10 moved by 0.5 ps or less, except setup in shift
at SS (+8.1 ps against +9.6 ps).

### Still open

- `make signoff` takes 7 h 32 min on this machine (run r13), because
  the two whole runs cannot share its 47 GB of memory.
- The `clk_core` root buffer reads 191.9 ps at SS against the 227 ps limit,
  because the specification's `BUFx4` drives 148 um of unbuffered wire from
  the west-edge port to the root (record *Clock root of release 1.0*). A
  fixed buffer at each clock port, a wide rule on the port net and gated
  trees started beside their gates belong to the next base-layer release,
  since the ECO freezes the tree.
- Thin margins, as in r10: clock-pin slew 59.4 ps against 60 ps at TT,
  port skew 40.4 ps against 45.45 ps at SS, hold +2.6 ps at FF.
- SRAM timing and power are estimates, because the macro views are typical
  only. The timing models hold no early clock-to-output (*Integration
  notes*, Timing model figures).
- The earliest valid edges of the reset-exit table are the fastest that a
  probe found, not a proof.
- The release 1.0 bench fails `+test=spill` with seeds 5, 16 and 24 (of
  1 to 33), with "ring empty at the spill base change". Its 16 random waves
  need not bring a pair below 16 free slots, so nothing spills before the
  base change. The block is not at fault, and the release 1.0 bench is
  frozen. The release 1.1 bench sends more waves until a ray is in the ring,
  and `make eco-bench-seeds` passes all twelve runs with seeds 1 to 33.
  Sign-off runs seed 1.
- The longest wait for list links that the bench has seen is 1 cycle, in a
  burst of 64 notifications of one pair beside one-beat quads of that pair.
  The specification gives this wait no bound.
- The ports do not show the one-cycle holds of the bin lookup, so the
  reference model accepts either of two outcomes in two places and checks
  that the waves match one of them exactly. One is whether the insert right
  behind an evicting one goes in or waits. The other is whether an old
  notification whose slot response comes 3 to 10 edges later acts on the
  new ray. Only the directed case after a core reset pins the edge of the
  slot state read, and it runs in func mode only.
- The test of the earliest refill request after a memory reset reaches the
  table's edge in only 6 of 256 release phases in test mode (23 in func),
  and the test of an eviction during a list walk relies on a 3-cycle gap.
  Both must be checked again if the bench's clocks or the gather's pipeline
  change.

## Release 1.0

Release 1.0 is signed off. Run r10, its closing run, was built from a fresh
clone with an empty build folder and an empty `HOME`. Its whole `signoff
run --record` gave **SIGNOFF PASS** (28 checks passed, the rest not
applicable), and `signoff run --release` on the same build gave **SIGNOFF
PASS** (29 passed, the record check included). No item is pending, so
`signoff/pending` is gone.

- Mutants: the testbench catches 27 of the 30 drawn mutants (bar 26) and 18
  of the 20 in control logic. The check that caught two more bars any macro
  enable while the core logic is in reset or the block is idle
  (*Design plan*, section Macro enables).
- The layout was built with the specification's `BUFx4` on every port, the
  clocks too, and a clock-slew limit of 227 ps. The ECO's test-mode repair
  closed the reset bypass that r09's layout had missed by 32.7 ps under
  these constraints.
- Some margins are thin: clock-pin slew is 59.4 ps against 60 ps at TT,
  port skew 40.4 ps against 45.45 ps at SS, and hold +2.6 ps at FF. Hold at
  the chip level, with the block's parasitics in flat timing, may read a
  few ps worse than the block alone.

The project's own checks passed on the same layout (see below for the two
that had to run again). The table gives r10's figures.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 909 ps (1.1 GHz) | setup +5.3 ps at SS in func and capture, +9.6 ps in shift; +118.4 ps at TT, +162.3 ps at FF | r10 sign-off |
| hold | met | +2.6 ps at FF in every mode, +7.0 ps at TT, +7.2 ps at SS | r10 sign-off |
| port skew (clk_core) | at most 45.45 ps | 40.4 ps at SS in func and capture (clk_mem 21.4 ps) | r10 sign-off |
| clock-pin slew | at most 60 ps | 59.4 ps at TT | r10 sign-off |
| clock-tree slew | at most 227 ps (own limit) | 191.9 ps at SS, at the clk_core root buffer | r10, `make clock-slew` |
| suspend wave, 32 rays all live | 32 cycles | 32 cycles | bench `test=workload` |
| resume wave, 32 rays all live | 32 cycles | 32 cycles | bench `test=workload` |
| suspend and resume throughput | 563 Gb/s each | 563 Gb/s each (16384 / (32 x 0.909 ns)) | bench |
| resume latency | at most 9 cycles | 8 cycles | bench `test=workload` |
| starting utilisation | 46% | 45.1% over the L | r10 placement |
| die area | at most 82,620 um2 | 66,096 um2 (the L in a 306 x 270 um box) | frozen outline |
| SLVT share | at most 25% | 0.85% (1,134 of 133,062 cells) | r10, `make slvt-share` |
| static IR drop | at most 3% per rail | 1.99% (12.5 mV) on VSS, 1.93% on VDD | r10 sign-off |
| power | no limit set | 131.1 mW at SS on the workload test (macros 78.1 mW) | r10 sign-off |
| size | about 50,000 cells (estimate) | 112,420 at synthesis (16 bins), 133,061 after the ECO | r10 |
| coverage | 90% of lines and branches | 99.87% and 99.34% | bench, r10 sign-off |
| mutants | 85% caught | 27 of 30 (90%), control 18 of 20 | r10 sign-off |

The requirements' 50,000 cells is an estimate made before the RTL. The
design synthesises to 112,420 cells at 16 bins, with nothing cut from the
function or added to it. Most flip-flops hold register data in flight (the
resume unit's assembly queues and slot buffer, the pairs' write and read
queues, the spill FIFOs), whose depths follow from the credit loops. The
specification's limits plan 100,000 cells and allow 1.5 times that, so the
size check passes. The outline was sized from the measured cells and macros
(45.1% of the 64,849 um2 core at placement). *Design plan*, section Size,
gives the breakdown.

### How release 1.0 was run

Release 1.0 is commit 01dfc68. Its layout is run r10
(row r10 in `runs/runs.rst`, record *Closing run: release constraints and
the macro-enable check* in `runs/r10_closing.rst`), built by the flow of
commit c9a65cf. Every commit from there to 01dfc68 changes only the
testbench, the macro models and documents, none of which the flow reads.
Release 1.0 stays buildable from commit 01dfc68, and the flow of release
1.1 builds the same database (record *Release 1.0 rebuilt*).

- Whole `signoff run --record` (`build/signoff/full`, 8 threads, inside
  `make signoff RUN=r10`): **SIGNOFF PASS**, 2 h 4 min.
- `signoff run --release` (`build/signoff/release`, 4 threads, beside the
  whole run): **SIGNOFF PASS**, 2 h 11 min, its record check passed
  against `runs/signoff.csv`.
- Pending: none.
- Hand-off views (`make handoff RUN=r10`): `handoff-check` passed, 1,854
  signal pins agree in the abstract, the netlist and both timing models, and
  the nine views agree with the manifest of run r10.

Both sign-off runs judged the testbench of commit 5e04dcd. Its macro models
named the enable counter by its package scope, which Icarus cannot compile,
so `reset-x` and `scan-sim-final` failed inside that `make signoff`, which
therefore ended in failure although the command passed. Commits
70bb48d and 60d22ad import the package in the model's body instead.
`make signoff-own` then passed every own check on the r10 layout (70bb48d),
and on 60d22ad `reset-x` and `scan-sim-final` passed again, `make
signoff-own-fault` saw every own check fail on its bad input, and `signoff
run --only bench,coverage,mutants,gatesim` gave the whole run's figures.

The closing run was made as a new user would make it, in a fresh clone with
an empty `HOME` and an empty build folder, following this README:
`make ci` (873 s on 4 + 3 threads beside the flow, on commit c9a65cf;
`.ci/run` on 60d22ad later passed in 865 s on 3 + 3 threads), `make gds` (2 h 12 min
on 8 threads), `make signoff RUN=r10` (the whole run, with the own checks
and the hand-off views beside it, 2 h 4 min) and `make handoff
RUN=r10` (4 s, since `make signoff` had built the views and only the
manifest was written again). The run found one fault, in the testbench
rather than the README: the macro models' enable counter (see above), which
made `make signoff` end in failure on its own checks and, in its first fix,
failed `make ci`. Nothing that the README gives had to change.

Release 1.0 does not contain SRAM timing at SS or FF (the kit's macro
views are typical only, so every path through an SRAM is an estimate), a
proof of the earliest valid edges in the reset-exit table (they are the
fastest that a probe found), or chip-level flat timing with the block's
parasitics.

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
runs `lock`, `design` and `bench` on the ECO's configuration (the patched
copies of the RTL and testbench) and the bin-count check, runs the flow
from synthesis through detailed placement with its own checks
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, and the floorplan and scan targets), then `signoff run --early` on
the placed database. The function checks run on 7 threads beside the flow
and its early run on 8, each part with its own log in `build/ci/`, and both
logs are printed when both parts have ended. It takes about 15 minutes, set
by the flow and its early run.

`make signoff` runs outside CI. It builds every stage of release 1.0 from a
clean checkout to the GDS (`synth`, `scan`, `floorplan`, `pdn`,
`global_place`, `place`, `cts`, `global_route`, `route`, `eco`, `eco_vt`,
`finish`, `gds`) and the ECO of release 1.1 on it (`make eco-gds`: patched
sources, resynthesis, patch, placement and incremental routing, timing, GDS,
in `build/fafe_csp_eco`). It then runs the whole `signoff run --record` of
both configurations one after the other on 8 threads
(`SIGNOFF_RUN_THREADS`, folders `build/signoff/full` and
`build/signoff/eco_full`), with the project's own checks on both layouts
beside them (`make signoff-own` and `make signoff-own-eco`, logs in
`build/signoff/own.log` and `own_eco.log`), and fails when any of them
fails. Plan about 2 h 15 min for the release flow on 8 threads, 40 minutes
for the ECO and 2 h for each sign-off run, about 7 h in all. The two runs
do not fit side by side in 47 GB: each `signoff` process alone took up to
20 GB, and in run r12 the kernel killed the ECO's run. The own checks are:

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

On the ECO's layout they run with `BUILD` set to its folder, without
`check-floorplan` (the ECO leaves `place.odb` alone) and with two more:

- `eco-bins-check`: the patched RTL elaborates at 16 and 32 bins and stops
  at 24.
- `handoff-pins-release`: the abstract of 1.1 has the pins of release 1.0's
  abstract, shapes included.

`make signoff-own-fault` and `make signoff-own-eco-fault` run each of these
checks on a bad input and pass only when each fails for the intended
reason. The block has one flat level,
so flat timing across a hierarchy does not apply.

Two more checks stand outside CI and `make signoff`. `make
eco-bench-seeds` builds release 1.1's testbench with Verilator and the
flags of the signoff command's bench check, and runs each of its 12 runs
with seeds 1 to 33 (`scripts/bench_seeds.sh`, build in
`build/bench_seeds/eco`), where sign-off runs seed 1 only. It fails on any
run that does not end in BENCH PASS, crashes or runs past its 300 s time-out,
and prints the first error line of each. On 4 threads (`NUM_THREADS=4`) all
396 runs passed in 2 min 9 s, 45 s of it for the build.
`make eco-bench-seeds-fault` runs release 1.0's frozen testbench with the
spill test at seeds 5, 16 and 24, where it finds the ring empty at the spill
base change, and passes only when the sweep ends in `BENCH SEEDS FAIL 3 of
3 runs` (37 s on 4 threads). The sweep's build is not exactly the signoff
command's, which adds its own clock probe and compiles only the long
functions without optimisation. The script takes `verilator` from `PATH`
and prints its version, because Debian's Verilator 5.032 fails every run of
release 1.0's bench with a null pointer in the reference model.

Run make with `TERM` set, as `.ci/run` does. Twice under `env -i` without
it, Yosys's ABC process stopped at its first mapping and never returned. With
`TERM=xterm` the same synthesis took 87 s.

### Deliverables

| deliverable | how it is made and checked |
| --- | --- |
| derived seven-layer stack | `make setup` (`scripts/derive_stack.tcl`) writes the technology LEF, tracks and RC settings for M1 to M7 into `build/fafe_csp/stack/` |
| GDS, M1 to M7 | `make gds` writes `build/fafe_csp/final.gds`; `make check-stack` fails on any M8 or M9 shape |
| hand-off views | `make handoff RUN=<run>` writes the views of release 1.1 (GDS, abstract LEF, netlist, SPEF, an SDC for each mode, Liberty at SS and FF and `MANIFEST.txt`) into `build/fafe_csp_eco/handoff/`, and `make handoff-views` those of release 1.0 into `build/fafe_csp/handoff/`; `make handoff-check` holds them to each other and to the manifest (see *Integration notes*) |
| ECO of release 1.1 | `make eco-gds` writes `build/fafe_csp_eco/final.gds` from the release database and the patches in `eco/` |
| repeatable build | `make digest` prints a content digest of every stage database, for comparing two builds |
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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | interface specification, design plan, review table, models, integration notes |
| `eco/` | the patches of release 1.1, the ECO's scripts, its design file and the set function it maps |
| `runs/` | run table and run records |

