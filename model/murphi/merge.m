-- ============================================================================
-- merge.m : event broadcast and spike merge protocol model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  TILES:   2;     -- neuron tiles
  DEPTH:   2;     -- spike FIFO entries per tile at the top
  QUEUE:   2;     -- event queue entries per tile, one credit each
  SKID:    2;     -- event skid buffer entries
  STEPS:   16;    -- step space, 2^16 scaled down
  WINDOW:  4;     -- broadcast window, 2^14 scaled down
  GAP:     3;     -- event gaps stay below this
  HALF:    8;     -- range of the spike step field, 2^15 scaled down

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  tile_t:   0..TILES-1;
  step_t:   0..STEPS-1;
  gap_t:    0..GAP-1;
  seq_t:    0..3;
  kind_t:   enum { SPIKE, MARKER };

  item_t: record
    kind:   kind_t;
    step:   step_t;
    seq:    seq_t;
  end;

  fifo_t: record
    count:  0..DEPTH;
    entry:  array [0..DEPTH-1] of item_t;
  end;

  queue_t: record
    count:  0..QUEUE;
    entry:  array [0..QUEUE-1] of step_t;
  end;

  skid_t: record
    count:  0..SKID;
    entry:  array [0..SKID-1] of step_t;
  end;

  tile_state_t: record
    started:  boolean;
    step:     step_t;
    spiked:   boolean;
    credits:  0..DEPTH;
    queue:    queue_t;
  end;

  watermark_t: record
    valid:  boolean;
    step:   step_t;
  end;

  output_t: record
    valid:  boolean;
    tile:   tile_t;
    step:   step_t;
    seq:    seq_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  tile:           array [tile_t] of tile_state_t;
  event_credits:  array [tile_t] of 0..QUEUE;
  skid:           skid_t;
  broadcast_any:  boolean;
  fifo:           array [tile_t] of fifo_t;
  watermark:      array [tile_t] of watermark_t;
  output:         output_t;

  -- router side and checker
  last_valid:     boolean;
  expected_seq:   array [tile_t] of seq_t;

-- ----------------------------------------------------------------------------
-- Step arithmetic
-- ----------------------------------------------------------------------------

function distance(later: step_t; earlier: step_t): step_t;
begin
  return (later + STEPS - earlier) % STEPS;
end;

function not_before(a: step_t; b: step_t): boolean;
begin
  return distance(a, b) < HALF;
end;

-- Steps are held relative to the last event that the router sent, which is
-- always step 0. A new event shifts every held step back by its gap, so
-- states that differ only by a constant step offset are stored once.
function age(step: step_t): step_t;
begin
  return distance(0, step);
end;

procedure shift_back(var step: step_t; gap: gap_t);
begin
  if !isundefined(step) then
    step := (step + STEPS - gap) % STEPS;
  end;
end;

procedure rebase(gap: gap_t);
begin
  for k: tile_t do
    shift_back(tile[k].step, gap);
    for i := 0 to QUEUE - 1 do
      shift_back(tile[k].queue.entry[i], gap);
    end;
    for i := 0 to DEPTH - 1 do
      shift_back(fifo[k].entry[i].step, gap);
    end;
    shift_back(watermark[k].step, gap);
  end;
  for i := 0 to SKID - 1 do
    shift_back(skid.entry[i], gap);
  end;
  shift_back(output.step, gap);
end;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure fifo_push(var f: fifo_t; kind: kind_t; step: step_t; seq: seq_t);
begin
  assert f.count < DEPTH "tile sends into a full spike FIFO";
  f.entry[f.count].kind := kind;
  f.entry[f.count].step := step;
  if kind = SPIKE then
    f.entry[f.count].seq := seq;
  end;
  f.count := f.count + 1;
end;

procedure fifo_pop(var f: fifo_t);
begin
  for i := 0 to DEPTH - 2 do
    if i + 1 < f.count then
      f.entry[i] := f.entry[i + 1];
    end;
  end;
  undefine f.entry[f.count - 1];
  f.count := f.count - 1;
end;

procedure queue_pop(var q: queue_t);
begin
  for i := 0 to QUEUE - 2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

-- ----------------------------------------------------------------------------
-- Credit returns
-- ----------------------------------------------------------------------------

procedure return_event_credit(k: tile_t);
begin
  assert event_credits[k] < QUEUE "event credit returned to a full counter";
  event_credits[k] := event_credits[k] + 1;
end;

