Clock tree and global route, first attempt
==========================================

Stages ``cts`` and ``global_route`` on a placed database of the 32-bin RTL
(copied from the main build before run r02), 8 threads. The scripts are in
the flow as committed after this run; detailed routing was not started.

================================  ================  =========  =========  =================
step                              setup SS (ps)     hold SS    setup FF   hold FF (ps)
================================  ================  =========  =========  =================
cts, before repair                -63.9 / -22,787   -72.9      +169       -61.7 / -87,079
cts, after repair (672 s)         +1.3 / 0          -3.9       +183       -27.1 / -1,123
global route, first route         -111.6 / -37,482  -41.6      +152       -66.7 / -3,531
global route, after repair        -80.3 / -8,381    +6.3       +133       -13.5 / -118
================================  ================  =========  =========  =================

Global route had no overflow (21% of the capacity used). The design grew
to 131,286 cells, with 9,485 hold buffers at the tree and 1,296 more at
global route. Hold repair needed the kit's HB delay cells, which the
platform bars by default: with BUFx2 alone it stopped at its buffer limit
(RSZ-0060).

The clk_core tree had a mean latency of 417 ps at SS and 75 ps of skew,
mostly from gated against free branches. The worst port register sat 39.5
ps from the mean, inside 5% of the period but over 30 ps. One ICG clock pin
in pair 1 reached 66.9 ps of slew against the 60 ps limit.

All the worst setup paths at global route run from
``g_pair[2].u_pair.refill_age`` into the inputs of pair 2's odd bank, whose
clock arrives about 50 ps early, more than the 40 ps lead that the clock
script aims for. The next attempt caps the SRAM lead per bank and fences
the south-arm pair logic into its channels (run r02's picture) before the
tree is built. Detailed routing, the ECO stage and the GDS of a routed
database were not run.
