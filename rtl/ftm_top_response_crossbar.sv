// Response crossbar: schedule delay line and the stage 9 registers of both outputs.
module ftm_top_response_crossbar
  import ftm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  // request in stage 3 and drain choice for stage 4
  input  logic                                 request_valid,
  input  logic [1:0]                           request_op,
  input  logic [2:0]                           request_status,
  input  logic [BUCKET_BITS-1:0]               request_bucket,
  input  logic [BANKS-1:0]                     drain,

  // bank outputs
  input  logic [BANKS-1:0][BANK_DATA_BITS-1:0] bank_data,
  input  logic [BANKS-1:0]                     bank_walk_done,
  input  logic [BANKS-1:0]                     bank_insert_done,
  input  logic [BANKS-1:0]                     bank_insert_reject,
  input  logic [BANKS-1:0]                     bank_insert_landed,

  // output 0, flow response
  output logic                                 response_valid,
  output logic [RESPONSE_BITS-1:0]             response_data,

  // output 1, walk entries and status to the migration partition
  output logic                                 walk_valid,
  output logic [BANK_DATA_BITS-1:0]            walk_data,
  output logic [1:0]                           walk_bank,
  output logic [BANKS-1:0]                     walk_done,
  output logic [BANKS-1:0]                     insert_done,
  output logic [BANKS-1:0]                     insert_reject,
  output logic [BANKS-1:0]                     insert_landed
);

  localparam int FIRST = 4;   // stages of the delay line, 4 to 8
  localparam int LAST  = 8;
  localparam int LOOKUP_BITS = RSP_BUCKET;

  // DELAY LINE
  logic [LAST:FIRST]                  delay_valid;
  logic [LAST:FIRST][1:0]             delay_op;
  logic [LAST:FIRST][2:0]             delay_status;
  logic [LAST:FIRST][BUCKET_BITS-1:0] delay_bucket;
  logic [LAST:FIRST]                  delay_drain;
  logic [LAST:FIRST][1:0]             delay_drain_bank;
  logic [1:0]                         drain_bank;

  assign drain_bank = {drain[3] | drain[2], drain[3] | drain[1]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      delay_valid <= '0;
      delay_drain <= '0;
    end else begin
      delay_valid <= {delay_valid[LAST-1:FIRST], request_valid};
      delay_drain <= {delay_drain[LAST-1:FIRST], |drain};
    end
  end

  always_ff @(posedge clk) begin
    delay_op         <= {delay_op[LAST-1:FIRST], request_op};
    delay_status     <= {delay_status[LAST-1:FIRST], request_status};
    delay_bucket     <= {delay_bucket[LAST-1:FIRST], request_bucket};
    delay_drain_bank <= {delay_drain_bank[LAST-1:FIRST], drain_bank};
  end

  // BANK SELECT
  logic [LOOKUP_BITS-1:0]    selected_response;
  logic [BANK_DATA_BITS-1:0] selected_walk;

  assign selected_response = lookup_word(delay_bucket[LAST][1:0]);
  assign selected_walk     = bank_word(delay_drain_bank[LAST]);

  function automatic logic [BANK_DATA_BITS-1:0] bank_word(input logic [1:0] bank);
    if (bank[1]) begin
      bank_word = bank[0] ? bank_data[3] : bank_data[2];
    end else begin
      bank_word = bank[0] ? bank_data[1] : bank_data[0];
    end
  endfunction

  function automatic logic [LOOKUP_BITS-1:0] lookup_word(input logic [1:0] bank);
    if (bank[1]) begin
      lookup_word = bank[0] ? bank_data[3][LOOKUP_BITS-1:0] : bank_data[2][LOOKUP_BITS-1:0];
    end else begin
      lookup_word = bank[0] ? bank_data[1][LOOKUP_BITS-1:0] : bank_data[0][LOOKUP_BITS-1:0];
    end
  endfunction

  // OUTPUT 0
  // A LOOKUP takes the fields of its bank, every other op the status formed in the top.
  logic [LOOKUP_BITS-1:0] response_fields;

  always_comb begin
    if (delay_op[LAST] == OP_LOOKUP) begin
      response_fields = selected_response;
    end else begin
      response_fields = {{(LOOKUP_BITS-3){1'b0}}, delay_status[LAST]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= delay_valid[LAST];
    end
  end

  always_ff @(posedge clk) begin
    response_data <= {{(RESPONSE_BITS-RSP_OP-2){1'b0}}, delay_op[LAST], delay_bucket[LAST], response_fields};
  end

  // OUTPUT 1
  logic walk_clk;

  ftm_clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (delay_drain[LAST]),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_data <= selected_walk;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_valid <= 1'b0;
      walk_bank  <= 2'd0;
    end else begin
      walk_valid <= delay_drain[LAST];
      walk_bank  <= delay_drain_bank[LAST];
    end
  end

  // STATUS
  // One register, as on the walk entries, so that walk_done never runs ahead of the data.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_done     <= '1;
      insert_done   <= '0;
      insert_reject <= '0;
      insert_landed <= '0;
    end else begin
      walk_done     <= bank_walk_done;
      insert_done   <= bank_insert_done;
      insert_reject <= bank_insert_reject;
      insert_landed <= bank_insert_landed;
    end
  end

endmodule
