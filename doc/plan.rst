===========
Design plan
===========

Fafe-CSP is the ray-continuation state pool of one streaming multiprocessor
(SM) of a ray-tracing GPU. There is one pool per SM, 96 on the chip. When a
ray finishes traversal, its shader's hit or miss callback runs later in a new
wave, and the pool holds the ray's registers until then. We build it as one
flat block, ``fafe_csp``, in ASAP7 on a seven-layer stack (M1 to M7) at
1.1 GHz, with 12 SRAM macros. The requirements estimate about 50,000 cells.
The synthesised netlist has 112,420 (run r08), and section Size shows where
they are.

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

Macro enables
~~~~~~~~~~~~~

The macros take most of the block's power, so a macro is enabled only in a
cycle in which it is read or written. A bank's ``ce_in`` is high only for an
access that its pair has granted, and a header macro's ``ren_in`` and
``wen_in`` only for a granted read or write. Every macro enable is therefore
low while the core logic is in reset (as defined for the core ports in
*Interface specification*, section Resets) and while the block is idle. The
block is idle once no valid has been high at any port for 16 core cycles and
every ray in the pool has been waiting for its notification over that time. It
is also idle after a core reset until the first valid. The testbench checks both
windows on the macro models, so the check runs on RTL and on netlists.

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
spill pop or an age or eviction issue. N1 reads the bins with the write of N3
on top, and N2 takes the bin that the operation ahead of it wrote from N3's
registers, so every operation sees the updates of the two ahead of it without
a stall. A duplicate notification is flagged in N1. An operation that may issue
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

The outline follows from the measured cells, not from the requirements'
estimate of about 50,000. Run r08's synthesis has 16,500 um2 of standard
cells (112,420 cells) and 12,359 um2 of macros (8 x 16.72 x 84 = 11,236 um2
of banks and 4 x 8.36 x 33.6 = 1,124 um2 of header macros). Placement adds
taps, port buffers and repair buffers, which brings the cells to 120,507 and
16,905 um2, so 29,265 um2 must be placed. At the starting utilisation of 46%
that needs 29,265 / 0.46 = 63,620 um2 of core.

The outline was frozen with the RTL:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Bounding box (W x H)
     - 306 x 270 um
   * - Notch at the northeast (W/2 x 0.4H)
     - 153 x 108 um
   * - Die area (the L), 0.8 x 306 x 270
     - 66,096 um2
   * - Core area, 1.08 um inside the L, rows on the site grid
     - 64,849 um2
   * - Utilisation at placement (run r08), 29,265 / 64,849
     - 45.1%

The core is 2% larger than needed, so placement starts at 45.1%, inside the
44% to 48% that the floorplan check allows. Each 153 um arm holds its four
upright banks and two channels (see Regions).

Regions
~~~~~~~

- **West arm** (northwest, 153 x 108 um): pairs 0 and 1. Their resume lanes
  (lanes 0 and 1) have their pins on the upper west edge, beside them.
- **South arm** (east half of the lower 0.6H, 153 x 162 um): pairs 2 and 3,
  the far arm. Their resume lanes run west to the lower west edge.
- **Hub** (southwest, 153 x 162 um): suspend input and crossbar at the middle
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
the corridor. Four banks take 4 x 16.72 = 67 um of each arm's 153 um width,
and the two 24 um channels and the 1 um halos another 56 um, which leaves
about 30 um of rows in each arm beside its pairs.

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
     - M4 and M6 in turn, 266 um / 1,203 = 0.221 um a pin
   * - South
     - ``spl_``, ``clk_mem``, ``rst_mem_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - 617
     - M5 and M7 in turn, from 2 to 190 um, 188 um / 617 = 0.305 um a pin
   * - Notch, inner edges
     - ``ntf_``
     - 34
     - M4 on the vertical edge, M5 on the horizontal edge

