===============
Release history
===============

Release 1.0 (commit 01dfc68) is the first signed-off layout of
``fafe_csp``, run r10. Release 1.1 (commit b7bb5e5) adds the hash shift as a
functional ECO on that routed layout, run r11, with no cell of release 1.0
moved. At commit b7bb5e5 one ``make signoff`` rebuilt both layouts from a
clean checkout and signed both off again, run r13. Release 1.2 carries the
function of release 1.1 in the RTL on a new layout, so the ECO's patches and
its sign-off configuration are no longer in the repository. Release 1.3
mends three RTL faults of release 1.2 on a new layout, run r17.

Every figure below names its run, and the run table and run records hold
the tool lines behind it.


Release 1.3
-----------

Release 1.3 mends three faults of release 1.2's RTL, each with a bench test
that fails on that RTL, on a new layout with release 1.0's pins, outline
and SRAM positions. It is signed off in run r17: its whole ``signoff run
--record`` inside ``make signoff NUM_THREADS=12`` gave **SIGNOFF PASS**,
29 passed, and every own check passed (run record r17). Setup is
+7.5 ps at SS, hold +5.4 ps at FF, port skew 23.7 ps at SS, clock-pin
slew 43.8 ps at TT (the release aim of 54 ps, missed in release 1.2, is
met), drop 1.99% and power 133.5 mW.

- A bin's age wrapped at 65,536 cycles, so a bin could miss a limit near
  65,535 for ever, or age out hundreds of cycles late after age-out had
  been off. The age now stops at 65,535 (test ``age_limit``).
- With age-out off, the pool and the spill ring could fill with bins below
  32 rays, and the block then stopped for good. Every bin now issues while
  the ring is full and ``sus_ready`` is low for lack of slots (tests
  ``ring_full`` and ``ring_stuck``; the second hangs on release 1.2's RTL
  and on the mutant without the rule).
- The last reads of an all-live resume wave took the arbitration of the
  next wave, so a 32-ray all-live wave lost cycles in its last row to
  suspend writes. Each read now carries its own wave's flag (test
  ``all_live_resume``).

The layout is run r16 up to the threshold swaps (detailed route, ECO,
swaps) and run r17 after them. The clock-pin ECO now also splits a leaf net
that drives only registers, where 17 pins of two gated nets read up to
70.8 ps at SS, and the new ``eco_hold`` stage repairs by threshold swaps the
hold misses that its reroute leaves (*Design plan*, Leaves).

- ``make signoff NUM_THREADS=12`` at the release's commit builds every
  stage and signs off. The stages took 5 h 36 min (``eco_clock`` on 14
  threads) and the sign-off 2 h 59 min beside a CI run, over G8's 5 h
  (*Design review*). Run r17's stages were built in a working checkout,
  in two sessions, and not yet from a clean clone.
- The timing models change (*Integration notes*, Release 1.3).
- On one gated leaf net every register moved to the new buffer, so the old
  leaf buffer drives a net with no load. The structure check passes it.


Release 1.2
-----------

Release 1.2 is a new layout with release 1.1's function in ``rtl/`` and
release 1.0's pins, outline and SRAM positions (*Design plan*, Release 1.2:
base layer). It is signed off in run r15: its whole ``signoff run
--record`` inside ``make signoff NUM_THREADS=8`` gave **SIGNOFF PASS**, 29
passed, and every own check passed (run record r15). Setup is +8.2 ps at
SS, hold +6.9 ps at FF, port skew 30.1 ps at SS, clock-pin slew 56.1 ps at
TT (the release aim of 54 ps is missed), drop 1.99% and power 133.0 mW.

- Run r14 is its first layout. Its whole ``signoff run --record`` (``make
  signoff NUM_THREADS=8`` on the built stages, 2 h 8 min) passed 28 checks
  and failed ``clocks``: one register clock pin read 63.2 ps at TT against
  60 ps. Setup was +9.1 ps at SS, hold +6.3 ps at FF, port skew 29.7 ps at
  SS, drop 1.99%, power 133.0 mW, and the own checks all passed (run
  record r14).
