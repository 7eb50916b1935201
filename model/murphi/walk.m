-- SIZES
const
  BANKS: 2;
  ROWS: 2;
  WAYS: 1;
  UPDATES: 2;           -- updates over the whole run
  WALKS: 2;             -- walks over the whole run
  SLOT_DEPTH: 2;        -- top to bank, slot order
  OUT_DEPTH: 2;         -- bank to migration partition, response crossbar
  STAGING: 2;           -- export staging places
  SEQUENCE_MAX: 10;

  -- Set by run_models.sh to check that the model catches the bug.
  STALE_DONE: false;      -- done levels kept from the previous walk
  PASSED_PER_WALK: false; -- a row counts as passed only within the walk that read it

type
  Bank: scalarset(BANKS);
  Row: 0..ROWS-1;
  Way: 0..WAYS-1;
  UpdateId: 0..UPDATES;
  WalkCount: 0..WALKS;
  Deadline: 0..WALKS+1;   -- 0 none
  Sequence: 0..SEQUENCE_MAX;

  Entry: record
    valid: boolean;
    id: UpdateId;         -- 0 cleared
  end;

  SlotKind: enum { SLOT_UPDATE, SLOT_WALK_READ, SLOT_DRAIN };
  SlotMessage: record
    kind: SlotKind;
    row: Row;
    way: Way;
    entry: Entry;
  end;

  OutKind: enum { OUT_ENTRY, OUT_DONE };
  OutMessage: record
    kind: OutKind;
    present: boolean;
    reexport: boolean;
    row: Row;
    way: Way;
    entry: Entry;
  end;

  RecordKind: enum { RECORD_ENTRY, RECORD_END };
  ExportRecord: record
    kind: RecordKind;
    bank: Bank;
    row: Row;
    way: Way;
    reexport: boolean;
    entry: Entry;
    sequence: Sequence;
  end;

  Phase: enum { PHASE_IDLE, PHASE_MAIN, PHASE_REEXPORT };

  BankState: record
    table: array [Row] of array [Way] of Entry;
    flag: array [Row] of boolean;
    passed: array [Row] of boolean;
    phase: Phase;
    cursor: Row;
    walking: boolean;     -- done not yet reported for this walk
    buffer: array [Way] of Entry;
    buffer_present: boolean;
    buffer_reexport: boolean;
    buffer_row: Row;
    buffer_left: 0..WAYS;
    slot: array [0..SLOT_DEPTH-1] of SlotMessage;
    slot_count: 0..SLOT_DEPTH;
    out: array [0..OUT_DEPTH-1] of OutMessage;
    out_count: 0..OUT_DEPTH;
  end;

var
  bank: array [Bank] of BankState;

  -- top
  top_want: array [Bank] of boolean;     -- registered copy of the bank's want
  top_drains: array [Bank] of 0..WAYS;   -- drains still to issue
  top_busy: boolean;                     -- WALK_START answered BUSY
  top_end_seen: boolean;                 -- end-of-walk taken, not yet seen by the top

  -- migration partition
  walk_active: boolean;
  walk_flagged: boolean;
  walk_done: array [Bank] of boolean;
  end_queued: boolean;
  next_sequence: Sequence;
  staging: array [0..STAGING-1] of ExportRecord;
  staging_count: 0..STAGING;

  -- host and checks
  host: array [Bank] of array [Row] of array [Way] of Entry;
  host_sequence: Sequence;
  baseline: boolean;                     -- a full walk has started since reset
  spec_passed: array [Bank] of array [Row] of boolean;
  owed: array [Bank] of array [Row] of array [Way] of Deadline;
  walks: WalkCount;
  updates: UpdateId;

-- HELPERS
function wants(b: Bank): boolean;
begin
  return bank[b].phase != PHASE_IDLE;
end;

-- Entries the migration partition can still receive: one row for every
-- walker read not yet executed, plus what the buffers and crossbar hold.
function in_flight(): 0..BANKS*(SLOT_DEPTH*WAYS+OUT_DEPTH+WAYS);
var count: 0..BANKS*(SLOT_DEPTH*WAYS+OUT_DEPTH+WAYS);
begin
  count := 0;
  for b: Bank do
    count := count + bank[b].buffer_left + bank[b].out_count;
    for i: 0..SLOT_DEPTH-1 do
      if i < bank[b].slot_count then
        if bank[b].slot[i].kind = SLOT_WALK_READ then
          count := count + WAYS;
        end;
      end;
    end;
  end;
  return count;
