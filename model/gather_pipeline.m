const
  PAIRS: 2;
  INDEXES: 2;                     -- slots per pair
  WAYS: 2;                        -- one set
  SHADERS: 3;                     -- one more than the ways, so the set conflicts
  FULL: 1;                        -- rays per pair in a full wave (8 in the design)
  TOTAL: 2;                       -- bin count that issues (32 in the design)
  CREDITS: 2;                     -- wave queue entries
  HELD: 2;                        -- held inserts
  STOP: 1;                        -- the resume side may stop for good

  -- Rule variants. 0 is the rule as built, 1 an earlier or weaker rule that the model rejects.
  FORWARD_NOTIFY_ONLY: 0;         -- N2 takes a way from N3 only between two notifications
  NO_N3_FORWARD: 0;               -- N2 never takes the way that the op ahead wrote from N3
  NO_N2_RECHECK: 0;               -- a pop or issue keeps its N1 check when the op ahead wrote its way
  NO_DUPLICATE_CHECK: 0;          -- N1 does not compare its slot with the one N2 sets ready
  RETAG_AFTER_ONE_WAVE: 0;        -- the first wave of an evicted way empties it
  POP_DURING_WALK: 0;             -- pops ignore the walking bit
  WALK_AT_RESUME: 0;              -- the walker starts when the resume side takes the wave
  NO_TOTAL_TRIGGER: 0;            -- a bin is ripe only when every list is full
  WAVE_CHECK_AT_N2: 0;            -- only N2 checks for a walk, on the bins as they are then

type
  Pair: 0..PAIRS-1;
  Index: 0..INDEXES-1;
  Way: 0..WAYS-1;
  Shader: scalarset(SHADERS);
  Count: 0..INDEXES;
  Take: 0..FULL;
  QueuePos: 0..CREDITS-1;
  HeldPos: 0..HELD-1;
  SlotState: enum {Free, Waiting, Ready, Issued, Refilling, Spilling};
  Kind: enum {Insert, Pop, Issue};
  Source: enum {Notify, Refill, Held};
  PopState: enum {PopIdle, PopFlight, PopRead};

  Header: record
    shader: Shader;
    link: Index;                  -- undefined at a list's tail
  end;

  List: record
    count: Count;
    head: Index;
    tail: Index;
    walking: boolean;             -- head comes back from the walker or the pop sequence
  end;

  Bin: record
    valid: boolean;
    tag: Shader;
    list: array [Pair] of List;
  end;

  Op: record
    valid: boolean;
    kind: Kind;
    source: Source;               -- inserts
    pair: Pair;                   -- inserts and pops
    index: Index;                 -- inserts
    shader: Shader;               -- inserts
    way: Way;                     -- named way of a pop or an issue
  end;

  -- N1 read, registered into N2
  Read: record
    waiting: boolean;             -- slot state of a notification
    duplicate: boolean;           -- N2 set the same slot ready in the N1 cycle
    forward: array [Way] of boolean;  -- way that the op ahead writes, in N3 when this op is in N2
    forward_match: boolean;       -- the op ahead leaves its way with this shader
    valid: array [Way] of boolean;
    hit: array [Way] of boolean;
    count: array [Way] of array [Pair] of Count;  -- hit way, or named way
    tail: array [Way] of array [Pair] of Index;
    hold_possible: boolean;
    tag: Shader;                  -- named way
    head: array [Pair] of Index;  -- named way
    walking: array [Pair] of boolean;  -- named way
    named_ok: boolean;
  end;

  -- bin write of the op in N3
  Write: record
    valid: boolean;
    way: Way;
    bin: Bin;                     -- new valid, tag, counts and tails
    head_write: array [Pair] of boolean;
    walk_set: array [Pair] of boolean;
    slot: Index;
    issue: boolean;               -- wave waits in the output register
    notify: boolean;              -- FORWARD_NOTIFY_ONLY only
  end;

  Walk: record
    taken: Take;
    left: Take;
    next: Index;
    head_back: boolean;           -- the list keeps rays, so the walker returns its head
    slots: array [0..FULL-1] of Index;
  end;

  Wave: record
    way: Way;
    announced: boolean;           -- res_wave_ handshake done (WALK_AT_RESUME only)
    walk: array [Pair] of Walk;
  end;

  HeldInsert: record
    pair: Pair;
    index: Index;
    shader: Shader;
  end;

