-- ============================================================================
-- accumulate.m : tile accumulate pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  NEURONS:         2;     -- one per bank
  ROWS:            1;     -- neurons per bank, target[6:1]
  SLOTS:           2;     -- ring buffer slots, delays 1 .. SLOTS-1
  STEPS:           8;     -- step space
  HALF:            4;
  GAP:             4;     -- next event step = last + 0 .. GAP-1
  WORDS:           1;     -- longest row, rows follow back to back
  SUM_MIN:         -1;    -- saturating sum range, sat32 scaled down
  SUM_MAX:         1;
  FORCE_WAIT:      4;     -- update read forced after this many waiting cycles

  -- entry whose sums are tracked
  TRACKED_NEURON:  0;
  TRACKED_SLOT:    0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  neuron_t:  0..NEURONS-1;
  bank_t:    0..1;
  row_t:     0..ROWS-1;
  slot_t:    0..SLOTS-1;
  step_t:    0..STEPS-1;
  gap_t:     0..GAP-1;
  length_t:  0..WORDS;
  delay_t:   1..SLOTS-1;
  weight_t:  -1..1;                       -- 0 towards untracked entries
  value_t:   SUM_MIN..SUM_MAX;
  wait_t:    0..FORCE_WAIT;
  choice_t:  0..NEURONS*(SLOTS-1)*2;      -- 0 is a null synapse

  synapse_t: record
    live:        boolean;
    target:      neuron_t;
    delay:       delay_t;
    weight:      weight_t;
  end;

  word_t: record
    valid:       boolean;
    pending:     boolean;   -- SYN data not chosen yet
    step:        step_t;
    lower:       synapse_t;
    upper:       synapse_t;
    lower_done:  boolean;   -- upper waits after a bank conflict
  end;

  -- operand select, made at issue from the three results ahead
  source_t: enum { FORWARD, MEMORY, ZERO };

  -- synapse between RB read address and add
  stage_t: record
    valid:       boolean;
    tag:         0..1;
    row:         row_t;
    slot:        slot_t;
    tracked:     boolean;
    weight:      weight_t;  -- tracked entry only
    source:      source_t;  -- tracked entry only
    rb_data:     value_t;   -- RB read data, MEMORY only
  end;

  result_t: record
    valid:       boolean;
    row:         row_t;
    slot:        slot_t;
    tracked:     boolean;
    sum:         value_t;   -- tracked entry only
  end;

  lane_t: record
    read:        stage_t;   -- RB read address captured, edge 2
    data:        stage_t;   -- RB data registered, edge 3
    result:      result_t;  -- sum registered, edge 4, written at edge 5
    older:       boolean;   -- tracked result written at the last edge
    oldest:      boolean;   -- and at the edge before
  end;

  entry_t: record
    touched:     boolean;
    due:         step_t;    -- step whose update must read it
  end;

  -- what the decode and the update do in one cycle
  plan_t: record
    wants:       boolean;
    force:       boolean;
    lower_issue: boolean;
    upper_issue: boolean;
    frees:       boolean;
    reading:     boolean;
    readable:    array [neuron_t] of boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- event queue head
  head_valid:  boolean;
  head_step:   step_t;
  head_length: length_t;

  -- row fetch and decode
  row_step:    step_t;
  row_left:    length_t;
  decode:      word_t;

  -- lanes and ring buffers
  lane:        array [bank_t] of lane_t;
  rb:          array [bank_t] of array [row_t] of array [slot_t] of entry_t;
  rb_value:    value_t;    -- tracked entry, undefined when stale

  -- step control and update
  started:     boolean;
  current:     step_t;
  update_step: step_t;
  running:     boolean;
  busy:        boolean;
  waited:      wait_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function distance(later: step_t; earlier: step_t): step_t;
begin
  return (later + STEPS - earlier) % STEPS;
end;

function bank_of(n: neuron_t): bank_t;
begin
  return n % 2;
end;

function row_of(n: neuron_t): row_t;
begin
  return n / 2;
end;

function saturate(x: -4..4): value_t;
begin
  if x < SUM_MIN then
    return SUM_MIN;
  elsif x > SUM_MAX then
    return SUM_MAX;
  end;
  return x;
end;

function synapse_of(c: choice_t): synapse_t;
var
  s: synapse_t;
  i: 0..NEURONS*(SLOTS-1)*2;
begin
  undefine s;
  s.live := c != 0;
  if c != 0 then
    i := c - 1;
    s.weight := (i % 2 = 0) ? -1 : 1;
    i := i / 2;
    s.delay := i % (SLOTS - 1) + 1;
    s.target := i / (SLOTS - 1);
    if s.target != TRACKED_NEURON then
      s.weight := 0;
    end;
  end;
  return s;
end;

