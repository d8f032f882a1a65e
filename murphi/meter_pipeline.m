-- Meter engine pipeline

-- A record is reduced to a version counter in each of its two words. Every op
-- that writes a bucket advances its version by one, so compute must see both
-- words at the version left by the previous op on that bucket in issue order.
-- Three ops can be in flight, so a stale word is at most three versions
-- behind, and counting modulo 4 cannot hide it.

const
  LATENCY:     6;
  MAX_OPS:     3;
  TABLE_SIZE:  5;
  WRITE_SLOTS: 6;
  VERSIONS:    4;
  -- true lets the second read of a bucket go ahead of queued writes
  SECOND_READ_AHEAD: false;
  -- true lets reads go on ahead of queued writes while the bus is reading
  READS_AHEAD: false;
  -- true lets the reads of a refill go ahead of queued writes
  REFILL_READS_AHEAD: false;
  -- true sends word 1 of a record in the slot after word 0, ahead of any read
  PAIR_WHOLE: false;

type
  bucket_t:  0..1;
  version_t: 0..VERSIONS - 1;
  word_t:    0..1;
  op_index_t:    0..MAX_OPS - 1;
  op_count_t:    0..MAX_OPS;
  entry_index_t: 0..TABLE_SIZE - 1;
  entry_count_t: 0..TABLE_SIZE;
  write_index_t: 0..WRITE_SLOTS - 1;
  write_count_t: 0..WRITE_SLOTS;
  read_count_t:  0..4;
  wait_t:        0..LATENCY;
  kind_t: enum { PACKET, REFILL, HOST_WRITE };
  request_t: enum { NO_REQUEST, READ_REQUEST, WRITE_REQUEST };

  record_t: array [word_t] of version_t;

  op_t: record
    kind:   kind_t;
    hit:    array [bucket_t] of boolean;
    reads:  read_count_t;
    wait:   wait_t;
    read_first: array [bucket_t] of boolean;
    data:   array [bucket_t] of record_t;
  end;

  entry_t: record
    bucket:  bucket_t;
    value:   record_t;
    written: boolean;
    readers: array [op_index_t] of boolean;
  end;

  write_t: record
    bucket: bucket_t;
    word:   word_t;
    value:  version_t;
    last:   boolean;
  end;

var
  sram:      array [bucket_t] of record_t;
  reference: array [bucket_t] of version_t;

  ops:       array [op_index_t] of op_t;
  op_count:  op_count_t;

  table:     array [entry_index_t] of entry_t;
  entry_count: entry_count_t;

  writes:    array [write_index_t] of write_t;
  write_count: write_count_t;
  writing_ops: op_count_t;

  -- last cycle's request, for the free cycle at each change of direction
  last_request: request_t;

-- pipeline functions

function reads_needed(o: op_t): read_count_t;
var n: read_count_t;
begin
  n := 0;
  if o.kind != HOST_WRITE then
    for b: bucket_t do
      if o.hit[b] then
        n := n + 2;
      end;
    end;
  end;
  return n;
end;

-- Map the op's n-th read to its bucket, buckets in index order.
function read_bucket(o: op_t; n: read_count_t): bucket_t;
begin
  if o.hit[0] & n < 2 then
    return 0;
  end;
  return 1;
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
end;

procedure push_write(b: bucket_t; w: word_t; v: version_t; last: boolean);
begin
  assert write_count < WRITE_SLOTS "write queue overflow";
  writes[write_count].bucket := b;
  writes[write_count].word := w;
  writes[write_count].value := v;
  writes[write_count].last := last;
  write_count := write_count + 1;
end;

procedure push_entry(b: bucket_t; v: record_t);
begin
  assert entry_count < TABLE_SIZE "in-flight table overflow";
  table[entry_count].bucket := b;
  table[entry_count].value := v;
  table[entry_count].written := false;
  for k: op_index_t do
    table[entry_count].readers[k] := false;
  end;
  entry_count := entry_count + 1;
end;

