// Insert engine: rehash, per-bank insert issue, rejects and end of import.
module ftm_migrate_insert
  import ftm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [SECRET_BITS-1:0]  hash_key,
  input  logic [BUCKET_BITS-1:0]  bucket_mask,
  input  logic [STAMP_BITS-1:0]   age_now,
  input  logic                    clear,           // registered cfg_clear
  input  logic                    clearing,

  input  logic                    record_valid,
  input  logic [RECORD_BITS-1:0]  record_data,
  input  logic                    record_fresh,
  output logic                    record_take,

  input  logic [BANKS-1:0]        mrsp_insert_done,
  input  logic [BANKS-1:0]        mrsp_insert_reject,
  input  logic [BANKS-1:0]        mrsp_insert_landed,

  output logic                    mins_valid,
  output logic [1:0]              mins_bank,
  output logic [ROW_BITS-1:0]     mins_row,
  output logic [ENTRY_BITS-1:0]   mins_entry,

  output logic                    return_valid,
  output logic [RECORD_BITS-1:0]  return_record,
  input  logic                    return_commit
);

  localparam int HIGH_BITS = RECORD_BITS - REC_END_OF_IMPORT - 1;

  // STATUS INPUT REGISTERS
  logic [BANKS-1:0] insert_done;
  logic [BANKS-1:0] insert_reject;
  logic [BANKS-1:0] insert_landed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_done   <= '0;
      insert_reject <= '0;
      insert_landed <= '0;
    end else begin
      insert_done   <= mrsp_insert_done;
      insert_reject <= mrsp_insert_reject;
      insert_landed <= mrsp_insert_landed;
    end
  end

  // HASH
  // The bucket is recomputed every cycle from the waiting record, so a record
  // that waits across a clear picks up the new hash key and mask.
  logic [BUCKET_BITS-1:0] hash;
  logic [BUCKET_BITS-1:0] bucket;

  ftm_toeplitz #(
    .KEY_BITS    (KEY_BITS),
    .HASH_BITS   (BUCKET_BITS),
    .SECRET_BITS (SECRET_BITS)
  ) u_toeplitz (
    .key    (record_data[ENT_KEY +: KEY_BITS]),
    .secret (hash_key),
    .hash   (hash)
  );

  always_ff @(posedge clk) begin
    bucket <= hash & bucket_mask;
  end

  // BANK STATE
  typedef enum logic [1:0] {
    BANK_IDLE,
    BANK_WAIT,
    BANK_RETURN
  } bank_state_t;

  bank_state_t      bank_state [BANKS];
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] bank_return;
  logic [1:0]       target_bank;
  logic             record_last;
  logic             end_pending;
  logic [BANKS-1:0] end_wait;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_busy[b]   = bank_state[b] != BANK_IDLE;
      bank_return[b] = bank_state[b] == BANK_RETURN;
    end
  end

  assign target_bank = bucket[1:0];
  assign record_last = record_data[REC_END_OF_IMPORT];

  // Records leave in arrival order, so one for a busy bank holds back the rest.
  // A second last record waits until the first batch's end record is out.
  assign record_take = record_valid & record_fresh & !clear & !clearing & !bank_busy[target_bank] & !(record_last & end_pending);

  // INSERT OUTPUT
  logic [STAMP_BITS-1:0] age;
  logic [STAMP_BITS-1:0] age_capped;
  logic [ENTRY_BITS-1:0] entry;
  logic                  mins_clock;

  assign age        = record_data[ENT_STAMP +: STAMP_BITS];
  assign age_capped = (age > AGE_HALF) ? AGE_HALF : age;

  always_comb begin
    entry                          = record_data[ENTRY_BITS-1:0];
    entry[ENT_STAMP +: STAMP_BITS] = age_now - age_capped;
  end

  ftm_clock_gate u_mins_gate (
    .clk       (clk),
    .enable    (record_take),
    .scan_en   (scan_en),
    .gated_clk (mins_clock)
  );

  always_ff @(posedge mins_clock) begin
    mins_bank  <= target_bank;
    mins_row   <= bucket[2 +: ROW_BITS];
    mins_entry <= entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mins_valid <= 1'b0;
    end else begin
      mins_valid <= record_take;
    end
  end

  // OUTSTANDING RECORDS
  // Each bank keeps the fields of its outstanding record for a possible return.
  logic [HIGH_BITS-1:0]  hold_high  [BANKS];
  logic [ROW_BITS-1:0]   hold_row   [BANKS];
  logic [ENTRY_BITS-1:0] hold_entry [BANKS];
  logic [BANKS-1:0]      hold_clock;

  for (genvar b = 0; b < BANKS; b++) begin : g_hold
    ftm_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (record_take & (target_bank == 2'(b))),
      .scan_en   (scan_en),
      .gated_clk (hold_clock[b])
    );

    logic [HIGH_BITS-1:0]  high;
    logic [ROW_BITS-1:0]   row;
    logic [ENTRY_BITS-1:0] entry_copy;

    always_ff @(posedge hold_clock[b]) begin
      high       <= record_data[RECORD_BITS-1 -: HIGH_BITS];
      row        <= bucket[2 +: ROW_BITS];
      entry_copy <= record_data[ENTRY_BITS-1:0];
    end

    assign hold_high[b]  = high;
    assign hold_row[b]   = row;
    assign hold_entry[b] = entry_copy;
  end

  // RETURN REGISTER
  // Holds one returned record or one end-of-import record for the export path.
  logic                  return_load;
  logic                  end_ready;
  logic                  return_any;
  logic [1:0]            return_bank;
  logic                  return_end;
  logic [HIGH_BITS-1:0]  return_high;
  logic [ROW_BITS-1:0]   return_row;
  logic [1:0]            return_bank_field;
  logic [ENTRY_BITS-1:0] return_entry;
  logic                  return_clock;

  assign return_load = !return_valid | return_commit;
  assign end_ready   = end_pending & (end_wait == '0);
  assign return_any  = |bank_return;

  always_comb begin
    return_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bank_return[b]) begin
        return_bank = 2'(b);
      end
    end
  end

  ftm_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (return_load & (end_ready | return_any)),
    .scan_en   (scan_en),
    .gated_clk (return_clock)
  );

  always_ff @(posedge return_clock) begin
    if (end_ready) begin
      return_end        <= 1'b1;
      return_high       <= '0;
      return_row        <= '0;
      return_bank_field <= '0;
      return_entry      <= '0;
    end else begin
      return_end        <= 1'b0;
      return_high       <= hold_high[return_bank];
      return_row        <= hold_row[return_bank];
      return_bank_field <= return_bank;
      return_entry      <= hold_entry[return_bank];
    end
  end

  // Flags and way are rebuilt, way 0 because a full bucket has no way.
  always_comb begin
    return_record                             = '0;
    return_record[RECORD_BITS-1 -: HIGH_BITS] = return_high;
    return_record[REC_END_OF_IMPORT]          = return_end;
    return_record[REC_REJECT]                 = !return_end;
    return_record[REC_ROW +: ROW_BITS]        = return_row;
    return_record[REC_BANK +: 2]              = return_bank_field;
    return_record[ENTRY_BITS-1:0]             = return_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else if (return_load) begin
      return_valid <= end_ready | return_any;
    end
  end

  // BANK STATE UPDATE
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        bank_state[b] <= BANK_IDLE;
      end else begin
        case (bank_state[b])
          BANK_IDLE: begin
            if (record_take & (target_bank == 2'(b))) begin
              bank_state[b] <= BANK_WAIT;
            end
          end
          BANK_WAIT: begin
            if (insert_landed[b]) begin
              bank_state[b] <= BANK_IDLE;
            end else if (clear | (insert_done[b] & insert_reject[b])) begin
              bank_state[b] <= BANK_RETURN;
            end
          end
          BANK_RETURN: begin
            if (return_load & !end_ready & (return_bank == 2'(b))) begin
              bank_state[b] <= BANK_IDLE;
            end
          end
          default: begin
            bank_state[b] <= BANK_IDLE;
          end
        endcase
      end
    end
  end

  // END OF IMPORT
  // A last record snapshots the banks still holding earlier records, and its
  // end record goes out once each of them has resolved.
  logic [BANKS-1:0] target_onehot;

  assign target_onehot = BANKS'(1) << target_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
      end_wait    <= '0;
    end else begin
      if (record_take & record_last) begin
        end_pending <= 1'b1;
        end_wait    <= bank_busy | target_onehot;
      end else begin
        if (return_load & end_ready) begin
          end_pending <= 1'b0;
        end
        end_wait <= end_wait & bank_busy;
      end
    end
  end

endmodule
