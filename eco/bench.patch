--- a/tb/lpm_top_tb.sv
+++ b/tb/lpm_top_tb.sv
@@ -15,6 +15,7 @@
   localparam int POOL_SIZE = 1024;
   localparam int FILE_BEATS = 4096;
   localparam int MAX_ERRORS = 20;
+  localparam logic [3:0] PING_OPCODE = 4'h0;
 
   // scratch space that no table of the bench uses
   localparam int SCRATCH_NODE = 500;
@@ -143,6 +144,14 @@
   int           epoch_started;
   logic         halted;
 
+  // Commit count as a range from count_low to count_low + count_maybe.
+  // A reset opens the range over commits that may or may not have run, and
+  // the next ping closes it again. The generation changes whenever the
+  // range is rebuilt, so that an older ping does not close a newer range.
+  int           count_low;
+  int           count_maybe;
+  int           count_generation;
+
   function automatic int level_size(input int level);
     return (level <= 2) ? 256 : 512;
   endfunction
@@ -305,6 +314,11 @@
   int     running_epoch;
   longint first_accept_after_release;
 
+  // acceptance cycles on either side of a watched commit's swap
+  int     swap_epoch;
+  longint swap_old_cycle;
+  longint swap_new_cycle;
+
   // throughput window
   logic   window_open;
   longint window_cycles;
@@ -394,6 +408,20 @@
     endcase
   endfunction
 
+  // The last cycle whose keys matched the older sets alone, and the first
+  // that took the watched set, bound its swap from both sides.
+  function automatic void watch_swap(input int low, input int count, input logic [CANDIDATES-1:0] common,
+                                     input int chosen);
+    if (swap_epoch < low || swap_epoch >= low + count)
+      return;
+    if (chosen >= swap_epoch) begin
+      if (swap_new_cycle < 0)
+        swap_new_cycle = lookup_cycle - LATENCY;
+    end else if (!common[swap_epoch - low]) begin
+      swap_old_cycle = lookup_cycle - LATENCY;
+    end
+  endfunction
+
   // compare the results of one acceptance cycle, all slices together
   function automatic void check_results();
     logic [3:0] due;
@@ -487,6 +515,7 @@
           fail($sformatf("slices used different index sets for keys accepted at cycle %0d", lookup_cycle - LATENCY));
       end else begin
         running_epoch = chosen;
+        watch_swap(low, count, common, chosen);
       end
     end
   endfunction
@@ -663,12 +692,18 @@
     logic        commit;
     logic [9:0]  stage_address;
     logic [4:0]  stage_count;
+    logic        counted;
+    logic [7:0]  count_low;
+    logic [15:0] count_span;
+    logic [15:0] count_generation;
   } response_t;
 
   response_t   expected_responses [$];
   logic [128:0] send_queue [$];
   logic        response_seen [0:65535];
   logic [7:0]  response_status [0:65535];
+  logic [7:0]  response_count [0:65535];
+  longint      response_edge [0:65535];
   int          next_seq;
   int          responses_received;
 
@@ -688,7 +723,6 @@
   logic   lookup_uncertain;
   int     lookup_flush_count;
   int     rise_wait;
-  logic   saw_rx_backpressure;
   logic   rx_last_taken;
 
   localparam int TX_ALWAYS = 0;
@@ -709,6 +743,9 @@
   int rise_first;
   int rise_last;
   int rises_seen;
+  longint ready_rise_edge;
+  longint header_edge;
+  int     header_seq;
 
   function automatic int crossing_edges();
     return int'($ceil(2.0 * lookup_period / HOST_PERIOD));
@@ -793,6 +830,19 @@
     return send_command(make_header(OP_RESTART, 0, 0, 0, 0, 0, 0, 0, 0));
   endfunction
 