end;

function same_entry(a: Entry; b: Entry): boolean;
begin
  return a.valid = b.valid & (!a.valid | a.id = b.id);
end;

procedure push_slot(b: Bank; m: SlotMessage);
begin
  assert bank[b].slot_count < SLOT_DEPTH "slot queue overflow";
  bank[b].slot[bank[b].slot_count] := m;
  bank[b].slot_count := bank[b].slot_count + 1;
end;

procedure pop_slot(b: Bank);
begin
  for i: 0..SLOT_DEPTH-2 do
    if i + 1 < bank[b].slot_count then
      bank[b].slot[i] := bank[b].slot[i + 1];
    end;
  end;
  bank[b].slot_count := bank[b].slot_count - 1;
  undefine bank[b].slot[bank[b].slot_count];
end;

procedure push_out(b: Bank; m: OutMessage);
begin
  assert bank[b].out_count < OUT_DEPTH "response crossbar overflow";
  bank[b].out[bank[b].out_count] := m;
  bank[b].out_count := bank[b].out_count + 1;
end;

procedure pop_out(b: Bank);
begin
  for i: 0..OUT_DEPTH-2 do
    if i + 1 < bank[b].out_count then
      bank[b].out[i] := bank[b].out[i + 1];
    end;
  end;
  bank[b].out_count := bank[b].out_count - 1;
  undefine bank[b].out[bank[b].out_count];
end;

procedure push_record(r: ExportRecord);
begin
  if staging_count = STAGING then
    error "export staging overflow";
  end;
  staging[staging_count] := r;
  staging_count := staging_count + 1;
end;

procedure pop_record();
begin
  for i: 0..STAGING-2 do
    if i + 1 < staging_count then
      staging[i] := staging[i + 1];
    end;
  end;
  staging_count := staging_count - 1;
  undefine staging[staging_count];
end;

-- Move the re-export cursor to the first flagged row at or after row r.
procedure seek_flagged(b: Bank; r: Row; start: boolean);
var found: boolean;
begin
  found := false;
  for i: Row do
    if !found & (i > r | (start & i = r)) & bank[b].flag[i] then
      found := true;
      bank[b].cursor := i;
    end;
  end;
  if found then
    bank[b].phase := PHASE_REEXPORT;
  else
    bank[b].phase := PHASE_IDLE;
    undefine bank[b].cursor;
  end;
end;

procedure clear_owed(b: Bank; r: Row);
begin
  for w: Way do
    owed[b][r][w] := 0;
  end;
end;

-- WALK START
ruleset flagged: boolean do
  rule "WALK_START"
    !top_busy & walks < WALKS
  ==>
  begin
    top_busy := true;
    walks := walks + 1;

    if walk_active then
      error "walk start reached a running walk";
    end;
    walk_active := true;
    walk_flagged := flagged;
    end_queued := false;
    next_sequence := 0;
    if !STALE_DONE then
      for b: Bank do
        walk_done[b] := false;
      end;
    end;

    for b: Bank do
      if bank[b].walking then
        error "walk start reached a bank still walking";
      end;
      bank[b].walking := true;
      if flagged then
        if PASSED_PER_WALK then
          for r: Row do bank[b].passed[r] := false; end;
        end;
        seek_flagged(b, 0, true);
      else
        for r: Row do
          bank[b].passed[r] := false;
          spec_passed[b][r] := false;
        end;
        bank[b].phase := PHASE_MAIN;
        bank[b].cursor := 0;
      end;
    end;

    if !flagged then
      baseline := true;
      for b: Bank do for r: Row do for w: Way do
        host[b][r][w].valid := false;
        undefine host[b][r][w].id;
      end; end; end;
    end;
  end;
end;

-- UPDATES
ruleset b: Bank; r: Row; w: Way; valid: boolean do
  rule "update"
    updates < UPDATES & bank[b].slot_count < SLOT_DEPTH
  ==>
  var m: SlotMessage;
  begin
    updates := updates + 1;
    m.kind := SLOT_UPDATE;
    m.row := r;
    m.way := w;
    m.entry.valid := valid;
    m.entry.id := updates;
    push_slot(b, m);
  end;
end;

