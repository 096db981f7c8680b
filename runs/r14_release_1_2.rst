Release 1.2: clock entry, gates, leaves and spares
==================================================

Run r14 is the first build of release 1.2, ``make gds NUM_THREADS=8`` in
the working checkout from the RTL of commit 84e5e9a and the flow of
commit 8416041, with the ECO margins of commit 186181d. Before it, nine
trial clock trees ran on release 1.0's own placement (the ``place.odb``
of run r13's build) to choose the clock entry, the gate size and the
leaves. The trials ran the clock stage's tree part only, without repair,
on 3 to 6 threads; their figures are placement estimates at the tree stage.

Trial trees
-----------

Latency is counted from the clock pin to the port registers, as the
chip's views count it (*Design plan*, Port latency). Release 1.0's own
flow on its placement (trial F) gives the reference.

=====  ===========================================  =========  =========  ========  =========  ==========
trial  change from release 1.0's clock stage        clk_core   clk_mem    port      worst      pins over
                                                    latency    latency    offset    clock pin  60 ps
                                                    SS/FF      SS/FF      SS (ps)   SS (ps)    at SS
=====  ===========================================  =========  =========  ========  =========  ==========
F      none                                         404/249    183/110    35.5      95.7       29
B      leaves of 14 within 24 um                    n/a        n/a        n/a       113.8      29
A      entry buffers                                n/a        n/a        n/a       95.7       29
D      entry buffers, leaves of 14                  499/312    297/182    31.0      81.3       28
G      as D, six chain buffers bypassed             395/250    188/116    59.2      81.3       28
I      as D, clock gates ICGx4                      428/270    224/138    28.6      81.3       28
=====  ===========================================  =========  =========  ========  =========  ==========

- **Entry buffers (A, D).** The tree builder builds from the entry
  buffer's net, and its delay chain ahead of the register tree grew from 5
  to 7 or 8 buffers, matching the gated trees. The latency from the pin
  rose by 94 ps at SS and 63 ps at FF on ``clk_core``, 114 and 72 ps on
  ``clk_mem``. Trial D ran with ``-delay_buffer_derate 0`` and trial E
  with 0.5, and both gave the same tree as the default, so the option was
  dropped. Trial C, every tree buffer ``BUFx16f``, cut the mean latency by
  17 ps at SS but raised the worst register clock pin to 149.3 ps.
- **Chain bypass alone (G).** Bypassing six chain buffers met the latency,
  but the gated registers then arrived late, and the port registers lay up
  to 59.2 ps from the mean at SS, over the 45.45 ps port skew limit.
  Rejected.
- **Clock gates.** ``ICGx1`` outputs read up to 205 ps at SS on the
  gate's net to its first buffer (up to 64 um). ``ICGx4`` (I) brought the
  worst to 58.6 ps, and the latency fell by 70 ps at SS, because the
  register tree is delayed to match the gated trees.
- **Leaves.** 14 registers within 24 um took the worst register clock pin
  from 95.7 to 81.3 ps at SS, for about 280 more tree buffers.

The flow took entry buffers, ``ICGx4``, leaves of 14 within 24 um, and a
bypass of the chain's last buffers while it brings the worse corner closer
to trial F's figure.

Build
-----

=======================  ==========
stage                    time (s)
=======================  ==========
synthesis                86
global placement         268
placement with spares    101
clock trees              747 + 100
global route             2,008
=======================  ==========

The place stage first stopped with
``[ERROR FLW-0072] 2 registers beyond the reach of 115 spare groups``: two
registers in channels between macros have no free site within 18 um, and
each new group left them uncovered. Groups now stop when one more covers
nothing, and the registers are named in a warning. The stage then gave::

    spares: 80 groups (57 on the grid), 880 cells and 80 ties, 0.74% of the standard-cell area, farthest register 19.3 um from a group, clocks clk_core 76 clk_mem 4
    utilisation over the L: 45.3% of 64849 um2

``scripts/check_spares.tcl`` on ``place.odb``::

    SPARE CHECK PASS 80 groups, 880 cells, 80 ties, 160 flops on 16 chains, farthest register 18.0 um from a group (u_resume.lane_data\[2565\]$_DFF_P_), limit 20.0 um

Clock stage::

    clock: 188 clock gates made ICGx4_ASAP7_75t_R
    clock: delaybuf_41_clk_core bypassed
    clock: delaybuf_40_clk_core bypassed
    clock: clk_core port latency -6.2 ps from release 1.0's at the worse corner
    clock: clk_mem port latency +3.5 ps from release 1.0's at the worse corner
    clock trunks: 958 nets with clock_trunk

=====================================  ===============  ===============
after the clock stage (``cts.odb``)    release 1.0      release 1.2
=====================================  ===============  ===============
setup WNS at SS                        -11.2 ps         +8.2 ps
hold WNS at FF (TNS)                   -37.5 (-2,463)   -42.9 (-9,389)
clk_core skew at SS                    95.7 ps          95.5 ps
port registers from the mean, SS       34.8 ps          24.1 ps
clk_mem port registers, SS             17.4 ps          34.2 ps
worst register clock pin, SS           96.9 ps          85.4 ps
register clock pins over 60 ps, SS     29               1
tree buffers                           2,835            3,101
cells                                  130,944          130,922
=====================================  ===============  ===============

