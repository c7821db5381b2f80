-- Merger arbiter pipeline and slice source queues, one rule per core cycle

const
  SLICES : 2;
  SOURCES : 2;
  SLOTS : 3;
  TIME_RANGE : 8;
  HALF_RANGE : 4;
  OVERDUE_AGE : 2;
  PLAYOUT_DELAY : 0;
  DELIVERIES : 2;
  WAIT_LIMIT : 6;
  ARBITER_DISABLE : 1;

  -- registers from the slice's queue heads to its offer register
  TOURNAMENT_STAGES : 3;

  -- rule switches, the first values are the rules of the specification
  STANDIN_FROM_BOUND : 1;
  EXCLUDE_OUTSTANDING : 1;
  GRANT_LIMIT : 2;
  SECOND_OVERDUE_NEEDS_HEAD : 1;
  COUNT_EVERY_GRANT : 1;
  TOP_AGE_DROP : 1;
  JOIN_FORWARD : 1;
  ONE_PLAY_PER_TWO_CYCLES : 1;
  BAD_GRANT_FATAL : 1;

type
  slice_t : 0..SLICES-1;
  source_t : 0..SOURCES-1;
  slot_t : 0..SLOTS-1;
  time_t : 0..TIME_RANGE-1;
  count_t : 0..3;
  pick_t : 0..1;
  stage_t : 0..TOURNAMENT_STAGES-1;
  unseen_t : 0..TOURNAMENT_STAGES+1;

  key_t : record
    ts : time_t;
    source : source_t;
    overdue : boolean;
  end;

  slot_state_t : enum { FREE, WRITING, QUEUED, READING };

  cell_t : record
    state : slot_state_t;
    ts : time_t;
    source : source_t;
    mark : boolean;
    unseen : unseen_t;
  end;

  queue_t : record
    head_valid : boolean;
    head : slot_t;
    second_valid : boolean;
    second : slot_t;
    tail : slot_t;
  end;

  offer_t : record
    valid : boolean;
    key : key_t;
    slot : slot_t;
  end;

  bound_t : record
    valid : boolean;
    key : key_t;
  end;

  view_t : record
    offer : array [pick_t] of offer_t;
    bound : bound_t;
    count : count_t;
  end;

  grant_t : record
    valid : boolean;
    slice : slice_t;
    slot : slot_t;
    play : boolean;
    key : key_t;
  end;

  held_key_t : record
    valid : boolean;
    ts : time_t;
    source : source_t;
  end;

  candidate_kind_t : enum { NONE, GRANTABLE, STANDIN };

  candidate_t : record
    kind : candidate_kind_t;
    key : key_t;
    slot : slot_t;
  end;

  event_kind_t : enum { QUIET, DELIVER, JOIN, TICK, MARK, STALL, DISABLED };

  event_t : record
    kind : event_kind_t;
    slice : slice_t;
    source : source_t;
    ts : time_t;
    slot : slot_t;
  end;

var
  deliveries_left : 0..DELIVERIES;
  slice_behind : boolean;

  -- slices
  cell : array [slice_t] of array [slot_t] of cell_t;
  queue : array [slice_t] of array [source_t] of queue_t;
  next_slot : array [slice_t] of array [slot_t] of slot_t;
  received : array [slice_t] of count_t;
  grant_in : array [slice_t] of grant_t;
  tournament_stage : array [slice_t] of array [stage_t] of view_t;
  return_word : array [slice_t] of array [0..2] of boolean;

  -- top
  offer_in : array [slice_t] of view_t;
  sent : array [slice_t] of count_t;
  recent : array [slice_t] of array [pick_t] of grant_t;
  grant_out : grant_t;
  last_played : held_key_t;

  -- ghost
  order_last : held_key_t;
  waiting : 0..WAIT_LIMIT;

-- key order

-- Fabric time is held at zero and every stored timestamp steps back at a tick.
-- This folds the time-shifted copies of a state into one, and every compare
-- between an old key and a new one still crosses the wrap.
function age(ts : time_t) : time_t;
begin
  return (TIME_RANGE - ts) % TIME_RANGE;
end;

function slice_age(ts : time_t) : 0..TIME_RANGE;
begin
  if slice_behind then
    return (TIME_RANGE + TIME_RANGE - 1 - ts) % TIME_RANGE;
  end;
  return age(ts);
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

-- slice tournament

function leaf(i : slice_t; s : source_t; position : pick_t) : offer_t;
var result : offer_t;
    k : slot_t;
