Release 1.1: the hash-shift ECO on the r10 layout
=================================================

The hash shift (*Design plan*, section Release 1.1: hash shift) is made as
a functional ECO on the routed database of run r10, the layout of release
1.0. The stage ran in a clone of commit 353e110 (the ECO's configuration
of 20841e9 and the checks of 0de77b7 later) on 8 threads, with
``build/fafe_csp`` holding r10's own ``final.odb``, ``final.def``,
``eco.spef`` and stack, and ``make eco-gds`` built the rest
(``build/fafe_csp_eco``). Record *Release 1.0 rebuilt: mirroring made
repeatable* shows that ``make`` now rebuilds that database exactly.

=====================================  ==========
step                                   time (s)
=====================================  ==========
synthesis of the patched RTL           85
synthesis of the reference             87
set point (ABC)                        0
patch                                  27
placement, routing, fill, extraction   1,281 (one attempt)
timing, 3 modes x 2 layouts            about 600
GDS                                    22
=====================================  ==========

Patch
-----

Ten registers changed their next-state function, out of 27,556 endpoints
compared: ``hash_key[0,1,8,9]``, ``u_gather.n1_set[1:0]`` and
``u_gather.n1_set_hot[3:0]``.

::

    eco_patch: point u_gather.held_set\[0\] is release net _060731_, 1 loads moved
    eco_patch: point u_gather.refill_set\[0\] is release net _060700_ inverted, 1 loads moved
    eco_patch: 4 endpoints still differ after the points
    eco_patch: patched netlist simulates like the new netlist at 27556 endpoints
    eco_patch: 10 changed endpoints, cone of 683 cells, 59 nets reused, 148 cells added, 26 removed, 64 existing nets changed

The six set points took six copies of the 26-cell set function, and the
four key flops took their whole new cone. The 148 new cells are drawn in
``r11_eco.png``: the key fold beside the suspend input, the set points in
the gather. Detailed routing left 1,102, 136, 85 and then 0 violations,
with the three nets of ``eco/access_nets.txt`` unrouted from the start, and
no pin lost its access point.

Trials
------

=====  ==============================================  =====================  ==========
trial  patch                                           setup SS, routed (ps)  new cells
=====  ==============================================  =====================  ==========
A      whole cones, any equal release net reused       -320.8 (-251.3 SLVT)   168
B      set points, cones copied from the new netlist   -308.8                 164
C      set points from ``set_point.sv``                +5.3                   148
=====  ==============================================  =====================  ==========

Trial A reused the release's selected shader, which arrives at 1,285 ps
behind the op selection, and added about nine gates after it. Trial B
moved the change in front of the op selection, but synthesis had derived
the kept set nets through that selection, so the copied cones hung off the
same late net (1,194 ps at ``place17234``). Trial C builds each point from
the set function mapped on its own, and no path of the ECO is the worst of
the block any more. No new cell needed the SLVT swap.

Timing
------

Worst slack in ps from the stage's own sessions, one per mode and layout,
with the extracted parasitics:

========  ==================  ==================  ==================  ==================
mode      setup SS, r10       setup SS, ECO       hold FF, r10        hold FF, ECO
========  ==================  ==================  ==================  ==================
func      +5.3                +5.3                +2.6                +2.6
shift     +9.3                +8.4                +2.6                +2.6
capture   +5.3                +5.3                +2.6                +2.6
========  ==================  ==================  ==================  ==================

Frozen
------

``signoff run --only frozen`` on this layout, before the reason and the
removed cells were in the configuration:

::

    FAIL  frozen       5 of 6 items passed, 207 s
            fail placement: 26 changes: _109311_ (removed), _109312_ (removed), _109313_ (removed), _109332_ (removed), _109333_ (removed) and 21 more

with ``cells_added`` 148, ``cells_removed`` 26, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 317. The stage's own count of nets
whose pins changed is 215 (148 new, 64 existing, 3 without access), so the
router moved 102 neighbours as well. The 26 removed cells are the old set
and key gates, listed under ``except``.

