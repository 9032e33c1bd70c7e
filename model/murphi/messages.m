-- Ordering protocol of Ullswater-PAE, message level

const
  LANES: 2;
  CREDITS: 2;
  SEQ_MOD: 4;
  SEQ_HALF: 2;
  SB_DEPTH: 2;
  RECORDS: 1;

type
  lane_t: 0..LANES-1;
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..CREDITS;
  slot_t: 0..CREDITS-1;
  entry_t: 0..SB_DEPTH-1;
  record_t: 0..RECORDS-1;

  -- index 0 is the beat's own dependency, index k the rule for lane + k
  target_index_t: 0..LANES-1;

  kind_t: enum { SHIFT, WAIT, VOID };
  config_t: enum { TIMING_SET, RULES };
  ingress_stage_t: enum { INGRESS_EMPTY, INGRESS_ENTRIES, INGRESS_DRAIN };

  rules_t: array[lane_t] of array[lane_t] of boolean;

  -- seq and owed are checker state: the sequence number, and the completions
  -- of each lane still owed before the descriptor may start
  descriptor_t: record
    kind: kind_t;
    waits: boolean;
    seq: seq_t;
    owed: array[lane_t] of count_t;
  end;

  target_t: record
    valid: boolean;
    lane: lane_t;
    seq: seq_t;
  end;

  entry_record_t: record
    valid: boolean;
    waiter_lane: lane_t;
    waiter_seq: seq_t;
    target_lane: lane_t;
    target_seq: seq_t;
  end;

  queue_t: record
    count: count_t;
    slots: array[slot_t] of descriptor_t;
  end;

var
  -- sender
  credits: array[lane_t] of count_t;

  -- ingress
  ingress_stage: ingress_stage_t;
  held_lane: lane_t;
  held_seq: seq_t;
  held_word: descriptor_t;
  held_config: config_t;
  held_rules: rules_t;
  targets: array[target_index_t] of target_t;
  accepted: array[lane_t] of seq_t;
  completed: array[lane_t] of seq_t;
  rules: rules_t;

  -- scoreboard and scheduler
  scoreboard: array[entry_t] of entry_record_t;
  issued: array[lane_t] of seq_t;

  -- lanes
  queue: array[lane_t] of queue_t;
  running: array[lane_t] of boolean;
  current_kind: array[lane_t] of kind_t;
  current_seq: array[lane_t] of seq_t;

  -- deskew, live is checker state as above
  record_count: array[lane_t] of 0..RECORDS;
  record_live: array[lane_t] of array[record_t] of boolean;
  ready_valid: array[lane_t] of boolean;
  ready_live: array[lane_t] of boolean;


function distance(origin: seq_t; value: seq_t): seq_t;
begin
  return (value + SEQ_MOD - origin) % SEQ_MOD;
end;

function is_forward(lane: lane_t; seq: seq_t): boolean;
begin
  return distance(accepted[lane], seq) < SEQ_HALF;
end;

function is_outstanding(lane: lane_t; seq: seq_t): boolean;
begin
  return distance(completed[lane], seq) < distance(completed[lane], accepted[lane]);
end;

function free_entries(): 0..SB_DEPTH;
var count: 0..SB_DEPTH;
begin
  count := 0;
  for entry: entry_t do
    if !scoreboard[entry].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function pending_targets(): 0..LANES;
var count: 0..LANES;
begin
  count := 0;
  for index: target_index_t do
    if targets[index].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function blocked(lane: lane_t; seq: seq_t): boolean;
begin
  return exists entry: entry_t do
    scoreboard[entry].valid
    & scoreboard[entry].waiter_lane = lane
    & scoreboard[entry].waiter_seq = seq
  end;
end;

function drained(): boolean;
begin
  return forall lane: lane_t do accepted[lane] = completed[lane] end;
end;

function can_make_entry(): boolean;
begin
  return ingress_stage = INGRESS_ENTRIES & free_entries() >= pending_targets();
end;

function can_apply(): boolean;
begin
  return ingress_stage = INGRESS_DRAIN & drained();
end;

function can_issue(lane: lane_t): boolean;
begin
  return !running[lane] & queue[lane].count > 0
         & (queue[lane].slots[0].waits -> !blocked(lane, issued[lane]));
end;

