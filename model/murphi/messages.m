const
  LANES: 2;
  IDS: 2;
  ENTRIES: 3;
  LINES: 2;
  CONTEXTS: 2;          -- lane credits
  BEATS: 2;             -- first and last beat of a burst stand for all four
  OUTPUT_LINES: 2;      -- lines held by the release path
  ORDER_DEPTH: 2;       -- chosen lines not yet freed

type
  lane_t: scalarset(LANES);
  id_t: scalarset(IDS);
  entry_t: scalarset(ENTRIES);
  line_t: scalarset(LINES);
  code_t: enum { PASS, FAIL };
  rank_t: 0 .. ENTRIES - 1;
  beat_t: 0 .. BEATS;
  context_index_t: 0 .. CONTEXTS - 1;
  output_index_t: 0 .. OUTPUT_LINES - 1;
  order_index_t: 0 .. ORDER_DEPTH - 1;

  entry_record: record
    valid: boolean;
    id: id_t;
    lane: lane_t;
    line: line_t;
    pending: boolean;           -- predecessor of the same ID not chosen yet
    predecessor: entry_t;
    done: boolean;
    result: boolean;
    code: code_t;
    chosen: boolean;
    read: boolean;              -- last beat read from the banks
    rank: rank_t;               -- older lines of the same ID not chosen yet
  end;

  context_record: record
    entry: entry_t;
    line: line_t;
    done: boolean;
  end;

  lane_record: record
    open: boolean;
    count: 0 .. CONTEXTS;
    contexts: array [context_index_t] of context_record;
  end;

  output_record: record
    id: id_t;
    entry: entry_t;             -- owner until read and result are in
    beats_read: beat_t;
    beats_sent: beat_t;
    data_ok: boolean;
    result: boolean;
    code: code_t;
  end;

var
  reset_enabled: boolean;

  -- intake
  entry_free: array [entry_t] of boolean;
  line_free: array [lane_t] of array [line_t] of boolean;

  -- lanes and banks
  lanes: array [lane_t] of lane_record;
  slot_data: array [lane_t] of array [line_t] of entry_t;

  -- scoreboard
  entries: array [entry_t] of entry_record;
  tail_valid: array [id_t] of boolean;
  tail: array [id_t] of entry_t;
  order: array [order_index_t] of entry_t;
  order_count: 0 .. ORDER_DEPTH;
  forwarded: 0 .. ORDER_DEPTH;

  -- release path
  reading: boolean;
  reading_entry: entry_t;
  reading_lane: lane_t;
  reading_line: line_t;
  reading_beat: 0 .. BEATS - 1;
  output: array [output_index_t] of output_record;
  output_count: 0 .. OUTPUT_LINES;

-- RESET

procedure reset_state();
begin
  for e: entry_t do
    entry_free[e] := true;
    undefine entries[e];
    entries[e].valid := false;
  end;

  for l: lane_t do
    for s: line_t do
      line_free[l][s] := true;
      undefine slot_data[l][s];
    end;
    undefine lanes[l];
    lanes[l].open := false;
    lanes[l].count := 0;
  end;

  for i: id_t do
    tail_valid[i] := false;
    undefine tail[i];
  end;

  undefine order;
  order_count := 0;
  forwarded := 0;

  reading := false;
  undefine reading_entry;
  undefine reading_lane;
  undefine reading_line;
  undefine reading_beat;

  undefine output;
  output_count := 0;
end;

-- A core reset returns to the start state, which satisfies the liveness
-- property at once. It is therefore allowed only in half of the state space,
-- and the other half checks liveness without it.
ruleset enabled: boolean do
  startstate "core reset released"
  begin
    reset_enabled := enabled;
    reset_state();
  end;
end;

rule "core reset"
  reset_enabled
==>
begin
  reset_state();
end;

-- FUNCTIONS

function outstanding(i: id_t): rank_t;
var
  count: rank_t;
begin
  count := 0;
  for e: entry_t do
    if entries[e].valid & entries[e].id = i & !entries[e].chosen then
      count := count + 1;
    end;
  end;
  return count;
end;

function first_waiting(l: lane_t): context_index_t;
begin
  for k: context_index_t do
    if k < lanes[l].count & !lanes[l].contexts[k].done then
      return k;
    end;
  end;
  error "no context waits for data";
end;

function waiting(l: lane_t): boolean;
begin
  return exists k: context_index_t do
    k < lanes[l].count & !lanes[l].contexts[k].done
  end;
end;

function eligible(e: entry_t): boolean;
begin
  return entries[e].valid
       & !entries[e].chosen
       & !entries[e].pending
       & (entries[e].done | (entries[e].result & entries[e].code != PASS));
end;

-- SCOREBOARD RECEIVE

