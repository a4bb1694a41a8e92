// Shard copy of the decay and score configuration registers.
module shard_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [23:0] data,
  output logic [4:0]  step_shift,
  output logic [23:0] fill_min,
  output logic [7:0]  cancel_ratio
);

  localparam logic [7:0] HALF_LIFE_SHIFT = 8'h02;
  localparam logic [7:0] FILL_MIN = 8'h03;
  localparam logic [7:0] CANCEL_RATIO = 8'h04;

  logic [4:0]  half_life;
  logic [4:0]  step_shift_q;
  logic [23:0] fill_min_q;
  logic [7:0]  cancel_ratio_q;

  // Only the clamped step shift is kept, because the written value is never read back.
  always_comb begin
    half_life = data[4:0];
    if (half_life < 5'd6) begin
      half_life = 5'd6;
    end else if (half_life > 5'd27) begin
      half_life = 5'd27;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_shift_q <= 5'd14;
      fill_min_q <= 24'd1;
      cancel_ratio_q <= 8'd16;
    end else if (write) begin
      if (address == HALF_LIFE_SHIFT) begin
        step_shift_q <= half_life - 5'd6;
      end
      if (address == FILL_MIN) begin
        fill_min_q <= data[23:0];
      end
      if (address == CANCEL_RATIO) begin
        cancel_ratio_q <= data[7:0];
      end
    end
  end

  assign step_shift = step_shift_q;
  assign fill_min = fill_min_q;
  assign cancel_ratio = cancel_ratio_q;

endmodule
