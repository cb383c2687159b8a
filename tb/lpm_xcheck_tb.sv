// Four-state check of lpm_top control outputs

`timescale 1ns/1ps

module lpm_xcheck_tb;

  import lpm_pkg::*;

  localparam real LOOKUP_PERIOD = 0.69;
  localparam real HOST_PERIOD = 1.0;
  localparam real RESET_NS = 16.0;

  logic         lookup_clk;
  logic         host_clk;
  logic         lookup_rst_n;
  logic         host_rst_n;
  logic [3:0]   key_valid;
  logic [191:0] key_data;
  logic [63:0]  key_tag;
  logic [3:0]   key_ready;
  logic [3:0]   result_valid;
  logic [3:0]   result_hit;
  logic [71:0]  result_next_hop;
  logic [63:0]  result_tag;
  logic [127:0] host_rx_tdata;
  logic         host_rx_tvalid;
  logic         host_rx_tlast;
  logic         host_rx_tready;
  logic [63:0]  host_tx_tdata;
  logic         host_tx_tvalid;
  logic         host_tx_tlast;
  logic         host_tx_tready;
  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  lpm_top dut (
    .lookup_clk     (lookup_clk),
    .host_clk       (host_clk),
    .lookup_rst_n   (lookup_rst_n),
    .host_rst_n     (host_rst_n),
    .key_valid      (key_valid),
    .key_data       (key_data),
    .key_tag        (key_tag),
    .key_ready      (key_ready),
    .result_valid   (result_valid),
    .result_hit     (result_hit),
    .result_next_hop(result_next_hop),
    .result_tag     (result_tag),
    .host_rx_tdata  (host_rx_tdata),
    .host_rx_tvalid (host_rx_tvalid),
    .host_rx_tlast  (host_rx_tlast),
    .host_rx_tready (host_rx_tready),
    .host_tx_tdata  (host_tx_tdata),
    .host_tx_tvalid (host_tx_tvalid),
    .host_tx_tlast  (host_tx_tlast),
    .host_tx_tready (host_tx_tready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int errors;
  int lookup_edges;
  int host_edges;
  int responses;
  logic [15:0] sequence_number;

  initial begin
    lookup_clk = 1'b0;
    forever #(LOOKUP_PERIOD / 2.0) lookup_clk = ~lookup_clk;
  end

  initial begin
    host_clk = 1'b0;
    #0.2;
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  // lookup outputs are defined from the fifth edge after reset is first sampled
  always @(posedge lookup_clk) begin
    lookup_edges = lookup_edges + 1;
    if (lookup_edges > 5) begin
      if ($isunknown({key_ready, result_valid, result_hit, scan_out})) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("[xcheck] %0.3f ns: key_ready %b result_valid %b result_hit %b scan_out %b", $realtime,
                   key_ready, result_valid, result_hit, scan_out);
      end

      // result data are zero while result_valid is low, so never unknown
      if ($isunknown({result_next_hop, result_tag})) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("[xcheck] %0.3f ns: result_next_hop %h result_tag %h", $realtime, result_next_hop, result_tag);
      end
    end
  end

  // host outputs are defined from the third host edge after reset
  always @(posedge host_clk) begin
    host_edges = host_edges + 1;
    if (host_edges > 3) begin
      if ($isunknown({host_rx_tready, host_tx_tvalid, host_tx_tlast})) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("[xcheck] %0.3f ns: host_rx_tready %b host_tx_tvalid %b host_tx_tlast %b", $realtime,
                   host_rx_tready, host_tx_tvalid, host_tx_tlast);
      end
      if (host_tx_tvalid === 1'b1 && host_tx_tready)
        responses = responses + 1;
    end
  end

  // send one beat at the falling edge once the host port takes it
  task automatic send_beat(input logic [127:0] data, input logic last);
    int guard = 0;
    @(negedge host_clk);
    host_rx_tdata = data;
    host_rx_tlast = last;
    host_rx_tvalid = 1'b1;
    do begin
      @(posedge host_clk);
      guard = guard + 1;
    end while (host_rx_tready !== 1'b1 && guard < 1000);
    @(negedge host_clk);
    host_rx_tvalid = 1'b0;
  endtask

  function automatic logic [127:0] header(input logic [3:0] opcode, input int beats, input int level,
                                           input int address);
    logic [127:0] word = '0;
    word[3:0] = opcode;
    word[8:4] = 5'(beats);
    word[31:16] = sequence_number;
    word[34:32] = 3'(level);
    word[56:48] = 9'(address);
    sequence_number = sequence_number + 16'd1;
    return word;
  endfunction

  initial begin
    logic [127:0] word;
    errors = 0;
    lookup_edges = 0;
    host_edges = 0;
    responses = 0;
    sequence_number = 16'h0100;
    lookup_rst_n = 1'b0;
    host_rst_n = 1'b0;
    key_valid = '0;
    key_data = '0;
    key_tag = '0;
    host_rx_tdata = '0;
    host_rx_tvalid = 1'b0;
    host_rx_tlast = 1'b0;
    host_tx_tready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // both resets at their minimum length
    #(RESET_NS);
    lookup_rst_n = 1'b1;
    host_rst_n = 1'b1;
    $display("[xcheck] resets released at %0.3f ns", $realtime);

    // restart, a one-node table, an index entry and a commit
    send_beat(header(OP_RESTART, 0, 0, 0), 1'b1);
    send_beat(header(OP_NODE_WRITE, 1, 1, 0), 1'b0);
    word = '0;
    word[59:41] = {1'b1, 18'h00005};
    send_beat(word, 1'b1);
    word = header(OP_INDEX_WRITE, 0, 0, 0);
    word[95] = 1'b1;
    send_beat(word, 1'b1);
    send_beat(header(OP_COMMIT, 0, 0, 0), 1'b1);
    $display("[xcheck] four commands sent");
    #200.0;

    // keys in every slice
    @(negedge lookup_clk);
    key_valid = 4'hF;
    key_data = {4{48'h0001_0A010203}};
    repeat (40) @(negedge lookup_clk);
    key_valid = 4'h0;
    repeat (40) @(negedge lookup_clk);
    $display("[xcheck] keys sent, %0d responses taken", responses);

    if (responses != 4) begin
      errors = errors + 1;
      $display("[xcheck] expected 4 responses, took %0d", responses);
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("XCHECK FAIL: %0d unknown or missing values", errors);
      $fatal(1, "xcheck failed");
    end
  end

endmodule