-- TOP
ruleset b: Bank do
  rule "top samples want"
    top_want[b] != wants(b)
  ==>
  begin
    top_want[b] := wants(b);
  end;

  rule "top issues walker read"
    top_want[b] & top_drains[b] = 0 & walk_active
    & staging_count + in_flight() + WAYS <= STAGING
    & bank[b].slot_count < SLOT_DEPTH
  ==>
  var m: SlotMessage;
  begin
    m.kind := SLOT_WALK_READ;
    undefine m.row;
    undefine m.way;
    undefine m.entry;
    push_slot(b, m);
    top_drains[b] := WAYS;
  end;

  rule "top issues drain"
    top_drains[b] > 0 & bank[b].slot_count < SLOT_DEPTH
  ==>
  var m: SlotMessage;
  begin
    m.kind := SLOT_DRAIN;
    undefine m.row;
    undefine m.way;
    undefine m.entry;
    push_slot(b, m);
    top_drains[b] := top_drains[b] - 1;
  end;

  rule "top sees walk end"
    top_end_seen
  ==>
  begin
    top_end_seen := false;
    top_busy := false;
  end;
end;

-- BANK
ruleset b: Bank do
  rule "bank slot"
    bank[b].slot_count > 0
    & (bank[b].slot[0].kind != SLOT_DRAIN | bank[b].out_count < OUT_DEPTH)
  ==>
  var m: SlotMessage;
      o: OutMessage;
      r: Row;
  begin
    m := bank[b].slot[0];
    pop_slot(b);
    switch m.kind
    case SLOT_UPDATE:
      bank[b].table[m.row][m.way] := m.entry;
      if bank[b].passed[m.row] then
        bank[b].flag[m.row] := true;
      end;
      if spec_passed[b][m.row] & owed[b][m.row][m.way] = 0 then
        owed[b][m.row][m.way] := walks + 1;
      end;

    case SLOT_WALK_READ:
      if bank[b].buffer_left != 0 then
        error "walker read into a walk buffer not drained";
      end;
      bank[b].buffer_left := WAYS;
      bank[b].buffer_present := bank[b].phase != PHASE_IDLE;
      if bank[b].phase = PHASE_IDLE then
        undefine bank[b].buffer;
        undefine bank[b].buffer_row;
        undefine bank[b].buffer_reexport;
      else
        r := bank[b].cursor;
        bank[b].buffer := bank[b].table[r];
        bank[b].buffer_row := r;
        bank[b].buffer_reexport := bank[b].phase = PHASE_REEXPORT;
        clear_owed(b, r);
        if bank[b].phase = PHASE_MAIN then
          bank[b].passed[r] := true;
          spec_passed[b][r] := true;
          if r = ROWS - 1 then
            seek_flagged(b, 0, true);
          else
            bank[b].cursor := r + 1;
          end;
        else
          bank[b].flag[r] := false;
          seek_flagged(b, r, false);
        end;
      end;

    case SLOT_DRAIN:
      if bank[b].buffer_left = 0 then
        error "drain of an empty walk buffer";
      end;
      o.kind := OUT_ENTRY;
      o.present := bank[b].buffer_present;
      if o.present then
        o.way := WAYS - bank[b].buffer_left;
        o.row := bank[b].buffer_row;
        o.reexport := bank[b].buffer_reexport;
        o.entry := bank[b].buffer[o.way];
      else
        undefine o.way;
        undefine o.row;
        undefine o.reexport;
        undefine o.entry;
      end;
      push_out(b, o);
      bank[b].buffer_left := bank[b].buffer_left - 1;
      if bank[b].buffer_left = 0 then
        undefine bank[b].buffer;
        undefine bank[b].buffer_row;
        undefine bank[b].buffer_reexport;
        undefine bank[b].buffer_present;
      end;
    end;
  end;

  rule "bank reports done"
    bank[b].walking & bank[b].phase = PHASE_IDLE & bank[b].buffer_left = 0
    & bank[b].out_count < OUT_DEPTH
  ==>
  var o: OutMessage;
  begin
    o.kind := OUT_DONE;
    undefine o.present;
    undefine o.reexport;
    undefine o.row;
    undefine o.way;
    undefine o.entry;
    push_out(b, o);
    bank[b].walking := false;
    if PASSED_PER_WALK then
      for r: Row do bank[b].passed[r] := false; end;
    end;
  end;
end;

