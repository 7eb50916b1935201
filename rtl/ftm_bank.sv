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
  logic                    lookup_op;
  logic                    flow_read;
  logic                    writeback;
  logic                    free_slot;
  logic                    walk_slot;
  logic                    walk_read;
  logic                    idle_slot;
  logic                    pending_write;
  logic                    scrub_read;
  logic                    table_read;
  logic                    table_write;
  logic                    update_valid;
  logic                    scrub_busy;
  logic                    pending_valid;
  logic                    pending_insert;
  logic [ROW_BITS-1:0]     pending_row;
  logic [WAY_BITS-1:0]     pending_way;
  logic [KEY_BITS-1:0]     pending_key;
  logic [STATE_BITS-1:0]   pending_state;
  logic [STAMP_BITS-1:0]   pending_stamp;
  logic [ACTION_BITS-1:0]  pending_action;
  logic [ROW_BITS-1:0]     walk_cursor;
  logic                    walk_wanted;
  logic                    walk_reexport;
  logic                    walk_idle;
  logic                    walk_finished;
  logic [ROW_BITS-1:0]     scrub_row;

  assign lookup_op     = stage5_op == BANK_OP_LOOKUP;
  assign flow_read     = !clearing && lookup_op && !stage5_cached;
  assign writeback     = !clearing && stage5_op == BANK_OP_WRITEBACK;
  assign free_slot     = !clearing && (stage5_op == BANK_OP_NONE || (lookup_op && stage5_cached));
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
  logic [ROW_BITS-1:0]          address;
  logic [ROW_BITS-1:0]          write_row;
  logic [WAY_BITS-1:0]          write_way;
  logic                         write_action;
  logic [BODY_BITS-1:0]         key_body;
  logic [ACTION_BITS-1:0]       action_body;
  logic [KEY_WORD_BITS-1:0]     key_write_word;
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
    end else if (flow_read || writeback) begin
      address = stage5_row;
    end else if (walk_read) begin
      address = walk_cursor;
    end else if (insert_read) begin
      address = insert_row;
    end else if (pending_write) begin
      address = pending_row;
    end else begin
      address = scrub_row;
    end
  end

  // A scrub write takes its stamp in the slot that writes it, so the age reads 2,048 then.
  always_comb begin
    if (clearing) begin
      key_body    = '0;
      action_body = '0;
    end else if (writeback) begin
      key_body    = {stage5_now, stage5_state, stage5_key};
      action_body = stage5_action;
    end else if (pending_insert) begin
      key_body    = {pending_stamp, pending_state, pending_key};
      action_body = pending_action;
    end else begin
      key_body    = {stage5_now - AGE_HALF, pending_state, pending_key};
      action_body = pending_action;
    end
  end

  assign key_write_word    = {key_parity(key_body) ^ {7'd0, stage5_inject[0] & ~clearing}, key_body};
  assign action_write_word = {action_parity(action_body) ^ {7'd0, stage5_inject[1] & ~clearing}, action_body};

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
    .reexport_pass (walk_reexport),
    .walk_idle     (walk_idle),
    .walk_finished (walk_finished)
  );

  // STAGE 6 CONTROL
  logic                   stage6_lookup;
  logic                   stage6_cached;
  logic                   stage6_entry;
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
      stage6_walk      <= 1'b0;
      stage6_walk_read <= 1'b0;
      stage6_insert    <= 1'b0;
      stage6_scrub     <= 1'b0;
    end else begin
      stage6_walk      <= walk_slot;
      stage6_walk_read <= walk_read;
      stage6_insert    <= insert_read;
      stage6_scrub     <= scrub_read;
    end
  end

  // Lookups and drains already in the pipeline finish during a clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_lookup <= 1'b0;
      stage6_drain  <= 1'b0;
    end else begin
      stage6_lookup <= !clearing && lookup_op;
      stage6_drain  <= !clearing && stage5_drain;
    end
  end

  always_ff @(posedge clk) begin
    stage6_cached        <= stage5_cached;
    stage6_entry         <= stage5_entry;
    stage6_walk_row      <= walk_cursor;
    stage6_walk_reexport <= walk_reexport;
    stage6_now           <= stage5_now;
  end

  ftm_clock_gate u_stage6_key_gate (
    .clk       (clk),
    .enable    (lookup_op),
    .scan_en   (scan_en),
    .gated_clk (stage6_key_clk)
  );

  always_ff @(posedge stage6_key_clk) begin
    stage6_key <= stage5_key;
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
  key_row_t     cache_key_words;
  action_row_t  cache_action_words;

  ftm_bank_cache u_cache (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .clearing           (clearing),
    .tag_set            (flow_read),
    .tag_entry          (stage5_entry),
    .tag_row            (stage5_row),
    .load               (stage6_lookup & ~stage6_cached),
    .load_entry         (stage6_entry),
    .load_key_words     (key_read),
    .load_action_words  (action_read),
    .update             (written_valid),
    .update_row         (written_row),
    .update_way         (written_way),
    .update_key_word    (written_key_word),
    .update_action      (written_action),
    .update_action_word (written_action_word),
    .read_entry         (stage6_entry),
    .read_key_words     (cache_key_words),
    .read_action_words  (cache_action_words)
  );

  // STAGE 7 LOOKUP COMPARE
  key_row_t                                lookup_key_words;
  action_row_t                             lookup_action_words;
  logic [WAYS-1:0]                         lookup_match;
  logic [WAYS-1:0]                         lookup_key_error;
  logic [WAYS-1:0]                         lookup_action_error;
  logic                                    row_clk;
  logic [WAYS-1:0]                         row_match;
  logic [WAYS-1:0]                         row_key_error;
  logic [WAYS-1:0]                         row_action_error;
  logic [WAYS-1:0][STATE_BITS-1:0]         row_state;
  logic [WAYS-1:0][STAMP_BITS-1:0]         row_stamp;
  logic [WAYS-1:0][ACTION_BITS-1:0]        row_action;
  logic                                    stage7_lookup;
  logic [STAMP_BITS-1:0]                   stage7_now;

  assign lookup_key_words    = stage6_cached ? cache_key_words : key_read;
  assign lookup_action_words = stage6_cached ? cache_action_words : action_read;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    ftm_bank_compare u_compare (
      .key          (stage6_key),
      .key_word     (lookup_key_words[way]),
      .match        (lookup_match[way]),
      .parity_error (lookup_key_error[way])
    );

    assign lookup_action_error[way] = |(action_parity(lookup_action_words[way][ACTION_BITS-1:0]) ^ lookup_action_words[way][63:56]);
  end

  ftm_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (stage6_lookup),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_match        <= lookup_match;
    row_key_error    <= lookup_key_error;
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
  logic                                walk_clk;
  logic [WAYS-1:0][ENTRY_BITS-1:0]     walk_entries;
  logic [ROW_BITS-1:0]                 walk_row;
  logic                                walk_mark;
  logic                                walk_present;
  logic [WAY_BITS-1:0]                 drain_way;
  logic [WAY_BITS-1:0]                 drains_owed;
  logic                                stage7_drain;

  ftm_clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (stage6_walk_read),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_row  <= stage6_walk_row;
    walk_mark <= stage6_walk_reexport;
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_walk_buffer
    always_ff @(posedge walk_clk) begin
      walk_entries[way] <= {action_read[way][ACTION_BITS-1:0], key_read[way][BODY_BITS-1:0]};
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

  // Drains still owed to the walk buffer, counted as they enter the bank.
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      drains_owed <= '0;
    end else if (walk_slot) begin
      drains_owed <= WAY_BITS'(WAYS);
    end else if (stage5_drain && drains_owed != '0) begin
      drains_owed <= drains_owed - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_drain <= 1'b0;
    end else begin
      stage7_drain <= stage6_drain;
    end
  end

  // STAGE 8 HIT SELECT
  logic [WAYS-1:0]                  row_valid;
  logic [WAYS-1:0][STAMP_BITS-1:0]  row_age;
  logic                             hit;
  logic [WAY_BITS-1:0]              hit_way;
  logic                             parity_failed;
  logic [77:0]                      lookup_response;
  logic [BANK_DATA_BITS-1:0]        drain_response;
  logic                             output_clk;

  for (genvar way = 0; way < WAYS; way++) begin : g_select
    assign row_valid[way] = row_state[way] != STATE_NONE;
    assign row_age[way]   = stage7_now - row_stamp[way];
  end

  assign hit           = |row_match;
  assign hit_way       = lowest_way(row_match);
  assign parity_failed = |(row_valid & row_key_error) | (hit & row_action_error[hit_way[INDEX_BITS-1:0]]);

  always_comb begin
    lookup_response = '0;
    if (parity_failed) begin
      lookup_response[RSP_STATUS +: 3] = STATUS_PARITY;
    end else if (hit) begin
      lookup_response[RSP_STATUS +: 3]           = STATUS_HIT;
      lookup_response[RSP_WAY +: WAY_BITS]       = hit_way;
      lookup_response[RSP_STATE +: STATE_BITS]   = row_state[hit_way];
      lookup_response[RSP_AGE +: STAMP_BITS]     = row_age[hit_way];
      lookup_response[RSP_ACTION +: ACTION_BITS] = row_action[hit_way];
    end else begin
      lookup_response[RSP_STATUS +: 3] = STATUS_MISS;
    end
  end

  assign drain_response = {walk_present, walk_mark, drain_way, walk_row, walk_entries[drain_way]};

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
  logic [WAYS-1:0]         fetch_valid;
  logic [WAYS-1:0]         fetch_same;
  logic [WAYS-1:0]         fetch_key_error;
  logic [WAYS-1:0][KEY_BITS-1:0]    fetch_keys;
  logic [WAYS-1:0][STATE_BITS-1:0]  fetch_states;
  logic                    insert_found;
  logic                    insert_free;
  logic                    insert_closing;
  logic                    insert_load;
  logic                    insert_reject;
  logic                    insert_dropped;
  logic [WAY_BITS-1:0]     insert_way;

  for (genvar way = 0; way < WAYS; way++) begin : g_fetch
    ftm_bank_compare u_insert_compare (
      .key          (insert_entry[ENT_KEY +: KEY_BITS]),
      .key_word     (fetch_key_words[way]),
      .match        (fetch_same[way]),
      .parity_error (fetch_key_error[way])
    );

    assign fetch_keys[way]   = fetch_key_words[way][ENT_KEY +: KEY_BITS];
    assign fetch_states[way] = fetch_key_words[way][ENT_STATE +: STATE_BITS];
    assign fetch_valid[way]  = fetch_states[way] != STATE_NONE;
  end

  assign insert_found   = |fetch_same;
  assign insert_free    = ~&fetch_valid;
  assign insert_closing = insert_entry[ENT_STATE +: STATE_BITS] == STATE_NONE;
  assign insert_way     = insert_found ? lowest_way(fetch_same) : lowest_way(~fetch_valid);
  assign insert_load    = stage7_insert & (insert_found | (~insert_closing & insert_free));
  assign insert_reject  = stage7_insert & ~insert_found & ~insert_closing & ~insert_free;
  assign insert_dropped = stage7_insert & ~insert_found & insert_closing;

  // STAGE 8 SCRUB DECISION
  // A way with a bad key word is left alone, so lookups keep reporting it.
  logic [WAYS-1:0]            scrub_old;
  logic                       scrub_found;
  logic [WAY_BITS-1:0]        scrub_way;
  logic                       scrub_load;
  logic                       scrub_advance;

  for (genvar way = 0; way < WAYS; way++) begin : g_scrub
    logic [STAMP_BITS-1:0] age;

    assign age            = stage7_now - fetch_key_words[way][ENT_STAMP +: STAMP_BITS];
    assign scrub_old[way] = fetch_valid[way] & ~fetch_key_error[way] & (age > AGE_HALF);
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

  always_ff @(posedge pending_clk) begin
    if (insert_load) begin
      pending_insert <= 1'b1;
      pending_row    <= insert_row;
      pending_way    <= insert_way;
      pending_key    <= insert_entry[ENT_KEY +: KEY_BITS];
      pending_state  <= insert_entry[ENT_STATE +: STATE_BITS];
    end else begin
      pending_insert <= 1'b0;
      pending_row    <= scrub_row;
      pending_way    <= scrub_way;
      pending_key    <= fetch_keys[scrub_way];
      pending_state  <= fetch_states[scrub_way];
    end
    pending_stamp  <= insert_entry[ENT_STAMP +: STAMP_BITS];
    pending_action <= insert_entry[ENT_ACTION +: ACTION_BITS];
  end

  // STATUS OUTPUTS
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
      brsp_walk_want     <= !clearing && walk_wanted;
      brsp_walk_done     <= walk_idle || (walk_finished && drains_owed == '0 && !stage6_drain && !stage7_drain);
    end
  end

endmodule
