Registers kept whole, ECO routed again
======================================

Commit 3778a0b (RTL of fd5cc55, unchanged), ``make gds`` from synthesis on
8 threads, outline 306 x 270 um.

Run r06 left three open items in the whole sign-off run: the RTL
comparison, hold, and an ECO that the router could not finish. This run
carries a change for each.

- Synthesis keeps every register bit until ABC has mapped the logic, keeps
  state machines in their written encoding (``-nofsm``) and moves no
  register into a memory read port (``-nordff``). Before, merged copies of
  equal registers (each module's local reset, the spill mask bits) and the
  allocator's quad-queue head pointer, moved into the queue's read port,
  had no partner in the RTL, and 12,214 next states that read them did
  not match. Tried on the netlist after scan insertion, keeping only
  the coarse registers left 1,137 unmatched next states
  (``rtltry_nomerge``), and all three holds left none (``rtltry_nordff``).
  Synthesis gives 112,420 cells and 24,508 flops (r06: 112,140 and 24,474).
- Global route redoes pin access before its second full route. Without it,
  the estimate after that route found no route to the pins of new and
  moved cells (EST-0026).
- The ECO removes every wire before detailed routing and routes the whole
  block again along the incremental global route, so that no pin keeps a
  stale access point.

Two attempts came first and were stopped. Both repaired setup and hold a
second time after the second full global route, and both stopped with
EST-0104 at the first ``repair_design`` of that round, the second one
with fresh pin access. Before the repair, the second attempt read setup
-7.3 ps and hold -5.8 ps at FF. That round stays in the script, switched
off by ``grt(repair_rounds)``.

Func mode, SS setup and FF hold, from ``reports/STAGE_timing.txt``:

==================  ================  =========  ================  =============
stage               setup SS (ps)     hold SS    hold FF (ps)      cells
==================  ================  =========  ================  =============
place (ideal)       +1.2 / 0          n/a        n/a               120,507
cts, before repair  -48.0 / -2,878    -88.1      -64.1 / -91,806
cts                 -11.2 / -11       -49.0      -37.5 / -2,463    130,944
global route, raw   -76.7 / -7,838    -51.6      -39.0 / -3,026
global route        -7.3 / -21        +9.5       -5.8 / -409       132,078
detailed route      +16.8 / 0         -17.1      -9.5 / -131       132,078
ECO                 -0.8 / -0.8       +8.5       -0.9 / -1.3       132,316
==================  ================  =========  ================  =============

Placement met timing with ideal clocks (r06: -109.4 ps); the registers
that synthesis no longer merges gave no slower path. Hold repair at global
route inserted 490 buffers for 1,023 endpoints (r06: 18). Detailed routing
took 44 minutes and ended with no violation; setup then met at SS by
16.8 ps. The worst hold misses at FF are a scan shift path (a flop's QN
straight into the next flop's SI, captured 49.5 ps later on the tree),
inputs of pair 2's odd bank and words of the spill response FIFO.

The clk_core tree has a mean latency of 435 ps at SS and 105 ps of skew
after routing. The port registers lie within 28.4 ps of the mean in the
flow's own measure (42.7 ps at global route).

ECO
---

The ECO repaired the routed database with its extracted parasitics: 6
slew buffers in 7 nets and 232 hold buffers for 223 hold endpoints, 238
new or resized cells, each with a free site on either side. It then
removed the wires of all 133,204 nets and routed the block again along
the incremental global route. Detailed routing ended with no violation in
47 minutes, with no DRT-1231, and the stage took the ECO. On the ECO's
own extraction, setup misses by 0.8 ps at SS at one endpoint and hold by
0.9 ps at FF (1.3 ps in all); hold at SS meets by 8.5 ps. The stage runs
one round of repair, so these stand. (The setting ``eco(max_rounds)`` is
read by no script.)

The clk_core tree ends with a mean latency of 440 ps at SS and 105 ps of
skew; port registers lie within 27.7 ps of the mean in the flow's measure.

Route picture: ``r07_route.png`` (M2 to M7 wires and the macros of the
detailed route before the ECO, which routed the same nets again).

Sign-off
--------

The project's own checks (``make signoff-own``) all passed on the final
files: ``reset-x`` (7 control outputs known for 2,000 core cycles),
``slvt-share`` (0.83%, 1,097 of 132,317 cells), ``check-stack``,
``scan-sim-final`` (16 chains, 1,935 shifts) and ``check-floorplan``
(45.1% over the L, 24,508 flops in 16 chains).

``signoff run --record`` read the final files in four runs side by side
(``r07_logic``, ``r07_layout``, ``r07_timing``, ``r07_clocks``), each with
the checks that the layout or the netlist can change. The checks of the
RTL and the bench alone (lock, design, bench, coverage, mutants) did not
change since the whole run on r06. In ``r07_logic``, size, structure,
equiv, crossings and gatesim passed, and rtl matched every output,
register and macro input of the RTL (456 of 77,651 compare points rest on
20,000 random cycles rather than a proof, as the check notes), so its
pending row is removed. goals stopped with an error in that run, since its
figures come from the bench, which it did not run; the whole run on r06
passed them.

In ``r07_timing``, electrical (no pin over its slew or load limit),
corners and parasitics passed and slack is open:

- func: setup -0.8 ps at SS (one of 50,838 endpoints, the resume lane
  select into ``res_data[94]``), +107.6 ps at TT, +148.1 ps at FF; hold
  -0.9 ps at FF (two endpoints, 1.3 ps in all), +3.3 ps at TT, +8.5 ps at
  SS.
- shift and capture: setup -90.1 ps at SS (9 and 10 endpoints). The five
  worst reported in each mode run from ``rst_core_n`` through the
  test-mode reset bypass to local reset registers, under the 909 ps
  maximum delay. Synthesis now keeps each module's local reset register,
  where r06 had one shared flop (+149.6 ps there), and the flow's timing
  repair after the tree reads the func constraints, where ``test_mode``
  holds the bypass off. Nothing repaired these paths.

In ``r07_layout``, placement, grid, lvs, power (131.0 mW at SS on the
workload test), macros, ir (1.99%, 12.5 mV on VSS), routing (979,594 um
of wire, no violation) and drc passed; antenna has no rules in this kit.

In ``r07_clocks``, clocks (clk_core port registers within 30.2 ps of the
mean at SS against 45.45 ps, clock-pin slew at most 52.7 ps at TT), sdc,
constrained and exceptions passed. The run took 93 minutes, most of it in
one audit of each mode at SS.

Of the checks that the layout or netlist can change, slack is the only one
open on r07; goals ran without the bench and stopped on that.