-- MIGRATION PARTITION
ruleset b: Bank do
  rule "migration partition receives"
    bank[b].out_count > 0
  ==>
  var o: OutMessage;
      r: ExportRecord;
  begin
    o := bank[b].out[0];
    pop_out(b);
    if o.kind = OUT_DONE then
      if !walk_active then
        error "done with no walk running";
      end;
      walk_done[b] := true;
    elsif o.present then
      if !walk_active then
        error "walk entry with no walk running";
      end;
      if walk_flagged & !o.reexport then
        error "main pass entry in a flagged-only walk";
      end;
      if o.reexport | o.entry.valid then
        r.kind := RECORD_ENTRY;
        r.bank := b;
        r.row := o.row;
        r.way := o.way;
        r.reexport := o.reexport;
        r.entry := o.entry;
        r.sequence := next_sequence;
        next_sequence := next_sequence + 1;
        push_record(r);
      end;
    end;
  end;
end;

rule "migration partition ends walk"
  walk_active & !end_queued & staging_count < STAGING
  & forall b: Bank do walk_done[b] end
==>
var r: ExportRecord;
begin
  r.kind := RECORD_END;
  undefine r.bank;
  undefine r.row;
  undefine r.way;
  undefine r.reexport;
  undefine r.entry;
  r.sequence := next_sequence;
  push_record(r);
  end_queued := true;
end;

-- HOST
rule "host takes record"
  staging_count > 0
==>
var r: ExportRecord;
begin
  r := staging[0];
  pop_record();
  if r.sequence != host_sequence then
    error "record out of sequence";
  end;
  if r.kind = RECORD_ENTRY then
    host[r.bank][r.row][r.way] := r.entry;
    host_sequence := host_sequence + 1;
  else
    for b: Bank do for row: Row do for w: Way do
      if owed[b][row][w] != 0 & owed[b][row][w] <= walks then
        error "update after the row was passed not exported by the next walk";
      end;
      if baseline & !bank[b].flag[row]
         & !same_entry(host[b][row][w], bank[b].table[row][w]) then
        error "host copy differs from an unflagged row at the end of a walk";
      end;
    end; end; end;
    host_sequence := 0;
    walk_active := false;
    undefine walk_flagged;
    end_queued := false;
    next_sequence := 0;
    top_end_seen := true;
  end;
end;

rule "finished"
  walks = WALKS & updates = UPDATES & !walk_active & !top_busy
==>
begin
end;

-- START
startstate
begin
  for b: Bank do
    for r: Row do
      for w: Way do
        bank[b].table[r][w].valid := false;
        bank[b].table[r][w].id := 0;
        host[b][r][w].valid := false;
        undefine host[b][r][w].id;
        owed[b][r][w] := 0;
      end;
      bank[b].flag[r] := false;
      bank[b].passed[r] := false;
      spec_passed[b][r] := false;
    end;
    bank[b].phase := PHASE_IDLE;
    undefine bank[b].cursor;
    bank[b].walking := false;
    undefine bank[b].buffer;
    undefine bank[b].buffer_present;
    undefine bank[b].buffer_reexport;
    undefine bank[b].buffer_row;
    bank[b].buffer_left := 0;
    undefine bank[b].slot;
    bank[b].slot_count := 0;
    undefine bank[b].out;
    bank[b].out_count := 0;
    top_want[b] := false;
    top_drains[b] := 0;
    walk_done[b] := true;
  end;
  top_busy := false;
  top_end_seen := false;
  walk_active := false;
  undefine walk_flagged;
  end_queued := false;
  next_sequence := 0;
  undefine staging;
  staging_count := 0;
  host_sequence := 0;
  baseline := false;
  walks := 0;
  updates := 0;
end;

-- PROPERTIES
invariant "records of a walk fit the sequence field"
  next_sequence < SEQUENCE_MAX;

liveness "every walk ends"
  !walk_active;

cover "update re-exported in the same walk"
  exists b: Bank do exists r: Row do
    bank[b].phase = PHASE_REEXPORT & bank[b].flag[r] & spec_passed[b][r]
  end end;

cover "flag kept for the next walk"
  !walk_active & walks > 1 & exists b: Bank do exists r: Row do bank[b].flag[r] end end;

cover "stale walker read"
  exists b: Bank do bank[b].buffer_left > 0 & !bank[b].buffer_present end;