-- one choice per synapse, the weight counting only towards the tracked entry
function canonical(c: choice_t): boolean;
begin
  if c = 0 then
    return true;
  end;
  return (c - 1) % 2 = 0 | (c - 1) / 2 / (SLOTS - 1) = TRACKED_NEURON;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_result(var stage: result_t);
begin
  undefine stage;
  stage.valid := false;
end;

function is_tracked(b: bank_t; row: row_t; slot: slot_t): boolean;
begin
  return b = bank_of(TRACKED_NEURON) & row = row_of(TRACKED_NEURON) & slot = TRACKED_SLOT;
end;

-- ----------------------------------------------------------------------------
-- Decode issue this cycle
-- ----------------------------------------------------------------------------

function cycle_plan(): plan_t;
var
  p:      plan_t;
  slot:   slot_t;
  busy_lane: array [bank_t] of boolean;
begin
  -- update wants a read
  p.wants := false;
  if running & !busy then
    slot := update_step % SLOTS;
    for n: neuron_t do
      if rb[bank_of(n)][row_of(n)][slot].touched then
        p.wants := true;
      end;
    end;
  end;
  p.force := p.wants & waited = FORCE_WAIT;

  -- decode issue, upper held on a bank conflict
  p.lower_issue := false;
  p.upper_issue := false;
  p.frees := !decode.valid;
  if decode.valid & !p.force then
    p.lower_issue := !decode.lower_done & decode.lower.live;
    if decode.upper.live then
      if decode.lower_done | !decode.lower.live then
        p.upper_issue := true;
      else
        p.upper_issue := bank_of(decode.lower.target) != bank_of(decode.upper.target);
      end;
    end;
    p.frees := !(p.lower_issue & decode.upper.live & !p.upper_issue);
  end;

  -- lanes left free for the update
  for b: bank_t do
    busy_lane[b] := false;
  end;
  if p.lower_issue then
    busy_lane[bank_of(decode.lower.target)] := true;
  end;
  if p.upper_issue then
    busy_lane[bank_of(decode.upper.target)] := true;
  end;

  p.reading := false;
  for n: neuron_t do
    p.readable[n] := false;
    if p.wants then
      if rb[bank_of(n)][row_of(n)][slot].touched & (p.force | !busy_lane[bank_of(n)]) then
        p.readable[n] := true;
        p.reading := true;
      end;
    end;
  end;
  return p;
end;

function legal(pick: neuron_t): boolean;
var
  p: plan_t;
begin
  p := cycle_plan();
  if p.reading then
    return p.readable[pick];
  end;
  return pick = 0;
end;

-- ----------------------------------------------------------------------------
-- Step control conditions
-- ----------------------------------------------------------------------------

-- Only the word tag (low step bit) is used to tell the steps in flight apart.
function words_in_flight_with_tag(tag: 0..1): boolean;
begin
  if decode.valid then
    if decode.step % 2 = tag then
      return true;
    end;
  end;
  for b: bank_t do
    if lane[b].read.valid then
      if lane[b].read.tag = tag then
        return true;
      end;
    end;
    if lane[b].data.valid then
      if lane[b].data.tag = tag then
        return true;
      end;
    end;
  end;
  return false;
end;

function words_in_flight(): boolean;
begin
  return words_in_flight_with_tag(0) | words_in_flight_with_tag(1) | row_left > 0;
end;

-- step the tile knows of, the head event's when one waits
function reach(): step_t;
begin
  if head_valid then
    return head_step;
  end;
  return current;
end;

-- ----------------------------------------------------------------------------
-- Lane stages
-- ----------------------------------------------------------------------------

function matches_result(r: result_t; row: row_t; slot: slot_t): boolean;
begin
  if !r.valid then
    return false;
  end;
  return r.row = row & r.slot = slot;
end;

function matches_stage(r: stage_t; row: row_t; slot: slot_t): boolean;
begin
  if !r.valid then
    return false;
  end;
  return r.row = row & r.slot = slot;
end;

-- The three synapses ahead of this one write at exactly the edges that its
-- RB read misses, so the operand select can be made here, two edges early.
procedure issue(b: bank_t; s: synapse_t; step: step_t; var stage: stage_t);
var
  target:  step_t;
  slot:    slot_t;
  row:     row_t;
