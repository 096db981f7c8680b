Clock root of release 1.0: the clk_core port net and the later last sinks
=========================================================================

The ``clk_core`` port sits on M6 at the middle of the west edge, at
(0.0, 135.0) um. Its net has no buffer of its own. It runs 147.7 um to the
tree root ``clkbuf_0_clk_core`` (``BUFx16f``) at (130.9, 118.4) um, which
feeds the tree of the clock gates, and passes on its way the delay
buffer ``delaybuf_37_clk_core`` 24.7 um from the port, which starts the
register tree. The specification's ``BUFx4_ASAP7_75t_R`` drives the port,
with the 5 fF that the SDC puts on every input.

Run r10 reads 191.9 ps at the root buffer's input at SS, 85% of the
227 ps clock-slew limit, and its ``clk_core`` tree reaches its last sinks
38 ps later than r09's layout did under the same constraints. This record
traces both from the two layouts' databases. Nothing was built again, since
the ECO freezes the tree.

What was read
-------------

``scripts/clock_root_report.tcl`` loads a layout's ``final.odb`` with the
ECO's ``eco.spef`` and the release constraints in func mode at one corner,
and prints the port, the route and parasitics of the port net, the root
buffer and its loads, the root slew with other drivers on the port, and the
clock path to the latest sinks:

::

    env CHECK_DB=build/fafe_csp/final.odb CLOCK_CORNER=SS \
        openroad -no_init -no_splash -exit scripts/clock_root_report.tcl

It ran once per layout and corner, one session at a time on 2 threads,
about 2 min 20 s each. r10 is the build of flow commit c9a65cf. r09 is the
build of commit 50c81c1, with the constraints of commit 9110a62 read over
it. That database is r09's: with the ``BUFx16f`` driver of its own
constraints the session reads the 106.0 ps at the root that r09 signed off
with, and with the ``BUFx4`` it reads 175.1, 136.6 and 119.9 ps at SS, TT
and FF, as in the r09 record. The parasitics of the port net were also read
directly from each ``eco.spef``.

Lines from r10 at SS:

::

    root: port clk_core at (0.0, 135.0) on M6, die (0.0, 0.0) to (306.0, 270.0)
    root: port slew 153.9 ps
    root: net clk_core 147.7 um (M3 0.4, M4 55.4, M5 16.4, M6 75.5), 15 vias
    root: load clkbuf_0_clk_core BUFx16f_ASAP7_75t_L at (130.9, 118.4), 147.5 um from the port, input slew 191.9 ps, arrival 89.9 ps, drives clknet_0_clk_core with fanout 2
    Net clk_core
     Pin capacitance: 8.25-9.51
     Wire capacitance: 26.56-26.56
    root: clkbuf_0_clk_core output slew 24.5 ps, arrival 138.0 ps
    root: driver BUFx8_ASAP7_75t_R port slew 82.8 ps, root input slew 139.9 ps, root output arrival 104.5 ps
    root: driver BUFx16f_ASAP7_75t_R port slew 41.4 ps, root input slew 117.7 ps, root output arrival 87.4 ps

Root slew
---------

The port net is the same in both layouts, to the database unit. It has
the same route and 2,441 ohm in both extractions, and the root buffer is
the same cell at the same place. About 1,000 ohm of it lies in the 55 um of M4 at each end. The
root buffer is lightly loaded (two ``BUFx12``, an effective 10.6 fF), so
its own size does not matter here beyond its 1.6 to 2.3 fF input pin.

The slew comes from the driver and this wire together. The ``BUFx4``
driving 36 fF reaches 153.9 ps at the port pin itself, and the RC of the
wire adds 38 ps to the far end. A ``BUFx16f`` on the port would give
117.7 ps at the root, so the wire alone takes half of the limit.

Between r09 and r10 only the coupling of the port net changed. The ground
capacitance fell from 12.71 to 12.27 fF and the coupling rose from 10.97 to
14.29 fF. Most of the rise is one signal net, ``_018184_``, whose coupling
to the 71 um run on M6 grew from 1.39 to 4.99 fF. The clock net is routed
without a spacing rule, so any later route beside it shows at the root.

