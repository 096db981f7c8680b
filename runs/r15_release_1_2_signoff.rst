Release 1.2: the clock pin ECO
==============================

Run r15 is run r14's build with the ``eco_clock`` stage of commit a98e707
added after the threshold swaps (*Design plan*, Leaves), built by ``make
eco_clock`` and ``make signoff NUM_THREADS=8`` in the working checkout.
Every stage up to ``eco_vt`` is r14's, unchanged (same input hashes).

Why
---

The whole sign-off run of r14 failed one item (run record r14)::

    fail slew/func/TT: 63.178 ps (at most 60), g_pair[3].u_pair.read_word[0][4]$_DFFE_PP_/CLK; 1 of 24676 pins over

The register hangs on ``clknet_6_47__leaf_clk_core_tree_regs``, driven by
a ``BUFx24`` at (188, 77) um, whose ten other loads are leaf buffers from
x = 182 to 267 um. On the sign-off parasitics at TT, a ``BUFx24_SL`` as
driver brought the pin to 62.2 ps and an SLVT buffer ahead of it as well to
62.2 ps: the slew comes from the wire, and no swap without routing meets
the limit.

Attempts
--------

=========================================  ===========================================================
attempt                                    result
=========================================  ===========================================================
move the register, route the two nets      DRT-1231 on ``u_gather.bin_tail[222]/D``, an untouched
                                           net, after 2 min of routing
the same, nets without access routed too   first try DRT-1231 on the same pin, second on two
                                           scan-enable pins; the third read 4,917 violations (3,116
                                           metal spacing on M2, 1,723 on M1) after its first
                                           iteration and 4,883 in the second, then DRT-1231 on two
                                           more pins; stopped after 63 min
move the register, route the whole block   0 violations after 44 min of detailed routing on 14 threads
=========================================  ===========================================================

An earlier trial on r14's ``route.odb``, the ECO stage with
``eco(reroute) changed`` on 8 threads (niced, beside r14's sign-off run),
read 12,320 and 7,904 violations after its first two iterations and
stopped on DRT-1231 in the third. It was stopped after 2 hours.

Stage
-----

::

    eco_clock: g_pair\[3\].u_pair.read_word\[0\]\[4\]$_DFFE_PP_/CLK (65.9 ps) from clknet_6_47__leaf_clk_core_tree_regs to clknet_leaf_520_clk_core_tree_regs, behind clkbuf_leaf_520_clk_core_tree_regs 4.4 um away
    moved_registers 1
    rerouted_nets 137391
    access_retries 0
    eco_clock 3136 s

The detailed route's iterations read 50,166, 8,203, 6,342, 359, 21, 1, 1
and 0 violations, much as the ECO stage's whole reroute did in r14 (50,076
to 0 in 1 h 32 min on 8 threads).

=====================================  ===============  ===============
flow's own timing, func and test mode  r14 (eco_vt)     r15 (eco_clock)
=====================================  ===============  ===============
setup WNS at SS                        +9.1 ps          +8.2 ps
hold WNS at SS                         +25.7 ps         +25.8 ps
hold WNS at FF                         +6.0 ps          +4.2 ps
clk_core port latency SS/FF            389.4/249.6 ps   389.6/249.8 ps
clk_mem port latency SS/FF             173.7/108.1 ps   173.8/108.2 ps
port registers from the mean, SS       19.1 ps          17.5 ps
worst register clock pin, SS           65.9 ps          57.3 ps
register clock pins over 60 ps, SS     1                0
cells                                  136,945          136,945
=====================================  ===============  ===============

Routing again took 1.8 ps of hold at FF in the flow's report: the worst
path is now ``sus_mask[3]`` into ``u_suspend_in.entry[4]``, an input port
path, 0.8 ps short of the release aim of +5 ps. The whole sign-off run
reads +6.9 ps (below).

.. image:: r15_final.png
   :alt: Final layout of run r15, spare-cell groups marked

