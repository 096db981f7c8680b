const
  RAYS: 2;
  SLOTS: 2;
  RING: 2;                        -- ring entries
  PTRS: 4;                        -- pointer range, two laps of the ring
  BEATS: 3;                       -- write or read beats per ray
  DEPTH: 2;                       -- async FIFO depth
  L1_DEPTH: 2;                    -- read beats the L1 can owe
  ACK_DEPTH: 1;
  CORE_RESETS: 1;                 -- resets in one run, so progress cannot rest on a reset
  MEM_RESETS: 2;

  -- Rule variants. 0 is the specified rule, 1 an earlier rule that the model rejects.
  CLEAR_ON_SIGHT: 0;              -- a domain flushes its FIFO halves as soon as it sees a reset
  OWED_CLEARED_BY_CORE_RESET: 0;  -- the owed-read count lives in logic that rst_core_n clears
  BASE_CHANGE_AT_ONCE: 0;         -- a new spill base takes effect at once
  FREE_AT_PUSH: 0;                -- a spilled slot is freed when its last beat enters the FIFO
  NO_REPLAY: 0;                   -- the core keeps its pointers through rst_mem_n

type
  RayId: scalarset(RAYS);
  SlotId: scalarset(SLOTS);
  Ptr: 0..PTRS-1;
  Entry: 0..RING-1;
  BeatId: 0..BEATS-1;
  Addr: 0..RING-1;                -- (entry + base) mod RING
  Data: record
    written: boolean;             -- false in memory never written
    ray: RayId;
    epoch: 0..1;                  -- flips at each core reset
  end;
  Domain: enum {Core, Mem};
  Phase: enum {Run, Stopped, Held};
  SlotState: enum {Free, Ready, Spilling, Refilling};
  Kind: enum {WriteBeat, ReadBeat};

  Request: record
    kind: Kind;
    entry: Entry;
    addr: Addr;
    beat: BeatId;
    data: Data;                   -- writes only
  end;

  RequestFifo: record
    count: 0..DEPTH;
    item: array [0..DEPTH-1] of Request;
    torn: boolean;
  end;

  DataFifo: record
    count: 0..DEPTH;
    item: array [0..DEPTH-1] of Data;
    torn: boolean;
  end;

  AckFifo: record
    count: 0..ACK_DEPTH;
    item: array [0..ACK_DEPTH-1] of Entry;
    torn: boolean;
  end;

  Slot: record
    state: SlotState;
    data: Data;                   -- Ready and Spilling
  end;

  Sender: record
    busy: boolean;
    entry: Ptr;
    beat: BeatId;
  end;

var
  -- RESET PINS AND DOMAINS
  pin: array [Domain] of boolean;                    -- reset asserted
  seen: array [Domain] of array [Domain] of boolean; -- seen[domain][reset]
  phase: array [Domain] of Phase;

  -- CORE SIDE
  slot: array [SlotId] of Slot;
  write_ptr: Ptr;
  replay_end: Ptr;                -- entries write_ptr..replay_end-1 are sent again after rst_mem_n
  retire_ptr: Ptr;
  read_ptr: Ptr;                  -- next entry to request
  done_ptr: Ptr;                  -- oldest unfinished refill
  spill_slot: array [Entry] of SlotId;
  refill_slot: array [Entry] of SlotId;
  spill_send: Sender;
  refill_send: Sender;
  response_beat: BeatId;
  base: 0..1;
  base_pending: boolean;

  -- ASYNC FIFOS
  request_fifo: RequestFifo;      -- core to memory
  response_fifo: DataFifo;        -- memory to core
  ack_fifo: AckFifo;              -- memory to core

  -- MEMORY SIDE
  request_reg: Request;           -- spl_req_* register
  request_valid: boolean;
  write_beat: BeatId;             -- beat the next write must carry
  owed: 0..L1_DEPTH;              -- read beats the L1 owes, kept through rst_core_n
  discard: 0..L1_DEPTH;           -- responses still to drop after rst_core_n

  -- L1
  l1_mem: array [Addr] of array [BeatId] of Data;
  l1_count: 0..L1_DEPTH;
  l1_queue: array [0..L1_DEPTH-1] of Data;

  -- GHOST
  live: array [RayId] of boolean;
  epoch: 0..1;                    -- flips at each core reset
  ring_data: array [Entry] of Data;
  entry_owns: array [Entry] of boolean;   -- FREE_AT_PUSH only
  core_resets_left: 0..CORE_RESETS;
  mem_resets_left: 0..MEM_RESETS;

