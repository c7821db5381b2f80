-- Merger arbiter pipeline and slice source queues, one rule per core cycle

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
  DELIVERIES : 2;
  WAIT_LIMIT : 8;
  ARBITER_DISABLE : 1;
  OUTPUT_STALL : 1;
  SWEEP : 1;

  -- registers from the slice's queue registers to its offer register
  TOURNAMENT_STAGES : 3;

  -- rule switches, the first values are the design's rules
  GRANT_LIMIT : 3;
  BOUND_HAS_THIRD : 1;
  STANDIN_RULE : 1;
  EXCLUDE_OUTSTANDING : 1;
  SECOND_OVERDUE_NEEDS_HEAD : 1;
  COUNT_EVERY_GRANT : 1;
  TOP_AGE_DROP : 1;
  JOIN_FORWARD : 1;
  EXTRA_RETURN_STAGE : 0;
  TRACK_IN_FLIGHT : 1;
  BAD_GRANT_FATAL : 1;

type
  slice_t : 0..SLICES-1;
  source_t : 0..SOURCES-1;
  slot_t : 0..SLOTS-1;
  depth_t : 0..SLOTS;
  time_t : 0..TIME_RANGE-1;
  count_t : 0..3;
  pick_t : 0..1;
  grant_index_t : 0..2;
  stage_t : 0..TOURNAMENT_STAGES-1;
  unseen_t : 0..TOURNAMENT_STAGES+2;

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
    exact : boolean;
    key : key_t;
    slot : slot_t;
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

  checked_t : record
    valid : boolean;
    good : boolean;
    slot : slot_t;
    play : boolean;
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

  -- compare stage register of one slice, with the flags of its key
  compare_t : record
    valid : boolean;
    grantable : boolean;
    key : key_t;
    slot : slot_t;
    same_slot : boolean;
    at_last : boolean;
    below_last : boolean;
    due : boolean;
    aged : boolean;
  end;

  select_t : record
    grant : grant_t;
    duplicate : boolean;
    twin_valid : boolean;
    twin : slice_t;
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
  grant_in : array [slice_t] of grant_t;
  checked : array [slice_t] of checked_t;
  tournament_stage : array [slice_t] of array [stage_t] of view_t;
  return_word : array [slice_t] of array [0..2] of boolean;

  -- top
  offer_in : array [slice_t] of view_t;
  sent : array [slice_t] of count_t;
  recent : array [slice_t] of array [grant_index_t] of grant_t;
  compare : array [slice_t] of compare_t;
  predict : array [slice_t] of boolean;
  predict_seen : array [slice_t] of boolean;
  grant_out : grant_t;
  last_played : held_key_t;

  -- ghost
  ahead : array [slice_t] of 0..3;
  order_last : held_key_t;
  waiting : 0..WAIT_LIMIT;
  finished : boolean;

-- key order

-- Fabric time is held at zero and every stored timestamp steps back at a tick.
-- This folds the time-shifted copies of a state into one, and every compare
-- between an old key and a new one still crosses the wrap.
function age(ts : time_t) : time_t;
begin
  return (TIME_RANGE - ts) % TIME_RANGE;
end;

function slice_age(ts : time_t) : time_t;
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

function key_same(a : key_t; b : key_t) : boolean;
begin
  return a.ts = b.ts & a.source = b.source & a.overdue = b.overdue;
end;

function below_held(key : key_t; held : held_key_t) : boolean;
begin
  return held.valid & plain_less(key.ts, key.source, held.ts, held.source);
end;

function at_held(key : key_t; held : held_key_t) : boolean;
begin
  return held.valid & key.ts = held.ts & key.source = held.source;
end;

-- slice tournament

function slots_of(i : slice_t) : depth_t;
begin
  if i = 0 then
    return SLOTS;
  end;
  return OTHER_SLOTS;
end;

-- A cell counts as overdue only while every cell ahead of it in its queue is
-- marked too, so a mark never lets it pass an older cell of its source.
function queued_cell(i : slice_t; s : source_t; k : slot_t; overdue_ahead : boolean) : offer_t;
var result : offer_t;
begin
  result.valid := true;
  result.key.ts := cell[i][k].ts;
  result.key.source := s;
  result.key.overdue := cell[i][k].mark;
  if SECOND_OVERDUE_NEEDS_HEAD = 1 then
    result.key.overdue := cell[i][k].mark & overdue_ahead;
  end;
  result.slot := k;
  return result;
