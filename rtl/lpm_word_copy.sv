// Node word copy

module lpm_word_copy
  import lpm_pkg::*;
#(
  parameter bit FORWARD = 1'b1,
  localparam int BEATS = 4,
  localparam int BEAT_BITS = WORD_BITS / BEATS
) (
  input  logic                      lookup_clk,
  // The last copy has no bus stage, so it takes no reset.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [1:0]                in_beat,
  input  logic [BEAT_BITS-1:0]      in_data,
  input  logic [2:0]                in_level,
  input  logic [NODE_ADDR_BITS-1:0] in_addr,
  output logic                      out_valid,
  output logic [1:0]                out_beat,
  output logic [BEAT_BITS-1:0]      out_data,
  output logic [2:0]                out_level,
  output logic [NODE_ADDR_BITS-1:0] out_addr,
  output logic [2:0]                write_level,
  output logic [NODE_ADDR_BITS-1:0] write_addr,
  output logic [WORD_BITS-1:0]      write_word
);

  // word parts, one clock gate per beat
  logic [BEATS-1:0] part_clk;

  for (genvar beat = 0; beat < BEATS; beat++) begin : part
    logic [BEAT_BITS-1:0] data_q;

    lpm_clock_gate u_gate (
      .clk        (lookup_clk),
      .enable     (in_valid && in_beat == 2'(beat)),
      .test_enable(scan_en),
      .gated_clk  (part_clk[beat])
    );

    always_ff @(posedge part_clk[beat]) begin
      data_q <= in_data;
    end

    assign write_word[beat*BEAT_BITS +: BEAT_BITS] = data_q;
  end

  // level and address, taken with the first beat
  always_ff @(posedge part_clk[0]) begin
    write_level <= in_level;
    write_addr <= in_addr;
  end

  // bus stage towards the next group
  if (FORWARD) begin : forward
    logic forward_clk;

    lpm_clock_gate u_gate (
      .clk        (lookup_clk),
      .enable     (in_valid),
      .test_enable(scan_en),
      .gated_clk  (forward_clk)
    );

    always_ff @(posedge lookup_clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        out_beat <= '0;
      end else begin
        out_valid <= in_valid;
        out_beat <= in_beat;
      end
    end

    always_ff @(posedge forward_clk) begin
      out_data <= in_data;
      out_level <= in_level;
      out_addr <= in_addr;
    end
  end else begin : last_group
    assign out_valid = 1'b0;
    assign out_beat = '0;
    assign out_data = '0;
    assign out_level = '0;
    assign out_addr = '0;
  end

endmodule
