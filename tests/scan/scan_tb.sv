// Shifts a pseudo-random sequence and flushes of zeros and ones through every scan chain of a netlist.
module scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `DESIGN dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int                length [CHAINS];     // scan flops from the database, -1 if broken
  logic              polarity [CHAINS];   // 1 where the chain inverts
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] received [];
  logic [31:0]       lfsr [CHAINS];

  // EXPECTED CHAINS
  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    flops;
    int    inversions;
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = -2;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d", chain, flops, inversions) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        polarity[chain] = inversions[0];
      end
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == -2) begin
        $display("SCAN FAIL: chain %0d missing from %s", i, path);
        $finish;
      end
    end
  endtask

  function automatic string sense(logic inverting);
    string name;
    name = inverting ? "inverting" : "non-inverting";
    return name;
  endfunction

  // PATTERN
  function automatic logic next_bit(int chain);
    logic out;
    out = lfsr[chain][0];
    lfsr[chain] = lfsr[chain] >> 1;
    if (out) begin
      lfsr[chain] = lfsr[chain] ^ 32'h8020_0003;  // x^32 + x^22 + x^2 + x + 1
    end
    return out;
  endfunction

  initial begin
    int longest;
    int random_cycles;
    int flush_cycles;
    int ones_start;
    int total;
    int failed;
    int flops;

    read_chains();
    longest = 1;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] > longest) begin
        longest = length[i];
      end
      lfsr[i] = 32'hACE1_0001 + 32'h0101_0107 * i;
    end
    random_cycles = longest + MARGIN;
    flush_cycles = longest + MARGIN;
    ones_start = random_cycles + flush_cycles;
    total = ones_start + flush_cycles;
    sent = new[total];
    received = new[total];

    // SHIFT
    // scan_out is sampled and scan_in driven with the clock low, so entry k
    // of received follows exactly k rising edges.
    #1 scan_en = 1'b1;
    #9;
    for (int k = 0; k < total; k++) begin
      received[k] = scan_out;
      for (int i = 0; i < CHAINS; i++) begin
        if (k < random_cycles) begin
          sent[k][i] = next_bit(i);
        end else begin
          sent[k][i] = k >= ones_start;
        end
      end
      scan_in = sent[k];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // CHECK
    failed = 0;
    flops = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int    wrong;
      int    first_wrong;
      int    compared;
      int    last_change;
      string measured;
      string expected;

      // Length and polarity from the flush of ones
      last_change = -1;
      for (int k = 0; k < total; k++) begin
        if (received[k][i] !== received[total-1][i]) begin
          last_change = k;
        end
      end
      if ($isunknown(received[total-1][i]) || last_change < ones_start) begin
        measured = "no length measured";
      end else begin
        measured = $sformatf("measured %0d %s", last_change + 1 - ones_start, sense(!received[total-1][i]));
      end

      if (length[i] < 0) begin
        failed++;
        $display("FAIL chain %0d: broken in the database, %s", i, measured);
        continue;
      end
      // Every bit against the traced length and polarity
      wrong = 0;
      first_wrong = -1;
      compared = 0;
      for (int k = length[i]; k < total; k++) begin
        compared++;
        if (received[k][i] !== (sent[k-length[i]][i] ^ polarity[i])) begin
          if (wrong == 0) begin
            first_wrong = k;
          end
          wrong++;
        end
      end
      expected = $sformatf("%0d flops, %s", length[i], sense(polarity[i]));
      flops += length[i];
      if (wrong == 0) begin
        $display("PASS chain %0d: %s, %s, %0d bits compared", i, expected, measured, compared);
      end else begin
        failed++;
        $display("FAIL chain %0d: %s, %s, %0d of %0d bits wrong, first after %0d clocks",
                 i, expected, measured, wrong, compared, first_wrong);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d scan flops, %0d shift clocks", CHAINS, flops, total);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
