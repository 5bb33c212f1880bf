-- slot arbiter, slice pipeline and miss-status stage, cycle by cycle

const
  ENTRIES: 2;
  WAYS: 2;
  VERTICES: 3;
  PARK: 2;
  BUFFERS: 2;
  BEATS: 2;
  ROWS: 2;
  DESTINATIONS: 2;
  DEST_EDGES: 2;
  DRAIN_CYCLES: 2;

  -- pipe positions after issue, with M at S3
  PINS: 1;
  STAGE_S0: 2;
  STAGE_S1: 3;
  STAGE_M: 5;
  STAGE_S4: 6;
  DEPTH: 7;

type
  entry_t: 0..ENTRIES-1;
  way_t: 0..WAYS-1;
  vertex_t: 0..VERTICES-1;
  slot_t: 0..PARK-1;
  buffer_t: 0..BUFFERS-1;
  row_t: 0..ROWS-1;
  dest_t: 0..DESTINATIONS-1;
  version_t: 0..1;
  degree_t: 0..1;
  count_t: 0..DEST_EDGES;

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

  tag_words_t: record
    ways: array [way_t] of way_field_t;
    plru: way_t;
  end;

  op_code_t: enum { OP_NOP, OP_LOOKUP, OP_FILL_READ, OP_FILL_WRITE, OP_INIT };

  op_t: record
    code: op_code_t;
    replay: boolean;
    vertex: vertex_t;
    slot: slot_t;
    row: row_t;
    entry: entry_t;
    degree: degree_t;
    hit: boolean;
    data: feature_t;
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
    row: row_t;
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

  input_rec_t: record
    valid: boolean;
    vertex: vertex_t;
    last: boolean;
    first: boolean;
    dest: dest_t;
  end;

  row_rec_t: record
    open: boolean;
    dest: dest_t;
    last_seen: boolean;
    outstanding: 0..PARK;
    accepted: count_t;
  end;

  close_rec_t: record
    valid: boolean;
    row: row_t;
    dest: dest_t;
    accepted: count_t;
  end;

  beat_rec_t: record
    valid: boolean;
    data: feature_t;
    last: boolean;
  end;

var
  -- slice macros and registers
  tags: tag_words_t;
  bank: array [way_t] of feature_t;
  read_words: tag_words_t;
  read_data: feature_t;
  pending_valid: boolean;
  pending: tag_words_t;
  victim: way_t;
  merged: tag_words_t;
  cancel: boolean;
  row_adds: array [row_t] of count_t;
  close_register: close_rec_t;

  -- issued ops from the arbiter to S4
  pipe: array [0..DEPTH-1] of op_t;

  -- edge intake and row tracker
  stream_dest: dest_t;
  stream_count: count_t;
  input: input_rec_t;
  intake_open: boolean;
  init_pending: boolean;
  credit_ok: boolean;
  rows: array [row_t] of row_rec_t;
  next_open: row_t;
  next_close: row_t;
  close_pins: close_rec_t;
  drain_busy: 0..DRAIN_CYCLES;
  next_result: dest_t;

  -- miss side
  entries: array [entry_t] of entry_rec_t;
  edges: array [slot_t] of edge_rec_t;
  buffers: array [buffer_t] of buffer_rec_t;
  address_queue: array [entry_t] of entry_t;
  address_count: 0..ENTRIES;
  fill_queue: array [entry_t] of entry_t;
  fill_count: 0..ENTRIES;
  fill_phase: 0..2;
  fill_entry: entry_t;
  return_list: array [entry_t] of entry_t;
  return_count: 0..ENTRIES;
  ar_valid: boolean;
  ar_entry: entry_t;
  filling: boolean;
  filling_buffer: buffer_t;

  -- AXI4 read partner
  slave_reads: array [entry_t] of vertex_t;
  slave_count: 0..ENTRIES;
  slave_beat: 0..BEATS-1;
  r_channel: beat_rec_t;

  table_version: version_t;
  resets_left: 0..1;

function degree_of(v: vertex_t): degree_t;
begin
  if v = VERTICES-1 then return 1; else return 0; end;
end;

function resident(words: tag_words_t; v: vertex_t): boolean;
begin
  return exists w: way_t do words.ways[w].valid & words.ways[w].tag = v end;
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