begin
  target := (step + s.delay) % STEPS;
  slot := target % SLOTS;
  row := row_of(s.target);

  -- drained entries stay closed
  assert distance(target, update_step) > 0 & distance(target, update_step) < HALF
    "accumulate into a step whose update has started";
  if rb[b][row][slot].touched then
    assert rb[b][row][slot].due = target "entry holds inputs of two steps";
  end;

  undefine stage;
  stage.valid := true;
  stage.tag := step % 2;
  stage.row := row;
  stage.slot := slot;
  stage.tracked := is_tracked(b, row, slot);

  -- operand select of the tracked entry
  if stage.tracked then
    stage.weight := s.weight;
    if matches_stage(lane[b].read, row, slot)
       | matches_stage(lane[b].data, row, slot)
       | matches_result(lane[b].result, row, slot) then
      stage.source := FORWARD;
    elsif rb[b][row][slot].touched then
      stage.source := MEMORY;
      -- RB read, undefined when stale or on a same-edge write
      if !isundefined(rb_value) & !matches_result(lane[b].result, row, slot) then
        stage.rb_data := rb_value;
      end;
    else
      stage.source := ZERO;
    end;
  end;

  rb[b][row][slot].touched := true;
  rb[b][row][slot].due := target;
end;

-- The exact sum comes from the memory as written so far plus the one result
-- still on its way, independent of the forwarding window.
procedure add(b: bank_t; var next: result_t);
var
  operand:  value_t;
  exact:    value_t;
  stage:    stage_t;
begin
  stage := lane[b].data;
  undefine next;
  next.valid := stage.valid;
  if !stage.valid then
    return;
  end;
  next.row := stage.row;
  next.slot := stage.slot;
  next.tracked := stage.tracked;
  if !stage.tracked then
    return;
  end;

  -- youngest match, else RB data, else zero
  switch stage.source
  case FORWARD:
    if lane[b].result.valid & lane[b].result.tracked then
      operand := lane[b].result.sum;
    elsif lane[b].older | lane[b].oldest then
      -- the youngest written result is what the memory holds
      assert !isundefined(rb_value) "forwarded result was drained";
      operand := rb_value;
    else
      error "forwarding select without a match";
    end;
  case MEMORY:
    assert !isundefined(stage.rb_data) "operand read from a stale or colliding entry";
    operand := stage.rb_data;
  case ZERO:
    operand := 0;
  end;
  next.sum := saturate(operand + stage.weight);

  -- exact sum
  if lane[b].result.valid & lane[b].result.tracked then
    exact := saturate(lane[b].result.sum + stage.weight);
  elsif !isundefined(rb_value) then
    exact := saturate(rb_value + stage.weight);
  else
    exact := saturate(stage.weight);
  end;
  assert next.sum = exact "sum differs from its inputs";
end;

procedure update_read(n: neuron_t);
var
  b:     bank_t;
  row:   row_t;
  slot:  slot_t;
begin
  b := bank_of(n);
  row := row_of(n);
  slot := update_step % SLOTS;

  assert rb[b][row][slot].touched "update reads an untouched entry";
  assert rb[b][row][slot].due = update_step "update reads an entry of another step";
  assert !matches_stage(lane[b].read, row, slot)
    & !matches_stage(lane[b].data, row, slot)
    & !matches_result(lane[b].result, row, slot)
    "update read misses an in-flight write";

  if is_tracked(b, row, slot) then
    assert !isundefined(rb_value) "update reads no sum";
    undefine rb_value;
  end;
  rb[b][row][slot].touched := false;
  undefine rb[b][row][slot].due;
end;

-- ----------------------------------------------------------------------------
-- Step rebase
-- ----------------------------------------------------------------------------

-- Steps are shifted by a multiple of SLOTS so that the current step stays
-- below SLOTS. Slots and word tags keep their values under such a shift, so
-- states that differ only by it are stored once.
procedure shift_back(var step: step_t; amount: step_t);
begin
  if !isundefined(step) then
    step := (step + STEPS - amount) % STEPS;
  end;
end;

procedure rebase();
var
  amount: step_t;
begin
  amount := current - current % SLOTS;
  shift_back(current, amount);
  shift_back(update_step, amount);
  shift_back(row_step, amount);
  shift_back(decode.step, amount);
  for b: bank_t do
    for r: row_t do
      for s: slot_t do
        shift_back(rb[b][r][s].due, amount);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  head_valid := false;
  undefine head_step;
  undefine head_length;

  undefine row_step;
  row_left := 0;
  undefine decode;
  decode.valid := false;
  decode.pending := false;

  for b: bank_t do
    clear_stage(lane[b].read);
    clear_stage(lane[b].data);
    clear_result(lane[b].result);
    lane[b].older := false;
    lane[b].oldest := false;
    for r: row_t do
      for s: slot_t do
        undefine rb[b][r][s];
        rb[b][r][s].touched := false;
      end;
    end;
  end;
  undefine rb_value;

  started := false;
  undefine current;
  undefine update_step;
  running := false;
  busy := false;
  waited := 0;
end;

-- ----------------------------------------------------------------------------
-- Inputs
-- ----------------------------------------------------------------------------

ruleset gap: gap_t; length: length_t do
  rule "event arrives"
    !head_valid & (started | gap = 0)
  ==>
  begin
    head_valid := true;
    if started then
      head_step := (current + gap) % STEPS;
    else
      head_step := 0;
    end;
    head_length := length;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

