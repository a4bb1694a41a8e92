// MBIST run bit and status in the core clock domain.
module top_test_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run_request,      // MBIST_CTRL, tck domain
  output logic       bist_run,
  input  logic       top_busy,
  input  logic       top_done,
  input  logic [3:0] shard_done,
  output logic       status_done,
  output logic       status_busy,
  output logic       locked            // a run has started since reset
);

  logic run_sync;
  logic bist_run_q;
  logic locked_q;
  logic status_done_q;
  logic status_busy_q;
  logic all_done;

  // RUN BIT FROM TCK
  // The run register has no reset. After a core reset the engines' edge
  // registers start at 1, so a run bit already high starts nothing.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_run_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (run_request),
    .data_out (run_sync)
  );

  always_ff @(posedge clk) begin
    bist_run_q <= run_sync;
  end

  // LOCK AND STATUS TOWARD TCK
  // The lock is set by the rising run bit one cycle before the engines
  // start, so evt_ready is already low in their first cycle.
  assign all_done = top_done && (shard_done == 4'b1111);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_q <= 1'b0;
      status_done_q <= 1'b0;
      status_busy_q <= 1'b0;
    end else begin
      locked_q <= locked_q || (run_sync && !bist_run_q);
      status_done_q <= all_done;
      status_busy_q <= top_busy || (locked_q && !all_done);
    end
  end

  assign bist_run = bist_run_q;
  assign status_done = status_done_q;
  assign status_busy = status_busy_q;
  assign locked = locked_q;

endmodule
