Test-mode repair and threshold swaps after the ECO
==================================================

Commits 1563226 and ce14ef0 (RTL of fd5cc55, unchanged), ``make gds`` on 8
threads from the routed database of run r07, whose stages up to detailed
routing did not change. Outline 306 x 270 um.

The whole flow was then built again by ``make signoff`` on 8 threads from a
clean checkout of commit 2f12402 on a new machine, with an empty build
folder. Every stage gave the figures of run r07 up to detailed routing and
those below after it, to the cell. From synthesis to GDS it took 2 h 33 min
(``logs/times.txt``):

=====================================  ==========
stage                                  time (s)
=====================================  ==========
synthesis                              109
scan, floorplan and power grid         175
global and detailed placement          424
clock trees                            688
global route                           1,802
detailed route                         2,815
ECO                                    2,903
eco_vt                                 199
finish and GDS                         71
=====================================  ==========

Run r07 left setup misses on the test-mode reset bypass (-90.1 ps at SS in
shift and capture) and sub-picosecond misses in func. This run changes the
ECO and adds a stage after it.

- The ECO repairs setup once with ``test_mode`` at 1, as capture has it.
  The flow's constraints hold ``test_mode`` at 0, so no earlier stage timed
  the bypass from ``rst_core_n`` to the 15 local reset registers. The
  input delay of ``rst_core_n`` refers to the register at the mean clock
  arrival (477 ps at SS), so the 909 ps bound leaves about 400 ps for the
  port buffer, the bypass logic and the wires to the registers.
- Hold buffers keep 10 ps of setup slack on their paths, and the ECO's
  margins rise to 10 ps for setup and 5 ps for hold.
- A new stage, ``eco_vt``, reads the ECO's extraction and repairs the
  setup misses left there by threshold swaps alone. Such a swap keeps the
  cell's outline and pins, so the wires and the extraction stand.

ECO
---

The test-mode repair found 9 endpoints, worst -86.5 ps, and met them by
resizing 13 cells (7 threshold swaps, 6 larger). Hold repair at FF found
826 endpoints under 5 ps and inserted 813 hold buffers (``HB4xp67``); 6
slew buffers came first. Of the 824 new or resized cells, 5 ended on
another master. The ECO removed the wires of all 133,204 nets and routed
them again with no violation left. The stage took 49 minutes.

On the ECO's extraction, hold met at FF by 1.9 ps, but setup missed at SS
by 15.0 ps at two endpoints, both fed by the resume lane select
``u_resume.lane_read[0]``. Each path holds two hold buffers of about
90 ps that the ECO inserted on gates it shares with the hold paths they
repair, and the lane select crosses four buffers of fanout 34 to 71 first.
The hold repair had kept 10 ps of setup on its own estimate, which reads
the new nets without parasitics (EST-0027).

``eco_vt`` then moved two buffers of the lane select's tree from L to SL
(``place21041``, ``place21043``), and setup met by 7.8 ps. Hold did not
change.

Func mode from ``reports/STAGE_timing.txt``, and ``eco_vt_test_mode`` with
``test_mode`` at 1:

=====================  ================  =========  ================  =============
stage                  setup SS (ps)     hold SS    hold FF (ps)      cells
=====================  ================  =========  ================  =============
detailed route (r07)   +16.8 / 0         -17.1      -9.5 / -131       132,078
ECO                    -15.0 / -22.6     +11.2      +1.9 / 0          132,897
eco_vt                 +7.8 / 0          +11.2      +1.9 / 0          132,897
eco_vt, test_mode 1    +7.8 / 0          +11.2      +1.9 / 0
=====================  ================  =========  ================  =============

Cell area is 19,404.1 um2 (r07: 19,344.7) and the SLVT share 0.8%.

Three nets left open
--------------------

The first whole sign-off run on this GDS failed LVS:

