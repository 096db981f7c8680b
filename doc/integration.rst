=================
Integration notes
=================

``fafe_csp`` is one flat hard block per streaming multiprocessor (SM), placed
96 times on the chip. Its L-shaped outline leaves the northeast corner to the
traversal unit's stack memory. These notes give what the chip level needs to
place, feed, clock, time and test it. Encodings and protocol rules are in
*Interface specification*, and the floorplan is derived in *Design plan*.

Every figure names the run that it comes from. Run r10 is the layout of
release 1.0, and run r11 is release 1.1, the hash-shift ECO on that layout.


Release 1.3
-----------

Release 1.3 mends three faults of release 1.2's RTL on a new layout, run
r17, with release 1.2's outline, pins and SRAM positions (the frozen table
of the sign-off configuration holds them). Unless a section names release
1.3, its figures are those of the earlier releases. What the SM and its
software see changes in three places (*Interface specification*, Gather):

- A bin's age stops at 65,535 cycles, so every age limit from 1 to 65,535
  is met however long age-out was off or its limit higher.
- While the spill ring is full and ``sus_ready`` is low because a pair is
  below its reserve, every bin issues, also below 32 rays and with age-out
  off. The block can no longer stop for good with age-out off.
- A 32-ray all-live resume wave keeps one beat a cycle beside suspend
  traffic, since each queued read carries its own wave's all-live flag.

For the chip:

- The port registers' latency from each clock pin stays within 10 ps of
  release 1.0's (``clock-report`` on r17): ``clk_core`` 391.8 ps at SS and
  251.3 ps at FF against 397.3 and 246.0 ps, ``clk_mem`` 171.7 and 106.8 ps
  against 175.0 and 106.0 ps.
- The hand-off lists 82 spare-cell groups, two more than release 1.2.
- The timing models change, and the top level must take r17's table in
  Timing models, not r15's.

Release 1.1
-----------

Release 1.1 (commit b7bb5e5) changes only logic inside the block: the hash
key packet gains the hash shift (``value[17:16]``,
*Interface specification*, Gather). Its layout is r10's with 148 cells
added, 26 removed and no other cell moved, so the outline, the pins, the
supply grid, the clock trees and the scan chains are r10's, and every
figure below that r10 gives stands for 1.1.

- The views of 1.1 are built from commit b7bb5e5 (see Hand-off views). On
  r11 their abstract had the pins of release 1.0's, shapes included (1,856
  pins, by that commit's ``handoff-pins-release``).
- The timing models of r11 differ from those of r10 in the table of Timing
  model figures by at most 1.1 ps (the hold of ``res_wave_ready`` at SS,
  260.7 ps against 261.8 ps), as ``scripts/timing_model_figures.py`` reads
  both.
- Software that writes zeros in ``value[17:16]`` sees release 1.0's hash.
  A shader table in steps of a power of two sets the shift to the step's
  trailing zero bits.


Release 1.2
-----------

Release 1.2 is a new layout with release 1.1's function and release 1.0's
outline, pins and SRAM positions (the frozen table of the sign-off
configuration holds them). Unless a section names release 1.2, its figures
are those of releases 1.0 and 1.1. Release 1.2's layout is run r15: run
r14's build with one register moved to a leaf buffer and the block routed
again (``eco_clock``). Its whole sign-off run gave SIGNOFF PASS. The
views below are r15's (``make handoff RUN=r15``), and ``handoff-check``
passed on them.

- Each clock port drives one ``BUFx24`` entry buffer a few microns inside
  the edge, where it drove two buffers over 148 um of wire. With the
  specification's ``BUFx4`` the pin reaches 37.1 ps of slew at SS, against
  146.8 ps at release 1.0, and its edge arrives about 45 ps earlier at SS.
  The chip must re-time its clock driver to the new pin load. The timing
  models of run r15 give 7.4 fF at SS and 7.9 fF at FF on each clock pin,
  the 5 fF load of the constraints included, against release 1.0's 36.1
  and 37.0 fF on ``clk_core`` and 19.6 and 20.5 fF on ``clk_mem``.
