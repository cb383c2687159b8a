// Trie level

module lpm_level
  import lpm_pkg::*;
#(
  parameter int LEVEL = 1,
  localparam bit FIRST = LEVEL == 1,
  localparam bit LAST = LEVEL == LEVELS,
  localparam int ADDR_BITS = LEVEL <= 2 ? 8 : 9,
  localparam int NEXT_ADDR_BITS = LEVEL + 1 <= 2 ? 8 : 9,
  localparam int KEY_IN_BITS = STRIDE * (LEVELS - LEVEL + 1),
  localparam int KEY_OUT_BITS = LAST ? STRIDE : KEY_IN_BITS - STRIDE
) (
  input  logic                      lookup_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [2:0]                write_level,
  // Levels 1 and 2 have 256 nodes and ignore the top address bit.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NODE_ADDR_BITS-1:0] write_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WORD_BITS-1:0]      write_word,
  input  logic                      in_valid,
  input  logic                      in_live,
  input  logic                      in_token,
  input  logic [ADDR_BITS-1:0]      in_addr,
  input  logic [KEY_IN_BITS-1:0]    in_key,
  input  logic [TAG_BITS-1:0]       in_tag,
  // Level 1 starts every walk, so it has no result to carry.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      in_hit,
  input  logic [HOP_BITS-1:0]       in_next_hop,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      out_valid,
  output logic                      out_live,
  output logic                      out_token,
  output logic [NEXT_ADDR_BITS-1:0] out_addr,
  output logic [KEY_OUT_BITS-1:0]   out_key,
  output logic [TAG_BITS-1:0]       out_tag,
  output logic                      out_hit,
  output logic [HOP_BITS-1:0]       out_next_hop
);

  // Level 6 holds five leaves in its own format, so fewer bits are
  // reserved in its word.
  localparam int LOW_BITS = LAST ? 64 : 60;
  localparam int HIGH_BITS = LAST ? 47 : 57;
  localparam int LEAVES = LAST ? 5 : 4;

  // stage (a): node access
  logic                  token_here;
  logic [7:0]            macro_addr;

  // The reserved bits of the word are read but not kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HALF_BITS-1:0]  read_low;
  logic [HALF_BITS-1:0]  read_high;
  /* verilator lint_on UNUSEDSIGNAL */

  // The write token drives the macros in its own empty slot, so it never
  // meets a key read.
  assign token_here = in_token && write_level == 3'(LEVEL);
  assign macro_addr = token_here ? write_addr[7:0] : in_addr[7:0];

  if (LEVEL <= 2) begin : one_bank
    logic                 enable;
    logic [HALF_BITS-1:0] low_data;
    logic [HALF_BITS-1:0] high_data;

    assign enable = in_live || token_here;

    lpm_sram_256x64 u_sram_low (
      .clk    (lookup_clk),
      .scan_en(scan_en),
      .ce     (enable),
      .we     (token_here),
      .addr   (macro_addr),
      .wdata  (write_word[HALF_BITS-1:0]),
      .rdata  (low_data)
    );

    lpm_sram_256x64 u_sram_high (
      .clk    (lookup_clk),
      .scan_en(scan_en),
      .ce     (enable),
      .we     (token_here),
      .addr   (macro_addr),
      .wdata  (write_word[WORD_BITS-1:HALF_BITS]),
      .rdata  (high_data)
    );

    assign read_low = low_data;
    assign read_high = high_data;
  end else begin : two_banks
    logic                 bank0_enable;
    logic                 bank1_enable;
    logic                 bank;
    logic [HALF_BITS-1:0] bank0_low_data;
    logic [HALF_BITS-1:0] bank0_high_data;
    logic [HALF_BITS-1:0] bank1_low_data;
    logic [HALF_BITS-1:0] bank1_high_data;

    // enable the addressed bank only
    assign bank0_enable = (in_live && !in_addr[8]) || (token_here && !write_addr[8]);
    assign bank1_enable = (in_live && in_addr[8]) || (token_here && write_addr[8]);

    lpm_sram_256x64 u_bank0_low (
      .clk    (lookup_clk),
      .scan_en(scan_en),
      .ce     (bank0_enable),
      .we     (token_here),
      .addr   (macro_addr),
      .wdata  (write_word[HALF_BITS-1:0]),
      .rdata  (bank0_low_data)
    );

    lpm_sram_256x64 u_bank0_high (
      .clk    (lookup_clk),
      .scan_en(scan_en),
      .ce     (bank0_enable),
      .we     (token_here),
      .addr   (macro_addr),
      .wdata  (write_word[WORD_BITS-1:HALF_BITS]),
      .rdata  (bank0_high_data)
    );

    lpm_sram_256x64 u_bank1_low (
      .clk    (lookup_clk),
      .scan_en(scan_en),
      .ce     (bank1_enable),
      .we     (token_here),
      .addr   (macro_addr),
      .wdata  (write_word[HALF_BITS-1:0]),
      .rdata  (bank1_low_data)
    );

    lpm_sram_256x64 u_bank1_high (
      .clk    (lookup_clk),
      .scan_en(scan_en),
      .ce     (bank1_enable),
      .we     (token_here),
      .addr   (macro_addr),
      .wdata  (write_word[WORD_BITS-1:HALF_BITS]),
      .rdata  (bank1_high_data)
    );

    // bank of this read, for the stage (b) mux
    always_ff @(posedge lookup_clk) begin
      bank <= in_addr[8];
    end

    assign read_low = bank ? bank1_low_data : bank0_low_data;
    assign read_high = bank ? bank1_high_data : bank0_high_data;
  end

  // key state beside the macros
  logic                   access_valid;
  logic                   access_live;
  logic [KEY_IN_BITS-1:0] access_key;
  logic [TAG_BITS-1:0]    access_tag;

  always_ff @(posedge lookup_clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_live <= 1'b0;
    end else begin
      access_valid <= in_valid;
      access_live <= in_live;
    end
  end

  always_ff @(posedge lookup_clk) begin
    access_key <= in_key;
    access_tag <= in_tag;
  end

  // stage (b): node word
  logic                   node_clk;
  logic [LOW_BITS-1:0]    node_low;
  logic [HIGH_BITS-1:0]   node_high;
  logic                   read_valid;
  logic                   read_live;
  logic [KEY_IN_BITS-1:0] read_key;
  logic [TAG_BITS-1:0]    read_tag;
  logic                   read_hit;
  logic [HOP_BITS-1:0]    read_next_hop;

  lpm_clock_gate u_node_gate (
    .clk        (lookup_clk),
    .enable     (access_live),
    .test_enable(scan_en),
    .gated_clk  (node_clk)
  );

  always_ff @(posedge node_clk) begin
    node_low <= read_low[LOW_BITS-1:0];
    node_high <= read_high[HIGH_BITS-1:0];
  end

  always_ff @(posedge lookup_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_live <= 1'b0;
    end else begin
      read_valid <= access_valid;
      read_live <= access_live;
    end
  end

  always_ff @(posedge lookup_clk) begin
    read_key <= access_key;
    read_tag <= access_tag;
  end

  // result of a walk that ended at an earlier level
  if (FIRST) begin : no_result
    assign read_hit = 1'b0;
    assign read_next_hop = '0;
  end else begin : carried_result
    logic                access_hit;
    logic [HOP_BITS-1:0] access_next_hop;

    always_ff @(posedge lookup_clk) begin
      access_hit <= in_hit;
      access_next_hop <= in_next_hop;
      read_hit <= access_hit;
      read_next_hop <= access_next_hop;
    end
  end

  // stage (c): next address and leaf select
  logic [STRIDE-1:0]                value;
  logic [15:0]                      runs;
  logic [LEAVES-1:0][LEAF_BITS-1:0] leaves;
  logic                             leaf_hit;
  logic [HOP_BITS-1:0]              leaf_next_hop;
  logic                             walk_ends;

  assign value = read_key[KEY_IN_BITS-1 -: STRIDE];

  lpm_leaf_select #(
    .LEAVES(LEAVES)
  ) u_leaf_select (
    .runs    (runs),
    .value   (value),
    .leaves  (leaves),
    .hit     (leaf_hit),
    .next_hop(leaf_next_hop)
  );

  always_ff @(posedge lookup_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_valid;
    end
  end

  always_ff @(posedge lookup_clk) begin
    out_tag <= read_tag;
    out_hit <= walk_ends ? leaf_hit : read_hit;
    out_next_hop <= walk_ends ? leaf_next_hop : read_next_hop;
  end

  if (LAST) begin : leaf_level
    assign runs = node_low[15:0];
    assign leaves[0] = node_low[34:16];
    assign leaves[1] = node_low[53:35];
    assign leaves[2] = {node_high[8:0], node_low[63:54]};
    assign leaves[3] = node_high[27:9];
    assign leaves[4] = node_high[46:28];
    assign walk_ends = read_live;

    // every walk ends here
    assign out_live = 1'b0;
    assign out_token = 1'b0;
    assign out_addr = '0;
    assign out_key = '0;
  end else begin : branch_level
    logic                      child;
    logic [NEXT_ADDR_BITS-1:0] next_addr;
    logic                      access_token;
    logic                      read_token;

    assign runs = node_low[40:25];
    assign leaves[0] = node_low[59:41];
    assign leaves[1] = node_high[18:0];
    assign leaves[2] = node_high[37:19];
    assign leaves[3] = node_high[56:38];
    assign walk_ends = read_live && !child;

    lpm_next_address #(
      .ADDR_BITS(NEXT_ADDR_BITS)
    ) u_next_address (
      .child_bitmap(node_low[15:0]),
      .child_base  (node_low[24:16]),
      .value       (value),
      .child       (child),
      .next_addr   (next_addr)
    );

    // pass the write token on
    always_ff @(posedge lookup_clk) begin
      if (!rst_n) begin
        access_token <= 1'b0;
        read_token <= 1'b0;
        out_token <= 1'b0;
        out_live <= 1'b0;
      end else begin
        access_token <= in_token;
        read_token <= access_token;
        out_token <= read_token;
        out_live <= read_live && child;
      end
    end

    always_ff @(posedge lookup_clk) begin
      out_addr <= next_addr;
      out_key <= read_key[KEY_OUT_BITS-1:0];
    end
  end

endmodule
