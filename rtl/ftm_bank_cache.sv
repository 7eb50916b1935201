// Two-row lookup cache of one table bank, kept equal to the macros.
module ftm_bank_cache
  import ftm_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      clearing,
  input  logic                                      tag_set,          // non-cached lookup in the access stage
  input  logic                                      tag_entry,
  input  logic [ROW_BITS-1:0]                       tag_row,
  input  logic [WAYS-1:0][KEY_WORD_BITS-1:0]        load_key_words,   // its row, a cycle later
  input  logic [WAYS-1:0][ACTION_WORD_BITS-1:0]     load_action_words,
  input  logic                                      update,           // write of the previous slot
  input  logic [ROW_BITS-1:0]                       update_row,
  input  logic [WAY_BITS-1:0]                       update_way,
  input  logic [KEY_WORD_BITS-1:0]                  update_key_word,
  input  logic                                      update_action,
  input  logic [ACTION_WORD_BITS-1:0]               update_action_word,
  output logic [1:0][WAYS-1:0][KEY_WORD_BITS-1:0]     key_words,
  output logic [1:0][WAYS-1:0][ACTION_WORD_BITS-1:0]  action_words
);

  logic [1:0]                tag_valid;
  logic [1:0][ROW_BITS-1:0]  tags;
  logic [1:0]                update_hit;

  // TAGS
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      tag_valid <= '0;
    end else if (tag_set) begin
      tag_valid[tag_entry] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_set) begin
      tags[tag_entry] <= tag_row;
    end
  end

  // ENTRIES
  // Writes are applied one cycle after they reach the macros. The entries then hold the
  // table as a macro read in the current access cycle would return it, and a load never
  // meets an update because both need the same slot.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    assign update_hit[entry] = update && tag_valid[entry] && tags[entry] == update_row;

    for (genvar way = 0; way < WAYS; way++) begin : g_way
      logic way_update;
      logic entry_load;
      logic key_enable;
      logic action_enable;
      logic key_clk;
      logic action_clk;
      logic [KEY_WORD_BITS-1:0]    key_word;
      logic [ACTION_WORD_BITS-1:0] action_word;

      // One load register per way and entry, kept apart, because a single one
      // would drive 1,536 mux selects.
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_load <= 1'b0;
        end else begin
          entry_load <= tag_set && tag_entry == 1'(entry);
        end
      end

      assign way_update    = update_hit[entry] && update_way == WAY_BITS'(way);
      assign key_enable    = entry_load | way_update;
      assign action_enable = entry_load | (way_update & update_action);

      ftm_clock_gate u_key_gate (
        .clk       (clk),
        .enable    (key_enable),
        .scan_en   (scan_en),
        .gated_clk (key_clk)
      );

      ftm_clock_gate u_action_gate (
        .clk       (clk),
        .enable    (action_enable),
        .scan_en   (scan_en),
        .gated_clk (action_clk)
      );

      always_ff @(posedge key_clk) begin
        key_word <= entry_load ? load_key_words[way] : update_key_word;
      end

      always_ff @(posedge action_clk) begin
        action_word <= entry_load ? load_action_words[way] : update_action_word;
      end

      assign key_words[entry][way]    = key_word;
      assign action_words[entry][way] = action_word;
    end
  end

endmodule