Flow commits between the two builds changed nothing but the constraints
(commit 9110a62): the clock ports' driver went from ``BUFx16f`` to
``BUFx4`` and the limit from 160 to 227 ps. Both builds have the same
placement (identical ``place.odb``), and the tree builder gave the same
tree. The new driver moved every clock arrival, so three SRAM clock pins took
other taps and the driver sizing made one more upsize in each pass.
Routing differed from there on, which brought ``_018184_`` alongside.

Nothing in the flow looks at this pin. ``size_clock_drivers`` upsizes the
driver of a slow clock pin, and the port is no instance, and electrical
repair leaves clock nets alone. The first figure comes from ``make
clock-slew`` on the final layout.

Later last sinks
----------------

The latest sinks of r10 are the registers of ``g_pair[2].u_pair.g_write_entry[0]``,
behind their clock gate. The same pin on both layouts, late arrival at SS:

====================================================  ========  ========  ======
clock path to ``g_write_entry[0].entry[60]``          r09 (ps)  r10 (ps)  change
====================================================  ========  ========  ======
root buffer output                                    130.4     138.0     +7.6
clock gate ``CLK``                                    330.9     336.8     +5.9
clock gate ``GCLK``                                   397.4     430.5     +33.1
gated tree's first buffer output                      442.5     485.3     +42.8
register ``CLK``                                      513.9     558.6     +44.7
====================================================  ========  ========  ======

About 8 ps come from the root. The rest comes from the ``ICGx1`` of that
gate, which drives the wire to its gated tree's first buffer alone. The two
cells sit 20 um apart in both layouts, but r10's router took an M6 track
7 um higher and gave that net 35.6 um instead of 21.8 um. The gate's output
slew rose from 104.6 to 168.5 ps, its delay from 66.5 to 93.7 ps, and the
next buffer's delay by 6.5 ps. r09's latest sink (``capture_data[106]`` of
pair 3) is on the register tree and arrives at 516.6 ps. The clock report
averages early and late arrivals, and there the same shift reads 521.5
against 483.6 ps.

Fix for the next base-layer release
-----------------------------------

- A clock buffer is placed and fixed beside each clock port before clock
  tree synthesis, so that the ``BUFx4`` drives a few microns and the tree
  starts from that buffer. The driver figures above estimate the root at
  about 118 ps at SS with r10's wire.
- The port-to-root net gets a rule of double width and spacing on M5 to
  M7, which lowers its resistance and keeps signal routes from coupling to
  it.
- Each gated tree's first buffer is placed next to its clock gate, since an
  ``ICGx1`` cannot drive 20 um or more of wire.
- The clock stage reports the root input slew and stops above a budget
  that leaves routing room under the 227 ps limit.

=================================  ==================  ==================
figure (SS unless named)           r09                 r10
=================================  ==================  ==================
port net route                     147.7 um, 15 vias   the same
port net resistance                2,441 ohm           2,441 ohm
port net wire capacitance          23.68 fF            26.56 fF
of which coupling                  10.97 fF            14.29 fF
slew at the port                   141.8 ps            153.9 ps
root input slew SS                 175.1 ps            191.9 ps
root input slew TT                 136.6 ps            150.4 ps
root input slew FF                 119.9 ps            132.4 ps
root input, ``BUFx16f`` driver     106.0 ps            117.7 ps
root output arrival                130.4 ps            138.0 ps
latest sink, late arrival          516.6 ps            558.6 ps
=================================  ==================  ==================

Not checked
-----------

Only ``clk_core`` in func mode was read. ``clk_mem`` and the test modes
were not traced, although ``make clock-slew`` reads the same root slew in
every mode. The port buffer, the wide rule and the gate-side buffers were
not tried on a layout. The 118 ps is an estimate from the driver figures,
not a built result. Why the router moved ``_018184_`` and the gated net
was not traced.
