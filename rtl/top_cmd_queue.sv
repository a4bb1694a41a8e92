// Four-entry command FIFO and credit counter facing one shard.
module top_cmd_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [117:0] push_command,
  output logic         room_q,           // fewer than four commands held
  input  logic         cmd_credit,
  output logic         cmd_valid,
  output logic [117:0] cmd_data,
  output logic         credits_full      // all four credits are back
);

  localparam int DEPTH = 4;

  logic [117:0] rows [DEPTH];
  logic [1:0]   write_pointer_q;
  logic [DEPTH-1:0] read_select_q;     // one-hot read pointer
  logic [2:0]   count_q;
  logic [2:0]   count_next;
  logic [2:0]   credit_q;
  logic         send_q;
  logic [117:0] output_q;

  logic         queued;
  logic         send;
  logic         take_row;
  logic         write;
  logic [DEPTH-1:0] row_clk;
  logic         output_clk;
  logic [117:0] head;

  // SEND AGAINST A CREDIT
  // An empty queue passes the pushed command straight to the output
  // register, which is the edge-6 stage of the pipeline.
  assign queued = (count_q != 3'd0);
  assign send = (credit_q != 3'd0) && (queued || push);
  assign take_row = send && queued;
  assign write = push && !(send && !queued);

  // STORAGE
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (write && (write_pointer_q == 2'(row))),
      .test_enable (scan_en),
      .gated_clk   (row_clk[row])
    );

    logic [117:0] row_q;

    always_ff @(posedge row_clk[row]) begin
      row_q <= push_command;
    end

    assign rows[row] = row_q;
  end

  // POINTERS, COUNT AND CREDITS
  assign count_next = count_q + 3'(write) - 3'(take_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_select_q <= DEPTH'(1);
      count_q <= '0;
      room_q <= 1'b0;
      credit_q <= '0;
      send_q <= 1'b0;
    end else begin
      if (write)
        write_pointer_q <= write_pointer_q + 2'd1;
      if (take_row)
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      count_q <= count_next;
      room_q <= (count_next != 3'(DEPTH));
      credit_q <= credit_q + 3'(cmd_credit) - 3'(send);
      send_q <= send;
    end
  end

  assign credits_full = (credit_q == 3'd4);

  // OUTPUT REGISTER
  always_comb begin
    head = '0;
    for (int row = 0; row < DEPTH; row++) begin
      head = head | (rows[row] & {118{read_select_q[row]}});
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_q <= queued ? head : push_command;
  end

  assign cmd_valid = send_q;
  assign cmd_data = output_q;

endmodule