var
  state: array [Pair] of array [Index] of SlotState;
  header: array [Pair] of array [Index] of Header;
  bin: array [Way] of Bin;        -- bin registers, written from N3
  older: Way;                     -- way allocated first

  n1: Op;
  n2: Op;
  n2_read: Read;
  n3: Write;

  held_count: 0..HELD;
  held: array [HeldPos] of HeldInsert;
  evicting: boolean;
  victim: Way;

  credits: 0..CREDITS;
  waves: 0..CREDITS;
  queue: array [QueuePos] of Wave;
  resume_stopped: boolean;        -- the resume side takes nothing more

  pop_state: PopState;
  pop_pair: Pair;
  pop_way: Way;                   -- named at the search, kept through N2
  pop_slot: Index;
  pop_more: boolean;              -- the list keeps rays, so the pop returns its head

-- HELPERS

procedure clear_op(var o: Op);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_list(var l: List);
begin
  undefine l;
  l.count := 0;
  l.walking := false;
end;

procedure clear_bin(var b: Bin);
begin
  undefine b;
  b.valid := false;
  for p: Pair do
    clear_list(b.list[p]);
  endfor;
end;

procedure clear_write(var x: Write);
begin
  undefine x;
  x.valid := false;
  x.issue := false;
  x.notify := false;
end;

procedure clear_pop();
begin
  pop_state := PopIdle;
  undefine pop_pair;
  undefine pop_way;
  undefine pop_slot;
  undefine pop_more;
end;

-- Bin registers with the N3 write on top, as N1 reads them.
function current(w: Way): Bin;
var b: Bin;
begin
  b := bin[w];
  if n3.valid then
    if n3.way = w then
      if !n3.bin.valid then
        clear_bin(b);
        return b;
      endif;
      b.valid := true;
      b.tag := n3.bin.tag;
      for p: Pair do
        b.list[p].count := n3.bin.list[p].count;
        if n3.bin.list[p].count > 0 then
          b.list[p].tail := n3.bin.list[p].tail;
          if n3.head_write[p] then
            b.list[p].head := n3.slot;
          endif;
          if n3.walk_set[p] then
            b.list[p].walking := true;
          endif;
        else
          undefine b.list[p].head;
          undefine b.list[p].tail;
        endif;
      endfor;
    endif;
  endif;
  return b;
end;

function total_of(b: Bin): 0..PAIRS*INDEXES;
var n: 0..PAIRS*INDEXES;
begin
  n := 0;
  for p: Pair do
    n := n + b.list[p].count;
  endfor;
  return n;
end;

function full_of(b: Bin): boolean;
begin
  for p: Pair do
    if b.list[p].count < FULL then
      return false;
    endif;
  endfor;
  return true;
end;

function walking_of(b: Bin): boolean;
begin
  for p: Pair do
    if b.list[p].walking then
      return true;
    endif;
  endfor;
  return false;
end;

-- bin_ripe, stored with the counts in the design
function ripe_of(b: Bin): boolean;
begin
  if NO_TOTAL_TRIGGER = 1 then
    return full_of(b);
  endif;
  return total_of(b) >= TOTAL;
end;

-- ISSUE REQUESTS
function want(w: Way): boolean;
var b: Bin;
begin
  b := current(w);
  return b.valid & (!walking_of(b) | WAVE_CHECK_AT_N2 = 1) & (ripe_of(b) | (evicting & victim = w));
end;

-- An age-out is allowed for any bin with rays at any time.
function may_age(w: Way): boolean;
var b: Bin;
begin
  b := current(w);
  return b.valid & (!walking_of(b) | WAVE_CHECK_AT_N2 = 1);
end;

function issue_busy(): boolean;
begin
  return (n1.valid & n1.kind = Issue) | (n2.valid & n2.kind = Issue) | n3.issue;
end;

function held_go(): boolean;
begin
  return held_count > 0 & !evicting;
end;

function issue_go(): boolean;
begin
  return credits > 0 & !issue_busy() & exists w: Way do want(w) endexists;
end;

function sources_open(): boolean;
begin
  return held_count = 0 & !issue_go()
    & !(n2.valid & n2.kind = Insert & n2_read.hold_possible);
end;