+  function automatic int send_ping();
+    return send_command(make_header(PING_OPCODE, 0, 0, 0, 0, 0, 0, 0, 0));
+  endfunction
+
+  // a packet of any opcode, data-beat field and length, tlast on its last beat
+  function automatic int send_shaped(input logic [3:0] opcode, input int field, input int length);
+    int seq;
+    seq = new_packet(make_header(opcode, field, 0, 0, 0, 0, 1'b0, 24'h0, 8'h0), length);
+    for (int i = 1; i < length; i++)
+      build_beat[i] = random_word();
+    return push_built(0, length - 1);
+  endfunction
+
   // stage words from stage_source into staging addresses from address
   logic [127:0] stage_source [0:511];
 
@@ -824,7 +874,7 @@
     int opcode = int'(head[3:0]);
     int field = int'(head[8:4]);
     int wanted;
-    if (opcode < 1 || opcode > 6)
+    if (opcode > 6)
       return ST_BAD_OPCODE;
     if (opcode == 1) begin
       if (field < 1 || field > MAX_DATA_BEATS || data_beats != field)
@@ -880,9 +930,16 @@
         open_epoch_from_shadow();
         epoch_started = epoch_count - 1;
         epoch = epoch_count - 1;
+        if (sure)
+          count_low = count_low + 1;
+        else
+          count_maybe = count_maybe + 1;
       end
       6: halted = 1'b0;
-      default: ;
+      default: begin
+        if (pending_writes.size() > 0)
+          needed = writes_pushed;
+      end
     endcase
   endfunction
 
@@ -926,6 +983,10 @@
       if (status == ST_OK)
         execute_packet(packet_head, 1'b1, needed, epoch);
     end
+    expect_record.counted = (epoch != 0) && !uncertain;
+    expect_record.count_low = 8'(count_low);
+    expect_record.count_span = 16'(count_maybe);
+    expect_record.count_generation = 16'(count_generation);
     expect_record.writes_needed = 32'(needed);
     expect_record.epoch = 16'(epoch);
     expect_record.commit = (epoch != 0);
@@ -937,6 +998,8 @@
 
   function automatic void accept_beat(input logic [127:0] data, input logic last);
     if (!packet_open) begin
+      header_edge = host_cycle;
+      header_seq = int'(data[31:16]);
       packet_open = 1'b1;
       packet_head = data;
       packet_count = 0;
@@ -964,18 +1027,48 @@
     pending_writes = kept;
   endfunction
 
+  // a ping's count against the range its record allows, and what it settles
+  function automatic void check_count(input response_t record, input logic [7:0] status, input logic [7:0] count);
+    int offset;
+    if (status == ST_HALTED) begin
+      if (count !== 8'h0)
+        fail($sformatf("ping seq %04h halted with count %0d, expected 0", record.seq, count));
+      return;
+    end
+    offset = int'(8'(count - record.count_low));
+    if (offset > int'(record.count_span)) begin
+      if (record.count_span == 0)
+        fail($sformatf("ping seq %04h count %0d, expected %0d", record.seq, count, record.count_low));
+      else
+        fail($sformatf("ping seq %04h count %0d, expected %0d to %0d", record.seq, count, record.count_low,
+                       8'(int'(record.count_low) + int'(record.count_span))));
+      return;
+    end
+    if (record.count_span != 0 && int'(record.count_generation) == count_generation) begin
+      count_low = count_low + offset;
+      count_maybe = count_maybe - int'(record.count_span);
+      count_generation = count_generation + 1;
+    end
+  endfunction
+
   function automatic void receive_response(input logic [63:0] data, input logic last);
     int seq = int'(data[15:0]);
     logic [7:0] status = data[31:24];
+    logic counts;
     response_t record;
     logic found = 1'b0;
     responses_received = responses_received + 1;
     if (last !== 1'b1)
       fail("response beat without tlast");
-    if (data[23:20] !== 4'h0 || data[63:32] !== 32'h0)
+
+    // only a ping answered OK or halted carries a count
+    counts = data[19:16] === PING_OPCODE && (status === ST_OK || status === ST_HALTED);
+    if (data[23:20] !== 4'h0 || data[63:40] !== 24'h0 || (!counts && data[39:32] !== 8'h0))
       fail($sformatf("response %016h has nonzero reserved bits", data));
     response_seen[seq] = 1'b1;
     response_status[seq] = status;
+    response_count[seq] = data[39:32];
+    response_edge[seq] = host_cycle;
     while (expected_responses.size() > 0 && !found) begin
       if (int'(expected_responses[0].seq) == seq) begin
         found = 1'b1;
@@ -996,6 +1089,8 @@
     if (status > 8'h07 || !record.allowed[status[2:0]])
       fail($sformatf("response seq %04h opcode %h status %02h, allowed mask %b", seq, record.opcode, status,
                      record.allowed));
+    else if (counts && record.opcode == PING_OPCODE)
+      check_count(record, status, data[39:32]);
     if (record.commit && status == ST_OK && int'(record.epoch) > epoch_confirmed)
       epoch_confirmed = int'(record.epoch);
     if (record.definite)
@@ -1083,6 +1178,7 @@
           if (rise_wait > rise_last)
             rise_last = rise_wait;
           rises_seen = rises_seen + 1;
+          ready_rise_edge = host_cycle;
           rise_wait = -1;
         end else if (host_rx_tready !== 1'b0 || rise_wait >= ready_rise_limit) begin
           fail($sformatf("host_rx_tready %b at host_clk edge %0d after the later release, high by edge %0d",
@@ -1104,14 +1200,17 @@
             host_rx_tready === 1'b0) begin
           lookup_uncertain = 1'b0;
           lookup_flush_count = lookup_flush_count + 1;
+
+          // the lookup reset has cleared the count, and no commit runs until a restart
+          count_low = 0;
+          count_maybe = 0;
+          count_generation = count_generation + 1;
         end
 
         if (host_rx_tvalid && host_rx_tready === 1'b1) begin
           rx_taken = 1'b1;
           accept_beat(host_rx_tdata, host_rx_tlast);
         end
-        if (host_rx_tready === 1'b0 && !host_in_reset && !lookup_in_reset && rise_wait < 0)
-          saw_rx_backpressure = 1'b1;
 
         // an offered response stays until taken, or until a host reset
         if (tx_hold_active && !tx_hold_reset && !host_in_reset) begin
@@ -1142,7 +1241,29 @@
       pending_writes[i].sure = 1'b0;
   endfunction
 
+  // Until the lookup reset acts, a ping can still see the old count, and a
+  // commit in progress can still add to it.
+  function automatic void open_count_for_lookup_reset();
+    count_maybe = count_low + count_maybe;
+    count_low = 0;
+    count_generation = count_generation + 1;
+    for (int i = 0; i < expected_responses.size(); i++)
+      expected_responses[i].counted = 1'b0;
+  endfunction
+
+  // a commit whose response is still due may have been flushed before it ran
+  function automatic void open_count_for_host_reset();
+    for (int i = 0; i < expected_responses.size(); i++) begin
+      if (expected_responses[i].counted) begin
+        expected_responses[i].counted = 1'b0;
+        count_low = count_low - 1;
+        count_maybe = count_maybe + 1;
+      end
+    end
+  endfunction
+
   function automatic void begin_lookup_reset();
+    open_count_for_lookup_reset();
     lookup_rst_n = 1'b0;
     lookup_assert_time = $realtime;
     lookup_reset_acts_time = -1.0;
@@ -1155,6 +1276,7 @@
   endfunction
 
   function automatic void begin_host_reset();
+    open_count_for_host_reset();
     host_rst_n = 1'b0;
     host_uncertain = 1'b1;
     send_queue.delete();
@@ -1267,6 +1389,23 @@
     end
   endtask
 
+  // a full command FIFO holds host_rx_tready low with a beat waiting
+  task automatic wait_rx_stalled(input string what);
+    int stalled = 0;
+    int guard = 0;
+    while (stalled < 32) begin
+      @(posedge host_clk);
+      stalled = (host_rx_tvalid && host_rx_tready === 1'b0) ? stalled + 1 : 0;
+      guard = guard + 1;
+      if (guard > 20000) begin
+        fail($sformatf("host_rx_tready never stayed low with %s", what));
+        return;
+      end
+    end
+    note($sformatf("host_rx_tready low for %0d edges with %s, %0d beats still to send", stalled, what,
+                   send_queue.size()));
+  endtask
+
   // files from the route compiler
   logic [131:0] file_beat [0:FILE_BEATS-1];
   logic [75:0]  file_key [0:POOL_SIZE-1];
@@ -1339,6 +1478,12 @@
       note($sformatf("model agrees with the route compiler on %0d keys", key_pool_size));
   endtask
 
+  task automatic wait_ping(input int seq, input logic [7:0] status, input int count, input string what);
+    wait_status(seq, status, what);
+    if (response_seen[seq] && response_count[seq] !== 8'(count))
+      fail($sformatf("%s reported count %0d, expected %0d", what, response_count[seq], count % 256));
+  endtask
+
   task automatic restart_engine();
     int seq;
     wait_rx_ready();
@@ -1829,15 +1974,16 @@
     key_source = SOURCE_FOCUS;
     key_mode = KEYS_RANDOM;
 
-    // R5: a bad packet right behind a long move
+    // R5: a bad packet and a ping right behind a long move
     stage_altered(2, 0, 64, 0, 18'h00001);
     move_seq = send_move(2, 0, 0, 64);
     bad_seq = send_command(make_header(4'h7, 0, 0, 0, 0, 0, 0, 0, 0));
-    seq = send_command(make_header(4'h0, 0, 0, 0, 0, 0, 0, 0, 0));
+    seq = send_ping();
     wait_writes("long move");
     if (!response_seen[bad_seq])
       fail("no response to the bad packet");
-    note("bad packet answered after the long move");
+    wait_ping(seq, ST_OK, 1, "ping behind the long move");
+    note("bad packet and ping answered after the long move");
 
     // R6: short, long and missing tlast on every command, with the shadow
     // ahead of the active set so that a wrong commit shows
@@ -1850,10 +1996,13 @@
     send_bad_lengths(OP_INDEX_WRITE, 0, 1);
     send_bad_lengths(OP_COMMIT, 0, 1);
     send_bad_lengths(OP_RESTART, 0, 1);
+    send_bad_lengths(PING_OPCODE, 0, 1);
+    seq = send_ping();
     wait_responses("bad lengths");
+    wait_ping(seq, ST_OK, 1, "ping after the packets of bad length");
 
     // bad opcodes, with and without data
-    seq = send_command(make_header(4'h0, 0, 0, 0, 0, 0, 0, 0, 0));
+    seq = send_command(make_header(4'h7, 0, 0, 0, 0, 0, 0, 0, 0));
     seq = send_command(make_header(4'hF, 0, 0, 0, 0, 0, 0, 0, 0));
     seq = new_packet(make_header(4'h8, 2, 1, 0, 0, 0, 0, 0, 0), 3);
     build_beat[1] = random_word();
@@ -1893,17 +2042,13 @@
     wait_writes("range edges");
     lookup_cycles(40);
 
-    // full command FIFO: responses held back until host_rx_tready falls
+    // Full command FIFO: responses held back until host_rx_tready stays low
+    // with a beat waiting. The drop after every tlast lasts a single edge,
+    // so it does not count.
     tx_ready_mode = TX_HOLD;
-    saw_rx_backpressure = 1'b0;
     for (int i = 0; i < 120; i++)
       seq = send_index_write(SCRATCH_ENTRY + (i % 4), 24'(i), 8'(i), 1'b0);
-    for (int i = 0; i < 4000 && !saw_rx_backpressure; i++)
-      @(posedge host_clk);
-    if (!saw_rx_backpressure)
-      fail("host_rx_tready never fell with responses held back");
-    else
-      note("command FIFO filled and host_rx_tready fell");
+    wait_rx_stalled("120 index writes queued");
     host_cycles(50);
     tx_ready_mode = TX_RANDOM;
     wait_responses("queued index writes");
@@ -2174,6 +2319,7 @@
     reset_pulse(lookup_side, host_side, RESET_NS);
 
     // first access the moment host_rx_tready rises
+    seq = send_ping();
     if (lookup_side)
       seq = send_node_write(6, SCRATCH_NODE, random_word());
     seq = send_restart();
@@ -2182,6 +2328,8 @@
     seq = send_commit();
     wait_writes("tiny table");
     wait_status(seq, ST_OK, "tiny table commit");
+    seq = send_ping();
+    wait_status(seq, ST_OK, "ping after the tiny table");
     lookup_cycles(LATENCY + 10);
   endtask
 
@@ -2471,9 +2619,527 @@
     note($sformatf("24 fills cut, %0d results checked, %0d hits", results_checked, results_hit));
   endtask
 
+  // ping
+
+  // A ping is answered at once when the engine takes it. The interface gives
+  // no cycle bound for that, so the bench allows four host_clk edges between
+  // the response ahead of the ping and its own, with every beat taken.
+  localparam int PING_FOLLOW_EDGES = 4;
+
+  function automatic logic off_lookup_edges(input real moment);
+    real half = lookup_period / 2.0;
+    real phase = moment - half * $floor(moment / half);
+    return phase > 0.05 && phase < half - 0.05;
+  endfunction
+
+  // Start a reset a quarter period off the host_clk edges, where it and its
+  // release also stay off the lookup_clk edges, so that every edge count
+  // after it is exact.
+  task automatic wait_reset_moment();
+    for (int tries = 0; tries < 32; tries++) begin
+      @(negedge host_clk);
+      #0.25;
+      if (off_lookup_edges($realtime) && off_lookup_edges($realtime + RESET_NS))
+        return;
+    end
+    fail("bench limit: no reset moment off both clocks' edges");
+  endtask
+
+  // a ping as the only beat after a reset, which must be taken at the first
+  // edge where host_rx_tready is high
+  task automatic ping_after_reset(input logic lookup_side, input logic host_side, input logic [7:0] status,
+                                  input int count, input string what);
+    int seq;
+    wait_reset_moment();
+    reset_pulse(lookup_side, host_side, RESET_NS);
+    seq = send_ping();
+    wait_ping(seq, status, count, what);
+    if (header_seq != seq || header_edge != ready_rise_edge)
+      fail($sformatf("%s taken at host_clk edge %0d, host_rx_tready first high at edge %0d", what, header_edge,
+                     ready_rise_edge));
+    else
+      note($sformatf("%s taken at the first edge of host_rx_tready, status %02h, count %0d", what,
+                     response_status[seq], response_count[seq]));
+  endtask
+
+  // the ping must follow the response of the command ahead of it closely
+  task automatic check_ping_follows(input int ahead_seq, input int ping_seq, input string what);
+    longint gap;
+    gap = response_edge[ping_seq] - response_edge[ahead_seq];
+    if (!response_seen[ahead_seq] || !response_seen[ping_seq])
+      fail($sformatf("%s: no response", what));
+    else if (gap < 1 || gap > PING_FOLLOW_EDGES)
+      fail($sformatf("%s: ping answered %0d host_clk edges after the command ahead of it, at most %0d expected",
+                     what, gap, PING_FOLLOW_EDGES));
+    else
+      note($sformatf("%s: ping answered %0d host_clk edges after the command ahead of it", what, gap));
+  endtask
+
+  task automatic test_ping();
+    int seq;
+    int commits;
+    int move_seq;
+    int stage_seq;
+    int ping_seq;
+    int received;
+    int slots_before;
+    int errors_before;
+    int bad_seq [0:12];
+    int bad_field [0:12];
+    int bad_length [0:12];
+    int field_seq [$];
+    logic [7:0] root;
+    logic [127:0] head;
+    power_on();
+
+    // halted from power-up, count zero after the restart
+    seq = send_ping();
+    wait_ping(seq, ST_HALTED, 0, "ping before the first restart");
+    restart_engine();
+    seq = send_ping();
+    wait_ping(seq, ST_OK, 0, "ping after the restart");
+    load_keys("tests/cases/small_keys.hex");
+    load_table("small", 1'b0);
+    commits = 1;
+    seq = send_ping();
+    wait_ping(seq, ST_OK, commits, "ping after the table's commit");
+    key_source = SOURCE_MIXED;
+    key_mode = KEYS_RANDOM;
+    tx_ready_mode = TX_RANDOM;
+
+    // pings among every other kind of packet, some with the ignored header
+    // bits set, and commits that fail a check
+    for (int round = 0; round < 40; round++) begin
+      for (int i = 0; i < 6; i++) begin
+        case (draw_below(9))
+          0: begin
+            head = random_word();
+            head[8:0] = {5'd0, PING_OPCODE};
+            seq = send_command(head);
+          end
+          1: seq = send_index_write(SCRATCH_ENTRY + int'(draw_below(4)), 24'(draw()), 8'(draw()), 1'b0);
+          2: seq = send_node_write(6, SCRATCH_NODE + int'(draw_below(4)), random_word());
+          3: begin
+            stage_source[0] = random_word();
+            seq = send_stage(SCRATCH_STAGING + int'(draw_below(16)), 1, 0);
+          end
+          4: seq = send_command(make_header(4'h7 + 4'(draw_below(9)), 0, 0, 0, 0, 0, 0, 0, 0));
+          5: seq = send_index_write(RANGE_COUNT + int'(draw_below(8)), 24'h0, 8'd0, 1'b1);
+          6: seq = send_shaped(OP_COMMIT, 1, 2);
+          7: seq = send_shaped(OP_COMMIT, 0, 2);
+          default: seq = send_ping();
+        endcase
+      end
+      seq = send_commit();
+      commits = commits + 1;
+      seq = send_ping();
+      wait_ping(seq, ST_OK, commits, "ping after a commit in mixed traffic");
+    end
+    wait_writes("mixed traffic");
+    note($sformatf("mixed traffic: %0d commits, %0d responses", commits, responses_received));
+
+    // restarts while running keep the count, also queued behind a commit
+    seq = send_restart();
+    wait_status(seq, ST_OK, "restart while running");
+    seq = send_ping();
+    wait_ping(seq, ST_OK, commits, "ping after a restart while running");
+    seq = send_commit();
+    commits = commits + 1;
+    seq = send_restart();
+    seq = send_ping();
+    wait_ping(seq, ST_OK, commits, "ping behind a commit and a restart");
+
+    // Bad lengths: a data-beat field of 1, 16 and 31 with and without its
+    // beats, tlast late (also past the longest packet) and tlast early. The
+    // count is not zero here, so a count leaking into these responses shows.
+    tx_ready_mode = TX_ALWAYS;
+    bad_field = '{1, 16, 31, 3, 1, 16, 31, 0, 0, 0, 0, 0, 4};
+    bad_length = '{2, 17, 32, 4, 1, 1, 1, 2, 9, 17, 18, 25, 3};
+    for (int i = 0; i < 13; i++)
+      bad_seq[i] = send_shaped(PING_OPCODE, bad_field[i], bad_length[i]);
+    seq = send_ping();
+    wait_responses("pings of bad length");
+    for (int i = 0; i < 13; i++)
+      wait_ping(bad_seq[i], ST_BAD_LENGTH, 0, $sformatf("ping with field %0d in %0d beats", bad_field[i],
+                                                        bad_length[i]));
+    wait_ping(seq, ST_OK, commits, "ping after the pings of bad length");
+
+    // Pings with every other header field set, also the bits between the
+    // fields. Run as index writes they would point the live entries at
+    // other roots, and run as moves they would take write slots. The commit
+    // behind them makes any change to the shadow set show in the lookups.
+    slots_before = slots_observed;
+    head = '1;
+    head[8:0] = {5'd0, PING_OPCODE};
+    field_seq.push_back(send_command(head));
+    for (int entry = 1; entry < RANGE_COUNT; entry++) begin
+      if (epoch_valid[epoch_confirmed][entry]) begin
+        root = (epoch_root[epoch_confirmed][entry] == 8'd1) ? 8'd2 : 8'd1;
+        head = make_header(PING_OPCODE, 0, 1 + entry % 6, entry, SCRATCH_STAGING + entry, entry, 1'b1,
+                           epoch_boundary[epoch_confirmed][entry], root);
+        head[15:9] = '1;
+        head[47:35] = '1;
+        head[63:57] = '1;
+        head[79:73] = '1;
+        head[94:90] = '1;
+        field_seq.push_back(send_command(head));
+      end
+    end
+    seq = send_commit();
+    commits = commits + 1;
+    wait_writes("pings with every field set");
+    foreach (field_seq[i])
+      wait_ping(field_seq[i], ST_OK, commits - 1, $sformatf("ping %0d with every field set", i));
+    wait_status(seq, ST_OK, "commit behind the pings with every field set");
+    errors_before = errors;
+    lookup_cycles(300);
+    if (errors != errors_before)
+      fail("lookups after the pings with every field set differ from the tables before them");
+    if (slots_observed != slots_before)
+      fail($sformatf("pings with every field set took %0d write slots", slots_observed - slots_before));
+    seq = send_ping();
+    wait_ping(seq, ST_OK, commits, "ping after the pings with every field set");
+    note($sformatf("%0d pings with every field set, %0d keys checked", field_seq.size(), results_checked));
+
+    // behind a move of 16 words, and behind a stage of 16 beats
+    stage_altered(6, 0, 16, 64, 18'h00C3C);
+    move_seq = send_move(6, 0, 64, 16);
+    ping_seq = send_ping();
+    wait_writes("move ahead of a ping");
+    wait_ping(ping_seq, ST_OK, commits, "ping behind a move");
+    check_ping_follows(move_seq, ping_seq, "behind a move of 16 words");
+    for (int i = 0; i < 16; i++)
+      stage_source[i] = random_word();
+    stage_seq = send_stage(SCRATCH_STAGING, 16, 0);
+    ping_seq = send_ping();
+    wait_responses("stage ahead of a ping");
+    wait_status(stage_seq, ST_OK, "stage of 16 beats");
+    wait_ping(ping_seq, ST_OK, commits, "ping behind a stage");
+    check_ping_follows(stage_seq, ping_seq, "behind a stage of 16 beats");
+
+    // Responses held back until the engine stops and the command FIFO is
+    // full. Keys stay off, so that the queued commits need no index sets.
+    key_mode = KEYS_OFF;
+    lookup_cycles(LATENCY + 2);
+    tx_ready_mode = TX_HOLD;
+    received = responses_received;
+    for (int i = 0; i < 30; i++) begin
+      seq = send_commit();
+      seq = send_ping();
+    end
+    commits = commits + 30;
+    wait_rx_stalled("30 commits and 30 pings queued");
+    host_cycles(50);
+    if (responses_received != received)
+      fail($sformatf("%0d responses taken with host_tx_tready low", responses_received - received));
+    tx_ready_mode = TX_ALWAYS;
+    wait_responses("pings behind a full response FIFO");
+    wait_ping(seq, ST_OK, commits, "last ping behind a full response FIFO");
+    note($sformatf("%0d commits, %0d responses, %0d keys checked", commits, responses_received, results_checked));
+  endtask
+
+  // Commits and pings in groups, with at most three commits in flight for
+  // the keys' index sets
+  task automatic test_ping_commits();
+    int seq;
+    int commits;
+    int bad_commits;
+    int reported;
+    power_on();
+    restart_engine();
+    load_keys("tests/cases/small_keys.hex");
+    load_table("small", 1'b0);
+    commits = 1;
+    bad_commits = 0;
+    reported = 0;
+    key_source = SOURCE_MIXED;
+    key_mode = KEYS_RANDOM;
+    while (commits < 300) begin
+      while (send_queue.size() != 0 || host_rx_tvalid || packet_open || definite_outstanding() > 1)
+        @(posedge host_clk);
+      case (draw_below(8))
+        0: begin
+          seq = send_commit();
+          seq = send_commit();
+          commits = commits + 2;
+        end
+        1: begin
+          seq = send_ping();
+          seq = send_commit();
+          commits = commits + 1;
+        end
+        2: begin
+          seq = send_shaped(OP_COMMIT, 1, 2);
+          bad_commits = bad_commits + 1;
+        end
+        3: begin
+          seq = send_index_write(SCRATCH_ENTRY, 24'(draw()), 8'(draw()), 1'b0);
+          seq = send_commit();
+          commits = commits + 1;
+        end
+        default: begin
+          seq = send_commit();
+          commits = commits + 1;
+        end
+      endcase
+      seq = send_ping();
+      if (commits / 64 != reported) begin
+        reported = commits / 64;
+        note($sformatf("%0d commits sent", commits));
+      end
+    end
+    wait_responses("commits and pings");
+    seq = send_ping();
+    wait_ping(seq, ST_OK, commits, "ping after the last commit");
+    key_mode = KEYS_OFF;
+    lookup_cycles(LATENCY + 2);
+    note($sformatf("%0d commits, count wrapped %0d times, %0d commits of bad length, %0d keys checked", commits,
+                   commits / 256, bad_commits, results_checked));
+  endtask
+
+  task automatic test_ping_reset();
+    int seq;
+    int commit_seq;
+    int cut_seq;
+    int commits;
+    int settled;
+    int bad_seq [0:5];
+    int bad_field [0:5];
+    int bad_length [0:5];
+    longint assert_cycle;
+    longint release_cycle;
+    power_on();
+    seq = send_ping();
+    wait_ping(seq, ST_HALTED, 0, "ping after power-up");
+    restart_engine();
+    load_keys("tests/cases/small_keys.hex");
+    load_table("small", 1'b0);
+    seq = send_commit();
+    seq = send_commit();
+    commits = 3;
+    seq = send_ping();
+    wait_ping(seq, ST_OK, commits, "ping after three commits");
+    key_source = SOURCE_MIXED;
+    key_mode = KEYS_RANDOM;
+
+    // a host reset keeps the count
+    ping_after_reset(1'b0, 1'b1, ST_OK, commits, "first ping after a host reset");
+
+    // A commit behind a level 6 node write runs for about 55 cycles after
+    // the write slot. The host reset comes 8 cycles into it and has ended
+    // before the commit completes. The commit's response is still dropped,
+    // and the commit counts.
+    seq = send_node_write(6, SCRATCH_NODE, random_word());
+    commit_seq = send_commit();
+    wait_slots(1);
+    lookup_cycles(8);
+    commits = commits + 1;
+    ping_after_reset(1'b0, 1'b1, ST_OK, commits, "first ping after a host reset during a commit");
+    if (response_seen[commit_seq])
+      fail("the commit's response survived the host reset");
+
+    // A commit that completes while the host reset is held. The index write
+    // ahead of it sends every key to root 3, so that its swap shows in the
+    // results, and the swap must fall after the assertion and early enough
+    // for the keys ahead of it to return before the release.
+    seq = send_index_write(SCRATCH_ENTRY, 24'h0, 8'd3, 1'b1);
+    wait_status(seq, ST_OK, "index write ahead of the commit");
+    seq = send_node_write(6, SCRATCH_NODE, random_word());
+    commit_seq = send_commit();
+    wait_slots(1);
+    swap_epoch = epoch_started;
+    swap_old_cycle = -1;
+    swap_new_cycle = -1;
+    wait_reset_moment();
+    assert_cycle = lookup_cycle;
+    reset_pulse(1'b0, 1'b1, RESET_NS + 64.0 * lookup_period);
+    release_cycle = lookup_cycle;
+    commits = commits + 1;
+    seq = send_ping();
+    wait_ping(seq, ST_OK, commits, "first ping after a long host reset during a commit");
+    if (response_seen[commit_seq])
+      fail("the commit's response survived the long host reset");
+    if (swap_old_cycle < assert_cycle || swap_new_cycle < 0 || swap_new_cycle + LATENCY > release_cycle)
+      fail($sformatf("commit swapped between cycles %0d and %0d, expected after %0d and by %0d", swap_old_cycle,
+                     swap_new_cycle, assert_cycle, release_cycle - LATENCY));
+    else
+      note($sformatf("commit swapped at cycle %0d or %0d, host reset from cycle %0d to %0d", swap_old_cycle + 1,
+                     swap_new_cycle, assert_cycle, release_cycle));
+    swap_epoch = -1;
+
+    // a lookup reset clears the count, and refused or bad commits add nothing
+    ping_after_reset(1'b1, 1'b0, ST_HALTED, 0, "first ping after a lookup reset");
+    seq = send_commit();
+    wait_status(seq, ST_HALTED, "commit while halted");
+    seq = send_shaped(OP_COMMIT, 1, 2);
+    wait_status(seq, ST_BAD_LENGTH, "long commit while halted");
+    seq = send_ping();
+    wait_ping(seq, ST_HALTED, 0, "ping after a refused commit");
+
+    // pings of bad length while halted answer bad length, with no count
+    bad_field = '{0, 1, 1, 16, 16, 31};
+    bad_length = '{3, 1, 2, 1, 17, 1};
+    for (int i = 0; i < 6; i++)
+      bad_seq[i] = send_shaped(PING_OPCODE, bad_field[i], bad_length[i]);
+    for (int i = 0; i < 6; i++)
+      wait_ping(bad_seq[i], ST_BAD_LENGTH, 0, $sformatf("ping with field %0d in %0d beats while halted",
+                                                        bad_field[i], bad_length[i]));
+    seq = send_ping();
+    wait_ping(seq, ST_HALTED, 0, "ping after the pings of bad length while halted");
+    restart_engine();
+    seq = send_ping();
+    wait_ping(seq, ST_OK, 0, "ping after the restart");
+    seq = send_shaped(OP_COMMIT, 0, 2);
+    seq = send_commit();
+    seq = send_ping();
+    wait_ping(seq, ST_OK, 1, "ping after one good and one bad commit");
+
+    // both resets
+    ping_after_reset(1'b1, 1'b1, ST_HALTED, 0, "first ping after both resets");
+    restart_engine();
+    seq = send_commit();
+    seq = send_commit();
+    seq = send_ping();
+    wait_ping(seq, ST_OK, 2, "ping after two commits");
+
+    // a host reset while halted
+    wait_reset_moment();
+    reset_pulse(1'b1, 1'b0, RESET_NS);
+    wait_rx_ready();
+    ping_after_reset(1'b0, 1'b1, ST_HALTED, 0, "first ping after a host reset while halted");
+    restart_engine();
+    seq = send_commit();
+    seq = send_ping();
+    wait_ping(seq, ST_OK, 1, "ping after a commit");
+
+    // a ping header without tlast, cut by a lookup reset three beats after it
+    cut_seq = new_packet(make_header(PING_OPCODE, 0, 0, 0, 0, 0, 1'b0, 24'h0, 8'h0), 9);
+    for (int i = 1; i < 9; i++)
+      build_beat[i] = random_word();
+    seq = push_built(0, 3);
+    while (send_queue.size() != 0 || host_rx_tvalid)
+      @(posedge host_clk);
+    wait_reset_moment();
+    reset_pulse(1'b1, 1'b0, RESET_NS);
+    seq = push_built(4, 8);
+    wait_status(cut_seq, ST_ABORTED, "ping cut by a lookup reset");
+    restart_engine();
+    seq = send_commit();
+    seq = send_ping();
+    wait_ping(seq, ST_OK, 1, "ping after a commit");
+
+    // a ping announcing two beats, cut after the first
+    cut_seq = new_packet(make_header(PING_OPCODE, 2, 0, 0, 0, 0, 1'b0, 24'h0, 8'h0), 3);
+    for (int i = 1; i < 3; i++)
+      build_beat[i] = random_word();
+    seq = push_built(0, 1);
+    while (send_queue.size() != 0 || host_rx_tvalid)
+      @(posedge host_clk);
+    wait_reset_moment();
+    reset_pulse(1'b1, 1'b0, RESET_NS);
+    seq = push_built(2, 2);
+    wait_status(cut_seq, ST_ABORTED, "ping of two data beats cut by a lookup reset");
+    restart_engine();
+    seq = send_ping();
+    wait_ping(seq, ST_OK, 0, "ping after the restart");
+
+    // A lookup reset with commits and pings queued behind a held response.
+    // Keys stay off from here, so that the queued commits need no index sets.
+    key_mode = KEYS_OFF;
+    lookup_cycles(LATENCY + 2);
+    tx_ready_mode = TX_HOLD;
+    for (int i = 0; i < 6; i++) begin
+      seq = send_commit();
+      seq = send_ping();
+    end
+    host_cycles(60);
+    wait_reset_moment();
+    reset_pulse(1'b1, 1'b0, RESET_NS);
+    tx_ready_mode = TX_ALWAYS;
+    wait_rx_ready();
+    host_cycles(40);
+    restart_engine();
+    seq = send_ping();
+    wait_ping(seq, ST_OK, 0, "ping after a lookup reset with commits queued");
+
+    // A host reset with commits and pings queued. The count may include any
+    // of them, and the next ping settles it.
+    seq = send_commit();
+    tx_ready_mode = TX_HOLD;
+    for (int i = 0; i < 6; i++) begin
+      seq = send_commit();
+      seq = send_ping();
+    end
+    host_cycles(60);
+    wait_reset_moment();
+    reset_pulse(1'b0, 1'b1, RESET_NS);
+    tx_ready_mode = TX_ALWAYS;
+    seq = send_ping();
+    wait_status(seq, ST_OK, "ping after a host reset with commits queued");
+    settled = int'(response_count[seq]);
+    if (settled < 1 || settled > 7)
+      fail($sformatf("ping after a host reset with commits queued: count %0d, expected 1 to 7", settled));
+    seq = send_commit();
+    seq = send_ping();
+    wait_ping(seq, ST_OK, settled + 1, "ping after the next commit");
+    note($sformatf("count %0d after a host reset that met 6 queued commits", settled));
+    note($sformatf("%0d responses, %0d keys checked", responses_received, results_checked));
+  endtask
+
+  // The workload with the level 1 move split in four, a ping behind each
+  // part, and more pings sent while the window runs
+  task automatic test_ping_workload();
+    int seq;
+    int pings;
+    power_on();
+    restart_engine();
+    load_keys("tests/cases/small_keys.hex");
+    load_table("small", 1'b0);
+    stage_altered(1, 0, 64, 0, 18'h15555);
+    stage_altered(6, 0, 32, 64, 18'h0AAAA);
+    key_source = SOURCE_MIXED;
+    key_mode = KEYS_EVERY_CYCLE;
+    lookup_cycles(40);
+    for (int part = 0; part < 4; part++) begin
+      seq = send_move(1, 16 * part, 16 * part, 16);
+      seq = send_ping();
+    end
+    seq = send_move(6, 0, 64, 32);
+    seq = send_ping();
+    pings = 5;
+
+    // measure from just after the first slot
+    wait_slots(1);
+    @(negedge lookup_clk);
+    window_length = 48 * WRITE_SPACING;
+    window_cycles = 0;
+    window_keys = 0;
+    window_slots = 0;
+    window_open = 1'b1;
+    while (!window_done) begin
+      @(posedge lookup_clk);
+      if (window_cycles % 200 == 100) begin
+        seq = send_ping();
+        pings = pings + 1;
+      end
+    end
+    note($sformatf("window of %0d cycles: %0d keys, %0d write slots, %0d pings sent", window_cycles, window_keys,
+                   window_slots, pings));
+    if (window_slots * WRITE_SPACING < window_cycles)
+      fail($sformatf("%0d write slots in %0d cycles with pings between the moves, one in %0d expected",
+                     window_slots, window_cycles, WRITE_SPACING));
+    wait_writes("moves");
+    seq = send_ping();
+    wait_ping(seq, ST_OK, 1, "ping after the moves");
+    note($sformatf("%0d keys checked", results_checked));
+    key_mode = KEYS_OFF;
+    lookup_cycles(LATENCY + 2);
+  endtask
+
   // run control
 
-  function automatic void finish_run();
+  // checks at the end of a test, with the figures only at the end of the run
+  function automatic void check_test_end(input logic figures);
     if (pending_writes.size() != 0 && !allow_unknown)
       fail($sformatf("%0d node writes never got their write slot", pending_writes.size()));
     if (unknown_results != 0 && !allow_unknown)
@@ -2481,17 +3147,20 @@
     if (results_checked > 0) begin
       if (latency_min != latency_max || latency_max != LATENCY)
         fail($sformatf("lookup latency from %0d to %0d cycles", latency_min, latency_max));
-      $display("FIGURE lookup_latency_cycles %0d", latency_max);
+      if (figures)
+        $display("FIGURE lookup_latency_cycles %0d", latency_max);
     end
-    if (slots_observed >= 2)
+    if (slots_observed >= 2 && figures)
       $display("FIGURE write_spacing_cycles %0d", spacing_min);
     if (window_done) begin
       real per_cycle;
       real share;
       per_cycle = real'(window_keys) / real'(window_cycles);
       share = real'(window_slots) / real'(window_cycles);
-      $display("FIGURE lookups_per_cycle %0.4f", per_cycle);
-      $display("FIGURE table_write_share %0.4f", share);
+      if (figures) begin
+        $display("FIGURE lookups_per_cycle %0.4f", per_cycle);
+        $display("FIGURE table_write_share %0.4f", share);
+      end
       if (per_cycle < 3.875)
         fail("lookups per cycle below 3.875");
       if (share < 0.028)
@@ -2504,6 +3173,10 @@
                      fall_high_latest, falls_seen, ready_fall_limit));
     note($sformatf("host_rx_tready first high at host_clk edge %0d to %0d after %0d releases, high by edge %0d",
                    rise_first, rise_last, rises_seen, ready_rise_limit));
+  endfunction
+
+  function automatic void finish_run();
+    check_test_end(1'b1);
     if (errors == 0) begin
       $display("BENCH PASS");
       $finish;
@@ -2560,6 +3233,8 @@
     for (int i = 0; i < 65536; i++) begin
       response_seen[i] = 1'b0;
       response_status[i] = '0;
+      response_count[i] = '0;
+      response_edge[i] = 0;
     end
     for (int i = 0; i < 8; i++) begin
       recent_slot_cycle[i] = 0;
@@ -2574,6 +3249,9 @@
     epoch_confirmed = 0;
     epoch_started = 0;
     halted = 1'b1;
+    count_low = 0;
+    count_maybe = 0;
+    count_generation = 0;
     writes_pushed = 0;
     writes_retired = 0;
     command_count = 0;
@@ -2604,6 +3282,9 @@
     unknown_results = 0;
     running_epoch = 0;
     first_accept_after_release = -1;
+    swap_epoch = -1;
+    swap_old_cycle = -1;
+    swap_new_cycle = -1;
     window_open = 1'b0;
     window_cycles = 0;
     window_keys = 0;
@@ -2628,7 +3309,6 @@
     lookup_uncertain = 1'b1;
     lookup_flush_count = 0;
     rise_wait = -1;
-    saw_rx_backpressure = 1'b0;
     rx_last_taken = 1'b0;
     fall_edges = -1;
     fall_high_latest = 0;
@@ -2638,6 +3318,9 @@
     rise_first = 1000;
     rise_last = 0;
     rises_seen = 0;
+    ready_rise_edge = -1;
+    header_edge = -1;
+    header_seq = -1;
     packet_open = 1'b0;
     packet_head = '0;
     packet_count = 0;
@@ -2656,6 +3339,38 @@
 
   endfunction
 
+  // Close one test of a run and clear the bench for the next. The clear
+  // falls off both clocks' edges, so that no monitor sees half of it, and
+  // the next test's power_on() resets the design.
+  task automatic next_test(input string name);
+    int kept_errors;
+    check_test_end(1'b0);
+    wait_reset_moment();
+    kept_errors = errors;
+    clear_state();
+    errors = kept_errors;
+    test_name = name;
+    expected_responses.delete();
+    send_queue.delete();
+    pending_writes.delete();
+    slot_deadline_needed.delete();
+    slot_deadline_cycle.delete();
+    for (int s = 0; s < SLICES; s++)
+      in_flight[s].delete();
+    note($sformatf("next test at %0.3f ns, %0d errors so far", $realtime, errors));
+  endtask
+
+  // the four ping tests in one run
+  task automatic run_ping_tests();
+    test_ping();
+    next_test("ping_commits");
+    test_ping_commits();
+    next_test("ping_reset");
+    test_ping_reset();
+    next_test("ping_workload");
+    test_ping_workload();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "smoke": test_smoke();
@@ -2667,6 +3382,10 @@
       "host_reset": test_host_reset();
       "resets": test_resets();
       "fill_reset": test_fill_reset();
+      "ping": run_ping_tests();
+      "ping_commits": test_ping_commits();
+      "ping_reset": test_ping_reset();
+      "ping_workload": test_ping_workload();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     run_finished = 1'b1;
