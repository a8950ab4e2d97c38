-- CONSTANTS

const
  ENTRIES: 2;                 -- patch file entries
  WINDOW: 4;                  -- block rows in the line buffer
  ROWS: 6;                    -- block rows in a stripe, of one block column
  MOST_BLOCKS: 2;             -- blocks that one pair may need
  QUEUE: 1;                   -- pairs between lookup and sample read
  BEATS: 2;                   -- input beat buffer
  FAULT: 0;                   -- 0 is the design, other values seed the faults listed in README.rst

-- TYPES

type
  EntryIndex: 0..ENTRIES-1;
  BankIndex: 0..1;            -- one block column, so the bank is the block row's parity
  Row: 0..ROWS-1;
  Limit: 0..ROWS+WINDOW;
  Slot: 0..QUEUE-1;

  Data: record
    stripe: boolean;
    row: Row;
  end;

  Kind: enum {
    EMPTY,
    FILL_REQUEST, READ_REQUEST, READ_DATA, FILL_DATA,     -- lookup to fill port to bank and back
    ASK, GRANT, RELEASE, WRITE_REQUEST, WRITE_DONE,       -- input writer and bank ownership
    ROW_WRITTEN, ROW_START, ROW_DONE,                     -- row window
    STRIPE_CLEAR                                          -- stripe end
  };

  Message: record
    kind: Kind;
    entry: EntryIndex;
    bank: BankIndex;
    row: Row;
    data: Data;
    urgent: boolean;
    low: Row;
    high: Row;
    last: boolean;
  end;

  Entry: record
    valid: boolean;
    row: Row;                                  -- tag
    data: Data;
  end;

  Owner: enum { FREE, FILLING, WRITING };

  Fill: record
    busy: boolean;
    entry: EntryIndex;
    wait: 0..QUEUE;                            -- pairs that must read before this fill lands
  end;

  Pending: record
    valid: boolean;
    reads: array [EntryIndex] of boolean;
    expect: array [EntryIndex] of Row;
  end;

  PortState: enum { PORT_IDLE, PORT_READING };
  WriterState: enum { WRITER_IDLE, WRITER_ASKING, WRITER_WRITING };
  TrackerState: enum { TRACK_BOUNDS, TRACK_WAITING, TRACK_STARTED, TRACK_DONE };
  LookupState: enum { LOOKUP_IDLE, LOOKUP_ROW, LOOKUP_DRAIN };

-- STATE

var
  -- channels, one message each way between two agents
  lookup_to_port: array [BankIndex] of Message;
  port_to_lookup: array [BankIndex] of Message;
  port_to_bank: array [BankIndex] of Message;
  bank_to_port: array [BankIndex] of Message;
  writer_to_bank: array [BankIndex] of Message;
  bank_to_writer: array [BankIndex] of Message;
  writer_to_lookup: Message;
  lookup_to_writer: Message;
  writer_to_tracker: Message;
  tracker_to_lookup: Message;
  lookup_to_tracker: Message;

  -- lookup and patch file
  lookup_state: LookupState;
  lookup_stripe: boolean;
  low: Row;
  high: Row;
  last_row: boolean;
  entries: array [EntryIndex] of Entry;
  pointer: EntryIndex;
  owner: array [BankIndex] of Owner;
  fills: array [BankIndex] of Fill;
  pair_valid: boolean;
  pair_need: array [Row] of boolean;
  pair_last: boolean;
  queue: array [Slot] of Pending;

  -- fill ports and banks
  port_state: array [BankIndex] of PortState;
  port_entry: array [BankIndex] of EntryIndex;
  port_data: array [BankIndex] of Data;
  bank_word: array [BankIndex] of array [0..WINDOW/2-1] of Data;

  -- input writer
  writer_state: WriterState;
  stripe: boolean;
  head: 0..ROWS;                                  -- next row to write
  taken: 0..ROWS;                                 -- rows taken from upstream
  cleared: boolean;

  -- row tracker
  tracker_state: TrackerState;
  track_stripe: boolean;
  written: 0..ROWS;
  previous_low: Row;
  track_low: Row;
  track_high: Row;
  track_last: boolean;

-- HELPERS

function address(row: Row): 0..WINDOW/2-1;
begin
  return (row % WINDOW) / 2;
end;

function empty(m: Message): boolean;
begin
  return m.kind = EMPTY;
end;

procedure drop(var m: Message);
begin
  undefine m;
  m.kind := EMPTY;
end;