end;

function leaf(i : slice_t; s : source_t; position : 0..2) : offer_t;
var result : offer_t;
    head : slot_t;
    second : slot_t;
begin
  undefine result;
  result.valid := false;
  if !queue[i][s].head_valid then
    return result;
  end;
  head := queue[i][s].head;
  if position = 0 then
    return queued_cell(i, s, head, true);
  end;
  if !queue[i][s].second_valid then
    return result;
  end;
  second := queue[i][s].second;
  if position = 1 then
    return queued_cell(i, s, second, cell[i][head].mark);
  end;
  if second = queue[i][s].tail then
    return result;
  end;
  return queued_cell(i, s, next_slot[i][second], cell[i][head].mark & cell[i][second].mark);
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

function tournament(i : slice_t; count : count_t) : view_t;
var result : view_t;
    first : offer_t;
    second : offer_t;
    third : offer_t;
    candidate : offer_t;
begin
  undefine result;
  undefine first;
  undefine second;
  undefine third;
  first.valid := false;
  second.valid := false;
  third.valid := false;

  -- three lowest of every head and second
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

  -- the bound is the third lowest key, exact in every case
  result.bound.valid := false;
  result.bound.exact := false;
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

  result.count := count;
  return result;
end;

-- top offer table

function outstanding(i : slice_t) : count_t;
begin
  return (sent[i] + 4 - offer_in[i].count) % 4;
end;

function taken(i : slice_t; k : slot_t; extra_valid : boolean; extra_slot : slot_t) : boolean;
begin
  if EXCLUDE_OUTSTANDING = 0 then
    return false;
  end;
  if extra_valid & extra_slot = k then
    return true;
  end;
  for p : grant_index_t do
    if p < outstanding(i) then
      if recent[i][p].slot = k then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The candidate of slice i, or with extra_valid the one it will have once the
-- grant of extra_slot with key extra_key is sent. The arbiter asks for the
-- second to step a slice whose drop it has predicted for the current cycle.
function slice_candidate(i : slice_t; extra_valid : boolean; extra_slot : slot_t; extra_key : key_t) : candidate_t;
var result : candidate_t;
    best : offer_t;
    bound : bound_t;
    bound_taken : boolean;
    granted : 0..4;
    last_key : key_t;
begin
  undefine result;
  undefine best;
  undefine last_key;
  best.valid := false;
  granted := outstanding(i);
  if granted > 0 then
    last_key := recent[i][0].key;
  end;
  if extra_valid then
    granted := granted + 1;
    last_key := extra_key;
  end;
  for p : pick_t do
    if offer_in[i].offer[p].valid & !taken(i, offer_in[i].offer[p].slot, extra_valid, extra_slot) then
      if !best.valid | key_less(offer_in[i].offer[p].key, best.key) then
        best := offer_in[i].offer[p];
      end;
    end;
  end;
  result.kind := NONE;

  -- plan's rule, offers only with the last granted key standing in
  if STANDIN_RULE = 0 then
    if best.valid & granted < GRANT_LIMIT then
      result.kind := GRANTABLE;
      result.key := best.key;
      result.slot := best.slot;
    elsif granted > 0 then
      result.kind := STANDIN;
      result.key := last_key;
    end;
    return result;
  end;

  -- lowest ungranted offer
  bound := offer_in[i].bound;
  bound_taken := false;
  if bound.valid then
    bound_taken := taken(i, bound.slot, extra_valid, extra_slot);
  end;
  if best.valid then
    result.kind := STANDIN;
    result.key := best.key;
    result.slot := best.slot;
    if granted < GRANT_LIMIT then
      result.kind := GRANTABLE;
    end;

  -- then the bound, granted or not
  elsif bound.valid & !(STANDIN_RULE = 3 & bound_taken) then
    result.kind := STANDIN;
    result.key := bound.key;
    result.slot := bound.slot;
    if bound.exact & !bound_taken & granted < GRANT_LIMIT then
      result.kind := GRANTABLE;
    end;

  -- The first text of the change let the last granted key stand in when
  -- nothing is visible. It is kept to show what it costs.
  elsif STANDIN_RULE = 3 & granted > 0 then
    result.kind := STANDIN;
    result.key := last_key;
  end;

  if STANDIN_RULE = 2 & result.kind = STANDIN then
    undefine result;
    result.kind := NONE;
  end;
  return result;