-- HELPERS

function other(d: Domain): Domain;
begin
  if d = Core then return Mem; else return Core; endif;
end;

function dist(a: Ptr; b: Ptr): 0..PTRS-1;
begin
  return (a + PTRS - b) % PTRS;
end;

function next(p: Ptr): Ptr;
begin
  return (p + 1) % PTRS;
end;

function holds(d: Data; r: RayId): boolean;
begin
  return d.written & d.ray = r & d.epoch = epoch;
end;

function same(a: Data; b: Data): boolean;
begin
  if !a.written | !b.written then
    return a.written = b.written;
  endif;
  return a.ray = b.ray & a.epoch = b.epoch;
end;

function addr_of(p: Ptr): Addr;
begin
  return (p + base) % RING;
end;

function any_seen(d: Domain): boolean;
begin
  return seen[d][Core] | seen[d][Mem];
end;

procedure push_request(m: Request);
begin
  assert request_fifo.count < DEPTH "request FIFO overflow";
  request_fifo.item[request_fifo.count] := m;
  request_fifo.count := request_fifo.count + 1;
end;

procedure pop_request();
begin
  for i: 0..DEPTH-2 do
    if i + 1 < request_fifo.count then
      request_fifo.item[i] := request_fifo.item[i+1];
    endif;
  endfor;
  request_fifo.count := request_fifo.count - 1;
  undefine request_fifo.item[request_fifo.count];
end;

procedure push_response(d: Data);
begin
  assert response_fifo.count < DEPTH "response FIFO overflow";
  response_fifo.item[response_fifo.count] := d;
  response_fifo.count := response_fifo.count + 1;
end;

procedure pop_response();
begin
  for i: 0..DEPTH-2 do
    if i + 1 < response_fifo.count then
      response_fifo.item[i] := response_fifo.item[i+1];
    endif;
  endfor;
  response_fifo.count := response_fifo.count - 1;
  undefine response_fifo.item[response_fifo.count];
end;

procedure push_ack(e: Entry);
begin
  assert ack_fifo.count < ACK_DEPTH "ack FIFO overflow";
  ack_fifo.item[ack_fifo.count] := e;
  ack_fifo.count := ack_fifo.count + 1;
end;

procedure pop_ack();
begin
  ack_fifo.count := 0;
  undefine ack_fifo.item;
end;

procedure free_slot(s: SlotId);
begin
  slot[s].state := Free;
  undefine slot[s].data;
end;

-- FIFO FLUSH
-- Flushing one half while the far domain still runs moves that half's Gray
-- pointer by more than one step, so the far synchroniser can capture any value.
-- The model marks the FIFO torn and lets the running side take a bogus entry.
procedure flush_fifos(d: Domain);
begin
  if phase[other(d)] = Run then
    request_fifo.torn := true;
    response_fifo.torn := true;
    ack_fifo.torn := true;
  else
    request_fifo.torn := false;
    response_fifo.torn := false;
    ack_fifo.torn := false;
  endif;
  request_fifo.count := 0;
  undefine request_fifo.item;
  response_fifo.count := 0;
  undefine response_fifo.item;
  ack_fifo.count := 0;
  undefine ack_fifo.item;
end;

