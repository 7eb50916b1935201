// Stage 4 slot schedule: row cache tags, free-slot use and walk drains.
module ftm_top_scheduler
  import ftm_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          clear_pulse,
  input  logic                          background_block,

  // flow op in stage 3
  input  logic                          flow_valid,
  input  logic                          flow_lookup,
  input  logic [1:0]                    flow_bank,
  input  logic [ROW_BITS-1:0]           flow_row,

  // partition status
  input  logic [BANKS-1:0]              bank_pending,
  input  logic [BANKS-1:0]              bank_walk_want,
  input  logic                          walk_enable,
  input  logic [BANKS-1:0]              insert_request,

  // stage 4 decisions per bank
  output logic [BANKS-1:0][1:0]         bank_op,
  output logic [BANKS-1:0]              bank_cached,
  output logic [BANKS-1:0]              bank_entry,
  output logic [BANKS-1:0][1:0]         bank_slot,
  output logic [BANKS-1:0]              bank_drain,
  output logic [BANKS-1:0]              bank_load,
  output logic [BANKS-1:0]              insert_issued
);

  // STATUS REGISTERS
  logic [BANKS-1:0] pending;
  logic [BANKS-1:0] walk_want;
  logic             enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending   <= '0;
      walk_want <= '0;
      enable    <= 1'b0;
    end else begin
      pending   <= bank_pending;
      walk_want <= bank_walk_want;
      enable    <= walk_enable;
    end
  end

  // CACHE TAGS AND FREE SLOTS
  logic [BANKS-1:0]      lookup;
  logic [BANKS-1:0]      drain_candidate;
  logic [1:0]            drain_choice;
  logic                  drain_any;
  logic [BANKS-1:0]      walk_issued;
  logic [BANKS-1:0][2:0] drains_owed;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [ROW_BITS-1:0] tag [2];
    logic [1:0]          tag_valid;
    logic [1:0]          tag_hit;
    logic                least_recent;   // entry replaced next
    logic                target;
    logic                free;

    assign target       = flow_valid & (flow_bank == 2'(bank));
    assign lookup[bank] = target & flow_lookup;
    assign tag_hit[0]   = tag_valid[0] & (tag[0] == flow_row);
    assign tag_hit[1]   = tag_valid[1] & (tag[1] == flow_row);

    assign bank_cached[bank] = lookup[bank] & (|tag_hit);
    assign bank_entry[bank]  = tag_hit[0] ? 1'b0 : (tag_hit[1] ? 1'b1 : least_recent);
    assign bank_load[bank]   = target;

    always_ff @(posedge clk) begin
      if (!reset_n || clear_pulse) begin
        tag_valid    <= 2'b00;
        least_recent <= 1'b0;
      end else if (lookup[bank]) begin
        least_recent <= ~bank_entry[bank];
        if (!bank_cached[bank]) begin
          tag_valid[bank_entry[bank]] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (lookup[bank] && !bank_cached[bank]) begin
        tag[bank_entry[bank]] <= flow_row;
      end
    end

    assign free = (~target | bank_cached[bank]) & ~background_block & ~pending[bank];

    assign insert_issued[bank] = free & insert_request[bank];
    // A walker read needs every drain of the last row sent. Four drains take at least
    // four cycles, by which time the bank's registered walk_want, taken through one more
    // register here, already shows the last read.
    assign walk_issued[bank]   = free & ~insert_request[bank] & walk_want[bank] & enable &
                                 (drains_owed[bank] == 3'd0);

    assign bank_slot[bank] = insert_issued[bank] ? SLOT_INSERT : (walk_issued[bank] ? SLOT_WALK : SLOT_IDLE);

    assign bank_op[bank] = !target ? BANK_OP_NONE : (flow_lookup ? BANK_OP_LOOKUP : BANK_OP_WRITEBACK);

    // The first drain can go with the walker read, since both reach the bank's stage 7
    // in the same cycle.
    assign drain_candidate[bank] = ((drains_owed[bank] != 3'd0) | walk_issued[bank]) & ~lookup[bank] &
                                   enable & ~background_block;
    assign bank_drain[bank]      = drain_any & (drain_choice == 2'(bank));

    // A walker read leaves WAYS drains owed to its bank.
    always_ff @(posedge clk) begin
      if (!reset_n || clear_pulse) begin
        drains_owed[bank] <= 3'd0;
      end else if (walk_issued[bank]) begin
        drains_owed[bank] <= 3'(WAYS) - 3'(bank_drain[bank]);
      end else if (bank_drain[bank]) begin
        drains_owed[bank] <= drains_owed[bank] - 3'd1;
      end
    end
  end

  // DRAINS
  // One drain per cycle over all banks, round robin, never onto a bank bus that carries
  // a lookup response in the same stage, and only while the migration partition has room.
  logic [1:0] drain_pointer;

  assign drain_any = |drain_candidate;

  always_comb begin
    drain_choice = drain_pointer;
    for (int step = BANKS - 1; step >= 0; step--) begin
      if (drain_candidate[2'(drain_pointer + 2'(step))]) begin
        drain_choice = drain_pointer + 2'(step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear_pulse) begin
      drain_pointer <= 2'd0;
    end else if (drain_any) begin
      drain_pointer <= drain_choice + 2'd1;
    end
  end

endmodule