The west edge is the densest. Its pins keep 2 um from each corner and are
spread at one pitch: resume lanes 3 and 2 at the bottom, the suspend port
and the rest of the resume port in the middle, and resume lanes 0 and 1
with their origin fields (282 pins) in the upper 62 um, beside the west
arm. On two layers in turn that is a pin every 0.44 um on each, about nine
M4 tracks or seven M6 tracks, which leaves room between pins for the routes
that fan out. ``clk_core`` enters at the middle of the
west edge and ``clk_mem`` among the ``spl_`` pins on the south edge.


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

The clock-slew limit of release 1.2 is 150 ps at every pin of both trees,
from the port to the register and SRAM clock pins, in every mode and at
every corner. Its ceiling is the cells' characterisation:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Characterised input slew
   * - Flip-flops and scan flip-flops (``CLK``)
     - 5 to 320 ps
   * - Clock gates ``ICGx1`` (``CLK``)
     - 5 to 320 ps
   * - Buffers of the tree (``A``)
     - 5 to 320 ps
   * - ``fakeram_256x128`` and ``fakeregfile_128x64`` (``clk``)
     - 9 to 227 ps

A slew above 227 ps would leave the SRAM views' range, the shortest of any
clock pin on the trees, so every delay and check would be extrapolated there.
Releases 1.0 and 1.1 take 227 ps as their limit. Release 1.2 keeps a third of
the SRAM range in reserve and sets the limit at 150 ps (227 ps x 2/3 = 151 ps,
rounded down). Release 1.0's ``clk_core`` root read 191.9 ps at SS on its
final layout, over 150 ps, so each clock port drives an entry buffer in
release 1.2 (see Clock entry), which brings the root to 111.4 ps at SS at the
tree stage.
The SDC sets the limit with ``set_max_transition -clock_path`` in every mode,
so the hand-off constraints give the chip the same budget at the clock ports.
The specification drives every input, the clock ports too, with a
``BUFx4_ASAP7_75t_R``. The sign-off bar of 60 ps at TT applies on top of this
limit at the register and SRAM clock pins. ``make clock-slew`` reads every
pin of the tree at each corner and mode on the final layout and fails on a pin
over the limit.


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

The requirements estimate about 50,000 cells. The synthesised netlist has
more than twice that. We cut nothing from the function to reach the
estimate and added no logic, so the measured count stands beside it:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Count
     - Cells
     - Source
   * - Estimate
     - about 50,000
     - requirements
   * - Synthesis, ``NUM_BINS`` = 32
     - 111,196
     - run r01
   * - Synthesis, ``NUM_BINS`` = 16
     - 112,420
     - run r08
   * - Placement, with taps and buffers
     - 120,507
     - run r08
   * - After the ECO
     - 132,897
     - run r08

Our estimate before synthesis gave the gather 17,000 of 48,000 cells and
took the datapath for small. The first synthesis showed the opposite. The
flip-flops sit mostly in the wide datapath, not in the bins:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Flip-flops, r01 (32 bins)
     - Flip-flops, r08 (16 bins)
   * - ``u_resume``
     - 5,809
     - 5,808
   * - ``g_pair[*].u_pair`` (four)
     - 4,981
     - 5,584
   * - ``u_gather``
     - 5,343
     - 3,142
   * - ``u_spill_link``
     - 2,512
     - 2,517
   * - ``u_allocator``
     - 2,192
     - 2,193
   * - ``g_pair[*].u_header`` (four)
     - 1,616
     - 1,619
   * - ``u_spill``
     - 1,190
     - 1,189
   * - ``u_suspend_in``
     - 1,124
     - 1,124
   * - Others
     - 1,331
     - 1,332
   * - Total
     - 26,098
     - 24,508

The r01 column is from that run's record, with the rest of its total under
Others. The r08 column is counted by instance name in the flat netlist of
its synthesis. A register that drives a net of the top level takes that net's
name, so the port registers of ``res_data`` and ``spl_req_data`` (768
flip-flops) and other registers at unit boundaries are among the others,
with the configuration, the notification input and the crossbar's credits.

