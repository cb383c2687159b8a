// 256x64 single-port SRAM wrapper

// The macro clock is gated with the chip enable, so an idle macro sees no
// edge and keeps its last read data on rd_out.
module lpm_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  lpm_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(scan_en),
    .gated_clk  (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
