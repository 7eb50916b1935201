// Flow request stages 1 to 3: pin register, decode, hash and bucket.
module ftm_top_request
  import ftm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,              // pin reset, for req_ready only
  input  logic                     reset_n,
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [REQUEST_BITS-1:0]  req_data,
  input  logic [SECRET_BITS-1:0]   hash_key,
  input  logic [BUCKET_BITS-1:0]   bucket_mask,
  input  logic                     walk_running,
  input  logic                     clear_idle_next,

  // configuration writes, stage 2
  output logic [3:0]               hash_key_write,
  output logic                     bucket_mask_write,
  output logic                     age_threshold_write,
  output logic                     tick_write,
  output logic                     walk_start_write,
  output logic [31:0]              config_data,

  // configuration writes, stage 4
  output logic                     error_inject_write,
  output logic [1:0]               error_inject_data,

  // stage 3
  output logic                     request_valid,
  output logic [1:0]               request_op,
  output logic [2:0]               request_status,
  output logic                     flow_valid,
  output logic                     flow_lookup,
  output logic [BUCKET_BITS-1:0]   flow_bucket,
  output logic [KEY_BITS-1:0]      flow_key,
  output logic [WAY_BITS-1:0]      flow_way,
  output logic [STATE_BITS-1:0]    flow_state,
  output logic                     flow_action_write,
  output logic [ACTION_BITS-1:0]   flow_action
);

  localparam int USED_BITS = REQ_DATA + 32;

  // STAGE 1
  logic                 stage1_valid;
  logic                 stage1_busy;       // a walk ran when the request was accepted
  logic [USED_BITS-1:0] stage1_data;
  logic                 accept;
  logic                 pin_config;
  logic                 pin_clearing_register;
  logic                 pin_busy;
  logic                 pin_clear_start;
  logic                 stage1_walk_start;

  assign accept                = req_valid & req_ready;
  assign pin_config            = req_data[REQ_OP +: 2] == OP_CONFIG;
  assign pin_clearing_register = req_data[REQ_REGISTER +: 4] <= REG_BUCKET_MASK;
  assign pin_busy              = walk_running | stage1_walk_start;
  assign pin_clear_start       = accept & pin_config & pin_clearing_register & ~pin_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    stage1_busy <= pin_busy;
    stage1_data <= req_data[USED_BITS-1:0];
  end

  // Ready drops on the edge that accepts a clearing CONFIG, before the decode sees it.
  always_ff @(posedge clk) begin
    req_ready <= rst_n & reset_n & clear_idle_next & ~pin_clear_start;
  end

  // STAGE 1 DECODE
  logic [1:0]  stage1_op;
  logic [3:0]  stage1_register;
  logic        stage1_config;
  logic        config_ready;
  logic [2:0]  config_status;
  logic [2:0]  stage1_status;

  assign stage1_op       = stage1_data[REQ_OP +: 2];
  assign stage1_register = stage1_data[REQ_REGISTER +: 4];
  assign stage1_config   = stage1_valid & (stage1_op == OP_CONFIG);
  assign config_data     = stage1_data[REQ_DATA +: 32];

  // registers 0 to 4 and 7 wait for the walk to end
  assign config_ready = ~stage1_busy | ((stage1_register > REG_BUCKET_MASK) & (stage1_register != REG_WALK_START));

  assign stage1_walk_start = stage1_config & (stage1_register == REG_WALK_START) & ~stage1_busy;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      hash_key_write[word] = stage1_config & config_ready & (stage1_register == 4'(word));
    end
  end

  assign bucket_mask_write   = stage1_config & config_ready & (stage1_register == REG_BUCKET_MASK);
  assign age_threshold_write = stage1_config & (stage1_register == REG_AGE_THRESHOLD);
  assign tick_write          = stage1_config & (stage1_register == REG_TICK);
  assign walk_start_write    = stage1_walk_start;

  always_comb begin
    if (stage1_register > REG_ERROR_INJECT) begin
      config_status = STATUS_ERROR;
    end else if (config_ready) begin
      config_status = STATUS_ACK;
    end else begin
      config_status = STATUS_BUSY;
    end
  end

  always_comb begin
    case (stage1_op)
      OP_LOOKUP:    stage1_status = STATUS_MISS;
      OP_WRITEBACK: stage1_status = STATUS_ACK;
      OP_CONFIG:    stage1_status = config_status;
      default:      stage1_status = STATUS_ERROR;
    endcase
  end

  // TOEPLITZ HASH
  logic [BUCKET_BITS-1:0] stage1_hash;

  ftm_toeplitz u_toeplitz (
    .key    (stage1_data[REQ_KEY +: KEY_BITS]),
    .secret (hash_key),
    .hash   (stage1_hash)
  );

  // STAGE 2
  logic                   stage2_valid;
  logic [1:0]             stage2_op;
  logic [2:0]             stage2_status;
  logic                   stage2_error_inject_write;
  logic [1:0]             stage2_error_inject_data;
  logic [BUCKET_BITS-1:0] stage2_hash;
  logic [KEY_BITS-1:0]    stage2_key;
  logic [WAY_BITS-1:0]    stage2_way;
  logic [STATE_BITS-1:0]  stage2_state;
  logic                   stage2_action_write;
  logic [ACTION_BITS-1:0] stage2_action;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid              <= 1'b0;
      stage2_error_inject_write <= 1'b0;
    end else begin
      stage2_valid              <= stage1_valid;
      stage2_error_inject_write <= stage1_config & (stage1_register == REG_ERROR_INJECT);
    end
  end

  always_ff @(posedge clk) begin
    stage2_op                <= stage1_op;
    stage2_status            <= stage1_status;
    stage2_error_inject_data <= config_data[1:0];
    stage2_hash              <= stage1_hash;
    stage2_key               <= stage1_data[REQ_KEY +: KEY_BITS];
    stage2_way               <= stage1_data[REQ_WAY +: WAY_BITS];
    stage2_state             <= stage1_data[REQ_STATE +: STATE_BITS];
    stage2_action_write      <= stage1_data[REQ_ACTION_WRITE];
    stage2_action            <= stage1_data[REQ_ACTION +: ACTION_BITS];
  end

  // STAGE 3
  logic stage2_flow;

  assign stage2_flow = (stage2_op == OP_LOOKUP) | (stage2_op == OP_WRITEBACK);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid      <= 1'b0;
      flow_valid         <= 1'b0;
      error_inject_write <= 1'b0;
    end else begin
      request_valid      <= stage2_valid;
      flow_valid         <= stage2_valid & stage2_flow;
      error_inject_write <= stage2_error_inject_write;
    end
  end

  // The bucket field of a response is zero for CONFIG and the reserved op.
  always_ff @(posedge clk) begin
    request_op        <= stage2_op;
    request_status    <= stage2_status;
    error_inject_data <= stage2_error_inject_data;
    flow_lookup       <= stage2_op == OP_LOOKUP;
    flow_bucket       <= stage2_flow ? (stage2_hash & bucket_mask) : '0;
    flow_key          <= stage2_key;
    flow_way          <= stage2_way;
    flow_state        <= stage2_state;
    flow_action_write <= stage2_action_write;
    flow_action       <= stage2_action;
  end

endmodule
