Release 1.1: make signoff as one command
========================================

``make signoff NUM_THREADS=8`` ran as one command in a fresh clone of
commit b7bb5e5, with an empty build folder and an empty ``HOME`` under
``env -i``. It built release 1.0 and the ECO of release 1.1, ran the own
checks of both layouts, and ran the whole ``signoff run --record`` of the
two configurations one after the other on 8 threads each.
Both runs gave **SIGNOFF PASS**, both own-check sets passed, and the
command ended with status 0 after 7 h 32 min (23:05 to 06:37).

::

    signoff: full: SIGNOFF PASS fafe_csp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: eco_full: SIGNOFF PASS fafe_csp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: both configurations signed off, own checks passed

Build
-----

==========================================  ==========
step                                        time (s)
==========================================  ==========
synthesis to placement                      546
clock trees (``cts``, ``cts_mirror``)       601
global route                                1,491
detailed route                              2,711
ECO, threshold swaps, finish, GDS           3,250
ECO of release 1.1 (``eco-gds``)            about 2,440
==========================================  ==========

The release flow took 2 h 23 min and the ECO 41 min, from 23:05 to 02:09.
The build repeated runs r10, r11 and r12:

- ``cts.odb`` is byte for byte that of r12.
- ``scripts/db_digest.tcl`` on every stage database, from ``scan`` to
  ``final``, gives the digests of clean build c4, which equal r10's
  (record *Release 1.0 rebuilt: mirroring made repeatable*). This is the
  third clean build with r10's layout at every stage.
- The reports of global and detailed routing are r12's files.
- ``final.v`` of release 1.0 equals r10's (md5 ``5db7c150``), and the ECO's
  ``final.v`` equals r11's (md5 ``0512f77f``).
- The ECO stage printed r11's frozen figures: 148 cells added, 26 removed,
  none resized or moved, and no routing violation.

Release 1.0, whole run
----------------------

``signoff run signoff/fafe_csp.toml -j 8 --record`` (folder
``build/signoff/full``) ran from 02:09 to 04:21 and gave **SIGNOFF PASS**,
28 passed, with ``frozen``, ``antenna``, ``rebuilt``, ``levels``,
``faults`` and ``record`` not applicable. Its recorded figures equal r10's
rows of ``signoff.csv``, which the run left unchanged. The longest checks
were routing (7,734 s) and clocks (7,148 s).

::

    PASS  slack        54 of 54 items passed, 2942 s
    PASS  clocks       24 of 24 items passed, 7148 s
    PASS  routing      6 of 6 items passed, 7734 s
    SIGNOFF PASS fafe_csp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ==========================  ==========================
figure                            r13                         r10
================================  ==========================  ==========================
setup, func and capture, SS       +5.3 ps                     +5.3 ps
setup, shift, SS                  +9.6 ps                     +9.6 ps
setup, func, TT and FF            +118.4 ps, +162.3 ps        +118.4 ps, +162.3 ps
hold, FF, TT and SS               +2.6 ps, +7.0 ps, +7.2 ps   +2.6 ps, +7.0 ps, +7.2 ps
port skew, clk_core, SS           40.4 ps                     40.4 ps
clock-pin slew, TT                59.4 ps                     59.4 ps
wire length                       985,799 um                  985,799 um
power, SS workload                131.1 mW                    131.1 mW
mutants, all and control          27 of 30, 18 of 20          27 of 30, 18 of 20
================================  ==========================  ==========================

ECO of release 1.1, whole run
-----------------------------

``signoff run signoff/fafe_csp_eco.toml -j 8 --record`` (folder
``build/signoff/eco_full``) ran from 04:21 to 06:37 and gave **SIGNOFF
PASS**, 29 passed, with ``antenna``, ``rebuilt``, ``levels``, ``faults``
and ``record`` not applicable. Every figure equals r11's, and
``signoff.csv`` was left unchanged. The longest checks were routing
(8,306 s) and clocks (7,862 s).

