# Fafe-CSP

Fafe-CSP (`fafe_csp`) is the ray-continuation state pool of one streaming
multiprocessor of a ray-tracing GPU. It holds each ray that finished
traversal until the traversal unit reports it ready, bins ready rays by
callback shader and streams each bin back to the SM as a new wave, and it
spills rays to the L1 when its 512 slots run short. It is one flat block in
ASAP7 on a seven-layer stack (M1 to M7) with a 1.1 GHz core clock, eight
256x128 register banks and four 128x64 header macros. The chip places 96 of
them. Release 1.3 mends three faults of release 1.2's RTL on a new layout
with the pins, outline and SRAM positions of release 1.0, signed off in run
r17.

![Layout of release 1.3, spare-cell groups marked](runs/r17_final.png)

Final layout of release 1.3 (run r17), the 82 spare-cell groups in orange.

| target | limit | release 1.3 (r17) | release 1.2 (r15) |
| --- | --- | --- | --- |
| core clock, setup | 909 ps (1.1 GHz), release aim +5 ps at SS | +7.5 ps at SS in func and capture, +22.8 ps in shift | +8.2 ps at SS |
| hold | met, release aim +5 ps at FF | +5.4 ps at FF in every mode | +6.9 ps at FF |
| port skew | at most 45.45 ps (clk_core), release aim 40 ps at SS | 23.7 ps at SS (clk_mem 31.8 ps, limit 50 ps) | 30.1 ps at SS |
| clock-pin slew | at most 60 ps, release aim 54 ps at TT | 43.8 ps at TT | 56.1 ps at TT |
| clock-tree slew | at most 150 ps (own limit) | 85.7 ps at SS, 84.8 ps at FF (`clock-slew`) | 120.6 ps at SS |
| pins, outline, SRAMs | equal to release 1.0's | `frozen` 5 of 5 | `frozen` 5 of 5 |
| spare-cell groups | a group within about 20 um of every register | 82 groups, farthest register 17.9 um (`spare-check`) | 80 groups, 18.0 um |
| clock latency to the port registers | within 10 ps of release 1.0's at SS and FF | clk_core -5.5/+5.3 ps, clk_mem -3.3/+0.8 ps at SS/FF (`clock-report`) | -7.7/+3.8, -1.2/+2.2 ps |
| hash, steps 1 to 8 with the shift | at most 4 shaders in a set, no eviction | 4 shaders, 0 evictions | the same |
| suspend and resume wave, 32 rays | 32 cycles | 32 cycles | 32 cycles |
| resume latency | at most 9 cycles | 8 cycles | 8 cycles |
| die area | at most 82,620 um2 | 66,096 um2, release 1.0's L | 66,096 um2 |
| utilisation over the L | about 46% at the start | 45.4% (r16 placement) | 45.3% |
| SLVT share | at most 25% | 0.98% (`slvt-share`) | 0.75% |
| static IR drop | at most 3% per rail | 1.99% (12.5 mV) | 1.99% |
| power | no limit set | 133.5 mW at SS on the workload test | 133.0 mW |
| size | about 50,000 cells (estimate) | 111,926 at synthesis, 136,102 on the final layout | 112,216 and 136,945 |
| coverage, mutants | 90% of lines and branches, 85% caught | 99.87% and 99.35%; 28 of 30, control 18 of 20 | 99.87% and 99.34%; the same |

Release 1.3's figures are those of r17's whole sign-off run (SIGNOFF PASS)
unless an own check is named; the own checks ran on r17 inside the same
`make signoff`. Release 1.2's figures are run r15's.

## Status

- Release 1.3 is signed off: run r17, SIGNOFF PASS with 29 checks
  passed and every own check passed (run record r17), built from commit
  875324b. Its RTL mends a bin
  age that wrapped at 65,536 cycles, a pool that could stop for good with
  age-out off, and lost cycles in all-live resume waves (*Release
  history*, Release 1.3). Each mend has a bench test that fails on release
  1.2's RTL (`age_limit`, `ring_full` and `ring_stuck`, `all_live_resume`).
- Releases 1.0 (commit 01dfc68, run r10), 1.1 (commit b7bb5e5, run r11) and
  1.2 (commit 8b3101c, run r15) are signed off.
