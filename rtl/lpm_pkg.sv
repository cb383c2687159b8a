// Quintanar-LPM package

package lpm_pkg;

  // sizing parameter, 8 to 80
  localparam int RANGE_COUNT = 80;
  localparam int ENTRY_BITS = 7;

  // key, tag and result
  localparam int KEY_BITS = 48;
  localparam int INDEX_KEY_BITS = 24;
  localparam int TAG_BITS = 16;
  localparam int HOP_BITS = 18;
  localparam int LEAF_BITS = 19;
  localparam int ROOT_BITS = 8;

  // trie
  localparam int LEVELS = 6;
  localparam int STRIDE = 4;
  localparam int WORD_BITS = 128;
  localparam int HALF_BITS = 64;
  localparam int NODE_ADDR_BITS = 9;
  localparam int PIPE_STAGES = 25;

  // table writes in one slice stand at least this many cycles apart
  localparam int WRITE_SPACING = 32;

  // slice update operations on upd_op
  localparam logic [1:0] UPD_NODE = 2'd0;
  localparam logic [1:0] UPD_INDEX = 2'd1;
  localparam logic [1:0] UPD_COMMIT = 2'd2;

  // host command opcodes
  localparam logic [3:0] OP_PING = 4'h0;
  localparam logic [3:0] OP_STAGE = 4'h1;
  localparam logic [3:0] OP_NODE_WRITE = 4'h2;
  localparam logic [3:0] OP_MOVE = 4'h3;
  localparam logic [3:0] OP_INDEX_WRITE = 4'h4;
  localparam logic [3:0] OP_COMMIT = 4'h5;
  localparam logic [3:0] OP_RESTART = 4'h6;

  // response status codes
  localparam logic [7:0] ST_OK = 8'h00;
  localparam logic [7:0] ST_BAD_OPCODE = 8'h01;
  localparam logic [7:0] ST_BAD_LENGTH = 8'h02;
  localparam logic [7:0] ST_BAD_RANGE = 8'h03;
  localparam logic [7:0] ST_HALTED = 8'h04;
  localparam logic [7:0] ST_ABORTED = 8'h05;

  // packets
  localparam int MAX_DATA_BEATS = 16;
  localparam int STAGING_WORDS = 512;

  // response entry: status, opcode and sequence number, then the commit count
  localparam int RESPONSE_BITS = 36;

endpackage