procedure return_spike_credit(k: tile_t);
begin
  assert tile[k].credits < DEPTH "spike credit returned to a full counter";
  tile[k].credits := tile[k].credits + 1;
end;

-- ----------------------------------------------------------------------------
-- Broadcast window
-- ----------------------------------------------------------------------------

function inside_window(step: step_t): boolean;
begin
  if !broadcast_any then
    return true;
  end;
  for k: tile_t do
    if !watermark[k].valid then
      return false;
    end;
    if distance(step, watermark[k].step) >= WINDOW then
      return false;
    end;
  end;
  if output.valid then
    if distance(step, output.step) >= WINDOW then
      return false;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Merge eligibility
-- ----------------------------------------------------------------------------

function eligible(k: tile_t; step: step_t): boolean;
begin
  for j: tile_t do
    if j != k then
      if fifo[j].count > 0 then
        if fifo[j].entry[0].kind != SPIKE then
          return false;
        end;
        if !not_before(fifo[j].entry[0].step, step) then
          return false;
        end;
      else
        if !watermark[j].valid then
          return false;
        end;
        if !not_before(watermark[j].step, step) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Ordering check
-- ----------------------------------------------------------------------------

-- True when no spike still in a FIFO, and none that a tile can still send,
-- has a step before the given one.
function first_in_order(step: step_t): boolean;
begin
  for j: tile_t do
    for i := 0 to DEPTH - 1 do
      if i < fifo[j].count then
        if fifo[j].entry[i].kind = SPIKE then
          if !not_before(fifo[j].entry[i].step, step) then
            return false;
          end;
        end;
      end;
    end;

    if tile[j].started then
      if tile[j].spiked then
        if !not_before((tile[j].step + 1) % STEPS, step) then
          return false;
        end;
      else
        if !not_before(tile[j].step, step) then
          return false;
        end;
      end;
    elsif tile[j].queue.count > 0 then
      if !not_before(tile[j].queue.entry[0], step) then
        return false;
      end;
    end;
  end;
  return true;
end;

function spikes_in_flight(k: tile_t): 0..DEPTH+1;
var
  count: 0..DEPTH+1;
begin
  count := 0;
  for i := 0 to DEPTH - 1 do
    if i < fifo[k].count then
      if fifo[k].entry[i].kind = SPIKE then
        count := count + 1;
      end;
    end;
  end;
  if output.valid then
    if output.tile = k then
      count := count + 1;
    end;
  end;
  return count;
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for k: tile_t do
    tile[k].started := false;
    undefine tile[k].step;
    tile[k].spiked := false;
    tile[k].credits := DEPTH;
    tile[k].queue.count := 0;
    undefine tile[k].queue.entry;

    event_credits[k] := QUEUE;

    fifo[k].count := 0;
    undefine fifo[k].entry;

    watermark[k].valid := false;
    undefine watermark[k].step;

    expected_seq[k] := 0;
  end;

  skid.count := 0;
  undefine skid.entry;
  broadcast_any := false;

  output.valid := false;
  undefine output.tile;
  undefine output.step;
  undefine output.seq;

  last_valid := false;
end;

-- ----------------------------------------------------------------------------
-- Router
-- ----------------------------------------------------------------------------

ruleset gap: gap_t do
  rule "router sends event"
    skid.count < SKID & (last_valid | gap = 0)
  ==>
  begin
    rebase(gap);
    skid.entry[skid.count] := 0;
    skid.count := skid.count + 1;
    last_valid := true;
  endrule;
endruleset;

rule "router takes spike"
  output.valid
==>
begin
  assert age(output.step) < HALF "router extends the spike step wrongly";
  assert output.seq = expected_seq[output.tile] "spike lost or repeated";
  expected_seq[output.tile] := (expected_seq[output.tile] + 1) % 4;

  output.valid := false;
  undefine output.tile;
  undefine output.step;
  undefine output.seq;
endrule;

-- ----------------------------------------------------------------------------
-- Broadcast
-- ----------------------------------------------------------------------------

rule "broadcast event"
  skid.count > 0 & (forall k: tile_t do event_credits[k] > 0 endforall) & inside_window(skid.entry[0])
==>
var
  step: step_t;
begin
  step := skid.entry[0];
  for k: tile_t do
    assert tile[k].queue.count < QUEUE "event into a full event queue";
    tile[k].queue.entry[tile[k].queue.count] := step;
    tile[k].queue.count := tile[k].queue.count + 1;
    event_credits[k] := event_credits[k] - 1;
  end;

  for i := 0 to SKID - 2 do
    if i + 1 < skid.count then
      skid.entry[i] := skid.entry[i + 1];
    end;
  end;
  undefine skid.entry[skid.count - 1];
  skid.count := skid.count - 1;
  broadcast_any := true;