The largest stores, from the RTL:

.. list-table::
   :header-rows: 1
   :widths: 34 22 28 16

   * - Store
     - Unit
     - Size
     - Flip-flops
   * - Assembly queues
     - ``csp_resume``
     - 4 lanes x 8 x 128 bits
     - 4,096
   * - Write queues
     - ``csp_pair``
     - 4 pairs x 5 x 136 bits
     - 2,720
   * - Spill request and response FIFOs
     - ``csp_spill_link``
     - 4 x 285 and 4 x 256 bits
     - 2,164
   * - Slot state table and free bitmaps
     - ``csp_allocator``
     - 512 x 3 bits
     - 1,536
   * - Slot buffer
     - ``csp_resume``
     - 2 waves x 4 pairs x 8 rows x 20 bits
     - 1,280
   * - Read capture and transport
     - ``csp_pair``
     - 4 pairs x 2 x 128 bits
     - 1,024
   * - ``res_`` and ``spl_req_`` data registers
     - ``csp_resume``, ``csp_spill_link``
     - 512 + 256 bits
     - 768
   * - Resume read queues
     - ``csp_pair``
     - 4 pairs x 8 x 9 bits
     - 288

Together they hold 13,876 of the 24,508 flip-flops. The queue depths come
from the credit loops:

- **Assembly queues, 8 words per lane.** A read credit spent when a beat is
  issued is back eight cycles later. The read passes the hub's request
  register, the pair's read queue, the bank, the capture and transport
  registers, the assembly queue and the ``res_`` output register (edges 1
  to 7 in Resume latency), and the credit return is registered once more.
  Eight credits per pair keep one read a cycle, and each lane holds one
  128-bit word per credit, so data that returns while ``res_ready`` is low
  always finds room. The far-arm receive registers that Resume latency
  allows are not built (run r08 meets timing without them). Adding them
  would make the loop ten cycles long and need ten credits and words.
- **Resume read queues, 8 entries.** A read waits in its pair while the bank
  serves a write, a spill or a refill, so each queue holds every read that
  the eight credits allow.
- **Write queues, 5 entries.** A crossbar credit comes back four cycles
  after it is spent (Suspend), so four entries keep one beat a cycle.
  The fifth holds the write that loses its bank to an all-live resume read.
  Run r01 still had four.
- **Slot buffer.** The walk fills it for both waves of the wave queue, eight
  rows of each pair with the slot index, origin wave and origin lane.

``NUM_BINS`` scales the gather, in multiples of 4 from 16 to 48, and is set
to come nearest 50,000 cells on the synthesised netlist. It is therefore 16,
in four sets, the smallest count that the architects accept. At 16 bins the
gather holds 3,142 flip-flops, 13% of them, so the bin count cannot bring
the design near the estimate. Run r02 counted 110,359 cells at 16 bins,
fewer saved than the bins alone suggest, because the fifth write-queue
entry and the round-robin issue pick came in the same commit. Later RTL
changes up to the freeze brought the count to 112,420.

Hold buffers on the SRAM inputs, the clock tree and repair come on top of
the synthesised count. Sign-off counts the synthesised netlist against the
specification's limit of 100,000 cells, which allows 1.5 times that, so the
size check passes. The difference from the requirements' estimate stays
listed among the pending items of sign-off.


Release 1.1: hash shift
-----------------------

At 16 bins the set of a shader keeps only bits 1:0 and 9:8 of
``shader ^ key``. Callback shaders numbered in steps of four (a shader table
with four records per material) then share bits 1:0, and below 256 they
share bits 9:8 as well, so every one of them falls into the set
``key[1:0] ^ key[9:8]``. Four of the sixteen bins are usable, every fifth
live shader evicts a way, and waves leave partial. Steps of two use two sets
and steps of eight one. No key helps, because an XOR with a constant keeps
two equal values equal. A fixed fold of all 16 bits would spoil the odd
steps that release 1.0 serves evenly, so the hash stays as it is by default
and gains a shift ``t`` (*Interface specification*, Gather).

