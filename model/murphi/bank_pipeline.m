-- SIZES
const
  ROWS: 3;
  WAYS: 2;
  KEYS: ROWS + 1;     -- two keys share row 0
  WALK_ROWS: 0;         -- rows the walker reads
  WRITES: 3;            -- write-backs and inserts over the whole run
  AGINGS: 0;            -- entries that pass age 2,048
  PROGRESS: false;      -- count free slots that a waiting insert or walker read lets pass
  WAIT_BOUND: 6;

  -- Set by run_models.sh to check that the model catches the bug.
  NO_LOAD_MERGE: false;     -- a write in the loading cycle misses the cache entry
  LOADER_FROM_CACHE: false; -- the loading lookup answers from the merged entry
  CLOSE_LIVE_FLOW: false;   -- the host closes a flow that the match-action stage still writes
  NO_FLIGHT_CANCEL: false;  -- only a pending scrub write is cancelled
  SCRUB_UNGUARDED: false;   -- scrub reads start with a read still in flight
  SCRUB_REPORTED: false;    -- a pending scrub write is reported to the top

type
  Row: 0..ROWS-1;
  Way: 0..WAYS-1;
  Key: 0..KEYS-1;
  WriteId: 0..WRITES;
  CacheEntry: 0..1;

  Word: record
    valid: boolean;
    key: Key;
    id: WriteId;          -- 0 cleared
    old: boolean;         -- age above 2,048
  end;
  RowData: array [Way] of Word;
  WayMask: array [Way] of boolean;

  Kind: enum { KIND_NONE, KIND_LOOKUP, KIND_WRITEBACK, KIND_FREE };
  SlotUse: enum { USE_IDLE, USE_WALK, USE_INSERT };
  Access: enum { ACCESS_NONE, ACCESS_READ_LOOKUP, ACCESS_WRITE, ACCESS_READ_INSERT,
                 ACCESS_READ_WALK, ACCESS_READ_SCRUB, ACCESS_PENDING };

  Stage: record
    kind: Kind;
    cached: boolean;
    entry: CacheEntry;
    use: SlotUse;         -- free slot use from the top
    access: Access;       -- what the macros did in stage 6
    row: Row;             -- flow op
    key: Key;
    way: Way;
    word: Word;
    data: RowData;        -- lookup row as read, stage 6 only
    hit: boolean;         -- stage 7 on
    stale: boolean;       -- issued before a write-back that closed its key
    slot_row: Row;        -- free slot read
    slot_data: RowData;   -- stage 6 only
    slot_found: boolean;  -- insert or scrub way chosen, stage 7
    slot_way: Way;
    slot_seen: Word;
    free_way: boolean;
    written: WayMask;     -- writes to the slot row since the read
    drain: boolean;
  end;

  PendingKind: enum { PENDING_INSERT, PENDING_SCRUB };
  Pending: record
    full: boolean;
    kind: PendingKind;
    row: Row;
    way: Way;
    word: Word;
    seen: Word;           -- what the read found in that way
    free_way: boolean;    -- insert took a way that was not valid
  end;

  Insert: record
    valid: boolean;
    key: Key;
    live: boolean;        -- state not NONE
    id: WriteId;
  end;

var
  macro: array [Row] of RowData;

  -- top
  s4: Stage;
  tag_valid: array [CacheEntry] of boolean;
  tag: array [CacheEntry] of Row;
  lru: CacheEntry;
  top_pending: boolean;
  top_want: boolean;
  top_drains: 0..WAYS;
  insert_request: Insert;

  -- bank
  s5: Stage;
  s6: Stage;
  s7: Stage;
  bank_tag_valid: array [CacheEntry] of boolean;
  bank_tag: array [CacheEntry] of Row;
  cache: array [CacheEntry] of RowData;
  pending: Pending;
  walk_row: 0..WALK_ROWS;
  buffer_row: Row;
  buffer_present: boolean;
  buffer_left: 0..WAYS;
  insert_busy: boolean;   -- migration partition waits for landed or reject
  insert_stage: Insert;   -- insert read in stages 6 to 8

  -- match-action stage
  hit_valid: array [Key] of boolean;
  hit_way: array [Key] of Way;
  retired: array [Key] of boolean;   -- closed by the host, no longer sent

  writes: WriteId;
  agings: 0..AGINGS;
  pending_wait: 0..WAIT_BOUND+1;
  insert_wait: 0..WAIT_BOUND+1;
  walk_wait: 0..WAIT_BOUND+1;

