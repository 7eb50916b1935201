`timescale 1ns/1ps

module ftm_tb;

  // SIZES AND CODES
  localparam int BUCKETS      = 1024;
  localparam int WAYS         = 4;
  localparam int LATENCY      = 10;
  localparam int CLEAR_LIMIT  = 300;
  localparam int IMPORT_STOP  = 16;     // imp_ready low by this many cycles after a clearing CONFIG
  localparam int IMPORT_RESUME = 320;   // and high again by this many, unless staging is full
  localparam int STAGING_DEPTH = 64;
  localparam int RESET_CYCLES = 4;
  localparam int AGE_CAP      = 2048;
  localparam int TABLE_ENTRIES = BUCKETS * WAYS;
  localparam int EXPORT_CYCLES = TABLE_ENTRIES * 6 / 5;   // 1.2 cycles per entry, rounded down

  localparam bit [1:0] OP_LOOKUP    = 2'd0;
  localparam bit [1:0] OP_WRITEBACK = 2'd1;
  localparam bit [1:0] OP_CONFIG    = 2'd2;
  localparam bit [1:0] OP_RESERVED  = 2'd3;

  localparam bit [2:0] STATUS_MISS   = 3'd0;
  localparam bit [2:0] STATUS_HIT    = 3'd1;
  localparam bit [2:0] STATUS_ACK    = 3'd2;
  localparam bit [2:0] STATUS_BUSY   = 3'd3;
  localparam bit [2:0] STATUS_PARITY = 3'd4;
  localparam bit [2:0] STATUS_ERROR  = 3'd5;

  localparam bit [127:0] HASH_KEY_RESET = {32'h43a38fb0, 32'h4167253d, 32'h255b0ec2, 32'h6d5a56da};

  localparam byte FLAG_CLEAR = 0;
  localparam byte FLAG_SET   = 1;
  localparam byte FLAG_MAYBE = 2;

  localparam int PASSED_NONE  = 0;
  localparam int PASSED_ALL   = 1;
  localparam int PASSED_MAYBE = 2;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [223:0] req_data;
  logic         rsp_valid;
  logic [99:0]  rsp_data;
  logic         exp_valid;
  logic         exp_ready;
  logic         exp_last;
  logic [255:0] exp_data;
  logic         imp_valid;
  logic         imp_ready;
  logic         imp_last;
  logic [255:0] imp_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ftm_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .exp_valid (exp_valid),
    .exp_ready (exp_ready),
    .exp_last  (exp_last),
    .exp_data  (exp_data),
    .imp_valid (imp_valid),
    .imp_ready (imp_ready),
    .imp_last  (imp_last),
    .imp_data  (imp_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // TYPES
  typedef struct packed {
    bit         key_bad;
    bit         action_bad;
    bit [3:0]   state;
    bit [103:0] key;
    bit [55:0]  action;     // {action, NAT port, NAT address}
    longint     stamp;      // model ticks, not wrapped
    int         slack;      // ticks of doubt in the stamp
  } entry_t;

  typedef entry_t [WAYS-1:0] row_t;

  typedef struct packed {
    longint     accept;
    bit [1:0]   op;
    bit [2:0]   status;
    bit [2:0]   way;
    bit [3:0]   state;
    bit [55:0]  action;
    bit [9:0]   bucket;
    longint     age;
    int         slack;
    bit         loose;      // bucket has an import in flight, content not known
    bit         intent;     // a write-back will follow a hit
    bit [103:0] key;
    int         epoch;
    bit         from_file;
    bit [99:0]  file_response;
  } expect_t;

  typedef struct packed {
    bit [255:0] data;
    bit         last;
    bit [9:0]   bucket;
    bit [9:0]   bucket_new;   // under the key of a clear that found it staged
    longint     accept;
    bit [1:0]   inject;
    bit         returned;
  } import_t;

  typedef struct packed {
    bit [255:0] data;
    bit         last;
  } send_t;

  typedef struct packed {
    bit [103:0] key;
    bit [2:0]   way;
    bit [9:0]   bucket;
    int         epoch;
    longint     accept;
  } hit_t;

  // RUN CONTROL
  string  test_name;
  int     seed;
  real    period_ns;
  int     errors;
  int     max_errors;
  longint watchdog_cycles;

  // CONFIGURATION AS THE BENCH SEES IT
  bit [127:0] hash_key;
  bit [9:0]   bucket_mask;
  bit [11:0]  age_threshold;
  bit [15:0]  tick_setting;
  bit [1:0]   error_inject;
  longint     now_ticks;
  int         tick_phase;

  // TABLE MODEL
  row_t       table_rows [BUCKETS];
  int         bucket_busy [BUCKETS];
  bit         bucket_unknown [BUCKETS];
  longint     last_writeback [BUCKETS];
  longint     last_any_writeback;
  bit [103:0] known_keys [$];

  // MATCH-ACTION RULE STATE
  bit [103:0] auth_key [BUCKETS][WAYS];
  longint     auth_cycle [BUCKETS][WAYS];
  int         auth_epoch [BUCKETS][WAYS];
  longint     close_cycle [BUCKETS][WAYS];
  int         epoch;
  int         writebacks_owed;
  hit_t       hit_queue [$];

  // RESPONSE SCOREBOARD
  expect_t    expect_queue [$];
  int         latency_min [4];
  int         latency_max [4];
  longint     latency_count [4];
  longint     responses_checked;

  // IMPORT STREAM
  send_t      import_send [$];
  import_t    import_pending [$];
  import_t    import_cleared [$];
  bit         import_offer;
  int         import_offer_bucket;
  int         import_valid_percent;
  longint     imports_accepted;
  longint     imports_rejected;

  // EXPORT STREAM AND WALK
  int         export_mode;          // 0 always ready, 1 random, 2 random with stalls, 3 after each offer
  int         export_percent;
  int         export_stall;
  bit         walk_active;
  bit         walk_flagged;
  longint     walk_start;
  longint     walk_start_ticks;
  int         walk_sequence;
  int         walk_reexported;
  int         walk_main;
  int         walks_done;
  longint     walk_cycles;
  longint     walk_ops;
  longint     walk_end_edge;
  int         watch_bucket;         // re-export of one closed way is looked for
  int         watch_way;
  int         watch_seen;
  int         last_walk_reexported;
  int         last_walk_main;
  int         last_walk_rows;
  int         passed_mode;
  byte        flag_expect [BUCKETS];
  bit         flag_late [BUCKETS];     // flag may be set after the re-export pass has gone by
  row_t       versions [BUCKETS][$];
  bit [255:0] main_records [BUCKETS][$];
  bit [255:0] reexport_records [BUCKETS][$];

  // RESET AND CLEAR TRACKING
  longint     cycle;
  bit         powered;
  int         reset_low_run;
  bit         in_reset;
  longint     release_edge;
  bit         clearing;
  longint     clear_start;
  bit         clear_import_watch;
  int         clear_import_staged;  // most records the import staging buffer can hold
  int         clears_seen;
  int         resets_seen;
  bit         reset_walk_active;
  int         reset_walk_sequence;
  bit [103:0] dropped_keys [$];    // imports a reset must have dropped

  // DRIVER STATE
  bit         request_intent;
  longint     last_accept_edge;
  int         request_wait;
  bit         trace_ages;
  bit         cases_mode;

  // TRAFFIC GENERATOR
  bit         traffic_on;
  int         flow_mode;            // 0 spread over the table, 1 round robin over flow_keys
  bit         flow_writebacks;
  int         flow_miss_percent;
  int         flow_close_percent;
  int         flow_idle_percent;
  bit [103:0] flow_keys [$];
  bit [103:0] bucket_keys [BUCKETS][$];
  int         flow_next;
  bit         flow_parity;

  // STIMULUS SOURCE
  // Kept in a class so that its methods are compiled once rather than at every call site.
  class stimulus;
    bit [63:0] random_state;

    function new(bit [63:0] seed);
      random_state = seed;
    endfunction

    function bit [63:0] next64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function bit [255:0] block();
      bit [255:0] value;
      for (int i = 0; i < 4; i++) value[64 * i +: 64] = next64();
      return value;
    endfunction

    function bit [223:0] request(bit [1:0] op);
      bit [255:0] value;
      value = block();
      value[1:0] = op;
      return value[223:0];
    endfunction

    function bit [223:0] lookup(bit [103:0] key);
      bit [223:0] data;
      data = request(2'd0);
      data[105:2] = key;
      return data;
    endfunction

    function bit [223:0] writeback(bit [103:0] key, int way, bit [3:0] state, bit action_write, bit [55:0] action);
      bit [223:0] data;
      data = request(2'd1);
      data[105:2] = key;
      data[108:106] = 3'(way);
      data[112:109] = state;
      data[113] = action_write;
      if (action_write) data[169:114] = action;
      return data;
    endfunction

    function bit [223:0] configure(int register, bit [31:0] value);
      bit [223:0] data;
      data = request(2'd2);
      data[173:170] = 4'(register);
      data[205:174] = value;
      return data;
    endfunction

    function bit [255:0] record(bit [103:0] key, bit [3:0] state, bit [11:0] age, bit [55:0] action);
      bit [255:0] data;
      data = block();
      data[103:0] = key;
      data[107:104] = state;
      data[119:108] = age;
      data[175:120] = action;
      return data;
    endfunction
  endclass

  stimulus source;

  function automatic bit [63:0] random64();
    return source.next64();
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return int'(source.next64() % 64'(limit));
  endfunction

  function automatic bit [255:0] random256();
    return source.block();
  endfunction

  function automatic bit [103:0] random_key();
    bit [255:0] value;
    value = source.block();
    return value[103:0];
  endfunction

  function automatic bit [55:0] random_action();
    bit [63:0] value;
    value = source.next64();
    return value[55:0];
  endfunction

  // ERROR REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == max_errors) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic void bench_rule(string message);
    fail({"bench broke its own rule: ", message});
  endfunction

  // HASHING
  function automatic bit [9:0] toeplitz(bit [103:0] key, bit [127:0] secret);
    /* verilator no_inline_task */
    bit [9:0] hash;
    for (int j = 0; j < 10; j++) begin
      hash[j] = ^(key & secret[j +: 104]);
    end
    return hash;
  endfunction

  function automatic bit [9:0] bucket_of(bit [103:0] key);
    return toeplitz(key, hash_key) & bucket_mask;
  endfunction

  function automatic bit key_is_known(bit [103:0] key);
    bit [9:0] bucket;
    bucket = bucket_of(key);
    for (int w = 0; w < WAYS; w++) begin
      if (table_rows[bucket][w].state != 0 && table_rows[bucket][w].key == key) return 1;
    end
    return 0;
  endfunction

  function automatic bit [103:0] key_for_bucket(int bucket);
    bit [103:0] key;
    for (int attempt = 0; attempt < 400000; attempt++) begin
      key = random_key();
      if (bucket_of(key) == 10'(bucket)) return key;
    end
    fail($sformatf("no key found for bucket %0d", bucket));
    return key;
  endfunction

  function automatic bit [103:0] key_for_bank(int bank, int avoid_row);
    bit [103:0] key;
    bit [9:0]   bucket;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      key = random_key();
      bucket = bucket_of(key);
      if (bucket[1:0] == 2'(bank) && int'(bucket[9:2]) != avoid_row) return key;
    end
    fail($sformatf("no key found for bank %0d", bank));
    return key;
  endfunction

  function automatic bit [103:0] key_for_bank_apart(int bank, int taken_rows [$]);
    bit [103:0] key;
    bit [9:0]   bucket;
    bit         taken;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      key = key_for_bank(bank, -1);
      bucket = bucket_of(key);
      taken = key_is_known(key);
      foreach (taken_rows[i]) if (int'(bucket[9:2]) == taken_rows[i]) taken = 1;
      if (!taken) return key;
    end
    fail($sformatf("no key found for bank %0d apart from %0d rows", bank, taken_rows.size()));
    return key;
  endfunction

  // Sorts random keys by bucket until each bucket of one bank, or of all banks for bank -1, holds count keys.
  function automatic void collect_keys(int count, int bank);
    bit [103:0] key;
    int         bucket;
    int         missing;
    for (int b = 0; b < BUCKETS; b++) bucket_keys[b].delete();
    missing = count * ((bank < 0) ? BUCKETS : BUCKETS / 4);
    for (int attempt = 0; attempt < 1000000 && missing > 0; attempt++) begin
      key = random_key();
      bucket = int'(bucket_of(key));
      if (bank >= 0 && bucket % 4 != bank) continue;
      if (bucket_keys[bucket].size() >= count) continue;
      bucket_keys[bucket].push_back(key);
      missing--;
    end
    if (missing > 0) fail($sformatf("%0d keys still missing for %0d per bucket", missing, count));
  endfunction

  function automatic int free_ways(int bucket);
    int count;
    count = 0;
    for (int w = 0; w < WAYS; w++) if (table_rows[bucket][w].state == 0) count++;
    return count;
  endfunction

  function automatic int row_of(bit [103:0] key);
    bit [9:0] bucket;
    bucket = bucket_of(key);
    return int'(bucket[9:2]);
  endfunction

  // AGE
  function automatic int tick_period();
    return (tick_setting == 0) ? 1 : int'(tick_setting);
  endfunction

  // One tick for the late read of the time base, one for the prescaler phase, which the bench
  // does not know.
  function automatic int age_tolerance();
    return 2;
  endfunction

  // The scrub pass time is bounded only for a TICK of 64 or more, so an old entry may read
  // anywhere from 2,048 up to its true age, but never younger.
  function automatic int scrub_allowance();
    return 2047;
  endfunction

  function automatic int threshold_value();
    return (age_threshold > 12'(AGE_CAP)) ? AGE_CAP : int'(age_threshold);
  endfunction

  function automatic longint age_low(longint age, int slack);
    longint low;
    low = ((age > AGE_CAP) ? AGE_CAP : age) - age_tolerance() - slack;
    return (low < 0) ? 0 : low;
  endfunction

  function automatic longint age_high(longint age, int slack);
    longint high;
    high = (age > AGE_CAP + scrub_allowance()) ? AGE_CAP + scrub_allowance() : age;
    return high + age_tolerance() + slack;
  endfunction

  function automatic bit age_fits(bit [11:0] seen, longint first, longint latest, int slack);
    return longint'(seen) >= age_low(first, slack) && longint'(seen) <= age_high(latest, slack);
  endfunction

  // REQUEST AND RECORD BUILDERS
  function automatic bit [223:0] request_base(bit [1:0] op);
    return source.request(op);
  endfunction

  function automatic bit [223:0] make_lookup(bit [103:0] key);
    return source.lookup(key);
  endfunction

  function automatic bit [223:0] make_writeback(bit [103:0] key, int way, bit [3:0] state,
                                                bit action_write, bit [55:0] action);
    return source.writeback(key, way, state, action_write, action);
  endfunction

  function automatic bit [223:0] make_config(int register, bit [31:0] value);
    return source.configure(register, value);
  endfunction

  function automatic bit [255:0] make_record(bit [103:0] key, bit [3:0] state, bit [11:0] age,
                                             bit [55:0] action);
    return source.record(key, state, age, action);
  endfunction

  function automatic bit [99:0] pack_response(bit [2:0] status, bit [2:0] way, bit [3:0] state,
                                              bit [11:0] age, bit [55:0] action, bit [9:0] bucket,
                                              bit [1:0] op);
    bit [99:0] data;
    data = '0;
    data[2:0] = status;
    data[5:3] = way;
    data[9:6] = state;
    data[21:10] = age;
    data[77:22] = action;
    data[87:78] = bucket;
    data[89:88] = op;
    return data;
  endfunction

  // MODEL RESET AND CLEAR
  function automatic void empty_table();
    for (int b = 0; b < BUCKETS; b++) begin
      table_rows[b] = '0;
      bucket_busy[b] = 0;
      bucket_unknown[b] = 0;
      last_writeback[b] = -100;
      flag_expect[b] = FLAG_CLEAR;
      versions[b].delete();
      main_records[b].delete();
      reexport_records[b].delete();
      for (int w = 0; w < WAYS; w++) begin
        auth_key[b][w] = '0;
        auth_cycle[b][w] = -1;
        auth_epoch[b][w] = -1;
        close_cycle[b][w] = -1;
      end
    end
    known_keys.delete();
    hit_queue.delete();
    writebacks_owed = 0;
    epoch++;
  endfunction

  function automatic void reset_model();
    resets_seen++;
    empty_table();
    expect_queue.delete();
    import_pending.delete();
    import_cleared.delete();
    import_send.delete();
    import_offer = 0;
    hash_key = HASH_KEY_RESET;
    bucket_mask = 10'h3ff;
    age_threshold = 12'd2048;
    tick_setting = 16'd1190;
    error_inject = 2'd0;
    now_ticks = 0;
    tick_phase = 0;
    walk_active = 0;
    passed_mode = PASSED_NONE;
    clearing = 0;
    clear_import_watch = 0;
    last_any_writeback = -100;
  endfunction

  function automatic void start_clear();
    if (writebacks_owed != 0 || hit_queue.size() != 0) begin
      bench_rule($sformatf("rule 4, clearing CONFIG with %0d write-backs owed", writebacks_owed));
    end
    clears_seen++;
    for (int i = 0; i < import_pending.size(); i++) begin
      import_cleared.push_back(import_pending[i]);
    end
    import_pending.delete();
    empty_table();
    for (int i = 0; i < import_cleared.size(); i++) begin
      import_cleared[i].bucket_new = bucket_of(import_cleared[i].data[103:0]);
    end
    passed_mode = PASSED_NONE;

    // Records still staged may be inserted after the clear under the new key.
    for (int i = 0; i < import_cleared.size(); i++) begin
      bucket_unknown[bucket_of(import_cleared[i].data[103:0])] = 1;
    end
    if (import_offer) bucket_unknown[bucket_of(imp_data[103:0])] = 1;
    clearing = 1;
    clear_start = cycle;
    clear_import_watch = 1;
    clear_import_staged = import_cleared.size() + (import_offer ? 1 : 0);
  endfunction

  // TABLE WRITES
  function automatic void model_write(int bucket, int way, entry_t entry);
    table_rows[bucket][way] = entry;
    if (walk_active) begin
      versions[bucket].push_back(table_rows[bucket]);
    end else if (passed_mode == PASSED_ALL) begin
      flag_expect[bucket] = FLAG_SET;
    end else if (passed_mode == PASSED_MAYBE && flag_expect[bucket] == FLAG_CLEAR) begin
      flag_expect[bucket] = FLAG_MAYBE;
    end
  endfunction

  // FLOW REQUESTS
  function automatic void expect_lookup(bit [103:0] key, bit intent, inout expect_t e);
    bit [9:0] bucket;
    row_t     row;
    int       hit;
    bit       bad;
    bucket = bucket_of(key);
    e.bucket = bucket;
    e.key = key;
    if (bucket_busy[bucket] != 0 || bucket_unknown[bucket]) begin
      e.loose = 1;
      return;
    end
    row = table_rows[bucket];
    hit = -1;
    bad = 0;
    for (int w = 0; w < WAYS; w++) begin
      if (row[w].state != 0) begin
        if (row[w].key_bad) bad = 1;
        if (hit < 0 && row[w].key == key) hit = w;
      end
    end
    if (bad) begin
      e.status = STATUS_PARITY;
    end else if (hit < 0) begin
      e.status = STATUS_MISS;
    end else if (row[hit].action_bad) begin
      e.status = STATUS_PARITY;
    end else begin
      e.status = STATUS_HIT;
      e.way = 3'(hit);
      e.state = row[hit].state;
      e.action = row[hit].action;
      e.age = now_ticks - row[hit].stamp;
      e.slack = row[hit].slack;
      e.intent = intent;
      if (intent) writebacks_owed++;
    end
  endfunction

  function automatic void apply_writeback(bit [223:0] data, inout expect_t e);
    bit [103:0] key;
    int         way;
    bit [9:0]   bucket;
    entry_t     entry;
    key = data[105:2];
    way = int'(data[108:106]);
    bucket = bucket_of(key);
    e.bucket = bucket;
    e.status = STATUS_ACK;
    if (way >= WAYS) begin
      bench_rule("write-back to a way beyond WAYS");
      return;
    end
    if (!cases_mode && !(auth_epoch[bucket][way] == epoch && auth_key[bucket][way] == key &&
                         auth_cycle[bucket][way] > close_cycle[bucket][way])) begin
      bench_rule($sformatf("rules 1 and 2, write-back bucket %0d way %0d without a hit since the last close or clear",
                           bucket, way));
    end
    if (!cases_mode && bucket_busy[bucket] != 0) bench_rule("write-back into a bucket with an import in flight");
    entry = table_rows[bucket][way];
    entry.key = key;
    entry.state = data[112:109];
    entry.stamp = now_ticks;
    entry.slack = 0;
    entry.key_bad = error_inject[0];
    if (data[113]) begin
      entry.action = data[169:114];
      entry.action_bad = error_inject[1];
    end
    if (data[112:109] == 0) close_cycle[bucket][way] = cycle;
    model_write(bucket, way, entry);
    last_writeback[bucket] = cycle;
    last_any_writeback = cycle;
  endfunction

  // Imports still pending at a WALK_START are allowed when each one will be returned, since
  // they leave the table as it is.
  function automatic bit pending_imports_returned();
    for (int i = 0; i < import_pending.size(); i++) begin
      int valid;
      int bucket;
      bucket = int'(import_pending[i].bucket);
      valid = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (table_rows[bucket][w].state != 0) begin
          valid++;
          if (table_rows[bucket][w].key == import_pending[i].data[103:0]) return 0;
        end
      end
      if (valid != WAYS || import_pending[i].data[107:104] == 0) return 0;
    end
    return 1;
  endfunction

  function automatic void start_walk(bit flagged);
    if (!pending_imports_returned()) bench_rule("WALK_START with imports still pending");
    if (!flagged && cycle - last_any_writeback < 12) bench_rule("WALK_START within 12 cycles of a write-back");
    walk_active = 1;
    walk_flagged = flagged;
    walk_start = cycle;
    walk_start_ticks = now_ticks;
    walk_sequence = 0;
    walk_reexported = 0;
    walk_main = 0;
    walk_ops = 0;
    for (int b = 0; b < BUCKETS; b++) begin
      if (!flagged) flag_expect[b] = FLAG_CLEAR;

      // A write-back shortly before the CONFIG can reach the macros after the walk has started
      flag_late[b] = flagged && cycle - last_writeback[b] < 12 && flag_expect[b] != FLAG_CLEAR;

      versions[b].delete();
      versions[b].push_back(table_rows[b]);
      main_records[b].delete();
      reexport_records[b].delete();
    end
  endfunction

  function automatic void apply_config(bit [223:0] data, inout expect_t e);
    int        register;
    bit [31:0] value;
    register = int'(data[173:170]);
    value = data[205:174];
    e.status = STATUS_ACK;
    if (register <= 4 || register == 7) begin
      if (walk_active) begin
        e.status = STATUS_BUSY;
      end else if (register <= 3) begin
        hash_key[32 * register +: 32] = value;
        start_clear();
      end else if (register == 4) begin
        bucket_mask = value[9:0];
        start_clear();
      end else begin
        start_walk(value[0]);
      end
    end else if (register == 5) begin
      age_threshold = value[11:0];
    end else if (register == 6) begin
      tick_setting = value[15:0];
      tick_phase = 0;
    end else if (register == 8) begin
      error_inject = value[1:0];
    end else begin
      e.status = STATUS_ERROR;
    end
  endfunction

  function automatic void accept_request(bit [223:0] data, bit intent);
    expect_t e;
    e = '0;
    e.accept = cycle;
    e.op = data[1:0];
    e.epoch = epoch;
    case (data[1:0])
      OP_LOOKUP:    expect_lookup(data[105:2], intent, e);
      OP_WRITEBACK: apply_writeback(data, e);
      OP_CONFIG:    apply_config(data, e);
      default:      e.status = STATUS_ERROR;
    endcase
    if ((walk_active && !(data[1:0] == OP_CONFIG && cycle == walk_start)) || cycle == walk_end_edge) walk_ops++;
    expect_queue.push_back(e);
  endfunction

  // RESPONSE CHECK
  function automatic void check_response(expect_t e, bit [99:0] seen);
    bit [99:0] want;
    bit [99:0] mask;
    string     what;
    what = $sformatf("response to op %0d accepted at %0d (bucket %0d)", e.op, e.accept, e.bucket);
    if (e.from_file) begin
      mask = '1;
      mask[21:10] = '0;
      if ((seen & mask) != (e.file_response & mask)) begin
        fail($sformatf("%s: got %h, file expects %h", what, seen, e.file_response));
      end else begin
        int difference;
        difference = int'(seen[21:10]) - int'(e.file_response[21:10]);
        if (difference > 1 || difference < -1) fail($sformatf("%s: age %0d, file expects %0d", what,
                                                               seen[21:10], e.file_response[21:10]));
      end
      return;
    end
    if (e.loose) begin
      if (seen[2:0] != STATUS_HIT && seen[2:0] != STATUS_MISS) fail($sformatf("%s: status %0d", what, seen[2:0]));
      if (seen[87:78] != e.bucket || seen[89:88] != e.op || seen[99:90] != 0) fail($sformatf("%s: got %h", what, seen));
      if (seen[2:0] == STATUS_MISS && seen[77:3] != 0) fail($sformatf("%s: MISS with fields %h", what, seen));
      return;
    end
    if (e.status == STATUS_HIT) begin
      want = pack_response(STATUS_HIT, e.way, e.state, 12'd0, e.action, e.bucket, e.op);
    end else begin
      want = pack_response(e.status, 3'd0, 4'd0, 12'd0, 56'd0, e.bucket, e.op);
    end
    mask = '1;
    if (e.status == STATUS_HIT) mask[21:10] = '0;
    if ((seen & mask) != (want & mask)) begin
      fail($sformatf("%s: got status %0d way %0d state %0d action %h bucket %0d op %0d (%h), expected status %0d way %0d state %0d action %h bucket %0d",
                     what, seen[2:0], seen[5:3], seen[9:6], seen[77:22], seen[87:78], seen[89:88], seen,
                     e.status, e.way, e.state, e.action, e.bucket));
      return;
    end
    if (e.status == STATUS_HIT && !age_fits(seen[21:10], e.age, e.age, e.slack)) begin
      fail($sformatf("%s: age %0d, expected about %0d (tolerance %0d + %0d)", what, seen[21:10], e.age,
                     age_tolerance(), e.slack));
    end
  endfunction

  function automatic void note_answer(expect_t e, bit [99:0] seen);
    bit matched;
    matched = !e.loose && !e.from_file && e.op == OP_LOOKUP && e.status == STATUS_HIT && seen[2:0] == STATUS_HIT;
    if (matched && e.epoch == epoch) begin
      auth_key[e.bucket][e.way] = e.key;
      auth_cycle[e.bucket][e.way] = e.accept;
      auth_epoch[e.bucket][e.way] = e.epoch;
    end
    if (e.intent) begin
      if (matched && e.epoch == epoch) begin
        hit_queue.push_back('{key: e.key, way: e.way, bucket: e.bucket, epoch: e.epoch, accept: e.accept});
      end else begin
        writebacks_owed--;
      end
    end
  endfunction

  function automatic void check_responses();
    expect_t e;
    int      latency;
    if (expect_queue.size() != 0 && expect_queue[0].accept + LATENCY < cycle) begin
      fail($sformatf("no response for op %0d accepted at %0d", expect_queue[0].op, expect_queue[0].accept));
      if (expect_queue[0].intent) writebacks_owed--;
      void'(expect_queue.pop_front());
    end
    if (rsp_valid) begin
      if (expect_queue.size() == 0) begin
        fail($sformatf("response %h without a request", rsp_data));
        return;
      end
      e = expect_queue.pop_front();
      latency = int'(cycle - e.accept);
      if (latency != LATENCY) fail($sformatf("response to op %0d accepted at %0d came after %0d cycles", e.op,
                                             e.accept, latency));
      if (e.op == OP_LOOKUP && !e.from_file) begin
        if (latency < latency_min[e.bucket[1:0]]) latency_min[e.bucket[1:0]] = latency;
        if (latency > latency_max[e.bucket[1:0]]) latency_max[e.bucket[1:0]] = latency;
        latency_count[e.bucket[1:0]]++;
      end
      responses_checked++;
      if (trace_ages && e.status == STATUS_HIT) $display("age trace: key %h bucket %0d at %0d: seen %0d, model %0d",
                                                         e.key, e.bucket, e.accept, rsp_data[21:10], e.age);
      check_response(e, rsp_data);
      note_answer(e, rsp_data);
    end else if (expect_queue.size() != 0 && expect_queue[0].accept + LATENCY == cycle) begin
      fail($sformatf("no response for op %0d accepted at %0d", expect_queue[0].op, expect_queue[0].accept));
      if (expect_queue[0].intent) writebacks_owed--;
      void'(expect_queue.pop_front());
    end
  endfunction

  // IMPORT RESOLUTION
  function automatic void resolve_import(import_t item);
    bit [103:0] key;
    bit [3:0]   state;
    longint     age;
    int         bucket;
    int         found;
    int         free;
    entry_t     entry;
    bit         reject;
    key = item.data[103:0];
    state = item.data[107:104];
    age = longint'(item.data[119:108]);
    if (age > AGE_CAP) age = AGE_CAP;
    bucket = int'(item.bucket);
    if (bucket_busy[bucket] > 0) bucket_busy[bucket]--;
    found = -1;
    free = -1;
    for (int w = 0; w < WAYS; w++) begin
      if (table_rows[bucket][w].state != 0 && table_rows[bucket][w].key == key && found < 0) found = w;
      if (table_rows[bucket][w].state == 0 && free < 0) free = w;
    end
    reject = 0;
    if (found < 0 && state != 0) found = free;
    if (found < 0 && state != 0) reject = 1;
    if (found >= 0) begin
      entry.key = key;
      entry.state = state;
      entry.action = item.data[175:120];
      entry.stamp = now_ticks - age;
      entry.slack = int'((cycle - item.accept) / tick_period()) + 1;
      entry.key_bad = item.inject[0];
      entry.action_bad = item.inject[1];
      model_write(bucket, found, entry);
      if (state != 0) known_keys.push_back(key);
    end
    if (reject && !item.returned) fail($sformatf("import of key %h into full bucket %0d was not returned", key, bucket));
    if (!reject && item.returned) fail($sformatf("import of key %h into bucket %0d was returned but had room", key, bucket));
  endfunction

  function automatic void end_of_import(bit [255:0] data);
    bit [255:0] rest;
    int         index;
    rest = data;
    rest[192] = 0;
    if (rest != 0) fail($sformatf("end-of-import record with other bits set: %h", data));
    index = -1;
    for (int i = 0; i < import_pending.size(); i++) begin
      if (import_pending[i].last) begin
        index = i;
        break;
      end
    end
    if (index >= 0) begin
      for (int i = 0; i <= index; i++) resolve_import(import_pending.pop_front());
      return;
    end
    for (int i = 0; i < import_cleared.size(); i++) begin
      if (import_cleared[i].last) begin
        for (int j = 0; j <= i; j++) void'(import_cleared.pop_front());
        return;
      end
    end
    fail("end-of-import record without an import batch");
  endfunction

  // A returned record keeps the received bits outside bank, row, way and the flags.
  function automatic bit returned_fields(bit [255:0] data, bit [255:0] sent, bit [9:0] bucket);
    bit [255:0] want;
    want = sent;
    want[177:176] = bucket[1:0];
    want[185:178] = bucket[9:2];
    want[188:186] = 3'd0;
    want[189] = 0;
    want[190] = 1;
    want[191] = 0;
    want[192] = 0;
    return data == want;
  endfunction

  function automatic void returned_import(bit [255:0] data, bit last);
    imports_rejected++;
    if (last) fail($sformatf("exp_last on a returned import: %h", data));
    for (int i = 0; i < import_pending.size(); i++) begin
      if (!import_pending[i].returned && import_pending[i].data[175:0] == data[175:0]) begin
        if (!returned_fields(data, import_pending[i].data, import_pending[i].bucket)) begin
          fail($sformatf("returned import %h, expected bucket %0d and the record as sent %h", data,
                         import_pending[i].bucket, import_pending[i].data));
        end
        import_pending[i].returned = 1;
        return;
      end
    end
    for (int i = 0; i < import_cleared.size(); i++) begin
      if (!import_cleared[i].returned && import_cleared[i].data[175:0] == data[175:0]) begin
        if (!returned_fields(data, import_cleared[i].data, import_cleared[i].bucket) &&
            !returned_fields(data, import_cleared[i].data, import_cleared[i].bucket_new)) begin
          fail($sformatf("returned import %h after a clear, expected bucket %0d or %0d and the record as sent %h",
                         data, import_cleared[i].bucket, import_cleared[i].bucket_new, import_cleared[i].data));
        end
        import_cleared[i].returned = 1;
        return;
      end
    end
    fail($sformatf("returned import record that was never sent or was returned twice: %h", data));
  endfunction

  function automatic void take_import();
    import_t item;
    if (!import_offer || import_send.size() == 0) begin
      fail("import transfer without an offer");
      return;
    end
    item.data = imp_data;
    item.last = imp_last;
    item.bucket = bucket_of(imp_data[103:0]);
    item.bucket_new = item.bucket;
    item.accept = cycle;
    item.inject = error_inject;
    item.returned = 0;

    // A record taken between a clearing CONFIG and the start of its clear may be in progress
    // when the clear drops imports, or wait for the new key, so either outcome is allowed.
    if (clearing) begin
      import_cleared.push_back(item);
      bucket_unknown[item.bucket] = 1;
    end else begin
      import_pending.push_back(item);
      bucket_busy[item.bucket]++;
    end
    void'(import_send.pop_front());
    import_offer = 0;
    imports_accepted++;
    if (clear_import_watch) clear_import_staged++;
  endfunction

  // WALK CHECK
  typedef enum int {FILTER_IN, FILTER_OUT, FILTER_EITHER} filter_t;

  function automatic filter_t filter_class(entry_t entry, longint first, longint latest);
    if (age_high(latest, entry.slack) <= threshold_value()) return FILTER_IN;
    if (age_low(first, entry.slack) > threshold_value()) return FILTER_OUT;
    return FILTER_EITHER;
  endfunction

  function automatic bit record_matches(bit [255:0] record, entry_t entry);
    longint first;
    longint latest;
    first = walk_start_ticks - entry.stamp;
    latest = now_ticks - entry.stamp;
    if (record[103:0] != entry.key || record[107:104] != entry.state || record[175:120] != entry.action) return 0;
    return age_fits(record[119:108], first, latest, entry.slack);
  endfunction

  function automatic bit main_matches(row_t row, int bucket);
    bit [WAYS-1:0] seen;
    bit [255:0]    record;
    int            way;
    seen = '0;
    for (int i = 0; i < main_records[bucket].size(); i++) begin
      record = main_records[bucket][i];
      way = int'(record[188:186]);
      if (way >= WAYS || seen[way]) return 0;
      seen[way] = 1;
      if (row[way].state == 0 || row[way].key_bad) return 0;
      if (!record_matches(record, row[way])) return 0;
      if (filter_class(row[way], walk_start_ticks - row[way].stamp, now_ticks - row[way].stamp) == FILTER_OUT) return 0;
    end
    for (int w = 0; w < WAYS; w++) begin
      if (!seen[w] && row[w].state != 0 &&
          filter_class(row[w], walk_start_ticks - row[w].stamp, now_ticks - row[w].stamp) == FILTER_IN) return 0;
    end
    return 1;
  endfunction

  function automatic bit reexport_matches(row_t row, int bucket);
    bit [WAYS-1:0] seen;
    bit [255:0]    record;
    int            way;
    if (reexport_records[bucket].size() != WAYS) return 0;
    seen = '0;
    for (int i = 0; i < WAYS; i++) begin
      record = reexport_records[bucket][i];
      way = int'(record[188:186]);
      if (way >= WAYS || seen[way]) return 0;
      seen[way] = 1;
      if (row[way].state == 0) begin
        if (record[107:104] != 0) return 0;
      end else if (!record_matches(record, row[way])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit [1:0] flag_outcome(bit pending_after);
    if (!pending_after) return 2'b01;
    if (walk_flagged && passed_mode == PASSED_NONE) return 2'b01;
    if (walk_flagged && passed_mode == PASSED_MAYBE) return 2'b11;
    return 2'b10;
  endfunction

  function automatic void check_bucket_walk(int bucket);
    int       last;
    byte      prior;
    bit [1:0] possible;
    bit       resent;
    bit       can_flag;
    last = versions[bucket].size() - 1;
    prior = flag_expect[bucket];
    possible = 2'b00;
    resent = reexport_records[bucket].size() != 0;
    if (resent) last_walk_rows++;
    if (!walk_flagged) begin
      for (int k = 0; k <= last; k++) begin
        if (!main_matches(versions[bucket][k], bucket)) continue;
        if (!resent) begin
          if (prior != FLAG_SET) possible |= flag_outcome(k < last);
        end else begin
          for (int j = k; j <= last; j++) begin
            if ((prior != FLAG_CLEAR || j > k) && reexport_matches(versions[bucket][j], bucket)) begin
              possible |= flag_outcome(j < last);
            end
          end
        end
      end
    end else begin
      if (!resent) begin
        if (prior != FLAG_SET) possible |= flag_outcome(last > 0);
        if (flag_late[bucket]) possible |= 2'b10;
      end else begin
        for (int j = 0; j <= last; j++) begin
          can_flag = prior != FLAG_CLEAR || (j > 0 && passed_mode != PASSED_NONE);
          if (can_flag && reexport_matches(versions[bucket][j], bucket)) possible |= flag_outcome(j < last);
        end
      end
    end
    if (possible == 2'b00) begin
      fail($sformatf("walk records of bank %0d row %0d fit no state of the row: %0d main, %0d re-export records, flag prior %0d, %0d updates during the walk",
                     bucket % 4, bucket / 4, main_records[bucket].size(), reexport_records[bucket].size(),
                     prior, last));
      for (int w = 0; w < WAYS; w++) begin
        $display("  model way %0d: state %0d key %h action %h age %0d", w, versions[bucket][last][w].state,
                 versions[bucket][last][w].key, versions[bucket][last][w].action, now_ticks - versions[bucket][last][w].stamp);
      end
      for (int i = 0; i < main_records[bucket].size(); i++) $display("  main record %h", main_records[bucket][i]);
      for (int i = 0; i < reexport_records[bucket].size(); i++) $display("  re-export record %h", reexport_records[bucket][i]);
      flag_expect[bucket] = FLAG_MAYBE;
    end else begin
      flag_expect[bucket] = (possible == 2'b01) ? FLAG_CLEAR : (possible == 2'b10) ? FLAG_SET : FLAG_MAYBE;
    end
  endfunction

  function automatic void end_walk();
    last_walk_rows = 0;
    for (int b = 0; b < BUCKETS; b++) check_bucket_walk(b);
    walk_cycles = cycle - walk_start;
    last_walk_reexported = walk_reexported;
    last_walk_main = walk_main;
    walks_done++;
    $display("walk %0d (%s) ended: %0d cycles, %0d main records, %0d re-export records over %0d rows, %0d flow ops",
             walks_done, walk_flagged ? "flagged rows" : "full", walk_cycles, walk_main, walk_reexported,
             last_walk_rows, walk_ops);
    if (!walk_flagged) passed_mode = PASSED_ALL;
    walk_active = 0;
    for (int b = 0; b < BUCKETS; b++) begin
      versions[b].delete();
      main_records[b].delete();
      reexport_records[b].delete();
    end
  endfunction

  function automatic void walk_record(bit [255:0] data, bit last);
    bit [255:0] rest;
    int         bucket;
    if (!walk_active) begin
      fail($sformatf("export record outside a walk: %h", data));
      return;
    end
    if (data[255:224] != 32'(walk_sequence)) fail($sformatf("walk record sequence %0d, expected %0d", data[255:224],
                                                            walk_sequence));
    walk_sequence++;
    if (data[191]) begin
      walk_end_edge = cycle;
      rest = data;
      rest[255:224] = 0;
      rest[191] = 0;
      if (rest != 0) fail($sformatf("end-of-walk record with other bits set: %h", data));
      if (!last) fail("end-of-walk record without exp_last");
      if (!cases_mode) end_walk();
      else walk_active = 0;
      return;
    end
    if (last) fail("exp_last on a record that is not the end of a walk");
    if (data[223:190] != 0) fail($sformatf("walk record with reserved or flag bits set: %h", data));
    if (cases_mode) return;
    bucket = int'({data[185:178], data[177:176]});
    if (data[189]) begin
      if (bucket == watch_bucket && int'(data[188:186]) == watch_way) watch_seen = int'(data[107:104]);
      reexport_records[bucket].push_back(data);
      walk_reexported++;
    end else begin
      if (walk_flagged) fail($sformatf("main-pass record in a walk of flagged rows: %h", data));
      main_records[bucket].push_back(data);
      walk_main++;
    end
  endfunction

  function automatic void take_export(bit [255:0] data, bit last);
    if (data[192]) begin
      if (last) fail("exp_last on an end-of-import record");
      if (cases_mode) return;
      end_of_import(data);
    end else if (data[190]) begin
      if (cases_mode) return;
      returned_import(data, last);
    end else begin
      walk_record(data, last);
    end
  endfunction

  // PORT MONITOR
  function automatic void check_flow_quiet(string where);
    if (req_ready) fail({"req_ready high ", where});
    if (rsp_valid) fail({"rsp_valid high ", where});
  endfunction

  function automatic void check_stream_quiet(string where);
    if (imp_ready) fail({"imp_ready high ", where});
    if (exp_valid) fail({"exp_valid high ", where});
    if (exp_last) fail({"exp_last high ", where});
  endfunction

  function automatic void check_quiet(string where);
    check_flow_quiet(where);
    check_stream_quiet(where);
  endfunction

  // A stream transfer can still happen on the first edge of a reset. The import is dropped, and
  // an export record belongs to the interrupted walk.
  function automatic void reset_streams();
    if (reset_low_run == 0) begin
      if (imp_valid && imp_ready) dropped_keys.push_back(imp_data[103:0]);
      if (exp_valid && exp_ready && !exp_data[190] && !exp_data[192]) begin
        if (!reset_walk_active) fail($sformatf("export record outside a walk during reset: %h", exp_data));
        else if (exp_data[255:224] != 32'(reset_walk_sequence)) fail($sformatf("walk record sequence %0d during reset, expected %0d",
                                                                           exp_data[255:224], reset_walk_sequence));
        reset_walk_sequence++;
      end
    end else begin
      check_stream_quiet($sformatf("%0d edges into reset", reset_low_run + 1));
    end
  endfunction

  // imp_ready falls by IMPORT_STOP cycles after the clearing CONFIG and rises once, by IMPORT_RESUME.
  function automatic void check_clear_import();
    longint offset;
    offset = cycle - clear_start;
    if (offset < IMPORT_STOP) return;
    if (imp_ready) begin
      clear_import_watch = 0;
      if (offset == IMPORT_STOP) fail($sformatf("imp_ready high %0d cycles after a clearing CONFIG", offset));
      else if (clearing) fail($sformatf("imp_ready rose %0d cycles after a clearing CONFIG, before the clear finished",
                                        offset));
      else if (offset > IMPORT_RESUME) fail($sformatf("imp_ready rose %0d cycles after a clearing CONFIG", offset));
    end else if (offset >= IMPORT_RESUME && clear_import_staged < STAGING_DEPTH) begin
      clear_import_watch = 0;
      fail($sformatf("imp_ready still low %0d cycles after a clearing CONFIG, %0d records at most staged", offset,
                     clear_import_staged));
    end
  endfunction

  function automatic void advance_now();
    tick_phase++;
    if (tick_phase >= tick_period()) begin
      tick_phase = 0;
      now_ticks++;
    end
  endfunction

  function automatic void normal_edge();
    advance_now();
    if (clearing) begin
      if (req_ready) begin
        clearing = 0;
        if (cycle - clear_start > CLEAR_LIMIT + 1) fail($sformatf("clear took %0d cycles", cycle - clear_start));
      end
    end else if (!req_ready) begin
      fail("req_ready low outside reset and clear");
    end
    if (clear_import_watch) check_clear_import();
    check_responses();
    if (exp_valid && exp_ready) take_export(exp_data, exp_last);
    if (imp_valid && imp_ready) take_import();
    if (req_valid && req_ready) begin
      last_accept_edge = cycle;
      accept_request(req_data, request_intent);
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
    request_wait = (req_valid && !(req_ready && rst_n)) ? request_wait + 1 : 0;
    if (request_wait > 2000) begin
      fail("request not accepted within 2000 cycles");
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
    if (!rst_n) begin
      if (reset_low_run == 0) begin
        reset_walk_active = walk_active;
        reset_walk_sequence = walk_sequence;
        for (int i = 0; i < import_pending.size(); i++) dropped_keys.push_back(import_pending[i].data[103:0]);
        reset_model();
      end else begin
        check_flow_quiet("during reset");
      end
      reset_streams();
      reset_low_run++;
      in_reset = 1;
      powered = 1;
    end else if (powered) begin
      if (reset_low_run > 0) begin
        if (reset_low_run < RESET_CYCLES) bench_rule("reset shorter than the minimum");
        check_quiet("in the first cycle after reset");
        release_edge = cycle;
        reset_low_run = 0;
      end else if (in_reset) begin
        if (req_ready) begin
          in_reset = 0;
          if (cycle - release_edge > CLEAR_LIMIT + 1) fail($sformatf("clear after reset took %0d cycles",
                                                                     cycle - release_edge));
        end else begin
          check_quiet($sformatf("%0d cycles after reset during its clear", cycle - release_edge));
        end
      end
      if (!in_reset) normal_edge();
    end

    // Stream inputs change after the edge, from the state the monitor has just updated.
    drive_import();
    drive_export();
    imp_valid <= next_imp_valid;
    imp_last <= next_imp_last;
    imp_data <= next_imp_data;
    exp_ready <= next_exp_ready;
  end

  // CLOCK
  initial begin
    clk = 0;
    period_ns = 0.8403;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // STREAM DRIVERS
  bit         next_imp_valid;
  bit         next_imp_last;
  bit [255:0] next_imp_data;
  bit         next_exp_ready;

  function automatic bit writeback_offered(bit [9:0] bucket);
    return req_valid && req_data[1:0] == OP_WRITEBACK && bucket_of(req_data[105:2]) == bucket;
  endfunction

  function automatic void drive_import();
    bit [9:0] bucket;
    if (!rst_n) begin
      next_imp_valid = random64() % 2 == 1;
      next_imp_data = random256();
      next_imp_last = random64() % 2 == 1;
      import_offer = 0;
      return;
    end
    if (import_offer) return;
    next_imp_valid = 0;
    if (import_send.size() == 0 || random_below(100) >= import_valid_percent) return;
    bucket = bucket_of(import_send[0].data[103:0]);

    // Keep an import clear of a write-back to its bucket still in the bank pipeline.
    if (cycle - last_writeback[bucket] < 16 || writeback_offered(bucket)) return;
    next_imp_valid = 1;
    next_imp_data = import_send[0].data;
    next_imp_last = import_send[0].last;
    import_offer = 1;
    import_offer_bucket = int'(bucket);
  endfunction

  function automatic void drive_export();
    if (!rst_n) begin
      next_exp_ready = random64() % 2 == 1;
      return;
    end
    case (export_mode)
      0: next_exp_ready = 1;
      1: next_exp_ready = random_below(100) < export_percent;
      3: next_exp_ready = exp_valid && !exp_ready;
      default: begin
        if (export_stall > 0) begin
          export_stall--;
          next_exp_ready = 0;
        end else if (random_below(1000) < 3) begin
          export_stall = 20 + random_below(150);
          next_exp_ready = 0;
        end else begin
          next_exp_ready = random_below(100) < export_percent;
        end
      end
    endcase
  endfunction

  // CYCLE STEPS
  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic tick();
    @(negedge clk);
  endtask

  task automatic issue(bit [223:0] data, bit intent = 0);
    req_valid = 1;
    req_data = data;
    request_intent = intent;
    do @(negedge clk); while (last_accept_edge != cycle);
    req_valid = 0;
    request_intent = 0;
  endtask

  task automatic idle(int count);
    req_valid = 0;
    repeat (count) tick();
  endtask

  // WRITE-BACKS FROM ANSWERED LOOKUPS
  function automatic bit next_writeback(output bit [223:0] data);
    hit_t     hit;
    entry_t   entry;
    bit [3:0] state;
    while (hit_queue.size() != 0) begin
      hit = hit_queue.pop_front();
      writebacks_owed--;
      if (hit.epoch != epoch) continue;
      entry = table_rows[hit.bucket][hit.way];
      if (entry.state == 0 || entry.key != hit.key) continue;
      if (hit.accept <= close_cycle[hit.bucket][hit.way]) continue;
      if (bucket_busy[hit.bucket] != 0 || bucket_unknown[hit.bucket]) continue;
      if (import_offer && import_offer_bucket == int'(hit.bucket)) continue;

      // The new state builds on the latest one, write-backs in flight included.
      state = (random_below(100) < flow_close_percent) ? 4'd0 : 4'((entry.state % 15) + 1);
      data = make_writeback(hit.key, int'(hit.way), state, random64() % 2 == 1, random_action());
      return 1;
    end
    return 0;
  endfunction

  task automatic drop_writebacks();
    int waited;
    waited = 0;
    while (writebacks_owed != 0 || hit_queue.size() != 0) begin
      while (hit_queue.size() != 0) begin
        void'(hit_queue.pop_front());
        writebacks_owed--;
      end
      if (writebacks_owed != 0) idle(1);
      waited++;
      if (waited > 100) begin
        fail("write-backs owed never resolved");
        break;
      end
    end
  endtask

  task automatic send_writebacks();
    bit [223:0] data;
    int waited;
    waited = 0;
    while (writebacks_owed != 0 || hit_queue.size() != 0) begin
      if (next_writeback(data)) issue(data);
      else idle(1);
      waited++;
      if (waited > 200) begin
        fail("write-backs owed never resolved");
        break;
      end
    end
  endtask

  function automatic bit [103:0] pick_key();
    bit [103:0] key;
    if (flow_mode == 1 && flow_keys.size() != 0) begin
      key = flow_keys[flow_next % flow_keys.size()];
      flow_next++;
      return key;
    end
    if (known_keys.size() == 0 || random_below(100) < flow_miss_percent) return random_key();
    return known_keys[random_below(known_keys.size())];
  endfunction

  task automatic traffic_step();
    bit [223:0] data;
    if (flow_idle_percent != 0 && random_below(100) < flow_idle_percent) begin
      idle(1);
    end else if (flow_parity && flow_writebacks && next_writeback(data)) begin
      issue(data);
    end else begin
      issue(make_lookup(pick_key()), flow_writebacks && !flow_parity);
    end
    flow_parity = !flow_parity;
  endtask

  // Traffic runs in its own thread. A test hands it requests to send in its place while it runs.
  bit         traffic_busy;
  bit         handoff_pending;
  bit [223:0] handoff_request;

  initial begin
    traffic_busy = 0;
    handoff_pending = 0;
    @(negedge clk);
    forever begin
      if (traffic_on) begin
        traffic_busy = 1;
        if (handoff_pending) begin
          issue(handoff_request);
          handoff_pending = 0;
        end else begin
          traffic_step();
        end
        traffic_busy = 0;
      end else begin
        @(negedge clk);
      end
    end
  end

  task automatic step();
    @(negedge clk);
  endtask

  task automatic run(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic traffic_off();
    traffic_on = 0;
    while (traffic_busy) @(negedge clk);
  endtask

  task automatic send(bit [223:0] data);
    if (traffic_on) begin
      handoff_request = data;
      handoff_pending = 1;
      while (handoff_pending) @(negedge clk);
    end else begin
      issue(data);
    end
  endtask

  // SEQUENCES
  task automatic reset_dut(int length);
    int waited;
    traffic_off();
    rst_n = 0;
    for (int i = 0; i < length; i++) begin
      req_valid = random64() % 2 == 1;
      req_data = random256();
      request_intent = 0;
      tick();
    end
    rst_n = 1;

    // Offer a lookup from the first cycle so it is taken on the first edge with req_ready high.
    req_valid = 1;
    req_data = make_lookup(random_key());
    waited = 0;
    while (!(req_valid && last_accept_edge == cycle)) begin
      tick();
      waited++;
      if (waited > 2 * CLEAR_LIMIT) begin
        fail("req_ready never rose after reset");
        finish_run();
      end
    end
    req_valid = 0;
    flow_parity = 0;

    // Imports caught by the reset must be gone
    while (dropped_keys.size() > 24) void'(dropped_keys.pop_front());
    while (dropped_keys.size() != 0) issue(make_lookup(dropped_keys.pop_front()));
  endtask

  task automatic wait_clear();
    int waited;
    waited = 0;
    while (clearing || !req_ready) begin
      idle(1);
      waited++;
      if (waited > 2 * CLEAR_LIMIT) begin
        fail("clear never finished");
        finish_run();
      end
    end
  endtask

  task automatic queue_import(bit [255:0] data, bit last);
    import_send.push_back('{data: data, last: last});
  endtask

  task automatic wait_imports(int limit);
    longint start;
    start = cycle;
    while (import_send.size() != 0 || import_offer || import_pending.size() != 0 || import_cleared.size() != 0) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("imports not finished after %0d cycles: %0d to send, %0d pending, %0d across a clear", limit,
                       import_send.size(), import_pending.size(), import_cleared.size()));
        finish_run();
      end
    end
  endtask

  task automatic import_random(int count, int age_limit);
    for (int i = 0; i < count; i++) begin
      queue_import(make_record(random_key(), 4'(1 + random_below(15)), 12'(random_below(age_limit)),
                               random_action()), i == count - 1);
    end
  endtask

  task automatic begin_walk(bit flagged);
    bit saved;
    wait_imports(8000);
    saved = flow_writebacks;
    flow_writebacks = 0;
    run(14);
    flow_writebacks = saved;
    send(make_config(7, {31'(random64()), flagged}));
  endtask

  task automatic finish_walk(int limit);
    while (walk_active) begin
      step();
      if (cycle - walk_start > limit) begin
        fail($sformatf("walk not finished after %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  // The end-of-walk record of a full walk with exp_ready high leaves within 1.2 cycles per entry plus
  // one cycle per re-export record, counted from the edge that accepted WALK_START.
  function automatic void check_export_bound();
    longint bound;
    bound = EXPORT_CYCLES + last_walk_reexported;
    $display("export bound: end-of-walk record %0d cycles after WALK_START, %0d re-export records, bound %0d",
             walk_cycles, last_walk_reexported, bound);
    if (walk_ops != walk_cycles) fail($sformatf("flow port took %0d ops in the %0d cycles of the walk", walk_ops,
                                                walk_cycles));
    if (walk_cycles > bound) fail($sformatf("end-of-walk record %0d cycles after WALK_START, bound %0d", walk_cycles,
                                            bound));
  endfunction

  // Looks up a key and waits for its answer, so that a write-back may follow.
  task automatic lookup_now(bit [103:0] key);
    send(make_lookup(key));
    idle(LATENCY);
  endtask

  function automatic int way_of(bit [103:0] key);
    bit [9:0] bucket;
    bucket = bucket_of(key);
    for (int w = 0; w < WAYS; w++) begin
      if (table_rows[bucket][w].state != 0 && table_rows[bucket][w].key == key) return w;
    end
    return -1;
  endfunction

  task automatic writeback_now(bit [103:0] key, bit [3:0] state, bit action_write);
    int way;
    way = way_of(key);
    if (way < 0) begin
      fail($sformatf("directed write-back: key %h not in the model", key));
      return;
    end
    send(make_writeback(key, way, state, action_write, random_action()));
  endtask

  function automatic bit [3:0] next_state(bit [103:0] key);
    int way;
    way = way_of(key);
    return (way < 0) ? 4'd1 : 4'((table_rows[bucket_of(key)][way].state % 15) + 1);
  endfunction

  task automatic lookups_only(bit [103:0] keys [$]);
    traffic_on = 1;
    flow_mode = 1;
    flow_keys = keys;
    flow_writebacks = 0;
  endtask

  task automatic settle();
    traffic_off();
    idle(LATENCY + 2);
  endtask

  // TESTS
  task automatic test_workload();
    longint start;
    longint ops;
    real    ops_per_cycle;
    real    export_per_entry;
    int     latency_worst;
    reset_dut(8);
    import_random(900, 60);
    wait_imports(9000);
    $display("table filled: %0d imports, %0d returned", imports_accepted, imports_rejected);

    traffic_on = 1;
    flow_mode = 0;
    flow_writebacks = 1;
    flow_miss_percent = 10;
    flow_close_percent = 3;
    run(300);
    begin_walk(0);
    start = walk_start;
    finish_walk(9000);
    ops = walk_ops;
    run(40);
    traffic_off();
    send_writebacks();
    idle(LATENCY + 2);

    ops_per_cycle = real'(ops) / real'(walk_cycles);
    export_per_entry = real'(walk_cycles - last_walk_reexported) / real'(TABLE_ENTRIES);
    latency_worst = 0;
    for (int b = 0; b < 4; b++) begin
      $display("bank %0d lookup latency min %0d max %0d over %0d lookups", b, latency_min[b], latency_max[b],
               latency_count[b]);
      if (latency_max[b] > latency_worst) latency_worst = latency_max[b];
      if (latency_count[b] == 0) fail($sformatf("no lookup reached bank %0d", b));
    end
    $display("FIGURE flow_ops_per_cycle %0.4f", ops_per_cycle);
    $display("FIGURE lookup_latency_max %0d", latency_worst);
    $display("FIGURE export_cycles_per_entry %0.4f", export_per_entry);
    if (ops_per_cycle < 1.0) fail($sformatf("flow port ran at %0.4f ops per cycle during the walk", ops_per_cycle));
    if (export_per_entry > 1.2) fail($sformatf("walk took %0.4f cycles per entry", export_per_entry));
    if (last_walk_reexported == 0) fail("workload walk re-exported nothing");
  endtask

  task automatic test_one_flow();
    bit [103:0] flow;
    bit [9:0]   flow_bucket;
    bit [103:0] extra [$];
    longint     start;
    reset_dut(4);
    import_random(600, 60);
    flow = key_for_bank(0, -1);
    flow_bucket = bucket_of(flow);
    queue_import(make_record(flow, 4'd1, 12'd0, random_action()), 1);
    wait_imports(4000);

    traffic_on = 1;
    flow_mode = 1;
    flow_keys = '{flow};
    flow_writebacks = 1;
    flow_close_percent = 0;
    run(100);
    begin_walk(0);
    finish_walk(15000);

    // Imports into the hammered bank must still complete.
    for (int i = 0; i < 40; i++) begin
      extra.push_back(key_for_bank(0, int'(flow_bucket[9:2])));
      queue_import(make_record(extra[i], 4'd2, 12'd5, random_action()), i == 39);
    end
    start = cycle;
    wait_imports(3000);
    $display("40 imports into the hammered bank took %0d cycles", cycle - start);
    run(200);
    settle();
    send_writebacks();
    idle(LATENCY + 2);
    for (int i = 0; i < 40; i++) send(make_lookup(extra[i]));
    lookup_now(flow);
  endtask

  // A write-back lands near the cycle in which a lookup reloads the row cache.
  task automatic cache_hazards(bit [103:0] near, bit [103:0] other_a, bit [103:0] other_b);
    for (int distance = 1; distance <= 4; distance++) begin
      for (int spacing = 1; spacing <= 12; spacing++) begin
        lookup_now(near);
        send(make_lookup(other_a));
        send(make_lookup(other_b));
        send(make_lookup(near));
        idle(distance - 1);
        writeback_now(near, next_state(near), spacing % 2 == 1);
        idle(spacing - 1);
        send(make_lookup(near));
        send(make_lookup(other_a));
        send(make_lookup(near));
      end
    end
    idle(LATENCY + 2);
  endtask

  task automatic test_two_flows();
    bit [103:0] first;
    bit [103:0] second;
    bit [103:0] hazard [3];
    bit [9:0]   bucket;
    reset_dut(5);
    import_random(500, 60);
    first = key_for_bank(1, -1);
    bucket = bucket_of(first);
    second = key_for_bank(1, int'(bucket[9:2]));
    hazard[0] = key_for_bank(2, -1);
    bucket = bucket_of(hazard[0]);
    hazard[1] = key_for_bank(2, int'(bucket[9:2]));
    hazard[2] = key_for_bank(2, int'(bucket[9:2]));
    while (bucket_of(hazard[2]) == bucket_of(hazard[1])) hazard[2] = key_for_bank(2, int'(bucket[9:2]));
    queue_import(make_record(first, 4'd3, 12'd0, random_action()), 0);
    queue_import(make_record(second, 4'd7, 12'd0, random_action()), 0);
    for (int i = 0; i < 3; i++) queue_import(make_record(hazard[i], 4'd1, 12'd0, random_action()), i == 2);
    wait_imports(4000);

    cache_hazards(hazard[0], hazard[1], hazard[2]);

    traffic_on = 1;
    flow_mode = 1;
    flow_keys = '{first, second};
    flow_writebacks = 1;
    flow_close_percent = 0;
    run(100);
    begin_walk(0);
    finish_walk(15000);
    run(50);
    settle();
    send_writebacks();
    idle(LATENCY + 2);
    lookup_now(first);
    lookup_now(second);

    // Two rows of each bank in every cycle, lookups only, each row twice in a row
    // Both rows stay cached, so the bank keeps its free slots and imports into its other
    // rows finish while the lookups go on.
    for (int bank = 0; bank < 4; bank++) begin
      bit [103:0] pair [2];
      int         taken [$];
      longint     start;
      pair[0] = key_for_bank_apart(bank, taken);
      taken.push_back(row_of(pair[0]));
      pair[1] = key_for_bank_apart(bank, taken);
      taken.push_back(row_of(pair[1]));
      lookups_only('{pair[0], pair[0], pair[1], pair[1]});
      run(20);
      for (int i = 0; i < 12; i++) begin
        queue_import(make_record(key_for_bank_apart(bank, taken), 4'd2, 12'd0, random_action()), i == 11);
      end
      start = cycle;
      wait_imports(1500);
      $display("12 imports into bank %0d beside two full-rate rows took %0d cycles", bank, cycle - start);
      traffic_off();
    end
    idle(LATENCY + 2);
  endtask

  task automatic test_three_flows();
    bit [103:0] keys [3];
    bit [9:0]   bucket;
    int         rows [3];
    reset_dut(4);
    import_random(500, 60);
    for (int i = 0; i < 3; i++) begin
      do begin
        keys[i] = key_for_bank(3, -1);
        bucket = bucket_of(keys[i]);
        rows[i] = int'(bucket[9:2]);
      end while ((i > 0 && rows[i] == rows[0]) || (i > 1 && rows[i] == rows[1]));
      queue_import(make_record(keys[i], 4'd4, 12'd0, random_action()), i == 2);
    end
    wait_imports(4000);

    lookups_only('{keys[0], keys[1], keys[2]});
    begin_walk(0);
    run(3000);
    $display("walk %s after 3000 cycles of three full-rate rows in bank 3", walk_active ? "waiting" : "finished");
    traffic_off();
    finish_walk(15000);
    for (int i = 0; i < 3; i++) lookup_now(keys[i]);

    // One flagged row in each bank in turn, that bank held by three full-rate rows
    // The other banks finish their pass within a few hundred cycles, and the walk must
    // still wait for the held bank.
    for (int bank = 0; bank < 4; bank++) begin
      bit [103:0] hold [3];
      bit [103:0] guest;
      int         taken [$];
      for (int i = 0; i < 3; i++) begin
        hold[i] = key_for_bank_apart(bank, taken);
        taken.push_back(row_of(hold[i]));
      end
      guest = key_for_bank_apart(bank, taken);
      while (free_ways(int'(bucket_of(guest))) == 0) guest = key_for_bank_apart(bank, taken);
      queue_import(make_record(guest, 4'd5, 12'd0, random_action()), 1);
      wait_imports(2000);
      lookups_only('{hold[0], hold[1], hold[2]});
      begin_walk(1);
      run(600);
      if (!walk_active) fail($sformatf("walk of flagged rows ended while bank %0d had no free slot", bank));
      traffic_off();
      finish_walk(4000);
      if (last_walk_rows != 1) fail($sformatf("walk of flagged rows re-exported %0d rows, one was updated",
                                              last_walk_rows));
    end
  endtask

  task automatic test_import_reject();
    bit [103:0] keys [8];
    bit [103:0] twice;
    bit [103:0] old_key;
    bit [103:0] many [$];
    int         bucket;
    reset_dut(4);
    bucket = int'(random_below(BUCKETS));
    for (int i = 0; i < 8; i++) keys[i] = key_for_bucket(bucket);

    // Four fill the bucket, the fifth is returned.
    for (int i = 0; i < 5; i++) queue_import(make_record(keys[i], 4'(i + 1), 12'(i * 10), random_action()), i == 4);
    wait_imports(2000);
    for (int i = 0; i < 5; i++) send(make_lookup(keys[i]));

    // Same key overwrites, NONE closes, the freed way is taken lowest first.
    queue_import(make_record(keys[1], 4'd9, 12'd3, random_action()), 0);
    queue_import(make_record(keys[2], 4'd0, 12'd0, random_action()), 0);
    queue_import(make_record(keys[5], 4'd6, 12'd0, random_action()), 0);
    queue_import(make_record(keys[6], 4'd0, 12'd0, random_action()), 0);
    queue_import(make_record(keys[7], 4'd5, 12'd0, random_action()), 1);
    wait_imports(2000);
    for (int i = 0; i < 8; i++) send(make_lookup(keys[i]));

    // Two imports of one key in one batch, ages above the cap.
    twice = random_key();
    queue_import(make_record(twice, 4'd2, 12'd3000, random_action()), 0);
    queue_import(make_record(twice, 4'd11, 12'd4095, random_action()), 1);
    old_key = random_key();
    queue_import(make_record(old_key, 4'd12, 12'd2048, random_action()), 1);
    queue_import(make_record(random_key(), 4'd0, 12'd0, random_action()), 1);
    wait_imports(2000);
    send(make_lookup(twice));
    send(make_lookup(old_key));

    // Many imports into 32 buckets, several batches.
    for (int i = 0; i < 200; i++) begin
      bit [103:0] key;
      do key = random_key(); while (bucket_of(key) % 32 != 5);
      many.push_back(key);
      queue_import(make_record(key, 4'(1 + random_below(15)), 12'(random_below(100)), random_action()),
                   i % 50 == 49);
    end
    for (int i = 0; i < 30; i++) queue_import(make_record(many[random_below(200)], 4'(random_below(16)), 12'd1,
                                                          random_action()), i == 29);
    wait_imports(6000);
    for (int i = 0; i < 200; i++) send(make_lookup(many[i]));
    idle(LATENCY + 2);
    $display("imports %0d accepted, %0d returned", imports_accepted, imports_rejected);
    if (imports_rejected < 10) fail("too few returned imports");

    // Imports into rows under write-back traffic.
    traffic_on = 1;
    flow_mode = 0;
    flow_writebacks = 1;
    flow_close_percent = 5;
    flow_miss_percent = 5;
    import_random(300, 100);
    wait_imports(6000);
    run(200);
    settle();
    send_writebacks();
    idle(LATENCY + 2);

    // A nearly full table, so that neighbouring rows share every way, read back by lookups and a walk
    import_random(3200, 100);
    wait_imports(20000);
    for (int i = 0; i < 1200; i++) send(make_lookup(known_keys[random_below(known_keys.size())]));
    begin_walk(0);
    finish_walk(9000);

    // An update in every row after the walk, mostly overwrites in full buckets, flags every row
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      int way;
      way = -1;
      for (int w = WAYS - 1; w >= 0; w--) if (table_rows[bucket][w].state != 0) way = w;
      if (way < 0) begin
        queue_import(make_record(key_for_bucket(bucket), 4'd1, 12'd1, random_action()), 0);
      end else begin
        queue_import(make_record(table_rows[bucket][way].key, 4'(1 + random_below(15)), 12'd2, random_action()), 0);
      end
    end
    queue_import(make_record(random_key(), 4'd0, 12'd0, random_action()), 1);
    wait_imports(20000);
    begin_walk(1);
    finish_walk(9000);
    if (last_walk_rows != BUCKETS) fail($sformatf("walk of flagged rows re-exported %0d rows, all were updated",
                                                  last_walk_rows));
    begin_walk(1);
    finish_walk(2000);
    if (last_walk_reexported != 0) fail("second walk of flagged rows found flags left by the first");
  endtask

  // Imports that leave the table unchanged: a new key into a full bucket, or NONE for an absent key.
  task automatic queue_harmless_imports(int count);
    int queued;
    queued = 0;
    for (int attempt = 0; attempt < 20000 && queued < count; attempt++) begin
      bit [103:0] key;
      int         bucket;
      int         valid;
      key = random_key();
      bucket = int'(bucket_of(key));
      valid = 0;
      for (int w = 0; w < WAYS; w++) valid += (table_rows[bucket][w].state != 0) ? 1 : 0;
      if (key_is_known(key)) continue;
      if (valid == WAYS) begin
        queue_import(make_record(key, 4'd3, 12'd1, random_action()), queued == count - 1);
        queued++;
      end else if (random_below(8) == 0) begin
        queue_import(make_record(key, 4'd0, 12'd1, random_action()), queued == count - 1);
        queued++;
      end
    end
  endtask

  // Imports of new keys into full buckets, each returned with reject.
  task automatic queue_returned_imports(int count);
    int queued;
    queued = 0;
    for (int attempt = 0; attempt < 100000 && queued < count; attempt++) begin
      bit [103:0] key;
      int         bucket;
      int         valid;
      key = random_key();
      bucket = int'(bucket_of(key));
      valid = 0;
      for (int w = 0; w < WAYS; w++) valid += (table_rows[bucket][w].state != 0) ? 1 : 0;
      if (valid != WAYS || bucket_busy[bucket] != 0 || bucket_unknown[bucket]) continue;
      queue_import(make_record(key, 4'(1 + random_below(15)), 12'd1, random_action()), queued == count - 1);
      queued++;
    end
    if (queued < count) fail($sformatf("only %0d full-bucket imports found", queued));
  endtask

  task automatic test_backpressure();
    int buckets [$];
    reset_dut(6);
    import_valid_percent = 50;
    export_mode = 2;
    export_percent = 50;
    for (int i = 0; i < 40; i++) buckets.push_back(int'(random_below(BUCKETS)));
    for (int i = 0; i < 240; i++) begin
      queue_import(make_record(key_for_bucket(buckets[i % 40]), 4'(1 + random_below(15)), 12'(random_below(50)),
                               random_action()), i % 60 == 59);
    end
    import_random(400, 50);
    wait_imports(12000);
    $display("imports %0d accepted, %0d returned", imports_accepted, imports_rejected);
    if (imports_rejected < 40) fail("too few returned imports");

    traffic_on = 1;
    flow_mode = 0;
    flow_writebacks = 1;
    flow_close_percent = 0;
    flow_miss_percent = 10;
    flow_idle_percent = 30;
    export_percent = 60;
    begin_walk(0);
    queue_harmless_imports(60);
    finish_walk(16000);
    wait_imports(4000);
    settle();
    send_writebacks();
    idle(LATENCY + 2);

    // Returns behind a stalled export stream
    // More records are returned than the export staging buffer holds, so the buffer must
    // hold them back at its limit instead of overrunning.
    export_mode = 1;
    export_percent = 0;
    import_valid_percent = 100;
    queue_returned_imports(100);
    run(1500);
    export_mode = 0;
    wait_imports(6000);

    // End of walk and returns waiting together
    // The end-of-walk record and a returned record wait for room in the stalled buffer
    // at once, and both must leave.
    begin_walk(1);
    finish_walk(8000);
    export_mode = 1;
    queue_returned_imports(100);
    run(1000);
    send(make_config(7, 32'd1));
    run(600);
    export_mode = 0;
    finish_walk(8000);
    wait_imports(6000);
    if (last_walk_reexported != 0) fail("walk of flagged rows with no flag sent records");

    // Ready only after an offer
    // Nothing bounds exp_ready, so a DMA engine may hold it low until it sees exp_valid.
    // Every record must then still be offered and every walk end.
    export_mode = 3;
    queue_returned_imports(20);
    wait_imports(4000);
    begin_walk(1);
    finish_walk(4000);
    begin_walk(0);
    finish_walk(12000);
    export_mode = 0;
  endtask

  task automatic test_config();
    bit [103:0] key;
    bit [103:0] old_keys [$];
    bit [31:0]  value;
    reset_dut(4);
    import_random(300, 60);
    wait_imports(3000);

    // Registers without a clear, in mid traffic
    traffic_on = 1;
    flow_mode = 0;
    flow_writebacks = 1;
    flow_close_percent = 2;
    flow_miss_percent = 10;
    for (int i = 0; i < 40; i++) begin
      run(5);
      case (i % 6)
        0: send(make_config(5, 32'(2048 + random_below(2048))));
        1: send(make_config(6, 32'd1190));
        2: send(make_config(8, 32'd0));
        3: send(make_config(9 + int'(random_below(7)), random64()));
        4: send(request_base(OP_RESERVED));
        default: send(make_config(5, 32'd2048));
      endcase
    end

    // BUSY during a walk, starting in the cycle after WALK_START
    begin_walk(0);
    send(make_config(7, 32'd0));
    send(make_config(7, 32'd1));
    for (int i = 0; i < 40; i++) begin
      run(20);
      case (i % 8)
        0, 1, 2, 3: send(make_config(i % 4, random64()));
        4: send(make_config(4, random64()));
        5: send(make_config(7, random64()));
        6: send(make_config(8 + (i % 3), 32'(random_below(4)) & 32'd0));
        default: send(make_config(5 + (i % 2), (i % 2 == 1) ? 32'd1190 : 32'd2048));
      endcase
    end
    traffic_off();
    idle(14);
    while (walk_active && !(exp_valid && exp_data[191])) idle(1);
    idle(1);
    if (walk_active) fail("walk still active after its end-of-walk record");

    // WALK_START in the first cycle after the end-of-walk record is taken
    send(make_config(7, 32'd1));
    finish_walk(8000);
    traffic_on = 1;
    run(100);

    // Hash key change: write-backs in flight, an import in progress, answered lookups dropped
    settle();
    send_writebacks();
    old_keys = known_keys;
    key = known_keys[0];
    for (int i = 0; i < known_keys.size(); i++) begin
      if (way_of(known_keys[i]) >= 0) begin
        key = known_keys[i];
        break;
      end
    end
    lookup_now(key);
    for (int i = 0; i < 4; i++) begin
      issue(make_lookup(known_keys[i + 1]), 1);
    end
    idle(LATENCY + 1);
    drop_writebacks();
    for (int i = 0; i < 6; i++) queue_import(make_record(random_key(), 4'd2, 12'd0, random_action()), i == 5);
    idle(3);
    writeback_now(key, next_state(key), 1);
    send(make_config(0, random64()));
    if (req_ready) fail("req_ready high in the cycle after a clearing CONFIG");
    wait_clear();
    for (int i = 0; i < 20; i++) send(make_lookup(old_keys[i]));
    send(make_lookup(key));
    idle(400);
    wait_imports(2000);

    // Bucket mask
    value = 32'(random_below(1024)) | 32'h3;
    send(make_config(4, value));
    wait_clear();
    import_random(150, 60);
    wait_imports(3000);
    traffic_on = 1;
    flow_close_percent = 0;
    run(300);
    settle();
    send_writebacks();
    idle(LATENCY + 2);
    send(make_config(4, 32'h3ff));
    wait_clear();

    // Every hash key word
    for (int word = 0; word < 4; word++) begin
      send(make_config(word, random64()));
      wait_clear();
      import_random(40, 60);
      wait_imports(2000);
      for (int i = 0; i < 40; i++) send(make_lookup(known_keys[i]));
    end

    // Imports at every distance from a clearing CONFIG
    // One of them reaches the insert engine in the cycle that the clear does. It must still
    // be inserted, returned or dropped, and be followed by its end-of-import record.
    for (int distance = 0; distance < 24; distance++) begin
      send(make_config(4, 32'h3ff));
      idle(distance);
      queue_import(make_record(random_key(), 4'(1 + random_below(15)), 12'd0, random_action()), 1);
      wait_clear();
      wait_imports(2000);
    end
    import_random(40, 60);
    wait_imports(2000);
    for (int i = 0; i < 40; i++) send(make_lookup(known_keys[i]));
    idle(LATENCY + 2);
  endtask

  task automatic test_reexport();
    bit [103:0] lonely_key;
    int         lonely_bucket;
    int         lonely_way;
    bit         found;
    bit [103:0] key;
    int         edge_rows [4] = '{0, 1, 254, 255};
    reset_dut(4);

    // Full walk of an empty table
    begin_walk(0);
    finish_walk(8000);
    if (last_walk_main != 0 || last_walk_reexported != 0) fail("walk of an empty table sent records");

    // Full walk with an age filter
    send(make_config(5, 32'd1000));
    for (int i = 0; i < 400; i++) begin
      queue_import(make_record(random_key(), 4'(1 + random_below(15)), 12'(random_below(AGE_CAP)),
                               random_action()), i == 399);
    end
    wait_imports(4000);
    begin_walk(0);
    finish_walk(8000);
    if (last_walk_main < 120 || last_walk_main > 280) fail($sformatf("age filter passed %0d of 400 entries",
                                                                     last_walk_main));
    if (last_walk_reexported != 0) fail("full walk re-exported rows that were updated before it started");
    send(make_config(5, 32'd2048));

    // A row whose only entry is closed after the main pass
    found = 0;
    for (int b = 0; b < BUCKETS && !found; b++) begin
      int valid;
      valid = 0;
      for (int w = 0; w < WAYS; w++) if (table_rows[b][w].state != 0) begin
        valid++;
        lonely_way = w;
      end
      if (valid == 1) begin
        found = 1;
        lonely_bucket = b;
        lonely_key = table_rows[b][lonely_way].key;
      end
    end
    if (!found) fail("no row with a single entry");
    lookup_now(lonely_key);
    writeback_now(lonely_key, 4'd0, 0);

    // Updates after the walk: write-backs, closes, inserts and an import close
    for (int i = 0; i < 30; i++) begin
      key = known_keys[1 + random_below(known_keys.size() - 1)];
      if (way_of(key) < 0 || bucket_of(key) == 10'(lonely_bucket)) continue;
      lookup_now(key);
      writeback_now(key, (i % 6 == 0) ? 4'd0 : next_state(key), i % 2 == 1);
    end
    for (int i = 0; i < 20; i++) begin
      do key = random_key(); while (bucket_of(key) == 10'(lonely_bucket));
      queue_import(make_record(key, 4'(1 + random_below(15)), 12'd10, random_action()), 0);
    end
    // First and last rows of every bank, where a bank's cursor rests between walks
    for (int b = 0; b < 4; b++) begin
      foreach (edge_rows[i]) begin
        key = key_for_bucket(4 * edge_rows[i] + b);
        if (key_is_known(key) || bucket_of(key) == 10'(lonely_bucket)) continue;
        queue_import(make_record(key, 4'(1 + random_below(15)), 12'd10, random_action()), 0);
      end
    end
    queue_import(make_record(known_keys[5], 4'd0, 12'd0, random_action()), 1);
    wait_imports(2000);
    idle(20);

    // Walk of flagged rows only
    begin_walk(1);
    traffic_on = 1;
    flow_mode = 0;
    flow_writebacks = 1;
    flow_close_percent = 5;
    flow_miss_percent = 5;
    watch_bucket = lonely_bucket;
    watch_way = lonely_way;
    watch_seen = -1;
    finish_walk(8000);
    watch_bucket = -1;
    if (watch_seen < 0) fail($sformatf("closed entry of bucket %0d way %0d not re-exported", lonely_bucket, lonely_way));
    else if (watch_seen != 0) fail("closed entry re-exported with a state other than NONE");
    traffic_off();
    settle();
    send_writebacks();
    idle(30);

    // Flagged walks until no flag is left, then one that sends only its end-of-walk record
    begin_walk(1);
    finish_walk(8000);
    begin_walk(1);
    finish_walk(8000);
    if (last_walk_reexported != 0) fail("walk of flagged rows with no flag sent records");

    // A clear ends the passed state, so the imports after it flag no row
    send(make_config(4, 32'h3ff));
    wait_clear();
    import_random(80, 10);
    wait_imports(2000);
    begin_walk(1);
    finish_walk(8000);
    if (last_walk_reexported != 0) fail("walk of flagged rows after a clear sent records");
    begin_walk(0);
    finish_walk(8000);
    if (last_walk_main == 0) fail("full walk after a clear sent no records");
  endtask

  // Every row of one bank holds one entry and gets a write-back in every 1,024 cycles of the walk,
  // so the whole bank is re-exported while the other banks have nothing left to read.
  task automatic test_export_one_bank();
    int         bank;
    int         turn;
    int         writebacks;
    bit [103:0] row_keys [256];
    bit [103:0] other_keys [4][$];
    bit [103:0] late_keys [4][2];
    bit [103:0] key;
    if (!$value$plusargs("bank=%d", bank)) bank = 0;
    reset_dut(4);

    // One entry in every row of the bank
    collect_keys(1, bank);
    for (int row = 0; row < 256; row++) begin
      row_keys[row] = bucket_keys[4 * row + bank][0];
      queue_import(make_record(row_keys[row], 4'(1 + random_below(15)), 12'(random_below(60)), random_action()),
                   row == 255);
    end
    wait_imports(6000);
    for (int row = 0; row < 256; row++) begin
      if (way_of(row_keys[row]) != 0) fail($sformatf("row %0d of bank %0d: entry not in way 0", row, bank));
    end
    for (int b = 0; b < 4; b++) begin
      if (b != bank) for (int i = 0; i < 32; i++) other_keys[b].push_back(key_for_bank(b, -1));
    end

    // Hits that allow the write-backs
    for (int row = 0; row < 256; row++) send(make_lookup(row_keys[row]));
    idle(LATENCY + 2);

    // One request per edge, the banks in turn
    begin_walk(0);
    turn = 0;
    writebacks = 0;
    while (walk_active) begin
      if (turn % 4 == bank) begin
        key = row_keys[writebacks % 256];
        send(make_writeback(key, 0, next_state(key), 0, random_action()));
        writebacks++;
      end else begin
        send(make_lookup(other_keys[turn % 4][(turn / 4) % 32]));
      end
      turn++;
      if (cycle - walk_start > 9000) begin
        fail("walk not finished after 9000 cycles");
        finish_run();
      end
    end
    check_export_bound();
    if (last_walk_reexported == 0) fail("write-backs during the walk flagged no row");
    idle(LATENCY + 2);

    // Write-backs to every row of the bank from row 255 down, one per edge right after WALK_START,
    // hold the bank's slot, so the main pass reads each row after its update and may flag none of them
    for (int row = 0; row < 256; row++) send(make_lookup(row_keys[row]));
    idle(LATENCY + 2);
    begin_walk(0);
    for (int row = 255; row >= 0; row--) begin
      key = row_keys[row];
      send(make_writeback(key, 0, next_state(key), 0, random_action()));
    end
    finish_walk(9000);
    idle(LATENCY + 2);

    // A walk of flagged rows with a write-back to one passed row at each distance from its WALK_START,
    // from four edges before to four after, and a second walk for any flag left behind
    for (int distance = -4; distance <= 4; distance++) begin
      if (distance == 0) continue;
      key = row_keys[100];
      lookup_now(key);
      if (distance < 0) begin
        send(make_writeback(key, 0, next_state(key), 0, random_action()));
        idle(-distance - 1);
        send(make_config(7, 32'd1));
      end else begin
        send(make_config(7, 32'd1));
        idle(distance - 1);
        send(make_writeback(key, 0, next_state(key), 0, random_action()));
      end
      finish_walk(2000);
      begin_walk(1);
      finish_walk(2000);
    end
    idle(LATENCY + 2);

    // In each bank in turn, a walk of flagged rows during write-backs to that bank in every cycle: to
    // row 60 from four edges before its WALK_START and in the 16 edges after it, then one to row 200,
    // then `gap` more to row 60. Each write-back takes the bank's slot, so the re-export pass reads no
    // row of the bank before row 200's write has reached the macros. Row 200 is then flagged before
    // the pass has passed it (interface specification, section Walk and export), and the walk must
    // re-export rows 60 and 200 of that bank and no other row, for every gap. With no gap, the pass
    // reads row 60 in the cycle after row 200's write, the bank's first free slot. The other banks
    // first get one entry in rows 60 and 200, and a walk of flagged rows clears the flags that these
    // imports set.
    for (int b = 0; b < 4; b++) begin
      if (b == bank) begin
        late_keys[b][0] = row_keys[60];
        late_keys[b][1] = row_keys[200];
      end else begin
        late_keys[b][0] = key_for_bucket(4 * 60 + b);
        late_keys[b][1] = key_for_bucket(4 * 200 + b);
        queue_import(make_record(late_keys[b][0], 4'(1 + random_below(15)), 12'd10, random_action()), 0);
        queue_import(make_record(late_keys[b][1], 4'(1 + random_below(15)), 12'd10, random_action()),
                     b == ((bank == 3) ? 2 : 3));
      end
    end
    wait_imports(2000);
    idle(20);
    begin_walk(1);
    finish_walk(2000);
    for (int b = 0; b < 4; b++) begin
      for (int gap = 0; gap < 4; gap++) begin
        lookup_now(late_keys[b][0]);
        lookup_now(late_keys[b][1]);
        for (int i = 0; i < 4; i++) writeback_now(late_keys[b][0], next_state(late_keys[b][0]), 0);
        send(make_config(7, 32'd1));
        for (int i = 0; i < 16; i++) writeback_now(late_keys[b][0], next_state(late_keys[b][0]), 0);
        writeback_now(late_keys[b][1], next_state(late_keys[b][1]), 0);
        for (int i = 0; i < gap; i++) writeback_now(late_keys[b][0], next_state(late_keys[b][0]), 0);
        watch_bucket = 4 * 200 + b;
        watch_way = way_of(late_keys[b][1]);
        watch_seen = -1;
        finish_walk(2000);
        watch_bucket = -1;
        if (watch_seen < 0) fail($sformatf("bank %0d gap %0d: row 200, flagged before the pass, not re-exported",
                                           b, gap));
        if (last_walk_rows != 2) fail($sformatf("bank %0d gap %0d: %0d rows re-exported, two were flagged",
                                                b, gap, last_walk_rows));
      end
    end
    idle(LATENCY + 2);
  endtask

  // One bank takes a share of the operations as lookups of rows outside its row cache, and the other
  // banks share the rest evenly. Nothing is updated, so nothing is re-exported.
  task automatic test_export_hot_bank();
    int         bank;
    int         share;
    int         credit;
    int         hot;
    int         cold;
    int         other;
    int         row;
    bit [103:0] key;
    if (!$value$plusargs("bank=%d", bank)) bank = 0;
    if (!$value$plusargs("hot_share=%d", share)) share = 65;
    reset_dut(4);

    // Full table
    collect_keys(WAYS, -1);
    for (int w = 0; w < WAYS; w++) begin
      for (int b = 0; b < BUCKETS; b++) begin
        queue_import(make_record(bucket_keys[b][w], 4'(1 + random_below(15)), 12'(random_below(60)), random_action()),
                     b == BUCKETS - 1 && w == WAYS - 1);
      end
    end
    wait_imports(40000);
    $display("table filled: %0d imports, %0d returned", imports_accepted, imports_rejected);

    // Hot lookups cycle over four rows, more than the row cache holds
    begin_walk(0);
    credit = 0;
    hot = 0;
    cold = 0;
    while (walk_active) begin
      credit += share;
      if (credit >= 100) begin
        credit -= 100;
        row = 64 * (hot % 4) + 7;
        key = bucket_keys[4 * row + bank][(hot / 4) % WAYS];
        hot++;
      end else begin
        other = (bank + 1 + cold % 3) % 4;
        row = (cold / 3) % 256;
        key = bucket_keys[4 * row + other][(cold / 768) % WAYS];
        cold++;
      end
      send(make_lookup(key));
      if (cycle - walk_start > 9000) begin
        fail("walk not finished after 9000 cycles");
        finish_run();
      end
    end
    $display("bank %0d took %0d of %0d lookups during the walk", bank, hot, hot + cold);
    check_export_bound();
    idle(LATENCY + 2);
  endtask

  task automatic test_scrub();
    bit [103:0] keys [$];
    int scrub_tick;
    int ages [7] = '{0, 500, 1500, 2000, 2048, 3000, 4095};
    reset_dut(4);
    if (!$value$plusargs("tick=%d", scrub_tick)) scrub_tick = 0;
    send(make_config(6, 32'(scrub_tick)));
    for (int i = 0; i < 42; i++) begin
      keys.push_back(random_key());
      queue_import(make_record(keys[i], 4'(1 + i % 15), 12'(ages[i % 7]), random_action()), 0);
    end

    // Full buckets of old entries, so that every way of every bank needs the scrub
    for (int b = 0; b < 4; b++) begin
      int bucket;
      bucket = 4 * int'(random_below(256)) + b;
      for (int w = 0; w < WAYS; w++) begin
        keys.push_back(key_for_bucket(bucket));
        queue_import(make_record(keys[keys.size() - 1], 4'(1 + w), 12'(ages[4 + w % 3]), random_action()), 0);
      end
    end
    queue_import(make_record(random_key(), 4'd0, 12'd0, random_action()), 1);
    wait_imports(2000);

    // Past a wrap of the 12-bit time base
    for (int round = 0; round < 7; round++) begin
      idle(800);
      for (int i = 0; i < keys.size(); i++) send(make_lookup(keys[i]));
      if (round == 3) begin
        idle(LATENCY);
        for (int i = 0; i < 8; i++) begin
          lookup_now(keys[i * 5]);
          writeback_now(keys[i * 5], next_state(keys[i * 5]), 0);
        end
      end
    end
    begin_walk(0);
    finish_walk(9000);
    send(make_config(6, 32'd5));
    idle(600);
    for (int i = 0; i < keys.size(); i++) send(make_lookup(keys[i]));
    idle(LATENCY + 2);
  endtask

  task automatic test_parity();
    bit [103:0] first;
    bit [103:0] second;
    bit [103:0] third;
    bit [103:0] stranger;
    int         bucket;
    reset_dut(4);
    import_random(100, 60);
    bucket = int'(random_below(BUCKETS));
    first = key_for_bucket(bucket);
    second = key_for_bucket(bucket);
    third = key_for_bucket(bucket);
    stranger = key_for_bucket(bucket);
    queue_import(make_record(first, 4'd1, 12'd0, random_action()), 0);
    queue_import(make_record(second, 4'd2, 12'd0, random_action()), 1);
    wait_imports(2000);
    lookup_now(first);
    lookup_now(second);

    // Bad key parity spoils the whole row
    send(make_config(8, 32'd1));
    idle(12);
    writeback_now(first, 4'd5, 0);
    idle(12);
    send(make_config(8, 32'd0));
    idle(12);
    send(make_lookup(first));
    send(make_lookup(second));
    send(make_lookup(stranger));
    for (int i = 0; i < 20; i++) send(make_lookup(known_keys[i]));
    writeback_now(first, 4'd6, 0);
    idle(12);
    send(make_lookup(first));
    send(make_lookup(second));

    // Bad action parity spoils only its own hit
    send(make_config(8, 32'd2));
    idle(12);
    writeback_now(second, 4'd7, 1);
    idle(12);
    writeback_now(first, 4'd8, 0);
    idle(12);
    send(make_config(8, 32'd0));
    idle(12);
    send(make_lookup(second));
    send(make_lookup(first));
    send(make_lookup(stranger));
    writeback_now(second, 4'd9, 1);
    idle(12);
    send(make_lookup(second));

    // A closed way with bad parity is not valid
    send(make_config(8, 32'd1));
    idle(12);
    writeback_now(first, 4'd0, 0);
    idle(12);
    send(make_config(8, 32'd0));
    idle(12);
    send(make_lookup(first));
    send(make_lookup(second));

    // Imports written with bad parity, then rewritten clean
    send(make_config(8, 32'd3));
    idle(12);
    queue_import(make_record(third, 4'd3, 12'd0, random_action()), 1);
    wait_imports(2000);
    idle(12);
    send(make_config(8, 32'd0));
    idle(12);
    send(make_lookup(second));
    send(make_lookup(third));
    queue_import(make_record(third, 4'd4, 12'd0, random_action()), 1);
    wait_imports(2000);
    send(make_lookup(second));
    send(make_lookup(third));
    idle(LATENCY + 2);
  endtask

  task automatic random_activity(int cycles);
    traffic_on = 1;
    flow_mode = 0;
    flow_writebacks = 1;
    flow_close_percent = 5;
    flow_miss_percent = 20;
    export_mode = int'(random_below(3));
    export_percent = 50;
    import_valid_percent = 100;
    import_random(int'(random_below(200)), 100);
    if (random_below(2) == 1) begin
      begin_walk(1'(random_below(2)));
    end
    run(cycles);
  endtask

  task automatic test_reset();
    bit [103:0] key;
    bit [103:0] probe;
    reset_dut(RESET_CYCLES);

    // Registers changed, then a reset in mid traffic
    import_random(200, 60);
    wait_imports(3000);
    send(make_config(4, 32'h1f3));
    wait_clear();
    send(make_config(2, 32'h12345678));
    wait_clear();
    send(make_config(6, 32'd3));
    send(make_config(5, 32'd7));
    import_random(200, 60);
    wait_imports(3000);
    random_activity(300);
    send(make_config(8, 32'd3));
    reset_dut(RESET_CYCLES);
    traffic_off();
    export_mode = 0;
    for (int i = 0; i < 50; i++) send(make_lookup(random_key()));

    // Default registers after reset: clean parity, default age filter and a full-rate import
    probe = random_key();
    queue_import(make_record(probe, 4'd3, 12'd2000, random_action()), 1);
    wait_imports(2000);
    send(make_lookup(probe));
    begin_walk(0);
    finish_walk(8000);
    if (last_walk_main != 1) fail("walk after reset did not export the one entry of age 2000");

    // Resets from random states, at several lengths
    for (int round = 0; round < 6; round++) begin
      random_activity(50 + int'(random_below(400)));
      reset_dut(RESET_CYCLES + ((round % 3 == 2) ? int'(random_below(20)) : 0));
    end

    // A reset at every distance from an accepted request
    traffic_off();
    export_mode = 0;
    import_valid_percent = 100;
    for (int distance = 0; distance < 12; distance++) begin
      key = random_key();
      send(make_lookup(key));
      idle(distance);
      reset_dut(RESET_CYCLES);
    end

    // A reset during a clear and during the clear after reset
    send(make_config(0, random64()));
    idle(40);
    reset_dut(RESET_CYCLES);
    rst_n = 0;
    idle(RESET_CYCLES);
    rst_n = 1;
    idle(60);
    reset_dut(RESET_CYCLES);

    // A reset with imports in flight and the export stream stalled
    import_valid_percent = 100;
    export_mode = 1;
    export_percent = 0;
    import_random(150, 60);
    random_activity(150);
    reset_dut(RESET_CYCLES);
    export_mode = 0;
    traffic_off();
    for (int i = 0; i < 20; i++) send(make_lookup(random_key()));
    idle(300);
    if (import_send.size() != 0) fail("bench import queue not emptied by the reset");
  endtask

  task automatic test_cases();
    bit [223:0] requests [0:8191];
    bit [99:0]  responses [0:8191];
    bit [31:0]  count [0:0];
    int         total;
    expect_t    entry;
    cases_mode = 1;
    count[0] = '1;
    $readmemh("tests/cases/flow_count.hex", count);
    if (count[0] == '1 || count[0] == 0 || count[0] > 8192) begin
      fail("tests/cases/flow_count.hex missing or empty");
      return;
    end
    total = int'(count[0]);
    for (int i = 0; i < 8192; i++) begin
      requests[i] = '1;
      responses[i] = '1;
    end
    $readmemh("tests/cases/flow_requests.hex", requests);
    $readmemh("tests/cases/flow_responses.hex", responses);
    if (requests[total - 1] == '1 || responses[total - 1] == '1 || requests[total] != '1 || responses[total] != '1) begin
      fail($sformatf("case files do not hold %0d requests and responses", total));
      return;
    end
    reset_dut(8);
    idle(LATENCY + 2);
    for (int i = 0; i < total; i++) begin
      send(requests[i]);
      entry = expect_queue[expect_queue.size() - 1];
      entry.from_file = 1;
      entry.file_response = responses[i];
      entry.intent = 0;
      expect_queue[expect_queue.size() - 1] = entry;
    end
    idle(LATENCY + 2);
    finish_walk(10000);
    $display("%0d directed cases replayed", total);
  endtask

  // MAIN
  initial begin
    errors = 0;
    max_errors = 30;
    cycle = 0;
    powered = 0;
    reset_low_run = 0;
    in_reset = 1;
    release_edge = 0;
    clearing = 0;
    clears_seen = 0;
    resets_seen = 0;
    last_accept_edge = -1;
    request_wait = 0;
    request_intent = 0;
    cases_mode = 0;
    traffic_on = 0;
    flow_mode = 0;
    flow_writebacks = 0;
    flow_miss_percent = 10;
    flow_close_percent = 0;
    flow_idle_percent = 0;
    flow_next = 0;
    flow_parity = 0;
    import_offer = 0;
    import_offer_bucket = -1;
    import_valid_percent = 100;
    imports_accepted = 0;
    imports_rejected = 0;
    export_mode = 0;
    export_percent = 100;
    export_stall = 0;
    walks_done = 0;
    walk_cycles = 0;
    walk_ops = 0;
    walk_end_edge = -1;
    watch_bucket = -1;
    watch_way = -1;
    watch_seen = -1;
    responses_checked = 0;
    epoch = 0;
    for (int b = 0; b < 4; b++) begin
      latency_min[b] = 1000;
      latency_max[b] = 0;
      latency_count[b] = 0;
    end
    reset_model();
    resets_seen = 0;

    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_ages = $test$plusargs("trace_ages");
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 30;
    source = new(64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d));
    watchdog_cycles = 80000;
    $display("test %s seed %0d period %0.4f ns", test_name, seed, period_ns);

    rst_n = 0;
    req_valid = 0;
    req_data = '0;
    exp_ready = 0;
    imp_valid = 0;
    imp_last = 0;
    imp_data = '0;
    next_imp_valid = 0;
    next_imp_last = 0;
    next_imp_data = '0;
    next_exp_ready = 0;
    scan_en = 0;
    scan_in = '0;

    case (test_name)
      "workload":        test_workload();
      "one_flow":        test_one_flow();
      "two_flows":       test_two_flows();
      "three_flows":     test_three_flows();
      "import_reject":   test_import_reject();
      "backpressure":    test_backpressure();
      "config":          test_config();
      "reexport":        begin
        test_reexport();
        test_export_one_bank();
      end
      "export_one_bank": test_export_one_bank();
      "export_hot_bank": test_export_hot_bank();
      "scrub":           test_scrub();
      "parity":          test_parity();
      "reset":           test_reset();
      "cases":           test_cases();
      default:           fail({"unknown test ", test_name});
    endcase

    // Nothing may be left in flight
    traffic_off();
    idle(LATENCY + 2);
    if (expect_queue.size() != 0) fail($sformatf("%0d responses never came", expect_queue.size()));
    if (!cases_mode && import_pending.size() != 0) fail($sformatf("%0d imports never resolved", import_pending.size()));
    if (walk_active) fail("walk still running at the end of the test");
    $display("%0d responses checked, %0d walks, %0d clears, %0d resets, %0d cycles", responses_checked, walks_done,
             clears_seen, resets_seen, cycle);
    finish_run();
  end

endmodule
