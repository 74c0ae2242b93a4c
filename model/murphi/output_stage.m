const
  STREAMS: 2;
  MASKS: 4;
  LATE: 2;
  THRESHOLD: 2;
  STORE_SIZE: THRESHOLD + LATE + 1;
  SEQ_SIZE: 8;

type
  stream_t: 0..STREAMS - 1;
  seq_t: 0..SEQ_SIZE - 1;
  slot_t: 0..STORE_SIZE - 1;
  backlog_t: 0..STORE_SIZE;
  mask_t: 0..MASKS - 1;
  source_t: enum { PASS, MEMORY, BYPASS };

  -- one macro read, resolved at the edge that registers its address
  read_t: record
    valid: boolean;
    stream: stream_t;
    value: seq_t;
  end;

  write_t: record
    valid: boolean;
    stream: stream_t;
    slot: slot_t;
    meta: seq_t;
  end;

  out_t: record
    valid: boolean;
    stream: stream_t;
    seq: seq_t;
    source: source_t;
  end;

  arrival_t: record
    valid: boolean;
    stream: stream_t;
    seq: seq_t;
  end;

var
  mem_meta: array[stream_t] of array[slot_t] of seq_t;
  mem_data: array[stream_t] of array[slot_t] of seq_t;
  read_slot: array[stream_t] of slot_t;
  backlog: array[stream_t] of backlog_t;
  head: array[stream_t] of seq_t;
  meta_read: read_t;
  data_read: read_t;
  capture: write_t;
  capture_data: seq_t;
  dn: out_t;
  in_data: arrival_t;
  dn_stall: array[stream_t] of boolean;
  stall_last: array[stream_t] of boolean;
  stall_before: array[stream_t] of boolean;
  up_stall: array[stream_t] of boolean;
  up_seen: array[stream_t] of array[1..LATE] of boolean;
  passed: array[stream_t] of boolean;
  next: stream_t;
  in_next: array[stream_t] of seq_t;

function bit(mask: mask_t; s: stream_t): boolean;
var m: mask_t;
begin
  m := mask;
  for i: stream_t do
    if i < s then
      m := m / 2;
    end;
  end;
  return m % 2 = 1;
end;

procedure idle(var r: read_t);
begin
  r.valid := false;
  undefine r.stream;
  undefine r.value;
end;

-- read of slot in the macros of stream s; the macro gives no value for an entry
-- written at the same edge
procedure issue(var r: read_t; s: stream_t; slot: slot_t; written: write_t; data: boolean);
begin
  r.valid := true;
  r.stream := s;
  undefine r.value;
  if !(written.valid & written.stream = s & written.slot = slot) then
    if data then
      if !isundefined(mem_data[s][slot]) then
        r.value := mem_data[s][slot];
      end;
    else
      if !isundefined(mem_meta[s][slot]) then
        r.value := mem_meta[s][slot];
      end;
    end;
  end;
end;

function before(v: seq_t): seq_t;
begin
  return (v + SEQ_SIZE - 1) % SEQ_SIZE;
end;

-- subtract one from every sequence number of stream s, so the chunk expected next has number 0
procedure renumber(s: stream_t; bypassed: boolean);
begin
  for i: slot_t do
    if !isundefined(mem_meta[s][i]) then
      mem_meta[s][i] := before(mem_meta[s][i]);
    end;
    if !isundefined(mem_data[s][i]) then
      mem_data[s][i] := before(mem_data[s][i]);
    end;
  end;
  if !isundefined(head[s]) then
    head[s] := before(head[s]);
  end;
  if capture.valid & capture.stream = s then
    capture.meta := before(capture.meta);
  end;
  if bypassed & !isundefined(capture_data) then
    capture_data := before(capture_data);
  end;
  if meta_read.valid & meta_read.stream = s & !isundefined(meta_read.value) then
    meta_read.value := before(meta_read.value);
  end;
  if data_read.valid & data_read.stream = s & !isundefined(data_read.value) then
    data_read.value := before(data_read.value);
  end;
  if dn.valid & dn.stream = s then
    dn.seq := before(dn.seq);
  end;
  if in_data.valid & in_data.stream = s then
    in_data.seq := before(in_data.seq);
  end;
  in_next[s] := before(in_next[s]);
end;

