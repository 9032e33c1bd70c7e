-- Issue pipeline of Ullswater-PAE, cycle by cycle

const
  LANES: 2;
  WAITER_CREDITS: 3;
  TARGET_CREDITS: 2;
  SEQ_MOD: 4;
  SEQ_HALF: 2;
  SB_DEPTH: 2;
  DESKEW: 2;
  WAIT_LONG: 6;
  FORMS: 3;
  WAITER_BEATS: FORMS * (SEQ_MOD + 1);
  BEATS: WAITER_BEATS + 2;

type
  lane_t: 0..LANES-1;
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..WAITER_CREDITS;
  slot_t: 0..WAITER_CREDITS-1;
  entry_t: 0..SB_DEPTH-1;
  stage_t: 0..DESKEW-1;
  length_t: 0..WAIT_LONG;

  -- index 0 is the beat's own dependency, index k the rule for lane + k
  target_index_t: 0..LANES-1;

  kind_t: enum { SHIFT, WAIT, VOID };

  -- seq and owed are checker state: the sequence number, and the descriptors
  -- of each lane whose last vector must come before this one's first
  word_t: record
    kind: kind_t;
    length: length_t;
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
    slots: array[slot_t] of word_t;
  end;

  current_t: record
    valid: boolean;
    kind: kind_t;
    remaining: length_t;
    parity: boolean;
    first: boolean;
    seq: seq_t;
  end;

  -- live is checker state: the WAIT that made the strobe is still in progress
  strobe_t: record
    valid: boolean;
    parity: boolean;
    live: boolean;
  end;

var
  -- sender
  credits: array[lane_t] of count_t;

  -- ingress, B and W registers
  b_valid: boolean;
  b_lane: lane_t;
  b_word: word_t;
  b_dep: target_t;
  w_valid: boolean;
  w_lane: lane_t;
  w_seq: seq_t;
  w_word: word_t;
  w_targets: array[target_index_t] of target_t;
  accepted: array[lane_t] of seq_t;
  completed: array[lane_t] of seq_t;
  rules: array[lane_t] of array[lane_t] of boolean;

  -- scoreboard
  scoreboard: array[entry_t] of entry_record_t;

  -- lane queue, slot 0 is the D register
  queue: array[lane_t] of queue_t;

  -- scheduler
  issued: array[lane_t] of seq_t;
  issue: array[lane_t] of boolean;
  issue_word: array[lane_t] of word_t;
  wait_done: array[lane_t] of boolean;
  wait_done_live: array[lane_t] of boolean;
  ready: array[lane_t] of strobe_t;
  taken: array[lane_t] of boolean;

  -- expander
  current: array[lane_t] of current_t;
  parity: array[lane_t] of boolean;
  complete: array[lane_t] of boolean;
  complete_wait: array[lane_t] of boolean;

  -- deskew, from V to the deskew's ready register
  strobes: array[lane_t] of array[stage_t] of strobe_t;

  -- checker
  ended: array[lane_t] of seq_t;
  due: array[lane_t] of 0..2;
  due_seq: array[lane_t] of seq_t;

function distance(origin: seq_t; value: seq_t): seq_t;
begin
  return (value + SEQ_MOD - origin) % SEQ_MOD;
end;

-- Lane 0 is the waiter: its beats may depend on lane 1 and wait for it by
-- rule. Lane 1 is the target and sends no dependency.
function allowance(lane: lane_t): count_t;
begin
  return (lane = 0 ? WAITER_CREDITS : TARGET_CREDITS);
end;

function beat_lane(beat: 1..BEATS): lane_t;
begin
  return (beat <= WAITER_BEATS ? 0 : 1);
end;

function answer_bit(answer: 0..3; lane: lane_t): boolean;
var value: 0..3;
begin
  value := answer;
  for other: lane_t do
    if other < lane then
      value := value / 2;
    end;
  end;
  return value % 2 = 1;
end;

function blocked(lane: lane_t; seq: seq_t): boolean;
begin
  return exists entry: entry_t do
    scoreboard[entry].valid
    & scoreboard[entry].waiter_lane = lane
    & scoreboard[entry].waiter_seq = seq
  end;
