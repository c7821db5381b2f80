-- Offer and grant messages between the merger top and two link slices

const
  SLICES : 2;
  SOURCES : 2;

  -- slots of slice 0 and of every other slice
  SLOTS : 3;
  OTHER_SLOTS : 3;

  TIME_RANGE : 8;
  HALF_RANGE : 4;
  OVERDUE_AGE : 2;
  PLAYOUT_DELAY : 0;
  DELIVERIES : 4;
  SWEEP : 1;

  -- rule switches, the first values are the design's rules
  GRANT_LIMIT : 3;
  BOUND_HAS_THIRD : 1;
  STANDIN_RULE : 1;
  EXCLUDE_OUTSTANDING : 1;
  SECOND_OVERDUE_NEEDS_HEAD : 1;
  COUNT_EVERY_GRANT : 1;
  TOP_AGE_DROP : 1;
  BAD_GRANT_FATAL : 1;

  -- Rumur's liveness proof of draining, needed only where ignored grants can
  -- loop, since every other run ends in a state that nothing changes
  DRAIN_PROOF : 0;

type
  slice_t : 0..SLICES-1;
  source_t : 0..SOURCES-1;
  slot_t : 0..SLOTS-1;
  depth_t : 0..SLOTS;
  time_t : 0..TIME_RANGE-1;
  count_t : 0..3;
  pick_t : 0..1;
  grant_index_t : 0..2;
  position_t : 0..2;

  key_t : record
    ts : time_t;
    source : source_t;
    overdue : boolean;
  end;

  slot_state_t : enum { FREE, WRITING, QUEUED };

  cell_t : record
    state : slot_state_t;
    ts : time_t;
    source : source_t;
    mark : boolean;
  end;

  queue_t : record
    depth : depth_t;
    entry : array [slot_t] of slot_t;
  end;

  offer_t : record
    valid : boolean;
    key : key_t;
    slot : slot_t;
  end;

  bound_t : record
    valid : boolean;
    exact : boolean;
    key : key_t;
    slot : slot_t;
  end;

  view_t : record
    offer : array [pick_t] of offer_t;
    bound : bound_t;
  end;

  grant_t : record
    slot : slot_t;
    key : key_t;
  end;

  held_key_t : record
    valid : boolean;
    ts : time_t;
    source : source_t;
  end;

  leaf_t : record
    valid : boolean;
    key : key_t;
    slot : slot_t;
  end;

  candidate_kind_t : enum { NONE, GRANTABLE, STANDIN };

  candidate_t : record
    kind : candidate_kind_t;
    key : key_t;
    slot : slot_t;
  end;

  decision_kind_t : enum { IDLE, PLAY, DROP };

  decision_t : record
    kind : decision_kind_t;
    slice : slice_t;
    key : key_t;
    slot : slot_t;
  end;

var
  deliveries_left : 0..DELIVERIES;

  -- slices
  cell : array [slice_t] of array [slot_t] of cell_t;
  queue : array [slice_t] of array [source_t] of queue_t;
  inbox : array [slice_t] of array [grant_index_t] of grant_t;
  inbox_depth : array [slice_t] of 0..3;

  -- Grants sent less offer_count, modulo 4. The top and the slice each count
  -- modulo 4 and only their difference is ever read, so one counter holds
  -- both and the four rotations of a state are one state.
  unanswered : array [slice_t] of count_t;

  -- top
  recent : array [slice_t] of array [grant_index_t] of grant_t;
  last_played : held_key_t;

  -- ghost
  order_last : held_key_t;
  finished : boolean;

-- key order

-- Fabric time is held at zero and every stored timestamp steps back at a tick.
-- This folds the time-shifted copies of a state into one, and every compare
-- between an old key and a new one still crosses the wrap.
function age(ts : time_t) : time_t;
begin
  return (TIME_RANGE - ts) % TIME_RANGE;
end;

procedure step_back(var ts : time_t);
begin
  ts := (ts + TIME_RANGE - 1) % TIME_RANGE;
end;

function time_precedes(a : time_t; b : time_t) : boolean;
var difference : time_t;
begin
  difference := (b + TIME_RANGE - a) % TIME_RANGE;
  return difference >= 1 & difference < HALF_RANGE;
