Repair margins and registers kept apart
=======================================

Commit 0f89cc7 (RTL of fd5cc55, unchanged), ``make gds`` from synthesis on
8 threads, outline 306 x 270 um.

Run r04 left three kinds of miss, and this run carries a fix for each.

- Slew. Every stage met Liberty's 320 ps at its own estimate, yet 41 pins
  were over it after routing, all loads of one net that a placement
  buffer drove with 73 loads. ``repair_design`` now runs with 20% margins
  on slew and load at every stage that repairs.
- Setup. The miss grew from -16.6 ps at global route to -33.2 ps after
  detailed routing, so global route now repairs setup with a 20 ps margin.
- The ECO. Its 273 hold buffers, placed against locked flops, took the
  access points of their scan pins. New cells now keep one free site on
  each side.

The synthesis also changed. Equal registers are no longer merged in the
generic passes, because the merged ones had no partner in the RTL
comparison. The flop count is unchanged at 24,474, and synthesis gives
112,140 cells against 111,876. Read alone, without scan or layout, this
synthesised netlist matched every output and macro input of the RTL and
left 62 register next states unmatched, against 12,211 for r04's. On the
final netlist of this run the comparison still reports 12,214
(``build/signoff/core_r06``). Why the two readings differ is not yet
found.

Two attempts came before this run and were stopped. A fanout limit of 32
in the flow made ``repair_design`` chain fanout buffers in series (-348 ps
at placement), so the flow sets no fanout limit. A 12 ps hold margin at
global route kept hold repair busy for over 100 minutes on 4,792
endpoints, so that margin stays at 5 ps.

Func mode, SS setup and FF hold, from ``reports/STAGE_timing.txt``:

==================  ================  =========  ================  =============
stage               setup SS (ps)     hold SS    hold FF (ps)      cells
==================  ================  =========  ================  =============
place (ideal)       -109.4 / -52,205  n/a        n/a               120,302
cts, before repair  -145.7 / -74,517  -78.7      -55.2 / -79,485
cts                 -16.8 / -42       -21.7      -21.4 / -1,609    129,751
global route, raw   -50.1 / -8,777    -21.2      -23.9 / -2,162
global route        -2.0 / -5         -7.3       -9.9 / -656       130,781
detailed route      -7.5 / -8         -27.5      -17.1 / -1,611    130,781
==================  ================  =========  ================  =============

Placement starts 63 ps worse than in r04. The worst placed path runs from
``u_resume.beat_read`` through the resume lane select to ``res_data``, over
two pairs of wire buffers. The tree's repair closed most of it, and global
route ended at -2.0 ps, against -16.6 ps in r04. Detailed routing took 50
minutes and ended with no violation. After it, setup misses at one
endpoint by 7.5 ps, but hold is worse than in r04, both at FF (-17.1 ps)
and at SS (-27.5 ps). Hold repair at global route ran before the second,
full global route, and it reached +5 ps on the first route's parasitics.

The clk_core tree has a mean latency of 410 ps at SS and 118 ps of skew
after routing. The port registers lie within 21.7 ps of the mean. One
clock pin is over 60 ps of slew at SS: the clock gate of resume lane 3,
word 0 (81.5 ps).

ECO
---

The ECO repaired the routed database with the extracted parasitics: 11
slew buffers in 10 nets, one cell resized for setup and 34 hold buffers
for 237 hold endpoints, 248 new or resized cells by master name, each with
a free site on either side. Padding did not keep pin access. The first
detailed route stopped with DRT-1231 on the scan enable of
``u_allocator.slot_state[622]``, the second on the scan enable of a spill
queue flop, and each time that pin's net lost its wires and the router
started again. The third route went from 1,252 violations to 651 in three
iterations and then made no progress for the remaining 61. The stage
rejected the ECO, so the routed database with the timing above is the
final one.

The retry is the weak point. Each restart after DRT-1231 leaves the router
with violations that it no longer works on, in r04 (46) as in this run
(651). The next change is to remove the wires of every net on a pin
within a few sites of a new cell before the first detailed route, so that
no restart is needed.

Sign-off
--------

A run of some checks on the final files (``build/signoff/core_r06``, 11
threads) passed structure, equiv and crossings. rtl is open, as described
above. Its routing and timing checks had not finished when this record was
written. The project's own checks (``make signoff-own``) all passed:
``reset-x`` (7 control outputs known for 2,000 core cycles), ``slvt-share``
(0.74%), ``check-stack``, ``scan-sim-final`` (16 chains, 1,933 shifts) and
``check-floorplan`` (45.1% over the L).

Route picture: ``r06_route.png`` (M2 to M7 wires and the macros).