procedure clear_target(var target: target_t);
begin
  target.valid := false;
  undefine target.lane;
  undefine target.seq;
end;

procedure clear_entry(var entry: entry_record_t);
begin
  entry.valid := false;
  undefine entry.waiter_lane;
  undefine entry.waiter_seq;
  undefine entry.target_lane;
  undefine entry.target_seq;
end;

-- Valid entries are kept at the low indices. Which physical entry holds a
-- wait makes no difference, and this keeps one state for each set of waits.
procedure compact_scoreboard();
begin
  for pass: entry_t do
    for entry: entry_t do
      if entry < SB_DEPTH - 1 & !scoreboard[entry].valid & scoreboard[entry + 1].valid then
        scoreboard[entry] := scoreboard[entry + 1];
        clear_entry(scoreboard[entry + 1]);
      end;
    end;
  end;
end;

procedure push_queue(lane: lane_t; word: descriptor_t);
begin
  assert queue[lane].count < CREDITS "lane queue overflow";
  queue[lane].slots[queue[lane].count] := word;
  queue[lane].count := queue[lane].count + 1;
end;

procedure pop_queue(lane: lane_t);
begin
  for slot: slot_t do
    if slot + 1 < queue[lane].count then
      queue[lane].slots[slot] := queue[lane].slots[slot + 1];
    end;
  end;
  queue[lane].count := queue[lane].count - 1;
  undefine queue[lane].slots[queue[lane].count];
end;

-- checker: one more completion of lane, so every waiting word owes one fewer
procedure settle_owed(var word: descriptor_t; lane: lane_t);
begin
  if word.owed[lane] > 0 then
    word.owed[lane] := word.owed[lane] - 1;
  end;
end;

procedure settle_all(lane: lane_t);
begin
  if ingress_stage = INGRESS_ENTRIES then
    settle_owed(held_word, lane);
  end;
  for other: lane_t do
    for slot: slot_t do
      if slot < queue[other].count then
        settle_owed(queue[other].slots[slot], lane);
      end;
    end;
  end;
end;

-- a descriptor ends in its expander
-- The ingress, the scoreboard and the scheduler take complete in the same
-- cycle, and cpl_credit is registered in that cycle too.
procedure finish(lane: lane_t);
begin
  assert current_seq[lane] = completed[lane] "lane completes out of acceptance order";
  running[lane] := false;
  undefine current_kind[lane];
  undefine current_seq[lane];
  settle_all(lane);

  for entry: entry_t do
    if scoreboard[entry].valid
       & scoreboard[entry].target_lane = lane
       & scoreboard[entry].target_seq = completed[lane] then
      clear_entry(scoreboard[entry]);
    end;
  end;
  compact_scoreboard();
  completed[lane] := (completed[lane] + 1) % SEQ_MOD;

  assert credits[lane] < CREDITS "credit beyond the lane's allowance";
  credits[lane] := credits[lane] + 1;

  -- A WAIT's end drops the poll flag of its strobe records and of a ready on
  -- its way, so that a late sample can never end a later WAIT.
  record_count[lane] := 0;
  undefine record_live[lane];
  ready_valid[lane] := false;
  undefine ready_live[lane];
end;

procedure release_held();
begin
  ingress_stage := INGRESS_EMPTY;
  undefine held_lane;
  undefine held_seq;
  undefine held_word;
  undefine held_config;
  undefine held_rules;
end;

startstate "reset"
begin
  undefine current_kind;
  undefine current_seq;
  undefine record_live;
  release_held();
  for lane: lane_t do
    credits[lane] := CREDITS;
    accepted[lane] := 0;
    completed[lane] := 0;
    issued[lane] := 0;
    queue[lane].count := 0;
    undefine queue[lane].slots;
    running[lane] := false;
    record_count[lane] := 0;
    ready_valid[lane] := false;
    undefine ready_live[lane];
    for other: lane_t do
      rules[lane][other] := false;
    end;
  end;
  for index: target_index_t do
    clear_target(targets[index]);
  end;
  for entry: entry_t do
    clear_entry(scoreboard[entry]);
  end;
end;