function free_count(p: Pair): Count;
var n: Count;
begin
  n := 0;
  for i: Index do
    if state[p][i] = Free then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function lowest_free(p: Pair): Index;
begin
  for i: Index do
    if state[p][i] = Free then
      return i;
    endif;
  endfor;
  error "pair has no free slot";
end;

-- Slot i of pair p is among the rays that a walker still has to take.
function in_walk(p: Pair; i: Index): boolean;
var s: Index;
begin
  for q: QueuePos do
    if q < waves then
      if queue[q].walk[p].left > 0 then
        s := queue[q].walk[p].next;
        for k: 1..FULL do
          if k <= queue[q].walk[p].left then
            if s = i then
              return true;
            endif;
            if k < queue[q].walk[p].left then
              s := header[p][s].link;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  return false;
end;

-- N1 READ
-- Reads the bins with the N3 write on top. The way that N2 writes in the
-- same cycle is only flagged, since N2 will find it in N3.
procedure read_n1(o: Op; ahead: Write; ahead_sets: boolean; ahead_slot: Index;
                  ahead_pair: Pair; var r: Read);
var b: Bin;
    free: 0..WAYS;
    hits: boolean;
begin
  undefine r;
  for w: Way do
    r.forward[w] := ahead.valid & ahead.way = w;
  endfor;
  if o.kind = Insert then
    if o.source = Notify then
      r.waiting := state[o.pair][o.index] = Waiting;
      r.duplicate := NO_DUPLICATE_CHECK = 0 & ahead_sets
                     & ahead_pair = o.pair & ahead_slot = o.index;
    endif;
    r.forward_match := ahead.valid & ahead.bin.valid & ahead.bin.tag = o.shader;
    free := 0;
    hits := false;
    for w: Way do
      b := current(w);
      r.valid[w] := b.valid;
      r.hit[w] := b.valid & b.tag = o.shader;
      if !b.valid then
        free := free + 1;
      endif;
      if r.hit[w] then
        hits := true;
        for p: Pair do
          r.count[w][p] := b.list[p].count;
          if b.list[p].count > 0 then
            r.tail[w][p] := b.list[p].tail;
          endif;
        endfor;
      endif;
    endfor;
    r.hold_possible := !hits & free <= 1;
  else
    b := current(o.way);
    r.valid[o.way] := b.valid;
    if b.valid then
      r.tag := b.tag;
    endif;
    for p: Pair do
      r.count[o.way][p] := b.list[p].count;
      r.walking[p] := b.list[p].walking;
      if b.list[p].count > 0 then
        r.tail[o.way][p] := b.list[p].tail;
        r.head[p] := b.list[p].head;
      endif;
    endfor;
    if o.kind = Pop then
      r.named_ok := b.valid & b.list[o.pair].count > 0
                    & (!b.list[o.pair].walking | POP_DURING_WALK = 1);
    else
      r.named_ok := b.valid & (!walking_of(b) | WAVE_CHECK_AT_N2 = 1);
    endif;
  endif;
end;

-- START
startstate
begin
  undefine header;
  for p: Pair do
    for i: Index do
      state[p][i] := Free;
    endfor;
  endfor;
  for w: Way do
    clear_bin(bin[w]);
  endfor;
  older := 0;
  clear_op(n1);
  clear_op(n2);
  undefine n2_read;
  clear_write(n3);
  held_count := 0;
  undefine held;
  evicting := false;
  undefine victim;
  credits := CREDITS;
  waves := 0;
  undefine queue;
  resume_stopped := false;
  clear_pop();
end;

-- WALKERS
-- Each pair's walker takes the oldest wave with rays left on that pair. It
-- reads one header per cycle, from the cycle after the wave has left N3.
function walk_pos(p: Pair): QueuePos;
begin
  for q: QueuePos do
    if q < waves then
      if queue[q].walk[p].left > 0 then
        return q;
      endif;
    endif;
  endfor;
  error "no walk";
end;

function walk_ready(p: Pair): boolean;
var q: QueuePos;
begin
  if !exists k: QueuePos do k < waves & queue[k].walk[p].left > 0 endexists then
    return false;
  endif;
  q := walk_pos(p);
  if n3.issue & q + 1 = waves then
    return false;
  endif;
  return WALK_AT_RESUME = 0 | queue[q].announced;
end;