ruleset writer: mask_t do
startstate "reset"
  for s: stream_t do
    for i: slot_t do
      undefine mem_meta[s][i];
      undefine mem_data[s][i];
    end;
    read_slot[s] := 0;
    backlog[s] := 0;
    undefine head[s];
    dn_stall[s] := bit(writer, s);
    stall_last[s] := true;
    stall_before[s] := true;
    up_stall[s] := true;
    for i := 1 to LATE do
      up_seen[s][i] := true;
    end;
    passed[s] := false;
    in_next[s] := 0;
  end;
  idle(meta_read);
  idle(data_read);
  capture.valid := false;
  undefine capture.stream;
  undefine capture.slot;
  undefine capture.meta;
  undefine capture_data;
  dn.valid := false;
  undefine dn.stream;
  undefine dn.seq;
  undefine dn.source;
  in_data.valid := false;
  undefine in_data.stream;
  undefine in_data.seq;
  next := 0;
end;
end;

-- arrival: 0 free slot, 1 + s a chunk of stream s; writer drives dn_stall
ruleset arrival: 0..STREAMS; writer: mask_t do
rule "clock"
  arrival = 0 | !up_seen[arrival - 1][LATE]
==>
var
  x: arrival_t;
  written: write_t;
  forwarded: read_t;
  out: out_t;
  blocked: array[stream_t] of boolean;
  ready: array[stream_t] of boolean;
  scanned: array[stream_t] of boolean;
  old_backlog: array[stream_t] of backlog_t;
  any_ready: boolean;
  claimed: boolean;
  found: boolean;
  take: boolean;
  single: boolean;
  double: boolean;
  last_capture: boolean;
  swap: boolean;
  bypass: boolean;
  from_arrival: boolean;
  from_capture: boolean;
  t: stream_t;
  u: stream_t;
  meta: seq_t;
