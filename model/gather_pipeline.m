const
  PAIRS: 2;
  INDEXES: 2;                     -- slots per pair
  WAYS: 2;                        -- one set
  SHADERS: 3;                     -- one more than the ways, so the set conflicts
  FULL: 1;                        -- rays per pair in a full wave (8 in the design)
  TOTAL: 2;                       -- bin count that issues (32 in the design)
  CREDITS: 2;                     -- wave queue entries

  -- Rule variants. 0 is the specified rule, 1 an earlier rule that the model rejects.
  FORWARD_NOTIFY_ONLY: 0;         -- N2 forwards to N1 only between two notifications
  NO_SAME_SLOT_STALL: 0;          -- N1 does not stall on the slot that N2 writes
  RETAG_AFTER_ONE_WAVE: 0;        -- eviction retags after its first wave
  POP_DURING_WALK: 0;             -- pops use the list head while the walker runs
  WALK_AT_RESUME: 0;              -- the walker starts when the resume side takes the wave
  NO_TOTAL_TRIGGER: 0;            -- a bin issues only when full, aged or evicted
  WAVE_CHECK_AT_N2: 0;            -- an issue op checks for a running walk in N2, not N1

type
  Pair: 0..PAIRS-1;
  Index: 0..INDEXES-1;
  Way: 0..WAYS-1;
  Shader: 0..SHADERS-1;
  Count: 0..INDEXES;
  Take: 0..FULL;
  QueuePos: 0..CREDITS-1;
  SlotState: enum {Free, Waiting, Ready, Issued, Refilling};
  Kind: enum {Notify, Refill, Pop, Issue, Evict};
  Choice: enum {EnterNone, EnterNotify, EnterParked, EnterRefill, EnterPop, EnterIssue};

  Header: record
    shader: Shader;
    link: Index;                  -- undefined at a list's tail
  end;

  List: record
    count: Count;
    head: Index;
    tail: Index;
    walking: boolean;             -- head comes back from the walker
  end;

  Bin: record
    valid: boolean;
    tag: Shader;
    list: array [Pair] of List;
  end;

  Op: record
    valid: boolean;
    kind: Kind;
    pair: Pair;
    index: Index;                 -- inserts and pops
    shader: Shader;               -- inserts
    way: Way;
    credit: boolean;
    aged: boolean;                -- issue op for a bin that aged out
  end;

  -- N1 results carried into N2
  Snapshot: record
    state: SlotState;             -- slot state table, read without forwarding
    alloc: boolean;               -- insert into a way it allocates
    count: array [Pair] of Count;
    head: array [Pair] of Index;
    tail: Index;
    link: Index;                  -- link of the popped head
    busy: boolean;                -- a list of the way was walking in N1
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

var
  state: array [Pair] of array [Index] of SlotState;
  header: array [Pair] of array [Index] of Header;
  bin: array [Way] of Bin;
  older: Way;                     -- way allocated first
  evicting: boolean;
  victim: Way;

  parked: Op;                     -- insert that missed in the full set
  n1: Op;
  n2: Op;
  n2_snap: Snapshot;

  credits: 0..CREDITS;
  waves: 0..CREDITS;
  queue: array [QueuePos] of Wave;
  resume_stopped: boolean;        -- the resume side takes nothing more

-- HELPERS

function total(w: Way): 0..PAIRS*INDEXES;
var n: 0..PAIRS*INDEXES;
begin
  n := 0;
  for p: Pair do
    n := n + bin[w].list[p].count;
  endfor;
  return n;
end;

function full(w: Way): boolean;
begin
  for p: Pair do
    if bin[w].list[p].count < FULL then
      return false;
    endif;
  endfor;
  return true;
end;

function walking(w: Way): boolean;
begin
  for p: Pair do
    if bin[w].list[p].walking then
      return true;
    endif;
  endfor;
  return false;
end;

function trigger(w: Way): boolean;
begin
  return bin[w].valid & total(w) > 0
    & (full(w) | (NO_TOTAL_TRIGGER = 0 & total(w) >= TOTAL) | (evicting & victim = w));
end;

function way_free(w: Way): boolean;
begin
  return !bin[w].valid | (total(w) = 0 & !walking(w) & !(evicting & victim = w));
end;

function hit(s: Shader): boolean;
begin
  return exists w: Way do bin[w].valid & bin[w].tag = s endexists;
end;

