// Simulation model of the 256x64 fakeram macro in which a write replaces the word.
module fakeram_256x64 (
  output logic [63:0]   rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [63:0]   wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  localparam logic [7:0] FaultWord = 8'hA5;

  logic [63:0] mem [256];

  // Power up with every bit set, so that a word the reset clear misses shows in the results.
  initial begin
    for (int word = 0; word < 256; word++) begin
      mem[word] = '1;
    end
  end

  // Read returns the old word on a write, as the kit's model does.
  // With +memory_fault, bit 63 of one word reads 0. Functional writes leave bits 63:50 at zero,
  // so only the memory BIST sees the fault.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (addr_in == FaultWord && $test$plusargs("memory_fault")) begin
        rd_out[63] <= 1'b0;
      end
    end
  end

endmodule
