// Export ordering, staging buffer and output register of the migration partition.
module ftm_migrate_export
  import ftm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   stream_rst_n,     // rst_n pin, not pipelined
  input  logic                   scan_en,

  output logic                   exp_valid,
  input  logic                   exp_ready,
  output logic                   exp_last,
  output logic [RECORD_BITS-1:0] exp_data,

  input  logic                   walk_active,
  input  logic                   walk_valid,
  input  logic [SELECT_COPIES-1:0] walk_select,     // copies of walk_valid, one per SELECT_WIDTH bits
  input  logic [RECORD_BITS-1:0] walk_record,
  input  logic                   end_valid,
  input  logic [RECORD_BITS-1:0] end_record,
  output logic                   end_commit,
  output logic                   end_taken,

  input  logic                   return_valid,
  input  logic [RECORD_BITS-1:0] return_record,
  output logic                   return_commit,

  output logic                   mwalk_enable
);

  localparam int DEPTH = 64;

  // Returned import records and the end-of-walk record may be written into the
  // buffer only below this fill, which keeps room for the walk entries already
  // in flight from the banks.
  localparam int SHARED_LIMIT = DEPTH - 16;

  // QUEUE STATE
  // The queue runs, oldest first, through the output register, the skid
  // register, a buffer read in flight and the staging buffer.
  (* keep *) logic        output_valid;
  logic                   skid_valid;
  logic [RECORD_BITS-1:0] skid_data;
  logic                   read_pending;
  logic [5:0]             write_pointer;
  logic [5:0]             read_pointer;
  logic [6:0]             fill;
  logic [RECORD_BITS-1:0] read_data;

  logic                   buffer_empty;
  logic                   bypass_open;
  logic                   read_room;
  logic                   read_wanted;
  logic                   shared_open;

  assign buffer_empty = fill == 7'd0;
  assign bypass_open  = buffer_empty & !read_pending & !skid_valid;
  assign read_room    = (32'(output_valid) + 32'(skid_valid) + 32'(read_pending)) <= 1;
  assign read_wanted  = !buffer_empty & read_room;
  assign shared_open  = bypass_open | (!read_wanted & (fill < 7'(SHARED_LIMIT)));

  // COMMIT ORDER
  // Walk entries arrive without back-pressure and always go first.
  logic                   commit_valid;
  logic [RECORD_BITS-1:0] commit_record;

  assign end_commit    = end_valid & !walk_valid & shared_open;
  assign return_commit = return_valid & !walk_valid & !end_valid & shared_open;
  assign commit_valid  = walk_valid | end_commit | return_commit;

  always_comb begin
    for (int index = 0; index < RECORD_BITS; index++) begin
      if (walk_select[index / SELECT_WIDTH]) begin
        commit_record[index] = walk_record[index];
      end else if (end_valid) begin
        commit_record[index] = end_record[index];
      end else begin
        commit_record[index] = return_record[index];
      end
    end
  end

  // STAGING BUFFER ACCESS
  // A write always wins the single port, reads take the other cycles.
  logic buffer_write;
  logic buffer_read;
  logic bypass;

  assign bypass       = commit_valid & bypass_open;
  assign buffer_write = commit_valid & !bypass_open;
  assign buffer_read  = read_wanted & !buffer_write;

  ftm_staging_ram u_staging (
    .clk        (clk),
    .enable     (buffer_write | buffer_read),
    .write      (buffer_write),
    .address    (buffer_write ? write_pointer : read_pointer),
    .write_data (commit_record),
    .read_data  (read_data)
  );

  logic [6:0] fill_next;

  assign fill_next = fill + 7'(buffer_write) - 7'(buffer_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      read_pending  <= 1'b0;
    end else begin
      if (buffer_write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (buffer_read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      fill         <= fill_next;
      read_pending <= buffer_read;
    end
  end

  // OUTPUT AND SKID REGISTERS
  // Only the output register's load depends on exp_ready. Every other decision
  // uses registered state, and the read condition above keeps room in the two
  // registers for whatever arrives.
  logic                   incoming_valid;
  logic [RECORD_BITS-1:0] incoming_data;
  logic                   output_free;
  logic                   output_load;
  logic [RECORD_BITS-1:0] output_next;
  logic                   output_clock;
  logic                   skid_clock;

  assign incoming_valid = read_pending | bypass;
  assign incoming_data  = read_pending ? read_data : commit_record;
  assign output_free    = !output_valid | exp_ready;
  assign output_load    = output_free & (skid_valid | incoming_valid);
  assign output_next    = skid_valid ? skid_data : incoming_data;

  ftm_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  ftm_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (incoming_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge output_clock) begin
    exp_data <= output_next;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= incoming_data;
  end

  // The output flags close on the first edge that samples the rst_n pin low
  // (interface specification, section Reset); the partition's own reset
  // comes three edges later. Each port is driven by a register of its own,
  // kept apart from the copy that the partition reads, so that the port's
  // wire carries no other load.
  // Both copies carry the keep attribute: synthesis merges a kept register
  // with an equal one that is not kept.
  (* keep *) logic output_last;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || !stream_rst_n) begin
      output_valid <= 1'b0;
      output_last  <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (output_free) begin
      output_valid <= skid_valid | incoming_valid;
      output_last  <= (skid_valid | incoming_valid) & output_next[REC_END_OF_WALK];
      skid_valid   <= skid_valid & incoming_valid;
    end else begin
      skid_valid   <= skid_valid | incoming_valid;
    end
  end

  (* keep *) logic port_valid;
  (* keep *) logic port_last;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || !stream_rst_n) begin
      port_valid <= 1'b0;
      port_last  <= 1'b0;
    end else if (output_free) begin
      port_valid <= skid_valid | incoming_valid;
      port_last  <= (skid_valid | incoming_valid) & output_next[REC_END_OF_WALK];
    end
  end

  assign exp_valid = port_valid;
  assign exp_last  = port_last;

  assign end_taken = output_valid & output_last & exp_ready;

  // WALK ENABLE
  // Drains pause while the buffer holds records, and while a returned import
  // record waits, so that it finds a cycle free of walk entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mwalk_enable <= 1'b0;
    end else begin
      mwalk_enable <= walk_active & !end_taken & (fill_next == 7'd0) & !return_valid;
    end
  end

endmodule