- G8's 5 hours for `make signoff` are missed: 5 h 36 min of stages on 12
  threads (`eco_clock` on 14) and 2 h 59 min of sign-off.
- Open (*Release history*): SRAM timing and power are estimates from
  typical-only views; the reset-exit table's earliest edges come from a
  probe, not a proof; sign-off runs the bench with seed 1 (`make
  bench-seeds` runs 1 to 33); the wait for list links has no bound in the
  specification; the reference model accepts either of two outcomes where
  the ports hide the bin lookup's holds; two narrow-timing tests reach
  their edges in few phases; and the `clk_core` tree's gated branches
  arrive about 80 ps after the free ones (run record r16).

## RTL freeze

The RTL and the outline (an L in a 306 x 270 um box, notch 153 x 108 um)
are frozen as of commit fd5cc55 (runs r04 and r06). A later RTL change needs
a reason from a report, a review or a failing test. The hash shift of
release 1.2 and the three mends of release 1.3, each with a failing test,
are the changes since.

## Build and sign-off

Set `FLOW_HOME` to the flow installation that holds `platforms/asap7`, and
set `TERM`, as `.ci/run` does. Without it, Yosys's ABC process twice hung
at its first mapping. The test command, as CI runs it:

    make ci

It runs `make bench` (the signoff command's `lock`, `design`, `bench`,
`coverage` and `mutants`) and `make bins-check` beside the flow through
detailed placement and its checks, and `signoff run --early` (logs in
`build/ci/`). `.ci/run` passed at commit 875324b in a fresh clone with
an empty `HOME`, in 922 s, niced beside a sign-off run.

- `make synth`, `place`, `cts`, `global_route`, `route`, `eco`, `eco_vt`,
  `eco_clock`, `eco_hold`, `finish` and `gds` build the stages into
  `build/fafe_csp/`. A stage reruns only when the content of its inputs
  changes. The thread count enters every stage's inputs, and release 1.3
  was built with `NUM_THREADS=12`.
- `make signoff NUM_THREADS=12` builds every stage from a clean checkout to
  the GDS and runs the whole `signoff run --record` (`build/signoff/full`,
  8 threads) with `make signoff-own` beside it, and fails when either
  fails.
- The own checks are `reset-x`, `slvt-share`, `check-stack` (no shape on
  M8 or M9), `scan-sim-final`, `check-floorplan`, `handoff-check`,
  `clock-slew`, `clock-report` and `spare-check`; `make signoff-own-fault`
  shows each failing on a bad input. `make bins-check` (16 and 32 bins
  elaborate, 24 stops) and `make bench-seeds` (seeds 1 to 33) have
  `-fault` targets too.
- `make handoff RUN=<run>` writes GDS, abstract, netlist, SPEF, an SDC per
  mode, Liberty at SS and FF (one corner a session), the spare list and a
  manifest into `build/fafe_csp/handoff/`; `make handoff-check` holds them
  to each other (*Integration notes*). `make digest`, `picture` and
  `model` print stage digests, draw the layout and run the Murphi models.

Every stage of the flow serves release 1.3, so no ECO script is kept
outside the build. Each release builds from its own commit in a fresh
clone (*Release history*).

## Tools

- `signoff`, the machine's sign-off command, is the project's sign-off.
  Only SIGNOFF PASS is signed off.
- OpenROAD, Yosys with `read_slang`, Icarus Verilog, and Verilator from
  `PATH` (Debian's 5.032 failed release 1.0's bench).
- KLayout, and its Python module through `$PYTHON_EXE`.
- Debian's `tcllib`, whose json package the stage hashes use, `rumur` for
  `make model`, python3, and the ASAP7 platform under `$FLOW_HOME`.

## Contents

| folder | contents |
| --- | --- |
| `rtl/`, `tb/` | the RTL, one module per file, and the testbench with its reference model |
| `tests/cases/`, `model/` | directed cases and the Murphi models they come from |
| `constraints/`, `flow/` | constraints by mode, the Tcl flow library and the block's scripts |
| `scripts/`, `signoff/` | stack derivation, own checks, sign-off configuration and limits |
| `doc/` | *Design plan*, *Interface specification*, *Integration notes*, *Design review*, *Protocol models*, *Release history* (`releases.rst`) |
| `runs/` | run table and run records |