-- RESET EFFECTS
procedure core_reset_effect();
begin
  for s: SlotId do
    free_slot(s);
  endfor;
  write_ptr := 0;
  replay_end := 0;
  retire_ptr := 0;
  read_ptr := 0;
  done_ptr := 0;
  undefine spill_slot;
  undefine refill_slot;
  response_beat := 0;
  base := 0;
  base_pending := false;
  for r: RayId do
    live[r] := false;
  endfor;
  epoch := 1 - epoch;
  undefine ring_data;
  for e: Entry do
    entry_owns[e] := false;
  endfor;
end;

procedure core_sees_mem_reset();
begin
  -- rewind and replay
  write_ptr := retire_ptr;
  read_ptr := done_ptr;
  for s: SlotId do
    if slot[s].state = Refilling then
      free_slot(s);
    endif;
  endfor;
  undefine refill_slot;
  response_beat := 0;
end;

procedure apply_reset(d: Domain; r: Domain);
begin
  if d = Core & r = Core then
    core_reset_effect();
  elsif d = Core & r = Mem then
    if NO_REPLAY = 0 then
      core_sees_mem_reset();
    endif;
  elsif d = Mem & r = Core then
    if OWED_CLEARED_BY_CORE_RESET = 1 then
      owed := 0;
      discard := 0;
    else
      discard := owed;
    endif;
  else
    owed := 0;
    discard := 0;
  endif;
end;

procedure enter_held(d: Domain);
begin
  phase[d] := Held;
  flush_fifos(d);
  if d = Core then
    spill_send.busy := false;
    undefine spill_send.entry;
    undefine spill_send.beat;
    refill_send.busy := false;
    undefine refill_send.entry;
    undefine refill_send.beat;
  else
    request_valid := false;
    undefine request_reg;
    write_beat := 0;
  endif;
  for r: Domain do
    if seen[d][r] then
      apply_reset(d, r);
    endif;
  endfor;
end;

-- START
startstate
begin
  undefine slot;
  undefine spill_slot;
  undefine refill_slot;
  undefine request_fifo;
  undefine response_fifo;
  undefine ack_fifo;
  undefine request_reg;
  undefine l1_queue;
  undefine l1_mem;
  undefine ring_data;
  undefine spill_send;
  undefine refill_send;
  for e: Entry do
    entry_owns[e] := false;
  endfor;
  for d: Domain do
    pin[d] := false;
    phase[d] := Run;
    for r: Domain do
      seen[d][r] := false;
    endfor;
  endfor;
  for s: SlotId do
    free_slot(s);
  endfor;
  write_ptr := 0;
  replay_end := 0;
  retire_ptr := 0;
  read_ptr := 0;
  done_ptr := 0;
  spill_send.busy := false;
  refill_send.busy := false;
  response_beat := 0;
  base := 0;
  base_pending := false;
  request_fifo.count := 0;
  request_fifo.torn := false;
  response_fifo.count := 0;
  response_fifo.torn := false;
  ack_fifo.count := 0;
  ack_fifo.torn := false;
  request_valid := false;
  write_beat := 0;
  owed := 0;
  discard := 0;
  for a: Addr do
    for b: BeatId do
      l1_mem[a][b].written := false;
    endfor;
  endfor;
  l1_count := 0;
  for r: RayId do
    live[r] := false;
  endfor;
  epoch := 0;
  core_resets_left := CORE_RESETS;
  mem_resets_left := MEM_RESETS;
end;

-- RESETS
ruleset r: Domain do
  rule "assert reset"
    !pin[r] & (r = Mem -> mem_resets_left > 0) & (r = Core -> core_resets_left > 0)
  ==>
  begin
    pin[r] := true;
    if r = Core then
      core_resets_left := core_resets_left - 1;
    else
      mem_resets_left := mem_resets_left - 1;
      -- rst_mem_n resets the L1 port, so its owed responses are gone
      l1_count := 0;
      undefine l1_queue;
    endif;
  end;

  -- Deassertion only after both domains hold the reset models the minimum length.
  rule "deassert reset"
    pin[r] & seen[Core][r] & seen[Mem][r] & phase[Core] = Held & phase[Mem] = Held
  ==>
  begin
    pin[r] := false;
  end;
endruleset;