function hit_way(s: Shader): Way;
begin
  for w: Way do
    if bin[w].valid & bin[w].tag = s then
      return w;
    endif;
  endfor;
  error "no way holds the shader";
end;

function free_way(): Way;
begin
  for w: Way do
    if !bin[w].valid then
      return w;
    endif;
  endfor;
  for w: Way do
    if way_free(w) then
      return w;
    endif;
  endfor;
  error "no free way";
end;

function any_free_way(): boolean;
begin
  return exists w: Way do way_free(w) endexists;
end;

function walker_busy(p: Pair): boolean;
begin
  for q: QueuePos do
    if q < waves then
      if queue[q].walk[p].left > 0 then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function can_pop(w: Way; p: Pair): boolean;
begin
  return bin[w].valid & bin[w].list[p].count > 0
    & (POP_DURING_WALK = 1 | !bin[w].list[p].walking);
end;

-- Spill pop of pair p takes the list of the oldest eligible way.
function pop_way(p: Pair): Way;
begin
  if can_pop(older, p) then
    return older;
  endif;
  return 1 - older;
end;

function can_issue(w: Way): boolean;
begin
  return trigger(w) & !walking(w);
end;

function issue_way(): Way;
begin
  if evicting then
    if can_issue(victim) | total(victim) = 0 then
      return victim;
    endif;
  endif;
  if can_issue(older) then
    return older;
  endif;
  return 1 - older;
end;

function ready_in_pair(p: Pair): boolean;
begin
  return exists i: Index do state[p][i] = Ready endexists;
end;

function same_slot(a: Op; b: Op): boolean;
begin
  if !a.valid | !b.valid then
    return false;
  endif;
  if isundefined(a.index) | isundefined(b.index) then
    return false;
  endif;
  return a.pair = b.pair & a.index = b.index;
end;

procedure clear_op(var o: Op);
begin
  undefine o;
  o.valid := false;
end;

procedure give_back(var o: Op);
begin
  if o.credit then
    credits := credits + 1;
  endif;
  o.credit := false;
end;

procedure clear_list(var l: List);
begin
  undefine l;
  l.count := 0;
  l.walking := false;
end;

procedure retag(w: Way);
begin
  undefine bin[w];
  bin[w].valid := false;
  for p: Pair do
    clear_list(bin[w].list[p]);
  endfor;
end;

-- WAVE ISSUE
-- Takes the oldest min(count, FULL) rays of each list. A list that keeps rays
-- is marked walking until the walker returns its new head.
procedure issue_wave(w: Way; snap: Snapshot);
var k: Take;
    rest: Count;
begin
  assert waves < CREDITS "wave queue overflow";
  undefine queue[waves];
  queue[waves].way := w;
  queue[waves].announced := false;
  for p: Pair do
    if snap.count[p] < FULL then
      k := snap.count[p];
    else
      k := FULL;
    endif;
    rest := snap.count[p] - k;
    queue[waves].walk[p].taken := k;
    queue[waves].walk[p].left := k;
    queue[waves].walk[p].head_back := rest > 0;
    if k > 0 then
      queue[waves].walk[p].next := snap.head[p];
    endif;
    bin[w].list[p].count := rest;
    if rest = 0 then
      undefine bin[w].list[p].head;
      undefine bin[w].list[p].tail;
    elsif k > 0 then
      bin[w].list[p].walking := true;
    endif;
  endfor;
  waves := waves + 1;
  if evicting & victim = w & (total(w) = 0 | RETAG_AFTER_ONE_WAVE = 1) then
    retag(w);
    evicting := false;
    undefine victim;
  endif;
end;

-- N2
procedure insert(o: Op; snap: Snapshot);
var w: Way;
    p: Pair;
begin
  w := o.way;
  p := o.pair;
  if snap.alloc then
    retag(w);
    bin[w].valid := true;
    bin[w].tag := o.shader;
    older := 1 - w;
  endif;
  if snap.count[p] = 0 then
    bin[w].list[p].head := o.index;
  else
    header[p][snap.tail].link := o.index;
  endif;
  bin[w].list[p].tail := o.index;
  bin[w].list[p].count := snap.count[p] + 1;
  header[p][o.index].shader := o.shader;
  undefine header[p][o.index].link;
  state[p][o.index] := Ready;
end;

procedure stage_n2();
var o: Op;
    snap: Snapshot;
    w: Way;
    p: Pair;
    more: boolean;