procedure receive_done(e: entry_t; l: lane_t);
begin
  assert "done for a free entry" entries[e].valid;
  assert "done from another lane" entries[e].lane = l;
  assert "second done" !entries[e].done;
  assert "done after result" !entries[e].result;
  entries[e].done := true;
end;

procedure receive_result(e: entry_t; l: lane_t; c: code_t);
begin
  assert "result for a free entry" entries[e].valid;
  assert "result from another lane" entries[e].lane = l;
  assert "result before done" entries[e].done;
  assert "second result" !entries[e].result;
  if entries[e].chosen then
    cover "result arrives after its line was chosen" true;
  end;
  entries[e].result := true;
  entries[e].code := c;
end;

-- REQUEST ACCEPTANCE

-- The lane state is not looked at: a request can be accepted in the cycles
-- before a closing lane drops req_ready, and the lane then aborts it.
ruleset i: id_t; l: lane_t; e: entry_t; s: line_t do
  rule "accept"
    entry_free[e] & line_free[l][s] & lanes[l].count < CONTEXTS
  ==>
  var
    k: context_index_t;
    rank: rank_t;
  begin
    assert "entry owned twice" !entries[e].valid;
    assert "line slot owned twice"
      forall f: entry_t do
        !(entries[f].valid & entries[f].lane = l & entries[f].line = s)
      end;
    entry_free[e] := false;
    line_free[l][s] := false;
    rank := outstanding(i);

    undefine entries[e];
    entries[e].valid := true;
    entries[e].id := i;
    entries[e].lane := l;
    entries[e].line := s;
    entries[e].done := false;
    entries[e].result := false;
    entries[e].chosen := false;
    entries[e].read := false;
    entries[e].rank := rank;
    entries[e].pending := tail_valid[i];
    if tail_valid[i] then
      entries[e].predecessor := tail[i];
    end;
    tail_valid[i] := true;
    tail[i] := e;

    if !lanes[l].open then
      cover "request accepted for a closed lane" true;
    end;
    k := lanes[l].count;
    lanes[l].contexts[k].entry := e;
    lanes[l].contexts[k].line := s;
    lanes[l].contexts[k].done := false;
    lanes[l].count := k + 1;
  end;
end;

-- LANES

ruleset l: lane_t do
  rule "lane done"
    waiting(l)
  ==>
  var
    k: context_index_t;
  begin
    k := first_waiting(l);
    if lanes[l].open then
      slot_data[l][lanes[l].contexts[k].line] := lanes[l].contexts[k].entry;
    end;
    lanes[l].contexts[k].done := true;
    receive_done(lanes[l].contexts[k].entry, l);
  end;

  ruleset c: code_t do
    rule "lane result"
      lanes[l].count > 0
      & lanes[l].contexts[0].done
      & (lanes[l].open | c = FAIL)
    ==>
    begin
      receive_result(lanes[l].contexts[0].entry, l, c);
      for k: context_index_t do
        if k + 1 < lanes[l].count then
          lanes[l].contexts[k] := lanes[l].contexts[k + 1];
        end;
      end;
      lanes[l].count := lanes[l].count - 1;
      undefine lanes[l].contexts[lanes[l].count];
    end;
  end;

  rule "rx reset"
    lanes[l].open
  ==>
  begin
    lanes[l].open := false;
  end;

  rule "lane reopen"
    !lanes[l].open & lanes[l].count = 0
  ==>
  begin
    lanes[l].open := true;
  end;
end;

-- RELEASE CHOICE

ruleset e: entry_t do
  rule "choose"
    eligible(e)
    & !reading
    & output_count < OUTPUT_LINES
    & order_count < ORDER_DEPTH
  ==>
  var
    i: id_t;
  begin
    i := entries[e].id;
    assert "line chosen ahead of an older line of its ID" entries[e].rank = 0;
    entries[e].chosen := true;
    undefine entries[e].rank;

    for f: entry_t do
      if entries[f].valid & entries[f].id = i & !entries[f].chosen then
        entries[f].rank := entries[f].rank - 1;
      end;
    end;

    for f: entry_t do
      if entries[f].valid & entries[f].pending then
        if entries[f].predecessor = e then
          entries[f].pending := false;
          undefine entries[f].predecessor;
        end;
      end;
    end;
    if tail_valid[i] then
      if tail[i] = e then
        tail_valid[i] := false;
        undefine tail[i];
      end;
    end;

    order[order_count] := e;
    order_count := order_count + 1;

    reading := true;
    reading_entry := e;
    reading_lane := entries[e].lane;
    reading_line := entries[e].line;
    reading_beat := 0;

    output[output_count].id := i;
    output[output_count].entry := e;
    output[output_count].beats_read := 0;
    output[output_count].beats_sent := 0;
    output[output_count].data_ok := true;
    output[output_count].result := false;
    output_count := output_count + 1;
  end;
