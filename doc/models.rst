Protocol models
===============

We check two parts of the block in Murphi before their RTL is written. One is
the spill protocol between ``csp_spill`` and ``csp_spill_link``. The other is
the gather pipeline in ``csp_gather``, which reads the bins in N1, decides in
N2 and writes them in N3. Both models are kept at the smallest size at which requests
collide. ``scripts/run_models.sh`` translates them with rumur (Debian package
``rumur``), compiles the verifiers with ``cc -O2 -mcx16``, runs each with a
time-out of 300 s and fails on any error, unhit cover or missing verdict. It
also runs each rejected rule variant and expects it to fail with the message
listed below, so the check that guards each rule is seen to fail once. The
script is run outside CI (``make model``). Idle fields (empty FIFO entries, headers of
free slots, fields of empty pipeline registers) are undefined, which keeps the
state count down and makes any read of a stale field an error.

Each model carries its rejected rules as constants near the top. A value of 0
is the rule in the specification and the RTL, 1 an earlier or weaker rule.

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

``model/gather_pipeline.m`` follows ``csp_gather`` as built, cycle by cycle.
One rule is the clock. In each cycle:

- N2 decides on the read that its op made in N1. For the way that the op
  ahead wrote, it takes the N3 registers instead: valid, tag, counts, tails,
  the head if the op ahead wrote one, and the walking bits of the N1 read
  with those of the op ahead added.
- N1 reads the bin registers with the N3 write of the same cycle on top, and
  flags the way that N2 writes. A notification reads the slot state and is
  flagged as a duplicate when N2 sets the same slot ready.
- N3 writes the bin registers.
- One op enters N1, in the order of the RTL: a held insert, an issue, a
  spill pop, then a refill or a notification.

An issue names its bin at the request, from the registers with the N3 write
on top, and skips a bin with a walking list. A spill pop names its bin from a
sample of the registers taken before the grant, and the model lets it name
any way whose list in the pair holds rays and is not walking, so the age
order of the search is covered. N1 checks the named bin, and N2 checks it
again when the op ahead wrote it. A pop that fails the check is retried, an
issue that fails it returns its credit. Walkers and the pop sequence write
only list heads and walking bits, directly into the registers.

The tables are the slot state table, the headers (shader and link), two ways
of one set with a tag and a per-pair list each (head, tail, count, walking),
the allocation order, the held inserts and the eviction victim, the wave
queue credits, the wave queue with its walkers and slot buffers, and the pop
sequence (pair, named way, popped slot).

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
     - 2
     - 32
   * - wave-queue credits
     - 2
     - 2
   * - held inserts
     - 2
     - 2

Shaders are a scalarset, so rumur merges states that differ only in shader
names. The model runs twice:

- ``gather_pipeline``: the resume side takes waves whenever it likes but
  never stops. All checks and covers, and both progress properties.
- ``gather_pipeline_stop``: the resume side may stop for good. One credit and
  two shaders keep the run short, so it has no set conflict. The set
  conflict with the resume side stopped is left to the bench
  (``gather_evict_drain`` with the resume side held).

The model checks:

- every ready or issued ray is in exactly one list, wave (slot buffer or rays
  the walker still has to take) or held insert;
- every list is well formed: its links from the head reach the tail in
  exactly ``count`` rays, all ready and of the bin's shader;
- no ray is taken twice: the walker and a pop both require a ready ray that
  no wave holds;
- a notification is taken only for a waiting slot, and a refill only for a
  refilling slot;
- an insert is held in N2 only when N1 flagged that it might be, and at most
  two inserts are held, as the RTL asserts;
- tags in a set are unique, and the credits balance against issue ops and
  waves;
- a bin of ``TOTAL`` rays has an issue request;
- progress: every ready ray can be issued or popped, also after the resume
  side has stopped for good, and every issued ray can leave while the resume
  side runs.

Deadlock detection is off, because a resume side that stops for good rightly
stalls the pool. The liveness properties take its place. A liveness property
in rumur only asks that a good state be reachable, and the resume side can
always stop, so the second property is checked at the run where it cannot.

What writing it forced us to decide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A spill pop names its bin when its search ends, from a sample of the
  registers. The named list can since have been emptied, walked or given to
  another shader. N1 and N2 check that it still holds a ray and is not
  walking, and the head is taken in N2 with the N3 write forwarded. A pop
  that fails the check searches again.
- A pop with rays behind it leaves its list walking until it has read the
  popped ray's header and returned the link as the new head, so no second
  pop or wave reads the stale head.
- An issue request skips a bin with a walking list, and N1 and N2 check the
  walking bits of their read. The head that N1 read is good only while the
  list was not walking then. A check made only in N2 on the bins as they are
  then lets a walk end between N1 and N2 and issue the stale head.
- The walker and the pop sequence write only the head and the walking bit,
  and only after N3 has written the bin. An insert writes the tail and the
  count, and the head only into an empty list. A walking list is never
  empty, so an N3 write and a returned head never meet on one list.
- A miss in a full set is found in N2. The insert is held, and the way that
  was tagged first drains through ordinary issue requests. New inserts stay
  out while an insert is held or while the insert in N2 may be held, which
  N1 flags because the op ahead can take at most one free way.
