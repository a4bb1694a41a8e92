// Keyed-state datapath from the SRAM read to the write buffer.
module shard_state #(
  parameter int DECAY_MULS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [4:0]   step_shift,
  input  logic [8:0]   candidate_index,
  input  logic         clear_pass,
  output logic         index_held,
  output logic         pipeline_busy,
  input  logic         issue_valid,
  input  logic [1:0]   issue_kind,
  input  logic         issue_side,
  input  logic [8:0]   issue_index,
  input  logic [31:0]  issue_time,
  input  logic [15:0]  issue_participant,
  input  logic [8:0]   issue_instrument,
  input  logic [255:0] read_data,
  input  logic [19:0]  delta,
  output logic [19:0]  product_delta,
  output logic         decayed_valid,
  output logic [1:0]   decayed_kind,
  output logic         decayed_side,
  output logic [15:0]  decayed_participant,
  output logic [8:0]   decayed_instrument,
  output logic [95:0]  decayed_volumes,
  output logic [95:0]  sum_volumes,
  output logic [31:0]  sum_time,
  output logic         write_next,
  output logic [8:0]   write_index,
  output logic [127:0] write_entry
);

  localparam int PASSES = 4 / DECAY_MULS;
  localparam logic LAST_PASS = (PASSES == 2);
  localparam logic [1:0] FILL = 2'd2;
  localparam logic [1:0] SWEEP = 2'd3;

  logic         fetch_clock;
  logic         factor_clock;
  logic         product_clock;
  logic         sum_clock;
  logic [PASSES-1:0] decayed_clock;

  logic         fetch_valid_q;
  logic [1:0]   fetch_kind_q;
  logic         fetch_side_q;
  logic [8:0]   fetch_index_q;
  logic [31:0]  fetch_time_q;
  logic [15:0]  fetch_participant_q;
  logic [8:0]   fetch_instrument_q;
  logic [95:0]  fetch_volumes_q;
  logic [31:0]  fetch_time_steps_q;
  logic [31:0]  fetch_stored_steps_q;
  logic         fetch_cleared_q;      // sweep of a clearing pass
  logic         fetch_forward_three_q;
  logic         fetch_forward_four_q;

  logic         factor_valid_q;
  logic         pass_q;               // second multiplier pass of a shared pair
  logic [1:0]   factor_kind_q;
  logic         factor_side_q;
  logic [8:0]   factor_index_q;
  logic [31:0]  factor_time_q;
  logic [15:0]  factor_participant_q;
  logic [8:0]   factor_instrument_q;
  logic [95:0]  factor_volumes_q;
  logic [15:0]  factor_q;
  logic [3:0]   factor_half_lives_q;

  logic         product_valid_q;
  logic         product_pass_q;
  logic [1:0]   product_kind_q;
  logic         product_side_q;
  logic [8:0]   product_index_q;
  logic [31:0]  product_time_q;
  logic [15:0]  product_participant_q;
  logic [8:0]   product_instrument_q;
  logic [19:0]  product_delta_q;

  logic         decayed_valid_q;
  logic [1:0]   decayed_kind_q;
  logic         decayed_side_q;
  logic [8:0]   decayed_index_q;
  logic [31:0]  decayed_time_q;
  logic [15:0]  decayed_participant_q;
  logic [8:0]   decayed_instrument_q;
  logic [19:0]  decayed_delta_q;

  logic         sum_valid_q;
  logic [8:0]   sum_index_q;
  logic [31:0]  sum_time_q;
  logic [95:0]  sum_volumes_q;

  logic         write_valid;
  logic [127:0] stored_entry;
  logic [127:0] entry;
  logic [31:0]  stored_time;
  logic         forward_three;
  logic         forward_four;
  logic [31:0]  step_difference;
  logic         beyond;
  logic [15:0]  table_factor;
  logic [15:0]  factor;
  logic [3:0]   half_lives;
  logic [23:0]  decayed_volume [DECAY_MULS];
  logic [1:0]   target;
  logic [23:0]  selected;
  logic [24:0]  raised;
  logic [23:0]  saturated;
  logic [95:0]  updated;
  logic [95:0]  factor_volumes;

  // FETCH STAGE
  // The stored entry is replaced by the result of the youngest operation on
  // the same index that has not reached the SRAM yet. With four multipliers,
  // operations three and four cycles ahead are not finished here, so only
  // their time is taken now and their volumes are picked up one stage later.
  assign stored_entry = read_data[issue_index[8]*128 +: 128];

  always_comb begin
    entry = stored_entry;
    if (write_valid && (write_index == issue_index)) begin
      entry = write_entry;
    end
    if ((PASSES == 1) && sum_valid_q && (sum_index_q == issue_index)) begin
      entry = {sum_time_q, sum_volumes_q};
    end
  end

  assign forward_three = (PASSES == 1) && product_valid_q && (product_index_q == issue_index);
  assign forward_four = (PASSES == 1) && decayed_valid_q && (decayed_index_q == issue_index);

  always_comb begin
    stored_time = entry[127:96];
    if (forward_four) begin
      stored_time = decayed_time_q;
    end
    if (forward_three) begin
      stored_time = product_time_q;
    end
  end

  clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  // The clearing flag changes only at a tick, which comes at the earliest on
  // the edge that loads the pass's last sweep here, so that sweep still sees it.
  always_ff @(posedge fetch_clock) begin
    fetch_kind_q <= issue_kind;
    fetch_side_q <= issue_side;
    fetch_index_q <= issue_index;
    fetch_time_q <= issue_time;
    fetch_participant_q <= issue_participant;
    fetch_instrument_q <= issue_instrument;
    fetch_volumes_q <= entry[95:0];
    fetch_time_steps_q <= issue_time >> step_shift;
    fetch_stored_steps_q <= stored_time >> step_shift;
    fetch_cleared_q <= (issue_kind == SWEEP) && clear_pass;
    fetch_forward_three_q <= forward_three;
    fetch_forward_four_q <= forward_four;
  end

  // ELAPSED TIME AND DECAY FACTOR
  // Step counts wrap at 2^(32 - step_shift), so bits from there up are ignored.
  assign step_difference = fetch_time_steps_q - fetch_stored_steps_q;

  always_comb begin
    beyond = 1'b0;
    for (int bit_index = 10; bit_index < 32; bit_index++) begin
      if (32 - bit_index > int'(step_shift)) begin
        beyond = beyond | step_difference[bit_index];
      end
    end
  end

  shard_decay_table u_decay_table (
    .step   (step_difference[5:0]),
    .factor (table_factor)
  );

  always_comb begin
    factor = table_factor;
    half_lives = step_difference[9:6];
    if (beyond || fetch_cleared_q) begin
      factor = 16'd0;
    end
  end

  clock_gate u_gate_factor (
    .clk         (clk),
    .enable      (fetch_valid_q),
    .test_enable (scan_en),
    .gated_clk   (factor_clock)
  );

  // Hot-key loop: the add result of the operation three cycles ahead, or the
  // one in the add result register for four, replaces the volumes read here.
  always_comb begin
    factor_volumes = fetch_volumes_q;
    if ((PASSES == 1) && fetch_forward_four_q) begin
      factor_volumes = sum_volumes_q;
    end
    if ((PASSES == 1) && fetch_forward_three_q) begin
      factor_volumes = updated;
    end
  end

  always_ff @(posedge factor_clock) begin
    factor_kind_q <= fetch_kind_q;
    factor_side_q <= fetch_side_q;
    factor_index_q <= fetch_index_q;
    factor_time_q <= fetch_time_q;
    factor_participant_q <= fetch_participant_q;
    factor_instrument_q <= fetch_instrument_q;
    factor_volumes_q <= factor_volumes;
    factor_q <= factor;
    factor_half_lives_q <= half_lives;
  end

  // DECAY MULTIPLY
  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (factor_valid_q),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  for (genvar m = 0; m < DECAY_MULS; m++) begin : g_multiplier
    if (PASSES == 1) begin : g_own
      shard_multiplier u_multiplier (
        .clk        (product_clock),
        .volume     (factor_volumes_q[m*24 +: 24]),
        .factor     (factor_q),
        .half_lives (factor_half_lives_q),
        .decayed    (decayed_volume[m])
      );
    end else begin : g_shared
      logic [23:0] operand;

      assign operand = pass_q ? factor_volumes_q[(m+DECAY_MULS)*24 +: 24] : factor_volumes_q[m*24 +: 24];

      // Loaded in every cycle of a pair of passes, so this one is not gated.
      shard_multiplier u_multiplier (
        .clk        (clk),
        .volume     (operand),
        .factor     (factor_q),
        .half_lives (factor_half_lives_q),
        .decayed    (decayed_volume[m])
      );
    end
  end

  always_ff @(posedge product_clock) begin
    product_kind_q <= factor_kind_q;
    product_side_q <= factor_side_q;
    product_index_q <= factor_index_q;
    product_time_q <= factor_time_q;
    product_participant_q <= factor_participant_q;
    product_instrument_q <= factor_instrument_q;
    product_delta_q <= delta;
  end

  // DECAYED VOLUMES
  for (genvar p = 0; p < PASSES; p++) begin : g_decayed
    clock_gate u_gate_decayed (
      .clk         (clk),
      .enable      (product_valid_q && (product_pass_q == p[0])),
      .test_enable (scan_en),
      .gated_clk   (decayed_clock[p])
    );

    for (genvar m = 0; m < DECAY_MULS; m++) begin : g_volume
      logic [23:0] volume_q;

      always_ff @(posedge decayed_clock[p]) begin
        volume_q <= decayed_volume[m];
      end

      assign decayed_volumes[(p*DECAY_MULS+m)*24 +: 24] = volume_q;
    end
  end

  always_ff @(posedge decayed_clock[PASSES-1]) begin
    decayed_kind_q <= product_kind_q;
    decayed_side_q <= product_side_q;
    decayed_index_q <= product_index_q;
    decayed_time_q <= product_time_q;
    decayed_participant_q <= product_participant_q;
    decayed_instrument_q <= product_instrument_q;
    decayed_delta_q <= product_delta_q;
  end

  // WEIGHTED ADD AND SATURATION
  // Adds, sweeps and unmatched cancels carry a zero delta, so the add needs no enable.
  assign target = {decayed_kind_q == FILL, decayed_side_q};

  always_comb begin
    case (target)
      2'd0: selected = decayed_volumes[23:0];
      2'd1: selected = decayed_volumes[47:24];
      2'd2: selected = decayed_volumes[71:48];
      default: selected = decayed_volumes[95:72];
    endcase
  end

  assign raised = {1'b0, selected} + {5'd0, decayed_delta_q};
  assign saturated = raised[24] ? 24'hFFFFFF : raised[23:0];

  always_comb begin
    updated = decayed_volumes;
    case (target)
      2'd0: updated[23:0] = saturated;
      2'd1: updated[47:24] = saturated;
      2'd2: updated[71:48] = saturated;
      default: updated[95:72] = saturated;
    endcase
  end

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (decayed_valid_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_index_q <= decayed_index_q;
    sum_time_q <= decayed_time_q;
    sum_volumes_q <= updated;
  end

  // WRITE BUFFER
  // With shared multipliers the add result itself drains to the SRAM, which
  // keeps the write at the same distance from the read as with four.
  if (PASSES == 1) begin : g_write_buffer
    logic         write_clock;
    logic         valid_q;
    logic [8:0]   index_q;
    logic [127:0] entry_q;

    clock_gate u_gate_write (
      .clk         (clk),
      .enable      (sum_valid_q),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= sum_valid_q;
      end
    end

    always_ff @(posedge write_clock) begin
      index_q <= sum_index_q;
      entry_q <= {sum_time_q, sum_volumes_q};
    end

    assign write_valid = valid_q;
    assign write_index = index_q;
    assign write_entry = entry_q;
  end else begin : g_write_through
    assign write_valid = sum_valid_q;
    assign write_index = sum_index_q;
    assign write_entry = {sum_time_q, sum_volumes_q};
  end

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      factor_valid_q <= 1'b0;
      pass_q <= 1'b0;
      product_valid_q <= 1'b0;
      product_pass_q <= 1'b0;
      decayed_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= issue_valid;
      factor_valid_q <= fetch_valid_q;
      pass_q <= LAST_PASS && factor_valid_q;
      product_valid_q <= factor_valid_q || pass_q;
      product_pass_q <= pass_q;
      decayed_valid_q <= product_valid_q && (product_pass_q == LAST_PASS);
      sum_valid_q <= decayed_valid_q;
    end
  end

  // HAZARD HOLD
  // With four multipliers an index waits only while its last operation is in
  // the fetch stage. Shared multipliers have no volume forwarding, so there an
  // index waits until the fetch stage can take the earlier result from the
  // write buffer.
  always_comb begin
    index_held = fetch_valid_q && (fetch_index_q == candidate_index);
    if (PASSES == 2) begin
      index_held = index_held || ((factor_valid_q || pass_q) && (factor_index_q == candidate_index)) || (product_valid_q && (product_index_q == candidate_index));
    end
  end

  assign pipeline_busy = issue_valid || fetch_valid_q || factor_valid_q || product_valid_q || decayed_valid_q || sum_valid_q;

  // OUTPUTS
  assign decayed_valid = decayed_valid_q;
  assign decayed_kind = decayed_kind_q;
  assign decayed_side = decayed_side_q;
  assign product_delta = product_delta_q;
  assign decayed_participant = decayed_participant_q;
  assign decayed_instrument = decayed_instrument_q;
  assign sum_volumes = sum_volumes_q;
  assign sum_time = sum_time_q;
  assign write_next = write_valid;

endmodule