-- Pick the value that compute uses for one bucket of the oldest op.
function source_value(b: bucket_t; sram_data: record_t): record_t;
var newest: entry_count_t;
begin
  newest := TABLE_SIZE;
  for e: entry_index_t do
    if e < entry_count then
      if table[e].bucket = b then
        newest := e;
      end;
    end;
  end;
  if newest = TABLE_SIZE then
    return sram_data;
  end;
  if !table[newest].written | table[newest].readers[0] then
    return table[newest].value;
  end;
  return sram_data;
end;

function second_read_waiting(): boolean;
begin
  for k: op_index_t do
    if k < op_count then
      if ops[k].reads < reads_needed(ops[k]) & ops[k].reads % 2 = 1 then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The next read belongs to the oldest op with reads left.
function refill_read_waiting(): boolean;
begin
  for k: op_index_t do
    if k < op_count then
      if ops[k].reads < reads_needed(ops[k]) then
        return ops[k].kind = REFILL;
      end;
    end;
  end;
  return false;
end;

function read_waiting(): boolean;
begin
  for k: op_index_t do
    if k < op_count then
      if ops[k].reads < reads_needed(ops[k]) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- SRAM request slot: a queued write first, else the next read. A request
-- in the other direction from the last cycle's waits one free cycle.
procedure sram_request();
var w: write_t;
    n: read_count_t;
    b: bucket_t;
    found: boolean;
    e: entry_count_t;
    write_next: boolean;
begin
  write_next := write_count > 0 &
                ((PAIR_WHOLE & writes[0].word = 1) |
                 (!(SECOND_READ_AHEAD & second_read_waiting()) &
                  !(READS_AHEAD & read_waiting() & last_request = READ_REQUEST) &
                  !(REFILL_READS_AHEAD & refill_read_waiting())));
  if (write_next & last_request = READ_REQUEST) |
     (!write_next & read_waiting() & last_request = WRITE_REQUEST) then
    last_request := NO_REQUEST;
  elsif write_next then
    last_request := WRITE_REQUEST;
    w := writes[0];
    sram[w.bucket][w.word] := w.value;
    if w.word = 1 then

      -- mark the oldest pending entry written and record who read before it
      e := TABLE_SIZE;
      for k: entry_index_t do
        if e = TABLE_SIZE & k < entry_count then
          if !table[k].written then
            e := k;
          end;
        end;
      end;
      assert e != TABLE_SIZE "second write without a pending entry";
      assert table[e].bucket = w.bucket "write and entry out of order";
      table[e].written := true;
      for k: op_index_t do
        table[e].readers[k] := false;
        if k < op_count then
          table[e].readers[k] := ops[k].read_first[w.bucket];
        end;
      end;
    end;
    for k: write_index_t do
      if k < WRITE_SLOTS - 1 then
        writes[k] := writes[k + 1];
      end;
    end;
    clear_write(writes[WRITE_SLOTS - 1]);
    write_count := write_count - 1;
    if w.last then
      writing_ops := writing_ops - 1;
    end;
  else
    last_request := NO_REQUEST;
    found := false;
    for k: op_index_t do
      if !found & k < op_count then
        if ops[k].reads < reads_needed(ops[k]) then
          last_request := READ_REQUEST;
          found := true;
          n := ops[k].reads;
          b := read_bucket(ops[k], n);
          ops[k].data[b][n % 2] := sram[b][n % 2];
          if n % 2 = 0 then
            ops[k].read_first[b] := true;
          end;
          ops[k].reads := n + 1;
          ops[k].wait := 0;
        end;
      end;
    end;
  end;
end;

-- Compute the oldest op against the in-flight table and the reference.
procedure compute();
var o: op_t;
    value: record_t;
    next: version_t;
