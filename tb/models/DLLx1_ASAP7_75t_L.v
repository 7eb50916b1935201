// Behavioural model of the PDK's low-transparent latch, for the project's own simulations.
module DLLx1_ASAP7_75t_L (
  output reg  Q,
  input  wire D,
  input  wire CLK
);

  always @(CLK or D) begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