-- lane beat, accepted and classified
-- The sender's beat goes straight into the classify stage, because the skid
-- buffer adds only latency.
ruleset lane: lane_t; wait_kind: boolean; dependency: 0..LANES*SEQ_MOD do
  rule "lane beat"
    ingress_stage = INGRESS_EMPTY & credits[lane] > 0
  ==>
  var dep_lane: lane_t;
      dep_seq: seq_t;
      other: lane_t;
      gap: seq_t;
  begin
    credits[lane] := credits[lane] - 1;
    held_lane := lane;
    held_seq := accepted[lane];
    held_word.kind := (wait_kind ? WAIT : SHIFT);
    held_word.waits := false;
    held_word.seq := accepted[lane];
    for owed_lane: lane_t do
      held_word.owed[owed_lane] := 0;
    end;

    if dependency > 0 then
      dep_lane := (dependency - 1) / SEQ_MOD;
      dep_seq := (dependency - 1) % SEQ_MOD;
    end;

    if dependency > 0 & is_forward(dep_lane, dep_seq) then
      held_word.kind := VOID;
    else
      -- own dependency
      if dependency > 0 then
        gap := distance(completed[dep_lane], dep_seq);
        if gap < distance(completed[dep_lane], accepted[dep_lane]) then
          held_word.owed[dep_lane] := gap + 1;
        end;

        -- A lane runs in order, so a dependency on its own lane needs no entry.
        if dep_lane != lane & is_outstanding(dep_lane, dep_seq) then
          targets[0].valid := true;
          targets[0].lane := dep_lane;
          targets[0].seq := dep_seq;
        end;
      end;

      -- ordering rules
      for index: target_index_t do
        if index > 0 then
          other := (lane + index) % LANES;
          if rules[lane][other] & accepted[other] != completed[other] then
            targets[index].valid := true;
            targets[index].lane := other;
            targets[index].seq := (accepted[other] + SEQ_MOD - 1) % SEQ_MOD;
          end;
          if rules[lane][other] then
            gap := distance(completed[other], accepted[other]);
            if gap > held_word.owed[other] then
              held_word.owed[other] := gap;
            end;
          end;
        end;
      end;
    end;

    accepted[lane] := (accepted[lane] + 1) % SEQ_MOD;

    if pending_targets() = 0 then
      push_queue(lane, held_word);
      release_held();
    else
      ingress_stage := INGRESS_ENTRIES;
    end;
  end;
end;

-- configuration beats
-- A timing-set write and a select drain alike. The drain check below is the
-- timing-set property, since a select then finds every lane empty.
rule "timing-set beat"
  ingress_stage = INGRESS_EMPTY
==>
begin
  held_config := TIMING_SET;
  ingress_stage := INGRESS_DRAIN;
end;

ruleset bits: 0..3 do
  rule "ordering rules beat"
    ingress_stage = INGRESS_EMPTY
  ==>
  begin
    held_config := RULES;
    for waiter: lane_t do
      for target: lane_t do
        held_rules[waiter][target] := false;
      end;
    end;
    held_rules[0][1] := bits % 2 = 1;
    held_rules[1][0] := bits / 2 = 1;
    ingress_stage := INGRESS_DRAIN;
  end;
end;

-- ingress: one scoreboard entry per step, the queue write with the last
rule "make entry"
  can_make_entry()
==>
var index: target_index_t;
    entry: entry_t;
begin
  index := 0;
  while !targets[index].valid do
    index := index + 1;
  end;
  entry := 0;
  while scoreboard[entry].valid do
    entry := entry + 1;
  end;

  -- The target may have completed since classification, and its free has then gone by.
  if is_outstanding(targets[index].lane, targets[index].seq) then
    scoreboard[entry].valid := true;
    scoreboard[entry].waiter_lane := held_lane;
    scoreboard[entry].waiter_seq := held_seq;
    scoreboard[entry].target_lane := targets[index].lane;
    scoreboard[entry].target_seq := targets[index].seq;
    held_word.waits := true;
  end;
  clear_target(targets[index]);

  if pending_targets() = 0 then
    push_queue(held_lane, held_word);
    release_held();
  end;
end;

-- ingress: configuration takes effect once every lane has drained
rule "apply configuration"
  can_apply()
==>
begin
  for lane: lane_t do
    assert queue[lane].count = 0 & !running[lane] "drain with a lane still busy";
  end;
  if held_config = RULES then
    rules := held_rules;
  end;
  release_held();