- The latency from each clock pin to the port registers is held within
  10 ps of release 1.0's, midway between early and late, from the pin:

  .. list-table::
     :header-rows: 1

     * - Clock, corner
       - Release 1.0 (r13's build of r10)
       - Release 1.2 (r15, ``clock-report`` on the final layout)
     * - ``clk_core`` SS
       - 397.3 ps
       - 389.6 ps
     * - ``clk_core`` FF
       - 246.0 ps
       - 249.8 ps
     * - ``clk_mem`` SS
       - 175.0 ps
       - 173.8 ps
     * - ``clk_mem`` FF
       - 106.0 ps
       - 108.2 ps

- The hand-off adds ``fafe_csp_spares.txt``, the 80 spare-cell groups with
  their positions, clocks and cells (*Design plan*, Spare cells).

Outline and placement
---------------------

Coordinates are in um from the block's origin, its southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Bounding box (``SIZE`` of the abstract)
     - 306 x 270
   * - Die polygon (r10)
     - (0, 0), (306, 0), (306, 162), (153, 162), (153, 270), (0, 270)
   * - Notch at the northeast
     - 153 x 108, from (153, 162) to (306, 270)
   * - Die area of the L
     - 66,096 um2
   * - Core margin, no cell nearer the outline
     - 1.08

The block is placed in R0, as drawn. Only that orientation was laid out,
checked and characterised. The abstract declares no symmetry, and a mirrored
copy would move the pin edges, the notch and the supply straps with it, so
the SM's floorplan, the pin map below and the top level's strap grid would
all have to be mirrored too. Mirrored copies are therefore not part of this
hand-off.

Keep-outs
~~~~~~~~~

The abstract obstructs every layer from M1 to M7 over both rectangles of the
L, so the top level routes nothing over the block. It connects only to the
signal pins at the edges and lands its M7 straps on the supply pins (see
Supply). The notch is free on every layer.

Inside the block, the final layout of r10 holds these keep-outs. They
concern the block's own flow, and are listed so that the abstract can be
read against them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Keep-out
     - Extent
   * - Notch
     - Hard placement blockage and obstructions on every layer, M1 to M7
       included, over (153, 162) to (306, 270)
   * - Macro halos
     - Hard placement blockage 1 um wide around each of the 12 macros. The
       halos are drawn as blockages, not as instance halos.
   * - Channel mouths
     - Soft placement blockage 22 x 10 um at the open end of each pair's
       channel, at y = 178.6 to 188.6 (pairs 0 and 1) and 130.84 to 140.84
       (pairs 2 and 3)

The macros sit as follows on r10 (lower left to upper right):

.. list-table::
   :header-rows: 1
   :widths: 34 22 10 34

   * - Instance
     - Master
     - Orient
     - Box
   * - ``g_pair[0].u_pair.u_bank_even``
     - ``fakeram_256x128``
     - MY
     - (36.990, 183.600) to (53.710, 267.600)
   * - ``g_pair[0].u_pair.u_bank_odd``
     - ``fakeram_256x128``
     - R0
     - (77.706, 183.600) to (94.426, 267.600)
   * - ``g_pair[1].u_pair.u_bank_even``
     - ``fakeram_256x128``
     - MY
     - (94.446, 183.600) to (111.166, 267.600)
   * - ``g_pair[1].u_pair.u_bank_odd``
     - ``fakeram_256x128``
     - R0
     - (135.162, 183.600) to (151.882, 267.600)
   * - ``g_pair[2].u_pair.u_bank_even``
     - ``fakeram_256x128``
     - MY
     - (189.972, 51.840) to (206.692, 135.840)
   * - ``g_pair[2].u_pair.u_bank_odd``
     - ``fakeram_256x128``
     - R0
     - (230.688, 51.840) to (247.408, 135.840)
   * - ``g_pair[3].u_pair.u_bank_even``
     - ``fakeram_256x128``
     - MY
     - (247.428, 51.840) to (264.148, 135.840)
   * - ``g_pair[3].u_pair.u_bank_odd``
     - ``fakeram_256x128``
     - R0
     - (288.144, 51.840) to (304.864, 135.840)
   * - ``g_pair[0].u_header``, ``g_pair[1].u_header``
     - ``fakeregfile_128x64``
     - R0
     - (156.222, 116.640) to (164.582, 150.240), and (156.222, 82.080) to
       (164.582, 115.680)
   * - ``g_pair[2].u_header``, ``g_pair[3].u_header``
     - ``fakeregfile_128x64``
     - MY
     - (164.592, 116.640) to (172.952, 150.240), and (164.592, 82.080) to
       (172.952, 115.680)


Pins
----

The block has 1,854 signal pins on three edges, each edge spread at one
pitch in bit order. Positions below are pin centres on r10, along y on the
west edge and the notch's west edge, and along x on the south edge and the
notch's south edge.

.. list-table::
   :header-rows: 1
   :widths: 14 44 8 10 24

   * - Edge
     - Ports, from the southern or western end
     - Pins
     - Layers
     - Span
   * - West
     - ``res_`` lane 3, then lane 2: ``res_data``, ``res_origin_wave`` and
       ``res_origin_lane`` of each lane
     - 282
     - M4, M6
     - 2.124 to 64.272
   * - West
     - ``res_group``, ``res_lane_valid``, ``res_last``, ``res_ready``,
       ``res_valid``
     - 9
     - M4, M6
     - 64.476 to 66.252
   * - West
     - ``res_wave_``
     - 28
     - M4, M6
     - 66.448 to 72.444
   * - West
     - ``sus_config``, ``sus_data[279:0]``
     - 281
     - M4, M6
     - 72.656 to 134.544
   * - West
     - ``rst_core_n``
     - 1
     - M4
     - 134.796
   * - West
     - ``clk_core``
     - 1
     - M6
     - 134.992
   * - West
     - ``sus_data[511:280]``, ``sus_first``, ``sus_lane_valid``,
       ``sus_last``, ``sus_mask``, ``sus_quad``, ``sus_ready``
     - 258
     - M4, M6
     - 135.228 to 192.016
   * - West
     - ``sus_slot_``
     - 52
     - M4, M6
     - 192.252 to 203.536
   * - West
     - ``sus_valid``, ``sus_wave``
     - 9
     - M4, M6
     - 203.772 to 205.548
   * - West
     - ``res_`` lane 1, then lane 0, as lanes 3 and 2
     - 282
     - M4, M6
     - 205.776 to 267.900
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - 34
     - M5, M7
     - 2.172 to 12.176
   * - South
     - ``spl_req_addr``, ``spl_req_data``, ``spl_req_mask[1:0]``
     - 290
     - M5, M7
     - 12.492 to 100.560
   * - South
     - ``rst_mem_n``
     - 1
     - M5
     - 100.860
   * - South
     - ``clk_mem``
     - 1
     - M7
     - 101.200
   * - South
     - ``spl_req_mask[31:2]``, ``spl_req_ready``, ``spl_req_valid``,
       ``spl_req_write``, ``spl_rsp_data``, ``spl_rsp_ready``,
       ``spl_rsp_valid``
     - 291
     - M5, M7
     - 101.484 to 189.852
   * - Notch, west edge (x = 153)
     - ``ntf_data[31:16]``, ``ntf_ready``
     - 17
     - M4
     - 162.972 to 170.988
   * - Notch, south edge (y = 162)
     - ``ntf_data[15:0]``, ``ntf_valid``
     - 17
     - M5
     - 153.996 to 161.964

By interface that is ``sus_`` 548 pins, ``sus_slot_`` 52, ``res_wave_`` 28,
``res_`` 573, ``ntf_`` 34, ``spl_`` 581, two clocks, two resets and 34 test
pins.

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 26 26

   * - Edge
     - Pins
     - Nominal pitch
     - Pitch on r10
     - Shape (depth x width)
   * - West
     - 1,203
     - 266 / 1,203 = 0.221
     - 0.172 to 0.276, 0.442 on each layer
     - M4 0.084 x 0.024, M6 0.070 x 0.032
   * - South
     - 617
     - 188 / 617 = 0.305
     - 0.252 to 0.348, 0.609 on each layer
     - M5 0.084 x 0.024, M7 0.070 x 0.032
   * - Notch
     - 34
     - 0.5
     - 0.480 to 0.528
     - M4 and M5 0.4 x 0.024

The pins of the west and south edges alternate between their two layers,
starting with M4 and M5 at the southern and western ends. Their centres are
snapped to the routing tracks, which spreads the pitch around its nominal
value. In all, 619 pins are on M4, 326 on M5, 601 on M6 and 308 on M7.

The SM's suspend and resume logic should sit against the west edge, with
resume lanes 0 and 1 beside the upper part, and the L1 port against the
south edge. The traversal unit's notification port meets the block at the
inner corner of the notch.


Supply
------

``VDD`` and ``VSS`` are pins on the block's M7 straps, which the top level
feeds with M7 straps of its own running over the block. Nothing in the
block is drawn above M7. Below them the block has M1 and M2 rails along the
rows and M5 and M6 straps, all its own.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - M7 straps (r10)
     - ``VSS``
     - ``VDD``
   * - Width
     - 0.544
     - 0.544
   * - Pitch
     - 10.8
     - 10.8
   * - Centre of the first strap
     - x = 3.080 (2.0 from the core edge)
     - x = 3.720
   * - Centre of the last strap
     - x = 294.680
     - x = 295.320
   * - Straps over the west arm (x < 153), y = 1.071 to 268.929
     - 14
     - 14
   * - Straps over the south arm, y = 1.071 to 161.928
     - 14
     - 14

Each ``VDD`` strap lies 0.64 um east of a ``VSS`` strap, 0.096 um apart. No
strap crosses the notch. The abstract obstructs the rest of M7 over the
block, so the top level's M7 straps must lie on these pin shapes, at the
same x. The drop below was found with every strap fed.

Static drop
~~~~~~~~~~~

The specification's limit is 3% static drop per rail at SS, 18.9 mV at
0.63 V. Sign-off's ``ir`` check feeds each net as an ideal supply at its M7
pin shapes and finds the worst drop inside the block with the workload's
power. That is the block's own part of the drop. The top level's drop to
the straps adds to it, so the chip must keep the sum within the limit.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Rail
     - Drop (r10)
     - Drop in mV (r10)
     - Worst point
   * - ``VSS``
     - 1.99%
     - 12.5
     - ``g_pair[2].u_header`` at (168.8, 133.2)
   * - ``VDD``
     - 1.93%
     - 12.2
     - ``g_pair[2].u_header`` at (168.8, 133.6)

With the block's drop as measured on r10, 1.01% (6.4 mV) per rail is left
for the top level's grid at the block's straps. The straps carry the whole
power of the block (see Power), 208 mA per rail at SS on r10, on average
7.4 mA per strap. The drop rests on the SRAMs' power figures and is
therefore an estimate (see Timing corners and estimates).


Clocks
------

``clk_core`` (909 ps) and ``clk_mem`` (1000 ps) are asynchronous to each
other, and the block assumes no phase or frequency relation between them.
Each port drives two ``BUFx16f_ASAP7_75t_L`` of the block's tree and nothing
else.

.. list-table::
   :header-rows: 1
   :widths: 14 26 44 16

   * - Clock
     - Port pin (r10)
     - First buffers and their origins (r10)
     - Input capacitance (r10, SS)
   * - ``clk_core``
     - West edge, M6, y = 134.992
     - ``clkbuf_0_clk_core`` at (130.9, 118.3), and
       ``delaybuf_37_clk_core`` at (22.7, 132.8), the first of five delay
       buffers on the branch to ``clkbuf_0_clk_core_regs``
     - 36.1 fF
   * - ``clk_mem``
     - South edge, M7, x = 101.200
     - ``clkbuf_0_clk_mem`` at (167.1, 11.9), and ``delaybuf_0_clk_mem``
       at (112.9, 6.2), one delay buffer on the branch to
       ``clkbuf_0_clk_mem_regs``
     - 19.6 fF

The input capacitance is the clock pin's figure in the slow timing model.
It includes the 5 fF that the constraints load on every port, so the wire
and the two buffer inputs behind the port amount to 31.1 fF on ``clk_core``
and 14.6 fF on ``clk_mem`` (OpenSTA on the final layout of r10, SS cell
libraries and the ECO parasitics).

In release 1.2 the clock slew must stay within 150 ps at every pin of both
trees, the clock ports included, in every mode and at every corner. Release
1.2's hand-off SDCs set it with ``set_max_transition -clock_path``, and
those of releases 1.0 and 1.1 set 227 ps. *Design plan*, section Clocking,
derives the limit from the SRAMs' characterisation. The block is signed off
with a ``BUFx4_ASAP7_75t_R`` driving each clock port, as every other input.
On r10 that driver gives the net from ``clk_core`` to its root buffer the
largest slew of the trees (191.9 ps at SS), and on r15 the worst pin of the
trees reads 120.6 ps at SS and 123.1 ps at FF. The top level must deliver
each clock to its port with no more slew than that driver gives.

The insertion delay runs from the clock port to every register and SRAM
clock pin, midway between the early and late arrival with the SDC's derates
(``make clock-report`` on the r10 layout, with a ``BUFx4`` on each clock
port). The three modes give the same figures. The skew columns are
``report_clock_skew`` as the tool gives it, with the clock uncertainty
(30 ps setup, 10 ps hold) included. Its setup figure ends at a clock gate's
enable check, whose ``CLK`` pin sits higher in the tree than the registers.
On ``clk_core`` its hold figure ends in the write queue of pair 2, launched
from another entry of that queue at SS and TT and from the pair's refill
register at FF.

.. list-table::
   :header-rows: 1
   :widths: 12 8 10 26 22 22

   * - Clock
     - Corner
     - Sinks
     - Insertion min / mean / max (ps)
     - Spread max - min (ps)
     - Skew setup / hold (ps)
   * - ``clk_core``
     - SS
     - 22,895
     - 390.6 / 440.0 / 521.5
     - 130.9
     - 268.6 / -202.6
   * - ``clk_core``
     - TT
     - 22,895
     - 292.4 / 326.7 / 383.9
     - 91.5
     - 201.7 / -144.7
   * - ``clk_core``
     - FF
     - 22,895
     - 239.5 / 265.3 / 309.8
     - 70.3
     - 165.3 / -114.3
   * - ``clk_mem``
     - SS
     - 1,629
     - 199.2 / 220.6 / 235.2
     - 36.0
     - 164.9 / -87.4
   * - ``clk_mem``
     - TT
     - 1,629
     - 143.4 / 159.6 / 170.1
     - 26.7
     - 129.0 / -64.6
   * - ``clk_mem``
     - FF
     - 1,629
     - 113.2 / 126.7 / 135.2
     - 22.0
     - 109.6 / -51.9

The worst clock slew on run r10 is 191.9 ps at SS, 150.4 ps at TT and
132.4 ps at FF, each at ``clkbuf_0_clk_core/A``, over 32,358 tree pins
(``make clock-slew``).

Crossings
~~~~~~~~~

Every data port belongs to one clock (*Interface specification*, section
Ports), so the chip adds no crossing. The block handles these inside, all in
``u_spill_link`` except the core reset synchroniser:

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Crossing
     - Direction
     - Receiver
   * - ``rst_core_n``
     - port to both clocks
     - ``u_core_reset`` and ``u_spill_link.u_core_reset_mem``, two-stage
       reset synchronisers
   * - ``rst_mem_n``
     - port to both clocks
     - ``u_spill_link.u_mem_reset`` and ``u_spill_link.u_mem_reset_core``
   * - Core flush state
     - core to mem
     - ``u_core_flush_sync``, two-stage synchroniser
   * - Memory flush state
     - mem to core
     - ``u_mem_flush_sync``
   * - Request FIFO write pointer (Gray)
     - core to mem
     - ``u_request_fifo.u_wr_gray_sync``
   * - Request FIFO read pointer (Gray)
     - mem to core
     - ``u_request_fifo.u_rd_gray_sync``
   * - Request FIFO words
     - core to mem
     - ``clk_mem`` registers, qualified by the write pointer
   * - Response FIFO write pointer (Gray)
     - mem to core
     - ``u_response_fifo.u_wr_gray_sync``
   * - Response FIFO read pointer (Gray)
     - core to mem
     - ``u_response_fifo.u_rd_gray_sync``
   * - Response FIFO words
     - mem to core
     - ``clk_core`` registers, qualified by the write pointer
   * - Write acknowledgement count (Gray)
     - mem to core
     - ``u_ack_sync``

Their timing exceptions are listed under Timing.


Resets
------

``rst_core_n`` and ``rst_mem_n`` are asynchronous inputs, active low. They
may be asserted and released at any time and in any order, and are
synchronised inside. A reset reaches the logic within three cycles of the
logic's clock and releases it within three cycles after the input rises.
The exit timing of each port is in *Interface specification*, section
Leaving reset.

Each reset must be held for at least 32 cycles of the slower clock of the
mode, alone or together with the other, which is 32 ns in func and capture
and 320 ns in shift. Both clocks must run while either reset is asserted,
because the synchronisers assert on the local clock and the spill link's
flush waits for both domains.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - The pool is emptied: every slot free, every bin empty, the wave
       queue and the spill ring empty, the configuration registers at their
       reset values. The spill port stays idle until both domains are out of
       reset, and read responses that the L1 still owes are discarded.
   * - ``rst_mem_n`` alone
     - The memory side and the L1's port are reset, and responses the L1
       owed are lost. The suspend, resume and notification ports keep
       working. Rays whose spill the core side has not yet seen completed
       are written again with the same data, refills in flight are abandoned
       and read again later, so no ray is lost or duplicated.
   * - Both
     - As ``rst_core_n`` alone, with the memory side reset too

No port accepts a transfer while the logic behind it is in reset. The L1
must accept ``spl_req_valid`` falling without a handshake while a reset is
in effect (see L1 obligations).

Test mode
~~~~~~~~~

With ``test_mode`` at 1 the synchronisers are bypassed, and each reset acts
directly on the local reset registers at the next edge of their clock. The
ready and valid outputs behind it then go low two edges earlier than in
func mode (*Interface specification*, section Resets). The tester sequences
the test inputs as follows:

- Set ``test_mode`` only while both clocks are stopped. Every mode's
  constraints hold it constant, so a change is never timed.
- Change ``rst_core_n`` and ``rst_mem_n`` only while both clocks are
  stopped. The constraints bound the reset wires but cut their hold, on
  that assumption.
- Shift does not depend on the resets, because every reset is synchronous
  and ``scan_en`` selects the scan input of every flip-flop.
- After the last pattern, stop the clocks, set ``test_mode`` to 0 and
  apply both resets together for the minimum length before any traffic.
  Scan leaves pattern data in every register.


Timing
------

Modes and constraints
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 26 30

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Periods
     - Hand-off SDC
   * - func
     - 0
     - 0
     - 909 ps and 1000 ps
     - ``fafe_csp_func.sdc``
   * - shift
     - 1, timed, not set by case analysis
     - 1
     - 10 ns, both clocks
     - ``fafe_csp_shift.sdc``
   * - capture
     - 0
     - 1
     - 909 ps and 1000 ps
     - ``fafe_csp_capture.sdc``

Each hand-off SDC is the project's constraints of that mode, written by
OpenSTA on the final layout with propagated clocks. The shift constraints
leave ``scan_en`` free, so that its network to every scan multiplexer and
clock-gate test enable is timed against the shift clocks. Setup uncertainty
is 30 ps and hold uncertainty 10 ps on both clocks in every mode, and the
derates are 5% on cells and wires, 10% on the SRAMs.

Port budgets
~~~~~~~~~~~~

These are the specification's limits. Delays count from the mean clock
arrival at the block's port registers, and the minimum delay is 0 on every
port.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Ports
     - Modes
     - Delay outside the block
   * - ``sus_*``, ``res_*``, in and out
     - func, capture
     - 410 ps of ``clk_core``
   * - ``ntf_*``, in and out
     - func, capture
     - 320 ps of ``clk_core``
   * - ``spl_*``, in and out
     - func, capture
     - 550 ps of ``clk_mem``
   * - ``scan_en``, ``test_mode``, scan chains 0 to 13
     - func, capture
     - 45% of the ``clk_core`` period
   * - Scan chains 14 and 15
     - func, capture
     - 45% of the ``clk_mem`` period
   * - Every port
     - shift
     - 40% of the period, 4 ns

Every input, the clock ports too, is driven by a ``BUFx4_ASAP7_75t_R``, and
every port carries 5 fF. Each reset has an input delay of 0 at the mean
arrival of its own clock and is bounded as below.

Exceptions
~~~~~~~~~~

Every exception covers a reset input or a crossing between the clocks.
Each is a maximum delay of 909 ps without clock latency, together with a
hold cut on the same path, in every mode. The bound stays one ``clk_core``
period in shift, because it limits the skew between the bits of a Gray
pointer and the age of a FIFO word, which do not depend on the shift
clocks. Hold is cut because the receiver samples asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - From and to
     - Reason
   * - ``rst_core_n``, ``rst_mem_n`` to the reset synchronisers
     - Asynchronous resets into two-stage synchronisers. The bound limits
       the reset wires, and a release may resolve on either side of an
       edge. In test mode the bypass passes the resets straight to the local
       reset registers, and the tester changes them only with the clocks
       stopped.
   * - ``clk_core`` to ``u_spill_link.u_core_flush_sync``
     - The core flush state is one bit held for the whole reset
   * - ``clk_mem`` to ``u_spill_link.u_mem_flush_sync``
     - The memory flush state, as the core's
   * - ``clk_core`` to ``u_request_fifo.u_wr_gray_sync``
     - The write pointer changes one bit per push. Its bits must arrive
       within one period of each other, so that the reader never sees a
       pointer that was not written.
   * - ``clk_mem`` to ``u_request_fifo.u_rd_gray_sync``
     - The read pointer, with the same one-bit rule
   * - Request FIFO words to ``clk_mem``
     - A word is read only after the write pointer that covers it has
       passed both synchroniser stages, and holds still until the read
       pointer frees it
   * - ``clk_mem`` to ``u_response_fifo.u_wr_gray_sync``
     - As the request FIFO's write pointer
   * - ``clk_core`` to ``u_response_fifo.u_rd_gray_sync``
     - As the request FIFO's read pointer
   * - Response FIFO words to ``clk_core``
     - As the request FIFO's words
   * - ``clk_mem`` to ``u_spill_link.u_ack_sync``
     - The count of handshaked write beats, in Gray code, one bit per beat

The pointers are named by the clock that launches them rather than by
register, because synthesis merges the top bit of each Gray pointer with
the same bit of its binary count and either name can survive.

Timing corners and estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models are written at SS (0.63 V, 100 C) and FF (0.77 V, 0 C).
Sign-off also times TT. The kit's SRAM views are typical only, so these
figures are estimates:

- every arc through an SRAM, in both timing models and at sign-off, where
  the SRAMs take twice the cells' derate,
- the SRAMs' share of the power, and with it the static drop.


Power
-----

Power is measured at SS on the testbench's sustained workload (2,882 ns of
func traffic, both clocks at their sign-off periods), with the final
netlist's extracted parasitics. The activity comes from a simulation
without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - One pool (r10)
     - 96 pools
   * - SRAM macros
     - 78.1 mW
     - 7.50 W
   * - Cells
     - 53.0 mW
     - 5.09 W
   * - Total
     - 131.1 mW
     - 12.59 W

