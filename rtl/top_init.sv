// Touch-table clear and credit start-up after a core reset.
module top_init (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] command_credits_full,
  output logic       clear_active,
  output logic [7:0] clear_address,
  output logic       credit_init,
  output logic       init_done
);

  logic       clear_active_q;
  logic [7:0] clear_address_q;
  logic [3:0] credits_left_q;           // alert credits still to return
  logic       init_done_q;

  // MEMORY CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active_q <= 1'b1;
      clear_address_q <= '0;
    end else if (clear_active_q) begin
      clear_active_q <= (clear_address_q != 8'hFF);
      clear_address_q <= clear_address_q + 8'd1;
    end
  end

  // ALERT CREDITS AFTER THE CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits_left_q <= 4'd8;
    else if (credit_init)
      credits_left_q <= credits_left_q - 4'd1;
  end

  assign credit_init = !clear_active_q && (credits_left_q != 4'd0);

  // READY TO ACCEPT
  // Once every shard has returned its four command credits the flag stays
  // set, since credits then move with traffic.
  always_ff @(posedge clk) begin
    if (!rst_n)
      init_done_q <= 1'b0;
    else if (!clear_active_q && (credits_left_q == 4'd0) && (command_credits_full == 4'b1111))
      init_done_q <= 1'b1;
  end

  assign clear_active = clear_active_q;
  assign clear_address = clear_address_q;
  assign init_done = init_done_q;

endmodule