end;

-- compare stage

function compare_next(i : slice_t) : compare_t;
var result : compare_t;
    now : candidate_t;
    next : candidate_t;
    now_slot : slot_t;
    no_key : key_t;
begin
  undefine result;
  no_key.ts := 0;
  no_key.source := 0;
  no_key.overdue := false;
  now := slice_candidate(i, false, 0, no_key);
  next := now;
  if predict[i] & now.kind = GRANTABLE then
    next := slice_candidate(i, true, now.slot, now.key);
  end;

  -- Slot of the candidate before the step, 0 when there is none as in the
  -- offer register. The select uses it to confirm a predicted drop.
  now_slot := 0;
  if now.kind != NONE & !isundefined(now.slot) then
    now_slot := now.slot;
  end;
  result.same_slot := compare[i].grantable & now_slot = compare[i].slot;

  result.valid := next.kind != NONE;
  result.grantable := next.kind = GRANTABLE;
  if result.valid then
    result.key := next.key;
    if result.grantable then
      result.slot := next.slot;
    end;
    result.at_last := at_held(next.key, last_played);
    result.below_last := below_held(next.key, last_played);
    result.due := age(next.key.ts) >= PLAYOUT_DELAY;
    result.aged := TOP_AGE_DROP = 1 & age(next.key.ts) >= OVERDUE_AGE;
  end;
  return result;
end;

-- last compare-and-select

-- Candidate s sorts ahead of candidate t, ties to the lower slice
function sorts_ahead(s : slice_t; t : slice_t) : boolean;
begin
  if s < t then
    return !key_less(compare[t].key, compare[s].key);
  end;
  return key_less(compare[s].key, compare[t].key);
end;

function arbitrate(enable : boolean; room : boolean) : select_t;
var result : select_t;
    in_flight : boolean;
    in_flight_play : boolean;
    flight : slice_t;
    slot_kept : boolean;
    verified : boolean;
    fresh : boolean;
    anything_predicted : boolean;
    exclude : array [slice_t] of boolean;
    drop_type : array [slice_t] of boolean;
    duplicate : array [slice_t] of boolean;
    dropping : boolean;
    drop_slice : slice_t;
    lowest : boolean;
    playing : boolean;
    play_slice : slice_t;
