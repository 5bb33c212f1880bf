-- miss, fill and replay messages, one cache set

const
  ENTRIES: 2;
  WAYS: 2;
  VERTICES: 3;
  PARK: 3;
  BUFFERS: 2;
  BEATS: 4;
  OPS: 6;

type
  entry_t: 0..ENTRIES-1;
  way_t: 0..WAYS-1;
  vertex_t: 0..VERTICES-1;
  slot_t: 0..PARK-1;
  buffer_t: 0..BUFFERS-1;
  beat_t: 0..BEATS-1;
  version_t: 0..1;
  degree_t: 0..1;

  feature_t: record
    vertex: vertex_t;
    version: version_t;
    mixed: boolean;
  end;

  way_field_t: record
    valid: boolean;
    tag: vertex_t;
    degree: degree_t;
  end;

  entry_state_t: enum {
    ENTRY_FREE, ENTRY_QUEUED, ENTRY_READING, ENTRY_FILLED, ENTRY_FILL_READ, ENTRY_FILL_WRITE
  };

  entry_rec_t: record
    state: entry_state_t;
    vertex: vertex_t;
    degree: degree_t;
    buffer: buffer_t;
  end;

  edge_state_t: enum { EDGE_IDLE, EDGE_LOOKUP, EDGE_PARKED, EDGE_READY, EDGE_REPLAY };

  edge_rec_t: record
    state: edge_state_t;
    vertex: vertex_t;
    entry: entry_t;
    added: boolean;
  end;

  buffer_state_t: enum { BUFFER_FREE, BUFFER_FILLING, BUFFER_FULL };

  buffer_rec_t: record
    state: buffer_state_t;
    entry: entry_t;
    beats: 0..BEATS;
    data: feature_t;
  end;

  op_kind_t: enum { OP_LOOKUP, OP_REPLAY, OP_FILL_READ, OP_FILL_WRITE };

  op_rec_t: record
    kind: op_kind_t;
    slot: slot_t;
    entry: entry_t;
    vertex: vertex_t;
    hit: boolean;
  end;

  beat_rec_t: record
    valid: boolean;
    data: feature_t;
    last: boolean;
  end;

var
  -- slice tag state
  ways: array [way_t] of way_field_t;
  plru: way_t;
  bank: array [way_t] of feature_t;
  victim: way_t;
  cancel: boolean;

  -- slot stream in issue order
  ops: array [0..OPS-1] of op_rec_t;
  op_count: 0..OPS;
  looked_count: 0..OPS;

  -- miss-status table, park buffer, fill buffers
  entries: array [entry_t] of entry_rec_t;
  edges: array [slot_t] of edge_rec_t;
  buffers: array [buffer_t] of buffer_rec_t;
  address_queue: array [entry_t] of entry_t;
  address_count: 0..ENTRIES;
  fill_queue: array [entry_t] of entry_t;
  fill_count: 0..ENTRIES;
  fill_phase: 0..2;
  fill_entry: entry_t;

  -- read master and its partner
  return_list: array [entry_t] of entry_t;
  return_count: 0..ENTRIES;
  ar_valid: boolean;
  ar_vertex: vertex_t;
  slave_reads: array [entry_t] of vertex_t;
  slave_count: 0..ENTRIES;
  slave_beat: beat_t;
  r_channel: beat_rec_t;
  filling_buffer: buffer_t;
  filling: boolean;

  table_version: version_t;
  resets_left: 0..1;

function degree_of(v: vertex_t): degree_t;
begin
  if v = VERTICES-1 then return 1; else return 0; end;
end;

function hit_way_valid(v: vertex_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].tag = v end;
end;

function lock_active(): boolean;
begin
  -- a fill pair waits until the replays released by the last fill-write have all issued
  return (exists e: entry_t do entries[e].state = ENTRY_FILL_WRITE end)
       | (exists s: slot_t do edges[s].state = EDGE_READY end);
end;

function reservations(): 0..PARK;
var n: 0..PARK;
begin
  n := 0;
  for s: slot_t do
    if edges[s].state = EDGE_LOOKUP then n := n + 1; end;
  end;
  return n;
end;

function parked(): 0..PARK;
var n: 0..PARK;
begin
  n := 0;
  for s: slot_t do
    if edges[s].state != EDGE_IDLE & edges[s].state != EDGE_LOOKUP then n := n + 1; end;
  end;
  return n;
end;

