// FIFO flush control

module lpm_flush_control #(
  parameter int TAIL_CYCLES = 4
) (
  input  logic clk,
  input  logic own_reset,
  input  logic peer_rst_n,
  output logic flush
);

  // peer reset level
  logic peer_rst_sync_n;
  logic peer_reset;

  lpm_sync u_peer_reset_sync (
    .clk     (clk),
    .async_in(peer_rst_n),
    .sync_out(peer_rst_sync_n)
  );

  assign peer_reset = !peer_rst_sync_n;

  // The flush outlasts both resets by a few cycles, so that the cleared
  // pointers of the other side have crossed before this side acts on them.
  logic [2:0] tail_count;

  always_ff @(posedge clk) begin
    if (own_reset || peer_reset) begin
      tail_count <= 3'(TAIL_CYCLES);
    end else if (tail_count != 3'd0) begin
      tail_count <= tail_count - 3'd1;
    end
  end

  assign flush = own_reset || peer_reset || tail_count != 3'd0;

endmodule
