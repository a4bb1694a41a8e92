// Zero fill of every shard SRAM after reset.
module shard_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clearing,
  output logic [7:0] address
);

  logic       clearing_q;
  logic [7:0] address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
      address_q <= 8'd0;
    end else if (clearing_q) begin
      address_q <= address_q + 8'd1;
      if (address_q == 8'hFF) begin
        clearing_q <= 1'b0;
      end
    end
  end

  assign clearing = clearing_q;
  assign address = address_q;

endmodule
