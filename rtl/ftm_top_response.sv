// Flow response register at the pins, stage 10.
module ftm_top_response
  import ftm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,     // pin reset
  input  logic                     reset_n,
  input  logic                     response_valid,
  input  logic [RESPONSE_BITS-1:0] response_data,
  output logic                     rsp_valid,
  output logic [RESPONSE_BITS-1:0] rsp_data
);

  // The pin reset clears rsp_valid two cycles before the reset pipeline reaches the
  // stages behind it, so no response leaves once rst_n is seen low.
  always_ff @(posedge clk) begin
    rsp_valid <= rst_n & reset_n & response_valid;
    rsp_data  <= response_data;
  end

endmodule