function allocated(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state != ENTRY_FREE then n := n + 1; end;
  end;
  return n;
end;

function fill_ready(): boolean;
begin
  return fill_phase = 0 & fill_count > 0 & !lock_active();
end;

procedure push_op(kind: op_kind_t; slot: slot_t; entry: entry_t; vertex: vertex_t);
begin
  assert op_count < OPS "slot stream overflow";
  ops[op_count].kind := kind;
  ops[op_count].vertex := vertex;
  if kind = OP_LOOKUP | kind = OP_REPLAY then
    ops[op_count].slot := slot;
  else
    ops[op_count].entry := entry;
  end;
  op_count := op_count + 1;
  if fill_phase = 1 then fill_phase := 2; end;
end;

procedure pop_op();
begin
  for i: 0..OPS-2 do
    if i + 1 < op_count then ops[i] := ops[i+1]; else undefine ops[i]; end;
  end;
  undefine ops[OPS-1];
  op_count := op_count - 1;
  looked_count := looked_count - 1;
end;

procedure touch(w: way_t);
begin
  plru := WAYS-1 - w;
end;

procedure reset_core();
begin
  for w: way_t do
    ways[w].valid := false;
    undefine ways[w].tag;
    ways[w].degree := 0;
  end;
  plru := 0;
  undefine victim;
  cancel := false;
  undefine ops;
  op_count := 0;
  looked_count := 0;
  for e: entry_t do
    entries[e].state := ENTRY_FREE;
    undefine entries[e].vertex;
    undefine entries[e].degree;
    undefine entries[e].buffer;
  end;
  for s: slot_t do
    edges[s].state := EDGE_IDLE;
    undefine edges[s].vertex;
    undefine edges[s].entry;
    edges[s].added := false;
  end;
  for b: buffer_t do
    buffers[b].state := BUFFER_FREE;
    undefine buffers[b].entry;
    buffers[b].beats := 0;
    undefine buffers[b].data;
  end;
  undefine address_queue;
  address_count := 0;
  undefine fill_queue;
  fill_count := 0;
  fill_phase := 0;
  undefine fill_entry;
  undefine return_list;
  return_count := 0;
  ar_valid := false;
  undefine ar_vertex;
  undefine slave_reads;
  slave_count := 0;
  slave_beat := 0;
  r_channel.valid := false;
  undefine r_channel.data;
  r_channel.last := false;
  undefine filling_buffer;
  filling := false;
end;

startstate "reset"
begin
  reset_core();
  undefine bank;
  table_version := 0;
  resets_left := 1;
end;

-- slot arbiter

rule "issue fill read"
  fill_ready()
==>
var e: entry_t;
begin
  e := fill_queue[0];
  for i: 0..ENTRIES-2 do
    if i + 1 < fill_count then fill_queue[i] := fill_queue[i+1]; else undefine fill_queue[i]; end;
  end;
  undefine fill_queue[ENTRIES-1];
  fill_count := fill_count - 1;
  assert entries[e].state = ENTRY_FILLED "fill read of an entry without data";
  entries[e].state := ENTRY_FILL_READ;
  fill_entry := e;
  push_op(OP_FILL_READ, 0, e, entries[e].vertex);
  fill_phase := 1;
end;

rule "issue fill write"
  fill_phase != 0
==>
var e: entry_t;
begin
  e := fill_entry;
  assert entries[e].state = ENTRY_FILL_READ "fill write without fill read";
  entries[e].state := ENTRY_FILL_WRITE;
  fill_phase := 0;
  push_op(OP_FILL_WRITE, 0, e, entries[e].vertex);
  undefine fill_entry;
end;

ruleset s: slot_t do
  rule "issue replay"
    fill_phase != 2 & !fill_ready() & edges[s].state = EDGE_READY
    & forall t: slot_t do t >= s | edges[t].state != EDGE_READY end
  ==>
  begin
    edges[s].state := EDGE_REPLAY;
    undefine edges[s].entry;
    push_op(OP_REPLAY, s, 0, edges[s].vertex);
  end;
end;

ruleset v: vertex_t do
  rule "issue new edge"
    fill_phase != 2 & !fill_ready()
    & !(exists s: slot_t do edges[s].state = EDGE_READY end)
    & reservations() + allocated() < ENTRIES
    & reservations() + parked() < PARK
  ==>
  var s: slot_t;
  var found: boolean;
  begin
    found := false;
    for t: slot_t do
      if !found & edges[t].state = EDGE_IDLE then
        s := t;
        found := true;
      end;
    end;
    assert found "park buffer overflow";
    edges[s].state := EDGE_LOOKUP;
    edges[s].vertex := v;
    edges[s].added := false;
    push_op(OP_LOOKUP, s, 0, v);
  end;
end;

-- slice tag compare, victim choice and fill write

rule "slice lookup"
  looked_count < op_count
  & (ops[looked_count].kind = OP_LOOKUP | ops[looked_count].kind = OP_REPLAY)
==>
var v: vertex_t;
var s: slot_t;
begin
  v := ops[looked_count].vertex;
  s := ops[looked_count].slot;
  ops[looked_count].hit := false;
  for w: way_t do
    if ways[w].valid & ways[w].tag = v then
      assert !bank[w].mixed & bank[w].vertex = v & bank[w].version = table_version
        "edge added with features of another vertex or table";
      assert !edges[s].added "edge added twice";
      edges[s].added := true;
      ops[looked_count].hit := true;
      touch(w);
    end;
  end;
  looked_count := looked_count + 1;
end;

rule "slice fill read"
  looked_count < op_count & ops[looked_count].kind = OP_FILL_READ
==>
var v: vertex_t;
var found: boolean;
begin
  v := ops[looked_count].vertex;
  cancel := hit_way_valid(v);
  found := false;
  for w: way_t do
    if !found & !ways[w].valid then
      victim := w;
      found := true;
    end;
  end;
  if !found then
    -- lowest degree priority, ties broken by the pseudo-LRU pointer
    if ways[plru].degree <= ways[WAYS-1 - plru].degree then
      victim := plru;
    else
      victim := WAYS-1 - plru;
    end;
  end;
  looked_count := looked_count + 1;
end;

rule "slice fill write"
  looked_count < op_count & ops[looked_count].kind = OP_FILL_WRITE
==>
var e: entry_t;
var b: buffer_t;
begin
  e := ops[looked_count].entry;
  b := entries[e].buffer;
  assert !isundefined(victim) "fill write without registered victim";
  assert buffers[b].state = BUFFER_FULL & buffers[b].entry = e "fill write without fill data";
  if !cancel then
    ways[victim].valid := true;
    ways[victim].tag := ops[looked_count].vertex;
    ways[victim].degree := entries[e].degree;
    bank[victim] := buffers[b].data;
    touch(victim);
  end;
  buffers[b].state := BUFFER_FREE;
  undefine buffers[b].entry;
  buffers[b].beats := 0;
  undefine buffers[b].data;
  undefine victim;
  cancel := false;
  looked_count := looked_count + 1;
end;

-- miss-status stage

rule "retire at M"
  looked_count > 0
==>
var s: slot_t;
var e: entry_t;
var v: vertex_t;
var found: boolean;
begin
  switch ops[0].kind
  case OP_LOOKUP, OP_REPLAY:
    s := ops[0].slot;
    v := ops[0].vertex;
    if ops[0].hit then
      edges[s].state := EDGE_IDLE;
      undefine edges[s].vertex;
      edges[s].added := false;
    else
      assert ops[0].kind = OP_LOOKUP "replay missed";
      found := false;
      for f: entry_t do
        if entries[f].state != ENTRY_FREE & entries[f].vertex = v then
          e := f;
          found := true;
        end;
      end;
      if !found then
        for f: entry_t do
          if !found & entries[f].state = ENTRY_FREE then
            e := f;
            found := true;
          end;
        end;
        assert found "miss-status table overflow";
        entries[e].state := ENTRY_QUEUED;
        entries[e].vertex := v;
        entries[e].degree := degree_of(v);
        address_queue[address_count] := e;
        address_count := address_count + 1;
      end;
      edges[s].state := EDGE_PARKED;
      edges[s].entry := e;
    end;
  case OP_FILL_WRITE:
    e := ops[0].entry;
    assert entries[e].state = ENTRY_FILL_WRITE "fill write retired for an idle entry";
    entries[e].state := ENTRY_FREE;
    undefine entries[e].vertex;
    undefine entries[e].degree;
    undefine entries[e].buffer;
    for t: slot_t do
      if edges[t].state = EDGE_PARKED & edges[t].entry = e then
        edges[t].state := EDGE_READY;
      end;
    end;
  else
  end;
  pop_op();
end;

-- read master

rule "read address"
  !ar_valid & address_count > 0
==>
var e: entry_t;
begin
  e := address_queue[0];
  for i: 0..ENTRIES-2 do
    if i + 1 < address_count then address_queue[i] := address_queue[i+1]; else undefine address_queue[i]; end;
  end;
  undefine address_queue[ENTRIES-1];
  address_count := address_count - 1;
  assert entries[e].state = ENTRY_QUEUED "read address for an idle entry";
  entries[e].state := ENTRY_READING;
  ar_valid := true;
  ar_vertex := entries[e].vertex;
  return_list[return_count] := e;
  return_count := return_count + 1;
end;

rule "slave takes address"
  ar_valid & slave_count < ENTRIES
==>
begin
  slave_reads[slave_count] := ar_vertex;
  slave_count := slave_count + 1;
  ar_valid := false;
  undefine ar_vertex;
end;

rule "slave sends beat"
  slave_count > 0 & !r_channel.valid
==>
begin
  r_channel.valid := true;
  r_channel.data.vertex := slave_reads[0];
  r_channel.data.version := table_version;
  r_channel.data.mixed := false;
  r_channel.last := slave_beat = BEATS-1;
  if slave_beat = BEATS-1 then
    for i: 0..ENTRIES-2 do
      if i + 1 < slave_count then slave_reads[i] := slave_reads[i+1]; else undefine slave_reads[i]; end;
    end;
    undefine slave_reads[ENTRIES-1];
    slave_count := slave_count - 1;
    slave_beat := 0;
  else
    slave_beat := slave_beat + 1;
  end;
end;

rule "read data beat"
  r_channel.valid
  & (filling | exists b: buffer_t do buffers[b].state = BUFFER_FREE end)
==>
var e: entry_t;
var b: buffer_t;
var found: boolean;
begin
  assert return_count > 0 "read data with no read outstanding";
  e := return_list[0];
  if !filling then
    found := false;
    for c: buffer_t do
      if !found & buffers[c].state = BUFFER_FREE then
        b := c;
        found := true;
      end;
    end;
    filling_buffer := b;
    filling := true;
    buffers[b].state := BUFFER_FILLING;
    buffers[b].entry := e;
    buffers[b].beats := 0;
    buffers[b].data := r_channel.data;
  end;
  b := filling_buffer;
  assert buffers[b].entry = e "fill buffer holds another entry";
  if buffers[b].data != r_channel.data then
    buffers[b].data.mixed := true;
  end;
  buffers[b].beats := buffers[b].beats + 1;
  assert r_channel.last = (buffers[b].beats = BEATS) "last beat out of place";
  if r_channel.last then
    assert entries[e].state = ENTRY_READING "read data for an idle entry";
    buffers[b].state := BUFFER_FULL;
    entries[e].state := ENTRY_FILLED;
    entries[e].buffer := b;
    fill_queue[fill_count] := e;
    fill_count := fill_count + 1;
    for i: 0..ENTRIES-2 do
      if i + 1 < return_count then return_list[i] := return_list[i+1]; else undefine return_list[i]; end;
    end;
    undefine return_list[ENTRIES-1];
    return_count := return_count - 1;
    filling := false;
    undefine filling_buffer;
  end;
  r_channel.valid := false;
  undefine r_channel.data;
  r_channel.last := false;
end;

-- core reset with the interface partners

ruleset version: version_t do
  rule "core reset"
    resets_left > 0
  ==>
  begin
    reset_core();
    table_version := version;
    resets_left := 0;
  end;
end;

-- ownership

invariant "vertex in two ways"
  forall w: way_t do forall x: way_t do
    w = x | !ways[w].valid | !ways[x].valid | ways[w].tag != ways[x].tag
  end end;

invariant "vertex fetched twice"
  forall e: entry_t do forall f: entry_t do
    e = f | entries[e].state = ENTRY_FREE | entries[f].state = ENTRY_FREE
    | entries[e].vertex != entries[f].vertex
  end end;

invariant "vertex fetched while resident"
  forall e: entry_t do
    entries[e].state = ENTRY_FREE | entries[e].state = ENTRY_FILL_WRITE
    | entries[e].state = ENTRY_FILL_READ | !hit_way_valid(entries[e].vertex)
  end;

invariant "fill read finds its own tag"
  !cancel;

invariant "park buffer over its credit"
  reservations() + allocated() <= ENTRIES & reservations() + parked() <= PARK;

-- deadlock freedom

liveness "edges drain"
  forall s: slot_t do edges[s].state = EDGE_IDLE end;

cover "replay issued" exists s: slot_t do edges[s].state = EDGE_REPLAY end;
cover "merge on one entry"
  exists s: slot_t do exists t: slot_t do
    s != t & edges[s].state = EDGE_PARKED & edges[t].state = EDGE_PARKED
    & edges[s].entry = edges[t].entry
  end end;
cover "fill buffers both full" forall b: buffer_t do buffers[b].state = BUFFER_FULL end;