procedure step_walker(p: Pair);
var q: QueuePos;
    s: Index;
    k: Take;
begin
  q := walk_pos(p);
  s := queue[q].walk[p].next;
  if state[p][s] != Ready then
    error "walker takes a ray that is not ready";
  endif;
  state[p][s] := Issued;
  k := queue[q].walk[p].taken - queue[q].walk[p].left;
  queue[q].walk[p].slots[k] := s;
  queue[q].walk[p].left := queue[q].walk[p].left - 1;
  if queue[q].walk[p].left > 0 then
    queue[q].walk[p].next := header[p][s].link;
  else
    if queue[q].walk[p].head_back then
      bin[queue[q].way].list[p].head := header[p][s].link;
      bin[queue[q].way].list[p].walking := false;
    endif;
    undefine queue[q].walk[p].next;
  endif;
  undefine header[p][s];
end;

-- POP HEADER READ
-- The pop reads the header of its ray in the cycle after N3 has written its
-- bin, and returns the link as the new head. The spill engine frees the
-- slot at once.
procedure pop_read();
begin
  if pop_more then
    bin[pop_way].list[pop_pair].head := header[pop_pair][pop_slot].link;
    bin[pop_way].list[pop_pair].walking := false;
  endif;
  state[pop_pair][pop_slot] := Free;
  undefine header[pop_pair][pop_slot];
  clear_pop();
end;

-- N2 view of the named way of a pop or an issue
procedure named_view(o: Op; r: Read; forward: boolean; var b: Bin);
begin
  undefine b;
  if forward then
    b.valid := n3.bin.valid;
    if b.valid then
      b.tag := n3.bin.tag;
    endif;
    for p: Pair do
      b.list[p].count := n3.bin.list[p].count;
      b.list[p].walking := r.walking[p] | n3.walk_set[p];
      if b.list[p].count > 0 then
        b.list[p].tail := n3.bin.list[p].tail;
        if n3.head_write[p] then
          b.list[p].head := n3.slot;
        else
          b.list[p].head := r.head[p];
        endif;
      endif;
    endfor;
  else
    b.valid := r.valid[o.way];
    if b.valid then
      b.tag := r.tag;
    endif;
    for p: Pair do
      b.list[p].count := r.count[o.way][p];
      b.list[p].walking := r.walking[p];
      if b.list[p].count > 0 then
        b.list[p].tail := r.tail[o.way][p];
        b.list[p].head := r.head[p];
      endif;
    endfor;
  endif;
end;

-- New valid, tag, counts and tails of a bin, as N3 writes them.
procedure set_write(var x: Write; w: Way; b: Bin);
begin
  x.valid := true;
  x.way := w;
  undefine x.bin;
  x.bin.valid := total_of(b) > 0;
  if x.bin.valid then
    x.bin.tag := b.tag;
  endif;
  for p: Pair do
    x.bin.list[p].count := b.list[p].count;
    if b.list[p].count > 0 then
      x.bin.list[p].tail := b.list[p].tail;
    endif;
    x.head_write[p] := false;
    x.walk_set[p] := false;
  endfor;
end;

-- CLOCK
-- N2 decides on its N1 read, with the way that the op ahead wrote taken
-- from N3. N1 reads the bin registers with the N3 write on top, then N3
-- writes the bin and a new op enters N1.
procedure clock(request: Op);
var o: Op;
    r: Read;
    r1: Read;
    x: Write;
    fwd: array [Way] of boolean;
    valid_view: array [Way] of boolean;
    hit_view: array [Way] of boolean;
    named: Bin;
    after: Bin;
    hit, free, extend, ok, accept: boolean;
    hold, insert, pop, issue, sets_state: boolean;
    way: Way;
    old_tail: Index;
    held_enter, issue_enter, pop_enter, victim_gone: boolean;
    new_op: Op;
    k: Take;
    refill_pair: Pair;
    walk_go: array [Pair] of boolean;
    pop_read_go: boolean;
