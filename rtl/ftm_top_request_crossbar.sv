// Request crossbar register of one bank, placed beside the bank's port.
module ftm_top_request_crossbar
  import ftm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // stage 4 decision
  input  logic [1:0]             op,
  input  logic                   cached,
  input  logic                   entry,
  input  logic [1:0]             slot,
  input  logic                   drain,
  input  logic                   load,

  // flow op in stage 3
  input  logic [ROW_BITS-1:0]    row,
  input  logic [KEY_BITS-1:0]    key,
  input  logic [WAY_BITS-1:0]    way,
  input  logic [STATE_BITS-1:0]  state,
  input  logic                   action_write,
  input  logic [ACTION_BITS-1:0] action,

  // bank port
  output logic [1:0]             breq_op,
  output logic                   breq_cached,
  output logic                   breq_entry,
  output logic [1:0]             breq_slot,
  output logic                   breq_drain,
  output logic [ROW_BITS-1:0]    breq_row,
  output logic [KEY_BITS-1:0]    breq_key,
  output logic [WAY_BITS-1:0]    breq_way,
  output logic [STATE_BITS-1:0]  breq_state,
  output logic                   breq_action_write,
  output logic [ACTION_BITS-1:0] breq_action
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      breq_op     <= BANK_OP_NONE;
      breq_cached <= 1'b0;
      breq_entry  <= 1'b0;
      breq_slot   <= SLOT_IDLE;
      breq_drain  <= 1'b0;
    end else begin
      breq_op     <= op;
      breq_cached <= cached;
      breq_entry  <= entry;
      breq_slot   <= slot;
      breq_drain  <= drain;
    end
  end

  // DATA
  // Loaded only for a flow op to this bank.
  logic data_clk;

  ftm_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    breq_row          <= row;
    breq_key          <= key;
    breq_way          <= way;
    breq_state        <= state;
    breq_action_write <= action_write;
    breq_action       <= action;
  end

endmodule
