// Toeplitz hash of a flow key into a bucket index.
module ftm_toeplitz #(
  parameter int KEY_BITS    = 104,
  parameter int HASH_BITS   = 10,
  parameter int SECRET_BITS = 128
) (
  input  logic [KEY_BITS-1:0]    key,
  input  logic [SECRET_BITS-1:0] secret,
  output logic [HASH_BITS-1:0]   hash
);

  always_comb begin
    for (int j = 0; j < HASH_BITS; j++) begin
      hash[j] = ^(key & secret[j +: KEY_BITS]);
    end
  end

endmodule