- A second notification of a slot that N2 sets ready in the same cycle is
  flagged in N1 and dropped. There is no stall.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model file as it stands (resume side free to stop, three shaders, two
credits) passes with 1,663,112 states in 149 s on four threads, most of it
in the liveness search, which leaves no time for the other checks in
``make model``. It is therefore split into the two runs above. The model leaves out:

- walks of more than one ray, lists longer than two rays, and an insert into
  a list that is walking (it needs three slots in a pair);
- more than one set, the hash, and four ways (the issue order between bins
  is free in the model, where the RTL takes them in turn);
- the header link write queue and its barriers (a link is written in N2, and
  the walker and the pop read headers from the cycle after N3, one a cycle,
  the earliest that the RTL allows), and the reservation of queue entries
  before N1;
- the age order of the pop search and a sample older than one cycle, which
  the checks in N1 and N2 must cover anyway;
- the spill engine after a pop (the slot is free once its header is read),
  notifications for slots that are not waiting (they take the drop path of a
  duplicate), and the filling state;
- the age counter and the issue of every bin while the spill ring is full
  and a pair is below its reserve: any bin with rays and no walk may age out
  at any time, which covers both;
- the beat sequencer (a wave leaves whole when the resume side takes it).

The spill model leaves out the register data (a beat carries the ray and core
reset epoch), the water marks and bank arbitration (spill and refill may start
at any time), resume (a ray leaves only by a core reset), and the Gray-coded
pointers themselves (a torn FIFO is modelled as a bogus entry).

Neither model holds the allocator's reserve, the ring and the bins together,
so the stop for good that the ring-full issue rule prevents (age-out off, a
full ring, a pair at its reserve and ``sus_ready`` low) is left to the
bench's ``ring_full`` and ``ring_stuck`` tests.

Results
-------

Both models pass. The figures below are from one run of
``MODEL_THREADS=4 make model`` on the project machine, which took 198 s in
all. The spill model ran on two
threads and each gather run on one, side by side.

.. list-table::
   :header-rows: 1

   * - model
     - threads
     - states
     - rules fired
     - time
   * - ``spill_protocol``
     - 2
     - 7,744,152
     - 23,973,734
     - 146 s
   * - ``gather_pipeline``
     - 1
     - 831,556
     - 3,588,020
     - 166 s
   * - ``gather_pipeline_stop``
     - 1
     - 580,036
     - 2,373,374
     - 106 s

Every cover in both models is hit. In ``gather_pipeline_stop`` the covers of
the eviction and of the held inserts are met trivially, since it has no set
conflict, and one credit fills the wave queue with one wave. Each rejected rule variant fails as listed.
Variants run on one thread, so that the first error found is the same from run
to run. Gather variants run with the resume side kept going, and
``WALK_AT_RESUME`` with one credit and one shader, since a liveness failure is
only reported after the whole space is explored.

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
   * - gather, ``NO_N3_FORWARD``
     - a second notification of one shader right behind the first misses the
       bin that the first wrote from N3 and tags the way again, so the first
       ray is in no list
     - ``tests/cases/gather_notify_back_to_back.txt``
   * - gather, ``FORWARD_NOTIFY_ONLY``
     - a refill right behind a notification of its shader tags the way again
     - ``tests/cases/gather_refill_then_notify.txt``
   * - gather, ``NO_N2_RECHECK``
     - a pop granted right behind an age-out issue of the bin it named takes
       the ray that the issue took
     - ``tests/cases/gather_pop_behind_issue.txt``
   * - gather, ``NO_DUPLICATE_CHECK``
     - a duplicate notification right behind the first is taken for a slot
       that is already ready
     - ``tests/cases/gather_duplicate_notify.txt``
   * - gather, ``WAVE_CHECK_AT_N2``
     - an issue read in N1 while a pop returns the list head issues the
       popped ray, once the head is back by N2
     - ``tests/cases/gather_issue_after_pop.txt``
   * - gather, pop head fixed at grant (first draft)
     - the second of two pops takes the slot the first one spilled
     - ``tests/cases/gather_pop_head_in_n1.txt``
   * - gather, ``POP_DURING_WALK``
     - a pop right behind an issue takes the stale head, which is in the wave
     - ``tests/cases/gather_pop_during_walk.txt``
   * - gather, ``NO_TOTAL_TRIGGER``
     - a bin of ``TOTAL`` rays has no issue request
     - ``tests/cases/gather_total_trigger.txt``
   * - gather, ``RETAG_AFTER_ONE_WAVE``
     - rays behind the first wave of an evicted way are in no list
     - ``tests/cases/gather_evict_drain.txt``
   * - gather, ``WALK_AT_RESUME``
     - with the resume side stopped, a ready ray left in a list that waits for
       its walk can never be popped (liveness)
     - ``tests/cases/gather_pop_during_walk.txt``

Neither model found a fault in the RTL as built. The eviction case of
``tests/cases/gather_issue_during_walk.txt`` came from an earlier form of
the gather model, in which an evict op could be read in N1 during a walk. As
built, an eviction drains through issue requests that skip walking bins, so
``WAVE_CHECK_AT_N2`` now fails through a pop instead. Two of the decisions
above close gaps in the wording of the specification rather than change a
rule: the stop-then-flush order of the resets and the walking check of issue
ops in N1. The bin that a spill pop takes is now stated as free in the
specification (Spill port, Spill and refill rules).
