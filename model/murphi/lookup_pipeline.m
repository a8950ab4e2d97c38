-- CONSTANTS

const
  ENTRIES: 3;                 -- patch file entries (12 in the block)
  COLUMNS: 2;                 -- block columns in the stripe (64 in the block)
  WINDOW: 2;                  -- block rows in the line buffer (16 in the block)
  TAG_ROWS: 3;                -- the tag keeps the block row modulo this (64 in the block)
  BEATS: 2;                   -- input beat buffer (4 in the block)
  MOST_BLOCKS: 3;             -- blocks that one pair may need (8 in the block)
  STALL_LIMIT: 4;             -- cycles that a started pair may stall in a row
  STRIPE_ENDS: true;          -- false keeps one endless stripe
  FAULT: 0;                   -- 0 is the design, other values seed the faults listed in README.rst

  -- Block rows are counted from Lb(y-1) of the row in lookup. A pair that is still in the pipeline
  -- can be three rows old, and Lb climbs at most WINDOW - 1 a row.
  STALE: -2 * (WINDOW - 1) - 1;
  TOP: WINDOW + BEATS;
  MASKS: 1 << (WINDOW * COLUMNS);

-- TYPES

type
  EntryIndex: 0..ENTRIES-1;
  Column: 0..COLUMNS-1;
  BankIndex: 0..3;
  Row: STALE..TOP;
  Offset: 0..WINDOW-1;
  TagRow: 0..TAG_ROWS-1;
  BeatIndex: 0..BEATS-1;
  BeatCount: 0..BEATS;
  StageIndex: 1..3;
  Mask: 0..MASKS-1;

  Block: record
    row: Row;
    column: Column;
  end;

  PatchEntry: record
    valid: boolean;
    tag_row: TagRow;
    tag_column: Column;
    data: Block;
  end;

  Fill: record
    valid: boolean;
    entry: EntryIndex;
    block: Block;
  end;

  Pair: record
    valid: boolean;
    need: Mask;                                            -- bit row * COLUMNS + column
    last_in_row: boolean;
  end;

  Stage: record
    valid: boolean;
    last_in_stripe: boolean;
  end;

  -- Pairs after lookup change nothing, so one of them at a time carries its reads. Every pair is
  -- the observed one on some path, which checks them all with far fewer states.
  Observed: record
    valid: boolean;
    stage: StageIndex;
    ahead: 0..3;                                           -- pairs in the pipeline before it
    reads: array [EntryIndex] of boolean;
    expect: array [EntryIndex] of Block;
  end;

  Phase: enum { NEED_BOUNDS, WAITING, STARTED, DONE };

-- STATE

var
  entries: array [EntryIndex] of PatchEntry;
  pointer: EntryIndex;
  line_buffer: array [Offset] of array [Column] of Row;   -- block row held by each word
  fill_request: array [BankIndex] of Fill;                 -- address at the bank pins (t+1)
  fill_data: array [BankIndex] of Fill;                    -- read data on its way to the entry (t+2)

  lookup: Pair;
  stalls: 0..STALL_LIMIT;
  stages: array [StageIndex] of Stage;                     -- stage 3 reads its samples this cycle
  observed: Observed;

  phase: Phase;
  low: Row;                                                -- Lb(y)
  high: Row;                                               -- Hb(y)
  last_row: boolean;
  flushed: boolean;

  beats: array [BeatIndex] of Block;
  count: BeatCount;
  accept: Block;                                           -- next block from upstream
  stripe_end: Row;                                         -- last block row, once upstream has sent it
  taken_all: boolean;
  write: Fill;                                             -- input write at the bank pins

-- HELPERS

function word(row: Row): Offset;
begin
  return ((row % WINDOW) + WINDOW) % WINDOW;
end;

function bank_of(row: Row; column: Column): BankIndex;
begin
  return ((row % 2 + 2) % 2) * 2 + column % 2;
end;

function tag_of(row: Row): TagRow;
begin
  return ((row % TAG_ROWS) + TAG_ROWS) % TAG_ROWS;
end;

function needs(mask: Mask; row: Offset; column: Column): boolean;
begin
  return ((mask >> (row * COLUMNS + column)) & 1) = 1;
end;

function shifted(row: Row; distance: Row): Row;
begin
  if row = STALE | row - distance <= STALE then
    return STALE;
  end;
  return row - distance;
end;

function holds(e: EntryIndex; row: Row; column: Column): boolean;
begin
  return entries[e].valid & entries[e].tag_row = tag_of(row) & entries[e].tag_column = column;