================================  ==========================
figure                            r13, as r11
================================  ==========================
setup, func and capture, SS       +5.3 ps
setup, shift, SS                  +8.1 ps
hold, FF, TT and SS               +2.6 ps, +7.0 ps, +7.2 ps
port skew, clk_core, SS           40.5 ps
clock-pin slew, TT                59.4 ps
cells moved, nets rerouted        0, 317 (at most 430)
================================  ==========================

Own checks
----------

``make signoff-own`` and ``make signoff-own-eco`` ran beside release 1.0's
run and both ended with status 0:

::

    RESET X PASS 7 control outputs known for 2000 core cycles after a 32 ns reset
    SLVT SHARE PASS 0.85% SLVT (1134 of 133062 standard cells, 1102118 fill, 8122 taps, 12 macros left out), limit 25%
    SCAN SHIFT PASS 16 chains, 1935 shifts
    HANDOFF MANIFEST PASS 9 views agree with the manifest of run unrecorded, commit b7bb5e5f731372773164c7bb58d01056f88749d2
    CLOCK SLEW PASS SS func: worst 191.9 ps at clkbuf_0_clk_core/A (buffer), limit 227.0 ps, 32358 pins

    BINS CHECK PASS
    SLVT SHARE PASS 0.85% SLVT (1134 of 133184 standard cells, 1101856 fill, 8122 taps, 12 macros left out), limit 25%
    SCAN SHIFT PASS 16 chains, 1935 shifts
    LEF PINS PASS 1856 pins equal, shapes included
    CLOCK SLEW PASS 9 sessions in 283 s

The first block is from release 1.0's layout (the floorplan and stack
checks passed too), the second from the ECO's.

Memory
------

Memory was sampled every 30 s. During release 1.0's run the ``signoff``
process held up to 19.8 GB, and the machine never had less than 19.3 GB
available, with the own checks, a CI trial of a later commit and function
checks of the ECO configuration running beside it. The ECO's run held up to
21.3 GB, with at least 20.2 GB available. Run one after the other, neither
run came near the memory shortage that ended r12's command.

Testbench of release 1.1 after the run
--------------------------------------

Four later commits change only the ECO's testbench patch, the interface
specification, the README and a make target outside ``make signoff``, so
the layouts above stand for them.

- 3fd2f7b: the reference model hashes a notification held for an eviction
  again when the eviction ends, and follows the setting of a refill from
  its last read response. ``+test=hash`` reaches both across a select 0
  packet, and ``+test=pairs`` reaches the wait for list links (1 cycle at
  most in a burst of 64 notifications of one pair).
- 65a7961: the insert taken in the cycle after an evicting insert goes in
  as if there were no eviction (*Interface specification*, Gather), which
  the model now follows.
- 6851d22: a notification reads its slot state at edge n + 2 of its
  handshake (*Interface specification*, Notification), and the spill test
  sends waves until a ray is in the ring before the spill base change.
- a703e2f: ``make eco-bench-seeds`` runs every bench run of release 1.1
  with seeds 1 to 33. All 396 runs pass, where 15 failed before the two
  commits above. Its fault target sees the frozen release 1.0 bench fail
  the spill test with seeds 5, 16 and 24.

On the ECO configuration at a703e2f, with r11's ECO netlist (whose
``final.v`` equals r13's), ``signoff run signoff/fafe_csp_eco.toml --only
lock,design,bench,coverage,mutants,gatesim -j 4`` passed all six checks:

::

    PASS  bench        16 of 16 items passed, 175 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  gatesim      24 of 24 items passed, 577 s
    PASS  mutants      2 of 2 items passed, 768 s
    figures: bench_suspend_wave_cycles=32 bench_resume_wave_cycles=32 bench_resume_latency_cycles=8 bench_hash_set_load=4 bench_hash_evictions=0

Mutants 28 of 30 and control 18 of 20 (survivors 8, 13, 90 and 95),
coverage 99.87% of lines and 99.34% of branches, and 10.8 s for all bench
runs. ``.ci/run`` on a fresh clone of a703e2f with an empty ``HOME``, on 3
and 3 threads, passed in 901 s.
