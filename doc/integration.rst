=================
Integration notes
=================

``fafe_csp`` is one flat hard block per streaming multiprocessor (SM). Its
L-shaped outline leaves the northeast corner to the traversal unit's stack
memory. These notes list what the chip level must provide. Encodings and
protocol rules are in *Interface specification*, and the floorplan in
*Design plan*.


Supply
------

- ``VDD`` and ``VSS`` pins are the block's M7 straps. The top level feeds them
  with its own M7 straps running over the block.
- Nothing in the block is drawn above M7.
- The block is signed off at 3% static drop per rail, measured from its M7
  pins with the workload's power. The top level's drop to those pins adds to
  it, so the chip's budget for the rail must allow for both.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Ports
   * - West
     - ``sus_``, ``sus_slot_``, ``res_wave_``, ``res_``, ``clk_core``,
       ``rst_core_n``. Resume lanes 0 and 1 sit on the upper part of the
       edge, the suspend port at the middle.
   * - South
     - ``spl_``, ``clk_mem``, ``rst_mem_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
   * - Inner edges of the notch
     - ``ntf_``, facing the traversal unit

The SM's suspend and resume logic should sit against the west edge, and the
L1 port against the south edge.


Clocks and resets
-----------------

- ``clk_core`` and ``clk_mem`` are asynchronous to each other. The block
  assumes no phase or frequency relation.
- ``rst_core_n`` and ``rst_mem_n`` may be asserted and released at any time
  and in any order. They are synchronised inside.
- Both clocks must run while either reset is asserted, for at least the
  minimum reset length in *Interface specification*, section Resets.
- In shift and capture the reset synchronisers are bypassed, and the tester
  drives both resets directly.


Port budgets
------------

These are the specification's limits. Delays count from the mean clock
arrival at the block's port registers, and the minimum delay is 0 on every
port.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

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
   * - Every other port
     - func, capture
     - 45% of the period
   * - Every port
     - shift
     - 40% of the period

Every input is driven by a ``BUFx4_ASAP7_75t_R``, and every output drives
5 fF.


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
netlist and GDS, and from the parasitics that the ECO stage extracted. Each
view is its own make target, and an OpenROAD session loads the whole block,
so the views are written one at a time. They are built again whenever the
content of the final GDS, database, netlist or parasitics changes. On run
r07 this took 11 minutes at 4 threads.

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

The written SDC keeps no comments. The reason for each exception is given
in the project's constraints, which are arranged by mode. Port delays refer
to the register clock pin nearest the mean clock arrival (``-reference_pin``),
chosen with both corners loaded. Read back at SS with the SPEF, the func
SDC of run r07 gave the same setup slack as the ECO stage (-0.8 ps).

Abstract
~~~~~~~~

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``.
The block routes signals on M2 to M7 and has its grid on M1, M2 and M5 to M7, so
every layer that the top level can use is occupied. With the occupied layers
covered, the top level cannot route over the block. Wires there would couple
into nets that were signed off without them. The tool covers the whole
bounding box, notch included, so the flow cuts each cover back to the two
rectangles of the L. The notch is free on every layer.

- ``SIZE`` is the bounding box, 306 x 270 um. The derived technology has no
  overlap layer, so the LEF cannot give the L outline for placement. The
  top level must let the traversal unit's stack memory in the notch overlap
  the block's bounding box, and judge overlap by the obstructions.
- 1,854 signal pins sit on M4 (619), M5 (326), M6 (601) and M7 (308).
- ``VDD`` and ``VSS`` are 29 M7 straps each, 0.544 um wide at a pitch of
  10.8 um. Over the block the rest of M7 is obstructed, so the top level's
  M7 straps must lie on these pin shapes.

Timing models
~~~~~~~~~~~~~

Each model is written with ``write_timing_model`` in a session of its own,
with only that corner's cell libraries, the SRAM views and the SPEF loaded.
With both corners in one session, ``write_timing_model`` gives the fast
model the slow clock-to-output, which would hide hold misses at the top
level. The models come from
the func constraints with ``set_driving_cell`` removed, in a run-time copy,
because ``write_timing_model`` counts the clock port's driving cell into
every arc. The top level's own drivers take its place.

The models hold the block's timing from its ports, with the clock trees
included. ``write_timing_model`` sets port delays, external loads and
derates aside, so the arcs carry no OCV derate, and the top level must apply
its own. The figures below are from run r07.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock tree path, rise (min to max)
     - SS
     - FF
   * - ``clk_core``
     - 318 to 445 ps
     - 213 to 281 ps
   * - ``clk_mem``
     - 149 to 198 ps
     - 94 to 122 ps

Because the tree is included, input hold is large from the port's clock
edge (``sus_data[511]`` needs 255 ps at SS and 173 ps at FF), and
clock-to-output is long (``sus_ready`` takes 612 ps at SS and 373 ps at FF
into the smallest load). The top level balances its clock to these
latencies.

- The models cover func only. Shift and capture are timed at the top level
  from the netlist, the SPEF and their own SDC.
- The SRAM views are typical only, so every arc through an SRAM is an
  estimate at both corners.
- ``VDD`` and ``VSS`` appear in the models as input pins without arcs,
  because ``write_timing_model`` takes every port of the database.

Pin check
~~~~~~~~~

``make handoff-check`` compares the abstract's signal pins with the
netlist's ports and with each model's pins, by name and direction. On runs
r07 and r08 all 1,854 agree in the four views. ``make handoff-check-fault`` renames
``ntf_valid`` in a copy of the abstract and passes only when the check
fails on that pin.
