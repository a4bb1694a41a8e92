// March C- memory BIST engine for a group of 256-word SRAMs tested in parallel.
module mbist_engine #(
  parameter int N64 = 4,
  parameter int N128 = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    run,
  output logic                    busy,
  output logic                    done,
  output logic [N64+N128-1:0]     fail,
  output logic                    bist_sel,
  output logic                    bist_ce,
  output logic                    bist_we,
  output logic [7:0]              bist_addr,
  output logic                    bist_pattern,
  input  logic [N64*64-1:0]       rdata64,
  // With N128 = 0 this port is the unread two-bit range [-1:0].
  /* verilator lint_off ASCRANGE */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [N128*128-1:0]     rdata128
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on ASCRANGE */
);

  localparam int MACROS = N64 + N128;

  // March elements, in order
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  logic       run_q;            // resets to 1 so a held run bit starts nothing
  logic       start;
  logic       active_q;         // an access is on the BIST port
  logic [2:0] element_q;
  logic       write_phase_q;    // second access of a read-write pair
  logic [7:0] address_q;
  logic       pattern_q;
  logic       check_q;          // read data of the last cycle is on rdata
  logic       expect_q;
  logic       last_read_q;
  logic       finish_q;
  logic       busy_q;
  logic       done_q;
  logic [MACROS-1:0] fail_q;

  logic       single_access;
  logic       access_done;
  logic       element_down;
  logic       last_address;
  logic       next_down;
  logic       writing;
  logic [MACROS-1:0] mismatch;

  // START ON RISING EDGE OF RUN
  always_ff @(posedge clk) begin
    if (!rst_n)
      run_q <= 1'b1;
    else
      run_q <= run;
  end

  assign start = run && !run_q && !busy_q;

  // ADDRESS AND ELEMENT SEQUENCE
  assign single_access = (element_q == UP_W0) || (element_q == UP_R0);
  assign access_done = single_access || write_phase_q;
  assign element_down = (element_q == DOWN_R0_W1) || (element_q == DOWN_R1_W0);
  assign last_address = element_down ? (address_q == 8'h00) : (address_q == 8'hFF);
  assign next_down = (element_q == UP_R1_W0) || (element_q == DOWN_R0_W1);
  assign writing = (element_q == UP_W0) || write_phase_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      element_q <= UP_W0;
      write_phase_q <= 1'b0;
      address_q <= 8'h00;
    end else if (start) begin
      active_q <= 1'b1;
      element_q <= UP_W0;
      write_phase_q <= 1'b0;
      address_q <= 8'h00;
    end else if (active_q) begin
      write_phase_q <= !single_access && !write_phase_q;
      if (access_done && last_address) begin
        active_q <= (element_q != UP_R0);
        element_q <= element_q + 3'd1;
        address_q <= next_down ? 8'hFF : 8'h00;
      end else if (access_done) begin
        address_q <= element_down ? address_q - 8'd1 : address_q + 8'd1;
      end
    end
  end

  // Write data and expected read data share one bit. Reads expect ones in
  // r1 elements, and writes put ones in w1 elements.
  always_ff @(posedge clk) begin
    if (!rst_n)
      pattern_q <= 1'b0;
    else if (start)
      pattern_q <= 1'b0;
    else if (active_q && access_done && last_address)
      pattern_q <= (element_q == UP_R0_W1) || (element_q == DOWN_R0_W1);
    else if (active_q && !single_access)
      pattern_q <= !pattern_q;
  end

  // COMPARE ONE CYCLE AFTER THE READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      check_q <= active_q && !writing;
      expect_q <= pattern_q;
    end
  end

  for (genvar m = 0; m < N64; m++) begin : g_compare64
    assign mismatch[m] = check_q && (rdata64[m*64 +: 64] != {64{expect_q}});
  end

  for (genvar m = 0; m < N128; m++) begin : g_compare128
    assign mismatch[N64+m] = check_q && (rdata128[m*128 +: 128] != {128{expect_q}});
  end

  // The fail bits have no reset and are cleared only by a start. The test
  // access port keeps its synchronized done for up to three tck edges after a
  // core reset, and must read the finished test's fail bits under it.
  always_ff @(posedge clk) begin
    if (start)
      fail_q <= '0;
    else
      fail_q <= fail_q | mismatch;
  end

  // BUSY AND DONE
  // Done rises one cycle after the last compare, so the fail bits are
  // already stable when it is seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read_q <= 1'b0;
      finish_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      last_read_q <= active_q && (element_q == UP_R0) && last_address;
      finish_q <= last_read_q;
      if (start) begin
        busy_q <= 1'b1;
        done_q <= 1'b0;
      end else if (finish_q) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  // OUTPUTS
  assign busy = busy_q;
  assign done = done_q;
  assign fail = fail_q;
  assign bist_sel = busy_q;
  assign bist_ce = active_q;
  assign bist_we = active_q && writing;
  assign bist_addr = address_q;
  assign bist_pattern = pattern_q;

endmodule
