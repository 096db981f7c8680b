Protocol models
===============

We check two parts of the block in Murphi before their RTL is written. One is
the spill protocol between ``csp_spill`` and ``csp_spill_link``. The other is
the gather pipeline in ``csp_gather``, which reads bins and headers in N1 and
writes them in N2. Both models are kept at the smallest size at which requests
collide. ``scripts/run_models.sh`` translates them with rumur (Debian package
``rumur``), compiles the verifiers with ``cc -O2 -mcx16``, runs each with a
time-out of 300 s and fails on any error, unhit cover or missing verdict. It
also runs each rejected rule variant and expects it to fail with the message
listed below, so every check in the models is seen to fail once. The script is
run outside CI (``make model``). Idle fields (empty FIFO entries, headers of
free slots, fields of empty pipeline registers) are undefined, which keeps the
state count down and makes any read of a stale field an error.

Each model carries its rejected rules as constants near the top. A value of 0
is the rule in the specification, 1 the earlier rule.

Spill protocol model
--------------------

``model/spill_protocol.m`` works at message level. The core side holds the
slots, the ring pointers, the spill sender and the refill sender. Three async
FIFOs cross to the memory side: write and read requests towards memory,
read data and write acknowledgements back. The memory side holds the
``spl_req`` register, the expected write beat, the owed-read count and the
discard count. The L1 accepts requests in order, returns read data in order
and loses its owed responses on ``rst_mem_n``.

.. list-table:: Model size
   :header-rows: 1

   * - item
     - model
     - design
   * - rays, slots
     - 2, 2
     - 512 slots
   * - ring entries
     - 2 (pointers count to 4)
     - 1024
   * - beats per ray
     - 3
     - 3
   * - FIFO depth (request, response, acknowledge)
     - 2, 2, 1
     - set by the RTL
   * - reads the L1 can owe
     - 2
     - unbounded
   * - spill base values
     - 2 (the second shifts every entry by one)
     - 2^25
   * - resets per run
     - 1 ``rst_core_n``, 2 ``rst_mem_n``, at any point, overlapping or not
     -

Every ray has an owner at all times. The ray is in a ready or spilling slot, or
in a ring entry behind retire (being refilled or not). A core reset empties the
pool on purpose, so it ends every ray's life. The model checks:

- ownership: every live ray has exactly one owner, and no dead ray has one;
- data: each refill response matches the data spilled to its entry, where the
  data names the ray and the core reset epoch, so old data is told from new;
- order: write beats reach the L1 in order, acknowledgements come for the
  retire entry only, and responses come for an outstanding refill only;
- messages: any message that its receiver does not expect is an error, and a
  FIFO flushed by one domain while the other still runs hands the running side
  a bogus entry;
- progress: from every state, once the resets are used up, all live rays can
  return to slots with ring, FIFOs and L1 drained (rumur ``liveness``), and no
  state is stuck.

What writing it forced us to decide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Reset order. Each domain that sees either reset first stops. It pushes and
  pops nothing and drives ``spl_req_valid`` and ``spl_rsp_ready`` low. It
  flushes its FIFO halves only once the other domain has stopped too. A flush
  moves a Gray pointer by more than one step, so a domain that still runs can
  sample any value. The flush delay (in own-clock cycles) must exceed the
  latency of the reset synchroniser into the other domain, and the 32-cycle
  minimum reset length covers both. Release is per domain and needs no order.
- The core learns of finished writes by an acknowledgement that carries the
  entry index. The memory side sends it when the third beat handshakes, and the
  core takes it only for the retire entry.
- Ring space is returned when a refill completes, not when its reads are sent.
  The ring is full when write minus the oldest unfinished refill is 1024.
  Otherwise a replay after ``rst_mem_n`` could read an entry that a new spill
  has overwritten.
- The core keeps the slot of every entry between retire and write. After
  ``rst_mem_n`` it sends those entries again, in order and from their slots,
  before it picks a new victim (replay end pointer).