::

    FAIL  lvs          6 of 7 items passed, 948 s
            fail opens: 3 of 134144 nets open: net21018 (_163459_/A1 on M1
            at 15.319 221.598 um does not reach _163455_/A1), net21021 (...),
            net21020 (...)

The three nets are the input and the outputs of the two buffers that
``eco_vt`` swapped, and ``final.odb`` held no wire for any of them. The
router's callback, which the swap session needs open, had removed their
wires when the cells changed master, and no later stage routes. The
router's own check reads only the wires that exist, so the stage reported
no violation.

``eco_vt`` now runs two sessions. The first picks the swaps as before and
writes them to ``eco_vt_swaps.txt``. The second reads ``eco.odb`` with no
router or resizer loaded, swaps the two masters by odb and writes
``eco_vt.odb``. Both ``eco_vt`` and ``finish`` now stop on any net of two
or more pins that has no wire (``reports/STAGE_wires.txt``). That check
failed on the old ``final.odb`` with the three nets above and passed on
``eco.odb`` and on the new ``eco_vt.odb`` and ``final.odb``. Timing did
not change, since the swaps and the extraction are the same. The first
run was stopped after LVS. Up to there it had passed lock, size, structure,
bench, design, equiv, coverage, gatesim, rtl and drc, and mutants stood
open as below.

Picture: ``r08_final.png`` (``make picture``: M2 to M7 wires and the
macros of the final DEF, after the ECO routed every net again).

Sign-off
--------

``make signoff`` then ran the whole ``signoff run --record`` on the new GDS
(``build/signoff/full``, 12 cores, 2 h 1 min) and the own checks. Every
check passed or had nothing to judge, except two:

- mutants is open, 24 of 30 caught (80%, bar 85%) and 18 of 20 in control
  logic, under its row in ``signoff/pending``. The survivors are those of
  whole_r06. A probe that compared every output of the ten bench runs with
  the RTL's at both edges of both clocks found that each survivor changes
  no output or only what the specification leaves free, so no test could
  be added for them. The four-entry response FIFO never holds more than
  three beats, since a refill reads three, so the free count that is off
  by one loses no write.
- slack met in every mode at every corner, but failed because its pending
  row from r07 had no miss left under it (``nothing fails under the
  pending row fafe_csp:slack: remove the row``). The row is removed.
  A second whole run with the row removed (``whole_r08``) passed slack,
  54 of 54 items. It also passed every other check that it reported in
  its first 80 minutes, with mutants open as above. It was stopped before
  its routing check ended.

Worst slack from the run, in ps (setup / hold):

=========  ===============  ===============  ===============
mode       SS               TT               FF
=========  ===============  ===============  ===============
func       +7.8 / +11.2     +103.1 / +7.6    +145.3 / +1.9
shift      +10.8 / +11.2    +226.6 / +7.6    +350.0 / +1.9
capture    +7.8 / +11.2     +103.1 / +7.6    +145.3 / +1.9
=========  ===============  ===============  ===============

Other figures of the run: port registers of clk_core within 31.0 ps of
the mean arrival at SS (bar 45.45 ps) and of clk_mem within 21.3 ps,
clock-pin slew 52.6 ps at TT, static IR drop 1.99% (12.5 mV), 131.0 mW at
SS on the workload test (macros 78.1 mW), 980,039 um of wire, no router
violation, DRC clean on 168 of 837 windows beyond the 64,830 markers in
rules that stock blocks break too, LVS with every net connected, and the
RTL comparison proved but for 456 of 77,651 compare points, which rest on
20,000 random cycles. The run wrote ``runs/signoff.csv``.

The own checks (``make signoff-own``) passed on the same files:
``reset-x`` (7 control outputs known for 2,000 core cycles),
``slvt-share`` (0.83%), ``check-stack``, ``scan-sim-final`` (16 chains,
1,935 shifts), ``check-floorplan`` (45.1% over the L) and ``handoff-check``
(1,854 pins in four views, on views built again from the new layout).
``make signoff-own-fault`` saw each fail on its bad input.