begin
  undefine result;
  result.valid := false;
  if position = 0 & queue[i][s].head_valid then
    k := queue[i][s].head;
    result.valid := true;
    result.key.overdue := cell[i][k].mark;
  elsif position = 1 & queue[i][s].second_valid then
    k := queue[i][s].second;
    result.valid := true;
    result.key.overdue := cell[i][k].mark;
    if SECOND_OVERDUE_NEEDS_HEAD = 1 then
      result.key.overdue := cell[i][k].mark & cell[i][queue[i][s].head].mark;
    end;
  end;
  if result.valid then
    result.key.ts := cell[i][k].ts;
    result.key.source := s;
    result.slot := k;
  end;
  return result;
end;

function leaf_less(a : offer_t; b : offer_t) : boolean;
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
    first : offer_t;
    second : offer_t;
    third : offer_t;
    candidate : offer_t;
    s : source_t;
begin
  undefine result;
  undefine first;
  undefine second;
  undefine third;
  first.valid := false;
  second.valid := false;
  third.valid := false;

  -- top three leaves
  for q : source_t do
    for position : pick_t do
      candidate := leaf(i, q, position);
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

  result.offer[0] := first;
  result.offer[1] := second;

  -- bound
  result.bound.valid := false;
  if second.valid then
    if first.key.source = second.key.source then
      s := first.key.source;
      if third.valid | queue[i][s].second != queue[i][s].tail then
        result.bound.valid := true;
        result.bound.key := second.key;
      end;
    elsif third.valid then
      result.bound.valid := true;
      result.bound.key := third.key;
    end;
  end;

  result.count := received[i];
  return result;
end;

-- top offer table

function outstanding(i : slice_t) : 0..3;
begin
  return (sent[i] + 4 - offer_in[i].count) % 4;
end;

function is_outstanding(i : slice_t; k : slot_t) : boolean;
begin
  for p : pick_t do
    if p < outstanding(i) then
      if recent[i][p].slot = k then
        return true;
      end;
    end;
  end;
  return false;
end;

function slice_candidate(i : slice_t) : candidate_t;
var result : candidate_t;
    best : offer_t;
    blind : boolean;
begin
  undefine result;
  undefine best;
  best.valid := false;
  for p : pick_t do
    if offer_in[i].offer[p].valid & (EXCLUDE_OUTSTANDING = 0 | !is_outstanding(i, offer_in[i].offer[p].slot)) then
      if !best.valid | key_less(offer_in[i].offer[p].key, best.key) then
        best := offer_in[i].offer[p];
      end;
    end;
  end;

  result.kind := NONE;
  if STANDIN_FROM_BOUND = 1 then
    blind := false;
    if offer_in[i].bound.valid then
      if !best.valid | key_less(offer_in[i].bound.key, best.key) then
        blind := true;
        result.key := offer_in[i].bound.key;
      end;
    end;
    if best.valid & !blind & outstanding(i) >= GRANT_LIMIT then
      blind := true;
      result.key := best.key;
    end;
    if blind then
      result.kind := STANDIN;
    elsif best.valid then
      result.kind := GRANTABLE;
      result.key := best.key;
      result.slot := best.slot;
    end;
  else
    if best.valid & outstanding(i) < GRANT_LIMIT then
      result.kind := GRANTABLE;
      result.key := best.key;
      result.slot := best.slot;
    elsif outstanding(i) > 0 & STANDIN_FROM_BOUND = 0 then
      result.kind := STANDIN;
      result.key := recent[i][0].key;
    end;
  end;
  return result;
end;

-- merge arbiter

function arbitrate(stalled : boolean) : grant_t;
var result : grant_t;
    candidate : candidate_t;
    lowest : candidate_t;
    lowest_grantable : candidate_t;
    grantable_slice : slice_t;
    droppable : boolean;
begin
  undefine result;
  undefine lowest;
  undefine lowest_grantable;
  result.valid := false;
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

  if droppable then
    result.valid := true;
    result.play := false;
  elsif lowest.kind = GRANTABLE
      & age(lowest_grantable.key.ts) >= PLAYOUT_DELAY
      & (ONE_PLAY_PER_TWO_CYCLES = 0 | !(grant_out.valid & grant_out.play))
      & !stalled then
    result.valid := true;
    result.play := true;
  end;
  if result.valid then
    result.slice := grantable_slice;
    result.slot := lowest_grantable.slot;
    result.key := lowest_grantable.key;
  else
    undefine result;
    result.valid := false;
  end;
  return result;
end;

-- checks at a play

