# Fafe-CSP

Fafe-CSP (`fafe_csp`) is the ray-continuation state pool of one streaming
multiprocessor of a ray-tracing GPU. It holds each ray that finished
traversal until the traversal unit reports it ready, bins ready rays by
callback shader and streams each bin back to the SM as a new wave, and it
spills rays to the L1 when its 512 slots run short. It is one flat block in
ASAP7 on a seven-layer stack (M1 to M7) with a 1.1 GHz core clock, eight
256x128 register banks and four 128x64 header macros. The chip places 96 of
them. Release 1.2 (commit 8b3101c) is a new layout with the function of
release 1.1 and the pins of release 1.0, signed off in run r15. The RTL on
this branch mends three faults of release 1.2 and is not yet signed off.

![Layout of release 1.2, spare-cell groups marked](runs/r15_final.png)

Final layout of release 1.2 (run r15), the 80 spare-cell groups in orange.

| target | limit | release 1.2 (r15) | release 1.1 (r13) |
| --- | --- | --- | --- |
| core clock, setup | 909 ps (1.1 GHz), release aim +5 ps at SS | +8.2 ps at SS in func and capture, +51.3 ps in shift | +5.3 ps at SS |
| hold | met, release aim +5 ps at FF | +6.9 ps at FF in every mode | +2.6 ps at FF |
| port skew | at most 45.45 ps (clk_core), release aim 40 ps at SS | 30.1 ps at SS (clk_mem 31.7 ps, limit 50 ps) | 40.5 ps at SS |
| clock-pin slew | at most 60 ps, release aim 54 ps at TT | 56.1 ps at TT (aim missed) | 59.4 ps at TT |
| clock-tree slew | at most 150 ps (own limit, 227 ps up to release 1.1) | 120.6 ps at SS, 123.1 ps at FF (`clock-slew`) | 191.9 ps at SS (r11) |
| pins, outline, SRAMs | equal to release 1.0's | `frozen` 5 of 5 | 1,856 pins equal |
| spare-cell groups | a group within about 20 um of every register | 80 groups, farthest register 18.0 um (`spare-check`) | none |
| clock latency to the port registers | within 10 ps of release 1.0's at SS and FF | clk_core -7.7/+3.8 ps, clk_mem -1.2/+2.2 ps at SS/FF (`clock-report`) | release 1.0's tree |
| hash, steps 1 to 8 with the shift | at most 4 shaders in a set, no eviction | 4 shaders, 0 evictions | 4 shaders, 0 evictions |
| suspend and resume wave, 32 rays | 32 cycles | 32 cycles | 32 cycles |
| resume latency | at most 9 cycles | 8 cycles | 8 cycles |
| die area | at most 82,620 um2 | 66,096 um2, release 1.0's L | 66,096 um2 |
| utilisation over the L | about 46% at the start | 45.3% (r14 placement) | 45.1% |
| SLVT share | at most 25% | 0.75% (`slvt-share`) | 0.85% |
| static IR drop | at most 3% per rail | 1.99% (12.5 mV) | 1.99% |
| power | no limit set | 133.0 mW at SS on the workload test | 131.1 mW |
| size | about 50,000 cells (estimate) | 112,216 at synthesis, 136,945 on the final layout | 112,385 and 133,184 |
| coverage, mutants | 90% of lines and branches, 85% caught | 99.87% and 99.34%; 28 of 30, control 18 of 20 | the same |

Release 1.2's figures are those of r15's whole sign-off run (SIGNOFF PASS)
unless an own check is named; the own checks ran on r15 inside the same
`make signoff`. The release aims are our margins for release 1.2, since
those of release 1.1 were thin. Release 1.1's figures are run r13's.

## Status

