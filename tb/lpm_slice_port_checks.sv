// Slice port checks

`timescale 1ns/1ps

module lpm_slice_port_checks
  import lpm_pkg::*;
(
  input logic       lookup_clk,
  input logic       rst_n,
  input logic       upd_valid,
  input logic [1:0] upd_op,
  input logic       key_ready
);

  // A node write keeps its token in the slice for 20 cycles (write_slot,
  // token_s1 to token_s4 and three stages at each of levels 1 to 5) and the
  // word bus for 9. The next node write may therefore reach the ports 21
  // lookup_clk edges after the last one, and no earlier.
  localparam int NODE_WRITE_SPACING = 21;

  // instance path of the slice
  string slice_path;

  initial begin
    slice_path = $sformatf("%m");
    for (int i = slice_path.len() - 1; i > 0; i--) begin
      if (slice_path[i] == ".") begin
        slice_path = slice_path.substr(0, i - 1);
        break;
      end
    end
  end

  function automatic void report(input string message);
    $display("BENCH ERROR at %0.3f ns [slice checks] %s: %s", $realtime, slice_path, message);
    $error("%s", message);
  endfunction

  // enable after the first reset
  // The initial values keep the checks off until rst_n has been seen low and
  // then high, because the slice starts at random in some runs and nothing
  // it does before its first reset is defined.
  logic reset_seen = 1'b0;
  logic enabled = 1'b0;

  always_ff @(posedge lookup_clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end else if (rst_n === 1'b1 && reset_seen) begin
      enabled <= 1'b1;
    end
  end

  // updates that the slice keeps
  // The slice registers rst_n once before its update input register, so an
  // update counts only with rst_n high at this edge and the one before.
  logic rst_n_q = 1'b0;
  logic rst_n_q2 = 1'b0;
  logic taken;
  logic node_write;
  logic index_write;
  logic commit;

  always_ff @(posedge lookup_clk) begin
    rst_n_q <= rst_n;
    rst_n_q2 <= rst_n_q;
  end

  assign taken = upd_valid === 1'b1 && rst_n === 1'b1 && rst_n_q === 1'b1;
  assign node_write = taken && upd_op == UPD_NODE;
  assign index_write = taken && upd_op == UPD_INDEX;
  assign commit = taken && upd_op == UPD_COMMIT;

  // commit_then_write
  // Commit and index write pass the same input register, so an index write
  // at the edge right after a commit meets commit_delayed in lpm_index and
  // changes a shadow root before it is copied.
  logic commit_last = 1'b0;

  always_ff @(posedge lookup_clk) begin
    if (rst_n !== 1'b1) begin
      commit_last <= 1'b0;
    end else begin
      commit_last <= commit;
    end
  end

  always_ff @(posedge lookup_clk) begin
    if (enabled && index_write && commit_last) begin
      report("index write in the lookup_clk cycle after a commit");
    end
  end

  // node_write_spacing
  int node_write_gap = NODE_WRITE_SPACING;

  always_ff @(posedge lookup_clk) begin
    if (rst_n !== 1'b1) begin
      node_write_gap <= NODE_WRITE_SPACING;
    end else if (node_write) begin
      node_write_gap <= 1;
    end else if (node_write_gap < NODE_WRITE_SPACING) begin
      node_write_gap <= node_write_gap + 1;
    end
  end

  always_ff @(posedge lookup_clk) begin
    if (enabled && node_write && node_write_gap < NODE_WRITE_SPACING) begin
      report($sformatf("node writes %0d lookup_clk cycles apart, the slice needs at least %0d",
                       node_write_gap, NODE_WRITE_SPACING));
    end
  end

  // key_ready_at_reset
  // The slice loads key_ready low at the edge that samples rst_n low, one
  // edge ahead of its reset register, and high again at the first edge at
  // which the reset register is high. It must therefore be low at both
  // edges after every edge that samples rst_n low.
  always_ff @(posedge lookup_clk) begin
    if (enabled && (rst_n_q === 1'b0 || rst_n_q2 === 1'b0) && key_ready !== 1'b0) begin
      report($sformatf("key_ready %b with rst_n sampled low at one of the two edges before", key_ready));
    end
  end

endmodule

bind lpm_slice lpm_slice_port_checks u_port_checks (
  .lookup_clk(lookup_clk),
  .rst_n     (rst_n),
  .upd_valid (upd_valid),
  .upd_op    (upd_op),
  .key_ready (key_ready)
);
