const
  STREAMS: 2;
  SLICES: 2;
  STOP: 2;
  WRITER_STOP: 4;
  RESERVE: STOP + 1;
  THRESHOLD: 2;
  STORE_SIZE: THRESHOLD + RESERVE;
  SEQ_SIZE: 3;
  WINDOW: 6;
  WAIT_LIMIT: 38;
  HOLD_LIMIT: 5;
  IN_FLIGHT: 40;

type
  stream_t: scalarset(STREAMS);
  seq_t: 0..SEQ_SIZE - 1;
  backlog_t: 0..STORE_SIZE;
  slot_t: 0..STORE_SIZE - 1;
  slice_t: 0..SLICES - 1;
  stalls_t: array[stream_t] of boolean;

  chunk_t: record
    valid: boolean;
    stream: stream_t;
    seq: seq_t;
  end;

  entry_t: record
    seq: seq_t;
  end;

  stage_t: record
    dn: chunk_t;
    store: array[stream_t] of array[slot_t] of entry_t;
    backlog: array[stream_t] of backlog_t;
    dn_stall: stalls_t;
    stall_last: stalls_t;
    stall_before: stalls_t;
    up_stall: stalls_t;
    passed: stalls_t;
    next: stream_t;
    wait: array[stream_t] of 0..WAIT_LIMIT + 1;
  end;

var
  fair: boolean;
  slice: array[slice_t] of stage_t;
  dispatch: chunk_t;
  pointer: stream_t;
  passed: stalls_t;
  ustall_last: stalls_t;
  up_seen: array[slice_t] of array[stream_t] of array[1..STOP] of boolean;
  wr_seen: array[stream_t] of array[1..WRITER_STOP - 2] of boolean;
  since_run: array[stream_t] of 1..WINDOW - 4;
  held_for: array[stream_t] of 0..HOLD_LIMIT;
  next_seq: array[stream_t] of seq_t;
  in_flight: array[stream_t] of 0..IN_FLIGHT;

-- round-robin order of two streams
function other(s: stream_t): stream_t;
begin
  for u: stream_t do
    if u != s then
      return u;
    end;
  end;
  return s;
end;

-- writer pins: no stream, stream one, or every stream stalled
function pin(count: 0..STREAMS; one: stream_t; s: stream_t): boolean;
begin
  return count = STREAMS | (count = 1 & s = one);
end;

procedure release(var c: chunk_t);
begin
  c.valid := false;
  undefine c.stream;
  undefine c.seq;
end;

-- the oldest entry of stream s leaves the store
procedure pop(var st: stage_t; s: stream_t; var c: chunk_t);
begin
  assert st.backlog[s] > 0 "pop from an empty store";
  c.valid := true;
  c.stream := s;
  c.seq := st.store[s][0].seq;
  for i := 1 to STORE_SIZE - 1 do
    if i < st.backlog[s] then
      st.store[s][i - 1] := st.store[s][i];
    end;
  end;
  st.backlog[s] := st.backlog[s] - 1;
  undefine st.store[s][st.backlog[s]];
end;

procedure push(var st: stage_t; c: chunk_t);
begin
  assert st.backlog[c.stream] < STORE_SIZE "store overflow";
  st.store[c.stream][st.backlog[c.stream]].seq := c.seq;
  st.backlog[c.stream] := st.backlog[c.stream] + 1;
end;

-- one edge of a slice; x is the chunk that reaches the output stage, stall_in the dn_stall pins
procedure step(var st: stage_t; x: chunk_t; stall_in: stalls_t);
var
  out: chunk_t;
  blocked: stalls_t;
  ready: stalls_t;
  left: stalls_t;
  old_backlog: array[stream_t] of backlog_t;
  scanned: stalls_t;
  any_ready: boolean;
  claimed: boolean;
  found: boolean;
  pick: stream_t;
  t: stream_t;