The 10 changed registers themselves, from one STA session on the ECO's
database with its parasitics: setup at SS from +20.2 ps (``hash_key[0]``)
to +164.1 ps, ``n1_set`` and ``n1_set_hot`` +37.9 ps or more, and hold
+51.8 ps or more.

Repeat on a clean build
-----------------------

``make eco-gds`` on build c4, the clean build of the fixed flow that equals
r10 (record *Release 1.0 rebuilt*), gave the same ECO database:

::

    DIGEST final cells 1243174 nets 134430 def a10eceff72cfe2d56efbd5a23a6227a6 guides 52bb2ce8520ba4701a29f2a1299b48bf

on both, and the same ``final.v``.

Sign-off
--------

Whole ``signoff run signoff/fafe_csp_eco.toml -j 8 --record`` in the same
clone, 2 h 5 min:

::

    PASS  equiv        6 of 6 items passed, 183 s
    PASS  frozen       7 of 7 items passed, 328 s
    PASS  mutants      2 of 2 items passed, 570 s
    PASS  routing      6 of 6 items passed, 7390 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS fafe_csp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================  ========================  ========================
figure                            r10 (release 1.0)         r11 (release 1.1)
================================  ========================  ========================
setup SS, func and capture        +5.3 ps                   +5.3 ps
setup SS, shift                   +9.6 ps                   +8.1 ps
setup TT / FF, func               +118.4 / +162.3 ps        +118.9 / +162.4 ps
hold FF / TT / SS                 +2.6 / +7.0 / +7.2 ps     +2.6 / +7.0 / +7.2 ps
port skew, clk_core SS            40.4 ps                   40.5 ps
clock-pin slew, TT                59.4 ps                   59.4 ps
placed cells                      133,062                   133,184
cell area                         19,419.9 um2              19,429.0 um2
wire length                       985,799 um                988,206 um
power, SS workload                131.1 mW                  131.1 mW
IR drop                           1.99%                     1.99%
coverage, lines / branches        99.87% / 99.34%           99.87% / 99.34%
mutants, all / control            27 of 30 / 18 of 20       27 of 30 / 18 of 20
``bench_hash_set_load``           no shift                  4 (at most 4)
``bench_hash_evictions``          no shift                  0 (at most 0)
``cells_moved``                                             0 (at most 0)
``nets_rerouted``                                           317 (at most 430)
================================  ========================  ========================

The survivors are those of r10 (8, 13, 17, 90, 95). Mutant 12, the inverted
local reset of ``csp_config``, is caught by ``test=hash``.

Own checks on the ECO's GDS (``make signoff-own-eco RUN=r11``, with
``BUILD`` set to ``build/fafe_csp_eco``): all passed.

::

    BINS CHECK PASS
    RESET X PASS 7 control outputs known for 2000 core cycles after a 32 ns reset
    SLVT SHARE PASS 0.85% SLVT (1134 of 133184 standard cells, 1101856 fill, 8122 taps, 12 macros left out), limit 25%
    check_no_upper_metal: PASS: build/fafe_csp_eco/final.gds (fafe_csp, 41 layers) has no shape on M8 (80), M9 (90), V7 (75), V8 (85)
    SCAN SHIFT PASS 16 chains, 1935 shifts
    HANDOFF PINS PASS 1854 signal pins agree in 4 views
    LEF PINS PASS 1856 pins equal, shapes included
    CLOCK SLEW PASS SS func: worst 191.9 ps at clkbuf_0_clk_core/A (buffer), limit 227.0 ps, 32358 pins
    CLOCK REPORT PASS 9 sessions in 323 s

``make signoff-own-eco-fault`` saw each of them fail on its bad input.

Not done
--------

- ``make signoff`` did not run as one command. Release 1.0's whole
  sign-off was not repeated for this record. Its database is r10's, by
  digest, and r10's whole run gave SIGNOFF PASS.
- The release review's rebuild was not repeated.
- The ECO's layout was not checked against a chip-level flat timing run.