begin
  o := n2;
  snap := n2_snap;
  if !o.valid then
    return;
  endif;
  w := o.way;
  if o.kind != Issue & o.kind != Evict then
    p := o.pair;
  endif;
  switch o.kind
  case Notify, Refill:
    if o.kind = Notify & snap.state != Waiting then
      give_back(o);                            -- dropped
    else
      if o.kind = Refill & snap.state != Refilling then
        error "refill insert into a slot that is not refilling";
      endif;
      insert(o, snap);
      if can_issue(w) then
        for q: Pair do
          snap.count[q] := bin[w].list[q].count;
          if bin[w].list[q].count > 0 then
            snap.head[q] := bin[w].list[q].head;
          endif;
        endfor;
        issue_wave(w, snap);
      else
        give_back(o);
      endif;
    endif;
  case Pop:
    if state[p][o.index] != Ready then
      error "spill pop takes a ray that is not ready";
    endif;
    state[p][o.index] := Free;
    undefine header[p][o.index];
    bin[w].list[p].count := snap.count[p] - 1;
    if snap.count[p] = 1 then
      undefine bin[w].list[p].head;
      undefine bin[w].list[p].tail;
    else
      bin[w].list[p].head := snap.link;
    endif;
  case Issue, Evict:
    if o.kind = Evict | (evicting & victim = w) then
      more := false;
      for q: Pair do
        if snap.count[q] > 0 then
          more := true;
        endif;
      endfor;
      if !more then
        retag(w);
        evicting := false;
        undefine victim;
        give_back(o);
      elsif (WAVE_CHECK_AT_N2 = 0 & snap.busy) | (WAVE_CHECK_AT_N2 = 1 & walking(w)) then
        give_back(o);
      else
        issue_wave(w, snap);
      endif;
    elsif (trigger(w) | (o.aged & total(w) > 0))
          & !((WAVE_CHECK_AT_N2 = 0 & snap.busy) | (WAVE_CHECK_AT_N2 = 1 & walking(w))) then
      issue_wave(w, snap);
    else
      give_back(o);
    endif;
  endswitch;
end;

-- N1 reads the bin, the old tail or head header and the slot state.
procedure read_n1(o: Op; state_read: SlotState; var snap: Snapshot);
var w: Way;
    p: Pair;
begin
  undefine snap;
  if o.kind = Notify | o.kind = Refill then
    snap.state := state_read;
  endif;
  snap.alloc := false;
  w := o.way;
  if o.kind = Notify | o.kind = Refill then
    p := o.pair;
    if !hit(o.shader) then
      snap.alloc := true;
      snap.count[p] := 0;
    else
      snap.count[p] := bin[w].list[p].count;
      if bin[w].list[p].count > 0 then
        snap.tail := bin[w].list[p].tail;
      endif;
    endif;
  elsif o.kind = Pop then
    p := o.pair;
    snap.count[p] := bin[w].list[p].count;
    if bin[w].list[p].count > 1 then
      snap.link := header[p][bin[w].list[p].head].link;
    endif;
  else
    snap.busy := walking(w);
    for q: Pair do
      snap.count[q] := bin[w].list[q].count;
      if bin[w].list[q].count > 0
         & (!bin[w].list[q].walking | POP_DURING_WALK = 1 | WAVE_CHECK_AT_N2 = 1) then
        snap.head[q] := bin[w].list[q].head;
      endif;
    endfor;
  endif;
end;

-- WALKERS
-- One header read per pair and cycle, for the oldest wave with rays left.
procedure step_walkers();
var s: Index;
    k: Take;
    done: boolean;
begin
  for p: Pair do
    done := false;
    for q: QueuePos do
      if !done & q < waves then
        if queue[q].walk[p].left > 0 then
          done := true;
          if WALK_AT_RESUME = 0 | queue[q].announced then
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
          endif;
        endif;
      endif;
    endfor;
  endfor;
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
    retag(w);
  endfor;
  older := 0;
  evicting := false;
  undefine victim;
  clear_op(parked);
  clear_op(n1);
  clear_op(n2);
  undefine n2_snap;
  credits := CREDITS;
  waves := 0;
  undefine queue;
  resume_stopped := false;
end;

-- The allocator gives the lowest free index of a pair, and a refill takes a
-- slot in the pair with the most free slots.
function lowest_free(p: Pair): Index;
begin
  for i: Index do
    if state[p][i] = Free then
      return i;
    endif;
  endfor;
  error "pair has no free slot";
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

