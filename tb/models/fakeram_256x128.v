// Behavioural model of the fakeram_256x128 macro: one port, read data one cycle after the access.
module fakeram_256x128 (
  output reg  [128-1:0] rd_out,
  input  wire [8-1:0] addr_in,
  input  wire          we_in,
  input  wire [128-1:0] wd_in,
  input  wire          clk,
  input  wire          ce_in
);

  reg [128-1:0] memory [0:256-1];

  // Read data is unknown after a cycle without an access, as in the macro.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