endrule;

-- ----------------------------------------------------------------------------
-- Tiles
-- ----------------------------------------------------------------------------

ruleset k: tile_t do

  -- first event after reset
  rule "tile starts"
    !tile[k].started & tile[k].queue.count > 0 & tile[k].credits > 0
  ==>
  var
    first: step_t;
  begin
    first := tile[k].queue.entry[0];
    fifo_push(fifo[k], MARKER, (first + STEPS - 1) % STEPS, 0);
    tile[k].credits := tile[k].credits - 1;
    tile[k].started := true;
    tile[k].step := first;
    tile[k].spiked := false;
  endrule;

  -- event of the current step streams
  rule "tile pops event"
    tile[k].started & tile[k].queue.count > 0 & tile[k].queue.entry[0] = tile[k].step
  ==>
  begin
    queue_pop(tile[k].queue);
    return_event_credit(k);
  endrule;

  rule "tile sends spike"
    tile[k].started & !tile[k].spiked & tile[k].credits > 0
  ==>
  begin
    fifo_push(fifo[k], SPIKE, tile[k].step, (expected_seq[k] + spikes_in_flight(k)) % 4);
    tile[k].credits := tile[k].credits - 1;
    tile[k].spiked := true;
  endrule;

  -- update of a skipped step
  rule "tile updates next step"
    tile[k].started & tile[k].queue.count > 0
    & distance(tile[k].queue.entry[0], tile[k].step) >= 2
  ==>
  begin
    tile[k].step := (tile[k].step + 1) % STEPS;
    tile[k].spiked := false;
  endrule;

  rule "tile sends marker"
    tile[k].started & tile[k].queue.count > 0 & tile[k].credits > 0
    & distance(tile[k].queue.entry[0], tile[k].step) = 1
  ==>
  begin
    fifo_push(fifo[k], MARKER, tile[k].step, 0);
    tile[k].credits := tile[k].credits - 1;
    tile[k].step := tile[k].queue.entry[0];
    tile[k].spiked := false;
  endrule;

-- ----------------------------------------------------------------------------
-- Spike merge
-- ----------------------------------------------------------------------------

  rule "marker leaves FIFO"
    fifo[k].count > 0 & fifo[k].entry[0].kind = MARKER
  ==>
  var
    step: step_t;
  begin
    step := fifo[k].entry[0].step;
    if watermark[k].valid then
      assert distance(step, watermark[k].step) > 0 & not_before(step, watermark[k].step)
        "marker moves the watermark backwards";
    end;
    watermark[k].valid := true;
    watermark[k].step := step;
    fifo_pop(fifo[k]);
    return_spike_credit(k);
  endrule;

  rule "spike leaves FIFO"
    !output.valid & fifo[k].count > 0 & fifo[k].entry[0].kind = SPIKE
    & eligible(k, fifo[k].entry[0].step)
  ==>
  var
    step: step_t;
  begin
    step := fifo[k].entry[0].step;
    if watermark[k].valid then
      assert distance(step, watermark[k].step) > 0 & not_before(step, watermark[k].step)
        "spike behind its own tile's marker";
    end;
    assert first_in_order(step) "spike leaves ahead of an earlier step";

    output.valid := true;
    output.tile := k;
    output.step := step;
    output.seq := fifo[k].entry[0].seq;
    fifo_pop(fifo[k]);
    return_spike_credit(k);
  endrule;

endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Every step in the cluster must lie within half the step space behind the
-- last event sent, or the modulo compares above and the router's extension
-- both go wrong.
invariant "steps stay behind the last event"
  last_valid ->
  ( (forall k: tile_t do
       (tile[k].started -> age(tile[k].step) < HALF)
       & (watermark[k].valid -> age(watermark[k].step) < HALF)
       & (forall i: 0..DEPTH-1 do
            i < fifo[k].count -> age(fifo[k].entry[i].step) < HALF
          endforall)
     endforall)
    & (output.valid -> age(output.step) < HALF) );

invariant "credits match free entries"
  forall k: tile_t do
    tile[k].credits + fifo[k].count = DEPTH
    & event_credits[k] + tile[k].queue.count = QUEUE
  endforall;

liveness "cluster drains"
  skid.count = 0 & !output.valid
  & (forall k: tile_t do fifo[k].count = 0 & tile[k].queue.count = 0 endforall);