function refill_slot_free(): boolean;
begin
  return free_count(0) + free_count(1) > 0;
end;

-- N1 picks the way, and for a pop the list head, from the forwarded bin state.
procedure select_n1(var o: Op);
var w: Way;
begin
  if o.kind = Notify | o.kind = Refill then
    if hit(o.shader) then
      o.way := hit_way(o.shader);
    elsif any_free_way() then
      o.way := free_way();
    endif;
  elsif o.kind = Pop then
    w := pop_way(o.pair);
    if can_pop(w, o.pair) & (POP_DURING_WALK = 1 | !walker_busy(o.pair)) then
      o.way := w;
      o.index := bin[w].list[o.pair].head;
    endif;
  endif;
end;

-- CLOCK
-- The op that enters N1 comes from the ruleset: a notification for slot
-- (p, i) with shader s, a refill of shader s, a spill pop of pair p, or an
-- issue op (age-out when s = 1). Unused parameters are held at 0.
ruleset choice: Choice; p: Pair; i: Index; s: Shader do
  rule "clock"
    (choice = EnterNone & p = 0 & i = 0 & s = 0)
    | (choice = EnterNotify & credits > 0 & !parked.valid
       & (state[p][i] = Waiting | (state[p][i] = Ready & header[p][i].shader = s)))
    | (choice = EnterParked & p = 0 & i = 0 & s = 0 & credits > 0 & parked.valid & !evicting)
    | (choice = EnterRefill & p = 0 & i = 0 & credits > 0 & !parked.valid & refill_slot_free())
    | (choice = EnterPop & i = 0 & s = 0 & ready_in_pair(p))
    | (choice = EnterIssue & p = 0 & i = 0 & s <= 1 & credits > 0
       & (evicting | (exists w: Way do trigger(w) endexists)
          | (s = 1 & exists w: Way do bin[w].valid & total(w) > 0 endexists)))
  ==>
  var state_read: SlotState;
      stall: boolean;
      forward: boolean;
      early: Snapshot;
      ahead: Op;
      q: Pair;
      w: Way;
  begin
    -- slot state table and, without forwarding, everything else read before N2 writes
    ahead := n2;
    forward := FORWARD_NOTIFY_ONLY = 0 | (n1.valid & n2.valid & n1.kind = Notify & n2.kind = Notify);
    if n1.valid then
      if n1.kind = Notify | n1.kind = Refill then
        state_read := state[n1.pair][n1.index];
      else
        state_read := Free;
      endif;
      if !forward then
        select_n1(n1);
        read_n1(n1, state_read, early);
      endif;
    endif;

    -- walkers read waves issued in earlier cycles, then N2
    step_walkers();
    stage_n2();
    clear_op(n2);
    undefine n2_snap;

    -- N1 to N2
    if n1.valid then
      if forward then
        select_n1(n1);
      endif;
      stall := NO_SAME_SLOT_STALL = 0 & same_slot(n1, ahead);
      if stall then
        if n1.kind != Issue then
          undefine n1.way;
        endif;
        if n1.kind = Pop then
          undefine n1.index;
        endif;
      elsif n1.kind = Pop & isundefined(n1.way) then
        clear_op(n1);                          -- nothing left to pop
      elsif (n1.kind = Notify | n1.kind = Refill) & isundefined(n1.way) then
        -- miss in a full set: park the insert and drain the oldest way in its place
        if !evicting then
          evicting := true;
          victim := older;
        endif;
        parked := n1;
        parked.credit := false;
        n1.kind := Evict;
        n1.way := victim;
        undefine n1.pair;
        undefine n1.index;
        undefine n1.shader;
        read_n1(n1, state_read, n2_snap);
        n2 := n1;
        clear_op(n1);
      else
        if forward then
          read_n1(n1, state_read, n2_snap);
        else
          n2_snap := early;
        endif;
        n2 := n1;
        clear_op(n1);
      endif;
    endif;

    -- new op into N1
    if !n1.valid then
      switch choice
      case EnterNotify:
        n1.valid := true;
        n1.kind := Notify;
        n1.pair := p;
        n1.index := i;
        n1.shader := s;
      case EnterParked:
        n1 := parked;
        clear_op(parked);
      case EnterRefill:
        n1.valid := true;
        n1.kind := Refill;
        if free_count(1) > free_count(0) then
          n1.pair := 1;
        else
          n1.pair := 0;
        endif;
        n1.index := lowest_free(n1.pair);
        n1.shader := s;
        state[n1.pair][n1.index] := Refilling;
      case EnterPop:
        n1.valid := true;
        n1.kind := Pop;
        n1.pair := p;
      case EnterIssue:
        w := issue_way();
        if trigger(w) | (evicting & victim = w) | (s = 1 & bin[w].valid & total(w) > 0) then
          n1.valid := true;
          n1.kind := Issue;
          n1.way := w;
          n1.aged := s = 1;
        endif;
      endswitch;
      n1.credit := false;
      if n1.valid & n1.kind != Pop then
        credits := credits - 1;
        n1.credit := true;
      endif;
      if !n1.valid then
        clear_op(n1);
      endif;
    endif;

  end;
