=======================
Interface specification
=======================

Fafe-CSP (top module ``fafe_csp``) holds the suspended rays of one streaming
multiprocessor (SM). The SM suspends a wave into the pool and gets back a slot
for every ray. The traversal unit later names each slot in a notification,
together with the ray's callback shader. The pool bins the notified rays by
shader and streams each bin back to the SM as a new wave. When slots run short,
ready rays are spilled to the L1 over the spill port and refilled later.

Everything below is seen at the ports. How the block does it is described in
*Design plan*.


Ports
-----

Widths are in bits. Every signal except the clocks, resets and test ports is
sampled or driven on the rising edge of the clock given in the table (core for
``clk_core``, mem for ``clk_mem``).

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock (909 ps)
   * - ``clk_mem``
     - in
     - 1
     -
     - Memory clock (1000 ps), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronised inside
   * - ``rst_mem_n``
     - in
     - 1
     - async
     - Memory-side reset, active low, synchronised inside
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode (shift and capture)
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs, chain i on bit i
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs, chain i on bit i
   * - ``sus_valid``
     - in
     - 1
     - core
     - Suspend beat valid
   * - ``sus_ready``
     - out
     - 1
     - core
     - Suspend beat ready (registered)
   * - ``sus_data``
     - in
     - 512
     - core
     - Four lanes of four 32-bit registers, or a configuration packet
   * - ``sus_lane_valid``
     - in
     - 4
     - core
     - Lane l of the quad is active
   * - ``sus_quad``
     - in
     - 3
     - core
     - Quad index within the wave
   * - ``sus_first``
     - in
     - 1
     - core
     - First beat of a wave (``sus_wave`` and ``sus_mask`` valid)
   * - ``sus_last``
     - in
     - 1
     - core
     - Last beat of a wave
   * - ``sus_wave``
     - in
     - 8
     - core
     - Origin wave id
   * - ``sus_mask``
     - in
     - 16
     - core
     - Live-register mask, bit r for register r
   * - ``sus_config``
     - in
     - 1
     - core
     - The beat is a configuration packet
   * - ``sus_slot_valid``
     - out
     - 1
     - core
     - Slot response valid (no ready)
   * - ``sus_slot_wave``
     - out
     - 8
     - core
     - Origin wave id of the quad
   * - ``sus_slot_quad``
     - out
     - 3
     - core
     - Quad index of the quad
   * - ``sus_slot_lane_valid``
     - out
     - 4
     - core
     - Active lanes of the quad
   * - ``sus_slot_id``
     - out
     - 36
     - core
     - Slot of lane l at ``[9*l +: 9]``
   * - ``res_wave_valid``
     - out
     - 1
     - core
     - Resume wave header valid
   * - ``res_wave_ready``
     - in
     - 1
     - core
     - Resume wave header ready
   * - ``res_wave_shader``
     - out
     - 16
     - core
     - Callback shader of the wave
   * - ``res_wave_count``
     - out
     - 6
     - core
     - Rays in the wave, 1 to 32
   * - ``res_wave_groups``
     - out
     - 4
     - core
     - Register groups streamed for the wave
   * - ``res_valid``
     - out
     - 1
     - core
     - Resume beat valid
   * - ``res_ready``
     - in
     - 1
     - core
     - Resume beat ready
   * - ``res_data``
     - out
     - 512
     - core
     - Lane p carries the ray from pair p, layout as ``sus_data``
   * - ``res_lane_valid``
     - out
     - 4
     - core
     - Lane p holds a ray
   * - ``res_group``
     - out
     - 2
     - core
     - Register group of the beat
   * - ``res_last``
     - out
     - 1
     - core
     - Last beat of the wave
   * - ``res_origin_wave``
     - out
     - 32
     - core
     - Origin wave of lane p at ``[8*p +: 8]``
   * - ``res_origin_lane``
     - out
     - 20
     - core
     - Origin lane of lane p at ``[5*p +: 5]``
   * - ``ntf_valid``
     - in
     - 1
     - core
     - Notification valid
   * - ``ntf_ready``
     - out
     - 1
     - core
     - Notification ready (registered)
   * - ``ntf_data``
     - in
     - 32
     - core
     - ``{spare[6:0], shader[15:0], slot[8:0]}``
   * - ``spl_req_valid``
     - out
     - 1
     - mem
     - Spill request valid
   * - ``spl_req_ready``
     - in
     - 1
     - mem
     - Spill request ready
   * - ``spl_req_write``
     - out
     - 1
     - mem
     - 1 write, 0 read
   * - ``spl_req_addr``
     - out
     - 32
     - mem
     - Byte address, 32-byte aligned
   * - ``spl_req_data``
     - out
     - 256
     - mem
     - Write data, byte b at ``[8*b +: 8]``
   * - ``spl_req_mask``
     - out
     - 32
     - mem
     - Byte enables of a write, bit b for byte b
   * - ``spl_rsp_valid``
     - in
     - 1
     - mem
     - Read response valid
   * - ``spl_rsp_ready``
     - out
     - 1
     - mem
     - Read response ready
   * - ``spl_rsp_data``
     - in
     - 256
     - mem
     - Read data, byte b at ``[8*b +: 8]``

