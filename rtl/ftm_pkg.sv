// Sizes, field positions and codes shared by every Rhea-FTM module.
package ftm_pkg;

  // TABLE SHAPE
  localparam int WAYS       = 4;
  localparam int WAY_BITS   = 3;
  localparam int BANKS      = 4;
  localparam int ROWS       = 256;
  localparam int ROW_BITS   = 8;
  localparam int BUCKET_BITS = 10;
  localparam int LATENCY    = 10;

  // FIELD WIDTHS
  localparam int KEY_BITS    = 104;
  localparam int STATE_BITS  = 4;
  localparam int STAMP_BITS  = 12;
  localparam int ACTION_BITS = 56;   // NAT address, NAT port, action
  localparam int SECRET_BITS = 128;
  localparam int ENTRY_BITS  = KEY_BITS + STATE_BITS + STAMP_BITS + ACTION_BITS;
  localparam int KEY_WORD_BITS    = 128;
  localparam int ACTION_WORD_BITS = 64;

  localparam int REQUEST_BITS  = 224;
  localparam int RESPONSE_BITS = 100;
  localparam int RECORD_BITS   = 256;
  localparam int SELECT_WIDTH  = 16;
  localparam int SELECT_COPIES = RECORD_BITS / SELECT_WIDTH;
  localparam int BANK_DATA_BITS = 189;
  localparam int SCAN_CHAINS   = 8;

  // REQUEST FIELDS
  localparam int REQ_OP          = 0;     // 2 bits
  localparam int REQ_KEY         = 2;     // 104 bits
  localparam int REQ_WAY         = 106;   // 3 bits
  localparam int REQ_STATE       = 109;   // 4 bits
  localparam int REQ_ACTION_WRITE = 113;
  localparam int REQ_ACTION      = 114;   // 56 bits
  localparam int REQ_REGISTER    = 170;   // 4 bits
  localparam int REQ_DATA        = 174;   // 32 bits

  // RESPONSE FIELDS
  localparam int RSP_STATUS  = 0;   // 3 bits
  localparam int RSP_WAY     = 3;   // 3 bits
  localparam int RSP_STATE   = 6;   // 4 bits
  localparam int RSP_AGE     = 10;  // 12 bits
  localparam int RSP_ACTION  = 22;  // 56 bits
  localparam int RSP_BUCKET  = 78;  // 10 bits
  localparam int RSP_OP      = 88;  // 2 bits

  // ENTRY AND RECORD FIELDS
  localparam int ENT_KEY     = 0;
  localparam int ENT_STATE   = 104;
  localparam int ENT_STAMP   = 108;
  localparam int ENT_ACTION  = 120;
  localparam int REC_BANK    = 176;
  localparam int REC_ROW     = 178;
  localparam int REC_WAY     = 186;
  localparam int REC_REEXPORT = 189;
  localparam int REC_REJECT  = 190;
  localparam int REC_END_OF_WALK = 191;
  localparam int REC_END_OF_IMPORT = 192;
  localparam int REC_SEQUENCE = 224;

  // BANK DRAIN FIELDS
  localparam int DRAIN_ROW      = 176;
  localparam int DRAIN_WAY      = 184;
  localparam int DRAIN_REEXPORT = 187;
  localparam int DRAIN_PRESENT  = 188;

  // CODES
  localparam logic [1:0] OP_LOOKUP    = 2'd0;
  localparam logic [1:0] OP_WRITEBACK = 2'd1;
  localparam logic [1:0] OP_CONFIG    = 2'd2;
  localparam logic [1:0] OP_RESERVED  = 2'd3;

  localparam logic [2:0] STATUS_MISS   = 3'd0;
  localparam logic [2:0] STATUS_HIT    = 3'd1;
  localparam logic [2:0] STATUS_ACK    = 3'd2;
  localparam logic [2:0] STATUS_BUSY   = 3'd3;
  localparam logic [2:0] STATUS_PARITY = 3'd4;
  localparam logic [2:0] STATUS_ERROR  = 3'd5;

  localparam logic [1:0] BANK_OP_NONE      = 2'd0;
  localparam logic [1:0] BANK_OP_LOOKUP    = 2'd1;
  localparam logic [1:0] BANK_OP_WRITEBACK = 2'd2;

  localparam logic [1:0] SLOT_IDLE   = 2'd0;
  localparam logic [1:0] SLOT_WALK   = 2'd1;
  localparam logic [1:0] SLOT_INSERT = 2'd2;

  localparam logic [3:0] STATE_NONE = 4'd0;

  localparam logic [11:0] AGE_HALF = 12'd2048;

  // CONFIGURATION REGISTERS
  localparam logic [3:0] REG_HASH_KEY0     = 4'd0;
  localparam logic [3:0] REG_BUCKET_MASK   = 4'd4;
  localparam logic [3:0] REG_AGE_THRESHOLD = 4'd5;
  localparam logic [3:0] REG_TICK          = 4'd6;
  localparam logic [3:0] REG_WALK_START    = 4'd7;
  localparam logic [3:0] REG_ERROR_INJECT  = 4'd8;

  // Parity of a key word over 15-bit groups.
  function automatic logic [7:0] key_parity(input logic [119:0] word);
    for (int p = 0; p < 8; p++) begin
      key_parity[p] = ^word[15*p +: 15];
    end
  endfunction

  // Parity of an action word over 7-bit groups.
  function automatic logic [7:0] action_parity(input logic [55:0] word);
    for (int p = 0; p < 8; p++) begin
      action_parity[p] = ^word[7*p +: 7];
    end
  endfunction

endpackage