Sign-off
--------

``make signoff NUM_THREADS=8`` ran ``finish`` (45 s) and ``gds`` (23 s)
and the whole ``signoff run --record`` on r15's GDS (``build/signoff/full``,
8 jobs), with ``make signoff-own`` beside it, from 19:24 to 21:26 (2 h
2 min)::

    PASS  slack        54 of 54 items passed, 2496 s
    PASS  clocks       24 of 24 items passed, 6770 s
    PASS  routing      6 of 6 items passed, 7191 s
    SIGNOFF PASS fafe_csp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: signed off, own checks passed

=====================================  ===============  ===============
whole sign-off run                     r14              r15
=====================================  ===============  ===============
setup at SS, func and capture          +9.1 ps          +8.2 ps
setup at SS, shift                     +50.0 ps         +51.3 ps
hold at FF, every mode                 +6.3 ps          +6.9 ps
hold at SS                             +25.7 ps         +25.8 ps
port skew at SS, clk_core              29.7 ps          30.1 ps
port skew at SS, clk_mem               32.1 ps          31.7 ps
clock-pin slew at TT                   63.2 ps (fail)   56.1 ps
static drop                            1.99%            1.99%
power at SS, workload test             133.0 mW         133.0 mW
verdict                                FAIL (clocks)    PASS
=====================================  ===============  ===============

The worst clock pin at TT is now
``g_pair[2].u_pair.g_write_entry[1].entry[16]``, 56.1 ps, over the release
aim of 54 ps. On the sign-off parasitics at TT, five register clock pins
read over 54 ps, all on
``clknet_4_5__leaf_g_pair[2].u_pair.g_write_entry[1].u_gate.gated_clk``:
a ``BUFx24`` at (188, 127) um drives eight registers at x = 212 to 215 um,
y = 98 to 107 um, over 10.7 fF of wire. The net drives no buffer, so
``eco_clock`` has none to move them behind; a new leaf buffer beside them
would be needed. Hold at FF reads +6.9 ps at sign-off,
against +4.2 ps in the flow's own report; the worst hold path at sign-off
is ``spl_rsp_data[164]`` into ``u_spill_link.response_data[164]``.

The own checks all passed on r15 (``signoff-own: all passed``):
``reset-x``, ``slvt-share`` (0.75%), ``check-stack``, ``scan-sim-final``
(16 chains, 1946 shifts), ``check-floorplan``, ``handoff-check``,
``clock-slew`` (worst 120.6 ps at SS, 123.1 ps at FF, limit 150 ps),
``clock-report`` and ``spare-check`` (80 groups, farthest register
18.0 um). ``clock-report`` read the port latency within 10 ps of release
1.0's::

    SS     func     clk_core       1881    14.5    378.4    389.6    403.5      36.8      397.3    -7.7
    SS     func     clk_mem         578    14.6    164.4    173.8    184.4      36.9      175.0    -1.2
    FF     func     clk_core       1881     6.9    238.7    249.8    260.9      17.3      246.0     3.8
    FF     func     clk_mem         578     7.0     99.9    108.2    117.4      17.4      106.0     2.2

The hand-off views of that ``handoff-check`` were written with ``eco.spef``,
the parasitics from before ``eco_clock``: ``flow/lib/handoff.tcl`` named
that file. Commit 12fa3b8 reads ``eco_clock.spef``; ``make handoff
RUN=r15`` then wrote the abstract, the mode SDCs and both timing models
again, and ``make handoff-check`` passed on them::

    HANDOFF PINS PASS 1854 signal pins agree in 4 views
    HANDOFF MANIFEST PASS 10 views agree with the manifest of run r15, commit 12fa3b8f204cd83efefd9dde23d11ef20ea2ff07

The timing models give each clock pin 7.42 fF at SS and 7.88 fF at FF on
``clk_core`` (7.43 and 7.89 fF on ``clk_mem``).