-- The overwrite limit is a level from the tracker, Lb(y-1) + WINDOW, and open after the stripe's
-- last row. A writer that has moved on to the next stripe uses WINDOW until the tracker follows.
function limit(): Limit;
begin
  if track_stripe != stripe then
    return WINDOW;
  end;
  if tracker_state = TRACK_DONE | FAULT = 3 then
    return ROWS + WINDOW;
  end;
  return previous_low + WINDOW;
end;

function hit_entry(row: Row): 0..ENTRIES;
var found: 0..ENTRIES;
begin
  found := ENTRIES;
  for e: EntryIndex do
    if entries[e].valid & entries[e].row = row then
      assert found = ENTRIES "two entries hold one tag";
      found := e;
    end;
  end;
  return found;
end;

function queued(): 0..QUEUE;
var n: 0..QUEUE;
begin
  n := 0;
  for s: Slot do
    if queue[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- The claim of a full beat buffer is visible to the lookup before the arbiter takes it.
function claimed(b: BankIndex): boolean;
begin
  if FAULT = 6 then
    return taken = head + BEATS & head % 2 = b;
  end;
  return writer_to_lookup.kind = ASK & writer_to_lookup.bank = b & writer_to_lookup.urgent;
end;

procedure tidy_entry(e: EntryIndex);
var busy: boolean;
begin
  busy := false;
  for b: BankIndex do
    if fills[b].busy & fills[b].entry = e then
      busy := true;
    end;
  end;
  for s: Slot do
    if queue[s].valid & queue[s].reads[e] then
      busy := true;
    end;
  end;
  if !entries[e].valid then
    undefine entries[e].row;
  end;
  if !busy & !entries[e].valid then
    undefine entries[e].data;
  end;
end;

procedure tidy();
begin
  for e: EntryIndex do
    tidy_entry(e);
  end;
  for b: BankIndex do
    if !fills[b].busy then
      undefine fills[b].entry;
      undefine fills[b].wait;
    end;
    if port_state[b] = PORT_IDLE then
      undefine port_entry[b];
      undefine port_data[b];
    end;
  end;
  if !pair_valid then
    undefine pair_need;
    undefine pair_last;
  end;
  for s: Slot do
    if queue[s].valid then
      for e: EntryIndex do
        if !queue[s].reads[e] then
          undefine queue[s].expect[e];
        end;
      end;
    else
      undefine queue[s];
      queue[s].valid := false;
    end;
  end;
  if lookup_state = LOOKUP_IDLE then
    undefine low;
    undefine high;
    undefine last_row;
  end;
  if tracker_state = TRACK_BOUNDS | tracker_state = TRACK_DONE then
    undefine track_low;
    undefine track_high;
    undefine track_last;
  end;
end;

-- START

startstate "idle, first stripe"
begin
  for b: BankIndex do
    drop(lookup_to_port[b]);
    drop(port_to_lookup[b]);
    drop(port_to_bank[b]);
    drop(bank_to_port[b]);
    drop(writer_to_bank[b]);
    drop(bank_to_writer[b]);
    owner[b] := FREE;
    fills[b].busy := false;
    port_state[b] := PORT_IDLE;
    for w: 0..WINDOW/2-1 do
      bank_word[b][w].stripe := true;
      bank_word[b][w].row := 0;
    end;
  end;
  drop(writer_to_lookup);
  drop(lookup_to_writer);
  drop(writer_to_tracker);
  drop(tracker_to_lookup);
  drop(lookup_to_tracker);

  lookup_state := LOOKUP_IDLE;
  lookup_stripe := false;
  for e: EntryIndex do
    entries[e].valid := false;
  end;
  pointer := 0;
  pair_valid := false;
  for s: Slot do
    queue[s].valid := false;
  end;

  writer_state := WRITER_IDLE;
  stripe := false;
  head := 0;
  taken := 0;
  cleared := false;

  tracker_state := TRACK_BOUNDS;
  track_stripe := false;
  written := 0;
  previous_low := 0;
  tidy();
end;

-- ROW TRACKER

ruleset l: Row; h: Row; final: boolean do
  rule "tracker: row bounds"
    tracker_state = TRACK_BOUNDS
    & previous_low <= l & l <= h & h <= previous_low + WINDOW - 1
  ==>
  begin
    track_low := l;
    track_high := h;
    track_last := final;
    tracker_state := TRACK_WAITING;
    tidy();
  end;
end;

rule "tracker: start row"
  tracker_state = TRACK_WAITING & (written > track_high | FAULT = 4) & empty(tracker_to_lookup)
==>
begin
  tracker_to_lookup.kind := ROW_START;
  tracker_to_lookup.low := track_low;
  tracker_to_lookup.high := track_high;
  tracker_to_lookup.last := track_last;
  tracker_state := TRACK_STARTED;
end;

rule "tracker: receive from lookup"
  !empty(lookup_to_tracker)
==>
begin
  if lookup_to_tracker.kind = ROW_DONE & tracker_state = TRACK_STARTED then
    previous_low := track_low;
    if track_last then
      tracker_state := TRACK_DONE;
    else
      tracker_state := TRACK_BOUNDS;
    end;
  else
    error "tracker: unexpected message from lookup";
  end;
  drop(lookup_to_tracker);
  tidy();
end;

-- The next stripe's rows wait until the last row's done has been taken, the order of the pipe.
rule "tracker: receive from writer"
  !empty(writer_to_tracker)
  & (writer_to_tracker.data.stripe != track_stripe -> empty(lookup_to_tracker))
==>
begin
  if writer_to_tracker.kind = ROW_WRITTEN & writer_to_tracker.data.stripe = track_stripe then
    assert writer_to_tracker.data.row = written "block rows written out of order";
    written := written + 1;
  elsif writer_to_tracker.kind = ROW_WRITTEN & tracker_state = TRACK_DONE then
    assert writer_to_tracker.data.row = 0 "next stripe starts mid-way";
    track_stripe := writer_to_tracker.data.stripe;
    written := 1;
    previous_low := 0;
    tracker_state := TRACK_BOUNDS;
  else
    error "tracker: unexpected message from writer";
  end;
  drop(writer_to_tracker);
  tidy();
end;

-- INPUT WRITER

rule "writer: take a beat"
  taken < ROWS & taken < head + BEATS
==>
begin
  taken := taken + 1;
end;

-- Only a full beat buffer claims, and only for a beat that the window lets it write.
rule "writer: ask for the head's bank"
  writer_state = WRITER_IDLE & head < taken & head < limit() & empty(writer_to_lookup)
==>
begin
  writer_to_lookup.kind := ASK;
  writer_to_lookup.bank := head % 2;
  writer_to_lookup.urgent := taken = head + BEATS;
  writer_state := WRITER_ASKING;
end;

rule "writer: receive from lookup"
  !empty(lookup_to_writer)
==>
begin
  if lookup_to_writer.kind = GRANT & writer_state = WRITER_ASKING & empty(writer_to_bank[lookup_to_writer.bank]) then
    writer_to_bank[lookup_to_writer.bank].kind := WRITE_REQUEST;
    writer_to_bank[lookup_to_writer.bank].row := head;
    writer_to_bank[lookup_to_writer.bank].data.stripe := stripe;
    writer_to_bank[lookup_to_writer.bank].data.row := head;
    writer_state := WRITER_WRITING;
  elsif lookup_to_writer.kind = STRIPE_CLEAR & !cleared then
    cleared := true;
  else
    error "writer: unexpected message from lookup";
  end;
  drop(lookup_to_writer);
end;

ruleset b: BankIndex do
  rule "writer: receive from bank"
    !empty(bank_to_writer[b]) & empty(writer_to_lookup) & empty(writer_to_tracker)
  ==>
  begin
    if bank_to_writer[b].kind = WRITE_DONE & writer_state = WRITER_WRITING then
      writer_to_lookup.kind := RELEASE;
      writer_to_lookup.bank := b;
      writer_to_tracker.kind := ROW_WRITTEN;
      writer_to_tracker.data.stripe := stripe;
      writer_to_tracker.data.row := head;
      head := head + 1;
      writer_state := WRITER_IDLE;
    else
      error "writer: unexpected message from bank";
    end;
    drop(bank_to_writer[b]);
  end;
end;

-- The next stripe's first beat waits for the flush of the patch file.
rule "writer: next stripe"
  cleared & head = ROWS & writer_state = WRITER_IDLE
==>
begin
  cleared := false;
  stripe := !stripe;
  head := 0;
  taken := 0;
end;

-- BANKS

ruleset b: BankIndex do
  -- A bank answers in the step that takes the request. A read and a write may never be
  -- outstanding on one bank together, which the invariant below checks.
  rule "bank: receive from fill port"
    !empty(port_to_bank[b]) & empty(bank_to_port[b])
  ==>
  begin
    if port_to_bank[b].kind = READ_REQUEST then
      bank_to_port[b].kind := READ_DATA;
      bank_to_port[b].data := bank_word[b][address(port_to_bank[b].row)];
    else
      error "bank: unexpected message from fill port";
    end;
    drop(port_to_bank[b]);
  end;

  rule "bank: receive from writer"
    !empty(writer_to_bank[b]) & empty(bank_to_writer[b])
  ==>
  begin
    if writer_to_bank[b].kind = WRITE_REQUEST then
      bank_word[b][address(writer_to_bank[b].row)] := writer_to_bank[b].data;
      bank_to_writer[b].kind := WRITE_DONE;
    else
      error "bank: unexpected message from writer";
    end;
    drop(writer_to_bank[b]);
  end;
end;

-- FILL PORTS

ruleset b: BankIndex do
  rule "fill port: receive from lookup"
    !empty(lookup_to_port[b]) & empty(port_to_bank[b])
  ==>
  begin
    if lookup_to_port[b].kind = FILL_REQUEST & port_state[b] = PORT_IDLE then
      port_entry[b] := lookup_to_port[b].entry;
      port_to_bank[b].kind := READ_REQUEST;
      port_to_bank[b].row := lookup_to_port[b].row;
      port_state[b] := PORT_READING;
    else
      error "fill port: second fill while busy";
    end;
    drop(lookup_to_port[b]);
  end;

  rule "fill port: receive from bank"
    !empty(bank_to_port[b]) & empty(port_to_lookup[b])
  ==>
  begin
    if bank_to_port[b].kind = READ_DATA & port_state[b] = PORT_READING then
      port_to_lookup[b].kind := FILL_DATA;
      port_to_lookup[b].entry := port_entry[b];
      port_to_lookup[b].data := bank_to_port[b].data;
      port_state[b] := PORT_IDLE;
    else
      error "fill port: unexpected data";
    end;
    drop(bank_to_port[b]);
    tidy();
  end;
end;

-- LOOKUP AND PATCH FILE

rule "lookup: receive from tracker"
  !empty(tracker_to_lookup)
==>
begin
  if tracker_to_lookup.kind = ROW_START & lookup_state = LOOKUP_IDLE then
    low := tracker_to_lookup.low;
    high := tracker_to_lookup.high;
    last_row := tracker_to_lookup.last;
    for e: EntryIndex do
      if entries[e].valid & (entries[e].row < low | entries[e].row >= low + WINDOW) then
        entries[e].valid := false;
      end;
    end;
    lookup_state := LOOKUP_ROW;
  else
    error "lookup: row start while a row is in lookup";
  end;
  drop(tracker_to_lookup);
  tidy();
end;

-- Any set of one or two blocks inside the row's window comes as the next pair.
ruleset first: Row; second: Row; last: boolean do
  rule "lookup: next pair"
    lookup_state = LOOKUP_ROW & !pair_valid
    & low <= first & first <= second & second <= high
    & (first = second | MOST_BLOCKS >= 2)
  ==>
  begin
    for r: Row do
      pair_need[r] := r = first | r = second;
    end;
    pair_last := last;
    pair_valid := true;
  end;
end;

rule "lookup: look up"
  lookup_state = LOOKUP_ROW & pair_valid & empty(lookup_to_tracker)
==>
var hit: array [EntryIndex] of boolean;
var chosen: array [EntryIndex] of boolean;
var stalled: boolean;
var victim: EntryIndex;
var found: boolean;
var slot: Slot;
begin
  for e: EntryIndex do
    hit[e] := false;
    chosen[e] := false;
  end;
  for r: Row do
    if pair_need[r] & hit_entry(r) < ENTRIES then
      hit[hit_entry(r)] := true;
    end;
  end;

  stalled := false;
  for r: Row do
    if pair_need[r] & hit_entry(r) = ENTRIES then
      if (owner[r % 2] != FREE & !(FAULT = 5 & owner[r % 2] = WRITING)) | claimed(r % 2) then
        stalled := true;
      else
        found := false;
        for k: EntryIndex do
          if !found & !hit[(pointer + k) % ENTRIES] & !chosen[(pointer + k) % ENTRIES] then
            victim := (pointer + k) % ENTRIES;
            found := true;
          end;
        end;
        assert found "no victim left";
        chosen[victim] := true;
        pointer := (victim + 1) % ENTRIES;
        entries[victim].valid := true;
        entries[victim].row := r;
        owner[r % 2] := FILLING;
        fills[r % 2].busy := true;
        fills[r % 2].entry := victim;
        fills[r % 2].wait := queued();
        assert empty(lookup_to_port[r % 2]) "fill port still has a request";
        lookup_to_port[r % 2].kind := FILL_REQUEST;
        lookup_to_port[r % 2].entry := victim;
        lookup_to_port[r % 2].row := r;
      end;
    end;
  end;

  -- the pipeline after lookup is modelled QUEUE pairs deep
  if !stalled & queued() < QUEUE then
    slot := queued();
    queue[slot].valid := true;
    for e: EntryIndex do
      queue[slot].reads[e] := false;
    end;
    for r: Row do
      if pair_need[r] then
        queue[slot].reads[hit_entry(r)] := true;
        queue[slot].expect[hit_entry(r)] := r;
      end;
    end;
    if pair_last then
      lookup_to_tracker.kind := ROW_DONE;
      if last_row then
        lookup_state := LOOKUP_DRAIN;
      else
        lookup_state := LOOKUP_IDLE;
      end;
    end;
    pair_valid := false;
  end;
  tidy();
end;

ruleset b: BankIndex do
  -- A fill lands only after the pairs that were looked up before its victim was chosen have read:
  -- the fixed pipeline gives this order, and the pipeline model checks it.
  rule "lookup: receive from fill port"
    !empty(port_to_lookup[b]) & (fills[b].busy -> (fills[b].wait = 0 | FAULT = 1))
  ==>
  begin
    if port_to_lookup[b].kind = FILL_DATA & fills[b].busy & fills[b].entry = port_to_lookup[b].entry then
      entries[fills[b].entry].data := port_to_lookup[b].data;
      fills[b].busy := false;
      owner[b] := FREE;
    else
      error "lookup: fill data that no fill asked for";
    end;
    drop(port_to_lookup[b]);
    tidy();
  end;
end;

-- The arbiter grants a bank that no fill owns. A claim waits here until the bank is free.
rule "lookup: receive from writer"
  !empty(writer_to_lookup)
  & (writer_to_lookup.kind = ASK -> (owner[writer_to_lookup.bank] = FREE & empty(lookup_to_writer)))
==>
begin
  if writer_to_lookup.kind = ASK then
    owner[writer_to_lookup.bank] := WRITING;
    lookup_to_writer.kind := GRANT;
    lookup_to_writer.bank := writer_to_lookup.bank;
  elsif writer_to_lookup.kind = RELEASE & owner[writer_to_lookup.bank] = WRITING then
    owner[writer_to_lookup.bank] := FREE;
  else
    error "lookup: release of a bank that the writer does not own";
  end;
  drop(writer_to_lookup);
end;

-- SAMPLE READ

-- The oldest pair reads once its own fills have landed.
rule "lookup: sample read"
  queue[0].valid
  & forall e: EntryIndex do
      queue[0].reads[e] -> !exists b: BankIndex do fills[b].busy & fills[b].entry = e & fills[b].wait = 0 end
    end
==>
begin
  for e: EntryIndex do
    if queue[0].reads[e] then
      assert !isundefined(entries[e].data.row) "sample read before the entry is written";
      assert entries[e].data.stripe = lookup_stripe & entries[e].data.row = queue[0].expect[e]
        "sample read returns another block";
    end;
  end;
  for b: BankIndex do
    if fills[b].busy & fills[b].wait > 0 then
      fills[b].wait := fills[b].wait - 1;
    end;
  end;
  for s: Slot do
    if s < QUEUE - 1 then
      queue[s] := queue[s + 1];
    end;
  end;
  queue[QUEUE - 1].valid := false;
  tidy();
end;

-- STRIPE END

rule "lookup: flush"
  lookup_state = LOOKUP_DRAIN & !queue[0].valid & empty(lookup_to_writer)
==>
begin
  for b: BankIndex do
    assert !fills[b].busy "fill in flight at stripe end";
  end;
  if FAULT != 2 then
    for e: EntryIndex do
      entries[e].valid := false;
    end;
  end;
  lookup_to_writer.kind := STRIPE_CLEAR;
  lookup_stripe := !lookup_stripe;
  lookup_state := LOOKUP_IDLE;
  tidy();
end;

-- PROPERTIES

invariant "a bank is never read by a fill and written by the input at once"
  forall b: BankIndex do
    !((!empty(port_to_bank[b]) | !empty(bank_to_port[b]))
      & (!empty(writer_to_bank[b]) | !empty(bank_to_writer[b])))
  end;
