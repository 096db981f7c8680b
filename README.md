# Fafe-CSP

Fafe-CSP (`fafe_csp`) is the ray-continuation state pool of one streaming
multiprocessor of a ray-tracing GPU. It holds each ray that finished
traversal until the traversal unit reports it ready, bins ready rays by
callback shader and streams each bin back to the SM as a new wave, and it
spills rays to the L1 when its 512 slots run short. It is one flat block in
ASAP7 on a seven-layer stack (M1 to M7) with a 1.1 GHz core clock, eight
256x128 register banks and four 128x64 header macros.

![Placed layout, run r02](runs/r02_place.png)

Placed layout of run r02: the L outline with the stack memory's notch at the
northeast, pairs 0 and 1 in the west arm, pairs 2 and 3 in the south arm and
the header macros at the elbow.

## Status

The design is **not signed off**. It has been taken through detailed
placement; clock tree, routing and GDS are not built yet, so every check that
needs the routed layout stands in `signoff/pending`. RTL is not frozen. The
figures below come from commit 0f84d70 (runs r01 and r02 in `runs/`) and the
bench run of the same commit.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 909 ps (1.1 GHz) | WNS -0.2 ps at SS after placement, ideal clocks | r02 |
| memory clock | 1000 ps | included in r02 (worst path is a clk_mem input) | r02 |
| suspend wave, 32 rays all live | 32 cycles | 32 cycles | bench `test=workload` |
| resume wave, 32 rays all live | 32 cycles | 32 cycles | bench `test=workload` |
| suspend and resume throughput | 563 Gb/s each | 563 Gb/s each (16384 / (32 x 0.909 ns)) | bench |
| resume latency | at most 9 cycles | 8 cycles | bench `test=workload` |
| starting utilisation | 46% | 45.1% over the L | r02 |
| SLVT share | at most 25% | 0% (LVT only so far) | r02 |
| size | about 50,000 cells | 110,359 cells at synthesis | r02 |
| static IR drop | at most 3% per rail | not measured | |
| hold at FF, scan modes | met | not measured | |

The size misses the requirements by about a factor of two. The specification's
limits plan 100,000 cells, so the size check itself passes, but the difference
is listed in `signoff/pending`. Run r01 explains where the cells are.

## Use

The test command, as CI runs it:

    make ci

It checks the lock, builds and runs the testbench with mutants, runs the flow
from synthesis through global placement with its own checks (unconstrained
endpoints, unmatched constraints, illegal macros, unconnected supplies, and
the floorplan and scan targets), then `signoff run --early` on the placed
database. It takes about half an hour on 8 threads.

Other targets: `make place` (the flow through detailed placement),
`make check-floorplan`, `make scan-sim` (shift simulation through all 16
chains of the placed netlist), `make model` (Murphi models, outside CI) and
`make bench`. Every stage reruns only when the content of its inputs changes.
The stages after placement (`cts`, `global_route`, `route`, `eco`, `finish`,
`gds`) and `make check-stack` (no shape above M7 in the GDS) are in the flow,
but only the clock tree and global route have been run so far (run r03).

## Tools

- `signoff`, the machine's sign-off command, is the project's sign-off. Only
  SIGNOFF PASS is signed off.
- Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and
  the ASAP7 platform under `$FLOW_HOME`.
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

The block has one level, so flat timing across a hierarchy does not apply.