function in_flight(i : slice_t; k : slot_t) : boolean;
begin
  if grant_out.valid & grant_out.slice = i & grant_out.slot = k then
    return true;
  end;
  return grant_in[i].valid & grant_in[i].slot = k;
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
      if cell[j][k].state = QUEUED & cell[j][k].unseen = 0 & !in_flight(j, k)
          & !cell[j][k].mark & age(cell[j][k].ts) < OVERDUE_AGE then
        assert !plain_less(cell[j][k].ts, cell[j][k].source, key.ts, key.source) "announced key passed over";
      end;
    end;
  end;
end;

-- slot bookkeeping

procedure free_slot(i : slice_t; k : slot_t);
begin
  assert cell[i][k].state = QUEUED | cell[i][k].state = READING "slot freed twice";
  undefine cell[i][k];
  cell[i][k].state := FREE;
  undefine next_slot[i][k];
end;

procedure tidy_recent(i : slice_t);
begin
  for p : pick_t do
    if p >= outstanding(i) then
      undefine recent[i][p];
    end;
  end;
end;

function empty_view() : view_t;
var result : view_t;
begin
  undefine result;
  result.offer[0].valid := false;
  result.offer[1].valid := false;
  result.bound.valid := false;
  result.count := 0;
  return result;
end;

procedure step_view_back(var view : view_t);
begin
  for p : pick_t do
    if view.offer[p].valid then
      step_back(view.offer[p].key.ts);
    end;
  end;
  if view.bound.valid then
    step_back(view.bound.key.ts);
  end;
end;

function view_young(view : view_t) : boolean;
begin
  for p : pick_t do
    if view.offer[p].valid then
      if age(view.offer[p].key.ts) >= HALF_RANGE - 1 then
        return false;
      end;
    end;
  end;
  if view.bound.valid then
    if age(view.bound.key.ts) >= HALF_RANGE - 1 then
      return false;
    end;
  end;
  return true;
end;

function keys_young() : boolean;
begin
  for i : slice_t do
    for k : slot_t do
      if cell[i][k].state != FREE then
        if age(cell[i][k].ts) >= HALF_RANGE - 1 then
          return false;
        end;
      end;
    end;
    for stage : stage_t do
      if !view_young(tournament_stage[i][stage]) then
        return false;
      end;
    end;
    if !view_young(offer_in[i]) then
      return false;
    end;
  end;
  return true;
end;

-- one core cycle

procedure clock(event : event_t);
var decision : grant_t;
    snapshot : array [slice_t] of view_t;
    grant : grant_t;
    queue_now : queue_t;
    queue_next : queue_t;
    popping : boolean;
    joining : boolean;
    joiner : slot_t;
    k : slot_t;
    s : source_t;