end;

function head_free(lane: lane_t): boolean;
begin
  return queue[lane].count > 0
         & (queue[lane].slots[0].waits -> !blocked(lane, issued[lane]));
end;

function idle(lane: lane_t): boolean;
begin
  return !current[lane].valid;
end;

-- Raised also in the only cycle of a one-cycle descriptor, which would
-- otherwise leave two idle cycles behind it instead of one.
function last_next(lane: lane_t): boolean;
begin
  return current[lane].valid & current[lane].remaining <= 2;
end;

function in_wait(lane: lane_t): boolean;
begin
  return current[lane].valid & current[lane].kind = WAIT;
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

procedure clear_strobe(var strobe: strobe_t);
begin
  strobe.valid := false;
  undefine strobe.parity;
  undefine strobe.live;
end;

procedure clear_current(var item: current_t);
begin
  item.valid := false;
  undefine item.kind;
  undefine item.remaining;
  undefine item.parity;
  undefine item.first;
  undefine item.seq;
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

-- checker: lane's oldest descriptor has computed its last vector
procedure settle_owed(var word: word_t; lane: lane_t);
begin
  if word.owed[lane] > 0 then
    word.owed[lane] := word.owed[lane] - 1;
  end;
end;

procedure settle_all(lane: lane_t);
begin
  if w_valid then
    settle_owed(w_word, lane);
  end;
  for other: lane_t do
    for slot: slot_t do
      if slot < queue[other].count then
        settle_owed(queue[other].slots[slot], lane);
      end;
    end;
    if issue[other] then
      settle_owed(issue_word[other], lane);
    end;
  end;
end;

procedure release_w();
begin
  w_valid := false;
  undefine w_lane;
  undefine w_seq;
  undefine w_word;
  for index: target_index_t do
    clear_target(w_targets[index]);
  end;
end;

procedure push_queue(lane: lane_t; word: word_t);
begin
  assert queue[lane].count < allowance(lane) "lane queue overflow";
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

-- Each lane is renumbered so that its completed count stays at 0. Every
-- comparison is a distance modulo SEQ_MOD, so a common offset changes
-- nothing, and this keeps one state for all offsets.
function back(value: seq_t; shift: seq_t): seq_t;
begin
  return (value + SEQ_MOD - shift) % SEQ_MOD;
end;

procedure renumber(lane: lane_t);
var shift: seq_t;
begin
  shift := completed[lane];
  completed[lane] := 0;
  accepted[lane] := back(accepted[lane], shift);
  issued[lane] := back(issued[lane], shift);
  ended[lane] := back(ended[lane], shift);
  if due[lane] > 0 then
    due_seq[lane] := back(due_seq[lane], shift);
  end;
  if current[lane].valid then
    current[lane].seq := back(current[lane].seq, shift);
  end;
  if issue[lane] then
    issue_word[lane].seq := back(issue_word[lane].seq, shift);
  end;
  for slot: slot_t do
    if slot < queue[lane].count then
      queue[lane].slots[slot].seq := back(queue[lane].slots[slot].seq, shift);
    end;
  end;
  if w_valid & w_lane = lane then
    w_seq := back(w_seq, shift);
    w_word.seq := back(w_word.seq, shift);
  end;
  for index: target_index_t do
    if w_targets[index].valid & w_targets[index].lane = lane then
      w_targets[index].seq := back(w_targets[index].seq, shift);
    end;
  end;
  if b_dep.valid & b_dep.lane = lane then
    b_dep.seq := back(b_dep.seq, shift);
  end;
  for entry: entry_t do
    if scoreboard[entry].valid & scoreboard[entry].waiter_lane = lane then
      scoreboard[entry].waiter_seq := back(scoreboard[entry].waiter_seq, shift);
    end;
    if scoreboard[entry].valid & scoreboard[entry].target_lane = lane then
      scoreboard[entry].target_seq := back(scoreboard[entry].target_seq, shift);
    end;
  end;
end;