- The ``eco_clock`` stage moves that register behind the nearest leaf
  buffer and routes the block again; its layout is run r15.
- ``make signoff`` at the release's commit (8b3101c) builds every stage
  and signs off. For r14 the stages took 4 h 25 min on 8 threads (detailed route
  1 h 29 min, the ECO stage with its whole reroute 1 h 53 min), and
  ``eco_clock`` added 52 min on 14 threads, so with sign-off the command
  takes about 7 h 20 min, over G8's 5 h (*Design review*). Routing only the ECO's changed nets was tried on r14's routed
  database and did not save time: the router restarted on pins without an
  access point (DRT-1231) and kept thousands of spacing violations.

Rebuilding an old release
-------------------------

Each release builds from its own commit in a fresh clone, with the tools of
its README, ``FLOW_HOME`` set and ``TERM`` set. Release 1.0 was closed with
these commands, as its README gives them:

::

    git checkout 01dfc68
    make ci
    make gds
    make signoff RUN=r10
    make handoff RUN=r10

``make signoff`` alone builds every stage from a clean checkout to the GDS
and then signs off, so ``make gds`` only splits the build from the sign-off.
The hand-off views go to ``build/fafe_csp/handoff/``.

Releases 1.2 and 1.3 are each rebuilt and signed off by one command at
their commits (8b3101c on 8 threads, and 875324b for release 1.3 on 12):

::

    make signoff NUM_THREADS=8     # release 1.2
    make signoff NUM_THREADS=12    # release 1.3

Release 1.1 is rebuilt and signed off by one command:

::

    git checkout b7bb5e5
    make signoff

It builds release 1.0 into ``build/fafe_csp`` and the ECO on it into
``build/fafe_csp_eco`` (``make eco-gds``: patched sources, resynthesis,
patch, placement and incremental routing, timing, GDS). It then runs the
whole ``signoff run --record`` of both configurations one after the other
on 8 threads (``SIGNOFF_RUN_THREADS``, folders ``build/signoff/full`` and
``build/signoff/eco_full``), with the own checks of both layouts beside them
(``make signoff-own`` and ``make signoff-own-eco``, logs
``build/signoff/own.log`` and ``own_eco.log``), and fails when any of them
fails. Run r13 ran it as ``make signoff NUM_THREADS=8``, 8 being the default.

- Plan about 2 h 15 min for the release flow on 8 threads, 40 minutes for
  the ECO and 2 h for each sign-off run, about 7 h in all.
- The two runs do not fit side by side in 47 GB. Each ``signoff`` process
  alone took up to 20 GB, and in run r12 the kernel killed the ECO's run.
- ``make handoff RUN=<run>`` writes the views of release 1.1 into
  ``build/fafe_csp_eco/handoff/``, and ``make handoff-views`` those of
  release 1.0 into ``build/fafe_csp/handoff/``.

At that commit ``make ci`` also ran ``lock``, ``design`` and ``bench`` on
the ECO's configuration (the patched copies of the RTL and testbench) and
the bin-count check.


Release 1.1
-----------

Release 1.1 adds the hash shift, a functional change made as an ECO on the
routed layout of release 1.0 (run r10). The hash key packet (select 0)
takes a shift ``t`` in ``value[17:16]``, and the set of a shader becomes
``((s ^ key) >> t)[7:0] ^ ((s ^ key) >> t)[15:8]`` mod 4. With ``t`` = 0,
the reset value, the block behaves exactly as release 1.0. With ``t`` set
to the trailing zero bits of the shader step, sixteen shaders below 256 in
any step from 1 to 8 put four shaders in each set, where steps of four used
to land in one set and evict (*Interface specification*, Gather, and
*Design plan*, Release 1.1: hash shift).

The make targets, folders and sign-off configuration named in this section
are those of commit b7bb5e5.