begin
  undefine result;
  result.grant.valid := false;
  result.twin_valid := false;
  result.duplicate := false;

  -- the grant sent in the previous cycle is not yet in the compare registers
  in_flight := grant_out.valid & TRACK_IN_FLIGHT = 1;
  in_flight_play := in_flight & grant_out.play;
  flight := 0;
  slot_kept := false;
  if in_flight then
    flight := grant_out.slice;
    slot_kept := compare[flight].same_slot;
  end;
  anything_predicted := exists t : slice_t do predict_seen[t] end;
  verified := in_flight & !in_flight_play & slot_kept & predict_seen[flight]
    & forall t : slice_t do t = flight | !predict_seen[t] end;
  if in_flight then
    fresh := verified;
  else
    fresh := !anything_predicted;
  end;
  for s : slice_t do
    exclude[s] := (in_flight & s = flight & !verified) | (predict_seen[s] & !fresh);
  end;

  -- drop flags, against the play in flight when there is one
  for s : slice_t do
    duplicate[s] := false;
    drop_type[s] := false;
    if compare[s].valid then
      if in_flight_play then
        duplicate[s] := s != flight & key_same(compare[s].key, compare[flight].key);
        drop_type[s] := s != flight & sorts_ahead(s, flight) & !duplicate[s];
      else
        duplicate[s] := compare[s].at_last;
        drop_type[s] := compare[s].below_last;
      end;
      duplicate[s] := duplicate[s] & !compare[s].key.overdue;
      drop_type[s] := drop_type[s] | duplicate[s] | compare[s].key.overdue | compare[s].aged;
    end;
  end;

  -- drops first, the predicted slice ahead of the lowest numbered
  dropping := false;
  drop_slice := 0;
  if enable & !(in_flight_play & !slot_kept) then
    for s : slice_t do
      if compare[s].grantable & drop_type[s] & !exclude[s] then
        if !dropping | predict[s] then
          drop_slice := s;
        end;
        dropping := true;
      end;
    end;
  end;
  if dropping then
    result.grant.valid := true;
    result.grant.play := false;
    result.grant.slice := drop_slice;
    result.grant.slot := compare[drop_slice].slot;
    result.grant.key := compare[drop_slice].key;
    result.duplicate := duplicate[drop_slice];
    return result;
  end;

  -- then a play of the lowest candidate of all
  playing := false;
  play_slice := 0;
  if enable & room & fresh & !(grant_out.valid & grant_out.play) then
    for s : slice_t do
      lowest := compare[s].valid;
      for t : slice_t do
        if t != s & compare[t].valid then
          lowest := lowest & sorts_ahead(s, t);
        end;
      end;
      if lowest & compare[s].grantable & !drop_type[s] & compare[s].due then
        playing := true;
        play_slice := s;
      end;
    end;
  end;
  if playing then
    result.grant.valid := true;
    result.grant.play := true;
    result.grant.slice := play_slice;
    result.grant.slot := compare[play_slice].slot;
    result.grant.key := compare[play_slice].key;

    -- predict the drop of its twin in the next cycle
    for t : slice_t do
      if t != play_slice & compare[t].valid & key_same(compare[t].key, compare[play_slice].key)
          & compare[t].grantable & !exclude[t] & !result.twin_valid then
        result.twin_valid := true;
        result.twin := t;
      end;
    end;
  end;
  return result;
end;

-- checks at a grant

function in_flight_to(i : slice_t; k : slot_t) : boolean;
begin
  if grant_out.valid & grant_out.slice = i & grant_out.slot = k then
    return true;
  end;
  if grant_in[i].valid & grant_in[i].slot = k then
    return true;
  end;
  return checked[i].valid & checked[i].good & checked[i].slot = k;
end;

procedure check_play(key : key_t);
begin
  if order_last.valid then
    assert plain_less(order_last.ts, order_last.source, key.ts, key.source) "played keys out of order";
  end;

  for j : slice_t do
    for k : slot_t do
      if cell[j][k].state = QUEUED & cell[j][k].unseen = 0 & !in_flight_to(j, k)
          & !cell[j][k].mark & age(cell[j][k].ts) < OVERDUE_AGE then
        assert !plain_less(cell[j][k].ts, cell[j][k].source, key.ts, key.source) "announced key passed over";
      end;
    end;
  end;
end;

-- A twin of the key the top still holds as last played must count as a
-- duplicate. In the cycle in which the top forgets that key, its twin may
-- count as either.
procedure check_drop(key : key_t; duplicate : boolean);
begin
  if duplicate then
    assert !key.overdue & at_held(key, order_last) "drop counted as the wrong kind";
  else
    assert key.overdue | !at_held(key, last_played) "drop counted as the wrong kind";
  end;
end;

-- slot bookkeeping

procedure free_slot(i : slice_t; k : slot_t);
begin
  assert cell[i][k].state = QUEUED "slot freed twice";
  undefine cell[i][k];
  cell[i][k].state := FREE;
  undefine next_slot[i][k];
end;

procedure tidy_recent(i : slice_t);
begin
  for p : grant_index_t do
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
  result.bound.exact := false;
  result.count := 0;
  return result;
end;

function empty_compare() : compare_t;
var result : compare_t;
begin
  undefine result;
  result.valid := false;
  result.grantable := false;
  result.same_slot := false;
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

function young(ts : time_t) : boolean;
begin
  return age(ts) < HALF_RANGE - 1;
end;

