// Orchid-SLD shard: order records, keyed decay state and layering alerts for one quarter of the keys.
module orchid_shard #(
  parameter int DECAY_MULS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  input  logic [117:0] cmd_data,
  output logic         cmd_credit,
  output logic         alert_valid,
  output logic [63:0]  alert_data,
  input  logic         alert_credit,
  input  logic         bist_run,
  output logic         bist_done,
  output logic [5:0]   bist_fail,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,        // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic         clearing;
  logic [7:0]   clear_address;
  logic         ready;

  logic         head_valid;
  logic [117:0] head_data;
  logic         pop;

  logic [4:0]   step_shift;
  logic [23:0]  fill_min;
  logic [7:0]   cancel_ratio;

  logic         tick;
  logic         config_write;
  logic         sweep_pending;
  logic         sweep_clear_pass;
  logic [8:0]   sweep_index;
  logic [31:0]  sweep_time;
  logic         sweep_issue;

  logic [8:0]   candidate_index;
  logic         index_held;
  logic         pipeline_busy;
  logic         state_read;
  logic         order_read;
  logic [9:0]   read_slot;
  logic         issue_valid;
  logic [1:0]   issue_kind;
  logic         issue_side;
  logic [8:0]   issue_index;
  logic [9:0]   issue_slot;
  logic [9:0]   issue_tag;
  logic [7:0]   issue_weight;
  logic [19:0]  issue_quantity;
  logic [31:0]  issue_time;
  logic [15:0]  issue_participant;
  logic [8:0]   issue_instrument;

  logic [19:0]  delta;
  logic         order_write;
  logic [9:0]   order_write_slot;
  logic [48:0]  order_write_data;

  logic         decayed_valid;
  logic [1:0]   decayed_kind;
  logic         decayed_side;
  logic [19:0]  product_delta;
  logic [15:0]  decayed_participant;
  logic [8:0]   decayed_instrument;
  logic [95:0]  decayed_volumes;
  logic [95:0]  sum_volumes;
  logic [31:0]  sum_time;
  logic         state_write;
  logic [8:0]   state_write_index;
  logic [127:0] state_write_entry;
  logic         settled;

  logic         bist_busy;
  logic         bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_pattern;

  logic [3:0]   order_ce;
  logic         order_we;
  logic [7:0]   order_address;
  logic [63:0]  order_wdata;
  logic [63:0]  order_rdata [4];
  logic [1:0]   state_ce;
  logic         state_we;
  logic [7:0]   state_address;
  logic [127:0] state_wdata;
  logic [127:0] state_rdata [2];

  // CLEAR AND INPUT
  shard_clear u_clear (
    .clk      (clk),
    .rst_n    (rst_n),
    .clearing (clearing),
    .address  (clear_address)
  );

  shard_input u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .cmd_credit (cmd_credit),
    .clear_done (!clearing),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  // CONFIGURATION AND SWEEPS
  shard_config u_config (
    .clk          (clk),
    .rst_n        (rst_n),
    .write        (config_write),
    .address      (head_data[84:77]),
    .data         (head_data[48:25]),
    .step_shift   (step_shift),
    .fill_min     (fill_min),
    .cancel_ratio (cancel_ratio)
  );

  shard_sweep u_sweep (
    .clk          (clk),
    .rst_n        (rst_n),
    .tick         (tick),
    .tick_time    (head_data[56:25]),
    .tick_wrapped (head_data[114]),
    .sweep_issue  (sweep_issue),
    .pending      (sweep_pending),
    .clear_pass   (sweep_clear_pass),
    .index        (sweep_index),
    .time_stamp   (sweep_time)
  );

  // ISSUE
  assign ready = !clearing && !bist_busy;

  shard_issue u_issue (
    .clk               (clk),
    .rst_n             (rst_n),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .pop               (pop),
    .sweep_pending     (sweep_pending),
    .sweep_index       (sweep_index),
    .sweep_time        (sweep_time),
    .sweep_issue       (sweep_issue),
    .tick              (tick),
    .config_write      (config_write),
    .ready             (ready),
    .candidate_index   (candidate_index),
    .index_held        (index_held),
    .state_write_next  (state_write),
    .record_write_next (order_write),
    .pipeline_busy     (pipeline_busy),
    .alert_credit      (alert_credit),
    .alert_settled     (settled),
    .state_read        (state_read),
    .order_read        (order_read),
    .read_slot         (read_slot),
    .issue_valid       (issue_valid),
    .issue_kind        (issue_kind),
    .issue_side        (issue_side),
    .issue_index       (issue_index),
    .issue_slot        (issue_slot),
    .issue_tag         (issue_tag),
    .issue_weight      (issue_weight),
    .issue_quantity    (issue_quantity),
    .issue_time        (issue_time),
    .issue_participant (issue_participant),
    .issue_instrument  (issue_instrument)
  );

  // ORDER RECORDS
  shard_order u_order (
    .clk            (clk),
    .rst_n          (rst_n),
    .issue_valid    (issue_valid),
    .issue_kind     (issue_kind),
    .issue_side     (issue_side),
    .issue_index    (issue_index),
    .issue_slot     (issue_slot),
    .issue_tag      (issue_tag),
    .issue_weight   (issue_weight),
    .issue_quantity (issue_quantity),
    .read_data      ({order_rdata[3][48:0], order_rdata[2][48:0], order_rdata[1][48:0], order_rdata[0][48:0]}),
    .delta          (delta),
    .write_next     (order_write),
    .write_slot     (order_write_slot),
    .write_data     (order_write_data)
  );

  // KEYED STATE
  shard_state #(
    .DECAY_MULS (DECAY_MULS)
  ) u_state (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .step_shift          (step_shift),
    .candidate_index     (candidate_index),
    .clear_pass          (sweep_clear_pass),
    .index_held          (index_held),
    .pipeline_busy       (pipeline_busy),
    .issue_valid         (issue_valid),
    .issue_kind          (issue_kind),
    .issue_side          (issue_side),
    .issue_index         (issue_index),
    .issue_time          (issue_time),
    .issue_participant   (issue_participant),
    .issue_instrument    (issue_instrument),
    .read_data           ({state_rdata[1], state_rdata[0]}),
    .delta               (delta),
    .product_delta       (product_delta),
    .decayed_valid       (decayed_valid),
    .decayed_kind        (decayed_kind),
    .decayed_side        (decayed_side),
    .decayed_participant (decayed_participant),
    .decayed_instrument  (decayed_instrument),
    .decayed_volumes     (decayed_volumes),
    .sum_volumes         (sum_volumes),
    .sum_time            (sum_time),
    .write_next          (state_write),
    .write_index         (state_write_index),
    .write_entry         (state_write_entry)
  );

  // SCORE AND ALERT
  shard_score u_score (
    .clk                 (clk),
    .rst_n               (rst_n),
    .fill_min            (fill_min),
    .cancel_ratio        (cancel_ratio),
    .product_delta       (product_delta),
    .decayed_valid       (decayed_valid),
    .decayed_kind        (decayed_kind),
    .decayed_side        (decayed_side),
    .decayed_participant (decayed_participant),
    .decayed_instrument  (decayed_instrument),
    .decayed_volumes     (decayed_volumes),
    .sum_volumes         (sum_volumes),
    .sum_time            (sum_time),
    .settled             (settled),
    .alert_valid         (alert_valid),
    .alert_data          (alert_data)
  );

  // SRAM PORTS
  // Reads and write-backs never meet, because issue waits while a write drains.
  for (genvar j = 0; j < 4; j++) begin : g_order_ce
    assign order_ce[j] = clearing || (order_read && (read_slot[9:8] == j[1:0])) || (order_write && (order_write_slot[9:8] == j[1:0]));
  end

  assign order_we = clearing || order_write;
  assign order_address = clearing ? clear_address : (order_write ? order_write_slot[7:0] : read_slot[7:0]);
  assign order_wdata = clearing ? 64'd0 : {15'd0, order_write_data};

  for (genvar j = 0; j < 2; j++) begin : g_state_ce
    assign state_ce[j] = clearing || (state_read && (candidate_index[8] == j[0])) || (state_write && (state_write_index[8] == j[0]));
  end

  assign state_we = clearing || state_write;
  assign state_address = clearing ? clear_address : (state_write ? state_write_index[7:0] : candidate_index[7:0]);
  assign state_wdata = clearing ? 128'd0 : state_write_entry;

  sram_256x64 u_order_ram0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (order_ce[0]),
    .we         (order_we),
    .addr       (order_address),
    .wdata      (order_wdata),
    .rdata      (order_rdata[0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_pattern}})
  );

  sram_256x64 u_order_ram1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (order_ce[1]),
    .we         (order_we),
    .addr       (order_address),
    .wdata      (order_wdata),
    .rdata      (order_rdata[1]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_pattern}})
  );

  sram_256x64 u_order_ram2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (order_ce[2]),
    .we         (order_we),
    .addr       (order_address),
    .wdata      (order_wdata),
    .rdata      (order_rdata[2]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_pattern}})
  );

  sram_256x64 u_order_ram3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (order_ce[3]),
    .we         (order_we),
    .addr       (order_address),
    .wdata      (order_wdata),
    .rdata      (order_rdata[3]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_pattern}})
  );

  sram_256x128 u_state_ram0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (state_ce[0]),
    .we         (state_we),
    .addr       (state_address),
    .wdata      (state_wdata),
    .rdata      (state_rdata[0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_pattern}})
  );

  sram_256x128 u_state_ram1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (state_ce[1]),
    .we         (state_we),
    .addr       (state_address),
    .wdata      (state_wdata),
    .rdata      (state_rdata[1]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_pattern}})
  );

  // MEMORY BIST
  mbist_engine #(
    .N64  (4),
    .N128 (2)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (bist_run),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .rdata64      ({order_rdata[3], order_rdata[2], order_rdata[1], order_rdata[0]}),
    .rdata128     ({state_rdata[1], state_rdata[0]})
  );

  assign scan_out = 4'd0;

endmodule