``t`` is the number of trailing zero bits of the shader step, at most 3.
Shifting ``shader ^ key`` right by ``t`` moves the bits that vary within a
step into bits 1:0 and 9:8, so sixteen shaders below 256 in any step from
1 to 8 put exactly four shaders in each set, whatever the key. With
``t`` = 0, the reset value, the hash is that of release 1.0.

The set is the low bits of the fold, which is only right when ``NUM_BINS/4``
is a power of two. Within the accepted range of 16 to 48 that leaves 16 and
32, and elaboration stops on any other value.

Registers
~~~~~~~~~

At release 1.1 (commit b7bb5e5) the change was made as an ECO on the layout
of release 1.0, so no register, port or macro could be added. At 16 bins
the release netlist keeps only the key flops ``hash_key[1:0]`` and
``hash_key[9:8]``, because the hash reads no other key bit. The hash is
linear in the key, so the key's share of the set is folded when the packet
is taken:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Register
     - Release 1.0 loads
     - Release 1.1 loads
   * - ``hash_key[1:0]``
     - ``value[1:0]``
     - ``(key >> t)[1:0] ^ (key >> t)[9:8]``
   * - ``hash_key[9:8]``
     - ``value[9:8]``
     - ``t`` (``value[17:16]``)
   * - ``u_gather.n1_set``, ``n1_set_hot``
     - ``s[1:0] ^ s[9:8] ^ hash_key[1:0] ^ hash_key[9:8]``
     - ``(s >> t)[1:0] ^ (s >> t)[9:8] ^ hash_key[1:0]``

Here ``key`` is ``value[15:0]`` and ``s`` the shader of the insert (a held
notification, a refill or a notification). ``n1_set`` becomes a 4:1
selection of two shader bit pairs by ``t``, their XOR, and the XOR with
``hash_key[1:0]``. The other twelve key flops are gone from the release
netlist and stayed so.

Release 1.2 is a new layout and has no such restriction. Its RTL holds
``value[15:0]`` in ``hash_key`` and ``value[17:16]`` in ``hash_shift``, and
the gather computes the set of each insert from both.

The ECO
~~~~~~~

At release 1.1 (commit b7bb5e5) ``rtl/`` and ``tb/`` stayed as release 1.0
had them, so ``make`` still rebuilt the release database. The change was a
set of patches under ``eco/`` that ``make eco-sources`` applied to copies in
``build/eco/``: ``rtl.patch`` (the RTL), ``tb.patch`` (the reference model
and ``test=hash``) and ``rtl_points.patch`` (the release RTL with the
rectification points named, see below). The patches and their make
targets are no longer in the repository. The present ``rtl/`` carries the
shift, ``tb/`` is release 1.1's testbench, and the ECO is rebuilt by
``make signoff`` at that commit (*Release history*, Rebuilding an old
release).

At that commit ``make eco-gds`` ran these steps on the release database
(``build/fafe_csp``) into ``build/fafe_csp_eco``:

- **Resynthesis.** The flow's own synthesis script reads the patched RTL
  (``synth.v``) and, as a reference, the release RTL with the points named
  (``build/fafe_csp_eco_reference``).
- **Patch.** ``eco/eco_patch.py`` gives every net of the release layout and
  of both netlists a signature, by bit-parallel simulation of 512 random
  values at the same register outputs, macro outputs and input ports.
  Registers keep their names, gates and nets do not. A register whose
  input signature differs has changed, and ten have: ``hash_key[1:0]``,
  ``hash_key[9:8]``, ``n1_set[1:0]`` and ``n1_set_hot[3:0]``.