end;

-- Any set of at most MOST_BLOCKS blocks inside the row's window, which includes every pair
-- that two sites make. The empty set is a padding pair, which needs no lookup.
function legal(mask: Mask): boolean;
var blocks: 0..WINDOW*COLUMNS;
begin
  blocks := 0;
  for r: Offset do
    for c: Column do
      if needs(mask, r, c) then
        if r < low | r > high then
          return false;
        end;
        blocks := blocks + 1;
      end;
    end;
  end;
  return blocks <= MOST_BLOCKS;
end;

function row_written(row: Row): boolean;
begin
  return line_buffer[word(row)][COLUMNS-1] = row;
end;

-- The head beat may go to its bank: while a row is in lookup only below Lb(y-1) + WINDOW,
-- and after the stripe's last row anywhere.
function head_writable(): boolean;
begin
  if count = 0 then
    return false;
  end;
  if phase = DONE | FAULT = 5 then
    return true;
  end;
  return beats[0].row - WINDOW < 0;
end;

function successor(b: Block): Block;
var next: Block;
begin
  if b.column = COLUMNS-1 then
    next.row := b.row + 1;
    next.column := 0;
  else
    next.row := b.row;
    next.column := b.column + 1;
  end;
  return next;
end;

procedure invalidate(e: EntryIndex);
begin
  entries[e].valid := false;
  undefine entries[e].tag_row;
  undefine entries[e].tag_column;
end;

procedure shift_block(var b: Block; distance: Row);
begin
  b.row := shifted(b.row, distance);
  if b.row = STALE then
    b.column := 0;
  end;
end;

-- Count rows from Lb of the row that has just left lookup.
procedure rebase(distance: Row);
var old_buffer: array [Offset] of array [Column] of Row;
var old_request: array [BankIndex] of Fill;
var old_data: array [BankIndex] of Fill;
begin
  old_buffer := line_buffer;
  for w: Offset do
    for c: Column do
      line_buffer[word(w - distance)][c] := shifted(old_buffer[w][c], distance);
    end;
  end;

  for e: EntryIndex do
    if entries[e].valid then
      entries[e].tag_row := tag_of(entries[e].tag_row - distance);
    end;
    if !isundefined(entries[e].data.row) then
      shift_block(entries[e].data, distance);
    end;
  end;

  -- bank numbers follow the row parity, so an odd move swaps them
  old_request := fill_request;
  old_data := fill_data;
  if distance % 2 = 1 then
    for b: BankIndex do
      fill_request[(b + 2) % 4] := old_request[b];
      fill_data[(b + 2) % 4] := old_data[b];
    end;
  end;
  for b: BankIndex do
    if fill_request[b].valid then
      shift_block(fill_request[b].block, distance);
      assert fill_request[b].block.row != STALE "fill for a row below the window";
    end;
    if fill_data[b].valid then
      shift_block(fill_data[b].block, distance);
    end;
  end;

  if observed.valid then
    for e: EntryIndex do
      if observed.reads[e] then
        shift_block(observed.expect[e], distance);
        assert observed.expect[e].row != STALE "model range too small for the pairs in flight";
      end;
    end;
  end;

  for i: BeatIndex do
    if i < count then
      shift_block(beats[i], distance);
      assert beats[i].row != STALE "buffered beat below the window";
    end;
  end;
  if !taken_all then
    shift_block(accept, distance);
    assert accept.row != STALE "upstream position below the window";
  end;
  if write.valid then
    shift_block(write.block, distance);
  end;
  if !isundefined(stripe_end) then
    stripe_end := shifted(stripe_end, distance);
    assert stripe_end != STALE "stripe end below the window";
  end;
end;

