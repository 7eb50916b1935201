// Table bank: key and action macros, row cache, walk, insert and scrub of 256 rows.
module ftm_bank
  import ftm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out,
  input  logic [1:0]                 breq_op,
  input  logic                       breq_cached,
  input  logic                       breq_entry,
  input  logic [1:0]                 breq_slot,
  input  logic                       breq_drain,
  input  logic [ROW_BITS-1:0]        breq_row,
  input  logic [KEY_BITS-1:0]        breq_key,
  input  logic [WAY_BITS-1:0]        breq_way,
  input  logic [STATE_BITS-1:0]      breq_state,
  input  logic                       breq_action_write,
  input  logic [ACTION_BITS-1:0]     breq_action,
  input  logic                       breq_insert_valid,
  input  logic [ROW_BITS-1:0]        breq_insert_row,
  input  logic [ENTRY_BITS-1:0]      breq_insert_entry,
  input  logic                       cfg_clear,
  input  logic                       cfg_walk_start,
  input  logic                       cfg_walk_flagged,
  input  logic [STAMP_BITS-1:0]      cfg_age_now,
  input  logic [1:0]                 cfg_error_inject,
  output logic [BANK_DATA_BITS-1:0]  brsp_data,
  output logic                       brsp_walk_want,
  output logic                       brsp_walk_done,
  output logic                       brsp_pending,
  output logic                       brsp_insert_done,
  output logic                       brsp_insert_reject,
  output logic                       brsp_insert_landed,
  output logic                       brsp_clearing
);

  localparam int BODY_BITS  = KEY_BITS + STATE_BITS + STAMP_BITS;   // key word without parity
  localparam int INDEX_BITS = $clog2(WAYS);

  typedef logic [WAYS-1:0][KEY_WORD_BITS-1:0]    key_row_t;
  typedef logic [WAYS-1:0][ACTION_WORD_BITS-1:0] action_row_t;

  function automatic logic [WAY_BITS-1:0] lowest_way(input logic [WAYS-1:0] ways);
    lowest_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (ways[way]) begin
        lowest_way = WAY_BITS'(way);
      end
    end
  endfunction

  assign scan_out = '0;

  // BANK INPUT REGISTER
  logic [1:0]              stage5_op;
  logic                    stage5_cached;
  logic                    stage5_entry;
  logic [1:0]              stage5_slot;
  logic                    stage5_drain;
  logic [ROW_BITS-1:0]     stage5_row;
  logic [KEY_BITS-1:0]     stage5_key;
  logic [WAY_BITS-1:0]     stage5_way;
  logic [STATE_BITS-1:0]   stage5_state;
  logic                    stage5_action_write;
  logic [ACTION_BITS-1:0]  stage5_action;
  logic                    stage5_clear;
  logic                    stage5_walk_start;
  logic                    stage5_walk_flagged;
  logic [STAMP_BITS-1:0]   stage5_now;
  logic [1:0]              stage5_inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_op         <= BANK_OP_NONE;
      stage5_slot       <= SLOT_IDLE;
      stage5_drain      <= 1'b0;
      stage5_clear      <= 1'b0;
      stage5_walk_start <= 1'b0;
      stage5_inject     <= '0;
    end else begin
      stage5_op         <= breq_op;
      stage5_slot       <= breq_slot;
      stage5_drain      <= breq_drain;
      stage5_clear      <= cfg_clear;
      stage5_walk_start <= cfg_walk_start;
      stage5_inject     <= cfg_error_inject;
    end
  end

  always_ff @(posedge clk) begin
    stage5_cached       <= breq_cached;
    stage5_entry        <= breq_entry;
    stage5_row          <= breq_row;
    stage5_key          <= breq_key;
    stage5_way          <= breq_way;
    stage5_state        <= breq_state;
    stage5_action_write <= breq_action_write;
    stage5_action       <= breq_action;
    stage5_walk_flagged <= cfg_walk_flagged;
    stage5_now          <= cfg_age_now;
  end

  // INSERT REGISTER
  logic                   clearing;
  logic                   insert_loaded;
  logic                   insert_clk;
  logic [ROW_BITS-1:0]    insert_row;
  logic [ENTRY_BITS-1:0]  insert_entry;
  logic                   insert_read;

  // The insert register is the input register of the breq_insert_ ports.
  ftm_clock_gate u_insert_gate (
    .clk       (clk),
    .enable    (breq_insert_valid),
    .scan_en   (scan_en),
    .gated_clk (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    insert_row   <= breq_insert_row;
    insert_entry <= breq_insert_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      insert_loaded <= 1'b0;
    end else if (breq_insert_valid) begin
      insert_loaded <= 1'b1;
    end else if (insert_read) begin
      insert_loaded <= 1'b0;
    end
  end

  // TABLE CLEAR
  logic [ROW_BITS-1:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n || stage5_clear) begin
      clearing  <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (&clear_row) begin
        clearing <= 1'b0;
      end
    end
  end

  assign brsp_clearing = clearing;

  // SLOT USE
  logic                          flow_read;
  logic                          writeback;
  logic                          flow_access;
  logic                          free_slot;
  logic                          walk_slot;
  logic                          walk_read;
  logic                          idle_slot;
  logic                          pending_write;
  logic                          scrub_read;
  logic                          table_read;
  logic                          table_write;
  logic                          update_valid;
  logic                          scrub_busy;
  logic                          pending_valid;
  logic                          pending_insert;
  logic [ROW_BITS-1:0]           pending_row;
  logic [WAY_BITS-1:0]           pending_way;
  logic [KEY_WORD_BITS-1:0]      pending_key_word;
  logic [ACTION_WORD_BITS-1:0]   pending_action_word;
  logic [ROW_BITS-1:0]           walk_cursor;
  logic                          walk_wanted;
  logic                          walk_next_wanted;
  logic                          walk_reexport;
  logic                          walk_idle;
  logic                          walk_finished;
  logic [ROW_BITS-1:0]           scrub_row;

  // Op codes 0 to 2 only, so bit 1 is WRITEBACK and bit 0 is LOOKUP.
  assign flow_read     = !clearing && stage5_op[0] && !stage5_cached;
  assign writeback     = !clearing && stage5_op[1];
  assign flow_access   = flow_read | writeback;
  assign free_slot     = !clearing && !flow_access;
  assign walk_slot     = free_slot && stage5_slot == SLOT_WALK;
  assign walk_read     = walk_slot && walk_wanted;
  assign insert_read   = free_slot && stage5_slot == SLOT_INSERT && insert_loaded;
  assign idle_slot     = free_slot && stage5_slot == SLOT_IDLE;
  assign pending_write = idle_slot && pending_valid;
  assign scrub_read    = idle_slot && !pending_valid && !scrub_busy;
  assign table_read    = flow_read | walk_read | insert_read | scrub_read;
  assign table_write   = writeback | pending_write;
  assign update_valid  = writeback | (pending_write & pending_insert);

  // MACRO ACCESS
  // Every select below comes from a register through at most a few gates. The address
  // of a slot that accesses nothing is free, so it needs no decision of the slot's use.
  logic [ROW_BITS-1:0]          address;
  logic [ROW_BITS-1:0]          write_row;
  logic [WAY_BITS-1:0]          write_way;
  logic                         write_action;
  logic [BODY_BITS-1:0]         writeback_body;
  logic [STAMP_BITS-1:0]        scrub_stamp;
  logic [KEY_WORD_BITS-1:0]     writeback_key_word;
  logic [KEY_WORD_BITS-1:0]     scrub_key_word;
  logic [KEY_WORD_BITS-1:0]     pending_write_word;
  logic [KEY_WORD_BITS-1:0]     key_write_word;
  logic [ACTION_WORD_BITS-1:0]  writeback_action_word;
  logic [ACTION_WORD_BITS-1:0]  action_write_word;
  logic [WAYS-1:0]              key_write;
  logic [WAYS-1:0]              action_write;
  key_row_t                     key_read;
  action_row_t                  action_read;

  assign write_row    = writeback ? stage5_row : pending_row;
  assign write_way    = writeback ? stage5_way : pending_way;
  assign write_action = writeback ? stage5_action_write : (pending_write & pending_insert);

  always_comb begin
    if (clearing) begin
      address = clear_row;
    end else if (flow_access) begin
      address = stage5_row;
    end else if (stage5_slot == SLOT_WALK) begin
      address = walk_cursor;
    end else if (stage5_slot == SLOT_INSERT) begin
      address = insert_row;
    end else if (pending_valid) begin
      address = pending_row;
    end else begin
      address = scrub_row;
    end
  end

  // Write words
  // The pending register holds finished words. A scrub write takes its stamp and the
  // parity bit over the stamp in the slot that writes it, so the age reads 2,048 then.
  assign writeback_body        = {stage5_now, stage5_state, stage5_key};
  assign writeback_key_word    = {key_parity(writeback_body), writeback_body};
  assign writeback_action_word = {action_parity(stage5_action), stage5_action};
  assign scrub_stamp           = stage5_now - AGE_HALF;

  assign scrub_key_word = {^{scrub_stamp, pending_key_word[ENT_STATE+1 +: 3]},
                           pending_key_word[126:BODY_BITS],
                           scrub_stamp,
                           pending_key_word[ENT_STAMP-1:0]};

  assign pending_write_word = pending_insert ? pending_key_word : scrub_key_word;

  always_comb begin
    key_write_word    = '0;
    action_write_word = '0;
    if (writeback) begin
      key_write_word    = writeback_key_word;
      action_write_word = writeback_action_word;
    end else if (!clearing) begin
      key_write_word    = pending_write_word;
      action_write_word = pending_action_word;
    end
    key_write_word[BODY_BITS]       = key_write_word[BODY_BITS] ^ (stage5_inject[0] & ~clearing);
    action_write_word[ACTION_BITS]  = action_write_word[ACTION_BITS] ^ (stage5_inject[1] & ~clearing);
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_macro
    assign key_write[way]    = clearing | (table_write & write_way == WAY_BITS'(way));
    assign action_write[way] = clearing | (table_write & write_action & write_way == WAY_BITS'(way));

    ftm_key_ram u_key_ram (
      .clk        (clk),
      .enable     (table_read | key_write[way]),
      .write      (key_write[way]),
      .address    (address),
      .write_data (key_write_word),
      .read_data  (key_read[way])
    );

    ftm_action_ram u_action_ram (
      .clk        (clk),
      .enable     (table_read | action_write[way]),
      .write      (action_write[way]),
      .address    (address),
      .write_data (action_write_word),
      .read_data  (action_read[way])
    );
  end

  // WALK STATE
  ftm_bank_walk u_walk (
    .clk           (clk),
    .rst_n         (rst_n),
    .clearing      (clearing),
    .walk_start    (stage5_walk_start),
    .walk_flagged  (stage5_walk_flagged),
    .walk_slot     (walk_slot),
    .update_valid  (update_valid),
    .update_row    (write_row),
    .cursor        (walk_cursor),
    .cursor_wanted (walk_wanted),
    .next_wanted   (walk_next_wanted),
    .reexport_pass (walk_reexport),
    .walk_idle     (walk_idle),
    .walk_finished (walk_finished)
  );

  // STAGE 6 CONTROL
  logic                   stage6_lookup;
  logic                   stage6_walk;
  logic                   stage6_walk_read;
  logic                   stage6_insert;
  logic                   stage6_scrub;
  logic                   stage6_drain;
  logic [ROW_BITS-1:0]    stage6_walk_row;
  logic                   stage6_walk_reexport;
  logic [STAMP_BITS-1:0]  stage6_now;
  logic [KEY_BITS-1:0]    stage6_key;
  logic                   stage6_key_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      stage6_walk   <= 1'b0;
      stage6_insert <= 1'b0;
      stage6_scrub  <= 1'b0;
    end else begin
      stage6_walk   <= walk_slot;
      stage6_insert <= insert_read;
      stage6_scrub  <= scrub_read;
    end
  end

  // Kept apart from the walk buffer's own load copies below.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      stage6_walk_read <= 1'b0;
    end else begin
      stage6_walk_read <= walk_read;
    end
  end

  // Lookups and drains already in the pipeline finish during a clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_lookup <= 1'b0;
      stage6_drain  <= 1'b0;
    end else begin
      stage6_lookup <= !clearing && stage5_op[0];
      stage6_drain  <= !clearing && stage5_drain;
    end
  end

  always_ff @(posedge clk) begin
    stage6_walk_row      <= walk_cursor;
    stage6_walk_reexport <= walk_reexport;
    stage6_now           <= stage5_now;
  end

  ftm_clock_gate u_stage6_key_gate (
    .clk       (clk),
    .enable    (stage5_op[0]),
    .scan_en   (scan_en),
    .gated_clk (stage6_key_clk)
  );

  always_ff @(posedge stage6_key_clk) begin
    stage6_key <= stage5_key;
  end

  // Source of each way's words for the compare, one hot: cache entry 0, entry 1, macros.
  // Every half key word and every action word has its own copy, kept apart, because one
  // register would drive 768 mux selects on the path from the macro read.
  logic [WAYS-1:0][1:0][2:0] key_source;
  logic [WAYS-1:0][2:0]      action_source;

  for (genvar way = 0; way < WAYS; way++) begin : g_source
    for (genvar half = 0; half < 2; half++) begin : g_half
      (* keep *)
      always_ff @(posedge clk) begin
        key_source[way][half] <= {!stage5_cached, stage5_cached & stage5_entry, stage5_cached & !stage5_entry};
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      action_source[way] <= {!stage5_cached, stage5_cached & stage5_entry, stage5_cached & !stage5_entry};
    end
  end

  // STAGE 6 WRITE COPY
  logic                         written_valid;
  logic [ROW_BITS-1:0]          written_row;
  logic [WAY_BITS-1:0]          written_way;
  logic                         written_action;
  logic [KEY_WORD_BITS-1:0]     written_key_word;
  logic [ACTION_WORD_BITS-1:0]  written_action_word;
  logic                         written_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= table_write;
    end
  end

  ftm_clock_gate u_written_gate (
    .clk       (clk),
    .enable    (table_write),
    .scan_en   (scan_en),
    .gated_clk (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_row         <= write_row;
    written_way         <= write_way;
    written_action      <= write_action;
    written_key_word    <= key_write_word;
    written_action_word <= action_write_word;
  end

  // ROW CACHE
  logic [1:0][WAYS-1:0][KEY_WORD_BITS-1:0]     cache_key_words;
  logic [1:0][WAYS-1:0][ACTION_WORD_BITS-1:0]  cache_action_words;

  ftm_bank_cache u_cache (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .clearing           (clearing),
    .tag_set            (flow_read),
    .tag_entry          (stage5_entry),
    .tag_row            (stage5_row),
    .load_key_words     (key_read),
    .load_action_words  (action_read),
    .update             (written_valid),
    .update_row         (written_row),
    .update_way         (written_way),
    .update_key_word    (written_key_word),
    .update_action      (written_action),
    .update_action_word (written_action_word),
    .key_words          (cache_key_words),
    .action_words       (cache_action_words)
  );

  // STAGE 7 LOOKUP COMPARE
  key_row_t                                lookup_key_words;
  action_row_t                             lookup_action_words;
  logic [WAYS-1:0]                         lookup_match;
  logic [WAYS-1:0]                         lookup_first;
  logic [WAYS-1:0]                         lookup_key_error;
  logic [WAYS-1:0]                         lookup_action_error;
  logic [WAYS-1:0]                         lookup_bad;
  logic                                    row_clk;
  logic [WAYS-1:0]                         row_first;
  logic [WAYS-1:0]                         row_bad;
  logic [WAYS-1:0]                         row_action_error;
  logic [WAYS-1:0][STATE_BITS-1:0]         row_state;
  logic [WAYS-1:0][STAMP_BITS-1:0]         row_stamp;
  logic [WAYS-1:0][ACTION_BITS-1:0]        row_action;
  logic                                    stage7_lookup;
  logic [STAMP_BITS-1:0]                   stage7_now;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    for (genvar half = 0; half < 2; half++) begin : g_half
      localparam int LOW = half * KEY_WORD_BITS / 2;

      assign lookup_key_words[way][LOW +: KEY_WORD_BITS/2] =
        ({(KEY_WORD_BITS/2){key_source[way][half][0]}} & cache_key_words[0][way][LOW +: KEY_WORD_BITS/2]) |
        ({(KEY_WORD_BITS/2){key_source[way][half][1]}} & cache_key_words[1][way][LOW +: KEY_WORD_BITS/2]) |
        ({(KEY_WORD_BITS/2){key_source[way][half][2]}} & key_read[way][LOW +: KEY_WORD_BITS/2]);
    end

    assign lookup_action_words[way] = ({ACTION_WORD_BITS{action_source[way][0]}} & cache_action_words[0][way]) |
                                      ({ACTION_WORD_BITS{action_source[way][1]}} & cache_action_words[1][way]) |
                                      ({ACTION_WORD_BITS{action_source[way][2]}} & action_read[way]);

    ftm_bank_compare u_compare (
      .key          (stage6_key),
      .key_word     (lookup_key_words[way]),
      .match        (lookup_match[way]),
      .parity_error (lookup_key_error[way])
    );

    assign lookup_bad[way]          = lookup_key_error[way] & (lookup_key_words[way][ENT_STATE +: STATE_BITS] != STATE_NONE);
    assign lookup_action_error[way] = |(action_parity(lookup_action_words[way][ACTION_BITS-1:0]) ^ lookup_action_words[way][63:56]);

    if (way == 0) begin : g_first
      assign lookup_first[way] = lookup_match[way];
    end else begin : g_later
      assign lookup_first[way] = lookup_match[way] & ~|lookup_match[way-1:0];
    end
  end

  ftm_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (stage6_lookup),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_first        <= lookup_first;
    row_bad          <= lookup_bad;
    row_action_error <= lookup_action_error;
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_row
    always_ff @(posedge row_clk) begin
      row_state[way]  <= lookup_key_words[way][ENT_STATE +: STATE_BITS];
      row_stamp[way]  <= lookup_key_words[way][ENT_STAMP +: STAMP_BITS];
      row_action[way] <= lookup_action_words[way][ACTION_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_lookup <= 1'b0;
    end else begin
      stage7_lookup <= stage6_lookup;
    end
  end

  always_ff @(posedge clk) begin
    stage7_now <= stage6_now;
  end

  // STAGE 7 INSERT AND SCRUB READ
  key_row_t  fetch_key_words;
  logic      fetch_clk;
  logic      stage7_insert;
  logic      stage7_scrub;
  logic      stage7_scrub_cancel;
  logic      scrub_hit_write;

  ftm_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (stage6_insert | stage6_scrub),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_key_words <= key_read;
  end

  // A write to the scrub row after the scrub read makes that read stale.
  assign scrub_hit_write = table_write && write_row == scrub_row;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      stage7_insert       <= 1'b0;
      stage7_scrub        <= 1'b0;
      stage7_scrub_cancel <= 1'b0;
    end else begin
      stage7_insert       <= stage6_insert;
      stage7_scrub        <= stage6_scrub;
      stage7_scrub_cancel <= stage6_scrub & scrub_hit_write;
    end
  end

  assign scrub_busy = stage6_scrub | stage7_scrub;

  // STAGE 7 WALK BUFFER
  // Drains shift the buffer down, so the next way to leave is always in entry 0.
  logic                                walk_clk;
  logic [WAYS-1:0][ENTRY_BITS-1:0]     walk_entries;
  logic [ROW_BITS-1:0]                 walk_row;
  logic                                walk_mark;
  logic                                walk_present;
  logic [WAY_BITS-1:0]                 drain_way;
  logic [WAY_BITS-1:0]                 drains_owed;
  logic                                stage7_drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_drain <= 1'b0;
    end else begin
      stage7_drain <= stage6_drain;
    end
  end

  ftm_clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (stage6_walk_read | stage7_drain),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (stage6_walk_read) begin
      walk_row  <= stage6_walk_row;
      walk_mark <= stage6_walk_reexport;
    end
  end

  // Each way has its own copy of the load select, kept apart, because one register
  // would drive all 704 bits of the buffer.
  for (genvar way = 0; way < WAYS; way++) begin : g_walk_buffer
    logic [ENTRY_BITS-1:0] behind;
    logic                  load;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n || clearing) begin
        load <= 1'b0;
      end else begin
        load <= walk_read;
      end
    end

    if (way < WAYS - 1) begin : g_shift
      assign behind = walk_entries[way + 1];
    end else begin : g_last
      assign behind = walk_entries[way];
    end

    always_ff @(posedge walk_clk) begin
      walk_entries[way] <= load ? {action_read[way][ACTION_BITS-1:0], key_read[way][BODY_BITS-1:0]} : behind;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      walk_present <= 1'b0;
      drain_way    <= '0;
    end else if (stage6_walk) begin
      walk_present <= stage6_walk_read;
      drain_way    <= '0;
    end else if (stage7_drain) begin
      drain_way <= drain_way + 1'b1;
    end
  end

  // Drains still owed to the walk buffer, counted as they enter the bank. The first
  // drain of a row can enter with its walker read.
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      drains_owed <= '0;
    end else if (walk_slot) begin
      drains_owed <= WAY_BITS'(WAYS) - WAY_BITS'(stage5_drain);
    end else if (stage5_drain && drains_owed != '0) begin
      drains_owed <= drains_owed - 1'b1;
    end
  end

  // STAGE 8 HIT SELECT
  // The fields are taken from the first matching way alone, and a parity error replaces
  // them only in front of the output register, so that its wide fanout runs beside the
  // way select instead of ahead of it.
  logic                             hit;
  logic                             parity_failed;
  logic [WAY_BITS-1:0]              hit_way;
  logic [77:0]                      hit_response;
  logic [77:0]                      lookup_response;
  logic [BANK_DATA_BITS-1:0]        drain_response;
  logic                             output_clk;

  assign hit           = |row_first;
  assign parity_failed = |row_bad | |(row_first & row_action_error);
  assign hit_way       = lowest_way(row_first);

  always_comb begin
    hit_response = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (row_first[way]) begin
        hit_response[RSP_STATE +: STATE_BITS]   = hit_response[RSP_STATE +: STATE_BITS] | row_state[way];
        hit_response[RSP_AGE +: STAMP_BITS]     = hit_response[RSP_AGE +: STAMP_BITS] | (stage7_now - row_stamp[way]);
        hit_response[RSP_ACTION +: ACTION_BITS] = hit_response[RSP_ACTION +: ACTION_BITS] | row_action[way];
      end
    end
    hit_response[RSP_WAY +: WAY_BITS] = hit_way;
    hit_response[RSP_STATUS +: 3]     = hit ? STATUS_HIT : STATUS_MISS;
  end

  assign lookup_response = parity_failed ? 78'(STATUS_PARITY) : hit_response;

  assign drain_response = {walk_present, walk_mark, drain_way, walk_row, walk_entries[0]};

  // BANK OUTPUT REGISTER
  ftm_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (stage7_lookup | stage7_drain),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    brsp_data <= stage7_lookup ? BANK_DATA_BITS'(lookup_response) : drain_response;
  end

  // STAGE 8 INSERT DECISION
  logic [WAYS-1:0]                  fetch_valid;
  logic [WAYS-1:0]                  fetch_same;
  logic [WAYS-1:0]                  fetch_key_error;
  logic                             insert_found;
  logic                             insert_free;
  logic                             insert_closing;
  logic                             insert_load;
  logic                             insert_reject;
  logic                             insert_dropped;
  logic [WAY_BITS-1:0]              insert_way;
  logic [BODY_BITS-1:0]             insert_body;

  for (genvar way = 0; way < WAYS; way++) begin : g_fetch
    ftm_bank_compare u_insert_compare (
      .key          (insert_entry[ENT_KEY +: KEY_BITS]),
      .key_word     (fetch_key_words[way]),
      .match        (fetch_same[way]),
      .parity_error (fetch_key_error[way])
    );

    assign fetch_valid[way] = fetch_key_words[way][ENT_STATE +: STATE_BITS] != STATE_NONE;
  end

  assign insert_found   = |fetch_same;
  assign insert_free    = ~&fetch_valid;
  assign insert_closing = insert_entry[ENT_STATE +: STATE_BITS] == STATE_NONE;
  assign insert_way     = insert_found ? lowest_way(fetch_same) : lowest_way(~fetch_valid);
  assign insert_load    = stage7_insert & (insert_found | (~insert_closing & insert_free));
  assign insert_reject  = stage7_insert & ~insert_found & ~insert_closing & ~insert_free;
  assign insert_dropped = stage7_insert & ~insert_found & insert_closing;
  assign insert_body    = insert_entry[BODY_BITS-1:0];

  // STAGE 8 SCRUB DECISION
  // A way with a bad key word is left alone, so lookups keep reporting it. A way this
  // visit has already rewritten is skipped: its new stamp can look old again by the
  // re-read when the time base has ticked in between, which with a short TICK would
  // hold the scrub on one row.
  logic [WAYS-1:0]            scrub_old;
  logic [WAYS-1:0]            scrub_done;
  logic [WAYS-1:0]            scrub_pick;
  logic                       scrub_found;
  logic [WAY_BITS-1:0]        scrub_way;
  logic [KEY_WORD_BITS-1:0]   scrub_word;
  logic                       scrub_load;
  logic                       scrub_advance;

  for (genvar way = 0; way < WAYS; way++) begin : g_scrub
    logic [STAMP_BITS-1:0] age;

    assign age            = stage7_now - fetch_key_words[way][ENT_STAMP +: STAMP_BITS];
    assign scrub_old[way] = fetch_valid[way] & ~fetch_key_error[way] & ~scrub_done[way] & (age > AGE_HALF);

    if (way == 0) begin : g_first
      assign scrub_pick[way] = scrub_old[way];
    end else begin : g_later
      assign scrub_pick[way] = scrub_old[way] & ~|scrub_old[way-1:0];
    end
  end

  always_comb begin
    scrub_word = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (scrub_pick[way]) begin
        scrub_word = scrub_word | fetch_key_words[way];
      end
    end
  end

  assign scrub_found   = |scrub_old;
  assign scrub_way     = lowest_way(scrub_old);
  assign scrub_load    = stage7_scrub & scrub_found & ~stage7_scrub_cancel & ~scrub_hit_write & ~pending_valid;
  assign scrub_advance = stage7_scrub & ~scrub_found;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      scrub_row <= '0;
    end else if (scrub_advance) begin
      scrub_row <= scrub_row + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing || scrub_advance) begin
      scrub_done <= '0;
    end else if (pending_write && !pending_insert) begin
      scrub_done[pending_way[INDEX_BITS-1:0]] <= 1'b1;
    end
  end

  // PENDING WRITE
  logic pending_clk;
  logic scrub_overwritten;

  assign scrub_overwritten = writeback && pending_valid && !pending_insert && stage5_row == pending_row && stage5_way == pending_way;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      pending_valid <= 1'b0;
    end else if (insert_load || scrub_load) begin
      pending_valid <= 1'b1;
    end else if (pending_write || scrub_overwritten) begin
      pending_valid <= 1'b0;
    end
  end

  assign brsp_pending = pending_valid;

  ftm_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (insert_load | scrub_load),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  // The words follow the read in stage 8, not the decision, to keep the compare off
  // the wide data selects. The two loads never meet, since each needs its own slot.
  always_ff @(posedge pending_clk) begin
    pending_insert <= stage7_insert;
    if (stage7_insert) begin
      pending_row      <= insert_row;
      pending_way      <= insert_way;
      pending_key_word <= {key_parity(insert_body), insert_body};
    end else begin
      pending_row      <= scrub_row;
      pending_way      <= scrub_way;
      pending_key_word <= scrub_word;
    end
    pending_action_word <= {action_parity(insert_entry[ENT_ACTION +: ACTION_BITS]), insert_entry[ENT_ACTION +: ACTION_BITS]};
  end

  // STATUS OUTPUTS
  // The walk request counts a walker read from the cycle it reaches the macros, so that
  // the scheduler, two registers on, can send the next read right behind its drains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      brsp_insert_done   <= 1'b0;
      brsp_insert_reject <= 1'b0;
      brsp_insert_landed <= 1'b0;
      brsp_walk_want     <= 1'b0;
      brsp_walk_done     <= 1'b1;
    end else begin
      brsp_insert_done   <= !clearing && stage7_insert;
      brsp_insert_reject <= !clearing && insert_reject;
      brsp_insert_landed <= (!clearing && insert_dropped) || (pending_write && pending_insert);
      brsp_walk_want     <= !clearing && walk_wanted && (!walk_slot || walk_next_wanted);
      brsp_walk_done     <= walk_idle || (walk_finished && drains_owed == '0 && !stage6_drain && !stage7_drain);
    end
  end

endmodule
