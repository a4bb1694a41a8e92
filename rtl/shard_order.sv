// Order-record update with slot forwarding, and the volume change of each operation.
module shard_order (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue_valid,
  input  logic [1:0]   issue_kind,
  input  logic         issue_side,
  input  logic [8:0]   issue_index,
  input  logic [9:0]   issue_slot,
  input  logic [9:0]   issue_tag,
  input  logic [7:0]   issue_weight,
  input  logic [19:0]  issue_quantity,
  input  logic [195:0] read_data,
  output logic [19:0]  delta,
  output logic         write_next,
  output logic [9:0]   write_slot,
  output logic [48:0]  write_data
);

  localparam logic [1:0] ADD = 2'd0;
  localparam logic [1:0] CANCEL = 2'd1;
  localparam logic [1:0] FILL = 2'd2;
  localparam logic [1:0] SWEEP = 2'd3;

  logic        fetch_valid_q;
  logic [1:0]  fetch_kind_q;
  logic        fetch_side_q;
  logic [8:0]  fetch_index_q;
  logic [9:0]  fetch_slot_q;
  logic [9:0]  fetch_tag_q;
  logic [7:0]  fetch_weight_q;
  logic [19:0] fetch_quantity_q;
  logic [48:0] fetch_record_q;

  logic        update_valid_q;
  logic [1:0]  update_kind_q;
  logic [9:0]  update_slot_q;
  logic        update_write_q;
  logic [48:0] update_record_q;
  logic [19:0] update_taken_q;
  logic [7:0]  update_weight_q;
  logic [19:0] update_quantity_q;

  logic        pending_valid_q;
  logic [9:0]  pending_slot_q;
  logic        pending_write_q;
  logic [48:0] pending_record_q;

  logic        commit_valid_q;
  logic [9:0]  commit_slot_q;
  logic        commit_write_q;
  logic [48:0] commit_record_q;

  logic [48:0] stored;
  logic [48:0] record;
  logic        order_operation;
  logic        record_valid;
  logic        record_side;
  logic [8:0]  record_index;
  logic [7:0]  record_weight;
  logic [19:0] record_remaining;
  logic [9:0]  record_tag;
  logic        matched;
  logic [20:0] left_over;
  logic        short;
  logic [19:0] taken;
  logic [19:0] remaining;
  logic [48:0] updated;
  logic        record_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] weighted;         // the low byte is shifted out
  /* verilator lint_on UNUSEDSIGNAL */

  // READ WITH SLOT FORWARDING
  // A record still on its way to the SRAM is taken from the youngest stage that holds it.
  assign stored = read_data[issue_slot[9:8]*49 +: 49];

  always_comb begin
    if (update_valid_q && (update_slot_q == issue_slot)) begin
      record = update_record_q;
    end else if (pending_valid_q && (pending_slot_q == issue_slot)) begin
      record = pending_record_q;
    end else if (commit_valid_q && (commit_slot_q == issue_slot)) begin
      record = commit_record_q;
    end else begin
      record = stored;
    end
  end

  assign order_operation = issue_valid && (issue_kind != SWEEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= order_operation;
    end
  end

  always_ff @(posedge clk) begin
    fetch_kind_q <= issue_kind;
    fetch_side_q <= issue_side;
    fetch_index_q <= issue_index;
    fetch_slot_q <= issue_slot;
    fetch_tag_q <= issue_tag;
    fetch_weight_q <= issue_weight;
    fetch_quantity_q <= issue_quantity;
    fetch_record_q <= record;
  end

  // MATCH AND UPDATE
  assign record_valid = fetch_record_q[48];
  assign record_side = fetch_record_q[47];
  assign record_index = fetch_record_q[46:38];
  assign record_weight = fetch_record_q[37:30];
  assign record_remaining = fetch_record_q[29:10];
  assign record_tag = fetch_record_q[9:0];

  assign matched = record_valid && (record_side == fetch_side_q) && (record_index == fetch_index_q) && (record_tag == fetch_tag_q);
  assign left_over = {1'b0, record_remaining} - {1'b0, fetch_quantity_q};
  assign short = left_over[20];
  assign taken = short ? record_remaining : fetch_quantity_q;
  assign remaining = short ? 20'd0 : left_over[19:0];

  // An unmatched cancel or fill passes the record on unchanged, which keeps
  // the forwarded copy right for an operation close behind it.
  always_comb begin
    updated = fetch_record_q;
    record_write = 1'b0;
    if (fetch_kind_q == ADD) begin
      updated = {1'b1, fetch_side_q, fetch_index_q, fetch_weight_q, fetch_quantity_q, fetch_tag_q};
      record_write = 1'b1;
    end else if (matched) begin
      updated = {remaining != 20'd0, record_side, record_index, record_weight, remaining, record_tag};
      record_write = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
    end else begin
      update_valid_q <= fetch_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    update_kind_q <= fetch_kind_q;
    update_slot_q <= fetch_slot_q;
    update_write_q <= record_write;
    update_record_q <= updated;
    update_taken_q <= matched ? taken : 20'd0;
    update_weight_q <= record_weight;
    update_quantity_q <= fetch_quantity_q;
  end

  // VOLUME CHANGE
  assign weighted = update_taken_q * update_weight_q;

  always_comb begin
    case (update_kind_q)
      CANCEL: delta = weighted[27:8];
      FILL: delta = update_quantity_q;
      default: delta = 20'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      commit_valid_q <= 1'b0;
    end else begin
      pending_valid_q <= update_valid_q;
      commit_valid_q <= pending_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    pending_slot_q <= update_slot_q;
    pending_write_q <= update_write_q;
    pending_record_q <= update_record_q;
    commit_slot_q <= pending_slot_q;
    commit_write_q <= pending_write_q;
    commit_record_q <= pending_record_q;
  end

  // WRITE-BACK
  assign write_next = commit_valid_q && commit_write_q;
  assign write_slot = commit_slot_q;
  assign write_data = commit_record_q;

endmodule