The macro figure is the SRAM views' own 49.3 mW plus the specification's
allowance of 3.0 mW per ``fakeram_256x128`` and 1.2 mW per
``fakeregfile_128x64`` (28.8 mW), which sign-off adds. It is an estimate.
The cells split into 11.5 mW of clock tree, 19.2 mW of sequential and
22.4 mW of combinational power, with 1.8 mW of leakage among them. The 96
pools draw 20.0 A per rail at 0.63 V when every pool runs the workload.


Test
----

The block has full scan with 16 chains of ASAP7 ``SDFH`` flip-flops,
stitched in the layout. The RTL drives ``scan_out`` to zero, so only the
hand-off netlist holds the chains, and test patterns must be generated from
it. The modes and their case values are in Timing. No chain mixes clocks,
so no lockup latch is needed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chains
     - Clock
     - Length (r10)
     - Output
   * - 0, 1, 3 to 5, 7 to 10, 12, 13
     - ``clk_core``
     - 1,634
     - as shifted in
   * - 2, 6, 11
     - ``clk_core``
     - 1,635
     - inverted
   * - 14
     - ``clk_mem``
     - 815
     - inverted
   * - 15
     - ``clk_mem``
     - 814
     - as shifted in

The chains hold all 24,508 flip-flops. Every stage passes through an
inverting output, so a chain of odd length gives out the complement of
what was shifted in. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.