end;

function plain_less(a_ts : time_t; a_source : source_t; b_ts : time_t; b_source : source_t) : boolean;
begin
  if a_ts = b_ts then
    return a_source < b_source;
  end;
  return time_precedes(a_ts, b_ts);
end;

function key_less(a : key_t; b : key_t) : boolean;
begin
  if a.overdue != b.overdue then
    return a.overdue;
  end;
  return plain_less(a.ts, a.source, b.ts, b.source);
end;

function key_equal(a : key_t; b : key_t) : boolean;
begin
  return a.ts = b.ts & a.source = b.source;
end;

-- slice tournament

function slots_of(i : slice_t) : depth_t;
begin
  if i = 0 then
    return SLOTS;
  end;
  return OTHER_SLOTS;
end;

function cell_key(i : slice_t; k : slot_t; overdue : boolean) : key_t;
var key : key_t;
begin
  key.ts := cell[i][k].ts;
  key.source := cell[i][k].source;
  key.overdue := overdue;
  return key;
end;

-- A cell counts as overdue only while every cell ahead of it in its queue is
-- marked too, so a mark never lets it pass an older cell of its source.
function leaf(i : slice_t; s : source_t; position : position_t) : leaf_t;
var result : leaf_t;
    k : slot_t;
    overdue : boolean;
begin
  undefine result;
  result.valid := false;
  if queue[i][s].depth > position then
    k := queue[i][s].entry[position];
    overdue := cell[i][k].mark;
    if SECOND_OVERDUE_NEEDS_HEAD = 1 then
      for ahead : position_t do
        if ahead < position then
          overdue := overdue & cell[i][queue[i][s].entry[ahead]].mark;
        end;
      end;
    end;
    result.valid := true;
    result.key := cell_key(i, k, overdue);
    result.slot := k;
  end;
  return result;
end;

function leaf_less(a : leaf_t; b : leaf_t) : boolean;
begin
  if !a.valid then
    return false;
  end;
  if !b.valid then
    return true;
  end;
  return key_less(a.key, b.key);
end;

function tournament(i : slice_t) : view_t;
var result : view_t;
    first : leaf_t;
    second : leaf_t;
    third : leaf_t;
    candidate : leaf_t;
begin
  undefine result;
  undefine first;
  undefine second;
  undefine third;
  first.valid := false;
  second.valid := false;
  third.valid := false;

  -- three lowest of every head and second
  for s : source_t do
    for position : pick_t do
      candidate := leaf(i, s, position);
      if leaf_less(candidate, first) then
        third := second;
        second := first;
        first := candidate;
      elsif leaf_less(candidate, second) then
        third := second;
        second := candidate;
      elsif leaf_less(candidate, third) then
        third := candidate;
      end;
    end;
  end;

  -- offers
  result.offer[0] := first;
  result.offer[1] := second;

  -- The bound is the third lowest key, exact in every case. When both offers
  -- are one source's head and second, that source's third cell may be it.
  result.bound.valid := false;
  result.bound.exact := false;
  result.bound.slot := 0;
  if second.valid then
    if first.key.source = second.key.source & BOUND_HAS_THIRD = 1 then
      candidate := leaf(i, first.key.source, 2);
      if leaf_less(candidate, third) then
        third := candidate;
      end;
    end;
    if third.valid then
      result.bound.valid := true;
      result.bound.exact := true;
      result.bound.key := third.key;
      result.bound.slot := third.slot;
    end;
  end;
  return result;
end;

-- top offer table

function is_outstanding(i : slice_t; k : slot_t) : boolean;
begin
  for p : grant_index_t do
    if p < unanswered[i] then
      if recent[i][p].slot = k then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The top reads the slice's current offers. The delay of the offer path is
-- taken up by the grant queue, whose delay is arbitrary.
function slice_candidate(i : slice_t) : candidate_t;
var result : candidate_t;
    view : view_t;
    best : leaf_t;
    bound_taken : boolean;
