// Migration partition: table walk and export, and import of records into the banks.
module ftm_migrate
  import ftm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      stream_rst_n,      // the top's rst_n pin, for the stream ports
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // EXPORT STREAM
  output logic                      exp_valid,
  input  logic                      exp_ready,
  output logic                      exp_last,
  output logic [RECORD_BITS-1:0]    exp_data,

  // IMPORT STREAM
  input  logic                      imp_valid,
  output logic                      imp_ready,
  input  logic                      imp_last,
  input  logic [RECORD_BITS-1:0]    imp_data,

  // FROM THE BANKS
  input  logic                      mrsp_walk_valid,
  input  logic [BANK_DATA_BITS-1:0] mrsp_walk_data,
  input  logic [1:0]                mrsp_walk_bank,
  input  logic [BANKS-1:0]          mrsp_walk_done,
  input  logic [BANKS-1:0]          mrsp_insert_done,
  input  logic [BANKS-1:0]          mrsp_insert_reject,
  input  logic [BANKS-1:0]          mrsp_insert_landed,

  // TO THE SCHEDULER
  output logic                      mwalk_enable,
  output logic                      mins_valid,
  output logic [1:0]                mins_bank,
  output logic [ROW_BITS-1:0]       mins_row,
  output logic [ENTRY_BITS-1:0]     mins_entry,

  // CONFIGURATION
  input  logic [SECRET_BITS-1:0]    cfg_hash_key,
  input  logic [BUCKET_BITS-1:0]    cfg_bucket_mask,
  input  logic [STAMP_BITS-1:0]     cfg_age_threshold,
  input  logic [STAMP_BITS-1:0]     cfg_age_now,
  input  logic                      cfg_clear,
  input  logic                      cfg_walk_start,
  input  logic                      cfg_walk_flagged   // the banks alone act on it
);

  assign scan_out = '0;

  // CONFIGURATION REGISTERS
  logic [SECRET_BITS-1:0] hash_key;
  logic [BUCKET_BITS-1:0] bucket_mask;
  logic [STAMP_BITS-1:0]  age_threshold;
  logic [STAMP_BITS-1:0]  age_now;
  logic                   clear;
  logic                   walk_start;

  always_ff @(posedge clk) begin
    hash_key      <= cfg_hash_key;
    bucket_mask   <= cfg_bucket_mask;
    age_threshold <= cfg_age_threshold;
    age_now       <= cfg_age_now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear      <= 1'b0;
      walk_start <= 1'b0;
    end else begin
      clear      <= cfg_clear;
      walk_start <= cfg_walk_start;
    end
  end

  // WALK
  logic                   walk_active;
  logic                   walk_valid;
  logic [SELECT_COPIES-1:0] walk_select;
  logic [RECORD_BITS-1:0] walk_record;
  logic                   end_valid;
  logic [RECORD_BITS-1:0] end_record;
  logic                   end_commit;
  logic                   end_taken;

  ftm_migrate_walk u_walk (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .mrsp_walk_valid (mrsp_walk_valid),
    .mrsp_walk_data  (mrsp_walk_data),
    .mrsp_walk_bank  (mrsp_walk_bank),
    .mrsp_walk_done  (mrsp_walk_done),
    .walk_start      (walk_start),
    .age_now         (age_now),
    .age_threshold   (age_threshold),
    .end_commit      (end_commit),
    .end_taken       (end_taken),
    .walk_active     (walk_active),
    .record_valid    (walk_valid),
    .record_select   (walk_select),
    .record_data     (walk_record),
    .end_valid       (end_valid),
    .end_record      (end_record)
  );

  // IMPORT
  logic                   clearing;
  logic                   record_valid;
  logic [RECORD_BITS-1:0] record_data;
  logic                   record_fresh;
  logic                   record_take;

  ftm_migrate_import u_import (
    .clk          (clk),
    .rst_n        (rst_n),
    .stream_rst_n (stream_rst_n),
    .scan_en      (scan_en),
    .imp_valid    (imp_valid),
    .imp_ready    (imp_ready),
    .imp_last     (imp_last),
    .imp_data     (imp_data),
    .clear        (clear),
    .clearing     (clearing),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_fresh (record_fresh),
    .record_take  (record_take)
  );

  // INSERT
  logic                   return_valid;
  logic [RECORD_BITS-1:0] return_record;
  logic                   return_commit;

  ftm_migrate_insert u_insert (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .hash_key           (hash_key),
    .bucket_mask        (bucket_mask),
    .age_now            (age_now),
    .clear              (clear),
    .clearing           (clearing),
    .record_valid       (record_valid),
    .record_data        (record_data),
    .record_fresh       (record_fresh),
    .record_take        (record_take),
    .mrsp_insert_done   (mrsp_insert_done),
    .mrsp_insert_reject (mrsp_insert_reject),
    .mrsp_insert_landed (mrsp_insert_landed),
    .mins_valid         (mins_valid),
    .mins_bank          (mins_bank),
    .mins_row           (mins_row),
    .mins_entry         (mins_entry),
    .return_valid       (return_valid),
    .return_record      (return_record),
    .return_commit      (return_commit)
  );

  // EXPORT
  ftm_migrate_export u_export (
    .clk           (clk),
    .rst_n         (rst_n),
    .stream_rst_n  (stream_rst_n),
    .scan_en       (scan_en),
    .exp_valid     (exp_valid),
    .exp_ready     (exp_ready),
    .exp_last      (exp_last),
    .exp_data      (exp_data),
    .walk_active   (walk_active),
    .walk_valid    (walk_valid),
    .walk_select   (walk_select),
    .walk_record   (walk_record),
    .end_valid     (end_valid),
    .end_record    (end_record),
    .end_commit    (end_commit),
    .end_taken     (end_taken),
    .return_valid  (return_valid),
    .return_record (return_record),
    .return_commit (return_commit),
    .mwalk_enable  (mwalk_enable)
  );

endmodule
