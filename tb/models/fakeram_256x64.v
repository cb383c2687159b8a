// 256x64 SRAM model for simulation

// Behaves as the macro's Liberty view describes it: one read or write a
// clock with a chip enable, read data registered, a write replacing the
// word. The kit's own model ORs a write into the old word, so this one
// stands in for it in the project's own simulations.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