endruleset;

-- ENVIRONMENT
ruleset p: Pair do
  rule "suspend fills a slot"
    free_count(p) > 0
  ==>
  begin
    state[p][lowest_free(p)] := Waiting;
  end;
endruleset;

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
  !resume_stopped
==>
begin
  resume_stopped := true;
end;

-- LIST CHECKS
-- Where a list's rays start: its head, or past the rays the walker still has to take.
function chain_in(w: Way; p: Pair; i: Index): 0..2;
var s: Index;
    n: 0..2;
    found: boolean;
begin
  n := 0;
  if bin[w].list[p].count = 0 then
    return 0;
  endif;
  if bin[w].list[p].walking then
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
    if !found then
      error "walking list without a walker";
    endif;
  else
    s := bin[w].list[p].head;
  endif;
  for k: 1..INDEXES do
    if k <= bin[w].list[p].count then
      if s = i then
        n := n + 1;
      endif;
      if k < bin[w].list[p].count then
        s := header[p][s].link;
      elsif s != bin[w].list[p].tail then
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
    if bin[w].valid then
      n := n + chain_in(w, p, i);
    endif;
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
      if queue[q].walk[p].left > 0 then
        s := queue[q].walk[p].next;
        for k: 1..FULL do
          if k <= queue[q].walk[p].left then
            if s = i then
              n := n + 1;
            endif;
            if k < queue[q].walk[p].left then
              s := header[p][s].link;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "every ready or issued ray is in exactly one list or wave"
  forall p: Pair do forall i: Index do
    (state[p][i] = Ready | state[p][i] = Issued) = (places(p, i) = 1)
    & (places(p, i) <= 1)
  endforall endforall;

invariant "list rays are ready and carry the bin's shader"
  forall w: Way do forall p: Pair do
    bin[w].valid & bin[w].list[p].count > 0 & !bin[w].list[p].walking
    -> state[p][bin[w].list[p].head] = Ready
       & header[p][bin[w].list[p].head].shader = bin[w].tag
       & state[p][bin[w].list[p].tail] = Ready
       & header[p][bin[w].list[p].tail].shader = bin[w].tag
  endforall endforall;

invariant "tags unique"
  !(bin[0].valid & bin[1].valid & bin[0].tag = bin[1].tag);

invariant "credits balance"
  credits + waves + (n1.valid & n1.credit ? 1 : 0) + (n2.valid & n2.credit ? 1 : 0) = CREDITS;

invariant "a bin with TOTAL rays issues"
  forall w: Way do bin[w].valid & total(w) >= TOTAL -> trigger(w) endforall;

-- PROGRESS
liveness "every ready ray can be issued or popped, with or without the resume side"
  forall p: Pair do forall i: Index do state[p][i] != Ready endforall endforall;

liveness "every issued ray can leave the pool"
  resume_stopped
  | forall p: Pair do forall i: Index do state[p][i] != Issued endforall endforall;

-- COVERAGE
cover "eviction drains a way over several waves"
  evicting & waves > 0 & total(victim) > 0;
cover "two waves queued"
  waves = CREDITS;
-- needs a second credit, since the insert holds one while the wave holds the other
cover "insert while the walker runs on the same list"
  CREDITS = 1
  | n2.valid & (n2.kind = Notify | n2.kind = Refill)
  & bin[n2.way].valid & bin[n2.way].list[n2.pair].walking;
cover "pop right behind an insert in its pair"
  n1.valid & n1.kind = Pop & n2.valid & (n2.kind = Notify | n2.kind = Refill)
  & n1.pair = n2.pair;
cover "same-slot stall"
  same_slot(n1, n2);
cover "wave from a bin with one pair list empty"
  waves > 0 & exists p: Pair do queue[0].walk[p].taken = 0 endexists;
