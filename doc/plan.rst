===========
Design plan
===========

Fafe-CSP is the ray-continuation state pool of one streaming multiprocessor
(SM) of a ray-tracing GPU. There is one pool per SM, 96 on the chip. When a
ray finishes traversal, its shader's hit or miss callback runs later in a new
wave, and the pool holds the ray's registers until then. We build it as one
flat block, ``fafe_csp``, in ASAP7 on a seven-layer stack (M1 to M7) at
1.1 GHz, with about 50,000 cells and 12 SRAM macros.

The ports, encodings and every rule that verification needs are in
*Interface specification*. This plan gives the structure behind them and
derives the main sizes and margins.


Function
--------

In normal operation four flows run at once.

- **Suspend.** The SM sends a wave as 512-bit beats, four lanes of four
  registers each, with only the live register groups. The allocator gives
  each lane a slot on the first beat of its quad, the crossbar steers each lane
  to its pair, and the pair writes it into a bank. Once the quad's last live
  group is in its bank, the slots are returned to the SM, which passes them to
  the traversal unit.
- **Notification.** The traversal unit names a slot and its callback shader.
  The gather unit looks the shader up in its bins and appends the ray to the
  bin's list for the ray's pair.
- **Resume.** A bin that is full, holds 32 rays or has aged out issues a wave.
  The resume unit walks the wave's lists, presents the wave header and then
  streams the rays back, four per beat, one from each pair.
- **Spill and refill.** When a pair runs low on free slots, its oldest ready
  ray is written to a ring in the L1 on the memory clock, and its slot is
  freed. Rays come back from the ring when every pair has slots to spare.

In-band configuration packets on the suspend port set the bin hash key, the
spill base and the age limit.


Storage
-------

Banks and pairs
~~~~~~~~~~~~~~~

Eight ``fakeram_256x128`` banks (single port) hold the registers of 512 slots.
They form four pairs. Pair p is bank p (even bank, groups 0 and 2) and bank
p + 4 (odd bank, groups 1 and 3), and holds 128 slots, so a slot id is
{pair[1:0], index[6:0]}. Group g of slot {p, i} is at word {i, g[1]} of the
even bank for even g and of the odd bank for odd g.

A suspend stream and a resume stream of all-live waves therefore alternate
banks every cycle, and each can move one beat per cycle beside the other. The
four lanes of a suspend beat always go to four different pairs, and a resume
beat carries one ray from each pair, so no beat needs two accesses to one
bank.

Each pair arbitrates each bank every cycle. A spill or refill access that has
waited its bound comes first, then the all-live direction, then the head of
the suspend write queue, the resume read, the refill write and the spill read.
The exact order is in *Interface specification*, section Where requests meet.

Header macros
~~~~~~~~~~~~~

Four ``fakeregfile_128x64`` (two-port, bit write mask) hold one 64-bit header
per slot. Header macro p serves pair p. The header holds the callback shader,
origin wave and lane, live mask and the link to the next ray of the same list
(an index within the pair). The write mask lets a field change without a read.
An insert needs two masked writes (the new ray's shader and the old tail's
link), and a newly allocated slot needs one initialising write. Reads of a
pair see every write accepted before them.

Slot state table
~~~~~~~~~~~~~~~~

The slot state is kept in flip-flops beside the allocator's free bitmaps, not
in the header macro, for three reasons:

- The header macro has one write port per pair. At one ray per cycle spread
  over four pairs, the three header writes per ray already use 0.75 of each
  port. State writes at allocation, slot response, notification, issue, spill
  and free would add about two more per ray and exceed the port.
- The notification decides between taken and dropped in N1, in the same cycle
  as the tag compare. A flip-flop read is available at once.
- Flip-flops are reset. The macros are not, so a never-allocated slot could
  otherwise read as waiting.