begin
  -- data cycle of the chunk in dn_meta
  if dn.valid then
    if dn.source = PASS then
      assert in_data.valid & in_data.stream = dn.stream & in_data.seq = dn.seq "passed chunk left with other data";
    elsif dn.source = MEMORY then
      assert data_read.valid & data_read.stream = dn.stream "no store read for a stored chunk";
      assert !isundefined(data_read.value) "stored chunk left with undefined data";
      assert data_read.value = dn.seq "stored chunk left with other data";
    else
      assert !isundefined(capture_data) "bypassed chunk left with undefined data";
      assert capture_data = dn.seq "bypassed chunk left with other data";
    end;
  end;
  idle(data_read);
  undefine capture_data;

  -- capture of the previous metadata cycle is written with its data at this edge
  written := capture;
  if capture.valid then
    assert in_data.valid & in_data.stream = capture.stream & in_data.seq = capture.meta "capture without its data";
  end;

  -- the metadata read issued at the last edge is on the macro output
  forwarded := meta_read;
  idle(meta_read);

  -- arriving metadata
  x.valid := arrival > 0;
  if x.valid then
    x.stream := arrival - 1;
    x.seq := in_next[x.stream];
    in_next[x.stream] := (in_next[x.stream] + 1) % SEQ_SIZE;
  else
    undefine x.stream;
    undefine x.seq;
  end;

  -- stream state
  any_ready := false;
  claimed := false;
  for s: stream_t do
    blocked[s] := dn_stall[s] | stall_last[s] | stall_before[s];
    ready[s] := backlog[s] > 0 & !blocked[s];
    old_backlog[s] := backlog[s];
    scanned[s] := false;
    if ready[s] then
      any_ready := true;
      if passed[s] then
        claimed := true;
      end;
    end;
  end;

  take := false;
  if x.valid then
    take := blocked[x.stream] | backlog[x.stream] > 0 | any_ready;
    cover "chunk of a free-running stream captured" take & !blocked[x.stream] & backlog[x.stream] = 0;
  end;

  out.valid := false;
  undefine out.stream;
  undefine out.seq;
  undefine out.source;
  if x.valid & !take then
    out.valid := true;
    out.stream := x.stream;
    out.seq := x.seq;
    out.source := PASS;
  end;

  -- oldest chunk of one ready stream leaves, claims first
  if any_ready then
    found := false;
    for i := 0 to STREAMS - 1 do
      u := (next + i) % STREAMS;
      if !found & ready[u] & (passed[u] | !claimed) then
        t := u;
        found := true;
      end;
    end;
    cover "stream with a claim chosen" claimed;

    -- a claimed pick leaves the pointer, a turn passes the streams before it
    if !claimed then
      for i := 0 to STREAMS - 1 do
        u := (next + i) % STREAMS;
        if (t - next + STREAMS) % STREAMS > i then
          scanned[u] := true;
        end;
      end;
      next := (t + 1) % STREAMS;
    end;

    single := backlog[t] = 1;
    double := backlog[t] = 2;
    last_capture := capture.valid & capture.stream = t;
    swap := take & x.stream = t;
    bypass := single & last_capture;
    from_arrival := swap & single;
    from_capture := double & last_capture;

    -- metadata from the read issued at the last edge, else from the head register
    undefine meta;
    if forwarded.valid & forwarded.stream = t then
      if !isundefined(forwarded.value) then
        meta := forwarded.value;
      end;
      cover "metadata forwarded from the last read" true;
    elsif !isundefined(head[t]) then
      meta := head[t];
    end;
    assert !isundefined(meta) "head register empty in the metadata cycle of a stored chunk";
    assert meta = 0 "head register holds other metadata";

    out.valid := true;
    out.stream := t;
    out.seq := meta;
    if bypass then
      out.source := BYPASS;
      if in_data.valid then
        capture_data := in_data.seq;
      end;
    else
      out.source := MEMORY;
      issue(data_read, t, read_slot[t], written, true);
    end;
    if !single & !from_capture then
      issue(meta_read, t, (read_slot[t] + 1) % STORE_SIZE, written, false);
    end;

    if take & x.stream != t then
      cover "exchange" true;
      cover "exchange with bypass" bypass;
      cover "exchange with head from capture registers" from_capture;
      cover "exchange with head from the last read" !single & !from_capture;
    end;
    cover "swap with head from arrival" from_arrival;
    cover "swap with head from capture registers" swap & from_capture;
  end;

  -- head registers
  for s: stream_t do
    if any_ready & s = t & from_arrival then
      head[s] := x.seq;
    elsif any_ready & s = t & from_capture then
      head[s] := capture.meta;
    elsif any_ready & s = t then
      -- the RTL keeps the old value until the read issued at this edge answers;
      -- it is cleared here so that any use of it fails
      undefine head[s];
    elsif take & x.stream = s & backlog[s] = 0 then
      head[s] := x.seq;
    elsif forwarded.valid & forwarded.stream = s & !isundefined(forwarded.value) then
      head[s] := forwarded.value;
    end;
  end;

  -- store write, then the leaving entry is gone
  if written.valid then
    mem_meta[written.stream][written.slot] := written.meta;
    mem_data[written.stream][written.slot] := in_data.seq;
  end;
  if any_ready then
    undefine mem_meta[t][read_slot[t]];
    undefine mem_data[t][read_slot[t]];
    read_slot[t] := (read_slot[t] + 1) % STORE_SIZE;
    backlog[t] := backlog[t] - 1;
  end;

  -- capture registers
  capture.valid := take;
  if take then
    assert backlog[x.stream] < STORE_SIZE "store overflow";
    cover "store full" backlog[x.stream] = STORE_SIZE - 1;
    capture.stream := x.stream;
    capture.slot := (read_slot[x.stream] + backlog[x.stream]) % STORE_SIZE;
    capture.meta := x.seq;
    backlog[x.stream] := backlog[x.stream] + 1;
  else
    undefine capture.stream;
    undefine capture.slot;
    undefine capture.meta;
  end;

  if out.valid then
    assert !blocked[out.stream] "chunk of a blocked stream left";
    assert out.seq = 0 "chunk left out of order";
  end;

  -- registers
  dn := out;
  in_data := x;
  for s: stream_t do
    passed[s] := (passed[s] | (scanned[s] & old_backlog[s] > 0 & blocked[s])) & !(any_ready & s = t);
    for i := LATE to 2 by -1 do
      up_seen[s][i] := up_seen[s][i - 1];
    end;
    up_seen[s][1] := up_stall[s];
    up_stall[s] := dn_stall[s] | old_backlog[s] >= THRESHOLD;
    stall_before[s] := stall_last[s];
    stall_last[s] := dn_stall[s];
    dn_stall[s] := bit(writer, s);
  end;
  if out.valid then
    renumber(out.stream, out.source = BYPASS);
  end;
end;
end;

invariant "backlog within the store"
  forall s: stream_t do backlog[s] <= STORE_SIZE end;