begin
  -- ENTRY DECISIONS
  held_enter := held_go();
  issue_enter := !held_enter & request.valid & request.kind = Issue;
  pop_enter := !held_enter & !issue_enter & request.valid & request.kind = Pop;
  for q: Pair do
    walk_go[q] := walk_ready(q);
  endfor;
  pop_read_go := pop_state = PopRead & !(n3.valid & n3.way = pop_way & n3.walk_set[pop_pair]);
  victim_gone := false;
  if evicting then
    victim_gone := !bin[victim].valid;
  endif;

  -- N2 DECISION
  o := n2;
  r := n2_read;
  clear_write(x);
  hold := false;
  insert := false;
  pop := false;
  issue := false;
  sets_state := false;
  undefine way;
  if o.valid then
    for w: Way do
      fwd[w] := r.forward[w] & NO_N3_FORWARD = 0
                & (FORWARD_NOTIFY_ONLY = 0 | (o.kind = Insert & o.source = Notify & n3.notify));
    endfor;

    switch o.kind
    case Insert:
      accept := o.source != Notify | (r.waiting & !r.duplicate);
      hit := false;
      free := false;
      for w: Way do
        if fwd[w] then
          valid_view[w] := n3.bin.valid;
          hit_view[w] := n3.bin.valid & r.forward_match;
        else
          valid_view[w] := r.valid[w];
          hit_view[w] := r.hit[w];
        endif;
        hit := hit | hit_view[w];
        free := free | !valid_view[w];
      endfor;
      if hit then
        way := hit_view[0] ? 0 : 1;
      elsif free then
        way := !valid_view[0] ? 0 : 1;
      endif;
      hold := accept & !hit & !free;
      insert := accept & (hit | free);
      sets_state := accept & o.source = Notify;
      if hold & !r.hold_possible then
        error "an insert is held without the N1 flag";
      endif;
      if insert then
        undefine after;
        after.valid := true;
        after.tag := o.shader;
        for q: Pair do
          if !hit then
            after.list[q].count := 0;
          elsif fwd[way] then
            after.list[q].count := n3.bin.list[q].count;
            if n3.bin.list[q].count > 0 then
              after.list[q].tail := n3.bin.list[q].tail;
            endif;
          else
            after.list[q].count := r.count[way][q];
            if r.count[way][q] > 0 then
              after.list[q].tail := r.tail[way][q];
            endif;
          endif;
        endfor;
        extend := after.list[o.pair].count > 0;
        if extend then
          old_tail := after.list[o.pair].tail;
        endif;
        after.list[o.pair].count := after.list[o.pair].count + 1;
        after.list[o.pair].tail := o.index;
        set_write(x, way, after);
        x.head_write[o.pair] := !extend;
        x.slot := o.index;
        x.notify := FORWARD_NOTIFY_ONLY = 1 & o.source = Notify;
      endif;

    case Pop, Issue:
      way := o.way;
      named_view(o, r, fwd[way], named);
      if WAVE_CHECK_AT_N2 = 1 & o.kind = Issue then
        ok := named.valid & !walking_of(current(way));
      elsif fwd[way] & NO_N2_RECHECK = 0 then
        if o.kind = Pop then
          ok := named.valid & named.list[o.pair].count > 0
                & (!named.list[o.pair].walking | POP_DURING_WALK = 1);
        else
          ok := named.valid & !walking_of(named);
        endif;
      else
        ok := r.named_ok;
      endif;

      if o.kind = Pop & ok then
        pop := true;
        if named.list[o.pair].count = 0 then
          error "spill pop takes a ray that is not ready";
        endif;
        if state[o.pair][named.list[o.pair].head] != Ready
           | in_walk(o.pair, named.list[o.pair].head) then
          error "spill pop takes a ray that is not ready";
        endif;
        after := named;
        after.list[o.pair].count := named.list[o.pair].count - 1;
        set_write(x, way, after);
        x.walk_set[o.pair] := named.list[o.pair].count != 1;
      endif;

      if o.kind = Issue & ok then
        issue := true;
        after := named;
        for q: Pair do
          if named.list[q].count < FULL then
            k := named.list[q].count;
          else
            k := FULL;
          endif;
          after.list[q].count := named.list[q].count - k;
        endfor;
        if total_of(named) = 0 then
          error "issue of an empty bin";
        endif;
        if RETAG_AFTER_ONE_WAVE = 1 & evicting & victim = way then
          for q: Pair do
            after.list[q].count := 0;
          endfor;
        endif;
        set_write(x, way, after);
        for q: Pair do
          x.walk_set[q] := after.list[q].count > 0;
        endfor;
        x.issue := true;
      endif;
    endswitch;
  endif;

  -- N1 READ, before N2 writes the slot state
  if n1.valid then
    read_n1(n1, x, sets_state, o.index, o.pair, r1);
  endif;

  -- NEW OP
  clear_op(new_op);
  if held_enter then
    new_op.valid := true;
    new_op.kind := Insert;
    new_op.source := Held;
    new_op.pair := held[0].pair;
    new_op.index := held[0].index;
    new_op.shader := held[0].shader;
  elsif issue_enter then
    new_op := request;
  elsif pop_enter then
    new_op := request;
  elsif request.valid then
    new_op := request;
    if request.source = Refill then
      if free_count(1) > free_count(0) then
        refill_pair := 1;
      else
        refill_pair := 0;
      endif;
      new_op.pair := refill_pair;
      new_op.index := lowest_free(refill_pair);
    endif;
  endif;

  -- CLOCK EDGE
  for q: Pair do
    if walk_go[q] then
      step_walker(q);
    endif;
  endfor;
  if pop_read_go then
    pop_read();
  endif;
  if n3.valid then
    bin[n3.way] := current(n3.way);
  endif;

  if insert & !hit then
    older := 1 - way;
  endif;
  if insert | hold then
    if o.source = Notify & state[o.pair][o.index] != Waiting then
      error "notification taken for a slot that is not waiting";
    endif;
    if o.source = Refill & state[o.pair][o.index] != Refilling then
      error "refill insert into a slot that is not refilling";
    endif;
    state[o.pair][o.index] := Ready;
    header[o.pair][o.index].shader := o.shader;
    undefine header[o.pair][o.index].link;
  endif;
  if insert & extend then
    header[o.pair][old_tail].link := o.index;
  endif;

  if held_enter then
    for h: HeldPos do
      if h + 1 < held_count then
        held[h] := held[h + 1];
      endif;
    endfor;
    held_count := held_count - 1;
    undefine held[held_count];
  endif;
  if hold then
    if held_count = HELD then
      error "held inserts overflow";
    endif;
    held[held_count].pair := o.pair;
    held[held_count].index := o.index;
    held[held_count].shader := o.shader;
    held_count := held_count + 1;
    if !evicting then
      evicting := true;
      victim := older;
    endif;
  elsif victim_gone then
    evicting := false;
    undefine victim;
  endif;

  if o.valid & o.kind = Pop then
    if pop then
      pop_state := PopRead;
      pop_slot := named.list[o.pair].head;
      pop_more := x.walk_set[o.pair];
      state[o.pair][pop_slot] := Spilling;
    else
      clear_pop();
    endif;
  endif;

  if o.valid & o.kind = Issue then
    if issue then
      if waves = CREDITS then
        error "wave queue overflow";
      endif;
      undefine queue[waves];
      queue[waves].way := way;
      queue[waves].announced := false;
      for q: Pair do
        if named.list[q].count < FULL then
          k := named.list[q].count;
        else
          k := FULL;
        endif;
        queue[waves].walk[q].taken := k;
        queue[waves].walk[q].left := k;
        queue[waves].walk[q].head_back := x.walk_set[q];
        if k > 0 then
          queue[waves].walk[q].next := named.list[q].head;
        endif;
      endfor;
      waves := waves + 1;
    else
      credits := credits + 1;
    endif;
  endif;

  n3 := x;

  clear_op(n2);
  undefine n2_read;
  if n1.valid then
    n2 := n1;
    n2_read := r1;
  endif;

  n1 := new_op;
  if issue_enter then
    credits := credits - 1;
  endif;
  if pop_enter then
    pop_state := PopFlight;
    pop_pair := request.pair;
    pop_way := request.way;
  endif;
  if new_op.valid & new_op.kind = Insert & new_op.source = Refill then
    state[new_op.pair][new_op.index] := Refilling;
  endif;