function set_locked(): boolean;
begin
  -- from the fill-write issue until every edge it released has been issued as a replay
  return (exists e: entry_t do entries[e].state = ENTRY_FILL_WRITE end)
       | (exists s: slot_t do edges[s].state = EDGE_READY end);
end;

function fill_read_ready(): boolean;
begin
  return fill_phase = 0 & fill_count > 0 & !set_locked();
end;

function new_edge_ok(): boolean;
begin
  if !(input.valid & intake_open & credit_ok) then return false; end;
  if input.first then return !rows[next_open].open; end;
  return true;
end;

function new_edge_row(): row_t;
begin
  if input.first then return next_open; end;
  for q: row_t do
    if rows[q].open & rows[q].dest = input.dest & !rows[q].last_seen then return q; end;
  end;
  error "edge of a destination without a row";
end;

function new_edge_taken(): boolean;
begin
  return fill_phase != 2 & !fill_read_ready()
       & !(exists s: slot_t do edges[s].state = EDGE_READY end) & new_edge_ok();
end;

function pipe_empty(): boolean;
begin
  return forall i: 0..DEPTH-1 do pipe[i].code = OP_NOP end;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.code := OP_NOP;
end;

procedure reset_core();
begin
  undefine tags;
  undefine bank;
  undefine read_words;
  undefine read_data;
  pending_valid := false;
  undefine pending;
  undefine victim;
  undefine merged;
  cancel := false;
  for r: row_t do row_adds[r] := 0; end;
  undefine close_register;
  close_register.valid := false;
  for i: 0..DEPTH-1 do clear_op(pipe[i]); end;

  stream_dest := 0;
  stream_count := 0;
  undefine input;
  input.valid := false;
  intake_open := false;
  init_pending := true;
  credit_ok := true;
  for r: row_t do
    rows[r].open := false;
    undefine rows[r].dest;
    rows[r].last_seen := false;
    rows[r].outstanding := 0;
    rows[r].accepted := 0;
  end;
  next_open := 0;
  next_close := 0;
  undefine close_pins;
  close_pins.valid := false;
  drain_busy := 0;
  next_result := 0;

  for e: entry_t do
    undefine entries[e];
    entries[e].state := ENTRY_FREE;
  end;
  for s: slot_t do
    undefine edges[s];
    edges[s].state := EDGE_IDLE;
    edges[s].added := false;
  end;
  for b: buffer_t do
    undefine buffers[b];
    buffers[b].state := BUFFER_FREE;
    buffers[b].beats := 0;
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
  undefine ar_entry;
  filling := false;
  undefine filling_buffer;

  undefine slave_reads;
  slave_count := 0;
  slave_beat := 0;
  undefine r_channel;
  r_channel.valid := false;
end;

procedure pop_entry_queue(var queue: array [entry_t] of entry_t; var count: 0..ENTRIES);
begin
  for i: 0..ENTRIES-2 do
    if i + 1 < count then queue[i] := queue[i+1]; else undefine queue[i]; end;
  end;
  undefine queue[ENTRIES-1];
  count := count - 1;
end;

