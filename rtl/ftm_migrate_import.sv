// Import stream registers, staging buffer and clear hold-off of the migration partition.
module ftm_migrate_import
  import ftm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   stream_rst_n,     // rst_n pin, not pipelined
  input  logic                   scan_en,

  input  logic                   imp_valid,
  output logic                   imp_ready,
  input  logic                   imp_last,
  input  logic [RECORD_BITS-1:0] imp_data,

  input  logic                   clear,            // registered cfg_clear
  output logic                   clearing,

  output logic                   record_valid,
  output logic [RECORD_BITS-1:0] record_data,      // import record, imp_last in bit REC_END_OF_IMPORT
  output logic                   record_fresh,     // held for a cycle, so its hash is registered
  input  logic                   record_take
);

  localparam int DEPTH = 64;

  // A clear after reset or cfg_clear ends within 300 cycles of its start, so
  // the stream is held off that long. Inserts wait for the same window.
  localparam int CLEAR_CYCLES = 300;

  // Ready is registered, so up to two more records can land after it falls.
  localparam int READY_LIMIT = DEPTH - 2;

  // PORT REGISTERS
  logic                   arrive_valid;
  logic                   arrive_last;
  logic [RECORD_BITS-1:0] arrive_data;
  logic                   ready_seen;
  logic                   accepted;
  logic                   arrive_clock;
  (* keep *) logic        ready;            // the partition's copy of imp_ready, see READY
  ftm_clock_gate u_arrive_gate (
    .clk       (clk),
    .enable    (imp_valid),
    .scan_en   (scan_en),
    .gated_clk (arrive_clock)
  );

  always_ff @(posedge arrive_clock) begin
    arrive_data <= imp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
      arrive_last  <= 1'b0;
      ready_seen   <= 1'b0;
    end else begin
      arrive_valid <= imp_valid;
      arrive_last  <= imp_last;
      ready_seen   <= ready;
    end
  end

  assign accepted = arrive_valid & ready_seen;

  // Bits 255:176 of an import record carry nothing for the insert, so the
  // last flag travels in the end-of-import position.
  logic [RECORD_BITS-1:0] arrive_record;

  always_comb begin
    arrive_record                    = arrive_data;
    arrive_record[REC_END_OF_IMPORT] = arrive_last;
  end

  // STAGING BUFFER ACCESS
  logic                   read_pending;
  logic [5:0]             write_pointer;
  logic [5:0]             read_pointer;
  logic [6:0]             fill;
  logic [RECORD_BITS-1:0] read_data;
  logic                   record_free;
  logic                   buffer_empty;
  logic                   bypass;
  logic                   buffer_write;
  logic                   buffer_read;

  assign record_free  = !record_valid | record_take;
  assign buffer_empty = fill == 7'd0;
  assign bypass       = accepted & buffer_empty & !read_pending & record_free;
  assign buffer_write = accepted & !bypass;
  assign buffer_read  = !buffer_empty & !buffer_write & !read_pending & record_free;

  ftm_staging_ram u_staging (
    .clk        (clk),
    .enable     (buffer_write | buffer_read),
    .write      (buffer_write),
    .address    (buffer_write ? write_pointer : read_pointer),
    .write_data (arrive_record),
    .read_data  (read_data)
  );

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
      fill         <= fill + 7'(buffer_write) - 7'(buffer_read);
      read_pending <= buffer_read;
    end
  end

  // INSERT REGISTER
  logic record_load;
  logic record_clock;

  assign record_load = read_pending | bypass;

  ftm_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_load),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_data <= read_pending ? read_data : arrive_record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_fresh <= 1'b0;
    end else begin
      if (record_load) begin
        record_valid <= 1'b1;
      end else if (record_take) begin
        record_valid <= 1'b0;
      end
      record_fresh <= record_valid & !record_load & !record_take;
    end
  end

  // CLEAR WINDOW
  logic [8:0] clear_count;
  logic [8:0] clear_count_next;

  always_comb begin
    if (clear) begin
      clear_count_next = 9'(CLEAR_CYCLES);
    end else if (clear_count != 9'd0) begin
      clear_count_next = clear_count - 9'd1;
    end else begin
      clear_count_next = clear_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= 9'(CLEAR_CYCLES);
    end else begin
      clear_count <= clear_count_next;
    end
  end

  // READY
  // imp_ready closes on the first edge that samples the rst_n pin low
  // (interface specification, section Reset); the partition's own reset
  // comes three edges later. The port is driven by a register of its own,
  // kept apart from the copy that the partition reads.
  logic ready_next;
  // ready, the partition's copy, is declared with the port registers
  (* keep *) logic port_ready;

  assign ready_next = (clear_count_next == 9'd0) & ((fill + 7'(accepted)) <= 7'(READY_LIMIT));

  // Both copies carry the keep attribute: synthesis merges a kept register
  // with an equal one that is not kept.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || !stream_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || !stream_rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= ready_next;
    end
  end

  assign imp_ready = port_ready;

  assign clearing = clear_count != 9'd0;

endmodule
