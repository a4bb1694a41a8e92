// Layered-condition score and the registered alert output.
module shard_score (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] fill_min,
  input  logic [7:0]  cancel_ratio,
  input  logic [19:0] product_delta,
  input  logic        decayed_valid,
  input  logic [1:0]  decayed_kind,
  input  logic        decayed_side,
  input  logic [15:0] decayed_participant,
  input  logic [8:0]  decayed_instrument,
  input  logic [95:0] decayed_volumes,
  input  logic [95:0] sum_volumes,
  input  logic [31:0] sum_time,
  output logic        settled,
  output logic        alert_valid,
  output logic [63:0] alert_data
);

  localparam logic [1:0] CANCEL = 2'd1;
  localparam logic [1:0] FILL = 2'd2;

  logic [27:0] added_q;              // delta times the ratio
  logic        score_valid_q;
  logic        score_fill_q;         // a fill on the other side, else a cancel
  logic        score_side_q;         // the layered side
  logic [23:0] score_cancel_q;       // decayed cancel volume of that side
  logic [31:0] score_bound_q;        // decayed fill volume of the other side times the ratio
  logic [32:0] score_margin_q;       // 16 times the cancel volume less delta times the ratio
  logic        score_filled_q;       // decayed fill volume reaches the minimum
  logic        score_over_full_q;    // cancel volume layered against a saturated fill volume
  logic [15:0] score_participant_q;
  logic [8:0]  score_instrument_q;
  logic        settled_q;
  logic        alert_valid_q;
  logic [63:0] alert_data_q;

  logic        alertable;
  logic        layered_side;
  logic [23:0] cancel_before;
  logic [23:0] fill_before;
  logic [31:0] cancel_scaled;
  logic [31:0] full_bound;
  logic [23:0] cancel_after;
  logic [23:0] fill_after;
  logic        layered_before;
  logic        layered_after;
  logic        alert;
  logic [4:0]  exponent;

  // DELTA TIMES RATIO
  // Free-running, because the product stage holds its delta until the
  // decayed stage has taken it.
  always_ff @(posedge clk) begin
    added_q <= {8'd0, product_delta} * {20'd0, cancel_ratio};
  end

  // DECAYED VOLUMES
  // A cancel scores its own side, and a fill scores the cancels of the other
  // side. After a fill the bound is (F + delta) * ratio, so the cancel side is
  // compared as 16 * C - delta * ratio against F * ratio.
  assign alertable = decayed_valid && ((decayed_kind == CANCEL) || (decayed_kind == FILL));
  assign layered_side = (decayed_kind == FILL) ? !decayed_side : decayed_side;
  assign cancel_before = decayed_volumes[{1'b0, layered_side}*24 +: 24];
  assign fill_before = decayed_volumes[{1'b1, !layered_side}*24 +: 24];
  assign cancel_scaled = {4'd0, cancel_before, 4'd0};
  assign full_bound = {cancel_ratio, 24'd0} - {24'd0, cancel_ratio};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid_q <= 1'b0;
    end else begin
      score_valid_q <= alertable;
    end
  end

  always_ff @(posedge clk) begin
    score_fill_q <= decayed_kind == FILL;
    score_side_q <= layered_side;
    score_cancel_q <= cancel_before;
    score_bound_q <= {8'd0, fill_before} * {24'd0, cancel_ratio};
    score_margin_q <= {1'b0, cancel_scaled} - {5'd0, added_q};
    score_filled_q <= fill_before >= fill_min;
    score_over_full_q <= cancel_scaled >= full_bound;
    score_participant_q <= decayed_participant;
    score_instrument_q <= decayed_instrument;
  end

  // UPDATED VOLUMES
  assign cancel_after = sum_volumes[{1'b0, score_side_q}*24 +: 24];
  assign fill_after = sum_volumes[{1'b1, !score_side_q}*24 +: 24];

  always_comb begin
    if (!score_fill_q) begin
      layered_after = score_filled_q && ({4'd0, cancel_after, 4'd0} >= score_bound_q);
    end else if (&fill_after) begin
      layered_after = (fill_after >= fill_min) && score_over_full_q;
    end else begin
      layered_after = (fill_after >= fill_min) && !score_margin_q[32] && (score_margin_q[31:0] >= score_bound_q);
    end
  end

  assign layered_before = score_filled_q && ({4'd0, score_cancel_q, 4'd0} >= score_bound_q);
  assign alert = score_valid_q && !layered_before && layered_after;

  always_comb begin
    exponent = 5'd0;
    for (int bit_index = 1; bit_index < 24; bit_index++) begin
      if (cancel_after[bit_index]) begin
        exponent = bit_index[4:0];
      end
    end
  end

  // ALERT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alert_valid_q <= 1'b0;
      settled_q <= 1'b0;
    end else begin
      alert_valid_q <= alert;
      settled_q <= score_valid_q && !alert;
    end
  end

  // The data register loads every cycle, because it is read only with alert_valid.
  always_ff @(posedge clk) begin
    alert_data_q <= {score_participant_q, score_instrument_q, score_side_q, score_fill_q, exponent, sum_time};
  end

  assign settled = settled_q;
  assign alert_valid = alert_valid_q;
  assign alert_data = alert_data_q;

endmodule
