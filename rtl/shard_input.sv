// Shard input register, four-entry command FIFO and command credits.
module shard_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  input  logic [117:0] cmd_data,
  output logic         cmd_credit,
  input  logic         clear_done,
  input  logic         pop,
  output logic         head_valid,
  output logic [117:0] head_data
);

  logic         input_valid_q;
  logic [117:0] input_data_q;
  logic [117:0] entry_q [4];
  logic [1:0]   write_pointer_q;
  logic [1:0]   read_pointer_q;
  logic [2:0]   count_q;
  logic [2:0]   returns_q;     // credits still owed after the clear
  logic         credit_q;

  logic         stored;
  logic         push;
  logic         pop_stored;
  logic         returning;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data_q <= cmd_data;
  end

  // FIFO
  // An empty FIFO passes the input register straight to issue, so a command
  // can issue in the cycle after it arrives. The entry is written even then,
  // which keeps the late issue decision off the entry enables.
  assign stored = count_q != 3'd0;
  assign head_valid = stored || input_valid_q;
  assign head_data = stored ? entry_q[read_pointer_q] : input_data_q;
  assign pop_stored = pop && stored;
  assign push = input_valid_q && !(pop && !stored);

  always_ff @(posedge clk) begin
    if (input_valid_q) begin
      entry_q[write_pointer_q] <= input_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop_stored) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop_stored};
    end
  end

  // COMMAND CREDITS
  assign returning = clear_done && (returns_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returns_q <= 3'd4;
      credit_q <= 1'b0;
    end else begin
      if (returning) begin
        returns_q <= returns_q - 3'd1;
      end
      credit_q <= pop || returning;
    end
  end

  assign cmd_credit = credit_q;

endmodule
