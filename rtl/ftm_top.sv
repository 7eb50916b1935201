// Rhea-FTM top: request port, configuration, crossbars and the five partitions.
module ftm_top
  import ftm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // flow port
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [REQUEST_BITS-1:0]  req_data,
  output logic                     rsp_valid,
  output logic [RESPONSE_BITS-1:0] rsp_data,

  // export and import streams
  output logic                     exp_valid,
  input  logic                     exp_ready,
  output logic                     exp_last,
  output logic [RECORD_BITS-1:0]   exp_data,
  input  logic                     imp_valid,
  output logic                     imp_ready,
  input  logic                     imp_last,
  input  logic [RECORD_BITS-1:0]   imp_data,

  // scan
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // RESET
  logic             top_reset_n;
  logic [BANKS-1:0] bank_reset_n;
  logic             migrate_reset_n;

  ftm_top_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .top_reset_n     (top_reset_n),
    .bank_reset_n    (bank_reset_n),
    .migrate_reset_n (migrate_reset_n)
  );

  // STREAM HANDSHAKES
  // The migration partition drives the stream flags from registers of its
  // own, which take the rst_n pin as well as the partition's reset, so that
  // no gate stands between the partition and the stream ports.

  // REQUEST STAGES 1 TO 3
  logic [SECRET_BITS-1:0] hash_key;
  logic [BUCKET_BITS-1:0] bucket_mask;
  logic                   walk_running;
  logic                   clear_idle_next;
  logic [3:0]             hash_key_write;
  logic                   bucket_mask_write;
  logic                   age_threshold_write;
  logic                   tick_write;
  logic                   walk_start_write;
  logic [31:0]            config_data;
  logic                   error_inject_write;
  logic [1:0]             error_inject_data;
  logic                   request_valid;
  logic [1:0]             request_op;
  logic [2:0]             request_status;
  logic                   flow_valid;
  logic                   flow_lookup;
  logic [BUCKET_BITS-1:0] flow_bucket;
  logic [KEY_BITS-1:0]    flow_key;
  logic [WAY_BITS-1:0]    flow_way;
  logic [STATE_BITS-1:0]  flow_state;
  logic                   flow_action_write;
  logic [ACTION_BITS-1:0] flow_action;

  ftm_top_request u_request (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reset_n             (top_reset_n),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_data            (req_data),
    .hash_key            (hash_key),
    .bucket_mask         (bucket_mask),
    .walk_running        (walk_running),
    .clear_idle_next     (clear_idle_next),
    .hash_key_write      (hash_key_write),
    .bucket_mask_write   (bucket_mask_write),
    .age_threshold_write (age_threshold_write),
    .tick_write          (tick_write),
    .walk_start_write    (walk_start_write),
    .config_data         (config_data),
    .error_inject_write  (error_inject_write),
    .error_inject_data   (error_inject_data),
    .request_valid       (request_valid),
    .request_op          (request_op),
    .request_status      (request_status),
    .flow_valid          (flow_valid),
    .flow_lookup         (flow_lookup),
    .flow_bucket         (flow_bucket),
    .flow_key            (flow_key),
    .flow_way            (flow_way),
    .flow_state          (flow_state),
    .flow_action_write   (flow_action_write),
    .flow_action         (flow_action)
  );

  // CONFIGURATION
  logic [STAMP_BITS-1:0]  age_threshold;
  logic [1:0]             error_inject;
  logic                   clear_pulse;
  logic                   walk_start_pulse;
  logic                   walk_flagged_pulse;
  logic                   background_block;
  logic                   insert_block;
  logic [BANKS-1:0]       brsp_clearing;

  ftm_top_config u_config (
    .clk                 (clk),
    .reset_n             (top_reset_n),
    .hash_key_write      (hash_key_write),
    .bucket_mask_write   (bucket_mask_write),
    .age_threshold_write (age_threshold_write),
    .walk_start_write    (walk_start_write),
    .config_data         (config_data),
    .error_inject_write  (error_inject_write),
    .error_inject_data   (error_inject_data),
    .export_valid        (exp_valid),
    .export_ready        (exp_ready),
    .export_last         (exp_last),
    .bank_clearing       (brsp_clearing),
    .hash_key            (hash_key),
    .bucket_mask         (bucket_mask),
    .age_threshold       (age_threshold),
    .error_inject        (error_inject),
    .clear_pulse         (clear_pulse),
    .walk_start_pulse    (walk_start_pulse),
    .walk_flagged_pulse  (walk_flagged_pulse),
    .walk_running        (walk_running),
    .clear_idle_next     (clear_idle_next),
    .background_block    (background_block),
    .insert_block        (insert_block)
  );

  // AGE COUNT
  logic [STAMP_BITS-1:0] age_now;

  ftm_top_age u_age (
    .clk        (clk),
    .reset_n    (top_reset_n),
    .tick_write (tick_write),
    .tick_data  (config_data[15:0]),
    .age_now    (age_now)
  );

  // INSERT FORWARDING
  logic                  mins_valid;
  logic [1:0]            mins_bank;
  logic [ROW_BITS-1:0]   mins_row;
  logic [ENTRY_BITS-1:0] mins_entry;
  logic [BANKS-1:0]      insert_issued;
  logic [BANKS-1:0]      insert_valid;
  logic [ROW_BITS-1:0]   insert_row;
  logic [ENTRY_BITS-1:0] insert_entry;
  logic [BANKS-1:0]      insert_request;

  ftm_top_insert u_insert (
    .clk            (clk),
    .reset_n        (top_reset_n),
    .scan_en        (scan_en),
    .clear_pulse    (clear_pulse),
    .insert_block   (insert_block),
    .mins_valid     (mins_valid),
    .mins_bank      (mins_bank),
    .mins_row       (mins_row),
    .mins_entry     (mins_entry),
    .insert_issued  (insert_issued),
    .insert_valid   (insert_valid),
    .insert_row     (insert_row),
    .insert_entry   (insert_entry),
    .insert_request (insert_request)
  );

  // SLOT SCHEDULE
  logic [BANKS-1:0][1:0] bank_op;
  logic [BANKS-1:0]      bank_cached;
  logic [BANKS-1:0]      bank_entry;
  logic [BANKS-1:0][1:0] bank_slot;
  logic [BANKS-1:0]      bank_drain;
  logic [BANKS-1:0]      bank_load;
  logic [BANKS-1:0]      brsp_pending;
  logic [BANKS-1:0]      brsp_walk_want;
  logic                  mwalk_enable;

  ftm_top_scheduler u_scheduler (
    .clk              (clk),
    .reset_n          (top_reset_n),
    .clear_pulse      (clear_pulse),
    .background_block (background_block),
    .flow_valid       (flow_valid),
    .flow_lookup      (flow_lookup),
    .flow_bank        (flow_bucket[1:0]),
    .flow_row         (flow_bucket[BUCKET_BITS-1:2]),
    .bank_pending     (brsp_pending),
    .bank_walk_want   (brsp_walk_want),
    .walk_enable      (mwalk_enable),
    .insert_request   (insert_request),
    .bank_op          (bank_op),
    .bank_cached      (bank_cached),
    .bank_entry       (bank_entry),
    .bank_slot        (bank_slot),
    .bank_drain       (bank_drain),
    .bank_load        (bank_load),
    .insert_issued    (insert_issued)
  );

  // REQUEST CROSSBAR
  logic [BANKS-1:0][1:0]             breq_op;
  logic [BANKS-1:0]                  breq_cached;
  logic [BANKS-1:0]                  breq_entry;
  logic [BANKS-1:0][1:0]             breq_slot;
  logic [BANKS-1:0]                  breq_drain;
  logic [BANKS-1:0][ROW_BITS-1:0]    breq_row;
  logic [BANKS-1:0][KEY_BITS-1:0]    breq_key;
  logic [BANKS-1:0][WAY_BITS-1:0]    breq_way;
  logic [BANKS-1:0][STATE_BITS-1:0]  breq_state;
  logic [BANKS-1:0]                  breq_action_write;
  logic [BANKS-1:0][ACTION_BITS-1:0] breq_action;

  ftm_top_request_crossbar u_request_crossbar0 (
    .clk               (clk),
    .reset_n           (top_reset_n),
    .scan_en           (scan_en),
    .op                (bank_op[0]),
    .cached            (bank_cached[0]),
    .entry             (bank_entry[0]),
    .slot              (bank_slot[0]),
    .drain             (bank_drain[0]),
    .load              (bank_load[0]),
    .row               (flow_bucket[BUCKET_BITS-1:2]),
    .key               (flow_key),
    .way               (flow_way),
    .state             (flow_state),
    .action_write      (flow_action_write),
    .action            (flow_action),
    .breq_op           (breq_op[0]),
    .breq_cached       (breq_cached[0]),
    .breq_entry        (breq_entry[0]),
    .breq_slot         (breq_slot[0]),
    .breq_drain        (breq_drain[0]),
    .breq_row          (breq_row[0]),
    .breq_key          (breq_key[0]),
    .breq_way          (breq_way[0]),
    .breq_state        (breq_state[0]),
    .breq_action_write (breq_action_write[0]),
    .breq_action       (breq_action[0])
  );

  ftm_top_request_crossbar u_request_crossbar1 (
    .clk               (clk),
    .reset_n           (top_reset_n),
    .scan_en           (scan_en),
    .op                (bank_op[1]),
    .cached            (bank_cached[1]),
    .entry             (bank_entry[1]),
    .slot              (bank_slot[1]),
    .drain             (bank_drain[1]),
    .load              (bank_load[1]),
    .row               (flow_bucket[BUCKET_BITS-1:2]),
    .key               (flow_key),
    .way               (flow_way),
    .state             (flow_state),
    .action_write      (flow_action_write),
    .action            (flow_action),
    .breq_op           (breq_op[1]),
    .breq_cached       (breq_cached[1]),
    .breq_entry        (breq_entry[1]),
    .breq_slot         (breq_slot[1]),
    .breq_drain        (breq_drain[1]),
    .breq_row          (breq_row[1]),
    .breq_key          (breq_key[1]),
    .breq_way          (breq_way[1]),
    .breq_state        (breq_state[1]),
    .breq_action_write (breq_action_write[1]),
    .breq_action       (breq_action[1])
  );

  ftm_top_request_crossbar u_request_crossbar2 (
    .clk               (clk),
    .reset_n           (top_reset_n),
    .scan_en           (scan_en),
    .op                (bank_op[2]),
    .cached            (bank_cached[2]),
    .entry             (bank_entry[2]),
    .slot              (bank_slot[2]),
    .drain             (bank_drain[2]),
    .load              (bank_load[2]),
    .row               (flow_bucket[BUCKET_BITS-1:2]),
    .key               (flow_key),
    .way               (flow_way),
    .state             (flow_state),
    .action_write      (flow_action_write),
    .action            (flow_action),
    .breq_op           (breq_op[2]),
    .breq_cached       (breq_cached[2]),
    .breq_entry        (breq_entry[2]),
    .breq_slot         (breq_slot[2]),
    .breq_drain        (breq_drain[2]),
    .breq_row          (breq_row[2]),
    .breq_key          (breq_key[2]),
    .breq_way          (breq_way[2]),
    .breq_state        (breq_state[2]),
    .breq_action_write (breq_action_write[2]),
    .breq_action       (breq_action[2])
  );

  ftm_top_request_crossbar u_request_crossbar3 (
    .clk               (clk),
    .reset_n           (top_reset_n),
    .scan_en           (scan_en),
    .op                (bank_op[3]),
    .cached            (bank_cached[3]),
    .entry             (bank_entry[3]),
    .slot              (bank_slot[3]),
    .drain             (bank_drain[3]),
    .load              (bank_load[3]),
    .row               (flow_bucket[BUCKET_BITS-1:2]),
    .key               (flow_key),
    .way               (flow_way),
    .state             (flow_state),
    .action_write      (flow_action_write),
    .action            (flow_action),
    .breq_op           (breq_op[3]),
    .breq_cached       (breq_cached[3]),
    .breq_entry        (breq_entry[3]),
    .breq_slot         (breq_slot[3]),
    .breq_drain        (breq_drain[3]),
    .breq_row          (breq_row[3]),
    .breq_key          (breq_key[3]),
    .breq_way          (breq_way[3]),
    .breq_state        (breq_state[3]),
    .breq_action_write (breq_action_write[3]),
    .breq_action       (breq_action[3])
  );

  // BANKS
  logic [BANKS-1:0][BANK_DATA_BITS-1:0] brsp_data;
  logic [BANKS-1:0]                     brsp_walk_done;
  logic [BANKS-1:0]                     brsp_insert_done;
  logic [BANKS-1:0]                     brsp_insert_reject;
  logic [BANKS-1:0]                     brsp_insert_landed;
  logic [BANKS-1:0][SCAN_CHAINS-1:0]    bank_scan;
  logic [BANKS-1:0][SCAN_CHAINS-1:0]    lockup_scan;

  // SCAN LOCKUP LATCHES
  // Each chain enters the next partition through a kit latch that is open
  // while clk is low, so the next partition's first flop has half a period
  // of hold margin whatever the skew between the two partitions' clocks.
  for (genvar bank = 0; bank < BANKS; bank++) begin : scan_hop
    for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : chain_lockup
      DLLx1_ASAP7_75t_L u_latch (
        .CLK (clk),
        .D   (bank_scan[bank][chain]),
        .Q   (lockup_scan[bank][chain])
      );
    end
  end

  ftm_bank u_bank0 (
    .clk                (clk),
    .rst_n              (bank_reset_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (bank_scan[0]),
    .breq_op            (breq_op[0]),
    .breq_cached        (breq_cached[0]),
    .breq_entry         (breq_entry[0]),
    .breq_slot          (breq_slot[0]),
    .breq_drain         (breq_drain[0]),
    .breq_row           (breq_row[0]),
    .breq_key           (breq_key[0]),
    .breq_way           (breq_way[0]),
    .breq_state         (breq_state[0]),
    .breq_action_write  (breq_action_write[0]),
    .breq_action        (breq_action[0]),
    .breq_insert_valid  (insert_valid[0]),
    .breq_insert_row    (insert_row),
    .breq_insert_entry  (insert_entry),
    .cfg_clear          (clear_pulse),
    .cfg_walk_start     (walk_start_pulse),
    .cfg_walk_flagged   (walk_flagged_pulse),
    .cfg_age_now        (age_now),
    .cfg_error_inject   (error_inject),
    .brsp_data          (brsp_data[0]),
    .brsp_walk_want     (brsp_walk_want[0]),
    .brsp_walk_done     (brsp_walk_done[0]),
    .brsp_pending       (brsp_pending[0]),
    .brsp_insert_done   (brsp_insert_done[0]),
    .brsp_insert_reject (brsp_insert_reject[0]),
    .brsp_insert_landed (brsp_insert_landed[0]),
    .brsp_clearing      (brsp_clearing[0])
  );

  ftm_bank u_bank1 (
    .clk                (clk),
    .rst_n              (bank_reset_n[1]),
    .scan_en            (scan_en),
    .scan_in            (lockup_scan[0]),
    .scan_out           (bank_scan[1]),
    .breq_op            (breq_op[1]),
    .breq_cached        (breq_cached[1]),
    .breq_entry         (breq_entry[1]),
    .breq_slot          (breq_slot[1]),
    .breq_drain         (breq_drain[1]),
    .breq_row           (breq_row[1]),
    .breq_key           (breq_key[1]),
    .breq_way           (breq_way[1]),
    .breq_state         (breq_state[1]),
    .breq_action_write  (breq_action_write[1]),
    .breq_action        (breq_action[1]),
    .breq_insert_valid  (insert_valid[1]),
    .breq_insert_row    (insert_row),
    .breq_insert_entry  (insert_entry),
    .cfg_clear          (clear_pulse),
    .cfg_walk_start     (walk_start_pulse),
    .cfg_walk_flagged   (walk_flagged_pulse),
    .cfg_age_now        (age_now),
    .cfg_error_inject   (error_inject),
    .brsp_data          (brsp_data[1]),
    .brsp_walk_want     (brsp_walk_want[1]),
    .brsp_walk_done     (brsp_walk_done[1]),
    .brsp_pending       (brsp_pending[1]),
    .brsp_insert_done   (brsp_insert_done[1]),
    .brsp_insert_reject (brsp_insert_reject[1]),
    .brsp_insert_landed (brsp_insert_landed[1]),
    .brsp_clearing      (brsp_clearing[1])
  );

  ftm_bank u_bank2 (
    .clk                (clk),
    .rst_n              (bank_reset_n[2]),
    .scan_en            (scan_en),
    .scan_in            (lockup_scan[1]),
    .scan_out           (bank_scan[2]),
    .breq_op            (breq_op[2]),
    .breq_cached        (breq_cached[2]),
    .breq_entry         (breq_entry[2]),
    .breq_slot          (breq_slot[2]),
    .breq_drain         (breq_drain[2]),
    .breq_row           (breq_row[2]),
    .breq_key           (breq_key[2]),
    .breq_way           (breq_way[2]),
    .breq_state         (breq_state[2]),
    .breq_action_write  (breq_action_write[2]),
    .breq_action        (breq_action[2]),
    .breq_insert_valid  (insert_valid[2]),
    .breq_insert_row    (insert_row),
    .breq_insert_entry  (insert_entry),
    .cfg_clear          (clear_pulse),
    .cfg_walk_start     (walk_start_pulse),
    .cfg_walk_flagged   (walk_flagged_pulse),
    .cfg_age_now        (age_now),
    .cfg_error_inject   (error_inject),
    .brsp_data          (brsp_data[2]),
    .brsp_walk_want     (brsp_walk_want[2]),
    .brsp_walk_done     (brsp_walk_done[2]),
    .brsp_pending       (brsp_pending[2]),
    .brsp_insert_done   (brsp_insert_done[2]),
    .brsp_insert_reject (brsp_insert_reject[2]),
    .brsp_insert_landed (brsp_insert_landed[2]),
    .brsp_clearing      (brsp_clearing[2])
  );

  ftm_bank u_bank3 (
    .clk                (clk),
    .rst_n              (bank_reset_n[3]),
    .scan_en            (scan_en),
    .scan_in            (lockup_scan[2]),
    .scan_out           (bank_scan[3]),
    .breq_op            (breq_op[3]),
    .breq_cached        (breq_cached[3]),
    .breq_entry         (breq_entry[3]),
    .breq_slot          (breq_slot[3]),
    .breq_drain         (breq_drain[3]),
    .breq_row           (breq_row[3]),
    .breq_key           (breq_key[3]),
    .breq_way           (breq_way[3]),
    .breq_state         (breq_state[3]),
    .breq_action_write  (breq_action_write[3]),
    .breq_action        (breq_action[3]),
    .breq_insert_valid  (insert_valid[3]),
    .breq_insert_row    (insert_row),
    .breq_insert_entry  (insert_entry),
    .cfg_clear          (clear_pulse),
    .cfg_walk_start     (walk_start_pulse),
    .cfg_walk_flagged   (walk_flagged_pulse),
    .cfg_age_now        (age_now),
    .cfg_error_inject   (error_inject),
    .brsp_data          (brsp_data[3]),
    .brsp_walk_want     (brsp_walk_want[3]),
    .brsp_walk_done     (brsp_walk_done[3]),
    .brsp_pending       (brsp_pending[3]),
    .brsp_insert_done   (brsp_insert_done[3]),
    .brsp_insert_reject (brsp_insert_reject[3]),
    .brsp_insert_landed (brsp_insert_landed[3]),
    .brsp_clearing      (brsp_clearing[3])
  );

  // RESPONSE CROSSBAR
  logic                      response_valid;
  logic [RESPONSE_BITS-1:0]  response_data;
  logic                      mrsp_walk_valid;
  logic [BANK_DATA_BITS-1:0] mrsp_walk_data;
  logic [1:0]                mrsp_walk_bank;
  logic [BANKS-1:0]          mrsp_walk_done;
  logic [BANKS-1:0]          mrsp_insert_done;
  logic [BANKS-1:0]          mrsp_insert_reject;
  logic [BANKS-1:0]          mrsp_insert_landed;

  ftm_top_response_crossbar u_response_crossbar (
    .clk                (clk),
    .reset_n            (top_reset_n),
    .scan_en            (scan_en),
    .request_valid      (request_valid),
    .request_op         (request_op),
    .request_status     (request_status),
    .request_bucket     (flow_bucket),
    .drain              (bank_drain),
    .bank_data          (brsp_data),
    .bank_walk_done     (brsp_walk_done),
    .bank_insert_done   (brsp_insert_done),
    .bank_insert_reject (brsp_insert_reject),
    .bank_insert_landed (brsp_insert_landed),
    .response_valid     (response_valid),
    .response_data      (response_data),
    .walk_valid         (mrsp_walk_valid),
    .walk_data          (mrsp_walk_data),
    .walk_bank          (mrsp_walk_bank),
    .walk_done          (mrsp_walk_done),
    .insert_done        (mrsp_insert_done),
    .insert_reject      (mrsp_insert_reject),
    .insert_landed      (mrsp_insert_landed)
  );

  // RESPONSE STAGE 10
  ftm_top_response u_response (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (top_reset_n),
    .response_valid (response_valid),
    .response_data  (response_data),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data)
  );

  // MIGRATION PARTITION
  ftm_migrate u_migrate (
    .clk                (clk),
    .rst_n              (migrate_reset_n),
    .stream_rst_n       (rst_n),
    .scan_en            (scan_en),
    .scan_in            (lockup_scan[BANKS-1]),
    .scan_out           (scan_out),
    .exp_valid          (exp_valid),
    .exp_ready          (exp_ready),
    .exp_last           (exp_last),
    .exp_data           (exp_data),
    .imp_valid          (imp_valid),
    .imp_ready          (imp_ready),
    .imp_last           (imp_last),
    .imp_data           (imp_data),
    .mrsp_walk_valid    (mrsp_walk_valid),
    .mrsp_walk_data     (mrsp_walk_data),
    .mrsp_walk_bank     (mrsp_walk_bank),
    .mrsp_walk_done     (mrsp_walk_done),
    .mrsp_insert_done   (mrsp_insert_done),
    .mrsp_insert_reject (mrsp_insert_reject),
    .mrsp_insert_landed (mrsp_insert_landed),
    .mwalk_enable       (mwalk_enable),
    .mins_valid         (mins_valid),
    .mins_bank          (mins_bank),
    .mins_row           (mins_row),
    .mins_entry         (mins_entry),
    .cfg_hash_key       (hash_key),
    .cfg_bucket_mask    (bucket_mask),
    .cfg_age_threshold  (age_threshold),
    .cfg_age_now        (age_now),
    .cfg_clear          (clear_pulse),
    .cfg_walk_start     (walk_start_pulse),
    .cfg_walk_flagged   (walk_flagged_pulse)
  );

endmodule