- **Rectification points.** The op selection in front of ``n1_set`` is the
  release's critical path (+5.3 ps at SS). A cone copied from the
  registers back to it put the new set logic behind that selection and
  missed setup by 251 ps after routing. The patched RTL therefore keeps the
  set of each insert source (``held_set``, ``refill_set``, ``note_set``) and
  the held shader (``held_source``) as nets of their own. Each point's
  release function comes from the reference netlist, and the release net
  that carries it is found by signature. Synthesis still derived the kept
  set nets through the op selection (a routed trial missed by 309 ps), so
  each point is built instead from ``eco/set_point.sv``, the set of one
  source under the shift, which ABC maps on its own. Its shader and key
  ports go to the held shader, the refill or notification shader and the
  key flops. The op selection after the point stays as it was. The four
  key flops, which still differ, get their whole new cone.
- **Reuse.** A cone is copied from the resynthesised netlist gate by gate,
  and stops at every net whose function the release layout already has,
  provided that the release net lies no deeper in logic than the new one
  plus one gate. Cells that then drive nothing are removed. The patched
  release netlist must give every register, macro and output the new
  netlist's signature, or the step fails. The signatures are no proof:
  sign-off's ``equiv`` check compares the final netlist with the
  resynthesised RTL.
- **Placement.** Fill is removed, every release cell is locked, and the new
  cells go from the mean of their neighbours to the nearest free sites,
  with one free site on each side. A start cell that moved stops the step.
- **Routing.** Global routing runs in its incremental mode, and only the
  nets whose pins changed lose their wires. A new cell on a path that
  misses setup at SS on the global route takes the SLVT version of its
  master, which has the same outline and pins. Detailed routing then routes
  the open nets. A pin of an untouched net can lose its access point
  (DRT-1231), and the router then stops. The step then fails, names the net in
  ``eco_access_nets.txt`` and runs again with that net unrouted as well.
  ``eco/access_nets.txt`` held the nets found so by earlier runs.
- **Views.** Fill, the final database, DEF and netlist are written before
  extraction, since extraction dropped the router's patch shapes from the
  database. Every mode is then timed at SS and FF on the release layout and
  on the ECO's, one session each, and the GDS is written last.

ECO targets
~~~~~~~~~~~

At commit b7bb5e5 the ECO had a sign-off configuration of its own
(``signoff/fafe_csp_eco.toml``), with the locked limits unchanged and these
additions:

- ``[frozen]`` against the release database: ports, pins, pin order,
  outline, clock tree and placement. The 26 gates that the patch removes
  are listed under ``except``.
- ``cells_moved`` at most 0.
- ``nets_rerouted`` at most 430. The patch changes the pins of 215 nets:
  148 driven by new cells, 64 existing nets that gain or lose a pin, and
  the 3 nets of ``eco/access_nets.txt``. Detailed routing also moves
  neighbours of the new wires while it clears their violations, and the
  bound allows one such net for each net that the patch changes.
- ``bench_hash_set_load`` at most 4 and ``bench_hash_evictions`` at most 0,
  from ``test=hash`` over sixteen shaders in each step from 1 to 8 with the
  matching shift.

``make signoff`` now signs off one configuration (``signoff/fafe_csp.toml``),
and the two hash goals stand in it.

Release 1.2: base layer
-----------------------

Release 1.2 is a new layout with the function of release 1.1 and the pins,
outline, SRAM positions and interface timing of release 1.0. The hash shift
is ordinary RTL: ``csp_config`` keeps the whole key in ``hash_key`` and the
shift in ``hash_shift``, and ``csp_gather`` shifts ``shader ^ key`` before
the fold. The floorplan scripts are those of release 1.0, and the frozen
table of the sign-off configuration holds the result to release 1.0's
floorplan (``signoff/fafe_csp_release_1_0.def``, written by
``scripts/release_floorplan.sh`` from commit 01dfc68).

The figures below come from run r14: trial trees on release 1.0's
placement, then the clock tree stage of release 1.2's own build. All are
estimates on placement parasitics.

Clock entry
~~~~~~~~~~~

