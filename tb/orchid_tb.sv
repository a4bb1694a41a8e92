`timescale 1ns / 1ps

module orchid_tb;

  localparam int EventDepth = 2048;
  localparam int AlertDepth = 2048;
  localparam int ReadyLimit = 1000;     // cycles from reset release to evt_ready
  localparam int ProgressLimit = 6000;  // cycles without an alert while one is due
  localparam int LatencyLimit = 18;
  localparam int MarchCycles = 2560;    // ten accesses to each of 256 words, one per cycle
  localparam int QuietDelay = 32;       // cycles after the run bit for issued operations to finish
  localparam int UpdateToReady = 5;     // clk edges from the tck fall in Update-DR to evt_ready low
  localparam logic [31:0] IdCode = 32'h1D5C0001;

  // With +memory_fault every 256x64 macro has a stuck bit, which the touch-table and
  // order-record fail bits show.
  localparam logic [25:0] FaultyMacros = 26'h0F3CF3F;

  // TAP INSTRUCTIONS
  localparam logic [3:0] InstructionIdCode = 4'h1;
  localparam logic [3:0] InstructionControl = 4'h2;
  localparam logic [3:0] InstructionStatus = 4'h3;
  localparam logic [3:0] InstructionBypass = 4'hF;

  // ALERT_READY MODES
  localparam int ReadyHigh = 0;
  localparam int ReadyLow = 1;
  localparam int ReadyRandom = 2;
  localparam int ReadyStalls = 3;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         evt_valid;
  logic         evt_ready;
  logic [127:0] evt_data;
  logic         alert_valid;
  logic         alert_ready;
  logic [63:0]  alert_data;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  orchid_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .alert_valid (alert_valid),
    .alert_ready (alert_ready),
    .alert_data  (alert_data),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CASE FILES
  // An event line is {control[15:0], event[127:0]}. Control holds present (15), section (14:12),
  // first measured event (11), reset or MBIST start point (10), drain first (9), hold
  // alert_ready low (8) and idle cycles before the event (7:0). An alert line is {present,
  // section[2:0], shard[3:0], event index[15:0], alert[63:0]}.
  logic [143:0] event_file [EventDepth];
  logic [87:0]  alert_file [AlertDepth];
  int           event_count;
  int           alert_count;

  // BENCH STATE
  string        test;
  real          period_ns;
  longint       edges;
  int           offered;
  logic         event_taken;
  logic         alert_taken;
  logic         checking;
  logic         failed;
  logic         expect_ready_low;
  logic         noisy_idle;
  logic         tck_stopped;
  logic         memory_fault;
  int           accepted;
  longint       accept_edge [EventDepth];
  int           section;
  int           queue [4][AlertDepth];
  int           head [4];
  int           tail [4];
  int           alerts_seen;
  longint       last_alert_edge;
  longint       max_latency;
  int           alert_mode;
  int           stall_kind;
  int           stall_left;
  logic [31:0]  noise;
  longint       release_edge;
  logic         alerts_unchecked;
  logic         bist_started;
  longint       bist_start_edge;
  longint       capture_edge;
  longint       quiet_from;
  longint       quiet_until;

  function automatic logic [15:0] control_of(input int index);
    return event_file[index][143:128];
  endfunction

  function automatic logic flag_of(input int index, input int bit_index);
    return event_file[index][128 + bit_index];
  endfunction

  function automatic int section_of(input int index);
    return int'(event_file[index][142:140]);
  endfunction

  function automatic int event_of_alert(input int index);
    return int'(alert_file[index][79:64]);
  endfunction

  function automatic logic [31:0] shuffle(input logic [31:0] value);
    logic [31:0] next;
    next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic void fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (test %s, edge %0d)", reason, test, edges);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void show_heads();
    for (int shard = 0; shard < 4; shard++) begin
      if (head[shard] < tail[shard]) begin
        $display("  shard %0d expects %h from event %0d, %0d left", shard,
                 alert_file[queue[shard][head[shard]]][63:0],
                 event_of_alert(queue[shard][head[shard]]), tail[shard] - head[shard]);
      end else begin
        $display("  shard %0d expects nothing more", shard);
      end
    end
  endfunction

  // EXPECTED ALERT QUEUES
  function automatic void start_section(input int number);
    int shard;
    section = number;
    alerts_unchecked = 1'b0;
    bist_started = 1'b0;
    quiet_until = 0;
    for (int index = 0; index < 4; index++) begin
      head[index] = 0;
      tail[index] = 0;
    end
    for (int index = 0; index < alert_count; index++) begin
      if (int'(alert_file[index][86:84]) == number) begin
        shard = int'(alert_file[index][83:80]);
        queue[shard][tail[shard]] = index;
        tail[shard] = tail[shard] + 1;
      end
    end
  endfunction

  function automatic logic pending(input int bound);
    for (int shard = 0; shard < 4; shard++) begin
      if (head[shard] < tail[shard] && event_of_alert(queue[shard][head[shard]]) < bound) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_alert(input logic [63:0] seen);
    int     match;
    int     index;
    longint latency;
    match = -1;
    for (int shard = 0; shard < 4; shard++) begin
      if (match < 0 && head[shard] < tail[shard]
          && alert_file[queue[shard][head[shard]]][63:0] === seen) begin
        match = shard;
      end
    end
    if (match < 0) begin
      $display("alert %h is not the next expected alert of any shard", seen);
      show_heads();
      fail("extra, repeated, wrong or out-of-order alert");
      return;
    end
    index = queue[match][head[match]];
    latency = edges - accept_edge[event_of_alert(index)];
    if (latency > max_latency) begin
      max_latency = latency;
    end
    head[match] = head[match] + 1;
    alerts_seen = alerts_seen + 1;
    last_alert_edge = edges;
  endfunction

  // MONITOR
  always @(posedge clk) begin
    edges = edges + 1;
    event_taken = evt_valid && evt_ready;
    alert_taken = alert_valid && alert_ready;
    if (checking) begin
      if (rst_n && $isunknown({evt_ready, alert_valid})) begin
        fail($sformatf("evt_ready %b, alert_valid %b after reset", evt_ready, alert_valid));
      end
      if (!rst_n && (event_taken || alert_taken)) begin
        fail("handshake completed with rst_n low");
      end
      if (expect_ready_low && evt_ready) begin
        fail("evt_ready high after an MBIST run started and before a core reset");
      end
      if (event_taken) begin
        accept_edge[offered] = edges;
        accepted = accepted + 1;
      end
      if (alert_valid && edges >= quiet_from && edges < quiet_until) begin
        fail("alert_valid high while the MBIST engines run");
      end
      if (alert_taken && rst_n && !alerts_unchecked) begin
        check_alert(alert_data);
      end
    end
  end

  // ALERT_READY
  always @(negedge clk) begin
    noise = shuffle(noise);
    case (alert_mode)
      ReadyHigh: alert_ready = 1'b1;
      ReadyLow: alert_ready = 1'b0;
      ReadyRandom: alert_ready = noise[2:0] != 3'd0;
      default: begin
        if (stall_left == 0) begin
          stall_kind = int'(noise[1:0]);
          stall_left = stall_kind == 0 ? 1 + int'(noise[9:4])
                     : stall_kind == 1 ? 50 + int'(noise[12:4])
                     : 1 + int'(noise[8:4]);
        end
        stall_left = stall_left - 1;
        alert_ready = stall_kind == 0 ? 1'b1 : stall_kind == 1 ? 1'b0 : noise[20];
      end
    endcase
  end

  // EVENT DRIVER
  task automatic idle_cycle();
    evt_valid = 1'b0;
    if (noisy_idle) begin
      evt_data = {noise, shuffle(noise), ~noise, shuffle(~noise)};
    end
    @(negedge clk);
  endtask

  task automatic drain(input int bound);
    longint start;
    start = edges;
    evt_valid = 1'b0;
    while (pending(bound)) begin
      @(negedge clk);
      if (edges - (last_alert_edge > start ? last_alert_edge : start) > ProgressLimit) begin
        show_heads();
        fail($sformatf("alerts lost: none arrived for %0d cycles", ProgressLimit));
      end
    end
    repeat (32) idle_cycle();
  endtask

  task automatic wait_taken(input int limit, input string what);
    longint start;
    start = edges;
    do begin
      @(negedge clk);
      if (edges - start > limit) begin
        fail($sformatf("%s not taken within %0d cycles", what, limit));
      end
    end while (!event_taken);
    evt_valid = 1'b0;
  endtask

  task automatic send(input int index);
    logic [15:0] control;
    control = control_of(index);
    if (control[9]) begin
      drain(index);
    end
    repeat (int'(control[7:0])) idle_cycle();
    offered = index;
    evt_data = event_file[index][127:0];
    evt_valid = 1'b1;
    wait_taken(ProgressLimit, $sformatf("event %0d", index));
  endtask

  task automatic stream_section(input int first, output int next);
    next = first;
    while (next < event_count && section_of(next) == section) begin
      send(next);
      next = next + 1;
    end
  endtask

  task automatic finish_section();
    drain(EventDepth);
    repeat (200) idle_cycle();
  endtask

  task automatic report_rate(input string figure);
    int first;
    first = 0;
    while (first < event_count && !flag_of(first, 11)) begin
      first = first + 1;
    end
    if (first + 999 >= event_count) begin
      fail("fewer than 1,000 measured events");
    end
    $display("FIGURE %s %0d", figure, accept_edge[first + 999] - accept_edge[first] + 1);
  endtask

  // CORE RESET
  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #(period_ns * 0.05);
    if (evt_ready !== 1'b0 || alert_valid !== 1'b0) begin
      fail("evt_ready or alert_valid still high after rst_n fell");
    end
    @(negedge clk);
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    release_edge = edges;
    @(negedge clk);
  endtask

  task automatic wait_ready();
    while (!evt_ready) begin
      @(negedge clk);
      if (edges - release_edge > ReadyLimit) begin
        fail($sformatf("evt_ready not high within %0d cycles of reset", ReadyLimit));
      end
    end
  endtask

  task automatic core_reset(input int next_section);
    assert_core_reset();
    expect_ready_low = 1'b0;
    start_section(next_section);
    repeat (6) @(negedge clk);
    release_core_reset();
    wait_ready();
  endtask

  // TEST ACCESS PORT
  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    logic       unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index], captured[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0101) begin
      fail($sformatf("instruction register captured %b, not 0101", captured));
    end
  endtask

  task automatic tap_data(input int length, input logic [31:0] shifted_in,
                          output logic [31:0] shifted_out);
    logic unused;
    shifted_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    capture_edge = edges;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, shifted_in[bit_index], shifted_out[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Scans that stop in Pause-IR or Pause-DR after split bits, then shift on.
  task automatic tap_instruction_paused(input logic [3:0] code, input int split);
    logic [3:0] captured;
    logic       unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3 || bit_index == split - 1, code[bit_index], captured[bit_index]);
      if (bit_index == split - 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0101) begin
      fail($sformatf("instruction register captured %b in a paused scan", captured));
    end
  endtask

  task automatic tap_data_paused(input int length, input int split, input logic [31:0] shifted_in,
                                 output logic [31:0] shifted_out);
    logic unused;
    shifted_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1 || bit_index == split - 1, shifted_in[bit_index],
               shifted_out[bit_index]);
      if (bit_index == split - 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Capture straight to Exit1 and Update, which writes back what was captured
  task automatic tap_capture_update(input logic instruction);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic expect_idcode(input string when);
    logic [31:0] value;
    tap_data(32, 32'h0, value);
    if (value !== IdCode) begin
      fail($sformatf("IDCODE read %h %s", value, when));
    end
  endtask

  // TMS stays low through the pulse, so the first tck edge after release leaves Test-Logic-Reset.
  task automatic tap_reset_pulse();
    @(negedge tck);
    tms = 1'b0;
    #3;
    trst_n = 1'b0;
    #25;
    trst_n = 1'b1;
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic check_bypass();
    logic [31:0] value;
    tap_data(8, 32'hA5, value);
    if (value[7:0] !== 8'h4A) begin
      fail($sformatf("BYPASS shifted A5 out as %h", value[7:0]));
    end
  endtask

  task automatic write_run(input logic run);
    logic [31:0] value;
    tap_instruction(InstructionControl);
    tap_data(1, {31'h0, run}, value);
  endtask

  task automatic read_run(input logic expected);
    logic [31:0] value;
    tap_instruction(InstructionControl);
    tap_data(1, {31'h0, expected}, value);
    if (value[0] !== expected) begin
      fail($sformatf("MBIST_CTRL captured %b, expected %b", value[0], expected));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    tap_data(32, 32'h0, status);
    if (status[31:28] !== 4'h0 || $isunknown(status)) begin
      fail($sformatf("MBIST_STATUS read %h", status));
    end
  endtask

  task automatic poll_status(input int bit_index, output logic [31:0] status);
    for (int poll = 0; poll < 400; poll++) begin
      read_status(status);
      if (status[bit_index]) begin
        if (bit_index == 0 && capture_edge - bist_start_edge < MarchCycles) begin
          fail($sformatf("MBIST done %0d cycles after the run bit, under the %0d of March C-",
                         capture_edge - bist_start_edge, MarchCycles));
        end
        return;
      end
      if (bit_index == 1 && status[0]) begin
        fail("MBIST done before busy was seen");
      end
    end
    fail($sformatf("MBIST_STATUS bit %0d never set", bit_index));
  endtask

  // Update-DR loads the run bit on its falling tck edge, so the engines start while tck stays
  // low after that edge.
  task automatic write_run_tck_stopped();
    logic unused;
    tap_instruction(InstructionControl);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b1, 1'b0, unused);
    tck_stopped = 1'b1;
    @(negedge tck);
    tms = 1'b0;
    bist_start_edge = edges;
    #0.001;
    repeat (UpdateToReady) @(posedge clk);
    @(negedge clk);
    if (evt_ready !== 1'b0) begin
      fail($sformatf("evt_ready high %0d clk edges after the tck fall in Update-DR of MBIST_CTRL, with tck stopped",
                     UpdateToReady));
    end
    repeat (60) @(negedge clk);
    if (evt_ready !== 1'b0) begin
      fail("evt_ready rose again while tck was stopped after Update-DR");
    end
    tck_stopped = 1'b0;
  endtask

  task automatic start_mbist(input logic stop_tck);
    logic [31:0] status;
    if (evt_ready !== 1'b1) begin
      fail("evt_ready low before the MBIST run");
    end
    write_run(1'b0);
    if (stop_tck) begin
      write_run_tck_stopped();
    end else begin
      write_run(1'b1);
      bist_start_edge = edges;
    end
    repeat (12) @(negedge clk);
    expect_ready_low = 1'b1;
    tap_instruction(InstructionStatus);
    poll_status(1, status);
  endtask

  // Events go back to back until the run starts, since evt_ready then stays low.
  task automatic feed_until_bist(input int first);
    int next;
    next = first;
    while (!bist_started && next < event_count && section_of(next) == section) begin
      offered = next;
      evt_data = event_file[next][127:0];
      evt_valid = 1'b1;
      @(negedge clk);
      if (event_taken) begin
        next = next + 1;
      end
    end
    evt_valid = 1'b0;
  endtask

  // MBIST_CTRL must already be the instruction. Alerts after the start are not checked,
  // because the queued commands then run on the test patterns.
  task automatic start_mbist_queued();
    logic [31:0] value;
    repeat (16) @(negedge clk);
    tap_data(1, 32'h1, value);
    bist_start_edge = edges;
    bist_started = 1'b1;
    alerts_unchecked = 1'b1;
    quiet_from = edges + QuietDelay;
    quiet_until = edges + MarchCycles;
    repeat (12) @(negedge clk);
    expect_ready_low = 1'b1;
  endtask

  // Shifts a run bit of 1 into MBIST_CTRL and releases rst_n just after the falling tck edge
  // in Update-DR that loads it, so both reach the clk domain in the same cycle. A release
  // before that edge would let the run bit rise after the reset and start the engines.
  task automatic tap_run_at_release();
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b1, 1'b0, unused);
    @(negedge tck);
    tms = 1'b0;
    #(period_ns * 0.05);
    rst_n = 1'b1;
    release_edge = edges;
  endtask

  task automatic finish_mbist();
    logic [31:0] status;
    logic [25:0] expected;
    expected = memory_fault ? FaultyMacros : 26'h0;
    poll_status(0, status);
    if (status[1] !== 1'b0 || status[27:2] !== expected) begin
      fail($sformatf("MBIST finished with status %h, fail bits %h, expected %h", status, status[27:2],
                     expected));
    end
    $display("MBIST done, status %h", status);
  endtask

  // MBIST_STATUS must be the instruction, with a finished test whose fail bits are set. rst_n
  // falls after the tck fall in Select-DR, so fail bits and done clear in the clk domain before
  // the next rising tck edge. Capture-DR samples at the second, while the synchronizer may
  // still hold done at 1.
  task automatic status_across_reset();
    logic [31:0] status;
    logic        unused;
    tap_step(1'b1, 1'b0, unused);
    @(negedge tck);
    tms = 1'b0;
    assert_core_reset();
    expect_ready_low = 1'b0;
    @(posedge tck);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0, status[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    $display("MBIST_STATUS %h captured as a core reset began", status);
    if (status[31:28] !== 4'h0 || $isunknown(status)) begin
      fail($sformatf("MBIST_STATUS read %h as a core reset began", status));
    end
    if (status[0] && status[27:2] !== FaultyMacros) begin
      fail($sformatf("MBIST_STATUS read done with fail bits %h as a core reset began, %h before it",
                     status[27:2], FaultyMacros));
    end
    repeat (6) @(negedge clk);
    release_core_reset();
    wait_ready();
    read_status(status);
    if (status[1] !== 1'b0 || (status[0] && status[27:2] !== FaultyMacros)) begin
      fail($sformatf("MBIST_STATUS read %h after a core reset that followed a failing test", status));
    end
  endtask

  // In test mode every wrapper returns its bypass register, which captures the write data, in
  // place of the macro's output. All macros are written alike, so their fail bits must agree.
  task automatic finish_mbist_bypassed();
    logic [31:0] status;
    poll_status(0, status);
    if (status[1] !== 1'b0 || (status[27:2] !== 26'h0 && status[27:2] !== '1)) begin
      fail($sformatf("MBIST in test mode finished with status %h, fail bits %h", status,
                     status[27:2]));
    end
    $display("MBIST in test mode done, status %h", status);
  endtask

  // RUNS
  task automatic run_stream(input int mode);
    int next;
    alert_mode = mode;
    stream_section(0, next);
    finish_section();
  endtask

  task automatic run_core_reset();
    int next;
    int first;
    next = 0;
    while (!flag_of(next, 10)) begin
      if (flag_of(next, 8)) begin
        alert_mode = ReadyLow;
      end
      send(next);
      next = next + 1;
    end

    // Reset falls in the cycle in which an event is offered, with alerts held back before it.
    // The event may be taken at the edge before the reset, and is never offered again.
    offered = next;
    evt_data = event_file[next][127:0];
    evt_valid = 1'b1;
    alert_mode = ReadyHigh;
    alert_ready = 1'b1;
    $display("alert_valid %b when the reset is applied", alert_valid);
    assert_core_reset();
    start_section(1);
    repeat (6) @(negedge clk);
    first = next + 1;
    while (section_of(first) != 1) begin
      first = first + 1;
    end
    offered = first;
    evt_data = event_file[first][127:0];
    evt_valid = 1'b1;
    release_core_reset();
    wait_taken(ReadyLimit, "first event after reset");
    $display("FIGURE reset_ready_cycles %0d", accept_edge[first] - release_edge);
    stream_section(first + 1, next);
    finish_section();
  endtask

  task automatic run_tap_reset();
    int          next;
    logic [31:0] value;
    alert_mode = ReadyRandom;
    fork
      stream_section(0, next);
      begin
        while (accepted < 40) begin
          @(negedge clk);
        end
        tap_instruction(InstructionBypass);
        check_bypass();
        tap_reset_pulse();
        expect_idcode("in the first tck cycle after trst_n");
        tap_instruction(InstructionBypass);
        tap_reset_by_tms();
        expect_idcode("after tms high for five edges");
        tap_instruction(4'h7);
        check_bypass();
        tap_instruction_paused(InstructionIdCode, 2);
        tap_data_paused(32, 13, 32'h0, value);
        if (value !== IdCode) begin
          fail($sformatf("IDCODE read %h in a paused scan", value));
        end
        tap_capture_update(1'b1);
        check_bypass();
        if (accepted >= event_count - 10) begin
          fail("traffic ended before the TAP resets");
        end
        $display("TAP resets done after %0d events", accepted);
      end
    join
    finish_section();

    // failing memory test, then a core reset as its status is captured
    if (!memory_fault) begin
      fail("the status capture across a core reset needs +memory_fault");
    end
    start_mbist(1'b0);
    finish_mbist();
    status_across_reset();
  endtask

  task automatic run_mbist();
    int          next;
    logic [31:0] status;
    alert_mode = ReadyHigh;
    stream_section(0, next);
    finish_section();

    // whole run, then a core reset with the run bit still set
    start_mbist(1'b1);
    finish_mbist();
    read_run(1'b1);
    tap_capture_update(1'b0);
    read_run(1'b1);
    tap_instruction(InstructionStatus);
    repeat (100) idle_cycle();
    core_reset(1);
    read_status(status);
    if (status[1] !== 1'b0 || status == IdCode) begin
      fail($sformatf("status %h after a core reset with the run bit set", status));
    end
    stream_section(next, next);
    finish_section();
    read_status(status);
    if (status[1] !== 1'b0) begin
      fail("the run bit left set started an engine after core reset");
    end

    // core reset in mid-run
    start_mbist(1'b1);
    core_reset(2);
    read_status(status);
    if (status[1] !== 1'b0) begin
      fail($sformatf("MBIST busy after a core reset, status %h", status));
    end
    read_run(1'b1);
    stream_section(next, next);
    finish_section();

    // TAP reset in mid-run
    start_mbist(1'b1);
    tap_reset_pulse();
    expect_idcode("after trst_n in an MBIST run");
    tap_instruction(InstructionStatus);
    finish_mbist();
    read_run(1'b0);
    repeat (100) idle_cycle();
    core_reset(3);
    stream_section(next, next);
    finish_section();

    // start with commands queued in every shard
    write_run(1'b0);
    core_reset(4);
    while (!flag_of(next, 10)) begin
      send(next);
      next = next + 1;
    end
    fork
      feed_until_bist(next);
      start_mbist_queued();
    join
    tap_instruction(InstructionStatus);
    finish_mbist();

    // run bit rising as the core reset ends
    write_run(1'b0);
    assert_core_reset();
    expect_ready_low = 1'b0;
    start_section(5);
    tap_instruction(InstructionControl);
    tap_run_at_release();
    wait_ready();
    while (section_of(next) != 5) begin
      next = next + 1;
    end
    max_latency = 0;
    stream_section(next, next);
    finish_section();
    if (max_latency > LatencyLimit) begin
      fail($sformatf("alert latency %0d after a reset that ended as the run bit rose", max_latency));
    end
    read_run(1'b1);

    // whole run in test mode
    test_mode = 1'b1;
    start_mbist(1'b1);
    finish_mbist_bypassed();
    test_mode = 1'b0;
  endtask

  // MAIN
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    evt_valid = 1'b0;
    evt_data = '0;
    alert_ready = 1'b0;
    tck = 1'b0;
    tms = 1'b0;
    tdi = 1'b0;
    trst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    edges = 0;
    offered = 0;
    event_taken = 1'b0;
    alert_taken = 1'b0;
    checking = 1'b0;
    failed = 1'b0;
    expect_ready_low = 1'b0;
    noisy_idle = 1'b1;
    tck_stopped = 1'b0;
    memory_fault = 1'b0;
    accepted = 0;
    section = 0;
    alerts_seen = 0;
    last_alert_edge = 0;
    max_latency = 0;
    alert_mode = ReadyHigh;
    stall_kind = 0;
    stall_left = 0;
    noise = 32'h2545F491;
    release_edge = 0;
    alerts_unchecked = 1'b0;
    bist_started = 1'b0;
    bist_start_edge = 0;
    capture_edge = 0;
    quiet_from = 0;
    quiet_until = 0;
    for (int index = 0; index < EventDepth; index++) begin
      event_file[index] = '0;
      accept_edge[index] = 0;
    end
    for (int index = 0; index < AlertDepth; index++) begin
      alert_file[index] = '0;
    end
    for (int shard = 0; shard < 4; shard++) begin
      head[shard] = 0;
      tail[shard] = 0;
    end

    // plusargs and case files
    period_ns = 1.17647;
    void'($value$plusargs("period_ns=%f", period_ns));
    memory_fault = $test$plusargs("memory_fault");
    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
      fail("no +test given");
    end
    $readmemh({"tests/cases/", test, ".events.hex"}, event_file);
    $readmemh({"tests/cases/", test, ".alerts.hex"}, alert_file);
    event_count = 0;
    while (event_count < EventDepth && event_file[event_count][143]) begin
      event_count = event_count + 1;
    end
    alert_count = 0;
    while (alert_count < AlertDepth && alert_file[alert_count][87]) begin
      alert_count = alert_count + 1;
    end
    if (event_count == 0) begin
      fail($sformatf("no events for test %s", test));
    end

    // clocks and watchdog
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #7.3;
        forever begin
          tck = 1'b1;
          #10;
          tck = 1'b0;
          #10;
          while (tck_stopped) begin
            #20;
          end
        end
      end
      begin
        #(period_ns * 300000.0);
        fail("watchdog: run did not finish");
      end
    join_none

    // first reset
    #45;
    trst_n = 1'b1;
    repeat (8) @(posedge clk);
    checking = 1'b1;
    start_section(0);
    release_core_reset();
    wait_ready();

    case (test)
      "workload": begin
        noisy_idle = 1'b0;
        run_stream(ReadyHigh);
        report_rate("virus_kevent_cycles");
      end
      "shard_rate": begin
        run_stream(ReadyHigh);
        report_rate("shard_kevent_cycles");
      end
      "hotkey": begin
        run_stream(ReadyHigh);
        report_rate("hotkey_kevent_cycles");
      end
      "latency": begin
        run_stream(ReadyHigh);
        $display("FIGURE alert_latency_cycles %0d", max_latency);
        if (max_latency > LatencyLimit) begin
          fail($sformatf("alert latency %0d over %0d", max_latency, LatencyLimit));
        end
      end
      "random": run_stream(ReadyRandom);
      "stalls": run_stream(ReadyStalls);
      "config", "hazards", "ticks": run_stream(ReadyHigh);
      "core_reset": run_core_reset();
      "tap_reset": run_tap_reset();
      "mbist": run_mbist();
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("%0d events accepted, %0d alerts checked, %0d cycles", accepted, alerts_seen, edges);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
