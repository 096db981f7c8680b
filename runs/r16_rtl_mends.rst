First layout of the RTL mends after release 1.2
===============================================

Run r16 builds the RTL after release 1.2 (the age that stops at 65,535, the
issue of every bin while the spill ring is full and ``sus_ready`` is low
for lack of slots, and the all-live flag carried by each resume read) with
the flow of release 1.2, unchanged. It was started with ``make gds
NUM_THREADS=12`` in the working checkout, on the RTL of commit 05a0fea
but for one comment in ``csp_pair.sv``. A later synthesis of commit
05a0fea wrote the same netlist byte for byte, so its stages stand for that
commit. It went on through detailed routing, the ECO and the threshold
swaps. Its clock-pin ECO and everything after it are run r17.

Why
---

The three mends change the RTL, so release 1.2's routed database cannot
carry them, and a functional ECO on it would need the mended registers'
fan-in cones copied in by hand. A new layout with the unchanged flow shows
first whether the mends cost timing.

Build
-----

=======================  ==========
stage                    time (s)
=======================  ==========
synthesis                125
placement (global)       377
placement with spares    171
clock trees              1,253 + 153
global route             3,250
=======================  ==========

Synthesis gave 111,938 cells (26,845.5 um2), against 112,216 for release
1.2. The place stage made one more spare group than r14::

    spares: 82 groups (57 on the grid), 902 cells and 82 ties, 0.76% of the standard-cell area, farthest register 17.9 um from a group, clocks clk_core 78 clk_mem 4
    utilisation over the L: 45.4% of 64849 um2

Global route, no overflow::

    Total          8160245       1753538           21.49%             0 /  0 /  0
    global route: no overflow

=====================================  ===============  ===============
flow's own timing                      r14              r16
=====================================  ===============  ===============
setup WNS at SS, clock stage           +8.2 ps          -29.0 ps
hold WNS at FF, clock stage            -42.9 ps         -72.3 ps
setup WNS at SS, global route          -16.7 ps         -17.4 ps
hold WNS at FF, global route           -3.7 ps          -11.8 ps
=====================================  ===============  ===============

At global route the ``clk_core`` tree reads 156.5 ps of skew at SS
(latency 391.8 to 548.4 ps) and the port registers lie within 33.5 ps of
their mean (28.4 ps at FF, ``clk_mem`` 35.4 and 19.8 ps). The clock
stage's hold repair ended at -101.3 ps on a scan input
(``u_gather.bin_walking[50]`` ``SI``) with RSZ-0064. The ECO stage repaired
every hold miss later, so the scan input was not traced further.

.. image:: r16_global_route.png

Skew
----

The ``clk_core`` arrivals of the routed database at SS (``route.spef``, one
script over all 23,107 sinks) fall in two groups. Most registers arrive
between 360 and 400 ps, and about 8,000 between 410 and 471.6 ps. The 200
latest sinks are registers behind clock gates: 136 write-entry registers of
the pairs and 48 bin heads of ``csp_gather``. The three earliest are two
``rfw_data`` registers of pair 0 and a spare flop at 343.8 to 345.0 ps. The
tree builder balances gated branches against free ones only coarsely, and
here it left the gated ones about 80 ps late. Port skew, which the
specification limits, stays within 29.1 ps of the mean at SS after
routing, so we left the tree as it is.

Detailed route, ECO and threshold swaps
---------------------------------------

=======================  ==========
stage                    time (s)
=======================  ==========
detailed route           5,463
ECO with whole reroute   4,658
threshold swaps          248 + 9
=======================  ==========

Detailed routing ended with no DRC violation and no antenna violation. The
ECO stage put in 3,652 hold buffers and made 3,667 new or resized cells in
all, then routed the block again along the incremental global route. On its
extracted parasitics setup fell to -55.2 ps at SS, and the threshold stage
took it back to +9.5 ps with nine swaps::

    eco_vt: 3 swaps for hold, 0 endpoints still under 6 ps
    eco_vt: 9 cells swapped
    eco_vt: 136100 cells, 19898.9 um2, 1.0% SLVT

=====================================  ===============  ===============
flow's own timing                      routed           after the ECO
=====================================  ===============  ===============
setup WNS at SS                        +13.8 ps         +9.5 ps (swaps)
hold WNS at FF (TNS)                   -13.7 (-191.8)   +6.1 (0) (swaps)
clk_core skew at SS                    127.8 ps         106.1 ps
clk_core port registers, SS            29.1 ps          28.2 ps
register clock pins over 60 ps         18               18
worst register clock pin               94.2 ps          94.7 ps
=====================================  ===============  ===============

The register at 94.7 ps (``res_data[476]``) sat on a trunk net beside leaf
buffers, which the clock-pin ECO handles as it did in r15. The other 17 pins,
up to 70.8 ps,
lie on two gated leaf nets that drive only registers, where that ECO finds
no buffer to move them behind (run record r17).

Not done
--------

- The scan-input hold at the clock stage was not traced. The ECO stage
  repaired it with the rest.
- No sign-off ran on r16 itself; run r17 carries its database on.
