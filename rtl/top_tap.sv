// IEEE 1149.1 test access port with the MBIST control and status registers.
module top_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        run,
  input  logic        status_done,      // clk domain
  input  logic        status_busy,      // clk domain
  input  logic [25:0] fail              // clk domain, stable while done
);

  // TAP states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'h1;
  localparam logic [3:0] SELECT_DR = 4'h2;
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] EXIT1_DR = 4'h5;
  localparam logic [3:0] PAUSE_DR = 4'h6;
  localparam logic [3:0] EXIT2_DR = 4'h7;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SELECT_IR = 4'h9;
  localparam logic [3:0] CAPTURE_IR = 4'hA;
  localparam logic [3:0] SHIFT_IR = 4'hB;
  localparam logic [3:0] EXIT1_IR = 4'hC;
  localparam logic [3:0] PAUSE_IR = 4'hD;
  localparam logic [3:0] EXIT2_IR = 4'hE;
  localparam logic [3:0] UPDATE_IR = 4'hF;

  localparam logic [3:0]  IDCODE = 4'h1;
  localparam logic [3:0]  MBIST_CTRL = 4'h2;
  localparam logic [3:0]  MBIST_STATUS = 4'h3;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D5C_0001;

  logic [3:0]  state_q;
  logic [3:0]  state_next;
  logic [3:0]  instruction_shift_q;
  logic [3:0]  instruction_q;
  logic [31:0] data_shift_q;
  logic        run_q;
  logic        tdo_q;
  logic        done_sync;
  logic        busy_sync;
  logic        wide;                    // a 32-bit data register is selected
  logic [31:0] status;

  // STATE MACHINE
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state_q <= TEST_LOGIC_RESET;
    else
      state_q <= state_next;
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction_shift_q <= 4'b0101;
    else if (state_q == CAPTURE_IR)
      instruction_shift_q <= 4'b0101;
    else if (state_q == SHIFT_IR)
      instruction_shift_q <= {tdi, instruction_shift_q[3:1]};
  end

  // parallel output on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction_q <= IDCODE;
    else if (state_q == TEST_LOGIC_RESET)
      instruction_q <= IDCODE;
    else if (state_q == UPDATE_IR)
      instruction_q <= instruction_shift_q;
  end

  // STATUS FROM THE CORE CLOCK
  // Fail bits are read only under the synchronized done, which rises a
  // cycle after the last fail bit can change.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (status_done),
    .data_out (done_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_busy_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (status_busy),
    .data_out (busy_sync)
  );

  assign status = {4'b0, fail & {26{done_sync}}, busy_sync, done_sync};

  // DATA REGISTERS
  // One shift register serves every data register. The one-bit registers
  // (BYPASS and MBIST_CTRL) use its bit 0 alone.
  assign wide = (instruction_q == IDCODE) || (instruction_q == MBIST_STATUS);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      case (instruction_q)
        IDCODE:       data_shift_q <= IDCODE_VALUE;
        MBIST_CTRL:   data_shift_q <= {31'b0, run_q};
        MBIST_STATUS: data_shift_q <= status;
        default:      data_shift_q <= '0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      if (wide)
        data_shift_q <= {tdi, data_shift_q[31:1]};
      else
        data_shift_q[0] <= tdi;
    end
  end

  // MBIST_CTRL on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      run_q <= 1'b0;
    else if (state_q == TEST_LOGIC_RESET)
      run_q <= 1'b0;
    else if ((state_q == UPDATE_DR) && (instruction_q == MBIST_CTRL))
      run_q <= data_shift_q[0];
  end

  assign run = run_q;

  // TDO ON THE FALLING EDGE
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo_q <= 1'b0;
    else if (state_q == SHIFT_IR)
      tdo_q <= instruction_shift_q[0];
    else if (state_q == SHIFT_DR)
      tdo_q <= data_shift_q[0];
    else
      tdo_q <= 1'b0;
  end

  assign tdo = tdo_q;

endmodule
