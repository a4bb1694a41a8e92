// Multiplicative key hash, split over the touch-data and weight stages.
module top_key_hash (
  input  logic        clk,           // runs only when the pipeline advances
  input  logic [31:0] seed,
  input  logic [15:0] participant,   // stage 3
  input  logic [8:0]  instrument,    // stage 3
  output logic [1:0]  shard,         // stage 5
  output logic [8:0]  key_index      // stage 5
);

  logic [31:0] key;
  logic [15:0] low_upper;
  logic [15:0] low_unused;
  logic [15:0] low_upper_q;
  logic [15:0] key_low_q;
  logic [10:0] hash_bits;            // product bits 31:21
  logic [4:0]  hash_unused;

  // The multiplier 0x9E3779B1 is taken as 0x9E37 << 16 plus 0x79B1, each in
  // signed-digit form, which synthesizes smaller than a multiplier:
  // 0x79B1 = 2^15 - 2^11 + 2^9 - 2^6 - 2^4 + 1
  // 0x9E37 = 2^15 + 2^13 - 2^9 + 2^6 - 2^3 - 1
  // Only product bits 31:21 are kept, so the upper half needs key bits 15:0.

  // STAGE 3 LOW HALF
  assign key = {7'b0, participant, instrument} ^ seed;
  assign {low_upper, low_unused} = (key << 15) - (key << 11) + (key << 9) - (key << 6) - (key << 4) + key;

  always_ff @(posedge clk) begin
    low_upper_q <= low_upper;
    key_low_q <= key[15:0];
  end

  // STAGE 4 HIGH HALF
  assign {hash_bits, hash_unused} = low_upper_q + (key_low_q << 15) + (key_low_q << 13) - (key_low_q << 9)
                                    + (key_low_q << 6) - (key_low_q << 3) - key_low_q;

  always_ff @(posedge clk) begin
    shard <= hash_bits[10:9];
    key_index <= hash_bits[8:0];
  end

endmodule
