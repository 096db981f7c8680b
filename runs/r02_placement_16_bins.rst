Placement at NUM_BINS = 16
==========================

Commit 0f84d70, ``make place`` on 8 threads, outline 306 x 270 um.

This is the first placement of the RTL that passes every bench run. The
bin count went from 32 to 16 after run r01, the gather pipeline was split
into N1 (set read and tag compare), N2 (way pick and decision) and N3 (bin
write), and scan chains are now stitched after global placement.

From ``reports/synth_cells.txt`` and ``reports/place.txt``::

   cells 110359          (synthesis, with 24,466 scan flops)
   cells 118540          (placed, with taps and placement buffers)
   cell_area_um2 16872.8
   macro_area_um2 12359.4
   utilisation_pct 45.1
   wns_ps -0.2
   tns_ps -0.2

The worst path is an input, not a register path::

   Startpoint: spl_rsp_valid (input port clocked by clk_mem)
   Endpoint: u_spill_link.discard[4]$_SDFFE_PP0P_
                                 -0.2   slack (VIOLATED)

The worst clk_core register path is in the gather, from ``n2_way`` to
``n3_ripe``, at +6.1 ps. Clocks are ideal and the place stage does no
setup repair, so the 0.2 ps falls to the repair after the clock tree.

=====================  ==========  ==========
figure                 r01         r02
=====================  ==========  ==========
NUM_BINS               32          16
cells at synthesis     111,196     110,359
flip-flops             26,098      24,466
placed WNS (func, SS)  not placed  -0.2 ps
utilisation over L     not placed  45.1%
=====================  ==========  ==========

The 16-bin synthesis saved fewer cells than the bins alone suggest,
because the gather also gained its round-robin issue pick and the pairs a
fifth write-queue entry in the same commit. The count is dominated by the
wide datapath (see r01).

The layout picture (``r02_place.png``) shows the west-arm channels filled
with their pairs' logic, but in the south arm only the western channel is
used, and the channel of the easternmost pair stays empty. Much of that
pair's logic sits in the hub, and the southeast corner below the banks is
unused. Timing is met at placement all the same, but the
transport registers of pairs 2 and 3 should be fenced into their channels
before the clock tree is built.

The same placed database read with each mode's constraints in a session
of its own (SS, ideal clocks, placement parasitics):

=======  =========  =========  ==========
mode     WNS (ps)   TNS (ps)   hold (ps)
=======  =========  =========  ==========
func     -0.2       -0.2       +30.8
shift    +542.5     0.0        +30.8
capture  -0.2       -0.2       +30.8
=======  =========  =========  ==========

In shift the worst path is a bounded crossing, not a 10 ns register path.
Hold with ideal clocks says little; it is judged after the clock tree.

Not run: clock tree, routing, and timing at the fast corner.