end;

-- The op that enters N1 is, in this order: a held insert, an issue, a pop
-- granted with the way that its search named, or else a refill or a
-- notification offered by the rules below.
rule "clock"
  held_go() | !issue_go()
==>
var request: Op;
begin
  clear_op(request);
  clock(request);
end;

-- The pop search samples the bin registers some cycles before the grant.
-- The model takes the sample in the cycle before, and leaves the way that it
-- may have changed since to the checks in N1 and N2.
ruleset p: Pair; w: Way do
  rule "clock, pop granted"
    !held_go() & !issue_go() & pop_state = PopIdle
    & bin[w].valid & bin[w].list[p].count > 0
    & (!bin[w].list[p].walking | POP_DURING_WALK = 1)
  ==>
  var request: Op;
  begin
    clear_op(request);
    request.valid := true;
    request.kind := Pop;
    request.pair := p;
    request.way := w;
    clock(request);
  end;
endruleset;

-- A notification comes for a slot that is waiting, or for a free slot whose
-- quad the suspend side has just written.
ruleset p: Pair; i: Index; s: Shader do
  rule "clock, notification offered"
    sources_open() & (state[p][i] = Waiting | (state[p][i] = Free & i = lowest_free(p)))
  ==>
  var request: Op;
  begin
    clear_op(request);
    request.valid := true;
    request.kind := Insert;
    request.source := Notify;
    request.pair := p;
    request.index := i;
    request.shader := s;
    state[p][i] := Waiting;
    clock(request);
  end;