Every valid/ready pair follows the same rules:

- A transfer takes place at a rising clock edge where valid and ready are both
  high.
- Once valid is high, the sender keeps valid and the payload unchanged until
  the transfer. Valid never waits for ready. A reset is the only exception (see
  Resets).
- Ready may rise and fall without a transfer.

The slot response has no ready, and the SM must take it in the cycle that it
is valid.


Suspend
-------

Beats
~~~~~

A wave is sent as beats in quad-major order. Quad q holds the wave's lanes 4q
to 4q+3, and register group g holds registers 4g to 4g+3. Group g is live when
``sus_mask[4g+3:4g]`` is not zero. A wave whose mask is zero is sent as if
group 0 were live, so that every active quad still sends one beat.

- For each quad with at least one active lane, in ascending quad order, the SM
  sends one beat for every live group, in ascending group order. The block
  derives each beat's group from this order.
- The beats of a quad are sent one after another, with idle cycles allowed
  between them but no other beat.
- ``sus_quad`` and ``sus_lane_valid`` are the same on every beat of a quad, and
  ``sus_lane_valid`` is never zero.
- ``sus_first`` marks the first beat of the wave and ``sus_last`` its last. A
  wave of one beat has both. ``sus_wave`` and ``sus_mask`` are sampled on the
  ``sus_first`` beat and ignored on the others.
- Register k of the beat's group, in lane l, is at ``sus_data[128*l + 32*k +:
  32]``. The origin lane of lane l in quad q is 4q + l.

A wave is therefore (quads with an active lane) x (live groups) beats long,
and a 32-ray wave with all registers live is 32 beats. The registers of a
group that counts as live only because the mask is zero are stored and
returned like any other.

``sus_ready`` is driven from a register. It can fall inside a wave, when slots
run short in some pair or the input buffer fills. It is low while any pair has
fewer than six free slots (its reserve). A beat that was accepted is never
dropped.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is one beat with ``sus_config`` high. It is sent
between waves, never between the ``sus_first`` and ``sus_last`` beats of a
wave. It is accepted through ``sus_ready`` like any beat. Only
``sus_data[1:0]`` (select) and ``sus_data[63:32]`` (value) are read. Every
other suspend field is ignored on a configuration beat. The registers cannot
be read back.

.. list-table::
   :header-rows: 1
   :widths: 8 16 26 12 38

   * - Select
     - Register
     - Value bits
     - Reset value
     - Effect
   * - 0
     - hash key, hash shift
     - ``value[15:0]`` key, ``value[17:16]`` shift
     - 0, 0
     - Bin set hash (see Gather), for inserts from the cycles given below.
       Bins already in use keep their tags. Release 1.0 ignores the shift
       and always hashes with shift 0.
   * - 1
     - spill base
     - ``value[31:7]``, so the base is 128-byte aligned
     - 0
     - Held pending until the spill ring is empty and no spill or refill is
       in flight, then taken. Until then every ring access uses the old base.
       A later packet replaces a pending value.
   * - 2
     - age limit
     - ``value[15:0]``, core cycles
     - 1024
     - Age-out threshold of every bin from the next cycle on. 0 disables
       age-out, and bins then issue only by the other rules in Gather.
   * - 3
     - none
     -
     -
     - Ignored

