// Eight-entry alert buffer for one shard, bypassed when empty.
module top_alert_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        alert_valid,
  input  logic [63:0] alert_data,
  input  logic        take,
  output logic        offer_valid,
  output logic [63:0] offer_data
);

  localparam int DEPTH = 8;

  logic [63:0]  rows [DEPTH];
  logic [2:0]   write_pointer_q;
  logic [DEPTH-1:0] read_select_q;     // one-hot read pointer
  logic [3:0]   count_q;

  logic         buffered;
  logic         take_row;
  logic         write;
  logic [DEPTH-1:0] row_clk;
  logic [63:0]  head;

  // OFFER TO THE MERGE
  always_comb begin
    head = '0;
    for (int row = 0; row < DEPTH; row++) begin
      head = head | (rows[row] & {64{read_select_q[row]}});
    end
  end

  // An alert that arrives at an empty buffer is offered in the same cycle
  // and is stored only if the merge does not take it.
  assign buffered = (count_q != 4'd0);
  assign offer_valid = buffered || alert_valid;
  assign offer_data = buffered ? head : alert_data;
  assign take_row = take && buffered;
  assign write = alert_valid && (buffered || !take);

  // STORAGE
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (write && (write_pointer_q == 3'(row))),
      .test_enable (scan_en),
      .gated_clk   (row_clk[row])
    );

    logic [63:0] row_q;

    always_ff @(posedge row_clk[row]) begin
      row_q <= alert_data;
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
      if (take_row)
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      count_q <= count_q + 4'(write) - 4'(take_row);
    end
  end

endmodule
