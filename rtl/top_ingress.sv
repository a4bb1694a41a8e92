// Ingress capture, channel stage and the eight-entry event FIFO.
module top_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         evt_valid,
  // Bits 2:0 of an event are zero and are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] evt_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         evt_ready_port,   // evt_ready as driven on the port
  input  logic         accept_enable,    // clear done, credits back, no MBIST
  output logic         ready_q,
  input  logic         pop,
  output logic         head_valid,
  output logic [127:3] head_event
);

  localparam int DEPTH = 8;

  logic         capture_valid_q;
  logic [127:3] capture_event_q;
  logic         channel_valid_q;
  logic [127:3] channel_event_q;
  logic [127:3] rows [DEPTH];
  logic [2:0]   write_pointer_q;
  logic [DEPTH-1:0] read_select_q;     // one-hot read pointer
  logic [3:0]   count_q;

  logic         reserved;
  logic         write;
  logic [DEPTH-1:0] row_clk;

  // EDGE 0 CAPTURE AND EDGE 1 CHANNEL STAGE
  // Data registers load every cycle and only the valid bits are qualified.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      channel_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= evt_valid && evt_ready_port;
      channel_valid_q <= capture_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    capture_event_q <= evt_data[127:3];
    channel_event_q <= capture_event_q;
  end

  // EDGE 2 PARSE AND FIFO WRITE
  // Reserved types are accepted here and never stored.
  assign reserved = channel_event_q[127] && (channel_event_q[126] || channel_event_q[125]);
  assign write = channel_valid_q && !reserved;

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (write && (write_pointer_q == 3'(row))),
      .test_enable (scan_en),
      .gated_clk   (row_clk[row])
    );

    logic [127:3] row_q;

    always_ff @(posedge row_clk[row]) begin
      row_q <= channel_event_q;
    end

    assign rows[row] = row_q;
  end

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_select_q <= DEPTH'(1);
      count_q <= '0;
    end else begin
      if (write)
        write_pointer_q <= write_pointer_q + 3'd1;
      if (pop)
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      count_q <= count_q + 4'(write) - 4'(pop);
    end
  end

  // FIFO HEAD
  // The read pointer is one-hot so that the read is an AND-OR per bit,
  // which maps to fewer cells than a multiplexer tree.
  assign head_valid = (count_q != 4'd0);

  always_comb begin
    head_event = '0;
    for (int row = 0; row < DEPTH; row++) begin
      head_event = head_event | (rows[row] & {125{read_select_q[row]}});
    end
  end

  // READY
  // The count behind ready is a cycle old, so four more events can still
  // arrive after ready falls. They fill the four free entries exactly.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= accept_enable && (count_q <= 4'd4);
  end

endmodule