Shift
~~~~~

Both clocks shift at 100 MHz (10 ns), with ``scan_en`` and ``test_mode``
at 1. The longest chain needs 1,635 shift cycles, 16.35 us per load.
``scan_en`` also enables every clock gate through its test enable. It is
timed only in shift, as an input that changes at most 4 ns after a
``clk_core`` edge at the 10 ns period, so the tester must switch it that
way and never at speed.

Capture
~~~~~~~

Capture runs at the functional periods with ``scan_en`` at 0 and
``test_mode`` at 1, and is timed by its own constraints.

- Clock gates follow their functional enables, so gated registers capture
  only where the pattern enables them.
- The 12 SRAM macros are outside the chains and have no test bypass. Their
  read data is unknown unless the pattern has written the word that it
  reads.
- The paths between the two clocks are only bounded, not timed from one
  clock to the other, and their hold is cut. In a capture that pulses both
  clocks, the flip-flops that receive a crossing (see Crossings) must be
  treated as unknown.
- The resets act directly, as in Resets, and change only while the clocks
  are stopped.


SM obligations
--------------

- The SM accepts resume waves and beats independently of suspend progress.
  The block may hold ``sus_ready`` low until resume beats are taken, so an SM
  that waits for its suspend to finish before it takes a resume beat can
  deadlock.