A new hash key or shift applies to notifications by the edge at which they
are taken. We count rising edges of ``clk_core`` and call the edge of the
packet's handshake n.

- A notification taken at edge n + 1 or later is hashed with the new
  setting when ``sus_ready`` is high at edge n + 1. When it is low there,
  suspend beats accepted before the packet may still hold the packet back.
  The new setting is then certain from the next edge at which ``sus_ready``
  is high, and until then either setting can apply.
- A notification taken at edge n or earlier is hashed with the old setting,
  unless the block holds it back (see ``ntf_ready`` in Notification). It is
  then hashed when it goes in, so one taken at edges n - 7 to n, or earlier
  while an eviction holds notifications back, can get the new setting.
- A notification that waits for an eviction is hashed again when the
  eviction ends, with the setting in effect then. This includes the insert
  right behind an evicting one (see Gather) when it finds its own set full.
  When it goes in as usual instead, it keeps the setting of the two rules
  above.

A refilled ray is hashed with the setting in effect when it is inserted. The
insert follows the ray's last read response through the clock crossing, which
has no fixed length, so a refill near the packet can get either setting.

Slot response
~~~~~~~~~~~~~

The block answers every quad with one cycle of ``sus_slot_valid``, in the
order in which the quads were accepted.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Value
   * - ``sus_slot_wave``
     - ``sus_wave`` of the quad's wave
   * - ``sus_slot_quad``
     - ``sus_quad`` of the quad
   * - ``sus_slot_lane_valid``
     - ``sus_lane_valid`` of the quad
   * - ``sus_slot_id[9*l +: 9]``
     - Slot of lane l, ``{pair[1:0], index[6:0]}``. No meaning for an
       inactive lane.

Lane l of a quad is given a slot in pair (l + rotation) mod 4, so the lanes of
one quad always sit in four different pairs. The rotation is 0 after a core
reset and steps by one after every quad. Which free index of the pair is given
is not specified.

The response is driven once every pair that holds a lane of the quad has
written the quad's last live group into its bank. The quad's slots change from
filling to waiting in the same cycle. There is no fixed latency, since bank
traffic can delay the writes, and the response can come before or after later
beats of the same wave.


Slot states
-----------

Every slot is in one of the states below. Only the notification outcome
depends on the state.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - State
     - Entered when
     - Left when
   * - free
     - Reset, or the slot is freed
     - A quad or a refill takes it
   * - filling
     - The quad's first beat is accepted
     - The slot response is sent (to waiting)
   * - waiting
     - The slot response is sent
     - A notification is taken (to ready)
   * - ready
     - A notification is taken, or a refilled ray is inserted
     - The ray is issued in a wave, or popped for spilling
   * - issued
     - The ray's wave is issued
     - Its last group is read from its bank (to free)
   * - spilling
     - The ray is popped for spilling
     - The memory side has handshaked all three write beats (to free)
   * - refilling
     - A refill reserves the slot
     - The ray is inserted into its bin (to ready), or the refill is
       abandoned after a memory reset (to free)

The header of a slot is 64 bits. It is not visible at the ports, but the
spill header and the resume origin fields are taken from it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[15:0]``
     - Callback shader
   * - ``[23:16]``
     - Origin wave
   * - ``[28:24]``
     - Origin lane
   * - ``[44:29]``
     - Live mask
   * - ``[51:45]``
     - Link, the index of the next ray of the same list within the pair
   * - ``[63:52]``
     - Zero


Notification
------------