-- Undefine what no later cycle reads, and turn the entries so that the pointer reads 0, since
-- the victim order depends only on positions relative to it.
procedure canonicalize();
var filling: array [EntryIndex] of boolean;
var old_entries: array [EntryIndex] of PatchEntry;
var old_observed: Observed;
begin
  -- data that no pair will read
  for e: EntryIndex do
    filling[e] := false;
  end;
  for b: BankIndex do
    if fill_request[b].valid then
      filling[fill_request[b].entry] := true;
    end;
    if fill_data[b].valid then
      filling[fill_data[b].entry] := true;
    end;
  end;
  for e: EntryIndex do
    if (filling[e] | !entries[e].valid) & !(observed.valid & observed.reads[e]) then
      undefine entries[e].data;
    end;
  end;

  -- rotation
  if pointer != 0 then
    old_entries := entries;
    old_observed := observed;
    for e: EntryIndex do
      entries[e] := old_entries[(e + pointer) % ENTRIES];
      if observed.valid then
        observed.reads[e] := old_observed.reads[(e + pointer) % ENTRIES];
        observed.expect[e] := old_observed.expect[(e + pointer) % ENTRIES];
      end;
    end;
    for b: BankIndex do
      if fill_request[b].valid then
        fill_request[b].entry := (fill_request[b].entry + ENTRIES - pointer) % ENTRIES;
      end;
      if fill_data[b].valid then
        fill_data[b].entry := (fill_data[b].entry + ENTRIES - pointer) % ENTRIES;
      end;
    end;
    pointer := 0;
  end;

  -- idle fields
  for b: BankIndex do
    if !fill_request[b].valid then
      undefine fill_request[b].entry;
      undefine fill_request[b].block;
    end;
    if !fill_data[b].valid then
      undefine fill_data[b].entry;
      undefine fill_data[b].block;
    end;
  end;
  if !lookup.valid then
    undefine lookup.need;
    undefine lookup.last_in_row;
  end;
  for s: StageIndex do
    if !stages[s].valid then
      undefine stages[s].last_in_stripe;
    end;
  end;
  if observed.valid then
    for e: EntryIndex do
      if !observed.reads[e] then
        undefine observed.expect[e];
      end;
    end;
  else
    undefine observed;
    observed.valid := false;
  end;
  for i: BeatIndex do
    if i >= count then
      undefine beats[i];
    end;
  end;
  undefine write.entry;
  if !write.valid then
    undefine write.block;
  end;
  if phase = NEED_BOUNDS | phase = DONE then
    undefine low;
    undefine high;
    undefine last_row;
  end;
  if phase != DONE then
    flushed := false;
  end;
  if taken_all then
    undefine accept;
  end;
end;

-- START

startstate "empty pipe, first stripe"
begin
  for e: EntryIndex do
    invalidate(e);
    undefine entries[e].data;
  end;
  pointer := 0;
  for w: Offset do
    for c: Column do
      line_buffer[w][c] := STALE;
    end;
  end;
  for b: BankIndex do
    fill_request[b].valid := false;
    fill_data[b].valid := false;
  end;
  lookup.valid := false;
  stalls := 0;
  for s: StageIndex do
    stages[s].valid := false;
  end;
  observed.valid := false;
  phase := NEED_BOUNDS;
  flushed := false;
  count := 0;
  accept.row := 0;
  accept.column := 0;
  undefine stripe_end;
  taken_all := false;
  write.valid := false;
  canonicalize();
end;

-- ROW BOUNDS

-- The mesh unit gives Lb(y) and Hb(y) before the row starts. Every pair of bounds that the
-- specification allows may come, which covers every mesh.
ruleset low_choice: Offset; high_choice: Offset; final: boolean do
  rule "row bounds"
    phase = NEED_BOUNDS
    & low_choice <= high_choice
    & (isundefined(stripe_end) | high_choice <= stripe_end)
    & (final -> !isundefined(stripe_end))
  ==>
  begin
    low := low_choice;
    high := high_choice;
    last_row := final;
    phase := WAITING;
  end;
end;

-- CLOCK

