// Issue of commands and sweeps into the shard pipeline, with hazard holds and alert credits.
module shard_issue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic [117:0] head_data,
  output logic         pop,
  input  logic         sweep_pending,
  input  logic [8:0]   sweep_index,
  input  logic [31:0]  sweep_time,
  output logic         sweep_issue,
  output logic         tick,
  output logic         config_write,
  input  logic         ready,
  output logic [8:0]   candidate_index,
  input  logic         index_held,
  input  logic         state_write_next,
  input  logic         record_write_next,
  input  logic         pipeline_busy,
  input  logic         alert_credit,
  input  logic         alert_settled,
  output logic         state_read,
  output logic         order_read,
  output logic [9:0]   read_slot,
  output logic         issue_valid,
  output logic [1:0]   issue_kind,
  output logic         issue_side,
  output logic [8:0]   issue_index,
  output logic [9:0]   issue_slot,
  output logic [9:0]   issue_tag,
  output logic [7:0]   issue_weight,
  output logic [19:0]  issue_quantity,
  output logic [31:0]  issue_time,
  output logic [15:0]  issue_participant,
  output logic [8:0]   issue_instrument
);

  localparam logic [1:0] CANCEL = 2'd1;
  localparam logic [1:0] FILL = 2'd2;
  localparam logic [1:0] SWEEP = 2'd3;

  logic        alert_credit_q;
  logic [3:0]  credits_q;
  logic        issue_valid_q;
  logic [1:0]  issue_kind_q;
  logic        issue_side_q;
  logic [8:0]  issue_index_q;
  logic [9:0]  issue_slot_q;
  logic [9:0]  issue_tag_q;
  logic [7:0]  issue_weight_q;
  logic [19:0] issue_quantity_q;
  logic [31:0] issue_time_q;
  logic [15:0] issue_participant_q;
  logic [8:0]  issue_instrument_q;

  logic [2:0]  command;
  logic        head_operation;
  logic        head_config;
  logic        head_tick;
  logic [1:0]  kind;
  logic [31:0] time_stamp;
  logic        alertable;
  logic        port_free;
  logic        can_issue;
  logic        issue;

  // CANDIDATE
  // Owed sweeps go ahead of the command at the head, which came after their tick.
  assign command = head_data[117:115];
  assign head_operation = head_valid && !command[2];
  assign head_config = head_valid && (command == 3'd4);
  assign head_tick = head_valid && (command == 3'd5);

  assign kind = sweep_pending ? SWEEP : command[1:0];
  assign candidate_index = sweep_pending ? sweep_index : head_data[113:105];
  assign time_stamp = sweep_pending ? sweep_time : head_data[56:25];
  assign alertable = (kind == CANCEL) || (kind == FILL);

  // ISSUE CONDITIONS
  // The SRAM port is free unless the last cycle issued or a write-back
  // drains at the coming edge.
  assign port_free = !issue_valid_q && !state_write_next && !record_write_next;
  assign can_issue = ready && port_free && !index_held && (credits_q != 4'd0);
  assign issue = can_issue && (sweep_pending || head_operation);

  assign sweep_issue = sweep_pending && can_issue;
  assign tick = ready && !sweep_pending && head_tick;
  assign config_write = ready && !sweep_pending && head_config && !pipeline_busy;
  assign pop = (!sweep_pending && head_operation && can_issue) || tick || config_write;

  assign state_read = issue;
  assign order_read = issue && !sweep_pending;
  assign read_slot = head_data[94:85];

  // ALERT CREDITS
  // A cancel or fill holds a credit from issue until it has raised its alert
  // or settled without one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alert_credit_q <= 1'b0;
      credits_q <= 4'd0;
    end else begin
      alert_credit_q <= alert_credit;
      credits_q <= credits_q + {3'd0, alert_credit_q} + {3'd0, alert_settled} - {3'd0, issue && alertable};
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_kind_q <= kind;
    issue_side_q <= head_data[114];
    issue_index_q <= candidate_index;
    issue_slot_q <= head_data[94:85];
    issue_tag_q <= head_data[104:95];
    issue_weight_q <= head_data[84:77];
    issue_quantity_q <= head_data[76:57];
    issue_time_q <= time_stamp;
    issue_participant_q <= head_data[24:9];
    issue_instrument_q <= head_data[8:0];
  end

  assign issue_valid = issue_valid_q;
  assign issue_kind = issue_kind_q;
  assign issue_side = issue_side_q;
  assign issue_index = issue_index_q;
  assign issue_slot = issue_slot_q;
  assign issue_tag = issue_tag_q;
  assign issue_weight = issue_weight_q;
  assign issue_quantity = issue_quantity_q;
  assign issue_time = issue_time_q;
  assign issue_participant = issue_participant_q;
  assign issue_instrument = issue_instrument_q;

endmodule