- The SM takes every slot response in the cycle that it is valid.
- The traversal unit notifies only slots that it was given, each once, after
  the slot response. A notification for a slot that was not given, or a
  second one for the same ray, can reach a slot that has since been given to
  another ray and mark that ray ready too early.
- Configuration packets go between waves only.


L1 obligations
--------------

- Every read gets one response, in request order. A read after an accepted
  write to the same address returns the written data.
- The L1's port is reset with ``rst_mem_n``, and responses it owed are then
  dropped.
- The L1 accepts ``spl_req_valid`` falling without a handshake while a reset
  is in effect.
- The spill base points at a ring of 1024 x 128 bytes = 128 KiB owned by this
  pool alone. The 96 pools of the chip need 96 disjoint rings.


Hand-off views
--------------

``make handoff`` writes the views that the chip level takes into
``build/fafe_csp/handoff/``. They come from the flow's final database,
netlist and GDS, and from the parasitics that the flow's ECO stage
(``make eco``) extracted. Each view is its own make target, and an OpenROAD
session loads the whole block, so the views are written one at a time. They
are built again whenever the content of the final GDS, database, netlist or
parasitics changes. On run r10 this took 10 minutes at 8 threads.

These are the views of the layout that the flow builds from this checkout.
Release 1.1's views are built from commit b7bb5e5, where ``make handoff``
took them from the hash-shift ECO's layout into
``build/fafe_csp_eco/handoff/`` (*Release history*, Rebuilding an old
release).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``fafe_csp.gds``
     - The final GDS, M1 to M7. The SRAM cells are empty, because the kit
       has no layout for its SRAM models.
   * - ``fafe_csp.v``
     - The final flat netlist without tap and fill cells, and without
       supply ports.
   * - ``fafe_csp.lef``
     - Abstract: pins, supply straps and obstructions.
   * - ``fafe_csp.spef``
     - Parasitics of the final layout, extracted with the kit's
       ``rcx_patterns.rules``. The same file serves both corners.
   * - ``fafe_csp_func.sdc``, ``fafe_csp_shift.sdc``,
       ``fafe_csp_capture.sdc``
     - Each mode's constraints as OpenSTA writes them after reading the
       final database and parasitics, with propagated clocks.
   * - ``fafe_csp_slow.lib``, ``fafe_csp_fast.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C).
   * - ``MANIFEST.txt``
     - The run and commit that the views come from, and each view's
       sha256.