- The owed-read count is set aside as the discard count when the memory side
  flushes for ``rst_core_n``. Only ``rst_mem_n`` clears both counts.
- A new spill base waits until write, retire, read and the oldest unfinished
  refill are equal, no replay is pending and neither sender is busy.
- The memory side checks that write beats come as +0, +32, +64 of one entry.

Gather pipeline model
---------------------

``model/gather_pipeline.m`` is cycle by cycle. One rule is the clock. In each
cycle the walkers read one header per pair, N2 writes, the op in N1 reads with
N2's writes forwarded (or stalls), and one new op enters N1. The op is
chosen freely among a notification (any slot that is waiting, or a duplicate
for a ready slot), a refill insert, a spill pop of either pair, an issue op and
an age-out issue op. The tables are the slot state table, the headers (shader
and link), the bins of one set with a tag and a per-pair list (head, tail,
count, walking) each, the parked insert, the eviction victim, the wave-queue
credits and the wave queue with its walkers and slot buffers.

.. list-table:: Model size
   :header-rows: 1

   * - item
     - model
     - design
   * - pairs, slots per pair
     - 2, 2
     - 4, 128
   * - sets, ways, shaders
     - 1, 2, 3
     - NUM_BINS/4, 4, 2^16
   * - rays per pair in a full wave
     - 1
     - 8
   * - bin count that issues
     - 2 (3 in the drain run)
     - 32
   * - wave-queue credits
     - 2 (1 in the drain run)
     - set by the RTL

The model runs at two sizes. At the first, a bin issues at 2 rays, so a pair
list never holds more rays than one wave takes when the wave is issued, and
the eviction drain is trivial. The drain run lets a bin issue at 3 rays, so a
pair list can hold rays beyond the first wave of an eviction, and keeps one
credit to stay small. At that size every bin of 3 rays is also full, so the
count trigger is checked at the first size only.

The model checks:

- every ready or issued ray is in exactly one list or one wave (walker slot
  buffer or rays the walker still has to take);
- every list is well formed: its links from head reach the tail in exactly
  ``count`` rays, all ready and of the bin's shader;
- no ray is taken twice: the walker and a pop both require a ready ray;
- tags in a set are unique, and the credits balance against ops and waves;
- a bin of ``TOTAL`` rays has an issue trigger;
- progress: every ready ray can be issued or popped even after the resume side
  stops for good, and every issued ray can leave while the resume side runs.

Deadlock detection is off for this model, because a resume side that stops for
good rightly stalls notifications. The two liveness properties take its place.

What writing it forced us to decide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A spill pop names only its pair when it is granted. N1 picks the way (the
  oldest eligible way) and the head from the forwarded bin state. A pop whose
  head is fixed at grant takes the slot that the pop ahead of it spilled.
- An issue or evict op takes the walking state of its way from its N1 read. If
  any list was walking then, it issues nothing in N2 and returns its credit,
  even when the walk has finished meanwhile. Its head was read before the
  walker returned the new one.
- The walker writes only the head and the walking bit. An insert writes the
  tail and the count, and the head only into an empty list. So an insert into a
  walking list cannot undo the head that the walker returns.
- The walker reads the header the cycle after the wave is issued. Walker reads
  have the pair's header read port first, so pops of that pair wait while any
  walk on the pair runs (at most 8 cycles).
- A miss in a full set is found in N1. The insert is parked in one register and
  its N1 slot becomes the first evict op, with its credit. While an insert is
  parked no other insert enters N1. Pops and issue ops go on. The parked insert
  enters again once the victim is retagged.
- The victim is the way allocated first. A way whose lists are empty and which
  is not walking is free for allocation.
- The slot state table is not forwarded, so the notification check (waiting)
  relies on the same-slot stall.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline with three slots per pair and two-ray walks ran past 20 million
states without a verdict in five minutes, even with one credit, so the model
was cut to the sizes above. It
leaves out:

- walks of more than one ray, and lists longer than two rays;
- more than one set, and the hash;
- bank and header-port timing beyond the walker rule above, and the beat
  sequencer (a wave leaves whole when the resume side takes it);