begin
  any_ready := false;
  claimed := false;
  for s: stream_t do
    blocked[s] := st.dn_stall[s] | st.stall_last[s] | st.stall_before[s];
    ready[s] := st.backlog[s] > 0 & !blocked[s];
    left[s] := false;
    scanned[s] := false;
    old_backlog[s] := st.backlog[s];
    if ready[s] then
      any_ready := true;
      if st.passed[s] then
        claimed := true;
      end;
    end;
  end;

  -- output stage
  release(out);
  if any_ready then
    found := false;
    t := st.next;
    for i := 1 to STREAMS do
      if !found & ready[t] & (st.passed[t] | !claimed) then
        pick := t;
        found := true;
      end;
      t := other(t);
    end;
    pop(st, pick, out);
    left[pick] := true;

    -- a claimed pick leaves the pointer, a turn passes the streams before it
    if !claimed then
      if pick != st.next then
        scanned[st.next] := true;
      end;
      st.next := other(pick);
    end;
    if x.valid then
      push(st, x);
    end;
  elsif x.valid then
    if blocked[x.stream] | st.backlog[x.stream] > 0 then
      push(st, x);
    else
      out := x;
    end;
  end;

  if out.valid then
    assert !blocked[out.stream] "chunk of a blocked stream left";
  end;

  -- age of the oldest stored chunk
  if fair then
    for s: stream_t do
      if old_backlog[s] > 0 & !left[s] then
        if st.wait[s] <= WAIT_LIMIT then
          st.wait[s] := st.wait[s] + 1;
        end;
      else
        st.wait[s] := 0;
      end;
    end;
  end;

  -- registers
  st.dn := out;
  for s: stream_t do
    st.passed[s] := (st.passed[s] | (scanned[s] & old_backlog[s] > 0 & blocked[s])) & !left[s];
    st.up_stall[s] := st.dn_stall[s] | old_backlog[s] >= THRESHOLD;
    st.stall_before[s] := st.stall_last[s];
    st.stall_last[s] := st.dn_stall[s];
  end;
  st.dn_stall := stall_in;
end;

-- subtract one from every sequence number of stream s
procedure renumber_chunk(var c: chunk_t; s: stream_t);
begin
  if c.valid then
    if c.stream = s then
      c.seq := (c.seq + SEQ_SIZE - 1) % SEQ_SIZE;
    end;
  end;
end;

procedure renumber(s: stream_t);
begin
  renumber_chunk(dispatch, s);
  for k: slice_t do
    renumber_chunk(slice[k].dn, s);
    for i: slot_t do
      if i < slice[k].backlog[s] then
        slice[k].store[s][i].seq := (slice[k].store[s][i].seq + SEQ_SIZE - 1) % SEQ_SIZE;
      end;
    end;
  end;
  next_seq[s] := (next_seq[s] + SEQ_SIZE - 1) % SEQ_SIZE;
end;

function count_chunk(c: chunk_t; s: stream_t): 0..1;
begin
  if c.valid then
    if c.stream = s then
      return 1;
    end;
  end;
  return 0;
end;

function present(s: stream_t): 0..IN_FLIGHT;
var n: 0..IN_FLIGHT;
begin
  n := count_chunk(dispatch, s);
  for k: slice_t do
    n := n + count_chunk(slice[k].dn, s) + slice[k].backlog[s];
  end;
  return n;
end;

-- reset values; the dn_stall register of the last slice has none and follows the pins
ruleset mode: boolean; count: 0..STREAMS; one: stream_t; first: stream_t do
startstate "reset"
  fair := mode;
  for k: slice_t do
    release(slice[k].dn);
    for s: stream_t do
      slice[k].backlog[s] := 0;
      for i: slot_t do
        undefine slice[k].store[s][i];
      end;
      slice[k].dn_stall[s] := true;
      slice[k].stall_last[s] := true;
      slice[k].stall_before[s] := true;
      slice[k].up_stall[s] := true;
      slice[k].passed[s] := false;
      if fair then
        slice[k].wait[s] := 0;
      else
        undefine slice[k].wait[s];
      end;

      -- slice 0 is checked at the dispatcher
      for i := 1 to STOP do
        if k > 0 then
          up_seen[k][s][i] := true;
        else
          undefine up_seen[k][s][i];
        end;
      end;
    end;
    slice[k].next := first;
  end;
  release(dispatch);
  pointer := first;
  for s: stream_t do
    slice[SLICES - 1].dn_stall[s] := pin(count, one, s);
    passed[s] := false;
    ustall_last[s] := true;
    for i := 1 to WRITER_STOP - 2 do
      wr_seen[s][i] := true;
    end;
    wr_seen[s][1] := pin(count, one, s);
    since_run[s] := WINDOW - 4;
    held_for[s] := 0;
    next_seq[s] := 0;
    in_flight[s] := 0;
  end;
end;
end;

-- one clock edge; every ingress queue holds a chunk
procedure clock(wr_stall: stalls_t);
var
  stall_in: stalls_t;
  stall_out: array[slice_t] of stalls_t;
  sample: stalls_t;
  held: stalls_t;
  claimed: boolean;
  found: boolean;
  chosen: stream_t;
  t: stream_t;
  out: chunk_t;
  choice: chunk_t;
