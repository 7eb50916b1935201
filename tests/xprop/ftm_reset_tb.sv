// Four-state check that no control output of the top is unknown after reset.
`timescale 1ns/1ps
module ftm_reset_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [223:0] req_data = '0;
  logic         rsp_valid;
  logic [99:0]  rsp_data;
  logic         exp_valid;
  logic         exp_ready = 1'b1;
  logic         exp_last;
  logic [255:0] exp_data;
  logic         imp_valid = 1'b0;
  logic         imp_ready;
  logic         imp_last = 1'b0;
  logic [255:0] imp_data = '0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  integer       unknown = 0;
  integer       ready_seen = 0;

  ftm_top dut (.*);

  always #0.42015 clk = ~clk;

  // A bad start holds rst_n unknown, which the check must reject.
  initial begin
    rst_n = $test$plusargs("bad_reset") ? 1'bx : 1'b0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = $test$plusargs("bad_reset") ? 1'bx : 1'b1;
    repeat (400) @(posedge clk);
    if (unknown != 0 || ready_seen == 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs, req_ready seen high %0d times", unknown, ready_seen);
    end else begin
      $display("XCHECK PASS: no unknown control output in 400 cycles after reset");
    end
    $finish;
  end

  // CONTROL OUTPUTS
  // From the fifth edge of the reset on, every control output must be known.
  integer edges = 0;
  always @(posedge clk) begin
    edges <= edges + 1;
    if (edges >= 5) begin
      if ((^{req_ready, rsp_valid, exp_valid, exp_last, imp_ready}) === 1'bx) begin
        unknown <= unknown + 1;
        if (unknown < 5) begin
          $display("unknown at edge %0d: req_ready %b rsp_valid %b exp_valid %b exp_last %b imp_ready %b",
                   edges, req_ready, rsp_valid, exp_valid, exp_last, imp_ready);
        end
      end
      if (req_ready === 1'b1) begin
        ready_seen <= ready_seen + 1;
      end
    end
  end

endmodule