``ntf_data[8:0]`` names the slot and ``ntf_data[24:9]`` the callback shader.
``ntf_data[31:25]`` is ignored. ``ntf_ready`` is driven from a register.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Slot state
     - Outcome
   * - waiting
     - Taken. The slot becomes ready and the ray is added to the tail of its
       pair's list in the bin of the shader.
   * - free
     - Dropped
   * - filling
     - Dropped
   * - ready
     - Dropped (a duplicate)
   * - issued
     - Dropped
   * - spilling
     - Dropped
   * - refilling
     - Dropped

A dropped notification changes nothing in the block. Note that the block
cannot tell an old notification from a new one. A notification for a slot
that has since been freed and given to another ray acts on the new ray (see
*Integration notes*, section SM obligations).

While an insert waits for an evicted bin to drain (see Gather), the port
takes the next two notifications with ``ntf_ready`` high and holds them.
``ntf_ready`` is then low from the cycle after the second until they go in.
For example, with the evicting notification taken at edge n and two more at
edges n + 12 and n + 13, ``ntf_ready`` is low from edge n + 14. Their slot
states are read when they go in, as for every hold (see below), so an old
notification taken then can act on a ray whose slot response came after it
was taken. Apart from an eviction, the block holds a notification back while
another operation takes the bin lookup, and ``ntf_ready`` is low for those
cycles when the next notification has arrived. This happens for one cycle at
each of these:

- a wave issue,
- a spill pop,
- the insert of a refilled ray,
- the insert of a shader that has no bin in its set while at most one way of
  the set is free.

It also happens while four inserts of one pair wait for their list links to
be written, which takes place only when notifications of one pair come
faster than the pair's header macro accepts them beside suspend and refill
header writes. These waits can follow one another. Outside an eviction and
a wait for list links, ``ntf_ready`` is never low for more than 8 cycles in
a row.

The slot state is read in the bin lookup, not at the port. We call the edge
of the notification's handshake n. The lookup reads the state that the slot
has at edge n + 2, after a slot response at that edge, so a notification taken
up to two edges before the slot response of a quad acts on the quad's ray.
While the block holds the notification back, the read moves one edge later
for every cycle of the hold. The edge matters only for an old notification
whose slot has been given to a new quad. It is dropped as filling when the
slot response comes after the read, and it acts on the new ray otherwise.

After a core reset every slot is free until a quad takes it, and the earliest
slot response comes 7 edges after ``ntf_ready`` rises (see Leaving reset). An
old notification taken in the first 5 edges at which ``ntf_ready`` is high is
therefore always dropped. One taken later can reach a ray of the first quads.


Gather
------

The gather unit keeps ``NUM_BINS`` bins (16) in ``NUM_BINS``/4 sets (4) of
four ways. A bin is tagged with one shader and keeps one FIFO list of ready
rays for each pair.

- The set of a shader s is ``(x[7:0] ^ x[15:8]) mod (NUM_BINS/4)`` with
  ``x = (s ^ key) >> t``, where ``key`` and ``t`` are the hash key and hash
  shift of the last configuration packet with select 0 (both 0 after reset).
  With ``t`` = 0 this is the hash of release 1.0.
- An insert (a taken notification or a refilled ray) goes to the way of its set
  whose tag is the shader. Failing that, it takes a free way and tags it. A way
  is free after reset and whenever its four lists are empty.
- When all four ways are in use by other shaders, the way that was tagged
  first is evicted. It issues as many waves as it needs to empty its four lists, and
  only then is it tagged with the new shader. The insert waits meanwhile
  (``ntf_ready`` low, or the refill held). Spill pops go on.
- A bin's age counts core cycles from the insert that made it non-empty, and
  restarts at every wave that it issues. It stops at 65,535 and does not
  wrap, so a limit from 1 to 65,535 is met however long age-out was off.

The bin lookup of an insert takes two cycles, and an eviction starts in the
second. The insert that the block takes in during the next cycle, right
behind the evicting one, has been looked up before the eviction starts, so
it goes in as if there were none:

- If its set has a bin of its shader, the ray is added to that bin. This can
  be the bin being evicted, and the ray then leaves in one of its eviction
  waves, which count it.
