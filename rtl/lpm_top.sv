// Lookup engine top level

module lpm_top
  import lpm_pkg::*;
(
  input  logic         lookup_clk,
  input  logic         lookup_rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,

  // lookup ports
  input  logic [3:0]   key_valid,
  input  logic [191:0] key_data,
  input  logic [63:0]  key_tag,
  output logic [3:0]   key_ready,
  output logic [3:0]   result_valid,
  output logic [3:0]   result_hit,
  output logic [71:0]  result_next_hop,
  output logic [63:0]  result_tag,

  // host stream
  input  logic [127:0] host_rx_tdata,
  input  logic         host_rx_tvalid,
  input  logic         host_rx_tlast,
  output logic         host_rx_tready,
  output logic [63:0]  host_tx_tdata,
  output logic         host_tx_tvalid,
  output logic         host_tx_tlast,
  input  logic         host_tx_tready,

  // scan
  input  logic         scan_en,
  // Chains 16 and 17 and the top's own segments are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]  scan_out
);

  // reset synchronizers
  logic lookup_rst_sync_n;
  logic host_rst_sync_n;

  lpm_sync u_lookup_reset_sync (
    .clk     (lookup_clk),
    .async_in(lookup_rst_n),
    .sync_out(lookup_rst_sync_n)
  );

  lpm_sync u_host_reset_sync (
    .clk     (host_clk),
    .async_in(host_rst_n),
    .sync_out(host_rst_sync_n)
  );

  // lookup reset band register
  // It drives the slices and the top's own lookup logic. Each slice
  // registers it once more, so every slice register resets four edges
  // after the edge that samples lookup_rst_n.
  logic lookup_rst_band_n;
  logic lookup_reset;
  logic host_reset;

  always_ff @(posedge lookup_clk) begin
    lookup_rst_band_n <= lookup_rst_sync_n;
  end

  assign lookup_reset = !lookup_rst_band_n;
  assign host_reset = !host_rst_sync_n;

  // flush control
  // Each side sends the output of its own reset synchronizer to the other.
  logic host_flush;
  logic lookup_flush;

  lpm_flush_control u_host_flush (
    .clk       (host_clk),
    .own_reset (host_reset),
    .peer_rst_n(lookup_rst_sync_n),
    .flush     (host_flush)
  );

  lpm_flush_control u_lookup_flush (
    .clk       (lookup_clk),
    .own_reset (lookup_reset),
    .peer_rst_n(host_rst_sync_n),
    .flush     (lookup_flush)
  );

  // request decoder
  logic [5:0]         fifo_used;
  logic               append;
  logic               close_packet;
  logic               replace_packet;
  logic [WORD_BITS:0] write_entry;

  lpm_host_decoder u_decoder (
    .host_clk      (host_clk),
    .host_reset    (host_reset),
    .host_flush    (host_flush),
    .rx_data       (host_rx_tdata),
    .rx_valid      (host_rx_tvalid),
    .rx_last       (host_rx_tlast),
    .rx_ready      (host_rx_tready),
    .fifo_used     (fifo_used),
    .append        (append),
    .close_packet  (close_packet),
    .replace_packet(replace_packet),
    .write_entry   (write_entry)
  );

  // command FIFO
  logic               head_valid;
  logic [WORD_BITS:0] head_entry;
  logic [5:0]         head_queued;
  logic               pop;
  logic               read_hold;

  lpm_command_fifo u_command_fifo (
    .scan_en       (scan_en),
    .host_clk      (host_clk),
    .host_flush    (host_flush),
    .append        (append),
    .close_packet  (close_packet),
    .replace_packet(replace_packet),
    .write_entry   (write_entry),
    .used          (fifo_used),
    .lookup_clk    (lookup_clk),
    .lookup_flush  (lookup_flush),
    .read_hold     (read_hold),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .queued        (head_queued)
  );

  // update engine
  logic                      response_room;
  logic                      response_push;
  logic [RESPONSE_BITS-1:0]  response_entry;
  logic                      staging_ce;
  logic                      staging_we;
  logic [8:0]                staging_addr;
  logic [WORD_BITS-1:0]      staging_wdata;
  logic [WORD_BITS-1:0]      staging_rdata;
  logic                      engine_upd_valid;
  logic [1:0]                engine_upd_op;
  logic [2:0]                engine_upd_level;
  logic [NODE_ADDR_BITS-1:0] engine_upd_addr;
  logic [WORD_BITS-1:0]      engine_upd_data;

  lpm_update_engine u_update_engine (
    .lookup_clk    (lookup_clk),
    .lookup_reset  (lookup_reset),
    .lookup_flush  (lookup_flush),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .head_queued   (head_queued),
    .pop           (pop),
    .read_hold     (read_hold),
    .response_room (response_room),
    .response_push (response_push),
    .response_entry(response_entry),
    .staging_ce    (staging_ce),
    .staging_we    (staging_we),
    .staging_addr  (staging_addr),
    .staging_wdata (staging_wdata),
    .staging_rdata (staging_rdata),
    .upd_valid     (engine_upd_valid),
    .upd_op        (engine_upd_op),
    .upd_level     (engine_upd_level),
    .upd_addr      (engine_upd_addr),
    .upd_data      (engine_upd_data)
  );

  // staging buffer
  lpm_staging_buffer u_staging (
    .clk    (lookup_clk),
    .scan_en(scan_en),
    .ce     (staging_ce),
    .we     (staging_we),
    .addr   (staging_addr),
    .wdata  (staging_wdata),
    .rdata  (staging_rdata)
  );

  // response FIFO and output register
  logic        response_valid;
  logic [RESPONSE_BITS-1:0] response_beat;
  logic        response_taken;

  lpm_response_fifo #(
    .WIDTH(RESPONSE_BITS)
  ) u_response_fifo (
    .scan_en     (scan_en),
    .lookup_clk  (lookup_clk),
    .lookup_flush(lookup_flush),
    .push        (response_push),
    .push_entry  (response_entry),
    .room        (response_room),
    .host_clk    (host_clk),
    .host_reset  (host_reset),
    .host_flush  (host_flush),
    .out_taken   (response_taken),
    .out_valid   (response_valid),
    .out_entry   (response_beat)
  );

  // The offered beat is withdrawn as soon as the host reset leaves its
  // synchronizer, so that no beat transfers while the host side resets.
  assign host_tx_tvalid = response_valid && host_rst_sync_n;
  assign host_tx_tlast = 1'b1;
  assign host_tx_tdata = {24'd0, response_beat[35:28], response_beat[27:20], 4'd0, response_beat[19:0]};
  assign response_taken = host_tx_tvalid && host_tx_tready;

  // update band register
  // One register stage drives all four slices, so that every slice sees
  // each update on the same edge.
  logic                      upd_valid;
  logic [1:0]                upd_op;
  logic [2:0]                upd_level;
  logic [NODE_ADDR_BITS-1:0] upd_addr;
  logic [WORD_BITS-1:0]      upd_data;

  always_ff @(posedge lookup_clk) begin
    if (lookup_reset) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= engine_upd_valid;
    end
  end

  always_ff @(posedge lookup_clk) begin
    if (engine_upd_valid) begin
      upd_op <= engine_upd_op;
      upd_level <= engine_upd_level;
      upd_addr <= engine_upd_addr;
      upd_data <= engine_upd_data;
    end
  end

  // slices, north to south
  // The lookup chains enter u_slice3 at the south edge and leave u_slice0
  // into the band, in the order in which the slices are placed.
  logic [15:0] scan_chain [4];

  assign scan_out[15:0] = scan_chain[0];
  assign scan_out[17:16] = 2'b00;

  lpm_slice u_slice0 (
    .lookup_clk     (lookup_clk),
    .rst_n          (lookup_rst_band_n),
    .key_valid      (key_valid[0]),
    .key_data       (key_data[47:0]),
    .key_tag        (key_tag[15:0]),
    .key_ready      (key_ready[0]),
    .result_valid   (result_valid[0]),
    .result_hit     (result_hit[0]),
    .result_next_hop(result_next_hop[17:0]),
    .result_tag     (result_tag[15:0]),
    .upd_valid      (upd_valid),
    .upd_op         (upd_op),
    .upd_level      (upd_level),
    .upd_addr       (upd_addr),
    .upd_data       (upd_data),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[0])
  );

  lpm_slice u_slice1 (
    .lookup_clk     (lookup_clk),
    .rst_n          (lookup_rst_band_n),
    .key_valid      (key_valid[1]),
    .key_data       (key_data[95:48]),
    .key_tag        (key_tag[31:16]),
    .key_ready      (key_ready[1]),
    .result_valid   (result_valid[1]),
    .result_hit     (result_hit[1]),
    .result_next_hop(result_next_hop[35:18]),
    .result_tag     (result_tag[31:16]),
    .upd_valid      (upd_valid),
    .upd_op         (upd_op),
    .upd_level      (upd_level),
    .upd_addr       (upd_addr),
    .upd_data       (upd_data),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[1])
  );

  lpm_slice u_slice2 (
    .lookup_clk     (lookup_clk),
    .rst_n          (lookup_rst_band_n),
    .key_valid      (key_valid[2]),
    .key_data       (key_data[143:96]),
    .key_tag        (key_tag[47:32]),
    .key_ready      (key_ready[2]),
    .result_valid   (result_valid[2]),
    .result_hit     (result_hit[2]),
    .result_next_hop(result_next_hop[53:36]),
    .result_tag     (result_tag[47:32]),
    .upd_valid      (upd_valid),
    .upd_op         (upd_op),
    .upd_level      (upd_level),
    .upd_addr       (upd_addr),
    .upd_data       (upd_data),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[2])
  );

  lpm_slice u_slice3 (
    .lookup_clk     (lookup_clk),
    .rst_n          (lookup_rst_band_n),
    .key_valid      (key_valid[3]),
    .key_data       (key_data[191:144]),
    .key_tag        (key_tag[63:48]),
    .key_ready      (key_ready[3]),
    .result_valid   (result_valid[3]),
    .result_hit     (result_hit[3]),
    .result_next_hop(result_next_hop[71:54]),
    .result_tag     (result_tag[63:48]),
    .upd_valid      (upd_valid),
    .upd_op         (upd_op),
    .upd_level      (upd_level),
    .upd_addr       (upd_addr),
    .upd_data       (upd_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_chain[3])
  );

endmodule