procedure clock(offer: 0..VERTICES; offer_last: boolean);
var issue: op_t;
var taken: boolean;
var ready_slot: slot_t;
var have_ready: boolean;
var new_ok: boolean;
var new_row: row_t;
var start_reservations: 0..PARK;
var start_parked: 0..PARK;
var start_allocated: 0..ENTRIES;
var done_valid: boolean;
var done_row: row_t;
var s: slot_t;
var e: entry_t;
var b: buffer_t;
var found: boolean;
var rready: boolean;
var plru_in: way_t;
var create_pending: boolean;
var new_pending: tag_words_t;
var op: op_t;
var r: row_t;
begin
  start_reservations := reservations();
  start_parked := parked();
  start_allocated := allocated();

  -- slot arbiter
  clear_op(issue);
  taken := false;
  have_ready := false;
  for t: slot_t do
    if !have_ready & edges[t].state = EDGE_READY then
      ready_slot := t;
      have_ready := true;
    end;
  end;
  new_ok := new_edge_ok();
  if new_ok then new_row := new_edge_row(); end;

  if fill_phase = 2 then
    e := fill_entry;
    assert entries[e].state = ENTRY_FILL_READ "fill write without fill read";
    entries[e].state := ENTRY_FILL_WRITE;
    issue.code := OP_FILL_WRITE;
    issue.vertex := entries[e].vertex;
    issue.entry := e;
    issue.degree := entries[e].degree;
    fill_phase := 0;
    undefine fill_entry;
  elsif fill_read_ready() then
    e := fill_queue[0];
    pop_entry_queue(fill_queue, fill_count);
    assert entries[e].state = ENTRY_FILLED "fill read without fill data";
    entries[e].state := ENTRY_FILL_READ;
    issue.code := OP_FILL_READ;
    issue.vertex := entries[e].vertex;
    issue.entry := e;
    fill_entry := e;
    fill_phase := 1;
  else
    if have_ready then
      s := ready_slot;
      edges[s].state := EDGE_REPLAY;
      undefine edges[s].entry;
      issue.code := OP_LOOKUP;
      issue.replay := true;
      issue.vertex := edges[s].vertex;
      issue.slot := s;
      issue.row := edges[s].row;
    elsif new_ok then
      found := false;
      for t: slot_t do
        if !found & edges[t].state = EDGE_IDLE then
          s := t;
          found := true;
        end;
      end;
      assert found "park buffer overflow";
      edges[s].state := EDGE_LOOKUP;
      edges[s].vertex := input.vertex;
      edges[s].row := new_row;
      edges[s].added := false;
      if input.first then
        rows[new_row].open := true;
        rows[new_row].dest := input.dest;
        rows[new_row].accepted := 0;
        next_open := ROWS-1 - new_row;
      end;
      rows[new_row].accepted := rows[new_row].accepted + 1;
      rows[new_row].outstanding := rows[new_row].outstanding + 1;
      rows[new_row].last_seen := input.last;
      issue.code := OP_LOOKUP;
      issue.replay := false;
      issue.vertex := input.vertex;
      issue.slot := s;
      issue.row := new_row;
      taken := true;
    elsif init_pending & !intake_open then
      issue.code := OP_INIT;
      init_pending := false;
    end;
    if fill_phase = 1 then fill_phase := 2; end;
  end;

  -- read master and its partner
  rready := filling | exists c: buffer_t do buffers[c].state = BUFFER_FREE end;
  if r_channel.valid & rready then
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
      pop_entry_queue(return_list, return_count);
      filling := false;
      undefine filling_buffer;
    end;
    undefine r_channel;
    r_channel.valid := false;
  end;

  if !r_channel.valid & slave_count > 0 then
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

  if ar_valid then
    assert slave_count < ENTRIES "read partner overflow";
    slave_reads[slave_count] := entries[ar_entry].vertex;
    slave_count := slave_count + 1;
    return_list[return_count] := ar_entry;
    return_count := return_count + 1;
    ar_valid := false;
    undefine ar_entry;
  end;
  if !ar_valid & address_count > 0 then
    e := address_queue[0];
    pop_entry_queue(address_queue, address_count);
    assert entries[e].state = ENTRY_QUEUED "read address for an idle entry";
    entries[e].state := ENTRY_READING;
    ar_valid := true;
    ar_entry := e;
  end;

  -- miss-status stage M
  done_valid := false;
  op := pipe[STAGE_M];
  if op.code = OP_LOOKUP then
    s := op.slot;
    if op.hit then
      done_valid := true;
      done_row := op.row;
      undefine edges[s];
      edges[s].state := EDGE_IDLE;
      edges[s].added := false;
    else
      assert !op.replay "replay missed";
      found := false;
      for f: entry_t do
        if entries[f].state != ENTRY_FREE & entries[f].vertex = op.vertex then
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
        entries[e].vertex := op.vertex;
        entries[e].degree := degree_of(op.vertex);
        address_queue[address_count] := e;
        address_count := address_count + 1;
      end;
      edges[s].state := EDGE_PARKED;
      edges[s].entry := e;
    end;
  elsif op.code = OP_FILL_WRITE then
    e := op.entry;
    assert entries[e].state = ENTRY_FILL_WRITE "fill write retired for an idle entry";
    undefine entries[e];
    entries[e].state := ENTRY_FREE;
    for t: slot_t do
      if edges[t].state = EDGE_PARKED & edges[t].entry = e then
        edges[t].state := EDGE_READY;
      end;
    end;
  end;

  -- S4 add and drain capture
  op := pipe[STAGE_S4];
  if op.code = OP_LOOKUP & op.hit then
    assert !(close_register.valid & close_register.row = op.row) "product added while its row clears";
    assert row_adds[op.row] < DEST_EDGES "row holds more products than edges";
    row_adds[op.row] := row_adds[op.row] + 1;
  end;
  if close_register.valid then
    assert row_adds[close_register.row] = close_register.accepted "result misses a product";
    assert close_register.dest = next_result "result out of destination order";
    next_result := (next_result + 1) % DESTINATIONS;
    row_adds[close_register.row] := 0;
  end;

  -- S1 compare, victim choice and pending update
  create_pending := false;
  op := pipe[STAGE_S1];
  if op.code = OP_LOOKUP then
    pipe[STAGE_S1].hit := false;
    for w: way_t do
      if read_words.ways[w].valid & read_words.ways[w].tag = op.vertex then
        pipe[STAGE_S1].hit := true;
        pipe[STAGE_S1].data := read_data;
        assert !read_data.mixed & read_data.vertex = op.vertex & read_data.version = table_version
          "edge added with features of another vertex or table";
        assert !edges[op.slot].added "edge added twice";
        edges[op.slot].added := true;
        if pending_valid then plru_in := pending.plru; else plru_in := read_words.plru; end;
        if plru_in != WAYS-1 - w then
          create_pending := true;
          new_pending := read_words;
          new_pending.plru := WAYS-1 - w;
        end;
      end;
    end;
  elsif op.code = OP_FILL_READ then
    cancel := resident(read_words, op.vertex);
    found := false;
    for w: way_t do
      if !found & !read_words.ways[w].valid then
        victim := w;
        found := true;
      end;
    end;
    if !found then
      -- lowest degree priority first, then the pseudo-LRU pointer
      if read_words.ways[read_words.plru].degree <= read_words.ways[WAYS-1 - read_words.plru].degree then
        victim := read_words.plru;
      else
        victim := WAYS-1 - read_words.plru;
      end;
    end;
    merged := read_words;
    merged.plru := WAYS-1 - victim;
  end;

  -- S0 macro access
  op := pipe[STAGE_S0];
  undefine read_words;
  undefine read_data;
  switch op.code
  case OP_LOOKUP:
    read_words := tags;
    for w: way_t do
      if tags.ways[w].valid & tags.ways[w].tag = op.vertex then
        read_data := bank[w];
      end;
    end;
  case OP_FILL_READ:
    read_words := tags;
    pending_valid := false;
  case OP_FILL_WRITE:
    if !cancel then
      tags := merged;
      tags.ways[victim].valid := true;
      tags.ways[victim].tag := op.vertex;
      tags.ways[victim].degree := op.degree;
      bank[victim] := op.data;
    end;
    undefine victim;
    undefine merged;
    cancel := false;
    pending_valid := false;
    create_pending := false;
  case OP_INIT:
    for w: way_t do
      tags.ways[w].valid := false;
      tags.ways[w].tag := 0;
      tags.ways[w].degree := 0;
    end;
    tags.plru := 0;
    pending_valid := false;
    create_pending := false;
  case OP_NOP:
    if pending_valid then
      tags := pending;
      pending_valid := false;
    end;
  end;
  if create_pending then
    pending_valid := true;
    pending := new_pending;
  end;
  if !pending_valid then undefine pending; end;

  -- close of the oldest row
  close_register := close_pins;
  undefine close_pins;
  close_pins.valid := false;
  if done_valid then
    rows[done_row].outstanding := rows[done_row].outstanding - 1;
  end;
  if drain_busy > 0 then drain_busy := drain_busy - 1; end;
  r := next_close;
  if rows[r].open & rows[r].last_seen & rows[r].outstanding = 0 & drain_busy = 0 then
    close_pins.valid := true;
    close_pins.row := r;
    close_pins.dest := rows[r].dest;
    close_pins.accepted := rows[r].accepted;
    rows[r].open := false;
    undefine rows[r].dest;
    rows[r].last_seen := false;
    rows[r].accepted := 0;
    next_close := ROWS-1 - r;
    drain_busy := DRAIN_CYCLES;
  end;

  -- broadcast
  -- fill data is taken at the slice pins, and its buffer is free again from the next cycle.
  for i := DEPTH-1 to 1 by -1 do
    pipe[i] := pipe[i-1];
  end;
  pipe[0] := issue;
  if pipe[STAGE_S0].code = OP_FILL_WRITE then
    e := pipe[STAGE_S0].entry;
    b := entries[e].buffer;
    assert buffers[b].state = BUFFER_FULL & buffers[b].entry = e "fill write without fill data";
    pipe[STAGE_S0].data := buffers[b].data;
    undefine buffers[b];
    buffers[b].state := BUFFER_FREE;
    buffers[b].beats := 0;
  end;

  -- edge input register
  if taken | !input.valid then
    undefine input;
    input.valid := false;
    if intake_open & offer < VERTICES then
      input.valid := true;
      input.vertex := offer;
      input.last := offer_last;
      input.first := stream_count = 0;
      input.dest := stream_dest;
      if offer_last then
        stream_count := 0;
        stream_dest := (stream_dest + 1) % DESTINATIONS;
      else
        stream_count := stream_count + 1;
      end;
    end;
  end;

  -- registered intake controls
  credit_ok := start_reservations + start_allocated + (taken ? 1 : 0) < ENTRIES
             & start_reservations + start_parked + (taken ? 1 : 0) < PARK;
  if !init_pending then intake_open := true; end;