begin
  view := tournament(i);
  undefine result;
  undefine best;
  best.valid := false;
  for p : pick_t do
    if view.offer[p].valid & (EXCLUDE_OUTSTANDING = 0 | !is_outstanding(i, view.offer[p].slot)) then
      if !best.valid | key_less(view.offer[p].key, best.key) then
        best := view.offer[p];
      end;
    end;
  end;
  result.kind := NONE;

  -- plan's rule, offers only with the last granted key standing in
  if STANDIN_RULE = 0 then
    if best.valid & unanswered[i] < GRANT_LIMIT then
      result.kind := GRANTABLE;
      result.key := best.key;
      result.slot := best.slot;
    elsif unanswered[i] > 0 then
      result.kind := STANDIN;
      result.key := recent[i][0].key;
    end;
    return result;
  end;

  -- lowest ungranted offer
  bound_taken := EXCLUDE_OUTSTANDING = 1 & is_outstanding(i, view.bound.slot);
  if best.valid then
    result.kind := STANDIN;
    result.key := best.key;
    if unanswered[i] < GRANT_LIMIT then
      result.kind := GRANTABLE;
      result.slot := best.slot;
    end;

  -- then the bound, granted or not
  elsif view.bound.valid & !(STANDIN_RULE = 3 & bound_taken) then
    result.kind := STANDIN;
    result.key := view.bound.key;
    if view.bound.exact & !bound_taken & unanswered[i] < GRANT_LIMIT then
      result.kind := GRANTABLE;
      result.slot := view.bound.slot;
    end;

  -- The first text of the change let the last granted key stand in when
  -- nothing is visible. It is kept to show what it costs.
  elsif STANDIN_RULE = 3 & unanswered[i] > 0 then
    result.kind := STANDIN;
    result.key := recent[i][0].key;
  end;

  if STANDIN_RULE = 2 & result.kind = STANDIN then
    undefine result;
    result.kind := NONE;
  end;
  return result;
end;

-- merge arbiter

function arbitrate() : decision_t;
var result : decision_t;
    candidate : candidate_t;
    lowest : candidate_t;
    lowest_grantable : candidate_t;
    grantable_slice : slice_t;
    droppable : boolean;
begin
  undefine result;
  undefine lowest;
  undefine lowest_grantable;
  result.kind := IDLE;
  lowest.kind := NONE;
  lowest_grantable.kind := NONE;
  grantable_slice := 0;

  for i : slice_t do
    candidate := slice_candidate(i);
    if candidate.kind != NONE then
      if lowest.kind = NONE | key_less(candidate.key, lowest.key) then
        lowest := candidate;
      end;
    end;
    if candidate.kind = GRANTABLE then
      if lowest_grantable.kind = NONE | key_less(candidate.key, lowest_grantable.key) then
        lowest_grantable := candidate;
        grantable_slice := i;
      end;
    end;
  end;

  if lowest_grantable.kind = NONE then
    return result;
  end;

  droppable := lowest_grantable.key.overdue;
  if TOP_AGE_DROP = 1 & age(lowest_grantable.key.ts) >= OVERDUE_AGE then
    droppable := true;
  end;
  if last_played.valid then
    if !plain_less(last_played.ts, last_played.source, lowest_grantable.key.ts, lowest_grantable.key.source) then
      droppable := true;
    end;
  end;

  result.slice := grantable_slice;
  result.key := lowest_grantable.key;
  result.slot := lowest_grantable.slot;
  if droppable then
    result.kind := DROP;
  elsif lowest.kind = GRANTABLE & age(lowest_grantable.key.ts) >= PLAYOUT_DELAY then
    result.kind := PLAY;
  else
    undefine result;
    result.kind := IDLE;
  end;
  return result;
end;

-- checks at a play

function in_flight(i : slice_t; k : slot_t) : boolean;
begin
  for p : grant_index_t do
    if p < inbox_depth[i] then
      if inbox[i][p].slot = k then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure check_play(key : key_t);