ruleset d: Domain; r: Domain do
  rule "domain sees reset"
    pin[r] & !seen[d][r]
  ==>
  begin
    seen[d][r] := true;
    if phase[d] = Run then
      if CLEAR_ON_SIGHT = 1 then
        enter_held(d);
      else
        phase[d] := Stopped;
      endif;
    elsif phase[d] = Held then
      apply_reset(d, r);
    endif;
  end;

  rule "domain sees reset end"
    !pin[r] & seen[d][r]
  ==>
  begin
    seen[d][r] := false;
    if !any_seen(d) then
      phase[d] := Run;
    endif;
  end;
endruleset;

-- A stopped domain pushes and pops nothing, and flushes only once the far
-- domain has stopped too.
ruleset d: Domain do
  rule "domain flushes"
    phase[d] = Stopped & phase[other(d)] != Run
  ==>
  begin
    enter_held(d);
  end;
endruleset;

-- TORN FIFOS
rule "core takes a bogus entry"
  phase[Core] = Run & (response_fifo.torn | ack_fifo.torn)
==>
begin
  error "core took an entry from a FIFO flushed by the memory side alone";
end;

rule "memory side takes a bogus entry"
  phase[Mem] = Run & request_fifo.torn
==>
begin
  error "memory side took an entry from a FIFO flushed by the core alone";
end;

-- CORE: SUSPEND
ruleset r: RayId; s: SlotId do
  rule "suspend"
    phase[Core] = Run & !live[r] & slot[s].state = Free
  ==>
  begin
    live[r] := true;
    slot[s].state := Ready;
    slot[s].data.written := true;
    slot[s].data.ray := r;
    slot[s].data.epoch := epoch;
  end;
endruleset;


-- CORE: SPILL
ruleset s: SlotId do
  rule "spill new ray"
    phase[Core] = Run & !spill_send.busy & write_ptr = replay_end
    & dist(write_ptr, done_ptr) < RING & slot[s].state = Ready
  ==>
  begin
    slot[s].state := Spilling;
    spill_slot[write_ptr % RING] := s;
    entry_owns[write_ptr % RING] := false;
    ring_data[write_ptr % RING] := slot[s].data;
    spill_send.busy := true;
    spill_send.entry := write_ptr;
    spill_send.beat := 0;
    write_ptr := next(write_ptr);
    replay_end := write_ptr;
  end;
endruleset;

rule "spill replayed ray"
  phase[Core] = Run & !spill_send.busy & write_ptr != replay_end
==>
begin
  if slot[spill_slot[write_ptr % RING]].state != Spilling
     | !same(slot[spill_slot[write_ptr % RING]].data, ring_data[write_ptr % RING]) then
    error "replay reads a slot that no longer holds the ray";
  endif;
  spill_send.busy := true;
  spill_send.entry := write_ptr;
  spill_send.beat := 0;
  write_ptr := next(write_ptr);
end;

rule "spill beat"
  phase[Core] = Run & spill_send.busy & request_fifo.count < DEPTH
==>
var m: Request;
    s: SlotId;
begin
  s := spill_slot[spill_send.entry % RING];
  m.kind := WriteBeat;
  m.entry := spill_send.entry % RING;
  m.addr := addr_of(spill_send.entry);
  m.beat := spill_send.beat;
  m.data := slot[s].data;
  push_request(m);
  if spill_send.beat = BEATS - 1 then
    if FREE_AT_PUSH = 1 & slot[s].state = Spilling then
      free_slot(s);
      entry_owns[spill_send.entry % RING] := true;
    endif;
    spill_send.busy := false;
    undefine spill_send.entry;
    undefine spill_send.beat;
  else
    spill_send.beat := spill_send.beat + 1;
  endif;
end;

rule "acknowledge"
  phase[Core] = Run & ack_fifo.count > 0