``rtl/`` and ``tb/`` stayed as release 1.0 had them, and ``make gds`` still
rebuilt r10's layout exactly. The RTL and testbench changes were patches
under ``eco/``, and ``make eco-gds`` made the ECO on the rebuilt database:

- 148 cells added, 26 removed and no cell moved.
- The clock trees, pins, outline, grid and scan chains unchanged.
- The four key flops that the release netlist kept were reused, and no
  register was added.
- On a clean build, ``make gds`` and ``make eco-gds`` gave the same ECO
  database as the ECO on r10's own database (run record r11).

.. image:: ../runs/r11_eco.png
   :alt: Placed cells and macros of release 1.1, run r11

Final layout of release 1.1 (run r11). The L outline has the traversal
unit's notch at the northeast (hatched). The register banks of pairs 0 and 1
lie along the top of the west arm and those of pairs 2 and 3 in the south
arm (green), the four header macros are stacked at the elbow, and the placed
logic (blue) fills the space between them. The 148 cells of the ECO are
drawn enlarged in orange: the key fold beside the suspend input and the set
logic in the gather. Filler, decap and tap cells are pale.

Sign-off
~~~~~~~~

- **One command from a clean checkout** (run record r13). ``make signoff
  NUM_THREADS=8`` at commit b7bb5e5 rebuilt the layouts of r10 and r11
  exactly (equal digests at every stage, same ``final.v``) in 3 h 4 min.
  Release 1.0's whole ``signoff run --record`` gave **SIGNOFF PASS**, 28
  passed, with r10's figures. The ECO's whole run, which follows it in the
  same command, gave **SIGNOFF PASS**, 29 passed, with r11's figures. Both
  own-check sets passed, and the command ended with status 0 after 7 h
  32 min on one machine of 15 cores and 47 GB.
- **Sign-off of the ECO** (``signoff/fafe_csp_eco.toml``, the locked
  limits with a ``[frozen]`` table against the r10 database and the ECO's
  goals). The whole ``signoff run --record`` of run r11 gave **SIGNOFF
  PASS**, 29 passed, in 2 h 5 min on 8 threads, on r10's own database.
