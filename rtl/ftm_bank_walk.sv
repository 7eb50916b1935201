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
  output logic                next_wanted,     // a read of it leaves another to do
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
  phase_t              first_phase;
  phase_t              next_phase;
  logic                passed_all;
  logic [ROWS-1:0]     flags;
  logic [ROWS-1:0]     flags_seen;
  logic [ROWS-1:0]     rows_above;
  logic                flags_wipe;
  logic [ROW_BITS-1:0] first_flagged;
  logic                first_any;
  logic [ROW_BITS-1:0] next_flagged;
  logic                next_any;
  logic                read_taken;
  logic                row_passed;
  logic                flag_set;

  // Lowest set bit of 256, as a priority over 16 groups of 16.
  function automatic logic [8:0] lowest_set(input logic [ROWS-1:0] bits);
    logic [15:0]      group_any;
    logic [15:0][3:0] group_low;
    lowest_set = '0;
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |bits[16*group +: 16];
      group_low[group] = '0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (bits[16*group + bit_index]) group_low[group] = 4'(bit_index);
      end
    end
    for (int group = 15; group >= 0; group--) begin
      if (group_any[group]) lowest_set = {1'b1, 4'(group), group_low[group]};
    end
  endfunction

  // CURSOR
  // The re-export pass moves the cursor from one flagged row to the next in one
  // step. Both targets are registered a cycle ahead from the flags of that cycle,
  // since walker reads are at least four cycles apart and the cursor stays put
  // in between.
  assign reexport_pass = phase == PHASE_REEXPORT;
  assign cursor_wanted = (phase == PHASE_MAIN) | reexport_pass;
  assign read_taken    = walk_slot & cursor_wanted;
  assign walk_idle     = phase == PHASE_IDLE;
  assign walk_finished = phase == PHASE_DONE;
  assign next_wanted   = (phase == PHASE_MAIN) ? (~&cursor | first_any) : (reexport_pass & next_any);

  for (genvar row = 0; row < ROWS; row++) begin : g_rows
    assign flags_seen[row] = flags[row] | (flag_set & update_row == ROW_BITS'(row));
    assign rows_above[row] = ROW_BITS'(row) > cursor;
  end

  always_ff @(posedge clk) begin
    {first_any, first_flagged} <= lowest_set(flags_seen);
    {next_any, next_flagged}   <= lowest_set(flags_seen & rows_above);
  end

  always_comb begin
    first_phase = PHASE_DONE;
    next_phase  = PHASE_DONE;
    if (first_any) first_phase = PHASE_REEXPORT;
    if (next_any) next_phase = PHASE_REEXPORT;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      phase      <= PHASE_IDLE;
      cursor     <= '0;
      passed_all <= 1'b0;
    end else if (walk_start) begin
      if (walk_flagged) begin
        cursor <= first_flagged;
        phase  <= first_phase;
      end else begin
        cursor     <= '0;
        phase      <= PHASE_MAIN;
        passed_all <= 1'b0;
      end
    end else if (read_taken) begin
      if (reexport_pass) begin
        cursor <= next_flagged;
        phase  <= next_phase;
      end else if (&cursor) begin
        cursor     <= first_flagged;
        phase      <= first_phase;
        passed_all <= 1'b1;
      end else begin
        cursor <= cursor + 1'b1;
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

endmodule