ruleset lower: choice_t; upper: choice_t do
  rule "SYN data"
    decode.pending & canonical(lower) & canonical(upper)
  ==>
  begin
    decode.pending := false;
    decode.lower := synapse_of(lower);
    decode.upper := synapse_of(upper);
  endrule;
endruleset;

-- The pick chooses the update's neuron among those it may read.
ruleset pick: neuron_t do
  rule "clock"
    !decode.pending & legal(pick)
  ==>
  var
    plan:         plan_t;
    force:        boolean;
    lower_issue:  boolean;
    upper_issue:  boolean;
    reading:      boolean;
    wants:        boolean;
    ending:       boolean;
    starting:     boolean;
    skipping:     boolean;
    streaming:    boolean;
    next_update:  step_t;
    issued:       array [bank_t] of stage_t;
    results:      array [bank_t] of result_t;
  begin
    -- decisions on the state before the edge
    plan := cycle_plan();
    force := plan.force;
    lower_issue := plan.lower_issue;
    upper_issue := plan.upper_issue;
    reading := plan.reading;
    wants := plan.wants;

    ending := running & !reading
      & (forall n: neuron_t do !rb[bank_of(n)][row_of(n)][update_step % SLOTS].touched endforall);

    starting := false;
    skipping := false;
    undefine next_update;
    if started & !running then
      next_update := (update_step + 1) % STEPS;
      if distance(next_update, current) <= distance(reach(), current) then
        if next_update = current then
          starting := !words_in_flight_with_tag((current + 1) % 2);
        elsif distance(next_update, current) >= SLOTS & next_update != reach() then
          skipping := true;
        else
          starting := !words_in_flight();
        end;
      end;
    end;

    -- next row follows the last word back to back
    streaming := head_valid & (row_left = 0 | (row_left = 1 & plan.frees))
      & (!started
         | head_step = current
         | (update_step = (head_step + STEPS - 1) % STEPS & !running)
         | update_step = head_step);

    -- update read of the ring buffer
    if reading then
      update_read(pick);
    end;

    -- add and write-back
    for b: bank_t do
      add(b, results[b]);
      if lane[b].result.valid then
        if lane[b].result.tracked then
          rb_value := lane[b].result.sum;
        end;
      end;
    end;

    -- issue, lower synapse first
    for b: bank_t do
      clear_stage(issued[b]);
    end;
    if lower_issue then
      issue(bank_of(decode.lower.target), decode.lower, decode.step, issued[bank_of(decode.lower.target)]);
    end;
    if upper_issue then
      issue(bank_of(decode.upper.target), decode.upper, decode.step, issued[bank_of(decode.upper.target)]);
    end;

    -- lane registers
    for b: bank_t do
      lane[b].oldest := lane[b].older;
      lane[b].older := lane[b].result.valid & lane[b].result.tracked;
      lane[b].result := results[b];
      lane[b].data := lane[b].read;
      lane[b].read := issued[b];
    end;

    -- decode, upper held one cycle on a bank conflict
    if decode.valid & !force then
      if lower_issue & decode.upper.live & !upper_issue then
        decode.lower_done := true;
        undefine decode.lower;
      else
        undefine decode;
        decode.valid := false;
        decode.pending := false;
      end;
    end;

    -- row fetch
    if row_left > 0 & !decode.valid then
      decode.valid := true;
      decode.pending := true;
      decode.step := row_step;
      decode.lower_done := false;
      row_left := row_left - 1;
      if row_left = 0 then
        undefine row_step;
      end;
    end;

    -- update pacing, two cycles a neuron
    assert !(wants & !reading & waited = FORCE_WAIT) "update read waits past the force limit";
    busy := reading;
    if reading | !wants then
      waited := 0;
    elsif waited < FORCE_WAIT then
      waited := waited + 1;
    end;

    -- step control
    if ending then
      running := false;
    end;
    if skipping then
      for b: bank_t do
        for r: row_t do
          for s: slot_t do
            if rb[b][r][s].touched then
              assert distance(rb[b][r][s].due, next_update) > distance(reach(), next_update) - 1
                "skipped step had inputs";
            end;
          end;
        end;
      end;
      update_step := (reach() + STEPS - 1) % STEPS;
    end;
    if starting then
      update_step := next_update;
      running := true;
    end;
    if streaming then
      if !started then
        started := true;
        update_step := head_step;
        running := true;
      end;
      current := head_step;
      row_step := head_step;
      row_left := head_length;
      if row_left = 0 then
        undefine row_step;
      end;
      head_valid := false;
      undefine head_step;
      undefine head_length;
      rebase();
    end;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "update runs from the step before the current one to the head"
  started -> (distance(current, update_step) <= 1
              | distance(update_step, current) <= distance(reach(), current));