The notification only needs to tell waiting from the rest, so the table holds
two bits per slot (filling, waiting, taken) and free comes from the bitmap.
Ready, issued, spilling and refilling share the taken code. The gather lists,
the resume queue and the spill engine know which of them a taken ray is in.
That is 512 x 2 = 1,024 flip-flops.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - ``csp_suspend_in``
     - Port register, skid buffer, beat decode (group of each beat),
       configuration packet decode, ``sus_ready``
   * - ``csp_config``
     - Hash key, spill base (with the pending base), age limit
   * - ``csp_allocator``
     - Per-pair free bitmaps and picks, lane-to-pair rotation, slot state
       table, slot response, frees from resume and spill, refill allocation
   * - ``csp_suspend_xbar``
     - 4 x 4 lane-to-pair crossbar, write credits per pair
   * - ``csp_pair`` (x4)
     - Write queue, bank arbitration, read capture and transport, two
       ``csp_bank_ram``
   * - ``csp_header_port`` (x4)
     - Header write and read arbitration, one ``csp_header_ram``
   * - ``csp_notify_in``
     - Port register and skid buffer
   * - ``csp_gather``
     - ``NUM_BINS`` bins in four-way sets, hash, tag compare, per-pair lists
       (head, tail, count), group masks, ages, issue rules, wave credits,
       spill pops
   * - ``csp_resume``
     - Wave queue, list walkers and slot buffer, beat sequencer, assembly
       FIFOs, ``res_wave_`` and ``res_`` output registers, slot frees
   * - ``csp_spill``
     - Spill and refill triggers, ray read-out, ring pointers, refill, replay
       after a reset
   * - ``csp_spill_link``
     - ``clk_mem`` side, asynchronous FIFOs, ``spl_`` port registers, reset
       bridge, count of owed read responses
   * - ``csp_async_fifo``
     - Dual-clock FIFO with Gray-coded pointers
   * - ``csp_bank_ram``, ``csp_header_ram``
     - Macro wrappers
   * - ``csp_clock_gate``, ``csp_sync``, ``csp_reset_sync``
     - Clock gate, synchroniser and reset synchroniser wrappers

Each unit has one clock and a synchronous active-low reset that it registers
once locally. There is no asynchronous reset anywhere, so every flip-flop can
be a scan flop.


Pipelines and budgets
---------------------

All figures are at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup
uncertainty. The SRAM Liberty is typical-only, so we derate the macros by 10%
and every figure that rests on a macro is an estimate. We keep logic between
registers to about 20 levels of ASAP7 LVT. A register-to-register path has
909 - 30 - 60 (clock to output) - 25 (setup) = 794 ps, less 5% OCV about
755 ps, which is about 38 ps a level with local wire.

Suspend
~~~~~~~

