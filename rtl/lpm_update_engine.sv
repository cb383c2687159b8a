// Update engine

module lpm_update_engine
  import lpm_pkg::*;
(
  input  logic                      lookup_clk,
  input  logic                      lookup_reset,
  input  logic                      lookup_flush,

  // command FIFO head
  input  logic                      head_valid,
  input  logic [WORD_BITS:0]        head_entry,
  input  logic [5:0]                head_queued,
  output logic                      pop,
  output logic                      read_hold,

  // response FIFO
  input  logic                      response_room,
  output logic                      response_push,
  output logic [RESPONSE_BITS-1:0] response_entry,

  // staging buffer
  output logic                      staging_ce,
  output logic                      staging_we,
  output logic [8:0]                staging_addr,
  output logic [WORD_BITS-1:0]      staging_wdata,
  input  logic [WORD_BITS-1:0]      staging_rdata,

  // slice update bus, to the band register
  output logic                      upd_valid,
  output logic [1:0]                upd_op,
  output logic [2:0]                upd_level,
  output logic [NODE_ADDR_BITS-1:0] upd_addr,
  output logic [WORD_BITS-1:0]      upd_data
);

  // An index write is in the shadow set three edges after it leaves here
  // (band register, slice input register, entry).
  localparam int INDEX_WAIT = 3;

  // The last key accepted before a swap returns its result PIPE_STAGES + 2
  // edges after the commit leaves here (band register, slice input register
  // and the pipeline). The wait adds 13 cycles of margin, 40 in all.
  localparam int COMMIT_WAIT = PIPE_STAGES + 15;

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    NODE_SLOT,
    MOVE_READ,
    MOVE_CAPTURE,
    MOVE_SLOT,
    INDEX,
    COMMIT,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   start;
  logic   slot;
  logic   pace_ready;

  // complete packet at the head
  // The whole packet must be visible before the command starts, so that a
  // started command never waits for a beat.
  logic complete;

  always_ff @(posedge lookup_clk) begin
    if (lookup_reset) begin
      complete <= 1'b0;
    end else begin
      complete <= head_valid && !pop && head_queued > 6'(head_entry[8:4]);
    end
  end

  assign start = state == IDLE && head_valid && complete && response_room && !lookup_flush;

  // header decode
  logic       head_noop;
  logic [3:0] head_opcode;
  logic       halted;
  logic       execute;

  assign head_noop = head_entry[WORD_BITS];
  assign head_opcode = head_entry[3:0];
  assign execute = !head_noop && (!halted || head_opcode == OP_RESTART);

  always_ff @(posedge lookup_clk) begin
    if (lookup_reset) begin
      halted <= 1'b1;
    end else if (start && execute && head_opcode == OP_RESTART) begin
      halted <= 1'b0;
    end
  end

  // command registers
  logic [3:0]           opcode;
  logic [15:0]          sequence_number;
  logic [7:0]           status;
  logic                 executing;
  logic [2:0]           level;
  logic [8:0]           address;
  logic [8:0]           source;
  logic [9:0]           words_left;
  logic [4:0]           beats_left;
  logic [WORD_BITS-1:0] word;
  logic [5:0]           wait_count;

  always_ff @(posedge lookup_clk) begin
    if (start) begin
      opcode <= head_opcode;
      sequence_number <= head_entry[31:16];
      executing <= execute;
      level <= head_entry[34:32];
      if (head_noop) begin
        status <= head_entry[47:40];
      end else if (execute) begin
        status <= ST_OK;
      end else begin
        status <= ST_HALTED;
      end
    end
  end

  // step through the command
  always_ff @(posedge lookup_clk) begin
    if (start) begin
      address <= head_entry[56:48];
      source <= head_entry[72:64];
      words_left <= head_entry[89:80];
      beats_left <= head_entry[8:4];
    end else begin
      if (staging_we || (state == MOVE_SLOT && slot)) begin
        address <= address + 9'd1;
      end
      if (state == MOVE_READ) begin
        source <= source + 9'd1;
      end
      if (state == MOVE_SLOT && slot) begin
        words_left <= words_left - 10'd1;
      end
      if (state == DRAIN && pop) begin
        beats_left <= beats_left - 5'd1;
      end
    end
  end

  // The word register holds the index entry image, the node write's data
  // beat or the staged word of a move.
  always_ff @(posedge lookup_clk) begin
    if (start) begin
      word <= {95'd0, head_entry[95], head_entry[127:120], head_entry[119:96]};
    end else if (state == DRAIN && pop) begin
      word <= head_entry[WORD_BITS-1:0];
    end else if (state == MOVE_CAPTURE) begin
      word <= staging_rdata;
    end
  end

  // read data beats
  // Data beats of a command that does not execute are read and dropped.
  assign pop = start || (state == DRAIN && head_valid);
  assign read_hold = state == DRAIN;

  // staging buffer port
  assign staging_we = state == DRAIN && pop && executing && opcode == OP_STAGE;
  assign staging_ce = staging_we || state == MOVE_READ;
  assign staging_addr = state == MOVE_READ ? source : address;
  assign staging_wdata = head_entry[WORD_BITS-1:0];

  // write pacing
  // The counter shows the cycles since the last write slot, up to
  // WRITE_SPACING. A move issues its next slot as soon as it reaches it,
  // so the slots of a move stand exactly WRITE_SPACING apart.
  logic [5:0] pace_count;

  assign pace_ready = pace_count == 6'(WRITE_SPACING);

  always_ff @(posedge lookup_clk) begin
    if (lookup_reset) begin
      pace_count <= 6'(WRITE_SPACING);
    end else if (slot) begin
      pace_count <= 6'd1;
    end else if (!pace_ready) begin
      pace_count <= pace_count + 6'd1;
    end
  end

  assign slot = (state == NODE_SLOT || state == MOVE_SLOT) && pace_ready;

  // update bus
  always_comb begin
    upd_valid = 1'b0;
    upd_op = UPD_NODE;
    case (state)
      NODE_SLOT, MOVE_SLOT: upd_valid = pace_ready;
      INDEX: begin
        upd_valid = 1'b1;
        upd_op = UPD_INDEX;
      end
      COMMIT: begin
        upd_valid = pace_ready;
        upd_op = UPD_COMMIT;
      end
      default: ;
    endcase
  end

  assign upd_level = level;
  assign upd_addr = address;
  assign upd_data = word;

  // A flush during a command drops its response. The command itself runs
  // to its end unless the lookup side is reset.
  logic drop_response;

  always_ff @(posedge lookup_clk) begin
    if (lookup_reset || start) begin
      drop_response <= 1'b0;
    end else if (lookup_flush) begin
      drop_response <= 1'b1;
    end
  end

  assign response_push = state == RESPOND && !drop_response && !lookup_flush;

  // commit count
  // A commit counts in the cycle of its response, so a ping that follows
  // it sees the new count. A lookup reset clears it.
  logic [7:0] commit_count;

  always_ff @(posedge lookup_clk) begin
    if (lookup_reset) begin
      commit_count <= 8'd0;
    end else if (state == RESPOND && executing && opcode == OP_COMMIT) begin
      commit_count <= commit_count + 8'd1;
    end
  end

  // A ping's response carries the count when it is OK or halted. Both
  // statuses have bits 1:0 clear, and every failed status sets one of them.
  // A commit that ran answers OK with the count that includes it, which is
  // the count register's value after its response cycle.
  logic       ping_response;
  logic       commit_response;
  logic [7:0] response_count;

  assign ping_response = opcode == OP_PING && status[1:0] == 2'b00;
  assign commit_response = opcode == OP_COMMIT && executing;
  assign response_count = ping_response ? commit_count :
                          commit_response ? commit_count + 8'd1 : 8'd0;
  assign response_entry = {response_count, status, opcode, sequence_number};

  // command sequence
  always_ff @(posedge lookup_clk) begin
    if (lookup_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (head_entry[8:4] != 5'd0) begin
              state <= DRAIN;
            end else if (!execute) begin
              state <= RESPOND;
            end else begin
              case (head_opcode)
                OP_MOVE: state <= MOVE_READ;
                OP_INDEX_WRITE: state <= INDEX;
                OP_COMMIT: state <= COMMIT;
                default: state <= RESPOND;
              endcase
            end
          end
        end
        DRAIN: begin
          if (pop && beats_left == 5'd1) begin
            state <= executing && opcode == OP_NODE_WRITE ? NODE_SLOT : RESPOND;
          end
        end
        NODE_SLOT: begin
          if (slot) begin
            state <= RESPOND;
          end
        end
        MOVE_READ: state <= MOVE_CAPTURE;
        MOVE_CAPTURE: state <= MOVE_SLOT;
        MOVE_SLOT: begin
          if (slot) begin
            state <= words_left == 10'd1 ? RESPOND : MOVE_READ;
          end
        end
        INDEX: state <= WAIT;
        COMMIT: begin
          if (pace_ready) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (wait_count == 6'd1) begin
            state <= RESPOND;
          end
        end
        RESPOND: state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge lookup_clk) begin
    if (lookup_reset) begin
      wait_count <= 6'd0;
    end else if (state == INDEX) begin
      wait_count <= 6'(INDEX_WAIT);
    end else if (state == COMMIT) begin
      wait_count <= 6'(COMMIT_WAIT);
    end else if (wait_count != 6'd0) begin
      wait_count <= wait_count - 6'd1;
    end
  end

endmodule
