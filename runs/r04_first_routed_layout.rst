First routed layout
===================

RTL of commit fd5cc55, ``make route`` from synthesis on 8 threads with the
flow of commit ea0e5be, outline 306 x 270 um. This is the first run through
every stage to a seven-layer GDS.

Three changes came from run r03. The pairs' aged spill and refill flags are
now registered, which takes the age compare off the bank grant that selects
128 bits of SRAM write data. The SRAM clock lead is 20 ps instead of 40,
because the register mean rose 20 ps between the tree and global route.
Clock gates are dont_touch during repair, after r03 cloned one at global
route, and the tree drivers are sized again on the global-route parasitics.
The incremental global route after repair stopped with GRT-0228 (an edge's
usage wrapped to 65535) once those drivers had been resized, so the stage
now routes from scratch after repair.

Func mode, SS setup and FF hold, from ``reports/STAGE_timing.txt``:

==================  ================  =========  ================  =============
stage               setup SS (ps)     hold SS    hold FF (ps)      cells
==================  ================  =========  ================  =============
place (ideal)       -46.1 / -5,440    n/a        n/a               120,223
cts, before repair  -87.0 / -22,821   -90.4      -69.5 / -89,230
cts                 +4.2 / 0          -23.4      -34.5 / -855      129,613
global route, raw   -41.4 / -8,029    -29.9      -40.9 / -1,697
global route        -16.6 / -272      +13.8      -1.4 / -3         131,073
detailed route      -33.2 / -268      +6.3       -7.8 / -256       131,073
==================  ================  =========  ================  =============

The tree put 852 hold buffers in at the clock tree stage and 197 at global
route, against 9,485 and 1,296 in r03. Global route had zero overflow, and
detailed routing ended with no violation after nine iterations (51
minutes). The clk_core tree has a mean latency of 455 ps at SS and 110 ps
of skew after routing; the port registers lie within 30.2 ps of the mean
and no clock pin is over 60 ps of slew at SS (worst 56.8 ps).

The worst routed setup path runs from an unnamed register (``_193123_``)
through a BUFx10 that drives 40 loads over a long wire (276 ps of slew at
the far end, 91 ps of wire) into ``u_allocator.slot_state``. Its launch
clock arrives 63 ps after the capture clock.

ECO
---

The ECO stage repaired the routed database with the extracted parasitics:
one slew buffer, 12 resized cells for setup and 273 hold buffers (326 new
or resized cells), with all cells that were there before locked. Its
detailed route stopped twice with DRT-1231, on the scan enable and scan
input pins of locked flops beside new buffers, and went on after those
nets lost their wires. It then ended its 64 iterations with 46 violations.
The stage now rejects an ECO whose routing leaves violations, so the routed
database stands as the ECO's output. The ECO's own timing was not kept.

For the sign-off run, the finish stage (fill) and the GDS stream ran by hand
on a copy of the routed database in ``build/fafe_csp_r04``, with the same
scripts, while the ECO stage ran again under the new rule. The signoff
configuration was pointed there with ``-D build=build/fafe_csp_r04``.

Sign-off
--------

The whole run (``signoff run`` with ``--record``, 6 threads, into
``build/signoff/full_r04``) read the filled routed database, its netlist and
the GDS. Its results, as far as it had run when this record was written:

=============  ======================================================
check          result
=============  ======================================================
lock, size     pass
design, bench  pass (14 of 14 runs)
coverage       pass (99.87% of lines, 99.34% of branches)
mutants        open (24 of 30, bar 26; control 18 of 20)
gatesim        pass on the synthesised and the final netlist
equiv          pass (final netlist against the synthesised one)
rtl            open (see the pending list)
structure      pass once the zero address bits and the unused
               notification bits were listed
crossings      pass once the flush and write-pointer registers were
               listed under their final-netlist names
placement      pass
macros, grid   pass
antenna        pass (the kit has no antenna rules)
power          pass
drc            pass (168 of 837 windows drawn; 65,281 markers in 14
               rules that stock blocks break too, not judged)
lvs            pass
corners        pass
parasitics     pass
slack          open (below)
electrical     open (41 pins over the 320 ps slew limit at SS)
=============  ======================================================

Timing from the run's reports (worst slack over all paths):

=======  ========  ===========  ==========  ===========  ==========
mode     setup SS  hold SS      setup FF    hold FF      hold TT
=======  ========  ===========  ==========  ===========  ==========
func     -33.2     +9.7         +180.8      -6.9         n/a
shift    +131.7    +9.7         +444.7      -6.9         -0.3
capture  -33.2     +9.7         not read    -6.9         -0.3
=======  ========  ===========  ==========  ===========  ==========

The setup miss is the routed path above. The hold misses at FF are the
endpoints that the rejected ECO repaired. The structure and crossings
results come from a run of those two checks alone on the same files
(``build/signoff/cross_r04``), after the configuration change.

The whole run was stopped after the slack check. The checks
that it had not reported ran afterwards on the same files, alone
(``--only`` with routing, ir, clocks, sdc, constrained, exceptions, goals,
faults and levels, 5 threads, into ``build/signoff/rest_r04``, 2 h 15 min):

=============  ======================================================
check          result
=============  ======================================================
routing        pass
ir             pass, 1.99% (12.5 mV) static, ideal supplies on the 28 M7
               pin shapes of each rail
sdc            pass
constrained    pass
exceptions     pass (26 exceptions over 2,922 endpoints)
clocks         open: port registers of clk_core at SS in func and
               capture lie up to 49.1 ps from the mean arrival, against
               45.45 ps (4 of 1,901, in the spill request FIFO words)
goals          not judged: the bench's figures come only from a run
               that includes the bench
faults         not applicable (no fault is planted)
levels         not applicable (no hardened block)
=============  ======================================================

The project's own checks on the same files (``make signoff-own`` with
``BUILD=build/fafe_csp_r04``) all passed: ``reset-x`` (7 control outputs
known for 2,000 core cycles, 110 s of simulation), ``slvt-share`` (0.52%),
``check-stack``, ``scan-sim-final`` (16 chains, 1,933 shifts) and
``check-floorplan``. ``make signoff-own-fault`` saw each of them fail on its
bad input.

Route picture: ``r04_route.png`` (M2 to M7 wires and the macros).
