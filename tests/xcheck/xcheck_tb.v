`timescale 1ns / 1ps

module xcheck_tb;

  reg          clk;
  reg          rst_n;
  reg          evt_valid;
  wire         evt_ready;
  reg  [127:0] evt_data;
  wire         alert_valid;
  reg          alert_ready;
  wire [63:0]  alert_data;
  reg          tck;
  reg          tms;
  reg          tdi;
  wire         tdo;
  reg          trst_n;
  wire [19:0]  scan_out;

  reg          core_armed;
  reg          tap_armed;
  integer      errors;
  integer      alerts;
  integer      index;
  reg  [31:0]  idcode;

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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (20'h0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    #7.3;
    forever #10 tck = ~tck;
  end

  // UNKNOWN OUTPUTS
  always @(posedge clk) begin
    if (core_armed && (^{evt_ready, alert_valid, scan_out}) === 1'bx) begin
      errors = errors + 1;
      if (errors < 10) begin
        $display("%t unknown control output: evt_ready %b alert_valid %b scan_out %b",
                 $time, evt_ready, alert_valid, scan_out);
      end
    end
    if (core_armed && alert_valid === 1'b1 && alert_ready) begin
      alerts = alerts + 1;
    end
  end

  always @(posedge tck) begin
    if (tap_armed && (tdo === 1'bx || tdo === 1'bz)) begin
      errors = errors + 1;
      if (errors < 10) begin
        $display("%t unknown tdo", $time);
      end
    end
  end

  // STIMULUS
  task send;
    input [127:0] data;
    begin
      @(negedge clk);
      evt_data = data;
      evt_valid = 1'b1;
      @(posedge clk);
      while (evt_ready !== 1'b1) @(posedge clk);
      @(negedge clk);
      evt_valid = 1'b0;
    end
  endtask

  task tap_step;
    input mode;
    input data;
    output sampled;
    begin
      @(negedge tck);
      tms = mode;
      tdi = data;
      @(posedge tck);
      sampled = tdo;
    end
  endtask

  reg unused;

  initial begin
    rst_n = 1'b0;
    trst_n = 1'b0;
    evt_valid = 1'b0;
    evt_data = 128'h0;
    alert_ready = 1'b1;
    tms = 1'b0;
    tdi = 1'b0;
    core_armed = 1'b0;
    tap_armed = 1'b0;
    errors = 0;
    alerts = 0;

    // reset acts from the fourth edge in reset on
    repeat (4) @(posedge clk);
    #0.3;
    core_armed = 1'b1;
    repeat (4) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    #30;
    trst_n = 1'b1;
    @(posedge tck);
    tap_armed = 1'b1;

    index = 0;
    while (evt_ready !== 1'b1 && index < 1000) begin
      @(posedge clk);
      index = index + 1;
    end
    if (evt_ready !== 1'b1) begin
      errors = errors + 1;
      $display("evt_ready not high 1000 cycles after reset");
    end

    // fills on fresh entries with CANCEL_RATIO 0 each raise an alert
    send({3'd4, 10'd0, 8'h04, 32'd0, 75'd0});
    send({3'd3, 1'b0, 9'd7, 24'd1000, 24'd1010, 1'b1, 1'b1, 30'd0, 32'd100, 3'd0});
    for (index = 0; index < 8; index = index + 1) begin
      send({3'd2, index[0], 9'd7, 16'h1000 + index[15:0] * 16'd977, 20'd0, 24'd0, 20'd50, 32'd101, 3'd0});
    end
    send({3'd0, 1'b0, 9'd7, 16'h0100, 20'h00123, 24'd1000, 20'd500, 32'd102, 3'd0});
    send({3'd1, 1'b0, 9'd7, 16'h0100, 20'h00123, 24'd0, 20'd500, 32'd102, 3'd0});

    // IDCODE read through the TAP
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (index = 0; index < 32; index = index + 1) begin
      tap_step(index == 31, 1'b0, idcode[index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (idcode !== 32'h1D5C0001) begin
      errors = errors + 1;
      $display("IDCODE read %h", idcode);
    end

    repeat (100) @(posedge clk);
    $display("%0d alerts taken", alerts);
    if (alerts == 0) begin
      errors = errors + 1;
      $display("no alert came out");
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
