// Two-entry egress skid buffer at the east channel mouth.
module top_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        merge_valid,
  input  logic [63:0] merge_data,
  output logic        ready_q,          // toward the merge
  input  logic        taken,            // alert_valid and alert_ready on the port
  output logic        head_valid,
  output logic [63:0] head_data
);

  logic        head_valid_q;
  logic [63:0] head_q;
  logic        tail_valid_q;
  logic [63:0] tail_q;

  logic        push;
  logic        head_load;
  logic        tail_valid_next;

  // The head pops on the port handshake in the same cycle. Only the ready
  // toward the merge is registered, and it is low while the tail is full.
  assign push = merge_valid && ready_q;
  assign head_load = !head_valid_q || taken;
  assign tail_valid_next = head_load ? (tail_valid_q && push) : (tail_valid_q || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (head_load)
        head_valid_q <= tail_valid_q || push;
      tail_valid_q <= tail_valid_next;
      ready_q <= !tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && (tail_valid_q || push))
      head_q <= tail_valid_q ? tail_q : merge_data;
    if (push)
      tail_q <= merge_data;
  end

  assign head_valid = head_valid_q;
  assign head_data = head_q;

endmodule
