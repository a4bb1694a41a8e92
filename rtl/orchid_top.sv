// Orchid-SLD top level with its four shards.
module orchid_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic [127:0] evt_data,
  output logic         alert_valid,
  input  logic         alert_ready,
  output logic [63:0]  alert_data,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 0 to 3 are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // reset
  logic         reset_sync_n;
  logic         core_reset_n_q;
  logic [3:0]   shard_reset_n_q;

  // ingress and event pipeline
  logic         ingress_ready_q;
  logic         accept_enable;
  logic         head_valid;
  logic [127:3] head_event;
  logic         pop;
  logic [3:0]   room;
  logic [3:0]   push;
  logic [117:0] push_command;

  // touch table
  logic [1:0]   touch_ce;
  logic         touch_we;
  logic [7:0]   touch_addr;
  logic [63:0]  touch_wdata;
  logic [63:0]  touch_rdata0;
  logic [63:0]  touch_rdata1;
  logic         clear_active;
  logic [7:0]   clear_address;
  logic         credit_init;
  logic         init_done;

  // shard interface
  logic [3:0]   cmd_valid;
  logic [117:0] cmd_data [4];
  logic [3:0]   cmd_credit;
  logic [3:0]   credits_full;
  logic [3:0]   shard_alert_valid;
  logic [63:0]  shard_alert_data [4];
  logic [3:0]   alert_credit;
  logic [3:0]   bist_done;
  logic [5:0]   bist_fail [4];

  // alert merge and egress
  logic [3:0]   offer_valid;
  logic [4*64-1:0] offer_data;
  logic [3:0]   take;
  logic         merge_valid;
  logic [63:0]  merge_data;
  logic         egress_ready_q;
  logic         egress_valid;
  logic         alert_taken;

  // memory BIST and test access
  logic         bist_run;
  logic         bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_pattern;
  logic         top_busy;
  logic         top_done;
  logic [1:0]   top_fail;
  logic         status_done;
  logic         status_busy;
  logic         locked;
  logic         run_request;

  // RESET
  // The synchronizer output also gates evt_ready and alert_valid, so both
  // fall as soon as rst_n is asserted. The logic behind them is reset one
  // stage later through registered copies, one for each shard.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (1'b1),
    .data_out (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_n_q <= reset_sync_n;
    shard_reset_n_q <= {4{reset_sync_n}};
  end

  // INGRESS
  assign evt_ready = ingress_ready_q && reset_sync_n;
  assign accept_enable = init_done && !locked;

  top_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_reset_n_q),
    .scan_en        (scan_en),
    .evt_valid      (evt_valid),
    .evt_data       (evt_data),
    .evt_ready_port (evt_ready),
    .accept_enable  (accept_enable),
    .ready_q        (ingress_ready_q),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_event     (head_event)
  );

  // EVENT PIPELINE
  top_event_pipe u_event_pipe (
    .clk           (clk),
    .rst_n         (core_reset_n_q),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_event    (head_event),
    .pop           (pop),
    .clear_active  (clear_active),
    .clear_address (clear_address),
    .touch_ce      (touch_ce),
    .touch_we      (touch_we),
    .touch_addr    (touch_addr),
    .touch_wdata   (touch_wdata),
    .touch_rdata0  (touch_rdata0),
    .touch_rdata1  (touch_rdata1),
    .room          (room),
    .push          (push),
    .push_command  (push_command)
  );

  // TOUCH TABLE
  sram_256x64 u_touch_ram0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (touch_ce[0]),
    .we         (touch_we),
    .addr       (touch_addr),
    .wdata      (touch_wdata),
    .rdata      (touch_rdata0),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_pattern}})
  );

  sram_256x64 u_touch_ram1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .ce         (touch_ce[1]),
    .we         (touch_we),
    .addr       (touch_addr),
    .wdata      (touch_wdata),
    .rdata      (touch_rdata1),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_pattern}})
  );

  // CLEAR AND CREDIT START-UP
  top_init u_init (
    .clk                  (clk),
    .rst_n                (core_reset_n_q),
    .command_credits_full (credits_full),
    .clear_active         (clear_active),
    .clear_address        (clear_address),
    .credit_init          (credit_init),
    .init_done            (init_done)
  );

  // COMMAND QUEUES AND ALERT BUFFERS
  for (genvar shard = 0; shard < 4; shard++) begin : g_lane
    top_cmd_queue u_cmd_queue (
      .clk          (clk),
      .rst_n        (core_reset_n_q),
      .scan_en      (scan_en),
      .push         (push[shard]),
      .push_command (push_command),
      .room_q       (room[shard]),
      .cmd_credit   (cmd_credit[shard]),
      .cmd_valid    (cmd_valid[shard]),
      .cmd_data     (cmd_data[shard]),
      .credits_full (credits_full[shard])
    );

    top_alert_buffer u_alert_buffer (
      .clk         (clk),
      .rst_n       (core_reset_n_q),
      .scan_en     (scan_en),
      .alert_valid (shard_alert_valid[shard]),
      .alert_data  (shard_alert_data[shard]),
      .take        (take[shard]),
      .offer_valid (offer_valid[shard]),
      .offer_data  (offer_data[shard*64 +: 64])
    );
  end

  // SHARDS
  orchid_shard u_shard0 (
    .clk          (clk),
    .rst_n        (shard_reset_n_q[0]),
    .cmd_valid    (cmd_valid[0]),
    .cmd_data     (cmd_data[0]),
    .cmd_credit   (cmd_credit[0]),
    .alert_valid  (shard_alert_valid[0]),
    .alert_data   (shard_alert_data[0]),
    .alert_credit (alert_credit[0]),
    .bist_run     (bist_run),
    .bist_done    (bist_done[0]),
    .bist_fail    (bist_fail[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  orchid_shard u_shard1 (
    .clk          (clk),
    .rst_n        (shard_reset_n_q[1]),
    .cmd_valid    (cmd_valid[1]),
    .cmd_data     (cmd_data[1]),
    .cmd_credit   (cmd_credit[1]),
    .alert_valid  (shard_alert_valid[1]),
    .alert_data   (shard_alert_data[1]),
    .alert_credit (alert_credit[1]),
    .bist_run     (bist_run),
    .bist_done    (bist_done[1]),
    .bist_fail    (bist_fail[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  orchid_shard u_shard2 (
    .clk          (clk),
    .rst_n        (shard_reset_n_q[2]),
    .cmd_valid    (cmd_valid[2]),
    .cmd_data     (cmd_data[2]),
    .cmd_credit   (cmd_credit[2]),
    .alert_valid  (shard_alert_valid[2]),
    .alert_data   (shard_alert_data[2]),
    .alert_credit (alert_credit[2]),
    .bist_run     (bist_run),
    .bist_done    (bist_done[2]),
    .bist_fail    (bist_fail[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  orchid_shard u_shard3 (
    .clk          (clk),
    .rst_n        (shard_reset_n_q[3]),
    .cmd_valid    (cmd_valid[3]),
    .cmd_data     (cmd_data[3]),
    .cmd_credit   (cmd_credit[3]),
    .alert_valid  (shard_alert_valid[3]),
    .alert_data   (shard_alert_data[3]),
    .alert_credit (alert_credit[3]),
    .bist_run     (bist_run),
    .bist_done    (bist_done[3]),
    .bist_fail    (bist_fail[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  assign scan_out[3:0] = 4'b0;

  // ALERT MERGE AND EGRESS
  top_alert_merge u_alert_merge (
    .clk          (clk),
    .rst_n        (core_reset_n_q),
    .scan_en      (scan_en),
    .offer_valid  (offer_valid),
    .offer_data   (offer_data),
    .egress_ready (egress_ready_q),
    .credit_init  (credit_init),
    .take         (take),
    .alert_credit (alert_credit),
    .merge_valid  (merge_valid),
    .merge_data   (merge_data)
  );

  top_egress u_egress (
    .clk         (clk),
    .rst_n       (core_reset_n_q),
    .merge_valid (merge_valid),
    .merge_data  (merge_data),
    .ready_q     (egress_ready_q),
    .taken       (alert_taken),
    .head_valid  (egress_valid),
    .head_data   (alert_data)
  );

  assign alert_valid = egress_valid && reset_sync_n;
  assign alert_taken = alert_valid && alert_ready;

  // MEMORY BIST
  mbist_engine #(
    .N64  (2),
    .N128 (0)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (core_reset_n_q),
    .run          (bist_run),
    .busy         (top_busy),
    .done         (top_done),
    .fail         (top_fail),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .rdata64      ({touch_rdata1, touch_rdata0}),
    .rdata128     ('0)
  );

  top_test_control u_test_control (
    .clk         (clk),
    .rst_n       (core_reset_n_q),
    .run_request (run_request),
    .bist_run    (bist_run),
    .top_busy    (top_busy),
    .top_done    (top_done),
    .shard_done  (bist_done),
    .status_done (status_done),
    .status_busy (status_busy),
    .locked      (locked)
  );

  // TEST ACCESS PORT
  top_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .run         (run_request),
    .status_done (status_done),
    .status_busy (status_busy),
    .fail        ({bist_fail[3], bist_fail[2], bist_fail[1], bist_fail[0], top_fail})
  );

endmodule