- **Own checks** on both layouts (``make signoff-own``, ``make
  signoff-own-eco``, inside r13's ``make signoff``) all passed: bin-count
  guard, reset X, SLVT share, stack, floorplan of release 1.0, scan shift
  through all 16 chains, hand-off pins and manifest, pins against release
  1.0's abstract, clock slew and clock report. ``make
  signoff-own-eco-fault`` saw each fail on its bad input (r11).
- **Testbench after the run.** Commits 71ba930 and 44d95cd before r13, and
  3fd2f7b, 65a7961, 6851d22 and a703e2f after it, change only the ECO's
  testbench patch, the interface specification and make targets outside
  ``make signoff``. On the ECO configuration at a703e2f, ``signoff run
  --only lock,design,bench,coverage,mutants,gatesim`` passed with the ECO
  netlist of r11, which equals r13's. The bench catches 28 of 30 mutants
  (control 18 of 20), and ``make eco-bench-seeds`` passes every bench run
  with seeds 1 to 33.
- Pending: none.

On the ECO's layout the own checks ran with ``BUILD`` set to its folder,
without ``check-floorplan`` (the ECO leaves ``place.odb`` alone), and with
two more:

- ``eco-bins-check``: the patched RTL elaborates at 16 and 32 bins and
  stops at 24.
- ``handoff-pins-release``: the abstract of 1.1 has the pins of release
  1.0's abstract, shapes included.

``make eco-bench-seeds`` stood outside CI and ``make signoff``. It built
release 1.1's testbench with Verilator and the flags of the signoff
command's bench check, and ran each of its 12 runs with seeds 1 to 33
(build in ``build/bench_seeds/eco``). On 4 threads (``NUM_THREADS=4``) all
396 runs passed in 2 min 9 s, 45 s of it for the build. ``make
eco-bench-seeds-fault`` ran release 1.0's frozen testbench with the spill
test at seeds 5, 16 and 24, where it finds the ring empty at the spill base
change, and passed only when the sweep ended in ``BENCH SEEDS FAIL 3 of 3
runs`` (37 s on 4 threads). Debian's Verilator 5.032 fails every run of
release 1.0's bench with a null pointer in the reference model, so the
sweep takes ``verilator`` from ``PATH`` and prints its version.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 20 31 27

   * - Target
     - Specification
     - Release 1.1 (r11)
     - Release 1.0 (r10)
   * - Core clock
     - 909 ps (1.1 GHz)
     - Setup +5.3 ps at SS in func and capture, +8.1 ps in shift, +118.9 ps
       at TT, +162.4 ps at FF
     - +5.3 ps, +9.6 ps in shift, +118.4 ps at TT, +162.3 ps at FF
   * - Hold
     - Met
     - +2.6 ps at FF in every mode, +7.0 ps at TT, +7.2 ps at SS
     - The same
   * - Port skew (``clk_core``)
     - At most 45.45 ps
     - 40.5 ps at SS (``clk_mem`` 21.4 ps)
     - 40.4 ps
   * - Clock-pin slew
     - At most 60 ps
     - 59.4 ps at TT
     - 59.4 ps
   * - Clock-tree slew
     - At most 227 ps (own limit)
     - 191.9 ps at SS, at the ``clk_core`` root buffer
     - 191.9 ps
   * - Hash set load, steps 1 to 8 with the shift
     - At most 4 shaders in a set
     - 4
     - No shift (steps of four: 16 in one set)
   * - Hash evictions, same runs
     - 0
     - 0
     - No shift
   * - ECO: cells moved
     - 0
     - 0
     -
   * - ECO: nets rerouted
     - At most 430 (*Design plan*, Release 1.1: hash shift)
     - 317
     -
   * - Suspend and resume wave, 32 rays all live
     - 32 cycles
     - 32 cycles
     - 32 cycles
   * - Resume latency
     - At most 9 cycles
     - 8 cycles
     - 8 cycles
   * - Die area
     - At most 82,620 um2
     - 66,096 um2 (the L in a 306 x 270 um box)
     - The same
   * - SLVT share
     - At most 25%
     - 0.85% (1,134 of 133,184 cells)
     - 0.85% (1,134 of 133,062)
   * - Static IR drop
     - At most 3% per rail
     - 1.99% (12.5 mV)
     - 1.99%
   * - Power
     - No limit set
     - 131.1 mW at SS on the workload test
     - 131.1 mW
   * - Size
     - About 50,000 cells (estimate)
     - 112,385 at synthesis, 133,184 placed
     - 112,420 and 133,062
   * - Coverage
     - 90% of lines and branches
     - 99.87% and 99.34%
     - The same
   * - Mutants
     - 85% caught
     - 28 of 30, control 18 of 20, with the bench of 44d95cd (27 of 30 in
       r11)
     - 27 of 30, control 18 of 20

The figures of r11 come from its whole sign-off run (run record r11), and
the clock-tree slew from ``make clock-slew`` on its layout. Those of r10
come from r10's whole run (see Release 1.0). Every margin of r10 moved by
0.5 ps or less, except setup in shift at SS (+8.1 ps against +9.6 ps).

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

- ``make signoff`` takes 7 h 32 min on this machine (run r13), because the
  two whole runs cannot share its 47 GB of memory.
- The ``clk_core`` root buffer reads 191.9 ps at SS against the 227 ps
  limit, because the specification's ``BUFx4`` drives 148 um of unbuffered
  wire from the west-edge port to the root (run record r10, *Clock root of
  release 1.0*). A fixed buffer at each clock port, a wide rule on the port
  net and gated trees started beside their gates belong to the next
  base-layer release, since the ECO freezes the tree.
- Thin margins, as in r10: clock-pin slew 59.4 ps against 60 ps at TT,
  port skew 40.4 ps against 45.45 ps at SS, hold +2.6 ps at FF.
- SRAM timing and power are estimates, because the macro views are typical
  only. The timing models hold no early clock-to-output (*Integration
  notes*, Timing model figures).
- The earliest valid edges of the reset-exit table are the fastest that a
  probe found, not a proof.
- The release 1.0 bench fails ``+test=spill`` with seeds 5, 16 and 24 (of 1
  to 33), with "ring empty at the spill base change". Its 16 random waves
  need not bring a pair below 16 free slots, so nothing spills before the
  base change. The block is not at fault, and the release 1.0 bench is
  frozen. The release 1.1 bench sends more waves until a ray is in the
  ring, and ``make eco-bench-seeds`` passes all twelve runs with seeds 1 to
  33. Sign-off runs seed 1.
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


Release 1.0
-----------

Release 1.0 is signed off. Run r10, its closing run, was built from a fresh
clone with an empty build folder and an empty ``HOME``. Its whole ``signoff
run --record`` gave **SIGNOFF PASS** (28 checks passed, the rest not
applicable), and ``signoff run --release`` on the same build gave **SIGNOFF
PASS** (29 passed, the record check included). No item was pending, so
``signoff/pending`` was removed.

- Mutants: the testbench catches 27 of the 30 drawn mutants (bar 26) and 18
  of the 20 in control logic. The check that caught two more bars any macro
  enable while the core logic is in reset or the block is idle (*Design
  plan*, Macro enables).
- The layout was built with the specification's ``BUFx4`` on every port,
  the clocks too, and a clock-slew limit of 227 ps. The ECO's test-mode
  repair closed the reset bypass that r09's layout had missed by 32.7 ps
  under these constraints.
- Some margins are thin: clock-pin slew is 59.4 ps against 60 ps at TT,
  port skew 40.4 ps against 45.45 ps at SS, and hold +2.6 ps at FF. Hold at
  the chip level, with the block's parasitics in flat timing, may read a few
  ps worse than the block alone.

The project's own checks passed on the same layout (see How release 1.0 was
run for the two that had to run again). The table gives r10's figures.