==>
var s: SlotId;
begin
  if dist(write_ptr, retire_ptr) = 0 | ack_fifo.item[0] != retire_ptr % RING then
    error "acknowledgement for an entry not in flight";
  endif;
  s := spill_slot[retire_ptr % RING];
  if slot[s].state = Spilling then
    free_slot(s);
  elsif FREE_AT_PUSH = 0 then
    error "acknowledgement for a slot that is not spilling";
  endif;
  undefine spill_slot[retire_ptr % RING];
  entry_owns[retire_ptr % RING] := false;
  retire_ptr := next(retire_ptr);
  pop_ack();
end;

-- CORE: REFILL
ruleset s: SlotId do
  rule "refill start"
    phase[Core] = Run & !refill_send.busy & dist(retire_ptr, read_ptr) > 0
    & slot[s].state = Free
  ==>
  begin
    slot[s].state := Refilling;
    refill_slot[read_ptr % RING] := s;
    refill_send.busy := true;
    refill_send.entry := read_ptr;
    refill_send.beat := 0;
    read_ptr := next(read_ptr);
  end;
endruleset;

rule "refill read"
  phase[Core] = Run & refill_send.busy & request_fifo.count < DEPTH
==>
var m: Request;
begin
  m.kind := ReadBeat;
  m.entry := refill_send.entry % RING;
  m.addr := addr_of(refill_send.entry);
  m.beat := refill_send.beat;
  undefine m.data;
  push_request(m);
  if refill_send.beat = BEATS - 1 then
    refill_send.busy := false;
    undefine refill_send.entry;
    undefine refill_send.beat;
  else
    refill_send.beat := refill_send.beat + 1;
  endif;
end;

rule "refill response"
  phase[Core] = Run & response_fifo.count > 0
==>
var s: SlotId;
    d: Data;
begin
  if dist(read_ptr, done_ptr) = 0 then
    error "read response with no refill outstanding";
  endif;
  d := response_fifo.item[0];
  if !same(d, ring_data[done_ptr % RING]) then
    error "refill data differs from the data spilled to the entry";
  endif;
  pop_response();
  if response_beat = BEATS - 1 then
    s := refill_slot[done_ptr % RING];
    slot[s].state := Ready;
    slot[s].data := d;
    undefine refill_slot[done_ptr % RING];
    undefine ring_data[done_ptr % RING];
    done_ptr := next(done_ptr);
    response_beat := 0;
  else
    response_beat := response_beat + 1;
  endif;
end;

-- CORE: SPILL BASE
rule "configure spill base"
  phase[Core] = Run & !base_pending
==>
begin
  base_pending := true;
end;

rule "spill base takes effect"
  phase[Core] = Run & base_pending
  & (BASE_CHANGE_AT_ONCE = 1
     | (write_ptr = replay_end & write_ptr = retire_ptr & retire_ptr = read_ptr
        & read_ptr = done_ptr & !spill_send.busy & !refill_send.busy))
==>
begin
  base := 1 - base;
  base_pending := false;
end;

-- MEMORY SIDE
rule "take request"
  phase[Mem] = Run & !request_valid & request_fifo.count > 0
==>
begin
  request_reg := request_fifo.item[0];
  request_valid := true;
  pop_request();
end;

rule "L1 accepts request"
  phase[Mem] = Run & !pin[Mem] & request_valid
  & (request_reg.kind = ReadBeat -> l1_count < L1_DEPTH)
  & (request_reg.kind = WriteBeat & request_reg.beat = BEATS - 1 -> ack_fifo.count < ACK_DEPTH)
==>
begin
  if request_reg.kind = WriteBeat then
    if request_reg.beat != write_beat then
      error "write beat out of order";
    endif;
    l1_mem[request_reg.addr][request_reg.beat] := request_reg.data;
    if request_reg.beat = BEATS - 1 then
      push_ack(request_reg.entry);
      write_beat := 0;
    else
      write_beat := write_beat + 1;
    endif;
  else
    l1_queue[l1_count] := l1_mem[request_reg.addr][request_reg.beat];
    l1_count := l1_count + 1;
    owed := owed + 1;
  endif;
  request_valid := false;
  undefine request_reg;
end;