The root input reads 111.4 ps at SS (release 1.0: 185.4 ps), and the pin
37.1 ps with 7.5 fF on it.

Global route, no overflow::

    Total          8162938       1712371           20.98%             0 /  0 /  0
    global_route timing:
    setup_wns_ps_slow -16.7
    hold_wns_ps_fast -3.7

Release 1.0 read -6.5 ps and -8.3 ps here. The worst setup paths end at
SRAM write-data pins, through hold buffers that the SRAMs' 50 ps hold
needs, as in release 1.0, and the ECO stage repairs them on the routed
database. At global route the latency estimate from the pin rose to 422.1
and 273.1 ps on ``clk_core``; release 1.0 rose likewise from its tree to
its global route and fell back on the extracted layout.

Detailed route
--------------

The route took 5,355 s, against 2,711 s for release 1.0. Its first pass
left 49,774 violations (release 1.0: 44,614), and the first two
optimisation passes took 19 and 24 minutes (12 and 11). It ended with no
DRC or antenna violation::

    route: 132781 cells, 19479.2 um2, 0.8% SLVT
    route: 0 DRC violations, 0 antenna violations

=====================================  ===============  ===============
after detailed route (extracted)       release 1.0      release 1.2
=====================================  ===============  ===============
setup WNS at SS                        +3.0 ps          +3.4 ps
hold WNS at SS                         -12.0 ps         +9.4 ps
hold WNS at FF (TNS)                   -9.2 (-593)      -2.7 (-22.5)
clk_core mean latency SS               440.8 ps         390.4 ps
port registers from the mean, SS       30.1 ps          20.6 ps
clk_mem port registers, SS             21.9 ps          31.9 ps
worst register clock pin, SS           86.5 ps          65.6 ps
register clock pins over 60 ps, SS     6                1
=====================================  ===============  ===============

Release 1.0's mean latency hardly moved from the tree stage (443.4 ps) to
the routed layout, while release 1.2's fell by 30 ps (420.4 to 390.4 ps).
The latency from the pin to the port registers of ``clk_core`` read
365.9 ps at SS and 235.3 ps at FF, 31.4 and 10.7 ps earlier than release
1.0's final figures (397.3 and 246.0 ps). ``clk_mem`` read 173.5 and
108.0 ps against 175.0 and 106.0 ps. We put the drop down to the trunk
rule's double spacing, which the clock stage's estimate does not see.

ECO
---

The ECO stage now sets the latency again on the route's parasitics before
its repair (commit fc69c44). The first version put a ``BUFx16f`` in front
of the register tree's first buffer and read 7 ps less, not more: the
route's parasitics of the long net there no longer matched its pins. The
buffers now go in behind that buffer, where the net is about 1 um long. With
``BUFx16f`` alone the stage stopped at -13.4/+0.1 ps or +4.8/+11.1 ps
(SS/FF), both outside 10 ps, so each step now tries five buffers::

    eco: eco_delaybuf_0_clk_core BUFx24_ASAP7_75t_L added
    eco: clk_core port latency -8.1 ps from release 1.0's at the worse corner, 1 buffers added
    eco: clk_mem port latency +2.0 ps from release 1.0's at the worse corner, 0 buffers added

The ECO's repair then went in with 10 ps of hold margin (release 1.0's
flow kept 5 ps) and changed 4,176 cells, against 903 in release 1.0, mostly
hold buffers on 3,616 endpoints. Every net was routed again (133,227 nets),
in 6,769 s for the whole stage, with no violation left::

    eco: 4176 new or resized cells
    eco: 133227 nets routed again
    eco: 136945 cells, 19905.6 um2, 0.7% SLVT

The routing again cost setup: the ECO's extracted timing read -15.2 ps at
SS (TNS -45.1 ps), with +6.3 ps of hold at FF. The threshold swaps
first stopped on their own dont_touch::

    [ERROR ODB-0368] Attempt to change master of dont_touch instance hold24600

The swaps hold the hold buffers dont_touch, so that setup repair cannot
take one for another cell, and the hold swaps then reached one. They are
released before the hold swaps now (commit dce9cb9), and the stage swapped
57 cells, among them ``hold24600`` from L to R.

Final layout
------------

=====================================  ===============  ===============
flow's own timing, func and test mode  release 1.0      release 1.2
=====================================  ===============  ===============
setup WNS at SS                        +5.3 ps          +9.1 ps
hold WNS at SS                         +7.2 ps          +25.7 ps
hold WNS at FF                         +2.6 ps          +6.0 ps
port registers from the mean, SS       30.0 ps          19.1 ps
clk_mem port registers, SS             21.4 ps          32.1 ps
worst register clock pin, SS           86.6 ps          65.9 ps
register clock pins over 60 ps, SS     8                1
cells                                  133,061          136,945
cell area                              19,420 um2       19,906 um2
=====================================  ===============  ===============

