-- Scoreboard and release pipeline cycle by cycle, at reduced size.
--
-- Left out to keep the run within five minutes: the lane output registers
-- and the intake request register (a lane decision or a request lands in the
-- scoreboard arrival registers at the next edge), the delivery pipeline to
-- the lanes, the round-robin pointers (a group takes its lowest eligible
-- entry and the final stage either group), core reset, lane drain and failed
-- results (all in the message model), the beat data itself (the macro read
-- only records whether the slot held the line's own data) and a liveness
-- property (the checker's proof did not finish within the limit at this
-- size). Every result here is a pass, so every burst must carry its own data.
-- A burst has two beats, standing for the first and the fourth.

const
  LANES: 2;
  IDS: 2;
  ENTRIES: 3;            -- group 0 holds entries 0 and 1, group 1 entry 2
  GROUPS: 2;
  LINES: 2;
  CONTEXTS: 2;
  BEATS: 2;
  FIFO_DEPTH: 4;         -- output beat storage, also the release credits
  LINE_SLOTS: 3;         -- lines held by the release path
  ORDER_DEPTH: 3;        -- chosen lines not yet freed

type
  lane_t: 0 .. LANES - 1;
  id_t: scalarset(IDS);
  entry_t: 0 .. ENTRIES - 1;
  group_t: 0 .. GROUPS - 1;
  line_t: 0 .. LINES - 1;
  rank_t: 0 .. ENTRIES - 1;
  beat_t: 0 .. BEATS;
  credit_t: 0 .. FIFO_DEPTH;
  context_index_t: 0 .. CONTEXTS - 1;
  slot_index_t: 0 .. LINE_SLOTS - 1;
  order_index_t: 0 .. ORDER_DEPTH - 1;

  entry_record: record
    valid: boolean;
    id: id_t;
    lane: lane_t;
    line: line_t;
    pending: boolean;
    predecessor: entry_t;
    done: boolean;
    result: boolean;
    chosen: boolean;
    beats_read: boolean;
    rank: rank_t;        -- older lines of the same ID not chosen yet
  end;

  arrival_record: record
    done_valid: boolean;
    done_entry: entry_t;
    result_valid: boolean;
    result_entry: entry_t;
  end;

  context_record: record
    entry: entry_t;
    line: line_t;
    done: boolean;
  end;

  lane_record: record
    count: 0 .. CONTEXTS;
    contexts: array [context_index_t] of context_record;
  end;

  address_record: record
    valid: boolean;
    entry: entry_t;
    lane: lane_t;
    line: line_t;
    last: boolean;
  end;

  line_record: record
    id: id_t;
    entry: entry_t;      -- owner, kept until every beat has been read
    result: boolean;
    read: beat_t;
    arrived: beat_t;
    moved: beat_t;
    ok: boolean;         -- every beat read so far held the owner's data
  end;

var
  -- intake
  entry_free: array [entry_t] of boolean;
  line_free: array [lane_t] of array [line_t] of boolean;

  -- lanes and banks
  lanes: array [lane_t] of lane_record;
  slot_data: array [lane_t] of array [line_t] of entry_t;

  -- scoreboard
  alloc_valid: boolean;
  alloc_entry: entry_t;
  alloc_id: id_t;
  alloc_lane: lane_t;
  alloc_line: line_t;
  arrivals: array [lane_t] of arrival_record;
  entries: array [entry_t] of entry_record;
  tail_valid: array [id_t] of boolean;
  tail: array [id_t] of entry_t;
  group_valid: array [group_t] of boolean;
  group_entry: array [group_t] of entry_t;
  choice_valid: boolean;
  choice_entry: entry_t;
  choice_id: id_t;
  choice_lane: lane_t;
  choice_line: line_t;
  order: array [order_index_t] of entry_t;
  order_count: 0 .. ORDER_DEPTH;
  forwarded: 0 .. ORDER_DEPTH;
  result_out_valid: boolean;
  result_out_entry: entry_t;   -- for checking only
  free_valid: boolean;
  free_entry: entry_t;
  free_lane: lane_t;
  free_line: line_t;

  -- release path
  sequence_active: boolean;
  sequence_entry: entry_t;
  sequence_lane: lane_t;
  sequence_line: line_t;
  sequence_beat: 1 .. BEATS - 1;
  address_stage: address_record;
  macro_valid: boolean;
  macro_last: boolean;
  macro_entry: entry_t;
  read_valid: boolean;         -- read_data_q in the bank pair
  mux_stage2_valid: boolean;
  mux_stage3_valid: boolean;
  read_done_valid: boolean;
  read_done_entry: entry_t;
  slots: array [slot_index_t] of line_record;
  slot_count: 0 .. LINE_SLOTS;
  credits: credit_t;
  out_valid: boolean;
  skid_valid: boolean;

-- START

startstate "reset released"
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
    lanes[l].count := 0;
    undefine arrivals[l];
    arrivals[l].done_valid := false;
    arrivals[l].result_valid := false;
  end;
  for i: id_t do
    tail_valid[i] := false;
    undefine tail[i];
  end;
  alloc_valid := false;
  undefine alloc_entry;
  undefine alloc_id;
  undefine alloc_lane;
  undefine alloc_line;

  for g: group_t do
    group_valid[g] := false;
    undefine group_entry[g];
  end;
  choice_valid := false;
  undefine choice_entry;
  undefine choice_id;
  undefine choice_lane;
  undefine choice_line;
  undefine order;
  order_count := 0;
  forwarded := 0;
  result_out_valid := false;
  undefine result_out_entry;
  free_valid := false;
  undefine free_entry;
  undefine free_lane;
  undefine free_line;

  sequence_active := false;
  undefine sequence_entry;
  undefine sequence_lane;
  undefine sequence_line;
  undefine sequence_beat;
  undefine address_stage;
  address_stage.valid := false;
  macro_valid := false;
  undefine macro_last;
  undefine macro_entry;
  read_valid := false;
  mux_stage2_valid := false;
  mux_stage3_valid := false;
  read_done_valid := false;
  undefine read_done_entry;
  undefine slots;
  slot_count := 0;
  credits := FIFO_DEPTH;
  out_valid := false;
  skid_valid := false;
end;

-- FUNCTIONS

function done_hit(e: entry_t): boolean;
begin
  return exists l: lane_t do
    arrivals[l].done_valid & arrivals[l].done_entry = e
  end;
end;

function eligible(e: entry_t): boolean;
begin
  return entries[e].valid
       & !entries[e].chosen
       & !entries[e].pending
       & (entries[e].done | done_hit(e));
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

-- A result needs its own done first, possibly in the same cycle.
function result_possible(l: lane_t; with_done: boolean): boolean;
begin
  if lanes[l].count = 0 then
    return false;
  end;
  return lanes[l].contexts[0].done | with_done;
end;

function release_ready(): boolean;
begin
  return credits >= BEATS
       & !choice_valid
       & !(sequence_active & sequence_beat != BEATS - 1)
       & slot_count < LINE_SLOTS;
end;

function first_free_entry(): entry_t;
begin
  for e: entry_t do
    if entry_free[e] then
      return e;
    end;
  end;
  error "no free entry";
end;

function first_free_line(l: lane_t): line_t;
begin
  for s: line_t do
    if line_free[l][s] then
      return s;
    end;
  end;
  error "no free line slot";
end;

-- CLOCK EDGE

procedure edge(request: boolean; request_id: id_t; request_lane: lane_t;
               done0: boolean; result0: boolean; done1: boolean; result1: boolean;
               ready: boolean; second_group: boolean);
var
  fire: boolean;
  chosen: entry_t;
  chosen_group: group_t;
  forward: boolean;
  release: boolean;
  bank_read: boolean;
  bank_entry: entry_t;
  bank_lane: lane_t;
  bank_line: line_t;
  bank_last: boolean;
  move: boolean;
  handshake: boolean;
  pending_new: boolean;
  predecessor_new: entry_t;
  rank_new: rank_t;
  e: entry_t;
  s: line_t;
  k: context_index_t;
  found: boolean;
  stored: 0 .. LINE_SLOTS * BEATS;
  lane_done: array [lane_t] of boolean;
  lane_result: array [lane_t] of boolean;
  next_group_valid: array [group_t] of boolean;
  next_group_entry: array [group_t] of entry_t;
  old_choice_valid: boolean;
  old_choice_entry: entry_t;
  old_choice_id: id_t;
  old_result_valid: boolean;
  old_result_entry: entry_t;
  old_free_valid: boolean;
  old_free_entry: entry_t;
  old_free_lane: lane_t;
  old_free_line: line_t;
  old_stage3_valid: boolean;
begin
  lane_done[0] := done0;
  lane_done[1] := done1;
  lane_result[0] := result0;
  lane_result[1] := result1;

  old_choice_valid := choice_valid;
  if choice_valid then
    old_choice_entry := choice_entry;
    old_choice_id := choice_id;
  end;
  old_result_valid := result_out_valid;
  if result_out_valid then
    old_result_entry := result_out_entry;
  end;
  old_free_valid := free_valid;
  if free_valid then
    old_free_entry := free_entry;
    old_free_lane := free_lane;
    old_free_line := free_line;
  end;
  old_stage3_valid := mux_stage3_valid;

  -- COMBINATIONAL

  -- Stage 1: one candidate per group
  for g: group_t do
    next_group_valid[g] := false;
    undefine next_group_entry[g];
  end;
  if eligible(0) then
    next_group_valid[0] := true;
    next_group_entry[0] := 0;
  elsif eligible(1) then
    next_group_valid[0] := true;
    next_group_entry[0] := 1;
  end;
  if eligible(2) then
    next_group_valid[1] := true;
    next_group_entry[1] := 2;
  end;

  -- Stage 2: the choice
  fire := release_ready() & order_count < ORDER_DEPTH
        & (group_valid[0] | group_valid[1]);
  if fire then
    if second_group | !group_valid[0] then
      chosen_group := 1;
    else
      chosen_group := 0;
    end;
    chosen := group_entry[chosen_group];
    next_group_valid[chosen_group] := false;
    undefine next_group_entry[chosen_group];
    assert "stale candidate chosen"
      entries[chosen].valid & !entries[chosen].chosen & !entries[chosen].pending
      & (entries[chosen].done | done_hit(chosen));
    assert "line chosen ahead of an older line of its ID" entries[chosen].rank = 0;
  end;

  -- Result forwarding in choice order
  forward := false;
  if forwarded < order_count then
    e := order[forwarded];
    if entries[e].result then
      forward := true;
    end;
    for l: lane_t do
      if arrivals[l].result_valid & arrivals[l].result_entry = e then
        forward := true;
      end;
    end;
  end;

  -- Free in choice order
  release := false;
  if forwarded > 0 then
    e := order[0];
    if entries[e].beats_read | (read_done_valid & read_done_entry = e) then
      release := true;
    end;
  end;

  -- Bank read
  bank_read := false;
  if choice_valid then
    bank_read := true;
    bank_entry := choice_entry;
    bank_lane := choice_lane;
    bank_line := choice_line;
    bank_last := false;
  elsif sequence_active then
    bank_read := true;
    bank_entry := sequence_entry;
    bank_lane := sequence_lane;
    bank_line := sequence_line;
    bank_last := sequence_beat = BEATS - 1;
  end;

  -- Output stage head, bypassing the FIFO when it is empty
  handshake := out_valid & ready;
  move := false;
  if slot_count > 0 & !skid_valid then
    if slots[0].result then
      if slots[0].arrived > slots[0].moved then
        move := true;
      elsif mux_stage3_valid & slots[0].arrived < BEATS then
        move := true;
      end;
    end;
  end;

  -- SCOREBOARD TABLE

  if alloc_valid then
    assert "entry owned twice" !entries[alloc_entry].valid;
    pending_new := false;
    if tail_valid[alloc_id] then
      pending_new := true;
      predecessor_new := tail[alloc_id];
      if choice_valid then
        if tail[alloc_id] = choice_entry then
          pending_new := false;
          cover "allocation bypasses the choice of its predecessor" true;
        end;
      end;
    end;
    rank_new := 0;
    for f: entry_t do
      if entries[f].valid & !entries[f].chosen then
        if entries[f].id = alloc_id then
          rank_new := rank_new + 1;
        end;
      end;
    end;
    if fire then
      if entries[chosen].id = alloc_id then
        rank_new := rank_new - 1;
      end;
    end;
  end;

  if choice_valid then
    for f: entry_t do
      if entries[f].valid & entries[f].pending then
        if entries[f].predecessor = choice_entry then
          entries[f].pending := false;
          undefine entries[f].predecessor;
        end;
      end;
    end;
    if tail_valid[choice_id] then
      if tail[choice_id] = choice_entry then
        tail_valid[choice_id] := false;
        undefine tail[choice_id];
      end;
    end;
  end;

  for l: lane_t do
    if arrivals[l].done_valid then
      e := arrivals[l].done_entry;
      assert "done for a free entry" entries[e].valid;
      assert "done from another lane" entries[e].lane = l;
      assert "second done" !entries[e].done;
      assert "done after result" !entries[e].result;
      entries[e].done := true;
    end;
  end;
  for l: lane_t do
    if arrivals[l].result_valid then
      e := arrivals[l].result_entry;
      assert "result for a free entry" entries[e].valid;
      assert "result from another lane" entries[e].lane = l;
      assert "result before done" entries[e].done;
      assert "second result" !entries[e].result;
      if entries[e].chosen then
        cover "result arrives after the choice" true;
      end;
      entries[e].result := true;
    end;
    if arrivals[l].done_valid & arrivals[l].result_valid then
      cover "done and result in the same cycle" true;
    end;
  end;

  if read_done_valid then
    assert "read done for a free entry" entries[read_done_entry].valid;
    assert "read done before choice" entries[read_done_entry].chosen;
    entries[read_done_entry].beats_read := true;
  end;

  if fire then
    for f: entry_t do
      if entries[f].valid & !entries[f].chosen & f != chosen then
        if entries[f].id = entries[chosen].id then
          entries[f].rank := entries[f].rank - 1;
        end;
      end;
    end;
    entries[chosen].chosen := true;
    undefine entries[chosen].rank;
  end;

  if alloc_valid then
    if pending_new then
      entries[alloc_entry].predecessor := predecessor_new;
    end;
    tail_valid[alloc_id] := true;
    tail[alloc_id] := alloc_entry;
    entries[alloc_entry].valid := true;
    entries[alloc_entry].id := alloc_id;
    entries[alloc_entry].lane := alloc_lane;
    entries[alloc_entry].line := alloc_line;
    entries[alloc_entry].pending := pending_new;
    entries[alloc_entry].done := false;
    entries[alloc_entry].result := false;
    entries[alloc_entry].chosen := false;
    entries[alloc_entry].beats_read := false;
    entries[alloc_entry].rank := rank_new;
  end;

  -- SCOREBOARD OUTPUTS

  if fire then
    choice_valid := true;
    choice_entry := chosen;
    choice_id := entries[chosen].id;
    choice_lane := entries[chosen].lane;
    choice_line := entries[chosen].line;
  else
    choice_valid := false;
    undefine choice_entry;
    undefine choice_id;
    undefine choice_lane;
    undefine choice_line;
  end;

  if forward then
    result_out_valid := true;
    result_out_entry := order[forwarded];
  else
    result_out_valid := false;
    undefine result_out_entry;
  end;

  if release then
    e := order[0];
    free_valid := true;
    free_entry := e;
    free_lane := entries[e].lane;
    free_line := entries[e].line;
    undefine entries[e];
    entries[e].valid := false;
  else
    free_valid := false;
    undefine free_entry;
    undefine free_lane;
    undefine free_line;
  end;

  if forward then
    forwarded := forwarded + 1;
  end;
  if release then
    for m: order_index_t do
      if m + 1 < order_count then
        order[m] := order[m + 1];
      end;
    end;
    order_count := order_count - 1;
    undefine order[order_count];
    forwarded := forwarded - 1;
  end;
  if fire then
    order[order_count] := chosen;
    order_count := order_count + 1;
  end;

  for g: group_t do
    group_valid[g] := next_group_valid[g];
    if next_group_valid[g] then
      group_entry[g] := next_group_entry[g];
    else
      undefine group_entry[g];
    end;
  end;

  -- RELEASE PATH

  if old_choice_valid then
    sequence_active := true;
    sequence_entry := bank_entry;
    sequence_lane := bank_lane;
    sequence_line := bank_line;
    sequence_beat := 1;
  elsif sequence_active & sequence_beat < BEATS - 1 then
    sequence_beat := sequence_beat + 1;
  else
    sequence_active := false;
    undefine sequence_entry;
    undefine sequence_lane;
    undefine sequence_line;
    undefine sequence_beat;
  end;

  mux_stage3_valid := mux_stage2_valid;
  mux_stage2_valid := read_valid;
  read_valid := macro_valid;
  read_done_valid := macro_valid & macro_last;
  if read_done_valid then
    read_done_entry := macro_entry;
  else
    undefine read_done_entry;
  end;

  -- Macro read of the line slot
  if address_stage.valid then
    for m: context_index_t do
      if m < lanes[address_stage.lane].count then
        if lanes[address_stage.lane].contexts[m].line = address_stage.line then
          assert "line slot read while it is written"
            lanes[address_stage.lane].contexts[m].done;
        end;
      end;
    end;
    found := false;
    for m: slot_index_t do
      if !found & m < slot_count then
        if slots[m].read < BEATS then
          found := true;
          assert "beat read for another line" slots[m].entry = address_stage.entry;
          if isundefined(slot_data[address_stage.lane][address_stage.line]) then
            slots[m].ok := false;
          elsif slot_data[address_stage.lane][address_stage.line] != address_stage.entry then
            slots[m].ok := false;
          end;
          slots[m].read := slots[m].read + 1;
          if slots[m].read = BEATS then
            undefine slots[m].entry;
          end;
        end;
      end;
    end;
    assert "beat read with no line waiting" found;
    macro_valid := true;
    macro_last := address_stage.last;
    macro_entry := address_stage.entry;
  else
    macro_valid := false;
    undefine macro_last;
    undefine macro_entry;
  end;

  if bank_read then
    address_stage.valid := true;
    address_stage.entry := bank_entry;
    address_stage.lane := bank_lane;
    address_stage.line := bank_line;
    address_stage.last := bank_last;
  else
    undefine address_stage;
    address_stage.valid := false;
  end;

  -- Line slots: result, arriving beat, moved beat
  if old_result_valid then
    found := false;
    for m: slot_index_t do
      if !found & m < slot_count then
        if !slots[m].result then
          found := true;
          if !isundefined(slots[m].entry) then
            assert "result forwarded to another line" slots[m].entry = old_result_entry;
          end;
          slots[m].result := true;
        end;
      end;
    end;
    assert "result forwarded with no line waiting" found;
  end;

  if old_stage3_valid then
    found := false;
    for m: slot_index_t do
      if !found & m < slot_count then
        if slots[m].arrived < BEATS then
          found := true;
          assert "beat arrives before it is read" slots[m].arrived < slots[m].read;
          slots[m].arrived := slots[m].arrived + 1;
        end;
      end;
    end;
    assert "beat with no line waiting" found;
  end;

  stored := 0;
  for m: slot_index_t do
    if m < slot_count then
      stored := stored + slots[m].arrived - slots[m].moved;
    end;
  end;
  if move then
    stored := stored - 1;
  end;
  assert "output FIFO overflow" stored <= FIFO_DEPTH;

  if move then
    slots[0].moved := slots[0].moved + 1;
    if slots[0].moved = BEATS then
      assert "OKAY burst with another line's data" slots[0].ok;
      for m: slot_index_t do
        if m + 1 < slot_count then
          slots[m] := slots[m + 1];
        end;
      end;
      slot_count := slot_count - 1;
      undefine slots[slot_count];
    end;
  end;

  if old_choice_valid then
    k := 0;
    slots[slot_count].id := old_choice_id;
    slots[slot_count].entry := old_choice_entry;
    slots[slot_count].result := false;
    slots[slot_count].read := 0;
    slots[slot_count].arrived := 0;
    slots[slot_count].moved := 0;
    slots[slot_count].ok := true;
    slot_count := slot_count + 1;
  end;

  -- Skid buffer and AXI output
  if move then
    if out_valid & !handshake then
      skid_valid := true;
    else
      out_valid := true;
    end;
  elsif handshake then
    if skid_valid then
      skid_valid := false;
    else
      out_valid := false;
    end;
  end;

  if old_choice_valid then
    credits := credits - BEATS;
  end;
  if handshake then
    credits := credits + 1;
  end;

  -- LANES

  for l: lane_t do
    if lane_done[l] then
      k := first_waiting(l);
      slot_data[l][lanes[l].contexts[k].line] := lanes[l].contexts[k].entry;
      lanes[l].contexts[k].done := true;
      arrivals[l].done_valid := true;
      arrivals[l].done_entry := lanes[l].contexts[k].entry;
    else
      arrivals[l].done_valid := false;
      undefine arrivals[l].done_entry;
    end;

    if lane_result[l] then
      arrivals[l].result_valid := true;
      arrivals[l].result_entry := lanes[l].contexts[0].entry;
      for m: context_index_t do
        if m + 1 < lanes[l].count then
          lanes[l].contexts[m] := lanes[l].contexts[m + 1];
        end;
      end;
      lanes[l].count := lanes[l].count - 1;
      undefine lanes[l].contexts[lanes[l].count];
    else
      arrivals[l].result_valid := false;
      undefine arrivals[l].result_entry;
    end;
  end;

  -- INTAKE

  if old_free_valid then
    assert "entry freed twice" !entry_free[old_free_entry];
    assert "line slot freed twice" !line_free[old_free_lane][old_free_line];
  end;

  if request then
    e := first_free_entry();
    s := first_free_line(request_lane);
    entry_free[e] := false;
    line_free[request_lane][s] := false;
    alloc_valid := true;
    alloc_entry := e;
    alloc_id := request_id;
    alloc_lane := request_lane;
    alloc_line := s;
    k := lanes[request_lane].count;
    lanes[request_lane].contexts[k].entry := e;
    lanes[request_lane].contexts[k].line := s;
    lanes[request_lane].contexts[k].done := false;
    lanes[request_lane].count := k + 1;
  else
    alloc_valid := false;
    undefine alloc_entry;
    undefine alloc_id;
    undefine alloc_lane;
    undefine alloc_line;
  end;

  if old_free_valid then
    entry_free[old_free_entry] := true;
    line_free[old_free_lane][old_free_line] := true;
    undefine slot_data[old_free_lane][old_free_line];
  end;
end;

-- INPUTS

-- Each rule is one clock edge with its inputs: a request (the intake takes
-- the lowest free entry and line slot, like its priority encoders), a done
-- and a result from each lane, axi_rready, and the group taken by the final
-- arbiter stage when both groups offer a line.
ruleset done0: boolean; result0: boolean; done1: boolean; result1: boolean;
        ready: boolean; second_group: boolean do
  rule "clock"
    (!done0 | waiting(0))
    & (!done1 | waiting(1))
    & (!result0 | result_possible(0, done0))
    & (!result1 | result_possible(1, done1))
    & (ready -> out_valid)
    & (second_group -> (group_valid[0] & group_valid[1]))
  ==>
  var
    unused_id: id_t;
  begin
    edge(false, unused_id, 0, done0, result0, done1, result1, ready, second_group);
  end;

  ruleset i: id_t; l: lane_t do
    rule "clock with request"
      (!done0 | waiting(0))
      & (!done1 | waiting(1))
      & (!result0 | result_possible(0, done0))
      & (!result1 | result_possible(1, done1))
      & (ready -> out_valid)
      & (second_group -> (group_valid[0] & group_valid[1]))
      & lanes[l].count < CONTEXTS
      & (exists e: entry_t do entry_free[e] end)
      & (exists s: line_t do line_free[l][s] end)
    ==>
    begin
      edge(true, i, l, done0, result0, done1, result1, ready, second_group);
    end;
  end;
end;

-- OWNERSHIP

invariant "every live context owns its entry and line slot"
  forall l: lane_t do
    forall k: context_index_t do
      k < lanes[l].count ->
        ((entries[lanes[l].contexts[k].entry].valid
          & entries[lanes[l].contexts[k].entry].lane = l
          & entries[lanes[l].contexts[k].entry].line = lanes[l].contexts[k].line
          & !entries[lanes[l].contexts[k].entry].result)
         | (alloc_valid & alloc_entry = lanes[l].contexts[k].entry))
    end
  end;

invariant "a result on its way belongs to a live entry of its lane"
  forall l: lane_t do
    arrivals[l].result_valid ->
      (entries[arrivals[l].result_entry].valid
       & entries[arrivals[l].result_entry].lane = l
       & !entries[arrivals[l].result_entry].result)
  end;

invariant "a line slot has at most one entry"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & entries[e].valid & entries[f].valid)
        -> !(entries[e].lane = entries[f].lane & entries[e].line = entries[f].line)
    end
  end;

