// Two-stage 24 x 16 decay multiply, product >> (15 + half_lives).
module shard_multiplier (
  input  logic        clk,
  input  logic [23:0] volume,
  input  logic [15:0] factor,
  input  logic [3:0]  half_lives,
  output logic [23:0] decayed
);

  logic [27:0] partial [4];
  logic [23:0] partial0_q;      // bits 27:4 of volume * factor[3:0]
  logic [27:0] partial1_q;
  logic [27:0] partial2_q;
  logic [27:0] partial3_q;
  logic [3:0]  half_lives_q;
  logic [35:0] upper;           // bits 39:4 of the full product

  // The low nibble of the first partial product never carries, and a factor
  // of at most 2^15 keeps the result below 2^24, so those bits are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] shifted;
  /* verilator lint_on UNUSEDSIGNAL */

  // FIRST HALF
  // Four nibble products keep this stage short, because the hot-key loop
  // also passes the forwarding multiplexer in front of it.
  for (genvar k = 0; k < 4; k++) begin : g_partial
    assign partial[k] = {4'd0, volume} * {24'd0, factor[4*k +: 4]};
  end

  always_ff @(posedge clk) begin
    partial0_q <= partial[0][27:4];
    partial1_q <= partial[1];
    partial2_q <= partial[2];
    partial3_q <= partial[3];
    half_lives_q <= half_lives;
  end

  // SECOND HALF
  assign upper = {12'd0, partial0_q} + {8'd0, partial1_q} + {4'd0, partial2_q, 4'd0} + {partial3_q, 8'd0};
  assign shifted = upper >> (5'd11 + {1'b0, half_lives_q});
  assign decayed = shifted[23:0];

endmodule
