// Host request decoder

module lpm_host_decoder
  import lpm_pkg::*;
(
  input  logic                 host_clk,
  input  logic                 host_reset,
  input  logic                 host_flush,

  // request stream
  input  logic [WORD_BITS-1:0] rx_data,
  input  logic                 rx_valid,
  input  logic                 rx_last,
  output logic                 rx_ready,

  // command FIFO write side
  input  logic [5:0]           fifo_used,
  output logic                 append,
  output logic                 close_packet,
  output logic                 replace_packet,
  output logic [WORD_BITS:0]   write_entry
);

  localparam int FIFO_DEPTH = 32;
  localparam int LONGEST_PACKET = MAX_DATA_BEATS + 1;

  logic accept;
  logic ready_q;

  assign rx_ready = ready_q && !host_flush;
  assign accept = rx_valid && rx_ready;

  // input register
  logic                 in_valid;
  logic [WORD_BITS-1:0] in_data;
  logic                 in_last;

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge host_clk) begin
    in_data <= rx_data;
    in_last <= rx_last;
  end

  // header fields
  logic [3:0] opcode;
  logic [4:0] beats;
  logic [2:0] level;
  logic [8:0] address;
  logic [8:0] source;
  logic [9:0] count;

  assign opcode = in_data[3:0];
  assign beats = in_data[8:4];
  assign level = in_data[34:32];
  assign address = in_data[56:48];
  assign source = in_data[72:64];
  assign count = in_data[89:80];

  // opcode and length field checks
  logic opcode_ok;
  logic beats_ok;

  always_comb begin
    opcode_ok = 1'b1;
    beats_ok = beats == 5'd0;
    case (opcode)
      OP_STAGE: beats_ok = beats >= 5'd1 && beats <= 5'(MAX_DATA_BEATS);
      OP_NODE_WRITE: beats_ok = beats == 5'd1;
      OP_PING, OP_MOVE, OP_INDEX_WRITE, OP_COMMIT, OP_RESTART: ;
      default: opcode_ok = 1'b0;
    endcase
  end

  // range checks
  logic        level_ok;
  logic [9:0]  level_size;
  logic [10:0] stage_end;
  logic [10:0] source_end;
  logic [10:0] target_end;
  logic        range_ok;

  assign level_ok = level >= 3'd1 && level <= 3'(LEVELS);
  assign level_size = level <= 3'd2 ? 10'd256 : 10'd512;
  assign stage_end = 11'(address) + 11'(beats);
  assign source_end = 11'(source) + 11'(count);
  assign target_end = 11'(address) + 11'(count);

  always_comb begin
    case (opcode)
      OP_STAGE: range_ok = stage_end <= 11'(STAGING_WORDS);
      OP_NODE_WRITE: range_ok = level_ok && 10'(address) < level_size;
      OP_MOVE: range_ok = level_ok && count >= 10'd1 && count <= 10'(STAGING_WORDS)
                          && source_end <= 11'(STAGING_WORDS) && target_end <= 11'(level_size);
      OP_INDEX_WRITE: range_ok = address < 9'(RANGE_COUNT);
      default: range_ok = 1'b1;
    endcase
  end

  // packet state
  logic       packet_open;
  logic       header;
  logic [4:0] data_beats;
  logic       cut;
  logic       closing;

  assign header = !packet_open;

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      packet_open <= 1'b0;
      closing <= 1'b0;
    end else begin
      if (in_valid) begin
        packet_open <= !in_last;
      end
      closing <= in_valid && in_last;
    end
  end

  // count data beats, saturating past the longest packet
  always_ff @(posedge host_clk) begin
    if (in_valid) begin
      if (header) begin
        data_beats <= 5'd0;
      end else if (data_beats != 5'(LONGEST_PACKET)) begin
        data_beats <= data_beats + 5'd1;
      end
    end
  end

  // A flush of the lookup side cuts the open packet. Its remaining beats
  // are read and dropped after the flush, and it is answered as aborted.
  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      cut <= 1'b0;
    end else if (closing) begin
      cut <= 1'b0;
    end else if (host_flush && packet_open) begin
      cut <= 1'b1;
    end
  end

  // header and check registers
  logic [3:0]  header_opcode;
  logic [4:0]  header_beats;
  logic [15:0] header_sequence;
  logic        header_opcode_ok;
  logic        header_beats_ok;
  logic        header_range_ok;

  always_ff @(posedge host_clk) begin
    if (in_valid && header) begin
      header_opcode <= opcode;
      header_beats <= beats;
      header_sequence <= in_data[31:16];
      header_opcode_ok <= opcode_ok;
      header_beats_ok <= beats_ok;
      header_range_ok <= range_ok;
    end
  end

  // store beats
  // A packet longer than the longest legal one stops being stored, so it
  // cannot fill the FIFO while it is read through its tlast.
  assign append = in_valid && !cut && !host_flush && (header || data_beats < 5'(MAX_DATA_BEATS));

  // close the packet
  logic [7:0] status;

  always_comb begin
    if (cut) begin
      status = ST_ABORTED;
    end else if (!header_opcode_ok) begin
      status = ST_BAD_OPCODE;
    end else if (!header_beats_ok || data_beats != header_beats) begin
      status = ST_BAD_LENGTH;
    end else if (!header_range_ok) begin
      status = ST_BAD_RANGE;
    end else begin
      status = ST_OK;
    end
  end

  assign close_packet = closing && !host_flush && status == ST_OK;
  assign replace_packet = closing && !host_flush && status != ST_OK;

  // A failed packet is replaced by one no-op entry that carries its status.
  logic [WORD_BITS:0] noop_entry;

  always_comb begin
    noop_entry = '0;
    noop_entry[WORD_BITS] = 1'b1;
    noop_entry[3:0] = header_opcode;
    noop_entry[31:16] = header_sequence;
    noop_entry[47:40] = status;
  end

  assign write_entry = replace_packet ? noop_entry : {1'b0, in_data};

  // ready for the next beat
  // Count the beat in the input register and a pending no-op as stored.
  // After a tlast, ready falls for one cycle so that the packet closes
  // before the next beat is stored.
  logic [5:0] committed;

  assign committed = fifo_used + 6'(in_valid || closing);

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      ready_q <= 1'b0;
    end else if (accept) begin
      ready_q <= !rx_last && committed < 6'(FIFO_DEPTH - 1);
    end else begin
      ready_q <= committed < 6'(FIFO_DEPTH);
    end
  end

endmodule