begin
  if order_last.valid then
    assert plain_less(order_last.ts, order_last.source, key.ts, key.source) "played keys out of order";
  end;
  order_last.valid := true;
  order_last.ts := key.ts;
  order_last.source := key.source;

  for j : slice_t do
    for k : slot_t do
      if cell[j][k].state = QUEUED & !in_flight(j, k) & !cell[j][k].mark & age(cell[j][k].ts) < OVERDUE_AGE then
        assert !plain_less(cell[j][k].ts, cell[j][k].source, key.ts, key.source) "announced key passed over";
      end;
    end;
  end;
end;

procedure tidy_recent(i : slice_t);
begin
  for p : grant_index_t do
    if p >= unanswered[i] then
      undefine recent[i][p];
    end;
  end;
end;

procedure clear_cell(i : slice_t; k : slot_t);
begin
  assert cell[i][k].state = QUEUED "slot freed twice";
  undefine cell[i][k];
  cell[i][k].state := FREE;
end;

startstate "reset"
begin
  undefine cell;
  undefine queue;
  undefine inbox;
  undefine recent;
  undefine last_played;
  undefine order_last;
  deliveries_left := DELIVERIES;
  last_played.valid := false;
  order_last.valid := false;
  finished := false;
  for i : slice_t do
    for k : slot_t do
      cell[i][k].state := FREE;
    end;
    for s : source_t do
      queue[i][s].depth := 0;
    end;
    inbox_depth[i] := 0;
    unanswered[i] := 0;
  end;
end;

-- link delivers a cell

function follows_tail(i : slice_t; s : source_t; ts : time_t) : boolean;
begin
  for k : slot_t do
    if cell[i][k].state != FREE & cell[i][k].source = s then
      if !time_precedes(cell[i][k].ts, ts) then
        return false;
      end;
    end;
  end;
  return true;
end;

function cells_held(i : slice_t) : depth_t;
var total : depth_t;
begin
  total := 0;
  for k : slot_t do
    if cell[i][k].state != FREE then
      total := total + 1;
    end;
  end;
  return total;
end;

ruleset i : slice_t; s : source_t; ts : time_t do
  rule "link delivers"
    deliveries_left > 0
    & age(ts) < OVERDUE_AGE
    & follows_tail(i, s, ts)
    & (forall k : slot_t do cell[i][k].state != WRITING end)
    & cells_held(i) < slots_of(i)
  ==>
  var chosen : slot_t;
  begin
    chosen := 0;
    for k : slot_t do
      if cell[i][SLOTS-1-k].state = FREE then
        chosen := SLOTS-1-k;
      end;
    end;
    cell[i][chosen].state := WRITING;
    cell[i][chosen].ts := ts;
    cell[i][chosen].source := s;
    cell[i][chosen].mark := false;
    deliveries_left := deliveries_left - 1;
  end;
end;

-- last word written, cell joins its queue

ruleset i : slice_t; k : slot_t do
  rule "cell joins queue"
    cell[i][k].state = WRITING
  ==>
  var s : source_t;
      depth : depth_t;
      tail : slot_t;
  begin
    s := cell[i][k].source;
    depth := queue[i][s].depth;
    if depth > 0 then
      tail := queue[i][s].entry[depth-1];
      assert plain_less(cell[i][tail].ts, s, cell[i][k].ts, s) "queue out of key order";
    end;
    queue[i][s].entry[depth] := k;
    queue[i][s].depth := depth + 1;
    cell[i][k].state := QUEUED;
  end;
end;

-- overdue sweep

ruleset i : slice_t; k : slot_t do
  rule "sweep marks overdue"
    SWEEP = 1 & cell[i][k].state != FREE & !cell[i][k].mark & age(cell[i][k].ts) >= OVERDUE_AGE
  ==>
  begin
    cell[i][k].mark := true;
  end;
end;

-- top grants

-- The guard is left open so that the arbiter runs once per state. An idle
-- decision leaves the state unchanged.
rule "top grants"
  true
==>
var decision : decision_t;
    i : slice_t;
