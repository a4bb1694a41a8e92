// Time ticks and the background sweep of keyed-state entries.
module shard_sweep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick,
  input  logic [31:0] tick_time,
  input  logic        tick_wrapped,
  input  logic        sweep_issue,
  output logic        pending,
  output logic        clear_pass,
  output logic [8:0]  index,
  output logic [31:0] time_stamp
);

  logic        ticked_q;
  logic [10:0] last_step_q;
  logic [9:0]  count_q;
  logic        clear_pass_q;
  logic [8:0]  index_q;
  logic [31:0] time_q;

  logic [10:0] elapsed_steps;
  logic        clearing_tick;
  logic [9:0]  owed;

  // At most one pass over the entries is owed, however long the gap.
  // A gap of more than 1024 steps, or a tick that the top flags as wrapped
  // within its step, may leave entries older than 2^32 us, where the step
  // count wraps. The pass after such a tick clears each entry instead.
  assign elapsed_steps = tick_time[31:21] - last_step_q;
  assign clearing_tick = tick_wrapped || (elapsed_steps[10] && (elapsed_steps[9:0] != 10'd0));
  assign owed = (tick_wrapped || (elapsed_steps[10:9] != 2'd0)) ? 10'd512 : {1'b0, elapsed_steps[8:0]};

  // Ticks are taken only while no sweep is owed, so the count never needs a sum.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticked_q <= 1'b0;
      count_q <= 10'd0;
      index_q <= 9'd0;
    end else if (tick) begin
      ticked_q <= 1'b1;
      if (ticked_q) begin
        count_q <= owed;
      end
    end else if (sweep_issue) begin
      count_q <= count_q - 10'd1;
      index_q <= index_q + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      last_step_q <= tick_time[31:21];
      time_q <= tick_time;
      clear_pass_q <= clearing_tick;
    end
  end

  assign pending = count_q != 10'd0;
  assign clear_pass = clear_pass_q;
  assign index = index_q;
  assign time_stamp = time_q;

endmodule