.. list-table::
   :header-rows: 1
   :widths: 24 22 34 20

   * - Target
     - Specification
     - Measured
     - Source
   * - Core clock
     - 909 ps (1.1 GHz)
     - Setup +5.3 ps at SS in func and capture, +9.6 ps in shift, +118.4 ps
       at TT, +162.3 ps at FF
     - r10 sign-off
   * - Hold
     - Met
     - +2.6 ps at FF in every mode, +7.0 ps at TT, +7.2 ps at SS
     - r10 sign-off
   * - Port skew (``clk_core``)
     - At most 45.45 ps
     - 40.4 ps at SS in func and capture (``clk_mem`` 21.4 ps)
     - r10 sign-off
   * - Clock-pin slew
     - At most 60 ps
     - 59.4 ps at TT
     - r10 sign-off
   * - Clock-tree slew
     - At most 227 ps (own limit)
     - 191.9 ps at SS, at the ``clk_core`` root buffer
     - r10, ``make clock-slew``
   * - Suspend wave, 32 rays all live
     - 32 cycles
     - 32 cycles
     - Bench ``test=workload``
   * - Resume wave, 32 rays all live
     - 32 cycles
     - 32 cycles
     - Bench ``test=workload``
   * - Suspend and resume throughput
     - 563 Gb/s each
     - 563 Gb/s each (16384 / (32 x 0.909 ns))
     - Bench
   * - Resume latency
     - At most 9 cycles
     - 8 cycles
     - Bench ``test=workload``
   * - Starting utilisation
     - 46%
     - 45.1% over the L
     - r10 placement
   * - Die area
     - At most 82,620 um2
     - 66,096 um2 (the L in a 306 x 270 um box)
     - Frozen outline
   * - SLVT share
     - At most 25%
     - 0.85% (1,134 of 133,062 cells)
     - r10, ``make slvt-share``
   * - Static IR drop
     - At most 3% per rail
     - 1.99% (12.5 mV) on VSS, 1.93% on VDD
     - r10 sign-off
   * - Power
     - No limit set
     - 131.1 mW at SS on the workload test (macros 78.1 mW)
     - r10 sign-off
   * - Size
     - About 50,000 cells (estimate)
     - 112,420 at synthesis (16 bins), 133,061 after the ECO
     - r10
   * - Coverage
     - 90% of lines and branches
     - 99.87% and 99.34%
     - Bench, r10 sign-off
   * - Mutants
     - 85% caught
     - 27 of 30 (90%), control 18 of 20
     - r10 sign-off