-- HELPERS
function key_row(k: Key): Row;
begin
  if k <= 1 then return 0; end;
  return k - 1;
end;

function same_word(a: Word; b: Word): boolean;
begin
  if a.valid != b.valid then return false; end;
  if !a.valid then return true; end;
  return a.key = b.key & a.id = b.id;
end;

function same_row(a: RowData; b: RowData): boolean;
begin
  for w: Way do
    if !same_word(a[w], b[w]) then return false; end;
  end;
  return true;
end;

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.kind := KIND_NONE;
  s.access := ACCESS_NONE;
  s.drain := false;
end;

procedure clear_pending();
begin
  undefine pending;
  pending.full := false;
end;

-- CLOCK EDGE
ruleset op: Kind; k: Key; live: boolean do
  rule "clock"
    (op = KIND_NONE & k = 0 & !live)
    | (op = KIND_LOOKUP & !live & !retired[k])
    | (op = KIND_WRITEBACK & hit_valid[k] & !retired[k] & writes < WRITES)
  ==>
  var n4, n6, n7: Stage;
      write_now: boolean;
      write_row: Row;
      write_way: Way;
      write_word: Word;
      write_flow: boolean;
      loaded: boolean;
      load_entry: CacheEntry;
      before: RowData;
      reference: RowData;
      e: CacheEntry;
      found: boolean;
  begin
    clear_stage(n4);
    clear_stage(n7);
    write_now := false;
    write_flow := false;
    loaded := false;
    undefine write_row;
    undefine write_way;
    undefine write_word;
    undefine load_entry;
    undefine before;
    undefine reference;

    -- Drain leaves before the walk buffer reloads on the same edge
    if s7.drain then
      if s7.kind = KIND_LOOKUP then
        error "drain and lookup response on one bus";
      end;
      if buffer_left = 0 then
        error "drain of an empty walk buffer";
      end;
      buffer_left := buffer_left - 1;
    end;

    -- Stage 7: row register, cache load, walk buffer load
    n7 := s6;
    undefine n7.data;
    undefine n7.slot_data;
    if s6.kind = KIND_LOOKUP then
      if s6.cached then
        before := cache[s6.entry];
      else
        before := s6.data;
        loaded := true;
        load_entry := s6.entry;
        cache[load_entry] := s6.data;
      end;
    end;
    if s6.access = ACCESS_READ_WALK then
      if buffer_left != 0 then
        error "walker read into a walk buffer not drained";
      end;
      buffer_present := !isundefined(s6.slot_row);
      if buffer_present then
        buffer_row := s6.slot_row;
      else
        undefine buffer_row;
      end;
      buffer_left := WAYS;
    end;
    if s6.access = ACCESS_READ_INSERT then
      n7.slot_found := false;
      for x: Way do
        if !n7.slot_found & s6.slot_data[x].valid & s6.slot_data[x].key = insert_stage.key then
          n7.slot_found := true;
          n7.slot_way := x;
          n7.free_way := false;
        end;
      end;
      if insert_stage.live then
        for x: Way do
          if !n7.slot_found & !s6.slot_data[x].valid then
            n7.slot_found := true;
            n7.slot_way := x;
            n7.free_way := true;
          end;
        end;
      end;
      if n7.slot_found then
        n7.slot_seen := s6.slot_data[n7.slot_way];
      end;
    end;
    if s6.access = ACCESS_READ_SCRUB then
      n7.slot_found := false;
      for x: Way do
        if !n7.slot_found & s6.slot_data[x].valid & s6.slot_data[x].old then
          n7.slot_found := true;
          n7.slot_way := x;
          n7.slot_seen := s6.slot_data[x];
        end;
      end;
    end;

    -- Stage 6: macro access
    n6 := s5;
    if s5.kind = KIND_LOOKUP & !s5.cached then
      n6.access := ACCESS_READ_LOOKUP;
      n6.data := macro[s5.row];
      bank_tag_valid[s5.entry] := true;
      bank_tag[s5.entry] := s5.row;
    elsif s5.kind = KIND_WRITEBACK then
      n6.access := ACCESS_WRITE;
      write_now := true;
      write_flow := true;
      write_row := s5.row;
      write_way := s5.way;
      write_word := s5.word;
      if macro[s5.row][s5.way].valid & macro[s5.row][s5.way].key != s5.key then
        error "write-back overwrote another flow's entry";
      end;
    elsif s5.kind != KIND_NONE & s5.use = USE_INSERT then
      n6.access := ACCESS_READ_INSERT;
      n6.slot_row := key_row(insert_stage.key);
      n6.slot_data := macro[n6.slot_row];
      for x: Way do n6.written[x] := false; end;
    elsif s5.kind != KIND_NONE & s5.use = USE_WALK then
      n6.access := ACCESS_READ_WALK;
      if walk_row < WALK_ROWS then
        n6.slot_row := walk_row;
        n6.slot_data := macro[walk_row];
        walk_row := walk_row + 1;
      end;
    elsif s5.kind != KIND_NONE & s5.use = USE_IDLE then
      if pending.full then
        n6.access := ACCESS_PENDING;
        write_now := true;
        write_row := pending.row;
        write_way := pending.way;
        write_word := pending.word;
        if pending.kind = PENDING_SCRUB then
          if !same_word(macro[pending.row][pending.way], pending.seen) then
            error "scrub write overwrote a newer write";
          end;
        else
          if pending.free_way & macro[pending.row][pending.way].valid
             & macro[pending.row][pending.way].key != pending.word.key then
            error "insert overwrote an entry written after its read";
          end;
          insert_busy := false;
        end;
        clear_pending();
      elsif SCRUB_UNGUARDED
            | (s6.access != ACCESS_READ_SCRUB & s6.access != ACCESS_READ_INSERT
               & s7.access != ACCESS_READ_SCRUB & s7.access != ACCESS_READ_INSERT) then
        -- One scrub read at a time, and none behind an insert read, because
        -- either would find the pending register taken in stage 8.
        n6.access := ACCESS_READ_SCRUB;
        n6.slot_row := 0;
        n6.slot_data := macro[0];
        for x: Way do n6.written[x] := false; end;
      end;
    end;

    -- Lookup reference is the table after the previous edge
    if s6.kind = KIND_LOOKUP then
      reference := macro[s6.row];
    end;

    -- Macro and cache write
    if write_now then
      for x: CacheEntry do
        if bank_tag_valid[x] & bank_tag[x] = write_row
           & !(NO_LOAD_MERGE & loaded & x = load_entry) then
          cache[x][write_way] := write_word;
        end;
      end;
      macro[write_row][write_way] := write_word;

      if pending.full & pending.kind = PENDING_SCRUB
         & pending.row = write_row & pending.way = write_way then
        clear_pending();
      end;
      if n7.access = ACCESS_READ_SCRUB | n7.access = ACCESS_READ_INSERT then
        if n7.slot_row = write_row & (write_flow | n7.access = ACCESS_READ_SCRUB) then
          n7.written[write_way] := true;
        end;
      end;
      if s7.access = ACCESS_READ_SCRUB | s7.access = ACCESS_READ_INSERT then
        if s7.slot_row = write_row & (write_flow | s7.access = ACCESS_READ_SCRUB) then
          s7.written[write_way] := true;
        end;
      end;
    end;

    if LOADER_FROM_CACHE & loaded then
      before := cache[load_entry];
    end;
    if s6.kind = KIND_LOOKUP then
      if !same_row(before, reference) then
        error "lookup answered with data other than the latest write before it";
      end;
      n7.hit := false;
      for x: Way do
        if !n7.hit & before[x].valid & before[x].key = s6.key then
          n7.hit := true;
          n7.way := x;
        end;
      end;
    end;

    -- Stage 8: hit select, insert and scrub resolution
    if s7.kind = KIND_LOOKUP & s7.hit & !s7.stale then
      hit_valid[s7.key] := true;
      hit_way[s7.key] := s7.way;
    end;
    if s7.access = ACCESS_READ_INSERT then
      if s7.slot_found then
        if pending.full & pending.kind = PENDING_INSERT then
          error "insert read with an insert write pending";
        end;
        if s7.written[s7.slot_way] & s7.free_way
           & macro[s7.slot_row][s7.slot_way].key != insert_stage.key then
          error "flow write landed on the way an insert chose";
        end;
        pending.full := true;
        pending.kind := PENDING_INSERT;
        pending.row := s7.slot_row;
        pending.way := s7.slot_way;
        pending.seen := s7.slot_seen;
        pending.word.valid := insert_stage.live;
        pending.word.key := insert_stage.key;
        pending.word.id := insert_stage.id;
        pending.word.old := false;
        pending.free_way := s7.free_way;
      else
        insert_busy := false;
      end;
      undefine insert_stage;
      insert_stage.valid := false;
    end;
    if s7.access = ACCESS_READ_SCRUB & s7.slot_found then
      if NO_FLIGHT_CANCEL | !s7.written[s7.slot_way] then
        if pending.full then
          error "scrub write with the pending register full";
        end;
        pending.full := true;
        pending.kind := PENDING_SCRUB;
        pending.row := s7.slot_row;
        pending.way := s7.slot_way;
        pending.seen := s7.slot_seen;
        pending.word := s7.slot_seen;
        pending.word.old := false;
        undefine pending.free_way;
      end;
    end;

    -- Stage 4: slot schedule, cache tags, drains
    if op = KIND_LOOKUP then
      n4.kind := KIND_LOOKUP;
      n4.key := k;
      n4.stale := false;
      n4.row := key_row(k);
      found := false;
      for x: CacheEntry do
        if !found & tag_valid[x] & tag[x] = key_row(k) then
          found := true;
          e := x;
        end;
      end;
      n4.cached := found;
      if !found then
        e := lru;
        tag_valid[e] := true;
        tag[e] := key_row(k);
      end;
      n4.entry := e;
      lru := 1 - e;
    elsif op = KIND_WRITEBACK then
      writes := writes + 1;
      n4.kind := KIND_WRITEBACK;
      n4.key := k;
      n4.row := key_row(k);
      n4.way := hit_way[k];
      n4.word.valid := live;
      n4.word.key := k;
      n4.word.id := writes;
      n4.word.old := false;
      -- The match-action stage ignores hits of lookups sent before it closed the entry
      if !live then
        hit_valid[k] := false;
        if s4.kind = KIND_LOOKUP & s4.key = k then s4.stale := true; end;
        if n6.kind = KIND_LOOKUP & n6.key = k then n6.stale := true; end;
        if n7.kind = KIND_LOOKUP & n7.key = k then n7.stale := true; end;
      end;
    end;
    if op = KIND_NONE | (op = KIND_LOOKUP & n4.cached) then
      if op = KIND_NONE then
        n4.kind := KIND_FREE;
      end;
      if PROGRESS & pending.full & pending.kind = PENDING_INSERT & pending_wait <= WAIT_BOUND then
        pending_wait := pending_wait + 1;
      end;
      if PROGRESS & insert_request.valid & insert_wait <= WAIT_BOUND then
        insert_wait := insert_wait + 1;
      end;
      -- A cached lookup leaves the slot free but takes the response bus, so
      -- only a cycle without a flow op lets both the read and a drain go.
      if PROGRESS & op = KIND_NONE & walk_row < WALK_ROWS & walk_wait <= WAIT_BOUND then
        walk_wait := walk_wait + 1;
      end;
      if top_pending then
        n4.use := USE_IDLE;
      elsif insert_request.valid & !insert_stage.valid then
        n4.use := USE_INSERT;
        insert_wait := 0;
        insert_stage := insert_request;
        undefine insert_request;
        insert_request.valid := false;
      elsif top_want & top_drains = 0 then
        n4.use := USE_WALK;
        walk_wait := 0;
        top_drains := WAYS;
      else
        n4.use := USE_IDLE;
      end;
    end;
    if top_drains > 0 & op != KIND_LOOKUP then
      n4.drain := true;
      top_drains := top_drains - 1;
    end;

    -- Status registers seen by the top one cycle late
    if !pending.full | pending.kind != PENDING_INSERT then
      pending_wait := 0;
    end;
    -- Only an insert write is reported. A reported scrub write would take
    -- the free slots ahead of the walker and inserts, and the stale report
    -- after each landing hands the bank an idle slot for the next scrub read.
    top_pending := pending.full & (SCRUB_REPORTED | pending.kind = PENDING_INSERT);
    top_want := walk_row < WALK_ROWS;

    s7 := n7;
    s6 := n6;
    s5 := s4;
    s4 := n4;
  end;
