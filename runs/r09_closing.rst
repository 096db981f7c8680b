Closing run: scan enable timed, clock-slew limit, hold by threshold swaps
=========================================================================

Flow of commit 50c81c1 (RTL of fd5cc55, unchanged), built on 8 threads in a
fresh clone with an empty build folder and an empty ``HOME``. Outline
306 x 270 um.

Three changes since r08 reach the layout:

- Shift no longer holds ``scan_en`` by case analysis, so its network to every
  scan mux and clock-gate test enable is timed at 40% of the 10 ns shift
  period. The ECO repairs hold once more with ``scan_en`` free and
  ``test_mode`` at 1. On the r08 layout the ``res_data`` port registers beside
  the ``scan_en`` port had missed hold by 16.7 ps at FF that way.
- Every mode sets a clock-slew limit of 160 ps with ``set_max_transition
  -clock_path`` (*Design plan*, section Clocking). The clock ports are driven
  by a ``BUFx16f``, because the ``BUFx4`` of the other inputs gave the
  ``clk_core`` root buffer 190 ps at SS on r08. This moved every clock
  arrival about 50 ps earlier (the tree's mean latency at SS after the tree
  fell from 443 to 394 ps) and the stages after placement took slightly
  different paths from r08's.
- ``eco_vt`` also repairs hold by slower threshold swaps (see below).

The first ``make gds`` ran synthesis to GDS in 2 h 15 min
(``logs/times.txt``). Synthesis had first stopped twice for 25 minutes with
no progress, because ``env -i`` had left ``TERM`` unset (see the README).

=====================================  ==========
stage                                  time (s)
=====================================  ==========
synthesis                              87
scan, floorplan and power grid         141
global and detailed placement          315
clock trees                            566
global route                           1,587
detailed route                         2,492
ECO                                    2,653
eco_vt, finish and GDS                 273
=====================================  ==========

Stages
------

Func mode from ``reports/STAGE_timing.txt``:

=====================  ================  =========  ================  =============
stage                  setup SS (ps)     hold SS    hold FF (ps)      cells
=====================  ================  =========  ================  =============
global route           -30.3 / -224.9    +4.9       -12.3 / -683      132,409
detailed route         -9.0 / -23.9      -14.7      -17.2 / -472      132,409
ECO                    -14.4 / -21.6     +15.4      -1.6 / -2.9       133,389
eco_vt                 +6.7 / 0          +15.4      +2.2 / 0          133,389
eco_vt, test_mode 1    +6.7 / 0          +15.4      +2.2 / 0
=====================  ================  =========  ================  =============

Detailed routing ended with no violation. The ECO fixed 9 slew misses with
8 buffers, repaired setup with ``test_mode`` at 1 by resizing 15 cells (12
threshold swaps), and inserted 971 hold buffers at FF. Its new hold repair
with ``scan_en`` free found 41 endpoints under 5 ps and met them with one
buffer on the ``scan_en`` branch to the ``res_data`` port registers. All
133,535 nets were routed again with no violation left.

Once routed again, hold read -1.6 and -1.4 ps at FF on two paths from the
input ``sus_wave[1]`` to ``u_suspend_in`` registers, whose clock arrives
45 ps after the mean. Hold buffers would need another routing pass, so
``eco_vt`` now takes each endpoint under 2 ps at FF, names the cells of its
path from the endpoint back, and moves them one threshold slower while each
cell keeps 5 ps of setup at SS. Nine swaps (eight ``AO21x1`` and the port
buffer of ``sus_wave[1]``, L to R) raised hold to +2.2 ps. Three setup
swaps (L to SL) brought setup to +6.7 ps.

In its first form ``eco_vt`` let ``repair_timing -sequence vt_swap`` turn the
hold buffer ``hold38553`` (``HB4xp67``) into a ``BUFx4``, a cell of the same
footprint whose pins lie elsewhere under the routed vias. Hold buffers are
now held out of those swaps, and a swap to another cell stops the stage.
That run was not signed off. The func report of that session also read
-1176 ps of setup, against +6.7 ps with ``test_mode`` at 1 from the same
session: arrival times stay stale after swaps made by odb until a change of
case analysis forces a full update, so the test-mode report now comes first.

Cell area is 19,454.2 um2 (r08: 19,404.1) and the SLVT share 0.8%.

Picture: ``r09_final.png`` (``make picture``: placed cells, macros, the notch
and the L outline; filler, decap and tap cells pale).

Sign-off
--------

``make signoff RUN=r09`` then ran the whole ``signoff run --record``
(``build/signoff/full``, 8 threads, 2 h 3 min) and, beside it, the own
checks. Its verdict was SIGNOFF FAIL.

- mutants is open, 25 of 30 caught (83%, bar 85%) and 18 of 20 in control
  logic, under its row in ``signoff/pending``. Mutant 5 is now caught by
  the reset-exit table; the survivors are 8, 13, 17, 18, 28, 90 and 95.
