// Configuration registers, walk state and table clear sequencing.
module ftm_top_config
  import ftm_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // writes from the decode
  input  logic [3:0]             hash_key_write,
  input  logic                   bucket_mask_write,
  input  logic                   age_threshold_write,
  input  logic                   walk_start_write,
  input  logic [31:0]            config_data,
  input  logic                   error_inject_write,
  input  logic [1:0]             error_inject_data,

  // walk end and clear status
  input  logic                   export_valid,
  input  logic                   export_ready,
  input  logic                   export_last,
  input  logic [BANKS-1:0]       bank_clearing,

  // registers
  output logic [SECRET_BITS-1:0] hash_key,
  output logic [BUCKET_BITS-1:0] bucket_mask,
  output logic [STAMP_BITS-1:0]  age_threshold,
  output logic [1:0]             error_inject,

  // pulses to the partitions
  output logic                   clear_pulse,
  output logic                   walk_start_pulse,
  output logic                   walk_flagged_pulse,

  // state for the request port and the scheduler
  output logic                   walk_running,
  output logic                   clear_idle_next,
  output logic                   background_block,
  output logic                   insert_block
);

  localparam logic [SECRET_BITS-1:0] HASH_KEY_RESET = 128'h43a38fb0_4167253d_255b0ec2_6d5a56da;

  // The clear waits until every earlier op has left the banks' access stage, and until
  // the insert status of an insert read issued just before the decode has reached the
  // migration partition ahead of its cfg_clear.
  localparam int CLEAR_DELAY = 12;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hash_key      <= HASH_KEY_RESET;
      bucket_mask   <= '1;
      age_threshold <= AGE_HALF;
      error_inject  <= 2'b00;
    end else begin
      for (int word = 0; word < 4; word++) begin
        if (hash_key_write[word]) begin
          hash_key[32*word +: 32] <= config_data;
        end
      end
      if (bucket_mask_write) begin
        bucket_mask <= config_data[BUCKET_BITS-1:0];
      end
      if (age_threshold_write) begin
        age_threshold <= (config_data[STAMP_BITS-1:0] > AGE_HALF) ? AGE_HALF : config_data[STAMP_BITS-1:0];
      end
      if (error_inject_write) begin
        error_inject <= error_inject_data;
      end
    end
  end

  // WALK
  // The walk ends on the edge that hands its end-of-walk record to the export stream.
  logic walk_end;

  assign walk_end = export_valid & export_ready & export_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_running       <= 1'b0;
      walk_start_pulse   <= 1'b0;
      walk_flagged_pulse <= 1'b0;
    end else begin
      walk_running       <= walk_start_write | (walk_running & ~walk_end);
      walk_start_pulse   <= walk_start_write;
      walk_flagged_pulse <= walk_start_write & config_data[0];
    end
  end

  // CLEAR SEQUENCE
  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_DRAIN,
    CLEAR_WAIT
  } clear_state_t;

  clear_state_t     clear_state;
  clear_state_t     clear_state_next;
  logic [3:0]       clear_count;
  logic [BANKS-1:0] clearing;           // registered brsp_clearing
  logic [BANKS-1:0] clearing_seen;
  logic             clear_start;
  logic             clear_done;
  logic             clear_pulse_delayed;

  assign clear_start = (|hash_key_write) | bucket_mask_write;
  assign clear_done  = (&clearing_seen) & ~(|clearing);

  always_comb begin
    clear_state_next = clear_state;
    case (clear_state)
      CLEAR_IDLE: begin
        if (clear_start) begin
          clear_state_next = CLEAR_DRAIN;
        end
      end
      CLEAR_DRAIN: begin
        if (clear_count == 4'd0) begin
          clear_state_next = CLEAR_WAIT;
        end
      end
      default: begin
        if (clear_done) begin
          clear_state_next = CLEAR_IDLE;
        end
      end
    endcase
  end

  // After reset the banks report clearing from their own reset, so the wait starts seen.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_state         <= CLEAR_WAIT;
      clear_count         <= 4'd0;
      clearing            <= '1;
      clearing_seen       <= '1;
      clear_pulse         <= 1'b0;
      clear_pulse_delayed <= 1'b0;
    end else begin
      clear_state         <= clear_state_next;
      clearing            <= bank_clearing;
      clear_pulse         <= (clear_state == CLEAR_DRAIN) & (clear_count == 4'd0);
      clear_pulse_delayed <= clear_pulse;
      if (clear_state == CLEAR_IDLE) begin
        clear_count <= 4'(CLEAR_DELAY - 1);
      end else if (clear_count != 4'd0) begin
        clear_count <= clear_count - 4'd1;
      end
      if (clear_state == CLEAR_WAIT) begin
        clearing_seen <= clearing_seen | clearing;
      end else begin
        clearing_seen <= '0;
      end
    end
  end

  assign clear_idle_next  = clear_state_next == CLEAR_IDLE;
  assign background_block = clear_state != CLEAR_IDLE;

  // An insert sent by the migration partition before it sees cfg_clear is dropped here,
  // because the partition drops it too.
  assign insert_block = (clear_state == CLEAR_DRAIN) | clear_pulse | clear_pulse_delayed;

endmodule
