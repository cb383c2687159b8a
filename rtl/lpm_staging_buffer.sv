// Staging buffer

module lpm_staging_buffer
  import lpm_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 ce,
  input  logic                 we,
  input  logic [8:0]           addr,
  input  logic [WORD_BITS-1:0] wdata,
  output logic [WORD_BITS-1:0] rdata
);

  // bank enables
  logic bank0_ce;
  logic bank1_ce;

  assign bank0_ce = ce && !addr[8];
  assign bank1_ce = ce && addr[8];

  // bank 0, words 0 to 255
  logic [WORD_BITS-1:0] bank0_rdata;

  lpm_sram_256x64 u_bank0_low (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (bank0_ce),
    .we     (we),
    .addr   (addr[7:0]),
    .wdata  (wdata[HALF_BITS-1:0]),
    .rdata  (bank0_rdata[HALF_BITS-1:0])
  );

  lpm_sram_256x64 u_bank0_high (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (bank0_ce),
    .we     (we),
    .addr   (addr[7:0]),
    .wdata  (wdata[WORD_BITS-1:HALF_BITS]),
    .rdata  (bank0_rdata[WORD_BITS-1:HALF_BITS])
  );

  // bank 1, words 256 to 511
  logic [WORD_BITS-1:0] bank1_rdata;

  lpm_sram_256x64 u_bank1_low (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (bank1_ce),
    .we     (we),
    .addr   (addr[7:0]),
    .wdata  (wdata[HALF_BITS-1:0]),
    .rdata  (bank1_rdata[HALF_BITS-1:0])
  );

  lpm_sram_256x64 u_bank1_high (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (bank1_ce),
    .we     (we),
    .addr   (addr[7:0]),
    .wdata  (wdata[WORD_BITS-1:HALF_BITS]),
    .rdata  (bank1_rdata[WORD_BITS-1:HALF_BITS])
  );

  // bank of the last access
  logic read_bank;

  always_ff @(posedge clk) begin
    if (ce) begin
      read_bank <= addr[8];
    end
  end

  assign rdata = read_bank ? bank1_rdata : bank0_rdata;

endmodule
