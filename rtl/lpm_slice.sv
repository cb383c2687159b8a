// Lookup slice

module lpm_slice
  import lpm_pkg::*;
(
  input  logic                      lookup_clk,
  input  logic                      rst_n,
  input  logic                      key_valid,
  input  logic [KEY_BITS-1:0]       key_data,
  input  logic [TAG_BITS-1:0]       key_tag,
  output logic                      key_ready,
  output logic                      result_valid,
  output logic                      result_hit,
  output logic [HOP_BITS-1:0]       result_next_hop,
  output logic [TAG_BITS-1:0]       result_tag,
  input  logic                      upd_valid,
  input  logic [1:0]                upd_op,
  input  logic [2:0]                upd_level,
  input  logic [NODE_ADDR_BITS-1:0] upd_addr,
  input  logic [WORD_BITS-1:0]      upd_data,
  input  logic                      scan_en,
  // Scan chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]               scan_out
);

  localparam int TRIE_KEY_BITS = KEY_BITS - INDEX_KEY_BITS;
  localparam int COPY_FANOUT = 16;
  localparam int KEY_COPIES = (RANGE_COUNT + COPY_FANOUT - 1) / COPY_FANOUT;

  assign scan_out = '0;

  // slice reset register
  logic rst_q;

  always_ff @(posedge lookup_clk) begin
    rst_q <= rst_n;
  end

  // update input registers
  logic                      upd_valid_q;
  logic [1:0]                upd_op_q;
  logic [2:0]                upd_level_q;
  logic [NODE_ADDR_BITS-1:0] upd_addr_q;
  logic [WORD_BITS-1:0]      upd_data_q;
  logic                      node_write;
  logic                      index_write;
  logic                      commit;

  always_ff @(posedge lookup_clk) begin
    if (!rst_q) begin
      upd_valid_q <= 1'b0;
    end else begin
      upd_valid_q <= upd_valid;
    end
  end

  always_ff @(posedge lookup_clk) begin
    upd_op_q <= upd_op;
    upd_level_q <= upd_level;
    upd_addr_q <= upd_addr;
    upd_data_q <= upd_data;
  end

  assign node_write = upd_valid_q && upd_op_q == UPD_NODE;
  assign index_write = upd_valid_q && upd_op_q == UPD_INDEX;
  assign commit = upd_valid_q && upd_op_q == UPD_COMMIT;

  // write slot and key ready
  // key_ready also falls with the reset input itself, one edge before the
  // reset register acts, so that no key is accepted at the edge at which
  // the slice's logic is reset (the interface, section Lookup reset). On
  // release it rises at the same edge as before, since the reset register
  // still holds it low until then.
  logic write_slot;

  always_ff @(posedge lookup_clk) begin
    if (!rst_q) begin
      key_ready <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      key_ready <= rst_n && !node_write;
      write_slot <= node_write;
    end
  end

  // holding register and word bus launch
  // Every level takes the word from a copy beside its own macros. The word
  // bus fills the copies in four beats, starting in the cycle of the node
  // write with the first beat straight from the update registers, and passes
  // it on through one register stage a level. The holding register keeps the
  // other three beats. Only the 47 bus wires then run along the strip, and
  // each copy's wires stay inside its own level. Level 1's copy is complete
  // in the cycle that the token reaches it, and every later copy at least two
  // cycles before.
  localparam int BEATS = 4;
  localparam int BEAT_BITS = WORD_BITS / BEATS;

  logic                           hold_clk;
  logic [WORD_BITS-BEAT_BITS-1:0] hold_word;

  lpm_clock_gate u_hold_gate (
    .clk        (lookup_clk),
    .enable     (node_write),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= upd_data_q[WORD_BITS-1:BEAT_BITS];
  end

  logic                      word_bus_load;
  logic [1:0]                word_bus_next_beat;
  logic                      word_bus_clk;
  logic                      word_bus_valid;
  logic [1:0]                word_bus_beat;
  logic [BEAT_BITS-1:0]      word_bus_data;
  logic [2:0]                word_bus_level;
  logic [NODE_ADDR_BITS-1:0] word_bus_addr;

  assign word_bus_load = node_write || (word_bus_valid && word_bus_beat != 2'(BEATS - 1));
  assign word_bus_next_beat = node_write ? '0 : word_bus_beat + 2'd1;

  always_ff @(posedge lookup_clk) begin
    if (!rst_q) begin
      word_bus_valid <= 1'b0;
      word_bus_beat <= '0;
    end else begin
      word_bus_valid <= word_bus_load;
      if (word_bus_load) begin
        word_bus_beat <= word_bus_next_beat;
      end
    end
  end

  lpm_clock_gate u_word_bus_gate (
    .clk        (lookup_clk),
    .enable     (word_bus_load),
    .test_enable(scan_en),
    .gated_clk  (word_bus_clk)
  );

  // The copies take level and address with the first beat only.
  always_ff @(posedge word_bus_clk) begin
    if (node_write) begin
      word_bus_data <= upd_data_q[BEAT_BITS-1:0];
    end else begin
      case (word_bus_beat)
        2'd0:    word_bus_data <= hold_word[BEAT_BITS-1:0];
        2'd1:    word_bus_data <= hold_word[2*BEAT_BITS-1:BEAT_BITS];
        default: word_bus_data <= hold_word[3*BEAT_BITS-1:2*BEAT_BITS];
      endcase
    end
    word_bus_level <= upd_level_q;
    word_bus_addr <= upd_addr_q;
  end

  // stage 1: key input registers
  logic                                      valid_s1;
  logic                                      token_s1;
  logic [KEY_COPIES-1:0][INDEX_KEY_BITS-1:0] index_key_s1;
  logic [TRIE_KEY_BITS-1:0]                  trie_key_s1;
  logic [TAG_BITS-1:0]                       tag_s1;

  always_ff @(posedge lookup_clk) begin
    if (!rst_q) begin
      valid_s1 <= 1'b0;
      token_s1 <= 1'b0;
    end else begin
      valid_s1 <= key_valid && key_ready;
      token_s1 <= write_slot;
    end
  end

  // Each copy of the index key drives its own group of comparators, to
  // keep the fanout of the input registers low.
  always_ff @(posedge lookup_clk) begin
    index_key_s1 <= {KEY_COPIES{key_data[KEY_BITS-1:TRIE_KEY_BITS]}};
    trie_key_s1 <= key_data[TRIE_KEY_BITS-1:0];
    tag_s1 <= key_tag;
  end

  // stages 2 to 4: range index
  logic [ROOT_BITS-1:0] root_s4;
  logic                 no_match_s4;

  lpm_index #(
    .COPY_FANOUT(COPY_FANOUT),
    .KEY_COPIES (KEY_COPIES)
  ) u_index (
    .lookup_clk    (lookup_clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .index_key     (index_key_s1),
    .index_write   (index_write),
    .write_entry   (upd_addr_q[ENTRY_BITS-1:0]),
    .write_boundary(upd_data_q[23:0]),
    .write_root    (upd_data_q[31:24]),
    .write_valid   (upd_data_q[32]),
    .commit        (commit),
    .root          (root_s4),
    .no_match      (no_match_s4)
  );

  // stages 2 to 4: key and tag beside the index
  logic                     valid_s2;
  logic                     valid_s3;
  logic                     valid_s4;
  logic                     token_s2;
  logic                     token_s3;
  logic                     token_s4;
  logic [TRIE_KEY_BITS-1:0] trie_key_s2;
  logic [TRIE_KEY_BITS-1:0] trie_key_s3;
  logic [TRIE_KEY_BITS-1:0] trie_key_s4;
  logic [TAG_BITS-1:0]      tag_s2;
  logic [TAG_BITS-1:0]      tag_s3;
  logic [TAG_BITS-1:0]      tag_s4;

  always_ff @(posedge lookup_clk) begin
    if (!rst_q) begin
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      token_s2 <= 1'b0;
      token_s3 <= 1'b0;
      token_s4 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
      token_s2 <= token_s1;
      token_s3 <= token_s2;
      token_s4 <= token_s3;
    end
  end

  always_ff @(posedge lookup_clk) begin
    trie_key_s2 <= trie_key_s1;
    trie_key_s3 <= trie_key_s2;
    trie_key_s4 <= trie_key_s3;
    tag_s2 <= tag_s1;
    tag_s3 <= tag_s2;
    tag_s4 <= tag_s3;
  end

  // A key without a matching entry reads no level and leaves as a miss.
  logic root_live;

  assign root_live = valid_s4 && !no_match_s4;

  // word copy for level 1
  logic                      word_bus_2_valid;
  logic [1:0]                word_bus_2_beat;
  logic [BEAT_BITS-1:0]      word_bus_2_data;
  logic [2:0]                word_bus_2_level;
  logic [NODE_ADDR_BITS-1:0] word_bus_2_addr;
  logic [2:0]                copy_1_level;
  logic [NODE_ADDR_BITS-1:0] copy_1_addr;
  logic [WORD_BITS-1:0]      copy_1_word;

  lpm_word_copy #(
    .FORWARD(1'b1)
  ) u_copy_1 (
    .lookup_clk (lookup_clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .in_valid   (word_bus_valid),
    .in_beat    (word_bus_beat),
    .in_data    (word_bus_data),
    .in_level   (word_bus_level),
    .in_addr    (word_bus_addr),
    .out_valid  (word_bus_2_valid),
    .out_beat   (word_bus_2_beat),
    .out_data   (word_bus_2_data),
    .out_level  (word_bus_2_level),
    .out_addr   (word_bus_2_addr),
    .write_level(copy_1_level),
    .write_addr (copy_1_addr),
    .write_word (copy_1_word)
  );

  // stages 5 to 7: level 1
  logic                  level1_valid;
  logic                  level1_live;
  logic                  level1_token;
  logic [7:0]            level1_addr;
  logic [19:0]           level1_key;
  logic [TAG_BITS-1:0]   level1_tag;
  logic                  level1_hit;
  logic [HOP_BITS-1:0]   level1_next_hop;

  lpm_level #(
    .LEVEL(1)
  ) u_level1 (
    .lookup_clk  (lookup_clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .write_level (copy_1_level),
    .write_addr  (copy_1_addr),
    .write_word  (copy_1_word),
    .in_valid    (valid_s4),
    .in_live     (root_live),
    .in_token    (token_s4),
    .in_addr     (root_s4),
    .in_key      (trie_key_s4),
    .in_tag      (tag_s4),
    .in_hit      (1'b0),
    .in_next_hop ('0),
    .out_valid   (level1_valid),
    .out_live    (level1_live),
    .out_token   (level1_token),
    .out_addr    (level1_addr),
    .out_key     (level1_key),
    .out_tag     (level1_tag),
    .out_hit     (level1_hit),
    .out_next_hop(level1_next_hop)
  );

  // word copy for level 2
  logic                      word_bus_3_valid;
  logic [1:0]                word_bus_3_beat;
  logic [BEAT_BITS-1:0]      word_bus_3_data;
  logic [2:0]                word_bus_3_level;
  logic [NODE_ADDR_BITS-1:0] word_bus_3_addr;
  logic [2:0]                copy_2_level;
  logic [NODE_ADDR_BITS-1:0] copy_2_addr;
  logic [WORD_BITS-1:0]      copy_2_word;

  lpm_word_copy #(
    .FORWARD(1'b1)
  ) u_copy_2 (
    .lookup_clk (lookup_clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .in_valid   (word_bus_2_valid),
    .in_beat    (word_bus_2_beat),
    .in_data    (word_bus_2_data),
    .in_level   (word_bus_2_level),
    .in_addr    (word_bus_2_addr),
    .out_valid  (word_bus_3_valid),
    .out_beat   (word_bus_3_beat),
    .out_data   (word_bus_3_data),
    .out_level  (word_bus_3_level),
    .out_addr   (word_bus_3_addr),
    .write_level(copy_2_level),
    .write_addr (copy_2_addr),
    .write_word (copy_2_word)
  );

  // stages 8 to 10: level 2
  logic                  level2_valid;
  logic                  level2_live;
  logic                  level2_token;
  logic [8:0]            level2_addr;
  logic [15:0]           level2_key;
  logic [TAG_BITS-1:0]   level2_tag;
  logic                  level2_hit;
  logic [HOP_BITS-1:0]   level2_next_hop;

  lpm_level #(
    .LEVEL(2)
  ) u_level2 (
    .lookup_clk  (lookup_clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .write_level (copy_2_level),
    .write_addr  (copy_2_addr),
    .write_word  (copy_2_word),
    .in_valid    (level1_valid),
    .in_live     (level1_live),
    .in_token    (level1_token),
    .in_addr     (level1_addr),
    .in_key      (level1_key),
    .in_tag      (level1_tag),
    .in_hit      (level1_hit),
    .in_next_hop (level1_next_hop),
    .out_valid   (level2_valid),
    .out_live    (level2_live),
    .out_token   (level2_token),
    .out_addr    (level2_addr),
    .out_key     (level2_key),
    .out_tag     (level2_tag),
    .out_hit     (level2_hit),
    .out_next_hop(level2_next_hop)
  );

  // word copy for level 3
  logic                      word_bus_4_valid;
  logic [1:0]                word_bus_4_beat;
  logic [BEAT_BITS-1:0]      word_bus_4_data;
  logic [2:0]                word_bus_4_level;
  logic [NODE_ADDR_BITS-1:0] word_bus_4_addr;
  logic [2:0]                copy_3_level;
  logic [NODE_ADDR_BITS-1:0] copy_3_addr;
  logic [WORD_BITS-1:0]      copy_3_word;

  lpm_word_copy #(
    .FORWARD(1'b1)
  ) u_copy_3 (
    .lookup_clk (lookup_clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .in_valid   (word_bus_3_valid),
    .in_beat    (word_bus_3_beat),
    .in_data    (word_bus_3_data),
    .in_level   (word_bus_3_level),
    .in_addr    (word_bus_3_addr),
    .out_valid  (word_bus_4_valid),
    .out_beat   (word_bus_4_beat),
    .out_data   (word_bus_4_data),
    .out_level  (word_bus_4_level),
    .out_addr   (word_bus_4_addr),
    .write_level(copy_3_level),
    .write_addr (copy_3_addr),
    .write_word (copy_3_word)
  );

  // stages 11 to 13: level 3
  logic                  level3_valid;
  logic                  level3_live;
  logic                  level3_token;
  logic [8:0]            level3_addr;
  logic [11:0]           level3_key;
  logic [TAG_BITS-1:0]   level3_tag;
  logic                  level3_hit;
  logic [HOP_BITS-1:0]   level3_next_hop;

  lpm_level #(
    .LEVEL(3)
  ) u_level3 (
    .lookup_clk  (lookup_clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .write_level (copy_3_level),
    .write_addr  (copy_3_addr),
    .write_word  (copy_3_word),
    .in_valid    (level2_valid),
    .in_live     (level2_live),
    .in_token    (level2_token),
    .in_addr     (level2_addr),
    .in_key      (level2_key),
    .in_tag      (level2_tag),
    .in_hit      (level2_hit),
    .in_next_hop (level2_next_hop),
    .out_valid   (level3_valid),
    .out_live    (level3_live),
    .out_token   (level3_token),
    .out_addr    (level3_addr),
    .out_key     (level3_key),
    .out_tag     (level3_tag),
    .out_hit     (level3_hit),
    .out_next_hop(level3_next_hop)
  );

  // word copy for level 4
  logic                      word_bus_5_valid;
  logic [1:0]                word_bus_5_beat;
  logic [BEAT_BITS-1:0]      word_bus_5_data;
  logic [2:0]                word_bus_5_level;
  logic [NODE_ADDR_BITS-1:0] word_bus_5_addr;
  logic [2:0]                copy_4_level;
  logic [NODE_ADDR_BITS-1:0] copy_4_addr;
  logic [WORD_BITS-1:0]      copy_4_word;

  lpm_word_copy #(
    .FORWARD(1'b1)
  ) u_copy_4 (
    .lookup_clk (lookup_clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .in_valid   (word_bus_4_valid),
    .in_beat    (word_bus_4_beat),
    .in_data    (word_bus_4_data),
    .in_level   (word_bus_4_level),
    .in_addr    (word_bus_4_addr),
    .out_valid  (word_bus_5_valid),
    .out_beat   (word_bus_5_beat),
    .out_data   (word_bus_5_data),
    .out_level  (word_bus_5_level),
    .out_addr   (word_bus_5_addr),
    .write_level(copy_4_level),
    .write_addr (copy_4_addr),
    .write_word (copy_4_word)
  );

  // stages 14 to 16: level 4
  logic                  level4_valid;
  logic                  level4_live;
  logic                  level4_token;
  logic [8:0]            level4_addr;
  logic [7:0]            level4_key;
  logic [TAG_BITS-1:0]   level4_tag;
  logic                  level4_hit;
  logic [HOP_BITS-1:0]   level4_next_hop;

  lpm_level #(
    .LEVEL(4)
  ) u_level4 (
    .lookup_clk  (lookup_clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .write_level (copy_4_level),
    .write_addr  (copy_4_addr),
    .write_word  (copy_4_word),
    .in_valid    (level3_valid),
    .in_live     (level3_live),
    .in_token    (level3_token),
    .in_addr     (level3_addr),
    .in_key      (level3_key),
    .in_tag      (level3_tag),
    .in_hit      (level3_hit),
    .in_next_hop (level3_next_hop),
    .out_valid   (level4_valid),
    .out_live    (level4_live),
    .out_token   (level4_token),
    .out_addr    (level4_addr),
    .out_key     (level4_key),
    .out_tag     (level4_tag),
    .out_hit     (level4_hit),
    .out_next_hop(level4_next_hop)
  );

  // word copy for level 5
  logic                      word_bus_6_valid;
  logic [1:0]                word_bus_6_beat;
  logic [BEAT_BITS-1:0]      word_bus_6_data;
  logic [2:0]                word_bus_6_level;
  logic [NODE_ADDR_BITS-1:0] word_bus_6_addr;
  logic [2:0]                copy_5_level;
  logic [NODE_ADDR_BITS-1:0] copy_5_addr;
  logic [WORD_BITS-1:0]      copy_5_word;

  lpm_word_copy #(
    .FORWARD(1'b1)
  ) u_copy_5 (
    .lookup_clk (lookup_clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .in_valid   (word_bus_5_valid),
    .in_beat    (word_bus_5_beat),
    .in_data    (word_bus_5_data),
    .in_level   (word_bus_5_level),
    .in_addr    (word_bus_5_addr),
    .out_valid  (word_bus_6_valid),
    .out_beat   (word_bus_6_beat),
    .out_data   (word_bus_6_data),
    .out_level  (word_bus_6_level),
    .out_addr   (word_bus_6_addr),
    .write_level(copy_5_level),
    .write_addr (copy_5_addr),
    .write_word (copy_5_word)
  );

  // stages 17 to 19: level 5
  logic                  level5_valid;
  logic                  level5_live;
  logic                  level5_token;
  logic [8:0]            level5_addr;
  logic [3:0]            level5_key;
  logic [TAG_BITS-1:0]   level5_tag;
  logic                  level5_hit;
  logic [HOP_BITS-1:0]   level5_next_hop;

  lpm_level #(
    .LEVEL(5)
  ) u_level5 (
    .lookup_clk  (lookup_clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .write_level (copy_5_level),
    .write_addr  (copy_5_addr),
    .write_word  (copy_5_word),
    .in_valid    (level4_valid),
    .in_live     (level4_live),
    .in_token    (level4_token),
    .in_addr     (level4_addr),
    .in_key      (level4_key),
    .in_tag      (level4_tag),
    .in_hit      (level4_hit),
    .in_next_hop (level4_next_hop),
    .out_valid   (level5_valid),
    .out_live    (level5_live),
    .out_token   (level5_token),
    .out_addr    (level5_addr),
    .out_key     (level5_key),
    .out_tag     (level5_tag),
    .out_hit     (level5_hit),
    .out_next_hop(level5_next_hop)
  );

  // word copy for level 6
  logic [2:0]                copy_6_level;
  logic [NODE_ADDR_BITS-1:0] copy_6_addr;
  logic [WORD_BITS-1:0]      copy_6_word;

  // The last copy has no bus stage behind it, so its bus outputs stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  lpm_word_copy #(
    .FORWARD(1'b0)
  ) u_copy_6 (
    .lookup_clk (lookup_clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .in_valid   (word_bus_6_valid),
    .in_beat    (word_bus_6_beat),
    .in_data    (word_bus_6_data),
    .in_level   (word_bus_6_level),
    .in_addr    (word_bus_6_addr),
    .out_valid  (),
    .out_beat   (),
    .out_data   (),
    .out_level  (),
    .out_addr   (),
    .write_level(copy_6_level),
    .write_addr (copy_6_addr),
    .write_word (copy_6_word)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // stages 20 to 22: level 6
  logic                  level6_valid;
  logic [TAG_BITS-1:0]   level6_tag;
  logic                  level6_hit;
  logic [HOP_BITS-1:0]   level6_next_hop;

  // Level 6 ends every walk, so its walk outputs stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  lpm_level #(
    .LEVEL(6)
  ) u_level6 (
    .lookup_clk  (lookup_clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .write_level (copy_6_level),
    .write_addr  (copy_6_addr),
    .write_word  (copy_6_word),
    .in_valid    (level5_valid),
    .in_live     (level5_live),
    .in_token    (level5_token),
    .in_addr     (level5_addr),
    .in_key      (level5_key),
    .in_tag      (level5_tag),
    .in_hit      (level5_hit),
    .in_next_hop (level5_next_hop),
    .out_valid   (level6_valid),
    .out_live    (),
    .out_token   (),
    .out_addr    (),
    .out_key     (),
    .out_tag     (level6_tag),
    .out_hit     (level6_hit),
    .out_next_hop(level6_next_hop)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // stages 23 to 25: result
  lpm_result_stage u_result (
    .lookup_clk     (lookup_clk),
    .rst_n          (rst_q),
    .in_valid       (level6_valid),
    .in_hit         (level6_hit),
    .in_next_hop    (level6_next_hop),
    .in_tag         (level6_tag),
    .result_valid   (result_valid),
    .result_hit     (result_hit),
    .result_next_hop(result_next_hop),
    .result_tag     (result_tag)
  );

endmodule