endruleset;

ruleset s: Shader do
  rule "clock, refill offered"
    sources_open() & exists q: Pair do free_count(q) > 0 endexists
  ==>
  var request: Op;
  begin
    clear_op(request);
    request.valid := true;
    request.kind := Insert;
    request.source := Refill;
    request.shader := s;
    clock(request);
  end;
endruleset;

-- Any bin with rays may age out at any time.
ruleset v: Way do
  rule "clock, issue"
    !held_go() & ((issue_go() & want(v)) | (credits > 0 & !issue_busy() & may_age(v) & !want(v)))
  ==>
  var request: Op;
  begin
    clear_op(request);
    request.valid := true;
    request.kind := Issue;
    request.way := v;
    clock(request);
  end;
endruleset;

-- ENVIRONMENT
rule "resume side takes the wave header"
  WALK_AT_RESUME = 1 & !resume_stopped & waves > 0 & !queue[0].announced
==>
begin
  queue[0].announced := true;
end;

rule "resume side reads the oldest wave"
  !resume_stopped & waves > 0
  & (WALK_AT_RESUME = 0 | queue[0].announced)
  & forall p: Pair do queue[0].walk[p].left = 0 endforall
==>
begin
  for p: Pair do
    for k: 0..FULL-1 do
      if k < queue[0].walk[p].taken then
        state[p][queue[0].walk[p].slots[k]] := Free;
      endif;
    endfor;
  endfor;
  for q: QueuePos do
    if q + 1 < waves then
      queue[q] := queue[(q + 1) % CREDITS];
    endif;
  endfor;
  waves := waves - 1;
  undefine queue[waves];
  credits := credits + 1;
end;

rule "resume side stops for good"
  STOP = 1 & !resume_stopped
==>
begin
  resume_stopped := true;
end;

-- LIST CHECKS
-- Where a list's rays start: its head, or past the rays that a walker still
-- has to take, or behind the ray that a pop took.
function chain_in(w: Way; p: Pair; i: Index): 0..2;
var b: Bin;
    s: Index;
    n: 0..2;
    found: boolean;
begin
  b := current(w);
  n := 0;
  if b.list[p].count = 0 then
    return 0;
  endif;
  if b.list[p].walking then
    found := false;
    for q: QueuePos do
      if q < waves then
        if queue[q].way = w & queue[q].walk[p].left > 0 & queue[q].walk[p].head_back & !found then
          found := true;
          s := queue[q].walk[p].next;
          for k: 1..FULL do
            if k <= queue[q].walk[p].left then
              s := header[p][s].link;
            endif;
          endfor;
        endif;
      endif;
    endfor;
    if !found & pop_state = PopRead then
      if pop_way = w & pop_pair = p & pop_more then
        found := true;
        s := header[p][pop_slot].link;
      endif;
    endif;
    if !found then
      error "walking list without a walker";
    endif;
  else
    s := b.list[p].head;
  endif;
  for k: 1..INDEXES do
    if k <= b.list[p].count then
      if s = i then
        n := n + 1;
      endif;
      if k < b.list[p].count then
        s := header[p][s].link;
      elsif s != b.list[p].tail then
        error "list count does not match its links";
      endif;
    endif;
  endfor;
  return n;
end;

