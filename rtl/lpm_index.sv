// Range index

module lpm_index
  import lpm_pkg::*;
#(
  parameter int COPY_FANOUT = 16,
  parameter int KEY_COPIES = (RANGE_COUNT + COPY_FANOUT - 1) / COPY_FANOUT
) (
  input  logic                                      lookup_clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [KEY_COPIES-1:0][INDEX_KEY_BITS-1:0] index_key,
  input  logic                                      index_write,
  input  logic [ENTRY_BITS-1:0]                     write_entry,
  input  logic [INDEX_KEY_BITS-1:0]                 write_boundary,
  input  logic [ROOT_BITS-1:0]                      write_root,
  input  logic                                      write_valid,
  input  logic                                      commit,
  output logic [ROOT_BITS-1:0]                      root,
  output logic                                      no_match
);

  logic [RANGE_COUNT-1:0]                     shadow_valid;
  logic [RANGE_COUNT-1:0][INDEX_KEY_BITS-1:0] shadow_boundary;
  logic [RANGE_COUNT-1:0][ROOT_BITS-1:0]      shadow_root;
  logic [RANGE_COUNT-1:0]                     active_valid;
  logic [RANGE_COUNT-1:0][INDEX_KEY_BITS-1:0] active_boundary;
  logic [RANGE_COUNT-1:0][ROOT_BITS-1:0]      active_root;

  // shadow set, one clock gate per entry
  for (genvar entry = 0; entry < RANGE_COUNT; entry++) begin : shadow
    logic                      entry_clk;
    logic                      entry_enable;
    logic                      valid_q;
    logic [INDEX_KEY_BITS-1:0] boundary_q;
    logic [ROOT_BITS-1:0]      root_q;

    // The gate also opens in reset, so that the valid bit can clear.
    assign entry_enable = (index_write && write_entry == ENTRY_BITS'(entry)) || !rst_n;

    lpm_clock_gate u_gate (
      .clk        (lookup_clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= write_valid;
      end
    end

    always_ff @(posedge entry_clk) begin
      boundary_q <= write_boundary;
      root_q <= write_root;
    end

    assign shadow_valid[entry] = valid_q;
    assign shadow_boundary[entry] = boundary_q;
    assign shadow_root[entry] = root_q;
  end

  // commit copy pipeline
  logic commit_delayed;
  logic root_copy;

  always_ff @(posedge lookup_clk) begin
    if (!rst_n) begin
      commit_delayed <= 1'b0;
      root_copy <= 1'b0;
    end else begin
      commit_delayed <= commit;
      root_copy <= commit_delayed;
    end
  end

  // A commit copies the boundaries at once and the roots two cycles later,
  // when the first key compared against the new boundaries reaches root
  // select. Every key thus reads one set from compare to root select.
  logic boundary_clk;
  logic root_clk;

  lpm_clock_gate u_boundary_gate (
    .clk        (lookup_clk),
    .enable     (commit || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (boundary_clk)
  );

  lpm_clock_gate u_root_gate (
    .clk        (lookup_clk),
    .enable     (root_copy),
    .test_enable(scan_en),
    .gated_clk  (root_clk)
  );

  always_ff @(posedge boundary_clk) begin
    if (!rst_n) begin
      active_valid <= '0;
    end else begin
      active_valid <= shadow_valid;
    end
  end

  always_ff @(posedge boundary_clk) begin
    active_boundary <= shadow_boundary;
  end

  always_ff @(posedge root_clk) begin
    active_root <= shadow_root;
  end

  // stage 2: compare
  // Each compare is a tree of 4-bit compares, the more significant group of
  // each pair deciding first. Written as one 24-bit compare, it became a
  // chain of 12 gates, which missed 625 ps.
  localparam int GROUP_BITS = 4;
  localparam int GROUPS = (INDEX_KEY_BITS + GROUP_BITS - 1) / GROUP_BITS;

  function automatic logic boundary_at_or_below(input logic [INDEX_KEY_BITS-1:0] boundary,
                                                input logic [INDEX_KEY_BITS-1:0] key);
    logic [GROUPS*GROUP_BITS-1:0] wide_boundary;
    logic [GROUPS*GROUP_BITS-1:0] wide_key;
    logic [GROUPS-1:0]            below;
    logic [GROUPS-1:0]            equal;

    wide_boundary = (GROUPS*GROUP_BITS)'(boundary);
    wide_key = (GROUPS*GROUP_BITS)'(key);
    for (int group = 0; group < GROUPS; group++) begin
      below[group] = wide_boundary[group*GROUP_BITS +: GROUP_BITS] < wide_key[group*GROUP_BITS +: GROUP_BITS];
      equal[group] = wide_boundary[group*GROUP_BITS +: GROUP_BITS] == wide_key[group*GROUP_BITS +: GROUP_BITS];
    end
    for (int span = 1; span < GROUPS; span *= 2) begin
      for (int group = 0; group + span < GROUPS; group += 2 * span) begin
        below[group] = below[group + span] || (equal[group + span] && below[group]);
        equal[group] = equal[group + span] && equal[group];
      end
    end
    return below[0] || equal[0];
  endfunction

  logic [RANGE_COUNT-1:0] at_or_below;
  logic [RANGE_COUNT-1:0] at_or_below_q;

  always_comb begin
    for (int i = 0; i < RANGE_COUNT; i++) begin
      at_or_below[i] = active_valid[i] && boundary_at_or_below(active_boundary[i], index_key[i / COPY_FANOUT]);
    end
  end

  always_ff @(posedge lookup_clk) begin
    at_or_below_q <= at_or_below;
  end

  // stage 3: highest matching entry
  logic [RANGE_COUNT-1:0] from_here;
  logic [RANGE_COUNT-1:0] selected;
  logic [RANGE_COUNT-1:0] selected_q;
  logic                   no_match_q;

  // Bit i of from_here is the OR of matches i and above, built as a
  // log-depth prefix.
  always_comb begin
    from_here = at_or_below_q;
    for (int span = 1; span < RANGE_COUNT; span = span * 2) begin
      from_here = from_here | (from_here >> span);
    end
  end

  assign selected = at_or_below_q & ~(from_here >> 1);

  always_ff @(posedge lookup_clk) begin
    selected_q <= selected;
    no_match_q <= !from_here[0];
  end

  // stage 4: root select
  logic [ROOT_BITS-1:0][RANGE_COUNT-1:0] root_column;
  logic [ROOT_BITS-1:0]                  selected_root;

  // AND-OR each root bit over the entries as one reduction tree
  always_comb begin
    for (int bit_index = 0; bit_index < ROOT_BITS; bit_index++) begin
      for (int i = 0; i < RANGE_COUNT; i++) begin
        root_column[bit_index][i] = active_root[i][bit_index];
      end
      selected_root[bit_index] = |(selected_q & root_column[bit_index]);
    end
  end

  always_ff @(posedge lookup_clk) begin
    root <= selected_root;
    no_match <= no_match_q;
  end

endmodule