begin
  o := ops[0];
  for b: bucket_t do
    if o.hit[b] then
      if o.kind != HOST_WRITE then
        value := source_value(b, o.data[b]);
        assert value[0] = reference[b] & value[1] = reference[b]
          "compute saw a record other than the previous op's";
      end;
      next := (reference[b] + 1) % VERSIONS;
      reference[b] := next;
      push_write(b, 0, next, false);
      push_write(b, 1, next, b = 1 | !o.hit[1]);
      value[0] := next;
      value[1] := next;
      push_entry(b, value);
    end;
  end;
  writing_ops := writing_ops + 1;

  -- retire the op and shift the reader flags with it
  for k: op_index_t do
    if k < MAX_OPS - 1 then
      ops[k] := ops[k + 1];
    end;
  end;
  clear_op(ops[MAX_OPS - 1]);
  op_count := op_count - 1;
  for e: entry_index_t do
    if e < entry_count then
      for k: op_index_t do
        if k < MAX_OPS - 1 then
          table[e].readers[k] := table[e].readers[k + 1];
        else
          table[e].readers[k] := false;
        end;
      end;
    end;
  end;
end;

-- Drop written entries that no op in flight read before.
procedure retire_entries();
var keep: boolean;
    e: entry_count_t;
begin
  e := 0;
  while e < entry_count do
    keep := !table[e].written;
    for k: op_index_t do
      if k < op_count & table[e].readers[k] then
        keep := true;
      end;
    end;
    if keep then
      e := e + 1;
    else
      for m: entry_index_t do
        if m >= e & m < TABLE_SIZE - 1 then
          table[m] := table[m + 1];
        end;
      end;
      clear_entry(table[TABLE_SIZE - 1]);
      entry_count := entry_count - 1;
    end;
  end;
end;

procedure accept(k: kind_t; hit0: boolean; hit1: boolean);
begin
  undefine ops[op_count];
  ops[op_count].kind := k;
  ops[op_count].hit[0] := hit0;
  ops[op_count].hit[1] := hit1;
  ops[op_count].reads := 0;
  for b: bucket_t do
    ops[op_count].read_first[b] := false;
  end;
  if k = HOST_WRITE then
    ops[op_count].wait := LATENCY;
  else
    ops[op_count].wait := 0;
  end;
  op_count := op_count + 1;
end;

-- One core clock cycle. The op that enters at its end is chosen freely, which
-- covers every order that the refill, host and packet arbiter can produce.

ruleset choice: 0..7 do
rule "cycle"
  choice = 0 | op_count + writing_ops < MAX_OPS
==>
var ready: boolean;
begin
  ready := false;
  if op_count > 0 then
    ready := ops[0].reads = reads_needed(ops[0]) & ops[0].wait = LATENCY;
  end;

  sram_request();

  if ready then
    compute();
  end;

  retire_entries();

  -- advance read-return timers
  for k: op_index_t do
    if k < op_count then
      if ops[k].wait < LATENCY then
        ops[k].wait := ops[k].wait + 1;
      end;
    end;
  end;

  -- issue one new op
  if op_count + writing_ops < MAX_OPS then
    switch choice
      case 1: accept(PACKET, true, false);
      case 2: accept(PACKET, false, true);
      case 3: accept(PACKET, true, true);
      case 4: accept(REFILL, true, false);
      case 5: accept(REFILL, false, true);
      case 6: accept(HOST_WRITE, true, false);
      case 7: accept(HOST_WRITE, false, true);
    else
    end;
  end;
end;
end;

startstate "reset"
begin
  for b: bucket_t do
    sram[b][0] := 0;
    sram[b][1] := 0;
    reference[b] := 0;
  end;
  undefine ops;
  op_count := 0;
  undefine table;
  entry_count := 0;
  undefine writes;
  write_count := 0;
  writing_ops := 0;
  last_request := NO_REQUEST;
end;

-- properties

invariant "idle pipeline holds the sequential records"
  (op_count = 0 & write_count = 0) ->
    (entry_count = 0 &
     forall b: bucket_t do sram[b][0] = reference[b] & sram[b][1] = reference[b] end);

invariant "writes wait only behind computed entries"
  (write_count = 0) = (writing_ops = 0) & (write_count = 0 | entry_count > 0);

liveness "pipeline drains"
  op_count = 0 & write_count = 0;
