// Leaf select of a trie node

module lpm_leaf_select
  import lpm_pkg::*;
#(
  parameter int LEAVES = 4
) (
  input  logic [15:0]                     runs,
  input  logic [STRIDE-1:0]               value,
  input  logic [LEAVES-1:0][LEAF_BITS-1:0] leaves,
  output logic                            hit,
  output logic [HOP_BITS-1:0]             next_hop
);

  logic [15:0]          upto_mask;
  logic [4:0]           run_count;
  logic [4:0]           leaf_index;
  logic [LEAF_BITS-1:0] leaf;

  // count the runs up to this branch
  assign upto_mask = 16'hffff >> (4'd15 - value);

  lpm_popcount u_run_count (
    .bits (upto_mask & (runs | 16'd1)),
    .count(run_count)
  );

  assign leaf_index = run_count - 5'd1;

  // An index past the last leaf selects nothing, so it reads as a miss.
  always_comb begin
    leaf = '0;
    for (int i = 0; i < LEAVES; i++) begin
      if (leaf_index == 5'(i)) begin
        leaf = leaves[i];
      end
    end
  end

  assign hit = leaf[LEAF_BITS-1];
  assign next_hop = leaf[HOP_BITS-1:0];

endmodule
