// Insert forwarding from the migration partition to the bank it names.
module ftm_top_insert
  import ftm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   clear_pulse,
  input  logic                   insert_block,

  // from the migration partition
  input  logic                   mins_valid,
  input  logic [1:0]             mins_bank,
  input  logic [ROW_BITS-1:0]    mins_row,
  input  logic [ENTRY_BITS-1:0]  mins_entry,

  // to the banks and the scheduler
  input  logic [BANKS-1:0]       insert_issued,
  output logic [BANKS-1:0]       insert_valid,
  output logic [ROW_BITS-1:0]    insert_row,
  output logic [ENTRY_BITS-1:0]  insert_entry,
  output logic [BANKS-1:0]       insert_request
);

  logic             accept;
  logic [BANKS-1:0] accept_bank;

  assign accept = mins_valid & ~insert_block;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      accept_bank[bank] = accept & (mins_bank == 2'(bank));
    end
  end

  // VALID AND REQUEST
  // The request stays until the scheduler has given the bank its insert read.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      insert_valid   <= '0;
      insert_request <= '0;
    end else begin
      insert_valid <= accept_bank;
      if (clear_pulse) begin
        insert_request <= '0;
      end else begin
        insert_request <= accept_bank | (insert_request & ~insert_issued);
      end
    end
  end

  // DATA
  logic data_clk;

  ftm_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    insert_row   <= mins_row;
    insert_entry <= mins_entry;
  end

endmodule
