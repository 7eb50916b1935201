// Behavioural model of the fakeram7_64x256 macro: one port, read data one cycle after the access.
module fakeram7_64x256 (
  output reg  [256-1:0] rd_out,
  input  wire [6-1:0] addr_in,
  input  wire          we_in,
  input  wire [256-1:0] wd_in,
  input  wire          clk,
  input  wire          ce_in
);

  reg [256-1:0] memory [0:64-1];

  // Read data is unknown after a cycle without an access, as in the macro.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
