// Key match and key word parity check of one way.
module ftm_bank_compare
  import ftm_pkg::*;
(
  input  logic [KEY_BITS-1:0]      key,
  input  logic [KEY_WORD_BITS-1:0] key_word,
  output logic                     match,
  output logic                     parity_error
);

  assign match        = (key_word[ENT_KEY +: KEY_BITS] == key) && (key_word[ENT_STATE +: STATE_BITS] != STATE_NONE);
  assign parity_error = |(key_parity(key_word[119:0]) ^ key_word[127:120]);

endmodule