-- One firing is one cycle. The output always has credit, so a pair enters an empty lookup every
-- cycle, and any block set may come. Upstream offers a beat or not.
ruleset mask: Mask; last: boolean; upstream: boolean; ends: boolean; observe: boolean do
  rule "clock"
    phase != NEED_BOUNDS
    & ((lookup.valid | phase = DONE) -> (mask = 0 & !last))
    & ((!lookup.valid & phase != DONE) -> legal(mask))
    & (upstream -> (count < BEATS & !taken_all))
    & (ends -> (STRIPE_ENDS & upstream & isundefined(stripe_end)))
    & (ends -> (accept.column = 0 & accept.row >= high))
    & (observe -> !observed.valid)
  ==>
  var claim: boolean;
  var claim_bank: BankIndex;
  var writable: boolean;
  var start_row: boolean;
  var reader: Stage;
  var landing: array [BankIndex] of Fill;
  var requests: array [BankIndex] of Fill;
  var hit: array [EntryIndex] of boolean;
  var chosen: array [EntryIndex] of boolean;
  var used: array [BankIndex] of boolean;
  var hits: 0..ENTRIES;
  var stalled: boolean;
  var proceeded: Stage;
  var victim: EntryIndex;
  var found: boolean;
  var old_row: Row;
  var before: Block;
  var ahead: 0..3;
  var missing: Mask;
  begin
    -- NEXT PAIR
    if !lookup.valid & phase != DONE then
      lookup.valid := true;
      lookup.need := mask;
      lookup.last_in_row := last;
    end;

    -- DECISIONS FROM REGISTERED STATE
    writable := head_writable();
    claim := count = BEATS & (writable | FAULT = 1);
    if count > 0 then
      claim_bank := bank_of(beats[0].row, beats[0].column);
    else
      claim_bank := 0;
    end;
    start_row := phase = WAITING & lookup.valid & (row_written(high) | FAULT = 4);

    -- SAMPLE READ (t+3)
    reader := stages[3];
    if observed.valid & observed.stage = 3 then
      assert reader.valid & observed.ahead = 0 "pairs leave out of order";
      for e: EntryIndex do
        if observed.reads[e] then
          assert !isundefined(entries[e].data.row) "sample read before the entry is written";
          assert entries[e].data = observed.expect[e] "sample read returns another block";
        end;
      end;
      observed.valid := false;
    elsif observed.valid & reader.valid then
      assert observed.ahead > 0 "pairs leave out of order";
      observed.ahead := observed.ahead - 1;
    end;

    -- BANK ACCESS (t+1)
    for b: BankIndex do
      landing[b].valid := false;
      if fill_request[b].valid then
        assert bank_of(fill_request[b].block.row, fill_request[b].block.column) = b "fill on the wrong bank";
        assert !(write.valid & bank_of(write.block.row, write.block.column) = b)
          "bank read by a fill and written by the input in one cycle";
        landing[b].valid := true;
        landing[b].entry := fill_request[b].entry;
        landing[b].block.column := fill_request[b].block.column;
        landing[b].block.row := line_buffer[word(fill_request[b].block.row)][fill_request[b].block.column];
        if landing[b].block.row = STALE then
          landing[b].block.column := 0;
        end;
      end;
    end;

    if write.valid then
      old_row := line_buffer[word(write.block.row)][write.block.column];
      assert old_row != write.block.row "block written twice";
      before.row := write.block.row;
      before.column := write.block.column;
      if before.column = 0 then
        before.row := before.row - 1;
        before.column := COLUMNS-1;
      else
        before.column := before.column - 1;
      end;
      assert line_buffer[word(before.row)][before.column] = before.row
             | forall w: Offset do forall c: Column do line_buffer[w][c] = STALE end end
        "input writes out of order";
      assert phase = DONE | old_row < low "input overwrites a block row still needed";
      line_buffer[word(write.block.row)][write.block.column] := write.block.row;
      write.valid := false;
    end;

    -- ENTRY WRITE (end of t+2)
    if FAULT = 2 then
      -- seeded fault: the data goes in one cycle early
      for b: BankIndex do
        fill_data[b] := landing[b];
        landing[b].valid := false;
      end;
    end;
    -- The pair in stage 2 reads next cycle and must want the landing block. The pair in stage 1
    -- may still get its own block from a fill that lands next cycle.
    for b: BankIndex do
      if fill_data[b].valid then
        if observed.valid & observed.stage = 2 & observed.reads[fill_data[b].entry] then
          assert observed.expect[fill_data[b].entry] = fill_data[b].block
            "entry replaced before its last reader has read it";
        end;
        if observed.valid & observed.stage = 1 & observed.reads[fill_data[b].entry] then
          assert observed.expect[fill_data[b].entry] = fill_data[b].block
                 | exists k: BankIndex do
                     landing[k].valid & landing[k].entry = fill_data[b].entry
                     & landing[k].block = observed.expect[fill_data[b].entry]
                   end
            "entry replaced before its last reader has read it";
        end;
        entries[fill_data[b].entry].data := fill_data[b].block;
      end;
    end;
    fill_data := landing;

    -- LOOKUP (t)
    for b: BankIndex do
      requests[b].valid := false;
      used[b] := false;
    end;
    proceeded.valid := false;
    if start_row then
      if FAULT != 3 then
        for e: EntryIndex do
          if entries[e].valid & tag_of(entries[e].tag_row - low) >= WINDOW then
            invalidate(e);
          end;
        end;
      end;
      phase := STARTED;
    end;
    if lookup.valid & phase = STARTED then
      -- tag compare
      for e: EntryIndex do
        hit[e] := false;
        chosen[e] := false;
      end;
      missing := lookup.need;
      for r: Offset do
        for c: Column do
          if needs(lookup.need, r, c) then
            hits := 0;
            for e: EntryIndex do
              if holds(e, r, c) then
                hit[e] := true;
                hits := hits + 1;
              end;
            end;
            assert hits <= 1 "two entries hold one tag";
            if hits = 1 then
              missing := missing - (1 << (r * COLUMNS + c));
            end;
          end;
        end;
      end;

      -- fills in list order, victims from the rotating pointer
      stalled := false;
      for r: Offset do
        for c: Column do
          if needs(missing, r, c) then
            if used[bank_of(r, c)] | (claim & claim_bank = bank_of(r, c)) then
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
              used[bank_of(r, c)] := true;
              entries[victim].valid := true;
              entries[victim].tag_row := tag_of(r);
              entries[victim].tag_column := c;
              requests[bank_of(r, c)].valid := true;
              requests[bank_of(r, c)].entry := victim;
              requests[bank_of(r, c)].block.row := r;
              requests[bank_of(r, c)].block.column := c;
            end;
          end;
        end;
      end;

      if stalled then
        assert stalls + 1 < STALL_LIMIT "pair stalls without end";
        stalls := stalls + 1;
      else
        stalls := 0;
        proceeded.valid := true;
        proceeded.last_in_stripe := lookup.last_in_row & last_row;
        if observe then
          ahead := 0;
          for s: 1..2 do
            if stages[s].valid then
              ahead := ahead + 1;
            end;
          end;
          observed.valid := true;
          observed.stage := 1;
          observed.ahead := ahead;
          for e: EntryIndex do
            observed.reads[e] := false;
          end;
          for r: Offset do
            for c: Column do
              if needs(lookup.need, r, c) then
                for e: EntryIndex do
                  if holds(e, r, c) then
                    observed.reads[e] := true;
                    observed.expect[e].row := r;
                    observed.expect[e].column := c;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
    fill_request := requests;

    -- INPUT WRITE DECISION (bank at t+1)
    assert !claim | !used[claim_bank] "fill on a claimed bank";
    if writable & !used[claim_bank] then
      write.valid := true;
      write.block := beats[0];
      for i: BeatIndex do
        if i + 1 < count then
          beats[i] := beats[i + 1];
        end;
      end;
      count := count - 1;
    end;

    -- UPSTREAM
    if upstream then
      beats[count] := accept;
      count := count + 1;
      if ends then
        stripe_end := accept.row;
      end;
      if !isundefined(stripe_end) & accept.row = stripe_end & accept.column = COLUMNS-1 then
        taken_all := true;
      else
        accept := successor(accept);
      end;
    end;

    -- PIPELINE
    stages[3] := stages[2];
    stages[2] := stages[1];
    stages[1] := proceeded;
    if observed.valid & observed.stage < 3 & !(observe & proceeded.valid) then
      observed.stage := observed.stage + 1;
    end;

    -- STRIPE END
    if reader.valid & reader.last_in_stripe then
      for b: BankIndex do
        assert !fill_request[b].valid & !fill_data[b].valid "fill in flight at stripe end";
      end;
      if FAULT != 6 then
        for e: EntryIndex do
          invalidate(e);
        end;
      end;
      flushed := true;
    end;

    -- ROW TRACKER
    if proceeded.valid then
      lookup.valid := false;
      if lookup.last_in_row then
        if last_row then
          phase := DONE;
        else
          phase := NEED_BOUNDS;
          rebase(low);
        end;
      end;
    end;

    -- NEXT STRIPE
    -- The next stripe's first beat is taken once the last pair has passed sample read. The model
    -- also lets the old stripe's beats drain first, and then counts rows from zero again.
    if phase = DONE & flushed & taken_all & count = 0 & !write.valid then
      for w: Offset do
        for c: Column do
          line_buffer[w][c] := STALE;
        end;
      end;
      for e: EntryIndex do
        if !isundefined(entries[e].data.row) then
          entries[e].data.row := STALE;
          entries[e].data.column := 0;
        end;
      end;
      phase := NEED_BOUNDS;
      undefine stripe_end;
      taken_all := false;
      accept.row := 0;
      accept.column := 0;
    end;

    canonicalize();
  end;
end;

-- PROPERTIES

invariant "one fill per bank"
  forall b: BankIndex do
    fill_request[b].valid -> bank_of(fill_request[b].block.row, fill_request[b].block.column) = b
  end;

invariant "tags are unique"
  forall e: EntryIndex do forall f: EntryIndex do
    (e != f & entries[e].valid & entries[f].valid)
      -> !(entries[e].tag_row = entries[f].tag_row & entries[e].tag_column = entries[f].tag_column)
  end end;
