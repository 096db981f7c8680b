Closing run: release constraints and the macro-enable check
===========================================================

Flow of commit c9a65cf (RTL of fd5cc55, unchanged), built on 8 threads in a
fresh clone with an empty build folder and an empty ``HOME``; sign-off on
commit 5e04dcd, which changes only the testbench, the plan and the pending
list. Outline 306 x 270 um.

Two changes since r09 reach the layout, both in the constraints of commit
9110a62:

- The clock ports are driven by the specification's ``BUFx4``, as every
  other input, in place of r09's ``BUFx16f``. Every clock arrives about
  47 ps later at SS, and the slowest tree pin is the ``clk_core`` root
  buffer's input.
- The clock-slew limit is 227 ps, set with ``set_max_transition
  -clock_path`` in every mode (*Design plan*, section Clocking).

One change reaches sign-off only. The macro models count their enables, and
the testbench fails a run in which a macro is enabled while the core logic is
in reset or the block is idle (*Design plan*, section Macro enables). The
mutants row leaves ``signoff/pending``, which is now empty.

``make gds`` ran synthesis to GDS in 2 h 12 min (``logs/times.txt``), with no
stage run twice.

=====================================  ==========
stage                                  time (s)
=====================================  ==========
synthesis                              80
scan, floorplan and power grid         132
global and detailed placement          322
clock trees                            548
global route                           1,457
detailed route                         2,427
ECO                                    2,679
eco_vt, finish and GDS                 279
=====================================  ==========

Stages
------

Func mode from ``reports/STAGE_timing.txt``:

=====================  ================  =========  ================  =============
stage                  setup SS (ps)     hold SS    hold FF (ps)      cells
=====================  ================  =========  ================  =============
clock trees            -11.2 / -11.2     -49.0      -37.5 / -2,463    130,944
global route           -6.5 / -15.0      +9.3       -8.3 / -284       132,164
detailed route         +3.0 / 0          -12.0      -9.2 / -593       132,164
ECO                    -9.9 / -17.7      +7.2       +2.6 / 0          133,061
eco_vt                 +5.3 / 0          +7.2       +2.6 / 0          133,061
eco_vt, test_mode 1    +5.3 / 0          +7.2       +2.6 / 0
=====================  ================  =========  ================  =============

Global route was 23.8 ps better in setup than r09's and detailed routing
ended with no violation. The ECO started from the test-mode reset bypass
that r09's layout missed under these constraints. With ``test_mode`` at 1,
its setup repair found 10 endpoints, the worst at -96.5 ps to
``u_suspend_in.rst_local_n``, and met them with 16 resized cells (8 larger,
8 faster threshold):

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -96.533 |    -7424.4 |     -430.4 |     10
    final |       0 |      16 |        0 |      0 |     0 |    +0.0% |   11.819 |    -7327.9 |        0.0 |      0
    [INFO RSZ-0051] Resized 16 instances: 8 up, 0 up match, 0 down, 8 VT

It then fixed 7 slew misses with 6 buffers, inserted 890 hold buffers at FF
and one more with ``scan_en`` free, and routed all 133,290 nets again with no
violation. Setup then read -9.9 ps at SS to ``res_data[110]``, and
``eco_vt`` met it with one threshold swap (``place21043``, ``BUFx2`` L to
SL). No hold swap was needed.

Cell area is 19,419.9 um2 (r09: 19,454.2) and the SLVT share 0.9%.

Picture: ``r10_final.png`` (``make picture``: placed cells, macros, the notch
and the L outline; filler, decap and tap cells pale).

Sign-off
--------

``make signoff RUN=r10`` then ran the whole ``signoff run --record``
(``build/signoff/full``, 8 threads, 2 h 4 min) and, beside it, the own
checks and the hand-off views. ``signoff run --release`` ran beside it on 4
threads (``build/signoff/release``, 2 h 11 min). Both ended in SIGNOFF PASS:

::

    SIGNOFF PASS fafe_csp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fafe_csp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run's record check compared its figures with
``runs/signoff.csv``, which the whole run had rewritten about 25 minutes
before the release run ended; r09's figures in that file also lie within
its 2% bounds of r10's.

Every check of the whole run passed: lock, size, structure, design, bench,
coverage, equiv, gatesim, grid, mutants, rtl, lvs, drc, macros, power,
placement, crossings, parasitics, electrical, slack, corners, ir,
exceptions, constrained, clocks, sdc (33 of 33 items, the ports' driver
included), routing and goals. The test-mode reset bypass, which failed
slack on r09's layout under these constraints, now passes in shift and
capture.

Worst slack from the whole run, in ps (setup / hold):

