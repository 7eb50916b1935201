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
  phase_t              move_phase;
  logic                passed_all;
  logic [ROWS-1:0]     flags;
  logic                flags_wipe;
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
  assign reexport_pass = phase == PHASE_REEXPORT;
  assign cursor_wanted = (phase == PHASE_MAIN) | reexport_pass;
  assign read_taken    = walk_slot & cursor_wanted;
  assign walk_idle     = phase == PHASE_IDLE;
  assign walk_finished = phase == PHASE_DONE;

  // FLAGGED ROW SEARCH
  // The re-export pass moves the cursor from one flagged row straight to the next
  // above it, and a pass starts at the lowest flagged row of all. The search over
  // the flags is registered, and the flags set in that cycle and the next one are
  // compared in beside it, so a move sees every flag set before it. The cursor
  // stays put for at least four cycles between moves.
  logic                search_all;
  logic [15:0]         group_whole;
  logic [15:0]         group_part;
  logic [15:0]         index_above;
  logic [ROWS-1:0]     candidates;
  logic [ROW_BITS-1:0] found_row;
  logic                found_any;
  logic [ROW_BITS-1:0] last_set_row;
  logic                last_set;
  logic                last_in_range;
  logic                new_in_range;
  logic [ROW_BITS-1:0] move_row;
  logic                move_any;

  assign search_all = ~reexport_pass;

  // The range masks are registered as well, to keep the cursor's fanout off the
  // search, so the search follows a move two cycles later.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      group_whole[index] <= search_all | (4'(index) > cursor[7:4]);
      group_part[index]  <= ~search_all & (4'(index) == cursor[7:4]);
      index_above[index] <= 4'(index) > cursor[3:0];
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_candidates
    assign candidates[row] = flags[row] & (group_whole[row / 16] | (group_part[row / 16] & index_above[row % 16]));
  end

  always_ff @(posedge clk) begin
    {found_any, found_row} <= lowest_set(candidates);
    last_set               <= flag_set;
    last_set_row           <= update_row;
  end

  assign last_in_range = last_set & (search_all | (last_set_row > cursor));
  assign new_in_range  = flag_set & (search_all | (update_row > cursor));

  always_comb begin
    move_row = found_row;
    if (last_in_range && (!found_any || last_set_row < move_row)) begin
      move_row = last_set_row;
    end
    if (new_in_range && (!(found_any || last_in_range) || update_row < move_row)) begin
      move_row = update_row;
    end
  end

  assign move_any = found_any | last_in_range | new_in_range;

  always_comb begin
    move_phase = PHASE_DONE;
    if (move_any) move_phase = PHASE_REEXPORT;
  end

  assign next_wanted = (phase == PHASE_MAIN) ? (~&cursor | move_any) : (reexport_pass & move_any);

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      phase      <= PHASE_IDLE;
      cursor     <= '0;
      passed_all <= 1'b0;
    end else if (walk_start) begin
      if (walk_flagged) begin
        cursor <= move_row;
        phase  <= move_phase;
      end else begin
        cursor     <= '0;
        phase      <= PHASE_MAIN;
        passed_all <= 1'b0;
      end
    end else if (read_taken) begin
      if (reexport_pass || &cursor) begin
        cursor <= move_row;
        phase  <= move_phase;
      end else begin
        cursor <= cursor + 1'b1;
      end
      if (!reexport_pass && &cursor) begin
        passed_all <= 1'b1;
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