- If its set has a free way, it takes that way.
- If its set is full of other shaders, it waits like the evicting insert.

Every later insert waits until the eviction ends. The inserts that waited
then go in one at a time, in the order in which they were taken, and each is
hashed again (see Configuration packets). Only one eviction runs at a time,
so an insert that waits on a full set of its own starts its eviction when it
goes in again. When the first of them evicts, the insert right behind it is
treated as above.

For notifications, we call the edge at which the evicting one is taken n.
The next notification is right behind it when it is taken at edge n + 1 and
none of the holds listed under ``ntf_ready`` in Notification, such as a
refill insert, keeps it out for a cycle. The evicting insert's own hold
falls on the notification after the one right behind it. Where the block
held the evicting notification back, the next one can be taken after edge
n + 1 and still be right behind it. Otherwise it waits, as does every
notification taken after it. A dropped notification also takes the place
right behind. Whether the insert goes in or waits, every ray leaves exactly
once, in a wave of its own shader.

The hash shift serves shader tables that number their callback shaders in
steps of a power of two. At 16 bins only bits 1:0 and 9:8 of ``s ^ key``
reach the set, so with ``t`` = 0 sixteen shaders below 256 in steps of four
all fall into one set for every key, and every fifth live shader evicts a way.
Software sets ``t`` to the number of trailing zero bits of its shader step, at
most 3. Sixteen shaders below 256 in any step from 1 to 8 then put exactly
four shaders in each set, whatever the key. Odd steps need ``t`` = 0.

``NUM_BINS`` must be 16 or 32, so that ``NUM_BINS/4`` is a power of two.
Elaboration stops on any other value.

The layout of release 1.0 serves ``t`` = 0 only. Release 1.1 applies the shift
as an ECO on that layout, and release 1.2 implements it in its RTL.

A bin issues a wave when any of these holds:

- every pair list holds at least 8 rays,
- its lists hold at least 32 rays in all,
- its age has reached the age limit (age limit not zero),
- it is being evicted,
- the spill ring is full while ``sus_ready`` is held low for lack of slots,
  since only waves can then free a slot.

A bin whose age reaches the limit issues within ``NUM_BINS`` + 1 cycles, as
the age check visits one bin a cycle.

A wave takes the oldest min(count, 8) rays of each pair list, so it holds at
most 32 rays and at most 8 from any pair. When several bins can issue, the
order between them is free, but a bin that can issue is passed over by at
most one wave of each other bin. A wave is issued only when the wave queue has
a free entry, and the queue empties only as the SM takes waves and beats. A
full queue delays waves, and with them an eviction, but no other insert and
no spill pop.


Resume
------

Waves
~~~~~

The ``res_wave_`` handshake is the wave issue as the SM sees it.
``res_wave_shader`` is the bin's tag, ``res_wave_count`` the number of rays,
and ``res_wave_groups`` the OR of the group masks of the wave's rays (a ray
with a zero mask counts as group 0). ``res_wave_groups`` is never zero.

Beats
~~~~~

After the handshake the wave is streamed by rows. Row r carries ray r of each
pair list of the wave, oldest first, with the ray from pair p in lane p. For
each row, in ascending row order, there is one beat for each group set in
``res_wave_groups``, in ascending group order. The wave has (largest number of
rays taken from one pair) x (groups set) beats, and a full 32-ray wave with all
groups live has 32.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Value
   * - ``res_lane_valid[p]``
     - Row r holds a ray from pair p. The same on every beat of the row.
   * - ``res_group``
     - Group g of the beat
   * - ``res_data``
     - Register 4g + k of the lane's ray at ``[128*p + 32*k +: 32]``.
       Registers of a group that was not live in the ray's own mask have no
       defined value, and neither has an invalid lane.
   * - ``res_origin_wave[8*p +: 8]``
     - Origin wave of the lane's ray
   * - ``res_origin_lane[5*p +: 5]``
     - Origin lane of the lane's ray
   * - ``res_last``
     - High on the wave's last beat only

