// Deliberate bad input for checks/no_withdrawn_macro.py: a node memory on
// the withdrawn 256x128 shape, which the check must refuse.
module withdrawn_macro (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  fakeram_256x128 u_node_memory (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

  DFFHQNx1_ASAP7_75t_L u_flop (
    .CLK(clk),
    .D(ce),
    .QN()
  );

endmodule