The requirements' 50,000 cells is an estimate made before the RTL. The
design synthesises to 112,420 cells at 16 bins, with nothing cut from the
function or added to it. Most flip-flops hold register data in flight (the
resume unit's assembly queues and slot buffer, the pairs' write and read
queues, the spill FIFOs), whose depths follow from the credit loops. The
specification's limits plan 100,000 cells and allow 1.5 times that, so the
size check passes. The outline was sized from the measured cells and macros
(45.1% of the 64,849 um2 core at placement). *Design plan*, Size, gives the
breakdown.

How release 1.0 was run
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is commit 01dfc68. Its layout is run r10 (row r10 of the run
table, run record r10, *Closing run: release constraints and the
macro-enable check*), built by the flow of commit c9a65cf. Every commit from
there to 01dfc68 changes only the testbench, the macro models and
documents, none of which the flow reads. Release 1.0 stays buildable from
commit 01dfc68, and the flow of release 1.1 builds the same database (run
record r10, *Release 1.0 rebuilt: mirroring made repeatable*).

- Whole ``signoff run --record`` (``build/signoff/full``, 8 threads, inside
  ``make signoff RUN=r10``): **SIGNOFF PASS**, 2 h 4 min.
- ``signoff run --release`` (``build/signoff/release``, 4 threads, beside
  the whole run): **SIGNOFF PASS**, 2 h 11 min, its record check passed
  against ``runs/signoff.csv``.
- Pending: none.
- Hand-off views (``make handoff RUN=r10``): ``handoff-check`` passed,
  1,854 signal pins agree in the abstract, the netlist and both timing
  models, and the nine views agree with the manifest of run r10.

Both sign-off runs judged the testbench of commit 5e04dcd. Its macro models
named the enable counter by its package scope, which Icarus cannot compile,
so ``reset-x`` and ``scan-sim-final`` failed inside that ``make signoff``,
which therefore ended in failure although the command passed. Commits
70bb48d and 60d22ad import the package in the model's body instead. ``make
signoff-own`` then passed every own check on the r10 layout (70bb48d). On
60d22ad ``reset-x`` and ``scan-sim-final`` passed again, ``make
signoff-own-fault`` saw every own check fail on its bad input, and
``signoff run --only bench,coverage,mutants,gatesim`` gave the whole run's
figures.

The closing run was made as a new user would make it, in a fresh clone with
an empty ``HOME`` and an empty build folder, following the README:

- ``make ci``: 873 s on 4 + 3 threads beside the flow, on commit c9a65cf.
  ``.ci/run`` on 60d22ad later passed in 865 s on 3 + 3 threads.
- ``make gds``: 2 h 12 min on 8 threads.
- ``make signoff RUN=r10``: the whole run, with the own checks and the
  hand-off views beside it, 2 h 4 min.
- ``make handoff RUN=r10``: 4 s, since ``make signoff`` had built the views
  and only the manifest was written again.

The run found one fault, in the testbench rather than the README. The macro
models' enable counter (see above) made ``make signoff`` end in failure on
its own checks and, in its first fix, failed ``make ci``. Nothing that the
README gives had to change.

Release 1.0 does not contain SRAM timing at SS or FF (the kit's macro views
are typical only, so every path through an SRAM is an estimate), a proof of
the earliest valid edges in the reset-exit table (they are the fastest that
a probe found), or chip-level flat timing with the block's parasitics.