Release 1.0's clock port drove 148 um of wire to the tree root and a delay
chain beside the port, 34.7 fF in all. The specification's ``BUFx4`` reached
the pin with 146.8 ps of slew at SS, and the root's input read 185.4 ps
after the tree and 191.9 ps on the final layout.

Each clock port now drives one ``BUFx24`` entry buffer, placed beside the
pin and fixed before the tree is built (``clk_core_entry`` at 1.2, 135.0 um,
``clk_mem_entry`` at 101.2, 1.1 um). The pin then carries 7.5 fF and reaches
37.1 ps of slew at SS. The tree root stays at the centre of its sinks, so
the entry buffer is sized for the whole net to it: the root and the head of
the register tree's delay chain, about 150 um of wire. At the tree stage the
root's input reads 111.4 ps at SS and the chain's head 56.6 ps, against
185.4 ps at release 1.0's root. The ``clk_mem`` root reads 21.7 ps.

Clock gates
~~~~~~~~~~~

The tree builder places the first buffer of each gated tree at the centre
of the gate's registers, up to 64 um from the gate. An ``ICGx1`` drove that
net with up to 205 ps of slew at SS, over the new clock-slew limit. Every
gate is made ``ICGx4`` before the tree is built, so that the balancing sees
its delay. The worst gate output then reads 58.6 ps at SS, and the latency
to the port registers fell by 70 ps at SS, because the register tree is
delayed to match the gated trees.

Clock trunks
~~~~~~~~~~~~