The latency from the pin to the port registers on the ECO's parasitics is
389.4/249.6 ps on ``clk_core`` and 173.7/108.1 ps on ``clk_mem`` (SS/FF),
-7.9/+3.6 and -1.3/+2.1 ps from release 1.0's final figures.

Own checks and sign-off
-----------------------

``signoff run signoff/fafe_csp.toml --only frozen`` on the final layout::

    PASS  frozen       5 of 5 items passed, 139 s

``make signoff-own KEEP_FLOW=1`` on the final layout:

- ``reset-x``, ``slvt-share`` (0.75% SLVT), ``check-stack`` and
  ``check-floorplan`` passed.
- ``scan-sim-final`` failed to compile: its cell models had no
  ``ICGx4_ASAP7_75t_R``. The model was added (an ``ICGx4`` is the
  ``ICGx1`` function), and the script then passed, spare flops included::

      SCAN SHIFT PASS 16 chains, 1946 shifts

- ``handoff-check`` wrote the views without a run name and passed::

      HANDOFF PINS PASS 1854 signal pins agree in 4 views
      HANDOFF MANIFEST PASS 10 views agree with the manifest of run unrecorded, commit 8b3ddf547a376a7f5f194a7db88a811b9eb26a47

  The timing models give each clock pin 7.4 fF at SS and 7.9 fF at FF
  (release 1.0: 36.1 and 37.0 fF on ``clk_core``).
- ``clock-slew`` passed in every corner and mode, against 191.9 ps at
  release 1.0's root::

      CLOCK SLEW PASS SS func: worst 118.3 ps at clkbuf_sram_7_0/A (buffer), limit 150.0 ps, 33136 pins
      CLOCK SLEW PASS FF func: worst 120.7 ps at clkbuf_sram_7_0/A (buffer), limit 150.0 ps, 33136 pins

- ``clock-report`` first failed in shift and capture with "no arrival of
  clk_mem at its port": the script found no path into a port register of
  ``clk_mem`` from another register, from which it reads the pin's
  arrival. The latency is now read in func alone,
  and the check passed in all nine sessions, with every spare flop a
  clocked sink::

      SS     func     clk_core       1881    14.5    378.0    389.4    404.8      36.8      397.3    -7.9
      SS     func     clk_mem         578    14.6    163.9    173.7    184.5      36.9      175.0    -1.3
      FF     func     clk_core       1881     6.9    238.6    249.6    261.9      17.3      246.0     3.6
      FF     func     clk_mem         578     7.0     99.4    108.1    117.5      17.4      106.0     2.1
      SS func spare flops clocked: 160 of 160
      CLOCK REPORT PASS 9 sessions in 348 s

- ``spare-check`` passed::

      SPARE CHECK PASS 80 groups, 880 cells, 80 ties, 160 flops on 16 chains, farthest register 18.0 um from a group (u_resume.lane_data\[2565\]$_DFF_P_), limit 20.0 um

- ``clock-latency-fault`` and ``spare-check-fault`` failed their bad
  inputs on the final layout as intended::

      CLOCK REPORT FAIL SS func: clk_core port register latency 389.4 ps, release 1.0 404.4 ps, -15.0 ps apart (limit 10.0 ps)
      SPARE CHECK FAIL spare_00_10 moved from (40.824, 10.260) to (45.824, 10.260) um
      SPARE CHECK FAIL flop spare_00_0 is clocked through the clock gate g_pair\[0\].u_pair.g_write_entry\[0\].u_gate.u_icg

Whole sign-off run
------------------

``make signoff NUM_THREADS=8`` in the working checkout at commit 97186bc
found every stage's inputs unchanged and ran the whole ``signoff run
--record`` on r14's GDS (``build/signoff/full``, 8 jobs) with ``make
signoff-own`` beside it. It took 2 h 8 min, from 14:51 to 16:59. The own
checks all passed, and the sign-off failed on one item::

    FAIL  clocks       21 of 24 items passed, 7085 s
            fail slew/func/TT: 63.178 ps (at most 60), g_pair[3].u_pair.read_word[0][4]$_DFFE_PP_/CLK; 1 of 24676 pins over
    SIGNOFF FAIL fafe_csp (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: setup +9.1 ps at SS and hold +6.3 ps at FF in
every mode, port skew 29.7 ps at SS on ``clk_core`` and 32.1 ps on
``clk_mem``, DRC, LVS, drop 1.99% and 133.0 mW. The failing pin is the one
register clock pin over 60 ps at SS in the flow's own report (65.9 ps). It
sits on ``clknet_6_47__leaf_clk_core_tree_regs``, the net of a ``BUFx24``
whose ten leaf buffers lie from x = 182 to 267 um; the far ones read 76 ps
at their inputs at TT. The register is 4.4 um from one of them,
``clkbuf_leaf_520_clk_core_tree_regs``. The next register clock pins read
57.5 ps at SS, on a gated leaf net.

The ``eco_clock`` stage (*Design plan*, Leaves) moves that register behind
the nearest leaf buffer on its net and routes the changed nets again. Its
layout is run r15 (*Release 1.2 signed off*).
