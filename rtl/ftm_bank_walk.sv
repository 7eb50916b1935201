// Walk cursor, pass state and re-export flags of one table bank.
module ftm_bank_walk
  import ftm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clearing,
  input  logic                walk_start,
  input  logic                walk_flagged,
  input  logic                walk_slot,       // slot given to a walker read
  input  logic                update_valid,    // writeback or insert write reaches the macros
  input  logic [ROW_BITS-1:0] update_row,
  output logic [ROW_BITS-1:0] cursor,
  output logic                cursor_wanted,   // cursor row needs a walker read
  output logic                reexport_pass,
  output logic                walk_idle,
  output logic                walk_finished
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_MAIN,
    PHASE_REEXPORT,
    PHASE_DONE
  } phase_t;

  phase_t          phase;
  logic            passed_all;
  logic [ROWS-1:0] flags;
  logic            cursor_flag;
  logic            read_taken;
  logic            step;
  logic            row_passed;

  // CURSOR
  assign cursor_flag   = flags[cursor];
  assign reexport_pass = phase == PHASE_REEXPORT;
  assign cursor_wanted = (phase == PHASE_MAIN) | (reexport_pass & cursor_flag);
  assign read_taken    = walk_slot & cursor_wanted;
  assign step          = read_taken | (reexport_pass & ~cursor_flag);
  assign walk_idle     = phase == PHASE_IDLE;
  assign walk_finished = phase == PHASE_DONE;

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      phase      <= PHASE_IDLE;
      cursor     <= '0;
      passed_all <= 1'b0;
    end else if (walk_start) begin
      cursor <= '0;
      if (walk_flagged) begin
        phase <= PHASE_REEXPORT;
      end else begin
        phase      <= PHASE_MAIN;
        passed_all <= 1'b0;
      end
    end else if (step) begin
      cursor <= cursor + 1'b1;
      if (&cursor) begin
        if (phase == PHASE_MAIN) begin
          phase      <= PHASE_REEXPORT;
          passed_all <= 1'b1;
        end else begin
          phase <= PHASE_DONE;
        end
      end
    end
  end

  // RE-EXPORT FLAGS
  // The main pass has read every row below the cursor, so those rows count as passed.
  assign row_passed = passed_all | ((phase == PHASE_MAIN) & (update_row < cursor));

  // A full walk exports every row again, so it starts with no flag set.
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (!rst_n || clearing || (walk_start && !walk_flagged)) begin
        flags[row] <= 1'b0;
      end else if (update_valid && row_passed && update_row == ROW_BITS'(row)) begin
        flags[row] <= 1'b1;
      end else if (read_taken && reexport_pass && cursor == ROW_BITS'(row)) begin
        flags[row] <= 1'b0;
      end
    end
  end

endmodule
