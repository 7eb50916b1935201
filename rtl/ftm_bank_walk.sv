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
  output logic                next_wanted,     // so does the row after it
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

  phase_t              phase;
  logic                passed_all;
  logic [ROWS-1:0]     flags;
  logic                flags_wipe;
  logic                cursor_flag;
  logic                next_flag;
  logic [ROW_BITS-1:0] cursor_ahead;
  logic [ROW_BITS-1:0] cursor_next_ahead;
  logic                read_taken;
  logic                step;
  logic                row_passed;
  logic                flag_set;

  // CURSOR
  assign reexport_pass = phase == PHASE_REEXPORT;
  assign cursor_wanted = (phase == PHASE_MAIN) | (reexport_pass & cursor_flag);
  assign read_taken    = walk_slot & cursor_wanted;
  assign step          = read_taken | (reexport_pass & ~cursor_flag);
  assign walk_idle     = phase == PHASE_IDLE;
  assign walk_finished = phase == PHASE_DONE;
  assign cursor_ahead  = cursor + 1'b1;
  assign cursor_next_ahead = cursor + 2'd2;

  // The main pass reads the next row whatever its flag. The first row of the
  // re-export pass is left out, since the pass change waits for the flags.
  assign next_wanted = ~&cursor & ((phase == PHASE_MAIN) | (reexport_pass & next_flag));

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
      cursor <= cursor_ahead;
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
  assign flag_set   = update_valid & row_passed;

  // A full walk exports every row again, so it starts with no flag set. The wipe
  // comes one cycle after the clear or walk start to keep the 256 loads off those
  // paths, and no flag can be set in that cycle because no row counts as passed.
  always_ff @(posedge clk) begin
    flags_wipe <= clearing | (walk_start & ~walk_flagged);
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (flags_wipe) begin
        flags[row] <= 1'b0;
      end else if (flag_set && update_row == ROW_BITS'(row)) begin
        flags[row] <= 1'b1;
      end else if (read_taken && reexport_pass && cursor == ROW_BITS'(row)) begin
        flags[row] <= 1'b0;
      end
    end
  end

  // Flags at the cursor and the row after it, formed a cycle ahead for the rows the
  // cursor moves to, so that no 256-way select sits in front of the macro address.
  always_ff @(posedge clk) begin
    if (!rst_n || clearing || flags_wipe) begin
      cursor_flag <= 1'b0;
      next_flag   <= 1'b0;
    end else if (walk_start) begin
      cursor_flag <= flags[0] | (flag_set & update_row == '0);
      next_flag   <= flags[1] | (flag_set & update_row == ROW_BITS'(1));
    end else if (step) begin
      cursor_flag <= next_flag | (flag_set & update_row == cursor_ahead);
      next_flag   <= flags[cursor_next_ahead] | (flag_set & update_row == cursor_next_ahead);
    end else begin
      cursor_flag <= cursor_flag | (flag_set & update_row == cursor);
      next_flag   <= next_flag | (flag_set & update_row == cursor_ahead);
    end
  end

endmodule