- The RTL after release 1.2 mends three faults, each with a bench test
  that fails on release 1.2's RTL (*Release history*, After release 1.2):
  a bin's age stops at 65,535 instead of wrapping, every bin issues while
  the spill ring is full and `sus_ready` is low for lack of slots, and each
  resume read carries its own wave's all-live flag. Their first layout, run
  r16, reached global route with no overflow, -17.4 ps of setup at SS and
  -11.8 ps of hold at FF, and was still routing when this was written (run
  record r16). The mended RTL has no routed layout and no sign-off run.
  Release 1.2's layout, figures and hand-off views are those of commit
  8b3101c. On the mended RTL, mutants are 27 of 30 caught (control 18 of
  20) and coverage 99.87% of lines and 99.35% of branches (CI dry run at
  41ca2da). Survivor 18, `!accept_ok` stuck at 0 in the new `pool_stuck`
  term, is not caught: the ring-full test fails release 1.2's RTL by only
  one cycle over its stall bound (788 against 787 cycles), so a block
  without the new issue rule can pass it. It needs a longer run.
- Releases 1.0 (commit 01dfc68, run r10) and 1.1 (commit b7bb5e5, run r11)
  are signed off; run r13 signed both off again from a clean checkout.
- Release 1.2 is signed off: run r15, SIGNOFF PASS with 29 checks passed
  and every own check passed (run record r15).
- Release aims missed: clock-pin slew 56.1 ps at TT against the aim of
  54 ps. Five pins are over 54 ps, all among the eight registers of one
  gated net whose `BUFx24` stands about 50 um away; a leaf buffer beside
  them, with the block routed again, is the fix left.
- G8's 5 hours for `make signoff` are missed: 5 h 17 min of stages (8
  threads, `eco_clock` on 14) and 2 h of sign-off (*Release history*).
- Open from earlier releases (*Release history*): SRAM timing and power
  are estimates from typical-only views; the reset-exit table's earliest
  edges come from a probe, not a proof; sign-off runs the bench with seed 1
  (`make bench-seeds` runs 1 to 33); the wait for list links has no bound in
  the specification; the reference model accepts either of two outcomes
  where the ports hide the bin lookup's holds; and two narrow-timing tests
  reach their edges in few phases.

## RTL freeze

The RTL and the outline (an L in a 306 x 270 um box, notch 153 x 108 um)
are frozen as of commit fd5cc55 (runs r04 and r06). A later RTL change needs
a reason from a report, a review or a failing test. The hash shift of
release 1.2 is the one change that the freeze allows, because release 1.1
defines it.

## Build and sign-off

Set `FLOW_HOME` to the flow installation that holds `platforms/asap7`, and
set `TERM`, as `.ci/run` does. Without it, Yosys's ABC process twice hung
at its first mapping. The test command, as CI runs it:

    make ci

It runs `make bench` (the signoff command's `lock`, `design`, `bench`,
`coverage` and `mutants`) and `make bins-check` beside the flow through
detailed placement and its checks, and `signoff run --early` (logs in
`build/ci/`). `.ci/run` passed at commit 41ca2da in a fresh clone with an
empty `HOME`, in 1,525 s, niced beside a detailed route.

- `make synth`, `place`, `cts`, `global_route`, `route`, `eco`, `eco_vt`,
  `eco_clock`, `finish` and `gds` build the stages into `build/fafe_csp/`.
  A stage reruns only when the content of its inputs changes.
- `make signoff` builds every stage from a clean checkout to the GDS and
  runs the whole `signoff run --record` (`build/signoff/full`, 8 threads)
  with `make signoff-own` beside it, and fails when either fails. For r15
  the stages took 5 h 17 min (`eco_clock` on 14 threads, the rest on 8)
  and r14's sign-off 2 h 8 min.
- The own checks are `reset-x`, `slvt-share`, `check-stack`,
  `scan-sim-final`, `check-floorplan`, `handoff-check`, `clock-slew`,
  `clock-report` and `spare-check`; `make signoff-own-fault` shows each
  failing on a bad input. `make bins-check` (16 and 32 bins elaborate, 24
  stops) and `make bench-seeds` (seeds 1 to 33) have `-fault` targets too.
- `make handoff RUN=<run>` writes GDS, abstract, netlist, SPEF, an SDC per
  mode, Liberty at SS and FF, the spare list and a manifest into
  `build/fafe_csp/handoff/`; `make handoff-check` holds them to each other
  (*Integration notes*). `make digest`, `picture` and `model` print stage
  digests, draw the layout and run the Murphi models.

Each release builds from its own commit in a fresh clone (*Release
history*).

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