function places(p: Pair; i: Index): 0..8;
var n: 0..8;
    s: Index;
begin
  n := 0;
  for w: Way do
    n := n + chain_in(w, p, i);
  endfor;
  for q: QueuePos do
    if q < waves then
      for k: 0..FULL-1 do
        if k < queue[q].walk[p].taken - queue[q].walk[p].left then
          if queue[q].walk[p].slots[k] = i then
            n := n + 1;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  if in_walk(p, i) then
    n := n + 1;
  endif;
  for h: HeldPos do
    if h < held_count then
      if held[h].pair = p & held[h].index = i then
        n := n + 1;
      endif;
    endif;
  endfor;
  if n1.valid & n1.kind = Insert then
    if n1.source = Held & n1.pair = p & n1.index = i then
      n := n + 1;
    endif;
  endif;
  if n2.valid & n2.kind = Insert then
    if n2.source = Held & n2.pair = p & n2.index = i then
      n := n + 1;
    endif;
  endif;
  return n;
end;

invariant "every ready or issued ray is in exactly one list or wave"
  forall p: Pair do forall i: Index do
    (state[p][i] = Ready | state[p][i] = Issued) = (places(p, i) = 1)
    & (places(p, i) <= 1)
  endforall endforall;

function list_ok(w: Way): boolean;
var b: Bin;
begin
  b := current(w);
  for p: Pair do
    if b.valid & b.list[p].count > 0 & !b.list[p].walking then
      if state[p][b.list[p].head] != Ready | header[p][b.list[p].head].shader != b.tag
         | state[p][b.list[p].tail] != Ready | header[p][b.list[p].tail].shader != b.tag then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

invariant "list rays are ready and carry the bin's shader"
  forall w: Way do list_ok(w) endforall;

function tags_unique(): boolean;
var a: Bin;
    b: Bin;
begin
  a := current(0);
  b := current(1);
  return !(a.valid & b.valid & a.tag = b.tag);
end;

invariant "tags unique"
  tags_unique();

invariant "credits balance"
  credits + waves + (n1.valid & n1.kind = Issue ? 1 : 0) + (n2.valid & n2.kind = Issue ? 1 : 0) = CREDITS;

function total_rule(w: Way): boolean;
var b: Bin;
begin
  b := current(w);
  return !(b.valid & total_of(b) >= TOTAL) | ripe_of(b);
end;

invariant "a bin with TOTAL rays issues"
  forall w: Way do total_rule(w) endforall;

-- PROGRESS
-- With STOP at 1 the second property holds trivially, so it is checked at
-- the runs where the resume side keeps going.
ruleset p: Pair; i: Index do
  liveness "every ready ray can be issued or popped"
    state[p][i] != Ready;
endruleset;

liveness "every issued ray can leave the pool"
  resume_stopped
  | forall p: Pair do forall i: Index do state[p][i] != Issued endforall endforall;

-- COVERAGE
function victim_left(): boolean;
var b: Bin;
begin
  if !evicting then
    return false;
  endif;
  b := current(victim);
  return b.valid;
end;

-- Runs with no more shaders than ways have no eviction.
cover "eviction drains a way over several waves"
  SHADERS <= WAYS | (waves > 0 & victim_left());
cover "two waves queued"
  waves = CREDITS;
cover "two inserts held"
  SHADERS <= WAYS | held_count = HELD;
cover "pop right behind an insert in its pair"
  n1.valid & n1.kind = Pop & n2.valid & n2.kind = Insert & n1.pair = n2.pair;
cover "pop behind a write to its way"
  n2.valid & n2.kind = Pop & n2_read.forward[n2.way];
cover "issue behind a write to its way"
  n2.valid & n2.kind = Issue & n2_read.forward[n2.way];
cover "insert behind a write to its set"
  n2.valid & n2.kind = Insert & exists w: Way do n2_read.forward[w] endexists;
cover "duplicate notification right behind the first"
  n1.valid & n2.valid & n1.kind = Insert & n2.kind = Insert
  & n1.source = Notify & n2.source = Notify & n1.pair = n2.pair & n1.index = n2.index;
cover "pop returns the head of a list"
  pop_state = PopRead & pop_more;
cover "wave from a bin with one pair list empty"
  waves > 0 & exists p: Pair do queue[0].walk[p].taken = 0 endexists;