-- The ordering rule is static here, since a change drains every lane.
ruleset rule_set: boolean do
  startstate "reset"
  begin
    undefine b_lane;
    undefine b_word;
    b_valid := false;
    clear_target(b_dep);
    release_w();
    for entry: entry_t do
      clear_entry(scoreboard[entry]);
    end;
    for lane: lane_t do
      credits[lane] := allowance(lane);
      accepted[lane] := 0;
      completed[lane] := 0;
      queue[lane].count := 0;
      undefine queue[lane].slots;
      issued[lane] := 0;
      issue[lane] := false;
      undefine issue_word[lane];
      wait_done[lane] := false;
      undefine wait_done_live[lane];
      clear_strobe(ready[lane]);
      taken[lane] := false;
      clear_current(current[lane]);
      parity[lane] := false;
      complete[lane] := false;
      complete_wait[lane] := false;
      for stage: stage_t do
        clear_strobe(strobes[lane][stage]);
      end;
      ended[lane] := 0;
      due[lane] := 0;
      undefine due_seq[lane];
      for other: lane_t do
        rules[lane][other] := false;
      end;
    end;
    rules[0][1] := rule_set;
  end;
end;

-- one core cycle
-- beat 0 sends nothing. Otherwise it gives the lane, the form (SHIFT of two
-- cycles, WAIT with a limit of one or of WAIT_LONG) and, for lane 0, the
-- dependency on lane 1.
-- answer has one bit per lane, the device's answer to a released poll.
ruleset beat: 0..BEATS; answer: 0..3 do
  rule "clock"
    (beat > 0 -> credits[beat_lane(beat)] > 0 & (!b_valid | !w_valid))
    & forall lane: lane_t do answer_bit(answer, lane) -> strobes[lane][DESKEW - 1].valid end
  ==>
  var
    now_scoreboard: array[entry_t] of entry_record_t;
    now_queue: array[lane_t] of queue_t;
    now_current: array[lane_t] of current_t;
    now_issue: array[lane_t] of boolean;
    now_issue_word: array[lane_t] of word_t;
    now_wait_done: array[lane_t] of boolean;
    now_wait_done_live: array[lane_t] of boolean;
    now_ready: array[lane_t] of strobe_t;
    now_complete: array[lane_t] of boolean;
    now_complete_wait: array[lane_t] of boolean;
    now_completed: array[lane_t] of seq_t;
    settled: array[lane_t] of boolean;
    decide_issue: array[lane_t] of boolean;
    decide_done: array[lane_t] of boolean;
    strobe_made: array[lane_t] of boolean;
    wait_ended: array[lane_t] of boolean;
    now_ended: array[lane_t] of seq_t;
    lane: lane_t;
    form: 0..FORMS-1;
    dependency: 0..SEQ_MOD;
    index: target_index_t;
    entry: entry_t;
    other: lane_t;
    gap: seq_t;
    ends: boolean;
    take: boolean;
    b_moves: boolean;
    free: 0..SB_DEPTH;
    word: word_t;
  begin
    now_scoreboard := scoreboard;
    now_queue := queue;
    now_current := current;
    now_issue := issue;
    now_issue_word := issue_word;
    now_wait_done := wait_done;
    now_wait_done_live := wait_done_live;
    now_ready := ready;
    now_complete := complete;
    now_complete_wait := complete_wait;
    now_completed := completed;
    now_ended := ended;
    for lane: lane_t do
      wait_ended[lane] := false;
    end;

    -- scheduler decision, from registered inputs only
    -- No decision is made for a lane whose issue register is set, because the
    -- expander's flags still describe the descriptor that this issue ends.
    for lane: lane_t do
      take := !now_issue[lane] & now_ready[lane].valid & in_wait(lane)
              & current[lane].parity = now_ready[lane].parity & !taken[lane];
      decide_done[lane] := take;
      decide_issue[lane] := !now_issue[lane] & head_free(lane)
                            & (idle(lane) | last_next(lane) | take);
    end;

    -- checker: back-to-back descriptors, and a ready that resumes the lane
    for lane: lane_t do
      if due[lane] = 1 then
        assert current[lane].valid & current[lane].first & current[lane].seq = due_seq[lane]
          "gap between back-to-back descriptors";
      end;
      if due[lane] > 0 then
        due[lane] := due[lane] - 1;
      end;
      if head_free(lane) & due[lane] = 0 & !now_issue[lane] & !now_wait_done[lane] then
        if current[lane].valid
           & (current[lane].remaining = 2 | (current[lane].remaining = 1 & current[lane].first)) then
          due[lane] := 2;
          due_seq[lane] := issued[lane];
        end;
        if now_ready[lane].valid & now_ready[lane].live & in_wait(lane) & !taken[lane]
           & current[lane].remaining >= 2 then
          due[lane] := 2;
          due_seq[lane] := issued[lane];
        end;
      end;
      if due[lane] = 0 then
        undefine due_seq[lane];
      end;
    end;

    -- expander: the vector of this cycle
    for lane: lane_t do
      strobe_made[lane] := false;
      settled[lane] := false;
      -- A wait_done that finds no WAIT is dropped. Its WAIT reached the limit
      -- in the cycle before, which was the last cycle of its vectors.
      if now_wait_done[lane] then
        if in_wait(lane) then
          assert now_wait_done_live[lane] "WAIT ended by a ready of another WAIT";
        else
          assert !now_wait_done_live[lane] "wait_done lost";
        end;
      end;
      complete[lane] := false;
      complete_wait[lane] := false;
      if current[lane].valid then
        if current[lane].first then
          assert current[lane].seq = ended[lane] "lane starts out of acceptance order";
        end;
        strobe_made[lane] := current[lane].kind = WAIT;
        ends := current[lane].remaining = 1 | (now_wait_done[lane] & current[lane].kind = WAIT);
        if now_issue[lane] then
          assert ends "issue ends a descriptor before its last vector";
        end;
        if ends then
          ended[lane] := (ended[lane] + 1) % SEQ_MOD;
          settled[lane] := true;
          complete[lane] := true;
          complete_wait[lane] := current[lane].kind = WAIT;
          clear_current(current[lane]);
        else
          current[lane].remaining := current[lane].remaining - 1;
          current[lane].first := false;
        end;
      end;
    end;

    -- expander: load at the end of the cycle
    -- A target whose last vector is in this cycle may be owed still, since the
    -- loaded descriptor's first vector comes in the next cycle.
    for lane: lane_t do
      if now_issue[lane] then
        word := now_issue_word[lane];
        for owed_lane: lane_t do
          assert word.owed[owed_lane] = 0 | (word.owed[owed_lane] = 1 & settled[owed_lane])
            "descriptor starts before its target's last vector";
        end;
        current[lane].valid := true;
        current[lane].kind := word.kind;
        current[lane].remaining := word.length;
        current[lane].first := true;
        current[lane].seq := word.seq;
        if word.kind = WAIT then
          parity[lane] := !parity[lane];
          current[lane].parity := parity[lane];
        end;
      end;
      if !current[lane].valid | current[lane].kind != WAIT then
        undefine current[lane].parity;
      end;
    end;

    -- deskew: strobe records age, the oldest is released with the device's answer
    for lane: lane_t do
      if strobes[lane][DESKEW - 1].valid & answer_bit(answer, lane) then
        ready[lane] := strobes[lane][DESKEW - 1];
      else
        clear_strobe(ready[lane]);
      end;
      for stage: stage_t do
        if DESKEW - 1 - stage > 0 then
          strobes[lane][DESKEW - 1 - stage] := strobes[lane][DESKEW - 2 - stage];
        end;
      end;
      clear_strobe(strobes[lane][0]);
      if strobe_made[lane] then
        strobes[lane][0].valid := true;
        strobes[lane][0].parity := now_current[lane].parity;
        strobes[lane][0].live := true;
      end;
    end;

    -- A WAIT's complete drops every strobe record that its lane already
    -- holds, and the ready that they release in this cycle. Polls launched
    -- after the ready one would otherwise answer the next WAIT but one, whose
    -- parity is the same.
    for lane: lane_t do
      if now_complete[lane] & now_complete_wait[lane] then
        clear_strobe(ready[lane]);
        for stage: stage_t do
          if stage > 0 then
            clear_strobe(strobes[lane][stage]);
          end;
        end;
      end;
    end;

    -- checker: strobes of an ended WAIT may not end another
    for lane: lane_t do
      if settled[lane] & now_current[lane].kind = WAIT then
        for stage: stage_t do
          if strobes[lane][stage].valid then
            strobes[lane][stage].live := false;
          end;
        end;
        if ready[lane].valid then
          ready[lane].live := false;
        end;
        if decide_done[lane] then
          wait_ended[lane] := true;
        end;
      end;
    end;

    -- completion: scoreboard free and counts
    for lane: lane_t do
      if now_complete[lane] then
        for entry: entry_t do
          if scoreboard[entry].valid
             & scoreboard[entry].target_lane = lane
             & scoreboard[entry].target_seq = now_completed[lane] then
            clear_entry(scoreboard[entry]);
          end;
        end;
        completed[lane] := (completed[lane] + 1) % SEQ_MOD;
        assert credits[lane] < allowance(lane) "credit beyond the lane's allowance";
        credits[lane] := credits[lane] + 1;
      end;
    end;

    -- ingress W: one entry per cycle, the queue write with the last
    -- A queue write with the first entry would let the head issue before the
    -- later entries exist.
    free := 0;
    for entry: entry_t do
      if !now_scoreboard[entry].valid then
        free := free + 1;
      end;
    end;
    if w_valid then
      index := 0;
      while index < LANES - 1 & !w_targets[index].valid do
        index := index + 1;
      end;
      if w_targets[index].valid & free > 0 then
        entry := 0;
        while now_scoreboard[entry].valid do
          entry := entry + 1;
        end;
      end;

      -- The target may complete in this cycle, and its free then misses the
      -- entry, so each entry is checked again against this cycle's counts.
      if w_targets[index].valid & free > 0
         & distance(completed[w_targets[index].lane], w_targets[index].seq)
           >= distance(completed[w_targets[index].lane], accepted[w_targets[index].lane]) then
        clear_target(w_targets[index]);
      elsif w_targets[index].valid & free > 0 then
        scoreboard[entry].valid := true;
        scoreboard[entry].waiter_lane := w_lane;
        scoreboard[entry].waiter_seq := w_seq;
        scoreboard[entry].target_lane := w_targets[index].lane;
        scoreboard[entry].target_seq := w_targets[index].seq;
        clear_target(w_targets[index]);
      end;
      if forall index: target_index_t do !w_targets[index].valid end then
        push_queue(w_lane, w_word);
        release_w();
      end;
    end;
    compact_scoreboard();

    -- ingress B: forward or not, and the entries that the beat needs
    b_moves := false;
    if b_valid & !w_valid then
      b_moves := true;
      lane := b_lane;
      word := b_word;
      word.seq := accepted[lane];
      word.waits := false;
      for owed_lane: lane_t do
        word.owed[owed_lane] := 0;
      end;
      w_valid := true;
      w_lane := lane;
      w_seq := accepted[lane];

      if b_dep.valid & distance(accepted[b_dep.lane], b_dep.seq) < SEQ_HALF then
        word.kind := VOID;
        word.length := 1;
      else
        -- own dependency
        if b_dep.valid then
          gap := distance(now_ended[b_dep.lane], b_dep.seq);
          if gap < distance(now_ended[b_dep.lane], accepted[b_dep.lane]) then
            word.owed[b_dep.lane] := gap + 1;
          end;
          if distance(completed[b_dep.lane], b_dep.seq)
             < distance(completed[b_dep.lane], accepted[b_dep.lane]) then
            w_targets[0].valid := true;
            w_targets[0].lane := b_dep.lane;
            w_targets[0].seq := b_dep.seq;
            word.waits := true;
          end;
        end;

        -- ordering rules
        for index: target_index_t do
          if index > 0 then
            other := (lane + index) % LANES;
            if rules[lane][other] & accepted[other] != completed[other] then
              w_targets[index].valid := true;
              w_targets[index].lane := other;
              w_targets[index].seq := (accepted[other] + SEQ_MOD - 1) % SEQ_MOD;
              word.waits := true;
            end;
            if rules[lane][other] then
              gap := distance(now_ended[other], accepted[other]);
              if gap > word.owed[other] then
                word.owed[other] := gap;
              end;
            end;
          end;
        end;
      end;
      w_word := word;
      accepted[lane] := (accepted[lane] + 1) % SEQ_MOD;
    end;
    if b_moves | !b_valid then
      b_valid := false;
      undefine b_lane;
      undefine b_word;
      clear_target(b_dep);
    end;

    -- sender: a lane beat into B against a credit
    if beat > 0 then
      lane := beat_lane(beat);
      if lane = 0 then
        form := (beat - 1) / (SEQ_MOD + 1);
        dependency := (beat - 1) % (SEQ_MOD + 1);
      else
        form := beat - WAITER_BEATS - 1;
        dependency := 0;
      end;
      if !b_valid then
        credits[lane] := credits[lane] - 1;
        b_valid := true;
        b_lane := lane;
        undefine b_word;
        b_word.kind := (form = 0 ? SHIFT : WAIT);
        b_word.length := (form = 0 ? 2 : (form = 1 ? 1 : WAIT_LONG));
        if dependency > 0 then
          b_dep.valid := true;
          b_dep.lane := 1;
          b_dep.seq := dependency - 1;
        end;
      end;
    end;

    -- scheduler: registers
    for lane: lane_t do
      issue[lane] := decide_issue[lane];
      wait_done[lane] := decide_done[lane];
      if decide_done[lane] then
        wait_done_live[lane] := now_ready[lane].live & !wait_ended[lane];
      else
        undefine wait_done_live[lane];
      end;
      if decide_issue[lane] then
        issue_word[lane] := now_queue[lane].slots[0];
        pop_queue(lane);
        issued[lane] := (issued[lane] + 1) % SEQ_MOD;
        taken[lane] := false;
      else
        undefine issue_word[lane];
        taken[lane] := taken[lane] | decide_done[lane];
      end;
    end;

    -- checker: settle the words that waited for this cycle's last vectors
    for lane: lane_t do
      if settled[lane] then
        settle_all(lane);
      end;
    end;

    for lane: lane_t do
      renumber(lane);
    end;
  end;
