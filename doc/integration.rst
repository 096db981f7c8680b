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