begin
  -- arbiter reads the offer registers
  decision := arbitrate(event.kind = STALL);
  if event.kind = DISABLED then
    undefine decision;
    decision.valid := false;
  end;
  if decision.valid then
    assert outstanding(decision.slice) < 2 "third grant outstanding";
    if decision.play then
      check_play(decision.key);
    end;
  end;
  for i : slice_t do
    snapshot[i] := tournament(i);
  end;

  -- Count cycles without a grant while a queued cell waits and the output
  -- has room. A bounded count rules out deadlock and livelock alike.
  if decision.valid | !(exists i : slice_t do exists j : slot_t do cell[i][j].state = QUEUED end end) then
    waiting := 0;
  elsif event.kind != STALL & event.kind != DISABLED & WAIT_LIMIT > 0 then
    assert waiting < WAIT_LIMIT "cells wait without a grant";
    waiting := waiting + 1;
  end;

  for i : slice_t do
    -- offer path
    offer_in[i] := tournament_stage[i][TOURNAMENT_STAGES-1];
    for stage : stage_t do
      if TOURNAMENT_STAGES-1-stage > 0 then
        tournament_stage[i][TOURNAMENT_STAGES-1-stage] := tournament_stage[i][TOURNAMENT_STAGES-2-stage];
      end;
    end;
    tournament_stage[i][0] := snapshot[i];

    -- return words and finished reads
    return_word[i][2] := return_word[i][1];
    return_word[i][1] := return_word[i][0];
    return_word[i][0] := false;
    for j : slot_t do
      if cell[i][j].state = READING then
        free_slot(i, j);
      end;
      if cell[i][j].state = QUEUED & cell[i][j].unseen > 0 then
        cell[i][j].unseen := cell[i][j].unseen - 1;
      end;
    end;

    -- grant from the input register
    grant := grant_in[i];
    popping := false;
    if grant.valid then
      k := grant.slot;
      assert cell[i][k].state = QUEUED | cell[i][k].state = READING "granted slot holds another cell";
      assert cell[i][k].ts = grant.key.ts & cell[i][k].source = grant.key.source "granted slot holds another cell";
      if cell[i][k].state = QUEUED then
        s := cell[i][k].source;
        popping := queue[i][s].head_valid & queue[i][s].head = k;
      end;
      assert popping | BAD_GRANT_FATAL = 0 "grant names no head";
      if popping | COUNT_EVERY_GRANT = 1 then
        received[i] := (received[i] + 1) % 4;
      end;
    end;

    -- join of a written cell
    joining := event.kind = JOIN & event.slice = i;
    if joining then
      for j : slot_t do
        if cell[i][j].state = WRITING then
          joiner := j;
        end;
      end;
    end;

    -- source queue update
    for q : source_t do
      queue_now := queue[i][q];
      queue_next := queue_now;
      if popping & q = s then
        if queue_now.second_valid then
          queue_next.head := queue_now.second;
          if queue_now.second != queue_now.tail then
            queue_next.second := next_slot[i][queue_now.second];
          elsif joining & cell[i][joiner].source = q & JOIN_FORWARD = 1 then
            queue_next.second := joiner;
          else
            queue_next.second_valid := false;
            undefine queue_next.second;
          end;
        elsif joining & cell[i][joiner].source = q & JOIN_FORWARD = 1 then
          queue_next.head := joiner;
        else
          queue_next.head_valid := false;
          undefine queue_next.head;
          undefine queue_next.tail;
        end;
      end;
      if joining & cell[i][joiner].source = q then
        if !queue_now.head_valid then
          queue_next.head_valid := true;
          queue_next.head := joiner;
        elsif !queue_now.second_valid & !(popping & q = s) then
          queue_next.second_valid := true;
          queue_next.second := joiner;
        end;
        if queue_now.head_valid & !(popping & q = s & !queue_now.second_valid) then
          next_slot[i][queue_now.tail] := joiner;
        end;
        queue_next.tail := joiner;
      end;
      queue[i][q] := queue_next;
    end;

    -- popped cell leaves
    if popping then
      if grant.play then
        cell[i][k].state := READING;
        return_word[i][0] := true;
      else
        free_slot(i, k);
      end;
    end;
    if joining then
      cell[i][joiner].state := QUEUED;
      cell[i][joiner].unseen := TOURNAMENT_STAGES + 1;
    end;

    -- grant wires
    undefine grant_in[i];
    grant_in[i].valid := false;
    if grant_out.valid & grant_out.slice = i then
      grant_in[i] := grant_out;
    end;
  end;

  -- top grant register and offer table
  if decision.valid then
    if decision.play then
      last_played.valid := true;
      last_played.ts := decision.key.ts;
      last_played.source := decision.key.source;
    end;
    recent[decision.slice][1] := recent[decision.slice][0];
    recent[decision.slice][0] := decision;
    sent[decision.slice] := (sent[decision.slice] + 1) % 4;
  end;
  grant_out := decision;
  for i : slice_t do
    tidy_recent(i);
  end;

  -- link and sweep
  if event.kind = DELIVER then
    k := event.slot;
    assert cell[event.slice][k].state = FREE "slot allocated twice";
    cell[event.slice][k].state := WRITING;
    cell[event.slice][k].ts := event.ts;
    cell[event.slice][k].source := event.source;
    cell[event.slice][k].mark := false;
    cell[event.slice][k].unseen := 0;
    deliveries_left := deliveries_left - 1;
  end;
  if event.kind = MARK then
    cell[event.slice][event.slot].mark := true;
  end;

  -- fabric time
  slice_behind := event.kind = TICK;
  if event.kind = TICK then
    for i : slice_t do
      for j : slot_t do
        if cell[i][j].state != FREE then
          step_back(cell[i][j].ts);
        end;
      end;
      for stage : stage_t do
        step_view_back(tournament_stage[i][stage]);
      end;
      step_view_back(offer_in[i]);
      if grant_in[i].valid then
        step_back(grant_in[i].key.ts);
      end;
      for p : pick_t do
        if p < outstanding(i) then
          step_back(recent[i][p].key.ts);
        end;
      end;
    end;
    if grant_out.valid then
      step_back(grant_out.key.ts);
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
end;