function view_young(view : view_t) : boolean;
begin
  for p : pick_t do
    if view.offer[p].valid then
      if !young(view.offer[p].key.ts) then
        return false;
      end;
    end;
  end;
  if view.bound.valid then
    if !young(view.bound.key.ts) then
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
        if !young(cell[i][k].ts) then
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
    if compare[i].valid then
      if !young(compare[i].key.ts) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- one core cycle

procedure clock(event : event_t);
var choice : select_t;
    compare_new : array [slice_t] of compare_t;
    snapshot : array [slice_t] of view_t;
    popping : boolean;
    popped : slot_t;
    popped_source : source_t;
    joining : boolean;
    joiner : slot_t;
    counted : boolean;
    match : boolean;
    k : slot_t;
    granted_source : source_t;
    queue_now : queue_t;
    queue_next : queue_t;
begin
  -- last compare-and-select reads the compare registers
  choice := arbitrate(event.kind != DISABLED, event.kind != STALL);
  if choice.grant.valid then
    assert ahead[choice.grant.slice] < 3 "fourth grant outstanding";
    if choice.grant.play then
      check_play(choice.grant.key);
    else
      check_drop(choice.grant.key, choice.duplicate);
    end;
  end;

  -- compare stage reads the offer registers and the offer table
  for i : slice_t do
    compare_new[i] := compare_next(i);
    snapshot[i] := tournament(i, 0);
  end;

  -- Count cycles without a grant while a queued cell waits, the output has
  -- room and the arbiter is enabled. A bounded count rules out slow progress.
  if choice.grant.valid | !(exists i : slice_t do exists j : slot_t do cell[i][j].state = QUEUED end end) then
    waiting := 0;
  elsif event.kind != STALL & event.kind != DISABLED & WAIT_LIMIT > 0 then
    assert waiting < WAIT_LIMIT "cells wait without a grant";
    waiting := waiting + 1;
  end;

  for i : slice_t do
    -- offer path
    ahead[i] := ahead[i] - (tournament_stage[i][TOURNAMENT_STAGES-1].count + 4 - offer_in[i].count) % 4;
    offer_in[i] := tournament_stage[i][TOURNAMENT_STAGES-1];
    for stage : stage_t do
      if TOURNAMENT_STAGES-1-stage > 0 then
        tournament_stage[i][TOURNAMENT_STAGES-1-stage] := tournament_stage[i][TOURNAMENT_STAGES-2-stage];
      end;
    end;
    tournament_stage[i][0] := snapshot[i];

    -- return words
    return_word[i][2] := return_word[i][1];
    return_word[i][1] := return_word[i][0];
    return_word[i][0] := false;

    -- pop of the grant checked in the previous cycle
    popping := checked[i].valid & checked[i].good;
    counted := checked[i].valid & (checked[i].good | COUNT_EVERY_GRANT = 1);
    if popping then
      popped := checked[i].slot;
      popped_source := cell[i][popped].source;
    end;

    -- head check against the heads as they stand after that pop
    match := false;
    if grant_in[i].valid then
      k := grant_in[i].slot;
      assert cell[i][k].state = QUEUED "granted slot holds another cell";
      assert cell[i][k].ts = grant_in[i].key.ts & cell[i][k].source = grant_in[i].key.source "granted slot holds another cell";
      granted_source := cell[i][k].source;
      if popping & granted_source = popped_source then
        match := queue[i][granted_source].second_valid & queue[i][granted_source].second = k;
      else
        match := queue[i][granted_source].head_valid & queue[i][granted_source].head = k;
      end;
      assert match | BAD_GRANT_FATAL = 0 "grant names no head";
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

    -- source queue update, with the joining cell forwarded into a popped queue
    for q : source_t do
      queue_now := queue[i][q];
      queue_next := queue_now;
      if popping & q = popped_source then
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
        elsif !queue_now.second_valid & !(popping & q = popped_source) then
          queue_next.second_valid := true;
          queue_next.second := joiner;
        end;
        if queue_now.head_valid & !(popping & q = popped_source & !queue_now.second_valid) then
          next_slot[i][queue_now.tail] := joiner;
        end;
        queue_next.tail := joiner;
      end;
      queue[i][q] := queue_next;
    end;

    -- A popped slot is free once its reads are issued, at the end of the pop
    if popping then
      free_slot(i, popped);
      if checked[i].play then
        return_word[i][0] := true;
      end;
    end;
    if joining then
      cell[i][joiner].state := QUEUED;
      cell[i][joiner].unseen := TOURNAMENT_STAGES + 2;
    end;
    for j : slot_t do
      if cell[i][j].state = QUEUED & cell[i][j].unseen > 0 & !(joining & j = joiner) then
        cell[i][j].unseen := cell[i][j].unseen - 1;
      end;
    end;

    -- grant registers of the slice
    undefine checked[i];
    checked[i].valid := false;
    if grant_in[i].valid then
      checked[i].valid := true;
      checked[i].good := match;
      checked[i].slot := grant_in[i].slot;
      checked[i].play := grant_in[i].play;
    end;
    undefine grant_in[i];
    grant_in[i].valid := false;
    if grant_out.valid & grant_out.slice = i then
      grant_in[i] := grant_out;
    end;

    -- The slice counts modulo 4 and only differences are read, so every
    -- count is kept relative to the slice's own, which stays at 0.
    if counted then
      sent[i] := (sent[i] + 3) % 4;
      offer_in[i].count := (offer_in[i].count + 3) % 4;
      for stage : stage_t do
        tournament_stage[i][stage].count := (tournament_stage[i][stage].count + 3) % 4;
      end;
    end;
  end;

  -- top registers
  for i : slice_t do
    compare[i] := compare_new[i];
    predict_seen[i] := predict[i];
    predict[i] := choice.twin_valid & choice.twin = i;
  end;
  if choice.grant.valid then
    if choice.grant.play then
      last_played.valid := true;
      last_played.ts := choice.grant.key.ts;
      last_played.source := choice.grant.key.source;
      order_last := last_played;
    end;
    recent[choice.grant.slice][2] := recent[choice.grant.slice][1];
    recent[choice.grant.slice][1] := recent[choice.grant.slice][0];
    recent[choice.grant.slice][0] := choice.grant;
    sent[choice.grant.slice] := (sent[choice.grant.slice] + 1) % 4;
    ahead[choice.grant.slice] := ahead[choice.grant.slice] + 1;
  end;
  grant_out := choice.grant;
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
      if compare[i].valid then
        step_back(compare[i].key.ts);
      end;
      if grant_in[i].valid then
        step_back(grant_in[i].key.ts);
      end;
      for p : grant_index_t do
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
  undefine checked;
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
  finished := false;
  for i : slice_t do
    for k : slot_t do
      cell[i][k].state := FREE;
    end;
    for s : source_t do
      queue[i][s].head_valid := false;
      queue[i][s].second_valid := false;
    end;
    ahead[i] := 0;
    grant_in[i].valid := false;
    checked[i].valid := false;
    for stage : stage_t do
      tournament_stage[i][stage] := empty_view();
    end;
    offer_in[i] := empty_view();
    compare[i] := empty_compare();
    predict[i] := false;
    predict_seen[i] := false;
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
  OUTPUT_STALL = 1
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
    & cells_held(i) < slots_of(i)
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
    SWEEP = 1 & cell[i][k].state != FREE & !cell[i][k].mark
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

-- Return words at the OR. EXTRA_RETURN_STAGE gives slice 0 alone one more
-- register on its way there.
function return_words() : 0..2*SLICES;
var total : 0..2*SLICES;
    first : 0..1;
begin
  total := 0;
  for i : slice_t do
    first := 0;
    if i = 0 & EXTRA_RETURN_STAGE = 1 then
      first := 1;
    end;
    for w : 0..1 do
      if return_word[i][first + w] then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

invariant "every slot free, being written or queued once"
  forall i : slice_t do slots_owned_once(i) end;

invariant "one return word at a time"
  return_words() <= 1;

-- progress

-- The checker reports a deadlock where no rule changes the state. This rule
-- exempts the states where every cell has come and gone and the pipeline is
-- empty.
rule "every cell gone"
  deliveries_left = 0
  & (forall i : slice_t do forall k : slot_t do cell[i][k].state = FREE end end)
  & !grant_out.valid
  & (forall i : slice_t do !grant_in[i].valid & !checked[i].valid end)
==>
begin
  finished := !finished;
end;