- the spill engine after a pop (the slot is free at once) and the filling
  state (a notification for it takes the same drop path as for a free slot);
- the age counter, which is replaced by an issue op that may age out any bin
  at any time.

The spill model leaves out the register data (a beat carries the ray and core
reset epoch), the water marks and bank arbitration (spill and refill may start
at any time), resume (a ray leaves only by a core reset), and the Gray-coded
pointers themselves (a torn FIFO is modelled as a bogus entry).

Results
-------

Both models pass. The runs below used 8 threads on the project machine, and
the whole script took 8.6 minutes.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ``spill_protocol``
     - 7,744,152
     - 23,973,734
     - 112 s
   * - ``gather_pipeline``
     - 4,685,682
     - 23,712,141
     - 199 s
   * - ``gather_pipeline``, drain run
     - 578,934
     - 2,393,949
     - 18 s

Every cover in both models is hit. Each rejected rule variant fails as listed.
Variants run on one thread, so that the first error found is the same from run
to run. ``WALK_AT_RESUME`` at the first size ran 600 s (over 10 million states)
without a verdict, since a liveness failure is only reported after the whole
space is explored, so it runs at the drain size.

.. list-table:: Counterexamples
   :header-rows: 1

   * - model, variant
     - failure
     - directed test
   * - spill, ``CLEAR_ON_SIGHT``
     - the memory side takes an entry from a FIFO flushed by the core alone
     - ``tests/cases/spill_reset_flush_order.txt``
   * - spill, ``OWED_CLEARED_BY_CORE_RESET``
     - an old read response after ``rst_core_n`` reaches the core
     - ``tests/cases/spill_core_reset_owed_reads.txt``
   * - spill, ``BASE_CHANGE_AT_ONCE``
     - refill data differs from the data spilled to the entry
     - ``tests/cases/spill_base_change_pending.txt``
   * - spill, ``FREE_AT_PUSH``
     - after ``rst_mem_n`` the replay reads a slot that no longer holds the ray
     - ``tests/cases/spill_free_after_handshake.txt``
   * - spill, ``NO_REPLAY``
     - an acknowledgement arrives for an entry not in flight
     - ``tests/cases/spill_mem_reset_replay.txt``
   * - gather, ``FORWARD_NOTIFY_ONLY``
     - a notification behind a refill retags the way the refill allocated, so
       the refilled ray is in no list
     - ``tests/cases/gather_refill_then_notify.txt``
   * - gather, ``NO_SAME_SLOT_STALL``
     - a duplicate notification links the ray to itself
     - ``tests/cases/gather_duplicate_notify.txt``
   * - gather, ``WAVE_CHECK_AT_N2``
     - an evict op read in N1 during a walk issues the old head again
     - ``tests/cases/gather_issue_during_walk.txt``
   * - gather, pop head fixed at grant (first draft)
     - the second of two pops takes the slot the first one spilled
     - ``tests/cases/gather_pop_head_in_n1.txt``
   * - gather, ``POP_DURING_WALK``
     - a pop takes the stale head, which is already in the wave
     - ``tests/cases/gather_pop_during_walk.txt``
   * - gather, ``NO_TOTAL_TRIGGER``
     - a bin of ``TOTAL`` rays has no issue trigger
     - ``tests/cases/gather_total_trigger.txt``
   * - gather drain run, ``RETAG_AFTER_ONE_WAVE``
     - rays behind the first wave of an evicted way are in no list
     - ``tests/cases/gather_evict_drain.txt``
   * - gather drain run, ``WALK_AT_RESUME``
     - with the resume side stopped, a ready ray left in a list that waits for
       its walk can never be popped (liveness)
     - ``tests/cases/gather_pop_during_walk.txt``

The model found no fault in the rules of the specification once the decisions
above were added. Three of them close gaps in its wording rather than change
a rule: the stop-then-flush order of the resets, the N1 walking check of issue
ops and the N1 choice of a pop's head.