end;

-- scheduler: issue a lane's head, which its expander loads
ruleset lane: lane_t do
  rule "issue"
    can_issue(lane)
  ==>
  var word: descriptor_t;
  begin
    word := queue[lane].slots[0];
    for other: lane_t do
      assert word.owed[other] = 0 "descriptor started before its target completed";
    end;
    pop_queue(lane);
    issued[lane] := (issued[lane] + 1) % SEQ_MOD;
    running[lane] := true;
    current_kind[lane] := word.kind;
    current_seq[lane] := word.seq;
  end;
end;

-- scheduler: a ready ends the WAIT in progress
ruleset lane: lane_t do
  rule "take ready"
    ready_valid[lane]
  ==>
  begin
    if running[lane] & current_kind[lane] = WAIT then
      assert ready_live[lane] "ready of an ended WAIT taken";
      finish(lane);
    end;
    ready_valid[lane] := false;
    undefine ready_live[lane];
  end;
end;

ruleset lane: lane_t do
  rule "run to the end"
    running[lane] & current_kind[lane] != WAIT
  ==>
  begin
    finish(lane);
  end;
end;

ruleset lane: lane_t do
  rule "wait limit"
    running[lane] & current_kind[lane] = WAIT
  ==>
  begin
    finish(lane);
  end;
end;

ruleset lane: lane_t do
  rule "poll"
    running[lane] & current_kind[lane] = WAIT & record_count[lane] < RECORDS
  ==>
  begin
    record_live[lane][record_count[lane]] := true;
    record_count[lane] := record_count[lane] + 1;
  end;
end;

-- deskew: release the oldest record with the device's answer
ruleset lane: lane_t; answer: boolean do
  rule "release sample"
    record_count[lane] > 0 & !ready_valid[lane]
  ==>
  begin
    if answer then
      ready_valid[lane] := true;
      ready_live[lane] := record_live[lane][0];
    end;
    for slot: record_t do
      if slot + 1 < record_count[lane] then
        record_live[lane][slot] := record_live[lane][slot + 1];
      end;
    end;
    record_count[lane] := record_count[lane] - 1;
    undefine record_live[lane][record_count[lane]];
  end;
end;

-- ownership
invariant "entry target outstanding"
  forall entry: entry_t do
    scoreboard[entry].valid -> is_outstanding(scoreboard[entry].target_lane, scoreboard[entry].target_seq)
  end;

invariant "entry waiter not yet issued"
  forall entry: entry_t do
    scoreboard[entry].valid
    -> distance(issued[scoreboard[entry].waiter_lane], scoreboard[entry].waiter_seq)
       < distance(issued[scoreboard[entry].waiter_lane], accepted[scoreboard[entry].waiter_lane])
  end;

-- credits
invariant "credits conserved"
  forall lane: lane_t do
    credits[lane] + distance(completed[lane], accepted[lane]) = CREDITS
  end;

-- cases that the checks above must meet
cover "scoreboard full"
  forall entry: entry_t do scoreboard[entry].valid end;

cover "beat needs two entries"
  pending_targets() = 2;

cover "target completed between classification and entry"
  ingress_stage = INGRESS_ENTRIES
  & exists index: target_index_t do
      targets[index].valid & !is_outstanding(targets[index].lane, targets[index].seq)
    end;

cover "ready while a WAIT runs"
  exists lane: lane_t do ready_valid[lane] & running[lane] & current_kind[lane] = WAIT end;

cover "forward dependency runs as VOID"
  exists lane: lane_t do running[lane] & current_kind[lane] = VOID end;

cover "configuration waits for the drain"
  ingress_stage = INGRESS_DRAIN & !drained();

-- deadlock
-- With the sender stopped, each of these steps shrinks the work left (a held
-- beat's entries, its queue write, a queued or running descriptor), so if one
-- is always possible until the engine is empty, the stream can always drain.
-- This takes the place of a liveness property, whose proof pass runs far
-- longer than the search.
invariant "stream can drain"
  (ingress_stage = INGRESS_EMPTY
   & forall lane: lane_t do queue[lane].count = 0 & !running[lane] end)
  | can_make_entry()
  | can_apply()
  | exists lane: lane_t do running[lane] | can_issue(lane) end;