begin
  decision := arbitrate();
  if decision.kind = IDLE then
    return;
  end;
  i := decision.slice;
  assert inbox_depth[i] < 3 "fourth grant outstanding";

  if decision.kind = PLAY then
    check_play(decision.key);
    last_played.valid := true;
    last_played.ts := decision.key.ts;
    last_played.source := decision.key.source;
  end;

  recent[i][2] := recent[i][1];
  recent[i][1] := recent[i][0];
  recent[i][0].slot := decision.slot;
  recent[i][0].key := decision.key;
  unanswered[i] := (unanswered[i] + 1) % 4;

  inbox[i][inbox_depth[i]] := recent[i][0];
  inbox_depth[i] := inbox_depth[i] + 1;
end;

-- slice applies a grant

ruleset i : slice_t do
  rule "slice applies grant"
    inbox_depth[i] > 0
  ==>
  var grant : grant_t;
      k : slot_t;
      s : source_t;
      is_head : boolean;
  begin
    grant := inbox[i][0];
    inbox[i][0] := inbox[i][1];
    inbox[i][1] := inbox[i][2];
    undefine inbox[i][2];
    inbox_depth[i] := inbox_depth[i] - 1;

    k := grant.slot;
    assert cell[i][k].state = QUEUED "granted slot holds another cell";
    assert key_equal(cell_key(i, k, false), grant.key) "granted slot holds another cell";
    s := cell[i][k].source;
    is_head := queue[i][s].entry[0] = k;

    if is_head then
      for position : slot_t do
        if position + 1 < queue[i][s].depth then
          queue[i][s].entry[position] := queue[i][s].entry[position + 1];
        end;
      end;
      queue[i][s].depth := queue[i][s].depth - 1;
      undefine queue[i][s].entry[queue[i][s].depth];
      clear_cell(i, k);
      unanswered[i] := (unanswered[i] + 3) % 4;
    else
      assert BAD_GRANT_FATAL = 0 "grant names no head";
      if COUNT_EVERY_GRANT = 1 then
        unanswered[i] := (unanswered[i] + 3) % 4;
      end;
    end;
    tidy_recent(i);
  end;
end;

-- fabric time advances

rule "fabric time ticks"
  forall i : slice_t do forall k : slot_t do
    cell[i][k].state = FREE | age(cell[i][k].ts) < HALF_RANGE - 1
  end end
==>
begin
  for i : slice_t do
    for k : slot_t do
      if cell[i][k].state != FREE then
        step_back(cell[i][k].ts);
      end;
    end;
    for p : grant_index_t do
      if p < inbox_depth[i] then
        step_back(inbox[i][p].key.ts);
      end;
      if p < unanswered[i] then
        step_back(recent[i][p].key.ts);
      end;
    end;
  end;

  if last_played.valid then
    step_back(last_played.ts);
    if age(last_played.ts) >= OVERDUE_AGE then
      undefine last_played;
      last_played.valid := false;
    end;
  end;

  if order_last.valid then
    step_back(order_last.ts);
    if age(order_last.ts) >= HALF_RANGE then
      undefine order_last;
      order_last.valid := false;
    end;
  end;
end;

-- slot ownership

function slots_owned_once(i : slice_t) : boolean;
var uses : array [slot_t] of 0..SLOTS;
    k : slot_t;
begin
  for j : slot_t do
    uses[j] := 0;
  end;
  for s : source_t do
    for position : slot_t do
      if position < queue[i][s].depth then
        k := queue[i][s].entry[position];
        if cell[i][k].state != QUEUED | cell[i][k].source != s then
          return false;
        end;
        if uses[k] = 1 then
          return false;
        end;
        uses[k] := 1;
      end;
    end;
  end;
  for j : slot_t do
    if cell[i][j].state = QUEUED & uses[j] = 0 then
      return false;
    end;
  end;
  return true;
end;

invariant "every slot free, being written or queued once"
  forall i : slice_t do slots_owned_once(i) end;

-- progress

function drained() : boolean;
begin
  return forall i : slice_t do
    inbox_depth[i] = 0 & forall k : slot_t do cell[i][k].state = FREE end
  end;
end;

-- The checker reports a deadlock where no rule changes the state. This rule
-- exempts the states where every cell has come and gone.
rule "every cell gone"
  deliveries_left = 0 & drained()
==>
begin
  finished := !finished;
end;

liveness "slices drain"
  DRAIN_PROOF = 0 | drained();
