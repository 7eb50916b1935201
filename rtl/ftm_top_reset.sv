// Reset pipeline from the rst_n pin to the top and its partitions.
module ftm_top_reset
  import ftm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             top_reset_n,
  output logic [BANKS-1:0] bank_reset_n,
  output logic             migrate_reset_n
);

  logic pin_reset_n;

  // One register per partition so that each reset net starts beside its partition.
  always_ff @(posedge clk) begin
    pin_reset_n     <= rst_n;
    top_reset_n     <= pin_reset_n;
    bank_reset_n    <= {BANKS{top_reset_n}};
    migrate_reset_n <= top_reset_n;
  end

endmodule