The beat passes the port register, the skid buffer and decode, the allocator
(slots picked on the quad's first beat) and the crossbar's output register,
then the pair's write queue. ``sus_ready`` is registered, so the skid buffer
takes the two beats that can still arrive after it falls.

The crossbar sends a beat only when every pair with a lane in it has a credit.
A credit spent in one cycle can be spent again four cycles later (the
crossbar's output register, the queue entry, the registered credit return and
the crossbar's counter), so four entries keep one beat a cycle. The head of
the queue is the write that waits when it loses a bank to an all-live resume
read, and a fifth entry covers it, so each pair has a write queue of five
entries. After such a loss the queue stays one entry longer, and each gap in
the resume stream would add another. The entry behind the head therefore
takes the other bank whenever nothing else wants it, which brings the queue
back in the next gap.

Notification and gather
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - N0
     - Port register
   * - N1
     - Hash, tag compare, bin read, slot state read, header read for a pop
   * - N2
     - Insert or update, masked header writes, issue decision
   * - N3
     - Issue into the wave queue

One operation enters N1 per cycle: a notification insert, a refill insert, a
spill pop or an age or eviction issue. N2 forwards its bin update and header
writes to N1 for any two operations in a row. A same-slot hazard that the
forward cannot serve stalls N1 for one cycle. An operation that may issue
enters N1 only with a wave-queue credit, and pops never wait for the resume
side. Bins that can issue are taken in turn, starting after the last bin that
issued, so a full bin is never starved by lower bins that stay full. The walk
of a wave's lists runs at issue, and pops and further waves on those lists
wait until it returns the new head. The Murphi models of this pipeline and of
the spill protocol, and what they leave out, are described in *Protocol
models*.

Resume latency
~~~~~~~~~~~~~~

The walk fills the wave's slot buffer before ``res_wave_valid`` rises, so no
header read lies on the latency path. Counting clock edges from the
``res_wave_`` handshake:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Register loaded
   * - 0
     - Handshake
   * - 1
     - Read request register at the hub (row 0, first group)
   * - 2
     - Request register in the pair
   * - 3
     - Bank address sampled by the macro
   * - 4
     - Read capture register beside the banks
   * - 5
     - Transport register leaving the pair
   * - 6
     - Assembly FIFO at the hub
   * - 7
     - ``res_`` output register, first beat valid

The first beat leaves after seven cycles, which leaves two of the nine for a
receive register on each way to the far arm.

To stream a beat a cycle, each pair needs one read in flight for every cycle
from the request register to the assembly FIFO. That is five cycles, seven
with the far-arm registers, so eight outstanding reads per pair are enough.

Bank read capture
~~~~~~~~~~~~~~~~~

909 - 30 - 218 x 1.10 = 639 ps from the bank's clock to the capture register
(estimate). Less the capture register's setup (about 25 ps), 5% OCV on the
path (about 30 ps) and skew between the bank's clock pin and the register
(about 30 ps), about 550 ps remain for the select between the even and odd
bank and the wire from the bank's pins. The capture register therefore sits
in the pair's channel beside its banks, and a separate stage carries the data
to the hub.

Allocator pick
~~~~~~~~~~~~~~

Each pair keeps a 128-bit free bitmap and a registered pick, the lowest free
index. A cycle that uses the pick clears its bit and loads the next pick from
the updated bitmap. The loop is the clear (two levels), a 128-bit priority
encoder (seven 2:1 stages of about two levels each) and the pick register,
about 16 levels, inside the 20-level budget. Frees from resume and spill only
set bits and add one level. One pick per pair per cycle is enough, because a
quad takes at most one slot in each pair and a refill waits when a quad wants
the pair.

List walk
~~~~~~~~~

A hop reads a header and uses its link as the next read index.
909 - 30 - 218 x 1.10 (read) - 50 (macro address setup) = 589 ps remain for
the link select, the read-port mux and the wire out and back (estimate). The
walker's next-index logic therefore sits beside the header macros at the
elbow, and a hop takes one cycle. A full list is 8 hops, so the slot list of
a full wave is ready about ten cycles after issue, well inside the 32 cycles
that the previous full wave takes to stream. A wave queue of two entries then
keeps beats back to back, and the spare read cycles let pops share the read
port.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Clock period
     - Outside delay
     - Inside the block
   * - ``sus_``, ``res_`` in and out
     - 909 ps
     - 410 ps
     - 909 - 410 - 30 = 469 ps
   * - ``ntf_``
     - 909 ps
     - 320 ps
     - 909 - 320 - 30 = 559 ps
   * - ``spl_``
     - 1000 ps
     - 550 ps
     - 1000 - 550 - 30 = 420 ps

An input spends its budget on the input buffer, the wire and the port
register's setup. An output spends it on clock to output, the wire and the
output buffer. Every port has a register within a few microns of its pin. The
budgets count from the mean clock arrival at the port registers, so those
registers hang on one balanced branch of the tree.


Floorplan
---------

Outline
~~~~~~~

The outline is an L, a bounding box W x H whose northeast W/2 x 0.4H is the
traversal unit's stack memory, so the block's area is 0.8 W H.

The first estimate is 9,000 um2 of standard cells and 12,360 um2 of macros
(8 x 16.72 x 84 = 11,236 um2 of banks and 4 x 8.36 x 33.6 = 1,124 um2 of
header macros). At 46% utilisation that is (9,000 + 12,360) / 0.46 = 46,400
um2 of L, for example W = 232 um and H = 250 um (0.8 x 232 x 250 = 46,400).
The notch is then 116 um x 100 um. The first synthesis replaces the estimate,
and the outline is fixed at RTL freeze.

Regions
~~~~~~~

- **West arm** (northwest, 116 x 100 um): pairs 0 and 1. Their resume lanes
  (lanes 0 and 1) have their pins on the upper west edge, beside them.
- **South arm** (east half of the lower 0.6H, 116 x 150 um): pairs 2 and 3,
  the far arm. Their resume lanes run west to the lower west edge.
- **Hub** (southwest, 116 x 150 um): suspend input and crossbar at the middle
  of the west edge, allocator, resume assembly, and the spill engine and
  ``clk_mem`` logic along the south edge beside the ``spl_`` pins.
- **Elbow** (around the notch's inner corner): gather unit and the four header
  macros, next to the ``ntf_`` pins on both inner edges of the notch.
- **Corridor**: about 25 um wide along the notch's inner (horizontal) edge,
  leading from the south-arm pairs west to the elbow and the hub.

A bank has all its signal pins on one long edge on M4, which runs
horizontally, so every bank stands upright (84 um tall). The two banks of a
pair face each other across a channel that holds the pair's logic. The bank
west of the channel is mirrored so that its pins face east. In the west arm
the channels open south into the hub. In the south arm they open north into
the corridor. Four banks take 4 x 16.72 = 67 um of each arm's 116 um width,
which leaves about 49 um for the two channels and their halos.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 30

   * - Edge
     - Ports
     - Pins
     - Layers and spacing
   * - West
     - ``sus_``, ``sus_slot_``, ``res_wave_``, ``res_``, ``clk_core``,
       ``rst_core_n``
     - 1,203
     - M4 and M6 in turn
   * - South
     - ``spl_``, ``clk_mem``, ``rst_mem_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - 617
     - M5, 232 um / 617 = 0.38 um a pin (about eight tracks)
   * - Notch, inner edges
     - ``ntf_``
     - 34
     - M4 on the vertical edge, M5 on the horizontal edge

The west edge is the densest. Resume lanes 0 and 1 with their origin fields
(282 pins) take the upper 100 um. The lower 150 um holds the other 921 pins,
one every 0.16 um. On two layers in turn that is a pin every 0.33 um on each,
about seven M4 tracks or five M6 tracks, which leaves room between pins for
the routes that fan out. ``clk_core`` enters at the middle of the west edge
and ``clk_mem`` on the south edge.


Clocking
--------

``clk_core`` and ``clk_mem`` are asynchronous. Everything runs on
``clk_core`` except the memory side of ``csp_spill_link``: the ``spl_`` port
registers, the memory halves of the asynchronous FIFOs, the owed-response
counter and the memory end of the reset bridge. Signals cross between the
clocks only through ``csp_async_fifo`` (requests toward ``clk_mem``, read data
and write acknowledgements back) and ``csp_sync``. Every crossing is bounded
in the constraints with a written reason.

Each reset enters through ``csp_reset_sync``, two flip-flops that assert and
release on the local clock, and is bridged into the other domain by a second
synchroniser. While either reset is in effect, both halves of both FIFOs and
the spill engine are held flushed. Because assertion is synchronous, both
clocks must run during a reset. In test mode the synchronisers are bypassed
so that the tester drives the resets.

Clock gates are ``csp_clock_gate`` around the kit's ``ICGx1`` cell. They gate
the bins, the pairs' write queues and the FIFO storage. Their enables are
forced on while the unit's reset is asserted, so gated registers are reset
too, and their test enable is ``scan_en``. The SRAM clock pins join the
register tree rather than a separate macro tree. Port registers are never
gated, so they stay on the balanced branch of the tree.


Power grid
----------

- M1 and M2 rails along the rows.
- M5 straps, over the macros too, to reach their M4 supply pins.
- M6 straps.
- M7 straps, which are the block's supply pins, fed by the top level's M7
  straps.

M6 and M7 also carry signals. The straps are sized for the whole power with
at most 3% static drop per rail at SS, which is 0.63 V x 3% = 18.9 mV. The
macros draw 8 x 3.0 + 4 x 1.2 = 28.8 mW, and the cells add 10 to 20 mW at the
workload's activity (estimate), so the grid carries up to about 49 mW, about
78 mA per rail. The densest straps lie over the banks, and long vertical
signals are kept on M5 and M3. The ``ir`` check of sign-off measures the drop
with the workload's power.


Scan
----

Scan is full scan with ASAP7 ``SDFH`` flip-flops, swapped in after synthesis,
and every reset is synchronous. There are 16 chains, balanced by location and
stitched after placement. Chains 0 to 13 are clocked by ``clk_core`` and
chains 14 and 15 by ``clk_mem``, so no chain mixes domains and no lockup latch
is needed. No chain ends on the first stage of a synchroniser, whose output
must drive only the second stage so that its settling time is not cut by the
wire to a port. The modes and the values of ``scan_en`` and ``test_mode`` are
in *Interface specification*, section Modes and test ports.


Metal stack
-----------

The product drops M8 and M9. The stack-derivation script
(``scripts/derive_stack.tcl``) reads the installed kit's technology LEF at
build time, removes every layer above M7 and every via and via rule that names
one, and filters the kit's track and RC scripts the same way. It fails when
anything still names a removed layer or when the routing layers are not M1 to
M7. The kit's decks apply unchanged. Nothing is drawn or routed above M7, and
a check on the final GDS fails on any M8 or M9 shape.


Size
----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Cells (estimate)
   * - Port registers, skid buffers
     - 6,000
   * - Allocator and crossbar
     - 5,000
   * - Four pairs
     - 7,000
   * - Gather, 32 bins
     - 17,000
   * - Resume sequencer and walkers
     - 4,000
   * - Spill engine, FIFOs, link
     - 9,000
   * - Total at synthesis
     - about 48,000

``NUM_BINS`` scales the gather, in multiples of 4 from 16 to 48, and is set
to come nearest 50,000 cells on the synthesised netlist. The first synthesis
counted about 110,000 cells at 32 bins, so ``NUM_BINS`` is 16, in four sets.
Hold buffers on the SRAM inputs, the clock tree and repair come on top, and
the routed count is reported beside it.