end;

-- RELEASE PATH

-- Reads go to the line chosen last, because a choice waits for the previous
-- line's reads to finish.
rule "read beat"
  reading
==>
var
  k: output_index_t;
begin
  k := output_count - 1;
  assert "read for another line" output[k].entry = reading_entry;
  if isundefined(slot_data[reading_lane][reading_line]) then
    output[k].data_ok := false;
  elsif slot_data[reading_lane][reading_line] != reading_entry then
    output[k].data_ok := false;
  end;
  output[k].beats_read := output[k].beats_read + 1;

  if reading_beat = BEATS - 1 then
    assert "read for a free entry" entries[reading_entry].valid;
    entries[reading_entry].read := true;
    if output[k].result then
      undefine output[k].entry;
    end;
    reading := false;
    undefine reading_entry;
    undefine reading_lane;
    undefine reading_line;
    undefine reading_beat;
  else
    reading_beat := reading_beat + 1;
  end;
end;

rule "forward result"
  forwarded < order_count & entries[order[forwarded]].result
==>
var
  e: entry_t;
  k: output_index_t;
begin
  e := order[forwarded];
  k := 0;
  while output[k].result do
    k := k + 1;
  end;
  assert "result for another line" output[k].entry = e;
  output[k].result := true;
  output[k].code := entries[e].code;
  if output[k].beats_read = BEATS then
    undefine output[k].entry;
  end;
  forwarded := forwarded + 1;
end;

rule "free"
  forwarded > 0 & entries[order[0]].read
==>
var
  e: entry_t;
begin
  e := order[0];
  assert "entry freed twice" !entry_free[e];
  assert "line slot freed twice" !line_free[entries[e].lane][entries[e].line];
  entry_free[e] := true;
  line_free[entries[e].lane][entries[e].line] := true;
  undefine slot_data[entries[e].lane][entries[e].line];
  undefine entries[e];
  entries[e].valid := false;

  for k: order_index_t do
    if k + 1 < order_count then
      order[k] := order[k + 1];
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
  forwarded := forwarded - 1;
end;

rule "beat out"
  output_count > 0
  & output[0].result
  & output[0].beats_sent < output[0].beats_read
==>
begin
  if output[0].beats_sent < BEATS - 1 then
    output[0].beats_sent := output[0].beats_sent + 1;
  else
    if output[0].code = PASS then
      assert "OKAY burst with another line's data" output[0].data_ok;
    else
      cover "SLVERR burst returned" true;
    end;

    for k: output_index_t do
      if k + 1 < output_count then
        output[k] := output[k + 1];
      end;
    end;
    output_count := output_count - 1;
    undefine output[output_count];
  end;
end;

-- OWNERSHIP

invariant "every live context owns its entry and line slot"
  forall l: lane_t do
    forall k: context_index_t do
      k < lanes[l].count ->
        (entries[lanes[l].contexts[k].entry].valid
         & entries[lanes[l].contexts[k].entry].lane = l
         & entries[lanes[l].contexts[k].entry].line = lanes[l].contexts[k].line
         & !entries[lanes[l].contexts[k].entry].result)
    end
  end;

invariant "an entry has at most one live context"
  forall l: lane_t do
    forall k: context_index_t do
      forall m: lane_t do
        forall n: context_index_t do
          (k < lanes[l].count & n < lanes[m].count & !(l = m & k = n))
            -> lanes[l].contexts[k].entry != lanes[m].contexts[n].entry
        end
      end
    end
  end;

invariant "a line slot has at most one entry"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & entries[e].valid & entries[f].valid)
        -> !(entries[e].lane = entries[f].lane & entries[e].line = entries[f].line)
    end
  end;

invariant "free lists match the entry table"
  forall e: entry_t do
    entry_free[e] = !entries[e].valid
  end
  & forall l: lane_t do
    forall s: line_t do
      line_free[l][s] = !exists e: entry_t do
        entries[e].valid & entries[e].lane = l & entries[e].line = s
      end
    end
  end;

invariant "a chosen line is released before its entry is reused"
  forall e: entry_t do
    (entries[e].valid & entries[e].chosen)
      -> exists k: order_index_t do k < order_count & order[k] = e end
  end;

-- SCENARIOS

cover "every entry busy with a chosen line still waiting for its result"
  forall e: entry_t do entries[e].valid end
  & exists e: entry_t do entries[e].chosen & !entries[e].result end;

-- PROGRESS

liveness "every accepted request can complete"
  forall e: entry_t do !entries[e].valid end
  & output_count = 0;