Timing
~~~~~~

- Counting the ``res_wave_`` handshake cycle as cycle 0 and with ``res_ready``
  held high, ``res_valid`` is high no later than cycle 9.
- With ``res_ready`` held high, the beats of a 32-ray wave with all groups
  live are sent in 32 consecutive cycles.
- The next wave's header may be presented and handshaked while a wave is still
  streaming. Its first beat follows the previous wave's ``res_last`` beat, and
  beats always come in the order of the handshakes.

Both figures hold with the spill ring empty and no spill or refill in
flight. A resume wave that is not all-live can be delayed by an all-live
suspend wave, which takes the banks first (see Where requests meet).

The SM must accept resume waves and beats independently of suspend progress.
The block may hold ``sus_ready`` low until resume beats have been taken, and
it never waits for a suspend beat before it sends a resume beat.

A slot is freed once its last group has been read from its bank, which can
be before the SM takes the beat.


Spill port
----------

Ring layout
~~~~~~~~~~~

Spilled rays are kept in a ring of 1024 entries of 128 bytes at the spill
base. Entry e is at byte address base + 128 e (modulo 2^32). Entries are used
in order, from entry 0 after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bytes
     - Contents
   * - 0 to 63
     - Register r at bytes 4r to 4r+3, little endian, r = 0 to 15
   * - 64 to 71
     - Spill header: bits ``[15:0]`` callback shader, ``[23:16]`` origin
       wave, ``[28:24]`` origin lane, ``[47:32]`` live mask, all other bits
       zero
   * - 72 to 127
     - Not written

All 16 registers are written. Registers of groups that were not live carry no
defined value.

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

A spilled ray is three write beats, always in this order:

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Address
     - ``spl_req_mask``
     - ``spl_req_data``
   * - entry + 0
     - ``0xFFFFFFFF``
     - Registers 0 to 7, register r at ``[32*r +: 32]``
   * - entry + 32
     - ``0xFFFFFFFF``
     - Registers 8 to 15, register r at ``[32*(r-8) +: 32]``
   * - entry + 64
     - ``0x000000FF``
     - Spill header at ``[63:0]``

A refill reads the same three addresses in the same order, with
``spl_req_write`` low. ``spl_req_data`` and ``spl_req_mask`` have no meaning
on a read. Every read gets exactly one response beat, in request order,
carrying the 32 bytes at its address in the layout of the write data.

- Entries are written in ring order and read in ring order.
- Reads and writes can interleave on the port. A read only ever names an
  entry whose three write beats have all been handshaked.
- The ring is full when 1024 entries have been written and not yet read back.
- After a memory reset an entry can be written again, with the same data (see
  Resets).

Spill and refill rules
~~~~~~~~~~~~~~~~~~~~~~

Free slots are counted per pair.

- A pair spills when its free count is below 16, one of its rays is ready and
  the ring is not full. The ray taken is the oldest ray of that pair in one
  bin, among the rays that no wave or earlier pop has taken. Which bin is
  free. The block ranks the bins by age on a sample taken when the pop is
  requested, and later only checks that the named bin still holds such a ray
  in the pair, so the bin need not be the oldest when the ray leaves.
- The slot of a spilled ray is freed only when the memory side has handshaked
  all three write beats.
- A ray is refilled when no quad is held back for lack of free slots
  (``sus_ready`` low because a pair is below its reserve), every pair has more
  than 32 free slots and the ring holds a ray that can be read, even while
  suspend beats arrive at full rate. It takes a slot in the pair with the most
  free slots and is inserted into its shader's bin as a ready ray, so it can
  issue like a notified one.