Every clock net that drives no register or SRAM pin (the port and entry
nets, the delay chains and the upper levels of every tree, 958 nets in
release 1.2's build) gets the rule ``clock_trunk``: double spacing at the default width on
every layer. The rule is assigned after the repair that follows the tree.

Leaves
~~~~~~

Leaf clusters of 14 registers within 24 um, down from 20 within 30 um,
brought the worst register clock pin from 95.7 to 81.3 ps at SS in the
trials, for about 280 more tree buffers. In release 1.2's build the tree
stage reads 82.0 ps at the worst pin and one pin over 60 ps at SS, where
release 1.0 had 29.

That pin stayed over the limit to the end: the tree builder left register
``g_pair[3].u_pair.read_word[0][4]`` on a ``BUFx24`` net that reaches
leaf buffers 80 um apart, and its clock pin read 65.9 ps at SS in the flow
and 63.2 ps at TT in the whole sign-off run of r14, over the 60 ps limit.
The ``eco_clock`` stage after the threshold swaps moves every register
whose clock pin reads over ``eco_clock(max_slew_ps)`` (60 ps) at SS or FF,
on a net that also drives a tree buffer, to the output of the nearest such
buffer, so that it takes the same clock one buffer later, as its
neighbours do. It then removes every signal and clock wire and routes the
block again along the incremental global route, as the ECO stage does,
pinned to 14 threads (``eco_clock(threads)``). Routing only the two changed
nets was tried first on r14: the router read about 4,900 spacing
violations on M1 and M2 across the block in its first iteration, kept them
in the second, and stopped three times on pins without an access point
(DRT-1231) on nets that it had not touched.

A register over the limit on a leaf net that drives only registers has no
buffer to move behind. For such a net the stage puts a second buffer of the
driver's master at the centre of the registers over the limit, fed from the
driver's input, and moves every register of the net that lies nearer to it.
Only the new buffers are placed, with every other cell locked. In run r17
two gated leaf nets of nine registers, each spanning up to 40 um from a
``BUFx24`` at one corner, read up to 70.8 ps at SS and were split so.

The moved registers clock earlier, so the ``eco_hold`` stage after the
clock-pin ECO repairs the hold misses that its reroute leaves, by the
threshold stage's hold swaps on the data paths. Where a path has no cell
between its flops (a scan path), the launching register goes to the slower
threshold instead, while its setup slack stays above
``eco_vt(setup_margin)``. No router runs there, so the clock-pin ECO's
wires and parasitics stand.

Port latency
~~~~~~~~~~~~

The chip balanced its tree to release 1.0's latency from each clock pin to
the port registers. We count it from the pin, as the chip's views do: the
mean arrival at the port registers less the arrival at the pin, both midway
between early and late. The pin's arrival changes with its load, and the
integration notes give both releases' figures so that the chip can re-time
its driver.

.. list-table:: Latency from the clock pin to the port registers, ps
   :header-rows: 1

   * - Clock, corner
     - Release 1.0, tree
     - Release 1.0, final
     - Release 1.2 tree, before the bypass
     - Release 1.2 tree
   * - ``clk_core`` SS
     - 404.1
     - 397.3
     - 424.3
     - 397.9
   * - ``clk_core`` FF
     - 248.9
     - 246.0
     - 267.4
     - 253.8
   * - ``clk_mem`` SS
     - 183.0
     - 175.0
     - 220.9
     - 184.4
   * - ``clk_mem`` FF
     - 109.9
     - 106.0
     - 135.2
     - 113.4

The entry buffer and its repeater add about 60 ps at SS ahead of the root.
The tree builder delays the register tree with a chain of buffers to match
the gated trees, and the clock stage bypasses the last buffers of that
chain while each bypass brings the worse corner closer to release 1.0's
tree figure (``cts(port_latency_ps)``). In the trial without the larger
clock gates, six bypasses were needed, and the registers behind clock gates
then arrived so late that the port registers lay up to 59.2 ps from the mean
at SS, over the port skew limit. With ``ICGx4`` two bypasses on each clock
leave the port registers within 24.9 ps of the mean at SS (release 1.0:
35.5 ps).

The extracted layout then differs from the estimate more than release
1.0's did. After detailed routing the port registers of ``clk_core`` read
365.9 ps at SS and 235.3 ps at FF, 31.4 and 10.7 ps earlier than release
1.0's final layout, while ``clk_mem`` read 173.5 and 108.0 ps. Release
1.0's trees kept their mean latency from the tree stage to the routed
layout; release 1.2's lost 30 ps at SS, which we put down to the trunk
rule's spacing, since the estimate does not see it. The ECO stage therefore
measures the latency again on the extracted parasitics, against the same
figures of release 1.0's final layout that ``clock-report`` checks
(``scripts/clock_latency_release_1_0.txt``), and puts buffers in behind the
register tree's first buffer while one of ``eco(latency_buffers)`` brings
the worse corner closer. In run r14 one ``BUFx24`` went in on ``clk_core``,
for 389.2 ps at SS and 249.4 ps at FF (-8.1 and +3.4 ps), and none on
``clk_mem``.

Spare cells
~~~~~~~~~~~

Groups of spare cells are placed after global placement on a 30 um grid,
every other row shifted by half a pitch, each moved to the centre of the
registers within half a pitch and then to the nearest free sites. Registers
still farther than 18 um from a group (20 um less a margin for legalisation)
get a group of their own. Release 1.2 has 80 groups, 57 of them on the grid,
with 880 cells and 80 tie cells, 0.74% of the standard-cell area. The
farthest register lies 18.0 um from a group after legalisation. Each group
holds two ``SDFHx1``, ``AO22x1`` with an ``INVx1`` for a 2:1 selection,
``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, two more ``INVx1`` and a
``BUFx2``, in two rows about 3.1 um wide. Gate inputs and the flops' ``D``
are tied low through the group's ``TIELOx1``, and gate outputs are open.
Gates, tie cells and tie nets are don't-touch. The flops are not, so that
the tree builder can move their clock pins onto leaves. Each group takes the
clock port of most of its 16 nearest registers (``clk_mem`` for 4 groups
along the spill link), its flops sit on that port's ungated net before the
tree is built, and the chain stitcher puts them in a chain of that clock.
``build/fafe_csp/spares.txt`` lists every group with its position, clock and
cells, for a metal-only change. A metal-only change must lift don't-touch
from the cells and tie net that it uses.

The groups raise utilisation over the L from 45.1% to 45.3% at placement.
