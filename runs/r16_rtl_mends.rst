First layout of the RTL mends after release 1.2
===============================================

Run r16 builds the RTL after release 1.2 (the age that stops at 65,535, the
issue of every bin while the spill ring is full and ``sus_ready`` is low
for lack of slots, and the all-live flag carried by each resume read) with
the flow of release 1.2, unchanged. It was started with ``make gds
NUM_THREADS=12`` in the working checkout, on the RTL of commit 05a0fea
but for one comment in ``csp_pair.sv``, and had reached detailed routing when the record was
written. Its figures up to global route are below. It is not signed off.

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
(``u_gather.bin_walking[50]`` ``SI``) with RSZ-0064. These are larger than r14's and were not traced.

.. image:: r16_global_route.png

Not done
--------

- Detailed routing, the ECO stages, the GDS and the whole sign-off run of
  r16 were not finished. The mended RTL is not signed off.
- The skew and the scan-input hold at the clock stage were not diagnosed.
- One mutant of the new logic survives the bench: ``!accept_ok`` stuck at
  0 in ``ring_full && !accept_ok`` (survivor 18 of the CI dry runs at
  a309efc and 41ca2da, 27 of 30 caught).
- Detailed routing was in its second optimisation iteration with about
  6,000 violations (``Completing 90% with 6052 violations``), 70 minutes
  in, when the record was written.