rule "L1 responds"
  phase[Mem] = Run & !pin[Mem] & l1_count > 0
  & (discard > 0 | response_fifo.count < DEPTH)
==>
var d: Data;
begin
  if owed = 0 & OWED_CLEARED_BY_CORE_RESET = 0 then
    error "read response with no read owed";
  endif;
  d := l1_queue[0];
  for i: 0..L1_DEPTH-2 do
    if i + 1 < l1_count then
      l1_queue[i] := l1_queue[i+1];
    endif;
  endfor;
  l1_count := l1_count - 1;
  undefine l1_queue[l1_count];
  if owed > 0 then
    owed := owed - 1;
  endif;
  if discard > 0 then
    discard := discard - 1;
  else
    push_response(d);
  endif;
end;

-- OWNERSHIP
-- A live ray has exactly one owner: a Ready or Spilling slot, or a ring entry
-- behind retire (refilling or not). A ray that is not live has none.
function owners(r: RayId): 0..SLOTS+RING;
var n: 0..SLOTS+RING;
begin
  n := 0;
  for s: SlotId do
    if (slot[s].state = Ready | slot[s].state = Spilling) & holds(slot[s].data, r) then
      n := n + 1;
    endif;
  endfor;
  for k: 0..RING-1 do
    if k < dist(retire_ptr, done_ptr) then
      if holds(ring_data[(done_ptr + k) % RING], r) then
        n := n + 1;
      endif;
    endif;
  endfor;
  -- in flight from a slot already freed (FREE_AT_PUSH only)
  for k: 0..RING-1 do
    if k < dist(replay_end, retire_ptr) then
      if entry_owns[(retire_ptr + k) % RING] & holds(ring_data[(retire_ptr + k) % RING], r) then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "every live ray has exactly one owner"
  phase[Core] = Held
  | forall r: RayId do
      (live[r] -> owners(r) = 1)
      & (!live[r] -> owners(r) = 0)
    endforall;

invariant "pointers ordered"
  dist(write_ptr, done_ptr) <= RING
  & dist(replay_end, done_ptr) <= RING
  & dist(read_ptr, done_ptr) <= dist(retire_ptr, done_ptr)
  & dist(retire_ptr, done_ptr) <= dist(write_ptr, done_ptr)
  & dist(write_ptr, done_ptr) <= dist(replay_end, done_ptr);

-- Without the owed count the check is moot, so that rule variant runs on to
-- the data error instead.
invariant "owed count matches the L1"
  OWED_CLEARED_BY_CORE_RESET = 1 | phase[Mem] != Run | pin[Mem] | owed = l1_count;

-- PROGRESS
-- Once the resets are used up, every live ray can come back to a slot
-- with the ring, FIFOs and L1 drained.
liveness "protocol drains"
  core_resets_left = 0 & mem_resets_left = 0 & !pin[Core] & !pin[Mem]
  & phase[Core] = Run & phase[Mem] = Run
  & write_ptr = replay_end & write_ptr = done_ptr & retire_ptr = done_ptr & read_ptr = done_ptr
  & !spill_send.busy & !refill_send.busy & !request_valid & l1_count = 0
  & request_fifo.count = 0 & response_fifo.count = 0 & ack_fifo.count = 0
  & forall r: RayId do
      live[r] -> exists s: SlotId do slot[s].state = Ready & holds(slot[s].data, r) endexists
    endforall;

-- COVERAGE
cover "stale responses are dropped after rst_core_n"
  discard > 0 & l1_count > 0 & phase[Mem] = Run;
cover "refill responses arrive after rst_core_n"
  core_resets_left = 0 & response_beat > 0;
cover "a ray is sent again after rst_mem_n"
  write_ptr != replay_end & spill_send.busy;
cover "both resets held together"
  pin[Core] & pin[Mem] & phase[Core] = Held & phase[Mem] = Held;
cover "spill base changed with rays live"
  base = 1 & exists r: RayId do live[r] endexists;
cover "ring full"
  dist(write_ptr, done_ptr) = RING;
