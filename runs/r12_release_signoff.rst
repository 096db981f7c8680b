Release 1.1 signed off from a clean checkout
=============================================

``make signoff NUM_THREADS=8`` ran as one command in a fresh clone of
commit 4ae818e, with an empty build folder and an empty ``HOME``. It built
release 1.0 and the ECO of release 1.1, ran the own checks of both
layouts, and started the whole ``signoff run --record`` of both
configurations side by side on 6 threads each. Release 1.0's run gave
SIGNOFF PASS. The ECO's run was killed by the kernel when the machine ran
out of memory, so the command ended in failure after 4 h 53 min. The ECO's
whole run was then started again on the same build and commit, with the
command line that ``make signoff`` uses.

Build
-----

=====================================  ==========
step                                   time (s)
=====================================  ==========
synthesis to placement                 531
clock trees (``cts``, ``cts_mirror``)  590
global route                           1,438
detailed route                         2,522
ECO, threshold swaps, finish, GDS      2,872
ECO of release 1.1 (``eco-gds``)       about 2,160
=====================================  ==========

The release flow took 2 h 13 min and the ECO 36 min. The build repeated
runs r10 and r11:

- ``cts.odb`` is byte for byte that of build c4 (record *Release 1.0
  rebuilt: mirroring made repeatable*).
- The global route database has c4's and r10's DEF and guide digests
  (``scripts/db_digest.tcl``).
- ``final.v`` of release 1.0 equals r10's, and the ECO's ``final.v``
  equals r11's (md5).

Release 1.0, whole run
----------------------

``signoff run signoff/fafe_csp.toml -j 6 --record`` (folder
``build/signoff/full``) gave **SIGNOFF PASS**, 28 passed, with ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
applicable. Its recorded figures equal r10's rows of ``signoff.csv``, which
the run left unchanged.

================================  ==========================  ==========================
figure                            r12                         r10
================================  ==========================  ==========================
setup, func and capture, SS       +5.3 ps                     +5.3 ps
setup, shift, SS                  +9.6 ps                     +9.6 ps
setup, func, TT and FF            +118.4 ps, +162.3 ps        +118.4 ps, +162.3 ps
hold, FF, TT and SS               +2.6 ps, +7.0 ps, +7.2 ps   +2.6 ps, +7.0 ps, +7.2 ps
clock-pin slew, TT                59.4 ps                     59.4 ps
placed cells                      133,062                     133,062
wire length                       985,799 um                  985,799 um
power, SS workload                131.1 mW                    131.1 mW
static drop                       1.99%                       1.99%
mutants, all and control          27 of 30, 18 of 20          27 of 30, 18 of 20
coverage, lines and branches      99.87%, 99.34%              99.87%, 99.34%
================================  ==========================  ==========================

The longest checks were routing (7,459 s) and clocks (7,275 s).

Memory
------

Each ``signoff`` process held 9 to 14 GB for most of its run and up to
20 GB at times. At 20:06 the two together held 36.8 GB and the machine had
1.7 GB left. At 20:32, 57 minutes into the ECO's run, the kernel's
out-of-memory killer ended it (18 checks had passed, none had failed), and
release 1.0's run went on. ``make signoff`` now runs the two whole runs one
after the other on 8 threads, with the own checks beside them (commit
6f2e48d). That target has not yet run as one command, and needs about 7 h.

ECO of release 1.1, whole run
-----------------------------

``signoff run signoff/fafe_csp_eco.toml -j 6 --record`` started again at
20:35 (folder ``build/signoff/eco_full2``), beside the last 74 minutes of
release 1.0's run. Its processes were marked as the kernel's first choice
to kill (``oom_score_adj`` 1000), so that a second shortage would end this
run and keep release 1.0's.

It gave **SIGNOFF PASS**, 29 passed, with ``antenna``, ``rebuilt``,
``levels``, ``faults`` and ``record`` not applicable, and ended at 22:39
after 2 h 4 min. Every figure equals r11's, and ``signoff.csv`` was left
unchanged.

