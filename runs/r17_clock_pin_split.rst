Mended RTL: leaf splits, hold swaps and sign-off
================================================

Run r17 is run r16's build (commit 05a0fea's RTL) with the clock-pin ECO
and the hold stage of commit 875324b after its threshold swaps. Every stage
up to ``eco_vt`` is r16's, unchanged (same input hashes). It was built by
``make gds NUM_THREADS=12`` and signed off by ``make signoff
NUM_THREADS=12`` in the working checkout.

Why
---

After r16's ECO and threshold swaps, 18 register clock pins read over 60 ps
in the flow at SS (run record r16). One, ``res_data[476]`` at 94.7 ps, sat on
a trunk net beside leaf buffers, as in r15. The other 17 lay on two gated
leaf nets that drive only registers::

    clknet_4_10__leaf_g_pair[3].u_pair.refill_clk  BUFx24 at one corner, 9 loads over 40 x 37 um, up to 70.8 ps
    clknet_4_5__leaf_g_pair[2].u_pair.g_write_entry[4].u_gate.gated_clk  BUFx24, 9 loads over 27 x 32 um, up to 65.2 ps

The clock-pin ECO had no buffer on those nets to move the registers behind,
and the driver is already the largest buffer, so the slew comes from the
wire.

Fix
---

- The clock-pin ECO now puts a second buffer of the driver's master at the
  centre of the registers over the limit, fed from the driver's input, and
  moves every register nearer to it than to the driver. Only the new
  buffers are placed, the other cells locked. The block is then routed
  again as before.
- The moved registers clock earlier, and the whole reroute left hold at
  -6.5 ps at FF on pair 2's even bank write data and -1.9 ps on one scan
  path. The new ``eco_hold`` stage runs the threshold stage's hold swaps on
  that database, and where an endpoint stays under the margin it moves the
  launching register to the slower threshold, while setup allows.

::

    eco_clock: eco_clock_split_0 BUFx24_ASAP7_75t_L on clknet_3_2_0_g_pair\[2\].u_pair.g_write_entry\[4\].u_gate.gated_clk takes 9 of the registers ...
    eco_clock: eco_clock_split_1 BUFx24_ASAP7_75t_L on clknet_2_2_0_g_pair\[3\].u_pair.refill_clk takes 8 of the registers ...
    eco_clock: res_data\[476\]$_DFFE_PP_/CLK (94.7 ps) from clknet_6_0__leaf_clk_core_tree_regs to clknet_leaf_0_clk_core_tree_regs ...
    eco_vt: 57 swaps for hold, 5 endpoints still under 6 ps
    eco_hold: 5 launch registers swapped
    eco_hold: 62 cells swapped

=======================  ==========
stage                    time (s)
=======================  ==========
clock-pin ECO            3,898
hold swaps               263
finish and GDS           52 + 24
=======================  ==========

=====================================  ===============  ===============  ===============
flow's own timing                      r16 (eco_vt)     eco_clock        eco_hold
=====================================  ===============  ===============  ===============
setup WNS at SS                        +9.5 ps          +7.5 ps          +7.5 ps
hold WNS at FF (TNS)                   +6.1 (0)         -6.5 (-41.8)     +5.4 (0)
clk_core port registers, SS            28.2 ps          16.6 ps          16.6 ps
register clock pins over 60 ps         18               0                0
worst clock pin                        94.7 ps          49.8 ps          49.8 ps
cells                                  136,100          136,102          136,102
=====================================  ===============  ===============  ===============

.. image:: r17_final.png

Sign-off
--------

The whole ``signoff run --record`` inside ``make signoff NUM_THREADS=12``
(8 threads, 2 h 59 min, beside a CI run) and ``make signoff-own`` beside
it::

    signoff: SIGNOFF PASS fafe_csp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: signed off, own checks passed
    setup/func/SS 0.007473 ns (at least 0), g_pair[0].u_pair.refill_valid$_SDFF_PN0_/QN to g_pair[0].u_pair.u_bank_odd.u_ram/wd_in[3]
    hold/func/FF 0.005377 ns (at least 0), g_pair[2].u_pair.g_write_entry[4].entry[13]$_DFF_P_/QN to g_pair[2].u_pair.g_write_entry[1].entry[22]$_DFF_P_/SI
    port_skew/func/SS/clk_core 0.023695 ns (at most 0.04545), u_resume.lane_data[3337]$_DFF_P_/CLK at 0.4319, mean 0.4082; 0 of 1901 port registers over
    slew/func/TT 43.807 ps (at most 60), u_spill.g_queue[0].entry_ray[23]$_DFF_P_/CLK; 0 of 24744 pins over
    drop/VSS 1.9868 % (at most 3), 12.5 mV at g_pair[2].u_header.u_ram.u_ram (168.772, 133.2)
    check_no_upper_metal: PASS: build/fafe_csp/final.gds (fafe_csp, 41 layers) has no shape on M8 (80), M9 (90), V7 (75), V8 (85)

=====================================  ===============  ===============
whole sign-off run                     r15              r17
=====================================  ===============  ===============
setup at SS                            +8.2 ps          +7.5 ps
hold at FF                             +6.9 ps          +5.4 ps
port skew at SS, clk_core              30.1 ps          23.7 ps
port skew at SS, clk_mem               31.7 ps          31.8 ps
clock-pin slew at TT                   56.1 ps          43.8 ps
static drop                            1.99%            1.99%
power at SS                            133.0 mW         133.5 mW
=====================================  ===============  ===============

The sign-off hold at FF equals the flow's (+5.4 ps), on the scan path that
the hold stage mended by a launch register swap. The own checks all passed,
among them ``clock-slew`` (85.7 ps at the root buffer at SS),
``clock-report`` (port latency within 10 ps of release 1.0's), and
``spare-check`` (82 groups, farthest register 17.9 um). The hand-off
views that ``handoff-check`` built are unrecorded (no ``RUN``), and the
timing model table in the integration notes comes from them.

Not done
--------

- On the pair 2 write-entry net every register moved, so the old leaf
  buffer (``clkbuf_4_5__f_g_pair[2].u_pair.g_write_entry[4].u_gate.gated_clk``)
  now drives a net with no load. It passes the structure check, but a later
  layout should reuse the old driver in that case.
- The tree's gated branches arrive about 80 ps after the free ones (run
  record r16). This was not changed.