- sdc failed on the clock ports' driver, 30 of 33 items:

  ::

      fail driver/func: clk_core, clk_mem: driven by BUFx16f_ASAP7_75t_R,
      and the specification has BUFx4_ASAP7_75t_R

  The same fails in shift and capture. See Release constraints below.

Every other check passed: lock, size, structure, design, bench, placement,
equiv, coverage, crossings, gatesim, grid, lvs, rtl, drc, macros, power,
parasitics, electrical, slack and corners, constrained, exceptions, clocks, ir, routing and goals.

Worst slack from the run, in ps (setup / hold):

=========  ===============  ===============  ===============
mode       SS               TT               FF
=========  ===============  ===============  ===============
func       +6.7 / +15.4     +113.6 / +9.2    +151.7 / +2.2
shift      +16.0 / +15.4    +226.2 / +9.2    +347.3 / +2.2
capture    +6.7 / +15.4     +113.6 / +9.2    +151.7 / +2.2
=========  ===============  ===============  ===============

The worst ``scan_en`` path in shift has +3,000.5 ps of setup at SS (to the
scan enable of ``g_pair[3].u_pair.g_write_entry[1].entry[121]``) and
+25.0 ps of hold at FF (to ``res_data[450]``), where r08's layout missed by
16.7 ps.

Other figures of the run: port registers of clk_core within 41.0 ps of the
mean arrival at SS in func (bar 45.45 ps) and of clk_mem within 22.8 ps,
clock-pin slew 52.1 ps at TT (bar 60 ps), static IR drop 1.99% on VSS
(12.5 mV) and 1.93% on VDD, 131.0 mW at SS on the workload test (macros
78.1 mW), 980,912 um of wire, line and branch coverage 99.87% and 99.34%,
no router violation, DRC clean on the windows drawn and LVS with every net
connected. The run wrote ``runs/signoff.csv``.

The own checks passed beside the run (``build/signoff/own.log``):
``reset-x``, ``slvt-share`` (0.84%, 1,115 of 133,390 cells),
``check-stack``, ``scan-sim-final``, ``check-floorplan``, ``handoff-check``
(1,854 pins in four views, nine views against the manifest of run r09),
``clock-slew`` (worst 106.0 ps at SS at ``clkbuf_0_clk_core/A``, limit
160 ps) and ``clock-report``.

=====================  ==================  ==================
figure                 r08                 r09
=====================  ==================  ==================
setup SS (func)        +7.8 ps             +6.7 ps
hold FF                +1.9 ps             +2.2 ps
cells after the ECO    132,897             133,389
cell area              19,404.1 um2        19,454.2 um2
mutants                24 of 30            25 of 30
``scan_en`` hold FF    -16.7 ps (untimed)  +25.0 ps
=====================  ==================  ==================

Release constraints on this layout
----------------------------------

The early run of ``make ci`` and the whole run both failed ``sdc`` on the
driver of the clock ports: the specification's limits give every port, the
clocks too, a ``BUFx4_ASAP7_75t_R``. Commit 9110a62 restores it and sets
the clock-slew limit to 227 ps. The layout was not built again. On this
layout with those constraints:

- ``make clock-slew`` passed: 175.1 ps at SS, 136.6 ps at TT, 119.9 ps at
  FF, each at ``clkbuf_0_clk_core/A``, which the ``BUFx4`` drives through
  the wire from the port.
- ``signoff run --only sdc,constrained,exceptions,slack,clocks,electrical``
  (``build/signoff/r09_spec``, 1 h 36 min on 4 threads) passed electrical
  and failed slack:

  ::

      FAIL  slack        52 of 54 items passed, 1970 s
              fail setup/shift/SS: -0.032731 ns (at least 0), rst_core_n to
              g_pair[2].u_pair.rst_local_n$_DFF_P_/D; 6 of 75532 endpoints
              miss, by 0.1516 ns in all

  The same six endpoints miss in capture. The clocks now arrive about
  47 ps later at SS, and the input delay of ``rst_core_n`` counts from the
  register at the mean arrival, against a 909 ps bound that ignores the
  capturing clock's latency. This is the path that the ECO's test-mode
  repair closed on r08 with the same driver, so the fix is to build the
  layout again with the release constraints.
- The same run passed sdc (33 of 33 items, the driver items included),
  constrained, exceptions and clocks.
- ``make clock-report`` gave the insertion delays quoted in the integration
  notes: ``clk_core`` 390.2 / 435.1 / 483.6 ps at SS and 236.5 / 263.1 /
  297.7 ps at FF (minimum, mean, maximum).

The ``--release`` run on this build was stopped after 14 checks, when
memory ran short beside the whole run; mutants had failed under the release
bars by then.

