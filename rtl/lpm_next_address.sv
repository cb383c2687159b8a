// Child address of a trie node

module lpm_next_address
  import lpm_pkg::*;
#(
  parameter int ADDR_BITS = NODE_ADDR_BITS
) (
  input  logic [15:0]                 child_bitmap,
  input  logic [NODE_ADDR_BITS-1:0]   child_base,
  input  logic [STRIDE-1:0]           value,
  output logic                        child,
  output logic [ADDR_BITS-1:0]        next_addr
);

  logic [15:0] below_mask;
  logic [4:0]  below_count;

  // The sum wraps at the size of the next level, so its top bit is dropped
  // on the 256-node levels.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NODE_ADDR_BITS-1:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign child = child_bitmap[value];

  // count the children below this branch
  assign below_mask = (16'd1 << value) - 16'd1;

  lpm_popcount u_below_count (
    .bits (child_bitmap & below_mask),
    .count(below_count)
  );

  assign sum = child_base + {{(NODE_ADDR_BITS-5){1'b0}}, below_count};
  assign next_addr = sum[ADDR_BITS-1:0];

endmodule
