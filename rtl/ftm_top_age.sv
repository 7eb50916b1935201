// Age time base: a TICK prescaler and the 12-bit count now.
module ftm_top_age
  import ftm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  tick_write,
  input  logic [15:0]           tick_data,
  output logic [STAMP_BITS-1:0] age_now
);

  localparam logic [15:0] TICK_RESET_LIMIT = 16'd1189;   // TICK of 1190 cycles

  logic [15:0] tick_limit;   // TICK minus one, 0 for a TICK of 0 or 1
  logic [15:0] prescaler;

  // TICK REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_limit <= TICK_RESET_LIMIT;
    end else if (tick_write) begin
      tick_limit <= (tick_data == 16'd0) ? 16'd0 : tick_data - 16'd1;
    end
  end

  // PRESCALER AND COUNT
  // A TICK write restarts the prescaler, so the next tick comes a full TICK later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prescaler <= 16'd0;
      age_now   <= '0;
    end else if (tick_write) begin
      prescaler <= 16'd0;
    end else if (prescaler == tick_limit) begin
      prescaler <= 16'd0;
      age_now   <= age_now + 1'b1;
    end else begin
      prescaler <= prescaler + 16'd1;
    end
  end

endmodule