The written SDC keeps no comments. The reason for each exception is given
in the project's constraints, which are arranged by mode. Port delays refer
to the register clock pin nearest the mean clock arrival (``-reference_pin``),
chosen with both corners loaded.

Manifest
~~~~~~~~

The manifest names the run, given as ``make handoff RUN=r10`` and
``unrecorded`` otherwise, and the commit (``git rev-parse HEAD``), marked
when the working tree held uncommitted changes. Its header lines start with
``#``, so ``sha256sum -c MANIFEST.txt`` checks the views in their folder.

It is written again when the inputs of the views change or when ``RUN`` is
given, but not when a view file alone changes, so a view changed after the
manifest fails the check. The views of run r10 name run r10 and the
commit from which ``make handoff RUN=r10`` was run.

Abstract
~~~~~~~~

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``.
The block routes signals on M2 to M7 and has its grid on M1, M2 and M5 to
M7, so every layer that the top level can use is occupied. With the
occupied layers covered, the top level cannot route over the block. Wires
there would couple into nets that were signed off without them. The tool
covers the whole bounding box, notch included, so the flow cuts each cover
back to the two rectangles of the L.

- ``SIZE`` is the bounding box, 306 x 270 um. The derived technology has no
  overlap layer, so the LEF cannot give the L outline for placement. The
  top level must let the traversal unit's stack memory in the notch overlap
  the block's bounding box, and judge overlap by the obstructions.
- The 1,854 signal pins are those of Pins.
- ``VDD`` and ``VSS`` are 28 M7 straps each (r10), as in Supply.

Timing models
~~~~~~~~~~~~~

Each model is written with ``write_timing_model`` in a session of its own,
with only that corner's cell libraries, the SRAM views and the SPEF loaded.
With both corners in one session, ``write_timing_model`` gives the fast
model the slow clock-to-output, which would hide hold misses at the top
level. The models come from the func constraints with ``set_driving_cell``
removed, in a run-time copy, because ``write_timing_model`` counts the clock
port's driving cell into every arc. The top level's own drivers take its
place.

The models hold the block's timing from its ports, with the clock trees
included. ``write_timing_model`` sets port delays, external loads and
derates aside, so the arcs carry no OCV derate, and the top level must apply
its own. Because the tree is included, input hold from the port's clock edge
and clock-to-output both carry the insertion delay given under Clocks, and
the top level
balances its clock to these latencies.