end;

-- ENVIRONMENT
ruleset k: Key; live: boolean do
  rule "import record"
    !insert_busy & writes < WRITES & key_row(k) = 0
  ==>
  begin
    if !live & !CLOSE_LIVE_FLOW then
      retired[k] := true;
      hit_valid[k] := false;
      if s4.kind = KIND_LOOKUP & s4.key = k then s4.stale := true; end;
      if s5.kind = KIND_LOOKUP & s5.key = k then s5.stale := true; end;
      if s6.kind = KIND_LOOKUP & s6.key = k then s6.stale := true; end;
      if s7.kind = KIND_LOOKUP & s7.key = k then s7.stale := true; end;
    end;
    writes := writes + 1;
    insert_busy := true;
    insert_request.valid := true;
    insert_request.key := k;
    insert_request.live := live;
    insert_request.id := writes;
  end;
end;

ruleset r: Row; w: Way do
  rule "entry passes age 2048"
    agings < AGINGS & macro[r][w].valid & !macro[r][w].old
  ==>
  begin
    agings := agings + 1;
    macro[r][w].old := true;
    for x: CacheEntry do
      if bank_tag_valid[x] & bank_tag[x] = r then
        cache[x][w].old := true;
      end;
    end;
  end;
end;

-- START
startstate
begin
  for r: Row do
    for w: Way do
      macro[r][w].valid := false;
      macro[r][w].key := 0;
      macro[r][w].id := 0;
      macro[r][w].old := false;
    end;
  end;
  clear_stage(s4);
  clear_stage(s5);
  clear_stage(s6);
  clear_stage(s7);
  for x: CacheEntry do
    tag_valid[x] := false;
    undefine tag[x];
    bank_tag_valid[x] := false;
    undefine bank_tag[x];
    undefine cache[x];
  end;
  lru := 0;
  top_pending := false;
  top_want := false;
  top_drains := 0;
  undefine insert_request;
  insert_request.valid := false;
  clear_pending();
  walk_row := 0;
  undefine buffer_row;
  buffer_present := false;
  buffer_left := 0;
  insert_busy := false;
  undefine insert_stage;
  insert_stage.valid := false;
  for k: Key do
    hit_valid[k] := false;
    undefine hit_way[k];
    retired[k] := false;
  end;
  writes := 0;
  agings := 0;
  pending_wait := 0;
  insert_wait := 0;
  walk_wait := 0;
end;

-- PROPERTIES
invariant "insert write lands within the bound of free slots"
  pending_wait <= WAIT_BOUND;

invariant "insert read issued within the bound of free slots"
  insert_wait <= WAIT_BOUND;

invariant "walker read issued within the bound of free slots"
  walk_wait <= WAIT_BOUND;

-- Each cover is taken as hit in a configuration that cannot reach it.
cover "write merged into a loading cache entry"
  ROWS < 3 | WRITES < 2
  | (s6.access = ACCESS_READ_LOOKUP & s5.kind = KIND_WRITEBACK & s5.row = s6.row);

cover "scrub write cancelled in flight"
  WRITES < 2 | (s7.access = ACCESS_READ_SCRUB & exists w: Way do s7.written[w] end);

cover "insert replaces a pending scrub write"
  AGINGS = 0 | WRITES < 2
  | (pending.full & pending.kind = PENDING_SCRUB & s7.access = ACCESS_READ_INSERT);