begin
  for s: stream_t do
    sample[s] := slice[0].up_stall[s];
    held[s] := sample[s] | ustall_last[s];
    if !wr_stall[s] then
      held_for[s] := 0;
    elsif held_for[s] < HOLD_LIMIT then
      held_for[s] := held_for[s] + 1;
    end;
  end;

  -- the egress registers put the chunk in dn of the last slice on m_axis two cycles later
  out := slice[SLICES - 1].dn;
  if out.valid then
    assert !wr_seen[out.stream][WRITER_STOP - 2] "chunk at m_axis against wr_stall";
    assert out.seq = 0 "chunk at m_axis out of order";
    assert in_flight[out.stream] > 0 "chunk at m_axis never sent";
    in_flight[out.stream] := in_flight[out.stream] - 1;
    renumber(out.stream);
  end;

  -- stall rule at the up port of every slice after the first
  for k: slice_t do
    if k > 0 then
      if slice[k - 1].dn.valid then
        assert !up_seen[k][slice[k - 1].dn.stream][STOP] "chunk sent against up_stall";
      end;
      for s: stream_t do
        for i := STOP to 2 by -1 do
          up_seen[k][s][i] := up_seen[k][s][i - 1];
        end;
        up_seen[k][s][1] := slice[k].up_stall[s];
      end;
    end;
  end;

  -- slices, downstream first so that each takes the dn register of the one before it
  for k: slice_t do
    stall_out[k] := slice[k].up_stall;
  end;
  for k := SLICES - 1 to 0 by -1 do
    if k = SLICES - 1 then
      stall_in := wr_stall;
    else
      stall_in := stall_out[k + 1];
    end;
    if k = 0 then
      step(slice[k], dispatch, stall_in);
    else
      step(slice[k], slice[k - 1].dn, stall_in);
    end;
  end;

  -- dispatcher
  claimed := false;
  for s: stream_t do
    if !held[s] & passed[s] then
      claimed := true;
    end;
  end;
  found := false;
  t := pointer;
  for i := 1 to STREAMS do
    if !found & !held[t] & (passed[t] | !claimed) then
      chosen := t;
      found := true;
    end;
    t := other(t);
  end;

  release(choice);
  if found then
    assert !ustall_last[chosen] "chunk sent against up_stall";
    assert held_for[chosen] < HOLD_LIMIT "dispatcher sent a stream that the writer holds";

    -- a held stream passed over on the way to the chosen one keeps a claim,
    -- and a claimed slot leaves the pointer
    if claimed then
      passed[chosen] := false;
    else
      if chosen != pointer & held[pointer] then
        passed[pointer] := true;
      end;
      pointer := other(chosen);
    end;

    choice.valid := true;
    choice.stream := chosen;
    choice.seq := next_seq[chosen];
    next_seq[chosen] := (next_seq[chosen] + 1) % SEQ_SIZE;
    in_flight[chosen] := in_flight[chosen] + 1;
  end;
  dispatch := choice;
  ustall_last := sample;

  -- writer history
  for s: stream_t do
    if !wr_stall[s] & !wr_seen[s][1] & !wr_seen[s][2] then
      since_run[s] := 1;
    elsif since_run[s] < WINDOW - 4 then
      since_run[s] := since_run[s] + 1;
    end;
    for i := WRITER_STOP - 2 to 2 by -1 do
      wr_seen[s][i] := wr_seen[s][i - 1];
    end;
    wr_seen[s][1] := wr_stall[s];
  end;
end;

-- A fair writer leaves each bit low for three cycles in a row in every WINDOW
-- cycles. With WINDOW at 6 it raises a bit only after three low cycles.
rule "clock, no stall"
  true
==>
var pins: stalls_t;
begin
  for s: stream_t do
    pins[s] := false;
  end;
  clock(pins);
end;

ruleset one: stream_t do
rule "clock, one stream stalled"
  !fair | since_run[one] <= WINDOW - 5
==>
var pins: stalls_t;
begin
  for s: stream_t do
    pins[s] := s = one;
  end;
  clock(pins);
end;
end;

rule "clock, every stream stalled"
  !fair | forall s: stream_t do since_run[s] <= WINDOW - 5 end
==>
var pins: stalls_t;
begin
  for s: stream_t do
    pins[s] := true;
  end;
  clock(pins);
end;

invariant "no chunk lost or duplicated"
  forall s: stream_t do present(s) = in_flight[s] end;

invariant "oldest stored chunk waits at most WAIT_LIMIT edges"
  !fair | forall k: slice_t do forall s: stream_t do slice[k].wait[s] <= WAIT_LIMIT end end;
