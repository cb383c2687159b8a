// Lookup result stages

module lpm_result_stage
  import lpm_pkg::*;
(
  input  logic                lookup_clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_hit,
  input  logic [HOP_BITS-1:0] in_next_hop,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                result_valid,
  output logic                result_hit,
  output logic [HOP_BITS-1:0] result_next_hop,
  output logic [TAG_BITS-1:0] result_tag
);

  // stage 23: select
  logic                hit;
  logic                select_valid;
  logic                select_hit;
  logic [HOP_BITS-1:0] select_next_hop;
  logic [TAG_BITS-1:0] select_tag;

  assign hit = in_valid && in_hit;

  always_ff @(posedge lookup_clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= in_valid;
    end
  end

  always_ff @(posedge lookup_clk) begin
    select_hit <= hit;
    select_next_hop <= hit ? in_next_hop : '0;
    select_tag <= in_tag;
  end

  // stage 24: transport
  logic                transport_valid;
  logic                transport_hit;
  logic [HOP_BITS-1:0] transport_next_hop;
  logic [TAG_BITS-1:0] transport_tag;

  always_ff @(posedge lookup_clk) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= select_valid;
    end
  end

  always_ff @(posedge lookup_clk) begin
    transport_hit <= select_hit;
    transport_next_hop <= select_next_hop;
    transport_tag <= select_tag;
  end

  // stage 25: outputs
  always_ff @(posedge lookup_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= transport_valid;
    end
  end

  // Zero the result data in cycles without a result, reset included, so
  // that the outputs are defined whenever result_valid is low.
  always_ff @(posedge lookup_clk) begin
    if (!rst_n || !transport_valid) begin
      result_hit <= 1'b0;
      result_next_hop <= '0;
      result_tag <= '0;
    end else begin
      result_hit <= transport_hit;
      result_next_hop <= transport_next_hop;
      result_tag <= transport_tag;
    end
  end

endmodule