- A spill or refill bank access that has waited 32 core cycles takes the bank
  next.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Suspend write and resume read on one bank
     - Each bank serves one access a cycle, and the two banks of a pair serve
       two different requests in the same cycle. A wave is all-live when all
       four register groups are live (``res_wave_groups`` 1111 on resume).
       The resume read wins when the wave that it belongs to is all-live,
       including reads still queued after the next wave has started.
       Otherwise the suspend write wins when its wave is all-live. When
       neither is, the write goes first. The two never name the same slot,
       since one is filling and the other issued. With both waves all-live
       each direction still moves one beat a cycle.
   * - Spill read or refill write against the streams
     - Served after the streams, refill before spill, until it has waited the
       bound in Spill and refill rules.
   * - Notification and spill pop on one bin or slot
     - Taken one at a time, in the order of arrival. For two in the same
       cycle the order is free. A pop takes the head as left by every
       earlier operation. A notification for a ray that was popped is dropped
       (spilling).
   * - Notification and refill insert on one bin
     - Taken one at a time. The order is free.
   * - Wave issue and spill pop on one list
     - A list that a wave has taken from is skipped by pops, and issues no
       further wave, until the rays left behind have a new head. A popped ray
       is never also in a wave.
   * - Refill and suspend wanting the last slot of a pair
     - The suspend quad wins. A refill starts only when every pair has more
       than 32 free slots, and ``sus_ready`` keeps enough slots in reserve for
       every quad already accepted, so no accepted quad lacks a slot.
   * - Configuration packet during traffic
     - Taken between waves and applied as in the register table. Resume,
       notification and spill traffic go on.
   * - Select 0 packet and a notification or refill near it
     - The insert gets the old or the new setting by the edges given under
       Configuration packets.
   * - Fifth shader in a set (set conflict)
     - The oldest way is evicted as in Gather. Its waves are partial.
   * - Notification for a free, ready or spilled slot
     - Dropped, as in Notification
   * - Old notification and the slot response of a new quad on one slot
     - Acts on the new ray when the slot response is at or before the edge of
       the slot state read (n + 2 without a hold), else dropped as filling.
       See Notification.
   * - Two bins that can issue in one cycle
     - The order is free, within the bound given in Gather.
   * - Slot freed by resume and reused by suspend
     - The new owner's writes follow the old owner's last read.
   * - Spill write and refill read of one entry
     - Cannot meet. Reads only name entries whose writes are all handshaked.
   * - Read response owed from before a reset
     - Discarded (see Resets).


Resets
------

Each reset is an asynchronous input and is synchronised inside. The logic
leaves reset within three cycles of its clock after the input rises. Both
clocks must run while either reset is asserted.

``rst_core_n`` alone
  The pool is emptied. Every slot is free, every bin empty, the wave queue
  empty, the spill ring empty and the configuration registers at their reset
  values. The spill port is held idle (as below) until both domains are out of
  reset. Read responses that the L1 still owes from before the reset are
  counted on the memory side and discarded before the first new read.

``rst_mem_n`` alone
  The memory side and the L1's port are reset, so responses that the L1 owed
  are gone. The pool, the notification and resume ports and the suspend port
  keep working. Rays whose spill the core side has not yet seen completed
  keep their slots (spilling) and are written again from the oldest such
  entry, with the same data. Refills in flight are abandoned and their slots
  freed, and their entries are read again later. No ray is lost or
  duplicated.

Both together
  As ``rst_core_n`` alone, with the memory side reset as well.

No port accepts a transfer while the logic behind it is in reset:

- ``sus_ready``, ``ntf_ready``, ``res_wave_valid``, ``res_valid`` and
  ``sus_slot_valid`` are low while the core logic is in reset and rise no
  earlier than the cycle after it leaves reset. Counting the first rising
  edge of ``clk_core`` after ``rst_core_n`` falls as edge 1, they can still
  be high at edge 4 and are low from edge 5 in func mode. In test mode they
  can be high at edge 2 and are low from edge 3.
- ``spl_req_valid`` and ``spl_rsp_ready`` are low while either reset is in
  effect. Counting the first rising edge of ``clk_mem`` after either reset
  falls as edge 1, they can still be high at edge 3 and are low from edge 4
  in func mode. In test mode they can be high at edge 1 and are low from
  edge 2. A reset may drop ``spl_req_valid`` before its handshake.
