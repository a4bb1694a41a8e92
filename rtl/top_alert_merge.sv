// Round-robin merge of the four alert buffers into the merge register.
module top_alert_merge (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [3:0]     offer_valid,
  input  logic [4*64-1:0] offer_data,
  input  logic           egress_ready,    // registered at the egress
  input  logic           credit_init,
  output logic [3:0]     take,
  output logic [3:0]     alert_credit,
  output logic           merge_valid,
  output logic [63:0]    merge_data
);

  logic [3:0]  after_last_q;            // requesters after the last grant
  logic        merge_valid_q;
  logic [63:0] merge_data_q;
  logic [3:0]  alert_credit_q;

  logic        load;
  logic [3:0]  masked;
  logic [3:0]  candidates;
  logic [3:0]  grant;
  logic [63:0] selected;
  logic        merge_clk;

  // ARBITRATION
  // The merge register loads whenever it is empty or moving to the egress.
  assign load = !merge_valid_q || egress_ready;
  assign masked = offer_valid & after_last_q;
  assign candidates = (masked != 4'b0) ? masked : offer_valid;
  assign grant = candidates & (~candidates + 4'd1);
  assign take = load ? grant : 4'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      after_last_q <= '0;
    else if (take != 4'b0)
      after_last_q <= ~(grant | (grant - 4'd1));
  end

  // MERGE REGISTER
  always_comb begin
    selected = '0;
    for (int shard = 0; shard < 4; shard++) begin
      selected = selected | ({64{grant[shard]}} & offer_data[shard*64 +: 64]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_valid_q <= 1'b0;
    else if (load)
      merge_valid_q <= (offer_valid != 4'b0);
  end

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (take != 4'b0),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data_q <= selected;
  end

  // ALERT CREDITS
  // Eight pulses after the clear, then one for each alert taken.
  always_ff @(posedge clk) begin
    if (!rst_n)
      alert_credit_q <= '0;
    else
      alert_credit_q <= take | {4{credit_init}};
  end

  assign merge_valid = merge_valid_q;
  assign merge_data = merge_data_q;
  assign alert_credit = alert_credit_q;

endmodule
