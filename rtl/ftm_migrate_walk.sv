// Walk control, age filter and walk record builder of the migration partition.
module ftm_migrate_walk
  import ftm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      mrsp_walk_valid,
  input  logic [BANK_DATA_BITS-1:0] mrsp_walk_data,
  input  logic [1:0]                mrsp_walk_bank,
  input  logic [BANKS-1:0]          mrsp_walk_done,

  input  logic                      walk_start,        // registered cfg_walk_start
  input  logic [STAMP_BITS-1:0]     age_now,
  input  logic [STAMP_BITS-1:0]     age_threshold,

  input  logic                      end_commit,        // end-of-walk record placed in the export order
  input  logic                      end_taken,         // end-of-walk record transferred at the pins

  output logic                      walk_active,
  output logic                      record_valid,
  output logic [SELECT_COPIES-1:0]  record_select,     // copies of record_valid for the export order
  output logic [RECORD_BITS-1:0]    record_data,
  output logic                      end_valid,
  output logic [RECORD_BITS-1:0]    end_record
);

  // The done bits can still show the previous walk right after a start, and a
  // bank with nothing to do never lowers its bit. The walk is taken as complete
  // once all four bits have been high, with no drain entry arriving, for
  // QUIET_CYCLES cycles in a row that all lie after the start.
  localparam int QUIET_CYCLES = 16;

  // DRAIN INPUT REGISTERS
  logic                      drain_valid;
  logic [BANK_DATA_BITS-1:0] drain_data;
  logic [1:0]                drain_bank;
  logic [BANKS-1:0]          bank_done;
  logic                      drain_clock;

  ftm_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (mrsp_walk_valid),
    .scan_en   (scan_en),
    .gated_clk (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    drain_data <= mrsp_walk_data;
    drain_bank <= mrsp_walk_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      bank_done   <= '0;
    end else begin
      drain_valid <= mrsp_walk_valid;
      bank_done   <= mrsp_walk_done;
    end
  end

  // AGE FILTER
  logic [STAMP_BITS-1:0] stamp;
  logic [STAMP_BITS-1:0] age;
  logic [STAMP_BITS-1:0] age_capped;
  logic                  entry_valid;
  logic                  reexport;
  logic                  passes;
  logic                  export_entry;

  assign stamp        = drain_data[ENT_STAMP +: STAMP_BITS];
  assign age          = age_now - stamp;
  assign age_capped   = (age > AGE_HALF) ? AGE_HALF : age;
  assign entry_valid  = drain_data[ENT_STATE +: STATE_BITS] != STATE_NONE;
  assign reexport     = drain_data[DRAIN_REEXPORT];
  assign passes       = reexport | (entry_valid & (age <= age_threshold));
  assign export_entry = drain_valid & drain_data[DRAIN_PRESENT] & walk_active & passes;

  // SEQUENCE NUMBER
  logic [31:0] sequence_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else if (walk_start & !walk_active) begin
      sequence_number <= '0;
    end else if (export_entry | end_commit) begin
      sequence_number <= sequence_number + 32'd1;
    end
  end

  // WALK RECORD
  logic [RECORD_BITS-1:0] record_next;
  logic                   record_clock;

  always_comb begin
    record_next                          = '0;
    record_next[ENTRY_BITS-1:0]          = drain_data[ENTRY_BITS-1:0];
    record_next[ENT_STAMP +: STAMP_BITS] = age_capped;
    record_next[REC_BANK +: 2]           = drain_bank;
    record_next[REC_ROW +: ROW_BITS]     = drain_data[DRAIN_ROW +: ROW_BITS];
    record_next[REC_WAY +: WAY_BITS]     = drain_data[DRAIN_WAY +: WAY_BITS];
    record_next[REC_REEXPORT]            = reexport;
    record_next[REC_SEQUENCE +: 32]      = sequence_number;
  end

  ftm_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (export_entry),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_data <= record_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= export_entry;
    end
  end

  // RECORD SELECT COPIES
  // The export order's record select is driven from one copy of record_valid
  // per 16 data bits, since the single register missed setup by 42 ps through
  // its buffer tree. The keep attribute stops synthesis from merging them.
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : select_copy
    (* keep *) logic select;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        select <= 1'b0;
      end else begin
        select <= export_entry;
      end
    end

    assign record_select[copy] = select;
  end

  // WALK STATE
  logic [4:0] quiet_count;
  logic       quiet;
  logic       end_sent;
  logic       complete;

  assign quiet    = quiet_count == 5'(QUIET_CYCLES);
  assign complete = walk_active & quiet & !end_valid & !end_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      quiet_count <= '0;
      end_valid   <= 1'b0;
      end_sent    <= 1'b0;
    end else begin
      if (walk_start & !walk_active) begin
        walk_active <= 1'b1;
      end else if (end_taken) begin
        walk_active <= 1'b0;
      end

      if (walk_start | drain_valid | !(&bank_done)) begin
        quiet_count <= '0;
      end else if (!quiet) begin
        quiet_count <= quiet_count + 5'd1;
      end

      if (walk_start & !walk_active) begin
        end_valid <= 1'b0;
      end else if (complete) begin
        end_valid <= 1'b1;
      end else if (end_commit) begin
        end_valid <= 1'b0;
      end

      if (walk_start & !walk_active) begin
        end_sent <= 1'b0;
      end else if (end_commit) begin
        end_sent <= 1'b1;
      end
    end
  end

  // END-OF-WALK RECORD
  always_comb begin
    end_record                      = '0;
    end_record[REC_END_OF_WALK]     = 1'b1;
    end_record[REC_SEQUENCE +: 32]  = sequence_number;
  end

endmodule