startstate "reset"
begin
  undefine cell;
  undefine queue;
  undefine next_slot;
  undefine grant_in;
  undefine recent;
  undefine grant_out;
  undefine last_played;
  undefine order_last;
  deliveries_left := DELIVERIES;
  slice_behind := false;
  grant_out.valid := false;
  last_played.valid := false;
  order_last.valid := false;
  waiting := 0;
  for i : slice_t do
    for k : slot_t do
      cell[i][k].state := FREE;
    end;
    for s : source_t do
      queue[i][s].head_valid := false;
      queue[i][s].second_valid := false;
    end;
    received[i] := 0;
    grant_in[i].valid := false;
    for stage : stage_t do
      tournament_stage[i][stage] := empty_view();
    end;
    offer_in[i] := empty_view();
    for w : 0..2 do
      return_word[i][w] := false;
    end;
    sent[i] := 0;
  end;
end;

-- cycles

function writing(i : slice_t) : boolean;
begin
  return exists k : slot_t do cell[i][k].state = WRITING end;
end;

function follows_tail(i : slice_t; s : source_t; ts : time_t) : boolean;
begin
  for k : slot_t do
    if cell[i][k].state != FREE & cell[i][k].state != READING & cell[i][k].source = s then
      if !time_precedes(cell[i][k].ts, ts) then
        return false;
      end;
    end;
  end;
  return true;
end;

function event_of(kind : event_kind_t) : event_t;
var result : event_t;
begin
  undefine result;
  result.kind := kind;
  return result;
end;

rule "quiet cycle"
  true
==>
begin
  clock(event_of(QUIET));
end;

rule "output stalls"
  true
==>
begin
  clock(event_of(STALL));
end;

rule "arbiter disabled"
  ARBITER_DISABLE = 1
==>
begin
  clock(event_of(DISABLED));
end;

rule "fabric time ticks"
  !slice_behind & keys_young()
==>
begin
  clock(event_of(TICK));
end;

ruleset i : slice_t; s : source_t; ts : time_t do
  rule "link starts a cell"
    deliveries_left > 0
    & slice_age(ts) < OVERDUE_AGE
    & !writing(i)
    & (exists k : slot_t do cell[i][k].state = FREE end)
    & follows_tail(i, s, ts)
  ==>
  var event : event_t;
  begin
    event := event_of(DELIVER);
    event.slice := i;
    event.source := s;
    event.ts := ts;
    for j : slot_t do
      if cell[i][SLOTS-1-j].state = FREE then
        event.slot := SLOTS-1-j;
      end;
    end;
    clock(event);
  end;
end;

ruleset i : slice_t do
  rule "last word written"
    writing(i)
  ==>
  var event : event_t;
  begin
    event := event_of(JOIN);
    event.slice := i;
    clock(event);
  end;
end;

ruleset i : slice_t; k : slot_t do
  rule "sweep marks overdue"
    cell[i][k].state != FREE & !cell[i][k].mark
    & slice_age(cell[i][k].ts) >= OVERDUE_AGE & slice_age(cell[i][k].ts) < HALF_RANGE
  ==>
  var event : event_t;
  begin
    event := event_of(MARK);
    event.slice := i;
    event.slot := k;
    clock(event);
  end;
end;

-- slot ownership

function slots_owned_once(i : slice_t) : boolean;
var used : array [slot_t] of boolean;
    k : slot_t;
    position : 0..SLOTS;
    done : boolean;
begin
  for j : slot_t do
    used[j] := false;
  end;
  for s : source_t do
    if queue[i][s].head_valid then
      k := queue[i][s].head;
      position := 0;
      done := false;
      while !done do
        if cell[i][k].state != QUEUED | cell[i][k].source != s | used[k] then
          return false;
        end;
        used[k] := true;
        if position = 1 & (!queue[i][s].second_valid | k != queue[i][s].second) then
          return false;
        end;
        if k = queue[i][s].tail then
          done := true;
        elsif position = SLOTS-1 | isundefined(next_slot[i][k]) then
          return false;
        else
          k := next_slot[i][k];
          position := position + 1;
        end;
      end;
      if position = 0 & queue[i][s].second_valid then
        return false;
      end;
    elsif queue[i][s].second_valid then
      return false;
    end;
  end;
  for j : slot_t do
    if cell[i][j].state = QUEUED & !used[j] then
      return false;
    end;
  end;
  return true;
end;

function return_words() : 0..2*SLICES;
var total : 0..2*SLICES;
begin
  total := 0;
  for i : slice_t do
    for w : 1..2 do
      if return_word[i][w] then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

invariant "every slot free, being written, queued once or being read"
  forall i : slice_t do slots_owned_once(i) end;

invariant "one return word at a time"
  return_words() <= 1;
