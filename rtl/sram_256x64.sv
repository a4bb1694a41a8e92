// Single-port 256x64 SRAM with the BIST multiplexer and a scan-safe read bypass.
module sram_256x64 (
  input  logic          clk,
  input  logic          test_mode,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata,
  input  logic          bist_sel,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic [63:0]   bist_wdata
);

  logic          macro_ce;
  logic          macro_we;
  logic [7:0]    macro_addr;
  logic [63:0]   macro_wdata;
  logic [63:0]   macro_rdata;
  logic [63:0]   bypass_q;

  // BIST MUX
  assign macro_ce = bist_sel ? bist_ce : ce;
  assign macro_we = bist_sel ? bist_we : we;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? bist_wdata : wdata;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Scan capture sees this register instead of the macro output. It loads
  // in every cycle and needs no enable, since only test mode reads it.
  always_ff @(posedge clk) begin
    bypass_q <= macro_wdata;
  end

  assign rdata = test_mode ? bypass_q : macro_rdata;

endmodule