end;

startstate "power up"
begin
  reset_core();
  table_version := 0;
  resets_left := 1;
end;

ruleset offer: 0..VERTICES; offer_last: boolean do
  rule "clock"
    (offer < VERTICES | !offer_last)
    & (offer = VERTICES | offer_last | stream_count < DEST_EDGES - 1)
    & (offer = VERTICES | intake_open & (!input.valid | new_edge_taken()))
  ==>
  begin
    clock(offer, offer_last);
  end;
end;

-- core reset with the edge, read and result partners

rule "core reset"
  resets_left > 0
==>
begin
  reset_core();
  table_version := 1 - table_version;
  resets_left := 0;
end;

-- ownership

invariant "vertex in two ways"
  isundefined(tags.plru)
  | forall w: way_t do forall x: way_t do
      w = x | !tags.ways[w].valid | !tags.ways[x].valid | tags.ways[w].tag != tags.ways[x].tag
    end end;

invariant "vertex fetched twice"
  forall e: entry_t do forall f: entry_t do
    e = f | entries[e].state = ENTRY_FREE | entries[f].state = ENTRY_FREE
    | entries[e].vertex != entries[f].vertex
  end end;

invariant "vertex fetched while resident"
  forall e: entry_t do
    entries[e].state = ENTRY_FREE | entries[e].state = ENTRY_FILL_WRITE
    | isundefined(tags.plru) | !resident(tags, entries[e].vertex)
  end;