- The models cover func only. Shift and capture are timed at the top level
  from the netlist, the SPEF and their own SDC.
- ``VDD`` and ``VSS`` appear in the models as input pins without arcs,
  because ``write_timing_model`` takes every port of the database.

Timing model figures
~~~~~~~~~~~~~~~~~~~~

The table gives the worst figures of each interface in the two models of
run r10, as ``scripts/timing_model_figures.py --rst build/fafe_csp/handoff``
prints them. Times are in ps from the edge at the block's clock port.
Each figure is the worse of rise and fall, and names its port and the edge
of the data there. The hold figure is the largest time that the data must
stay after the edge.

- Setup and hold are single values. The models were written without a
  driving cell, so they hold for an ideal input edge, while the block was
  signed off with a ``BUFx4_ASAP7_75t_R`` on every input. A slower edge at
  the port will usually add to the setup.
- Clock-to-output is a table over the output load, from 2.88 to 184.32 fF.
  The largest figure is read at 5.76 fF and the smallest at 2.88 fF, the
  points on either side of the 5 fF port load.
- Each output has one clock-to-output arc, and ``write_timing_model`` fills
  it from the latest path. The smallest figure is therefore the shortest of
  those late paths, and the earliest arrival at the port can be shorter
  still. Hold at the chip's receivers of these outputs cannot be checked
  from the models alone.
- The resets have setup arcs only, to both clocks, because their hold is
  cut (see Exceptions).
- ``scan_en`` and ``test_mode`` have no arcs, because func holds them by
  case analysis. ``ntf_data[31:25]``, which the block ignores, and the
  constant ``spl_req_addr[4:0]`` have none either.

.. list-table::
   :header-rows: 1
   :widths: 14 9 7 16 18 18 18

   * - Ports (r10)
     - Clock
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock to output, largest (ps, 5.76 fF)
     - Clock to output, smallest (ps, 2.88 fF)
   * - ``sus_*``
     - ``clk_core``
     - SS
     - -96.4 (``sus_valid``, fall)
     - 292.4 (``sus_data[370]``, rise)
     - 618.7 (``sus_ready``, fall)
     - 523.0 (``sus_slot_id[35]``, fall)
   * - ``sus_*``
     - ``clk_core``
     - FF
     - -80.1 (``sus_valid``, fall)
     - 198.1 (``sus_data[253]``, fall)
     - 375.1 (``sus_ready``, fall)
     - 322.8 (``sus_slot_id[8]``, rise)
   * - ``res_*``
     - ``clk_core``
     - SS
     - -26.8 (``res_ready``, rise)
     - 261.8 (``res_wave_ready``, fall)
     - 766.3 (``res_origin_wave[1]``, fall)
     - 509.3 (``res_data[344]``, fall)
   * - ``res_*``
     - ``clk_core``
     - FF
     - 9.9 (``res_ready``, rise)
     - 182.9 (``res_ready``, rise)
     - 463.0 (``res_origin_wave[1]``, fall)
     - 313.4 (``res_data[344]``, rise)
   * - ``ntf_*``
     - ``clk_core``
     - SS
     - -110.7 (``ntf_valid``, fall)
     - 283.9 (``ntf_data[7]``, rise)
     - 546.0 (``ntf_ready``, rise)
     - 538.1 (``ntf_ready``, fall)
   * - ``ntf_*``
     - ``clk_core``
     - FF
     - -103.8 (``ntf_valid``, rise)
     - 196.8 (``ntf_data[7]``, fall)
     - 330.7 (``ntf_ready``, fall)
     - 328.0 (``ntf_ready``, rise)
   * - ``spl_*``
     - ``clk_mem``
     - SS
     - 120.2 (``spl_req_ready``, rise)
     - 119.5 (``spl_req_ready``, rise)
     - 384.9 (``spl_req_mask[31]``, rise)
     - 282.7 (``spl_req_mask[0]``, fall)
   * - ``spl_*``
     - ``clk_mem``
     - FF
     - 90.3 (``spl_req_ready``, fall)
     - 80.3 (``spl_req_ready``, rise)
     - 224.1 (``spl_req_mask[31]``, fall)
     - 166.1 (``spl_req_data[228]``, rise)
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - SS
     - -142.1 (``scan_in[8]``, fall)
     - 248.4 (``scan_in[13]``, rise)
     - 522.9 (``scan_out[11]``, fall)
     - 453.1 (``scan_out[0]``, rise)
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - FF
     - -128.1 (``scan_in[3]``, fall)
     - 179.5 (``scan_in[13]``, rise)
     - 329.4 (``scan_out[11]``, rise)
     - 283.9 (``scan_out[0]``, fall)
   * - ``scan_in``, ``scan_out``
     - ``clk_mem``
     - SS
     - 10.4 (``scan_in[14]``, fall)
     - 56.2 (``scan_in[15]``, rise)
     - 299.6 (``scan_out[15]``, fall)
     - 286.6 (``scan_out[14]``, rise)
   * - ``scan_in``, ``scan_out``
     - ``clk_mem``
     - FF
     - -13.2 (``scan_in[14]``, fall)
     - 51.5 (``scan_in[15]``, fall)
     - 177.6 (``scan_out[15]``, rise)
     - 172.7 (``scan_out[14]``, fall)
   * - ``rst_core_n``, ``rst_mem_n``
     - ``clk_core``
     - SS
     - -276.1 (``rst_core_n``, rise)
     - none
     - none
     - none
   * - ``rst_core_n``, ``rst_mem_n``
     - ``clk_core``
     - FF
     - -169.8 (``rst_core_n``, fall)
     - none
     - none
     - none
   * - ``rst_core_n``, ``rst_mem_n``
     - ``clk_mem``
     - SS
     - -57.2 (``rst_core_n``, rise)
     - none
     - none
     - none
   * - ``rst_core_n``, ``rst_mem_n``
     - ``clk_mem``
     - FF
     - -27.4 (``rst_core_n``, fall)
     - none
     - none
     - none