================================  ==========================
figure                            r12, as r11
================================  ==========================
setup, func and capture, SS       +5.3 ps
setup, shift, SS                  +8.1 ps
setup, func, TT and FF            +118.9 ps, +162.4 ps
hold, FF, TT and SS               +2.6 ps, +7.0 ps, +7.2 ps
clock-pin slew, TT                59.4 ps
cells added, removed, resized     148, 26, 0
cells moved, nets rerouted        0, 317
placed cells                      133,184
wire length                       988,206 um
mutants, all and control          27 of 30, 18 of 20
================================  ==========================

Both configurations therefore passed their whole runs on one clean build
of commit 4ae818e, but not inside one command.

Own checks
----------

``make signoff-own`` and ``make signoff-own-eco`` ran inside ``make
signoff`` beside the two runs and passed:

::

    RESET X PASS 7 control outputs known for 2000 core cycles after a 32 ns reset
    SLVT SHARE PASS 0.85% SLVT (1134 of 133062 standard cells, 1102118 fill, 8122 taps, 12 macros left out), limit 25%
    SCAN SHIFT PASS 16 chains, 1935 shifts
    HANDOFF MANIFEST PASS 9 views agree with the manifest of run unrecorded, commit 4ae818e784b75eebd40dab9b3b8614c5b3e99a2a
    CLOCK SLEW PASS SS func: worst 191.9 ps at clkbuf_0_clk_core/A (buffer), limit 227.0 ps, 32358 pins
    signoff-own: all passed

    BINS CHECK PASS
    SLVT SHARE PASS 0.85% SLVT (1134 of 133184 standard cells, 1101856 fill, 8122 taps, 12 macros left out), limit 25%
    SCAN SHIFT PASS 16 chains, 1935 shifts
    LEF PINS PASS 1856 pins equal, shapes included
    CLOCK REPORT PASS 9 sessions in 314 s
    signoff-own: all passed

The first block is from release 1.0's layout (the floorplan and stack
checks passed too), the second from the ECO's.

Testbench of release 1.1 after the run
--------------------------------------

Two later commits change only the ECO's testbench patch and the interface
specification, so the layouts above stand for them.

- 71ba930 adds tests for the survivors of the mutant draw with seed 3,
  which caught only 25 of 30 on the ECO configuration. With them the draw
  catches 29 of 30 (control 17 of 20), and the default draw 28 of 30
  (control 18 of 20, survivors 8, 13, 90 and 95). Survivor 17 of the
  default draw, the test-mode reset bypass, is now caught by the earliest
  refill request after a memory reset. Survivor 4 of seed 3 (the resume
  read credits, which the 8-deep beat queue makes redundant) and control
  survivors 98, 104 and 105 change nothing that the specification fixes.
- 44d95cd gives, in the interface specification, the edge from which a
  new hash setting applies to a notification and every cause of
  ``ntf_ready`` low, and the bench holds the block to both.

On the ECO configuration at 44d95cd, with the ECO netlist of r11 (whose
``final.v`` equals r12's), ``signoff run signoff/fafe_csp_eco.toml --only
lock,design,bench,coverage,mutants,gatesim -j 6`` passed all six checks:

::

    PASS  bench        16 of 16 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 101 s
    PASS  gatesim      24 of 24 items passed, 360 s
    PASS  mutants      2 of 2 items passed, 487 s
    figures: bench_suspend_wave_cycles=32 bench_resume_wave_cycles=32 bench_resume_latency_cycles=8 bench_hash_set_load=4 bench_hash_evictions=0

Mutants 28 of 30 and 18 of 20 (survivors 8, 13, 90 and 95), coverage
99.87% of lines and 99.34% of branches, and 9.4 s for all bench runs.
The draw with ``--seed 3`` at 44d95cd catches 29 of 30 (control 17 of
20). Its survivors are 4, 98, 104 and 105, which change nothing that the
specification fixes.

The layout picture of r12's ECO database (``scripts/layout_picture.py
--mark eco_hash_``) is byte for byte ``r11_eco.png``, so that picture
stands for this run.