invariant "fill read finds its own tag"
  !cancel;

invariant "pending update holds stale tags"
  !pending_valid | pending.ways = tags.ways;

invariant "park buffer over its credit"
  reservations() + allocated() <= ENTRIES & reservations() + parked() <= PARK;

-- deadlock freedom

liveness "edges drain and closed rows leave"
  pipe_empty()
  & (forall s: slot_t do edges[s].state = EDGE_IDLE end)
  & (forall r: row_t do !rows[r].open | !rows[r].last_seen end);

cover "lookup between fill read and fill write"
  pipe[STAGE_S0].code = OP_LOOKUP & pipe[STAGE_S1].code = OP_FILL_READ;
cover "fill pair held by the set lock"
  fill_phase = 0 & fill_count > 0 & set_locked();
cover "review case 1"
  pipe[STAGE_S0].code = OP_FILL_WRITE & pipe[STAGE_S1].code = OP_LOOKUP
  & resident(read_words, pipe[STAGE_S1].vertex);
cover "replay hits" pipe[STAGE_M].code = OP_LOOKUP & pipe[STAGE_M].replay & pipe[STAGE_M].hit;
cover "pending update written" pending_valid & pipe[STAGE_S0].code = OP_NOP;
cover "both rows open" rows[0].open & rows[1].open;