Release 1.3's models (run r17, written with the parasitics of its
``eco_clock`` stage, one corner a session and from constraints without a
driving cell) give the table below, from the same script. Against release
1.2's (r15), the functional interfaces' setup and hold move by up to
35.3 ps (the hold of ``res_*`` at SS, 253.5 to 288.8 ps), the largest
clock-to-output of ``sus_*`` at SS falls by 23.1 ps (626.0 to 602.9 ps),
and the resets' setup moves by up to 31.7 ps. The top level must take
these figures for release 1.3. The clock pins read 7.47 fF (``clk_core``)
and 7.38 fF (``clk_mem``) at SS, 7.93 and 7.84 fF at FF.

.. list-table::
   :header-rows: 1
   :widths: 14 9 7 16 18 18 18

   * - Ports (r17)
     - Clock
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock to output, largest (ps, 5.76 fF)
     - Clock to output, smallest (ps, 2.88 fF)
   * - ``sus_*``
     - ``clk_core``
     - SS
     - -90.0 (``sus_valid``, fall)
     - 325.1 (``sus_data[435]``, fall)
     - 602.9 (``sus_ready``, fall)
     - 504.6 (``sus_slot_id[7]``, fall)
   * - ``sus_*``
     - ``clk_core``
     - FF
     - -90.4 (``sus_valid``, fall)
     - 210.8 (``sus_data[435]``, fall)
     - 366.2 (``sus_ready``, fall)
     - 310.5 (``sus_slot_id[7]``, rise)
   * - ``res_*``
     - ``clk_core``
     - SS
     - -59.3 (``res_ready``, rise)
     - 288.8 (``res_ready``, fall)
     - 697.3 (``res_origin_wave[5]``, rise)
     - 504.2 (``res_data[134]``, fall)
   * - ``res_*``
     - ``clk_core``
     - FF
     - -8.7 (``res_ready``, fall)
     - 193.9 (``res_ready``, fall)
     - 435.2 (``res_origin_lane[1]``, fall)
     - 311.0 (``res_data[134]``, rise)
   * - ``ntf_*``
     - ``clk_core``
     - SS
     - -105.2 (``ntf_data[7]``, fall)
     - 285.7 (``ntf_valid``, fall)
     - 515.4 (``ntf_ready``, rise)
     - 509.2 (``ntf_ready``, fall)
   * - ``ntf_*``
     - ``clk_core``
     - FF
     - -96.3 (``ntf_data[7]``, fall)
     - 196.3 (``ntf_valid``, fall)
     - 312.3 (``ntf_ready``, fall)
     - 309.8 (``ntf_ready``, rise)
   * - ``spl_*``
     - ``clk_mem``
     - SS
     - 113.8 (``spl_req_ready``, rise)
     - 140.9 (``spl_rsp_data[124]``, fall)
     - 391.0 (``spl_req_mask[31]``, rise)
     - 283.8 (``spl_req_data[190]``, rise)
   * - ``spl_*``
     - ``clk_mem``
     - FF
     - 72.5 (``spl_req_ready``, fall)
     - 95.1 (``spl_rsp_data[123]``, fall)
     - 228.9 (``spl_req_mask[31]``, fall)
     - 165.0 (``spl_req_data[190]``, rise)
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - SS
     - -146.2 (``scan_in[10]``, fall)
     - 291.1 (``scan_in[9]``, rise)
     - 530.9 (``scan_out[7]``, fall)
     - 479.8 (``scan_out[0]``, rise)
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - FF
     - -133.2 (``scan_in[10]``, fall)
     - 199.1 (``scan_in[9]``, fall)
     - 333.7 (``scan_out[9]``, rise)
     - 295.8 (``scan_out[0]``, fall)
   * - ``scan_in``, ``scan_out``
     - ``clk_mem``
     - SS
     - -7.3 (``scan_in[15]``, fall)
     - 142.1 (``scan_in[14]``, fall)
     - 296.6 (``scan_out[15]``, fall)
     - 283.6 (``scan_out[14]``, rise)
   * - ``scan_in``, ``scan_out``
     - ``clk_mem``
     - FF
     - -23.9 (``scan_in[15]``, fall)
     - 90.6 (``scan_in[14]``, fall)
     - 178.5 (``scan_out[15]``, rise)
     - 170.2 (``scan_out[14]``, fall)
   * - ``rst_core_n``, ``rst_mem_n``
     - ``clk_core``
     - SS
     - -260.1 (``rst_core_n``, rise)
     - none
     - none
     - none
   * - ``rst_core_n``, ``rst_mem_n``
     - ``clk_core``
     - FF
     - -168.0 (``rst_core_n``, rise)
     - none
     - none
     - none
   * - ``rst_core_n``, ``rst_mem_n``
     - ``clk_mem``
     - SS
     - -59.3 (``rst_core_n``, rise)
     - none
     - none
     - none
   * - ``rst_core_n``, ``rst_mem_n``
     - ``clk_mem``
     - FF
     - -38.1 (``rst_core_n``, rise)
     - none
     - none
     - none

Hand-off checks
~~~~~~~~~~~~~~~

``make handoff-check`` compares the abstract's signal pins with the
netlist's ports and with each model's pins, by name and direction, and
checks every view against the manifest. It fails on a view whose sha256
differs from its entry, on a view that the manifest does not list and on
an entry that is no view. On run r10 all 1,854 pins agree in the four
views, and the nine views agree with the manifest of run r10 (inside
``make signoff RUN=r10``):

::

   HANDOFF PINS PASS 1854 signal pins agree in 4 views
   HANDOFF MANIFEST PASS 9 views agree with the manifest of run r10, commit 5e04dcd9cb4b5e2d13912839c3a175036970bf81

``make handoff-check-fault`` renames ``ntf_valid`` in a copy of the
abstract, and changes another copy after the manifest was written. It
passes only when the check fails on that pin and on that sha256.