invariant "entry free list matches the table"
  forall e: entry_t do
    entry_free[e] =
      !(entries[e].valid
        | (alloc_valid & alloc_entry = e)
        | (free_valid & free_entry = e))
  end;

invariant "line slot free list matches the table"
  forall l: lane_t do
    forall s: line_t do
      line_free[l][s] =
        !((exists e: entry_t do
             entries[e].valid & entries[e].lane = l & entries[e].line = s
           end)
          | (alloc_valid & alloc_lane = l & alloc_line = s)
          | (free_valid & free_lane = l & free_line = s))
    end
  end;

-- SCENARIOS

cover "line chosen while an allocation for its ID is on its way"
  choice_valid & alloc_valid & alloc_id = choice_id;

cover "every entry busy with a chosen line still waiting for its result"
  forall e: entry_t do entries[e].valid end
  & exists e: entry_t do entries[e].chosen & !entries[e].result end;

cover "burst held in the skid buffer"
  skid_valid;

-- LINKS AND CREDITS

invariant "a waiting entry hangs on a live, unchosen predecessor of its ID"
  forall e: entry_t do
    (entries[e].valid & entries[e].pending) ->
      (entries[entries[e].predecessor].valid
       & entries[entries[e].predecessor].id = entries[e].id
       & (!entries[entries[e].predecessor].chosen
          | (choice_valid & choice_entry = entries[e].predecessor)))
  end;

invariant "an ID tail is a live entry of that ID not chosen before this cycle"
  forall i: id_t do
    tail_valid[i] ->
      (entries[tail[i]].valid
       & entries[tail[i]].id = i
       & (!entries[tail[i]].chosen | (choice_valid & choice_entry = tail[i])))
  end;

invariant "every chosen entry is in the release order"
  forall e: entry_t do
    (entries[e].valid & entries[e].chosen) ->
      exists m: order_index_t do m < order_count & order[m] = e end
  end;

invariant "a chosen line finds its credits"
  choice_valid -> credits >= BEATS;

invariant "release credits are conserved"
  credits
  + (out_valid ? 1 : 0)
  + (skid_valid ? 1 : 0)
  + (slot_count > 0 ? BEATS - slots[0].moved : 0)
  + (slot_count > 1 ? BEATS - slots[1].moved : 0)
  + (slot_count > 2 ? BEATS - slots[2].moved : 0)
  = FIFO_DEPTH;