=========  ===============  ===============  ===============
mode       SS               TT               FF
=========  ===============  ===============  ===============
func       +5.3 / +7.2      +118.4 / +7.0    +162.3 / +2.6
shift      +9.6 / +7.2      +225.3 / +7.0    +348.4 / +2.6
capture    +5.3 / +7.2      +118.4 / +7.0    +162.3 / +2.6
=========  ===============  ===============  ===============

The worst ``scan_en`` path in shift has +3,004.0 ps of setup at SS (to the
scan enable of ``g_pair[3].u_pair.g_write_entry[1].entry[121]``) and
+25.9 ps of hold at FF (to ``res_data[464]``).

Mutants: 27 of 30 caught (90%, bar 85%) and 18 of 20 in control logic.
Mutants 18 and 28 are caught by the macro-enable check, 18 because pair 0's
kept spill request enables a bank four cycles into the reset. The
survivors change no output that the specification fixes:

- 8 moves ``spl_rsp_ready`` only while one or two beats sit in the response
  FIFO. A refill owes at most three, so no beat is lost, and the
  specification lets ready fall without a transfer.
- 13 inverts the clock of one resume clock gate and changes only
  ``res_data`` of an invalid lane, which the specification leaves undefined.
- 17 ends the core-side flush two core cycles late in test mode. That only
  delays the first spill or refill request, which the specification bounds
  from below only.
- 90 no longer forces a write-entry clock gate of pair 0 open during reset.
  The write-queue entries have no reset value and every entry is written
  again before it is read.
- 95 writes an extra response FIFO word during a flush, which the flush
  clears or which goes to a refill that may complete, since a reset takes
  effect within three cycles.

Other figures of the whole run: port registers of clk_core within 40.4 ps
of the mean arrival at SS in func (bar 45.45 ps) and of clk_mem within
21.4 ps, clock-pin slew 59.4 ps at TT (bar 60 ps, at
``g_pair[2].u_pair.g_write_entry[1].entry[44]``), static IR drop 1.99% on
VSS (12.5 mV) and 1.93% on VDD, 131.1 mW at SS on the workload test
(macros 78.1 mW), 985,799 um of wire, line and branch coverage 99.87% and
99.34%, no router violation, DRC clean on the windows drawn and LVS with
every net connected. The run wrote ``runs/signoff.csv``.

Port skew and clock-pin slew are the thinnest margins, 5.0 ps and 0.6 ps.
The ``clk_core`` tree built for these constraints reaches its last sinks
later than r09's tree did under them (insertion 390.6 / 440.0 / 521.5 ps
at SS, against 390.2 / 435.1 / 483.6 ps), and its worst tree slew rose
from 175.1 to 191.9 ps at SS. The cause was not traced.

The own checks inside ``make signoff`` passed but two. ``reset-x`` and
``scan-sim-final`` stopped at compile: Icarus 13 rejects the assignment
``fakeram_256x128_pkg::enables++`` to a package variable by its scoped name.
The first fix imported the package in the model's header, which Icarus and
Verilator read, but the mutants check keeps only each macro model's header
for Yosys, and the dry run of ``make ci`` failed there. With the import in
the model's body (commit 60d22ad):

- ``make signoff-own`` on 70bb48d passed every own check on this layout
  (962 s): ``reset-x``, ``slvt-share`` (0.85%, 1,134 of 133,062 cells),
  ``check-stack``, ``scan-sim-final`` (16 chains, 1,935 shifts),
  ``check-floorplan``, ``handoff-check`` (1,854 pins in four views, nine
  views against the manifest of run r10), ``clock-slew`` (worst 191.9 ps at
  SS, 150.4 ps at TT and 132.4 ps at FF, each at ``clkbuf_0_clk_core/A``,
  limit 227 ps) and ``clock-report``;
- on 60d22ad, ``reset-x`` and ``scan-sim-final`` passed again (354 s), and
  ``signoff run --only bench,coverage,mutants,gatesim`` gave bench 14 of
  14, gatesim 20 of 20 and mutants 27 of 30 with control 18 of 20;
- ``make signoff-own-fault`` on 60d22ad failed each own check on its bad
  input as intended (1,062 s), ``reset-x`` and ``scan-sim-final`` with the
  new models included.

=====================  ==================  ==================
figure                 r09                 r10
=====================  ==================  ==================
clock port driver      ``BUFx16f``         ``BUFx4``
setup SS (func)        +6.7 ps             +5.3 ps
hold FF                +2.2 ps             +2.6 ps
clock-tree slew SS     106.0 ps            191.9 ps
cells after the ECO    133,389             133,061
cell area              19,454.2 um2        19,419.9 um2
mutants                25 of 30            27 of 30
``scan_en`` hold FF    +25.0 ps            +25.9 ps
=====================  ==================  ==================