end;

-- ownership
invariant "entry target outstanding"
  forall entry: entry_t do
    scoreboard[entry].valid
    -> distance(completed[scoreboard[entry].target_lane], scoreboard[entry].target_seq)
       < distance(completed[scoreboard[entry].target_lane], accepted[scoreboard[entry].target_lane])
  end;

invariant "entry waiter not yet issued"
  forall entry: entry_t do
    scoreboard[entry].valid
    -> distance(issued[scoreboard[entry].waiter_lane], scoreboard[entry].waiter_seq)
       < distance(issued[scoreboard[entry].waiter_lane], accepted[scoreboard[entry].waiter_lane])
  end;

-- cases that the checks above must meet
cover "scoreboard full"
  forall entry: entry_t do scoreboard[entry].valid end;

cover "entry written as its target completes"
  w_valid
  & exists index: target_index_t do w_targets[index].valid & complete[w_targets[index].lane] end;

cover "back-to-back start checked"
  exists lane: lane_t do due[lane] = 1 end;

cover "WAIT ended by a ready"
  exists lane: lane_t do wait_done[lane] & in_wait(lane) & current[lane].remaining > 1 end;

cover "ready in the last cycle of the limit"
  exists lane: lane_t do wait_done[lane] & in_wait(lane) & current[lane].remaining = 1 end;

cover "wait_done after the limit"
  exists lane: lane_t do wait_done[lane] & !in_wait(lane) end;

cover "WAIT completes with polls in flight"
  exists lane: lane_t do
    complete[lane] & complete_wait[lane]
    & exists stage: stage_t do stage > 0 & strobes[lane][stage].valid end
  end;