- A transfer may be presented in the first cycle after a reset ends. It is
  taken once the matching ready is high.

Leaving reset
~~~~~~~~~~~~~

We count rising edges of the port's own clock. Edge 0 is the first rising
edge of that clock after the reset input rises, and an output that is high at
edge n can complete a transfer at edge n. For a ready output the table gives
the edge at which it rises in an idle block. It is low at every earlier edge
and high at that one. For a valid output the table gives the earliest edge at
which it can be high. A dash marks a port that the reset leaves alone.

The figures hold at the clock periods of the mode, while the other reset
stays high. "Both" means that the two inputs rise at the same time. For
``rst_core_n`` alone the memory-clock ports count from the same release,
which reaches ``clk_mem`` through its own synchroniser.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 10 10 10 10

   * - Port
     - Clock
     - func, ``rst_core_n``
     - func, ``rst_mem_n``
     - func, both
     - test, ``rst_core_n``
     - test, ``rst_mem_n``
     - test, both
   * - ``sus_ready``
     - core
     - 5
     - --
     - 5
     - 3
     - --
     - 3
   * - ``ntf_ready``
     - core
     - 4
     - --
     - 4
     - 2
     - --
     - 2
   * - ``spl_rsp_ready``
     - mem
     - 4
     - 4
     - 4
     - 2
     - 2
     - 2
   * - ``sus_slot_valid``
     - core
     - 11
     - --
     - 11
     - 9
     - --
     - 9
   * - ``res_wave_valid``
     - core
     - 26
     - --
     - 26
     - 24
     - --
     - 24
   * - ``res_valid``
     - core
     - 34
     - --
     - 34
     - 32
     - --
     - 32
   * - ``spl_req_valid``
     - mem
     - 6
     - 6
     - 6
     - 4
     - 4
     - 4

In func mode the reset input passes two synchroniser stages before the local
reset registers see it. Test mode bypasses those stages, so every figure is
two edges earlier, and so is every edge named below. The valid figures are
the earliest that any stimulus reaches, and they need the following:

- ``sus_slot_valid`` answers a one-beat quad taken at the edge where
  ``sus_ready`` rises.
- ``res_wave_valid`` needs an age limit of 1 sent as the first beat, a
  one-beat quad taken at edge 6 with its slot response at edge 12, a
  notification for that quad's slot taken at edge 10, and a shader of set 3,
  whose bins the age check reaches first after that insert. ``res_valid``
  follows the handshake of that wave by 8 edges.
- ``spl_req_valid`` needs a refill that starts as soon as the core side
  leaves its flush. Its first read crosses the request FIFO into ``clk_mem``.
  The figure is the least that the crossing allows at 909 ps and 1000 ps,
  whatever the phase between the clocks.

A traversal unit that keeps the SM obligations cannot send that notification,
since it comes two edges before the slot response. Notified at edge 13, the
edge after the response, the earliest edges are 30 for ``res_wave_valid`` and
38 for ``res_valid``, with a shader of set 0 at 16 bins or of set 4 at 32
bins.

Each reset must be held for at least 32 cycles of the slower clock of the
mode (32 ns in func and capture, 320 ns in shift), alone or together. The
longest chain that a reset must clear is three cycles through its own
synchroniser and local reset register, three more through the bridge into the
other domain, and the flush of both halves of each asynchronous FIFO, which
waits for both domains. That is under ten cycles of the slower clock, so 32
leaves a threefold margin. In test mode the synchronisers are bypassed and the
reset acts directly.


Modes and test ports
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 54

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - Functional periods
   * - shift
     - 1
     - 1
     - Both clocks at 10 ns
   * - capture
     - 0
     - 1
     - Functional periods (at-speed capture)

There are 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 13
are clocked by ``clk_core`` and chains 14 and 15 by ``clk_mem``, so no chain
mixes domains. The chains are stitched in the physical flow, and the RTL
drives ``scan_out`` to zero. In func, ``scan_en`` and ``test_mode`` must be
held at 0 and ``scan_in`` is ignored.
