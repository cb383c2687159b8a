--- a/tb/lpm_top_tb.sv
+++ b/tb/lpm_top_tb.sv
@@ -766,6 +766,8 @@
     logic [7:0]  count_low;
     logic [15:0] count_span;
     logic [15:0] count_generation;
+    logic        count_self;
+    logic        count_settles;
   } response_t;
 
   response_t   expected_responses [$];
@@ -1057,6 +1059,20 @@
     expect_record.count_low = 8'(count_low);
     expect_record.count_span = 16'(count_maybe);
     expect_record.count_generation = 16'(count_generation);
+    expect_record.count_self = 1'b0;
+    expect_record.count_settles = 1'b1;
+
+    // A commit that may run while a reset is on its way answers OK only if
+    // it ran, so its own step must show. Where the model did not step the
+    // count for it (a lookup reset pending, or halted), its range is widened
+    // by one and kept from narrowing the running one.
+    if (packet_head[3:0] == OP_COMMIT && status == ST_OK && uncertain) begin
+      expect_record.count_self = 1'b1;
+      if (epoch == 0) begin
+        expect_record.count_span = 16'(count_maybe + 1);
+        expect_record.count_settles = 1'b0;
+      end
+    end
     expect_record.writes_needed = 32'(needed);
     expect_record.epoch = 16'(epoch);
     expect_record.commit = (epoch != 0);
@@ -1097,24 +1113,30 @@
     pending_writes = kept;
   endfunction
 
-  // a ping's count against the range its record allows, and what it settles
+  // the count of a ping or a commit against the range its record allows, and
+  // what it settles
   function automatic void check_count(input response_t record, input logic [7:0] status, input logic [7:0] count);
+    string what;
     int offset;
+    int first;
+    what = (record.opcode == PING_OPCODE) ? "ping" : "commit";
     if (status == ST_HALTED) begin
       if (count !== 8'h0)
-        fail($sformatf("ping seq %04h halted with count %0d, expected 0", record.seq, count));
+        fail($sformatf("%s seq %04h halted with count %0d, expected 0", what, record.seq, count));
       return;
     end
     offset = int'(8'(count - record.count_low));
-    if (offset > int'(record.count_span)) begin
-      if (record.count_span == 0)
-        fail($sformatf("ping seq %04h count %0d, expected %0d", record.seq, count, record.count_low));
+    first = int'(record.count_self);
+    if (offset < first || offset > int'(record.count_span)) begin
+      if (int'(record.count_span) == first)
+        fail($sformatf("%s seq %04h count %0d, expected %0d", what, record.seq, count,
+                       8'(int'(record.count_low) + first)));
       else
-        fail($sformatf("ping seq %04h count %0d, expected %0d to %0d", record.seq, count, record.count_low,
-                       8'(int'(record.count_low) + int'(record.count_span))));
+        fail($sformatf("%s seq %04h count %0d, expected %0d to %0d", what, record.seq, count,
+                       8'(int'(record.count_low) + first), 8'(int'(record.count_low) + int'(record.count_span))));
       return;
     end
-    if (record.count_span != 0 && int'(record.count_generation) == count_generation) begin
+    if (record.count_settles && record.count_span != 0 && int'(record.count_generation) == count_generation) begin
       count_low = count_low + offset;
       count_maybe = count_maybe - int'(record.count_span);
       count_generation = count_generation + 1;
@@ -1131,10 +1153,14 @@
     if (last !== 1'b1)
       fail("response beat without tlast");
 
-    // only a ping answered OK or halted carries a count
-    counts = data[19:16] === PING_OPCODE && (status === ST_OK || status === ST_HALTED);
-    if (data[23:20] !== 4'h0 || data[63:40] !== 24'h0 || (!counts && data[39:32] !== 8'h0))
+    // only a ping answered OK or halted and a commit answered OK carry a count
+    counts = (data[19:16] === PING_OPCODE && (status === ST_OK || status === ST_HALTED)) ||
+             (data[19:16] === OP_COMMIT && status === ST_OK);
+    if (data[23:20] !== 4'h0 || data[63:40] !== 24'h0)
       fail($sformatf("response %016h has nonzero reserved bits", data));
+    else if (!counts && data[39:32] !== 8'h0)
+      fail($sformatf("response %016h of opcode %h with status %02h carries count %0d, zero expected", data,
+                     data[19:16], status, data[39:32]));
     response_seen[seq] = 1'b1;
     response_status[seq] = status;
     response_count[seq] = data[39:32];
@@ -1159,7 +1185,7 @@
     if (status > 8'h07 || !record.allowed[status[2:0]])
       fail($sformatf("response seq %04h opcode %h status %02h, allowed mask %b", seq, record.opcode, status,
                      record.allowed));
-    else if (counts && record.opcode == PING_OPCODE)
+    else if (counts)
       check_count(record, status, data[39:32]);
     if (record.commit && status == ST_OK && int'(record.epoch) > epoch_confirmed)
       epoch_confirmed = int'(record.epoch);
@@ -1321,7 +1347,9 @@
       expected_responses[i].counted = 1'b0;
   endfunction
 
-  // a commit whose response is still due may have been flushed before it ran
+  // A commit whose response is still due may have been flushed before it
+  // ran. The generation changes, because a count answered before the reset
+  // acts cannot tell which of the commits behind it ran.
   function automatic void open_count_for_host_reset();
     for (int i = 0; i < expected_responses.size(); i++) begin
       if (expected_responses[i].counted) begin
@@ -1330,6 +1358,7 @@
         count_maybe = count_maybe + 1;
       end
     end
+    count_generation = count_generation + 1;
   endfunction
 
   function automatic void begin_lookup_reset();
@@ -1554,6 +1583,12 @@
       fail($sformatf("%s reported count %0d, expected %0d", what, response_count[seq], count % 256));
   endtask
 
+  task automatic wait_commit(input int seq, input logic [7:0] status, input int count, input string what);
+    wait_status(seq, status, what);
+    if (response_seen[seq] && response_count[seq] !== 8'(count))
+      fail($sformatf("%s answered count %0d, expected %0d", what, response_count[seq], count % 256));
+  endtask
+
   task automatic restart_engine();
     int seq;
     wait_rx_ready();
@@ -3355,6 +3390,224 @@
     lookup_cycles(LATENCY + 2);
   endtask
 
+  // commit count in the commit's response
+
+  // A commit whose beat is taken near a lookup reset. Taken before the
+  // flush starts, it is dropped, or answered OK with the count it adds to
+  // if it completed first. Held until the flush is over, it is answered
+  // halted without a count.
+  task automatic commit_near_reset(input int lead, input int count, output int outcome);
+    int seq;
+    longint fall_edge;
+    restart_engine();
+    for (int i = 1; i <= count; i++)
+      seq = send_commit();
+    wait_commit(seq, ST_OK, count, "commit ahead of the reset");
+    if (lead >= 0) begin
+      seq = send_commit();
+      host_cycles(lead);
+      wait_reset_moment();
+      fall_edge = host_cycle;
+      reset_pulse(1'b1, 1'b0, RESET_NS);
+    end else begin
+      wait_reset_moment();
+      fall_edge = host_cycle;
+      fork
+        reset_pulse(1'b1, 1'b0, RESET_NS);
+        begin
+          host_cycles(-lead);
+          #0.25;
+          seq = send_commit();
+        end
+      join
+    end
+    wait_rx_ready();
+    host_cycles(40);
+    if (header_seq != seq) begin
+      fail($sformatf("commit %0d host_clk cycles from the reset: beat never taken", lead));
+      outcome = 3;
+    end else if (header_edge >= ready_rise_edge) begin
+      wait_commit(seq, ST_HALTED, 0, $sformatf("commit taken after the flush (lead %0d)", lead));
+      outcome = 2;
+    end else if (!response_seen[seq]) begin
+      outcome = 0;
+    end else begin
+      if (response_status[seq] !== ST_OK || response_count[seq] !== 8'(count + 1))
+        fail($sformatf({"commit taken before the flush (lead %0d) answered status %02h count %0d, ",
+                        "expected no response or OK with count %0d"}, lead, response_status[seq],
+                       response_count[seq], count + 1));
+      outcome = 1;
+    end
+    note($sformatf("commit queued %0d host_clk cycles ahead of the reset, taken %0d edges from its fall: %s", lead,
+                   header_edge - fall_edge, (outcome == 0) ? "dropped" :
+                   (outcome == 1) ? "answered OK" : (outcome == 2) ? "answered halted" : "not taken"));
+  endtask
+
+  task automatic test_commit_count();
+    int seq;
+    int held_seq;
+    int ping_seq;
+    int cut_seq;
+    int commits;
+    int outcome;
+    int outcomes [0:3];
+    int commit_seqs [$];
+    int ping_seqs [$];
+    power_on();
+
+    // refused while halted, and not counted
+    seq = send_commit();
+    wait_commit(seq, ST_HALTED, 0, "commit before the first restart");
+    restart_engine();
+    seq = send_commit();
+    wait_commit(seq, ST_OK, 1, "first commit after the restart");
+    seq = send_commit();
+    wait_commit(seq, ST_OK, 2, "second commit");
+    commits = 2;
+
+    // bad length, with a count that would show
+    seq = send_shaped(OP_COMMIT, 1, 2);
+    wait_commit(seq, ST_BAD_LENGTH, 0, "commit announcing a data beat");
+    seq = send_shaped(OP_COMMIT, 1, 1);
+    wait_commit(seq, ST_BAD_LENGTH, 0, "commit announcing a missing data beat");
+    seq = send_shaped(OP_COMMIT, 0, 3);
+    wait_commit(seq, ST_BAD_LENGTH, 0, "commit with tlast late");
+    seq = send_shaped(OP_COMMIT, 16, 17);
+    wait_commit(seq, ST_BAD_LENGTH, 0, "commit announcing 16 data beats");
+    commits = commits + 1;
+    seq = send_commit();
+    wait_commit(seq, ST_OK, commits, "commit after the commits of bad length");
+
+    // a ping right behind each commit reports the commit's count
+    tx_ready_mode = TX_RANDOM;
+    for (int i = 0; i < 8; i++) begin
+      commit_seqs.push_back(send_commit());
+      ping_seqs.push_back(send_ping());
+    end
+    wait_responses("commits with a ping behind each");
+    foreach (commit_seqs[i]) begin
+      commits = commits + 1;
+      wait_commit(commit_seqs[i], ST_OK, commits, $sformatf("commit %0d of a commit and ping pair", i));
+      wait_ping(ping_seqs[i], ST_OK, commits, $sformatf("ping right after commit %0d", i));
+      if (response_count[ping_seqs[i]] !== response_count[commit_seqs[i]])
+        fail($sformatf("ping right after a commit reported %0d, the commit %0d", response_count[ping_seqs[i]],
+                       response_count[commit_seqs[i]]));
+    end
+    tx_ready_mode = TX_ALWAYS;
+    commit_seqs.delete();
+    ping_seqs.delete();
+
+    // the offered response of a commit withdrawn by a host reset
+    for (int next = 0; next < 2; next++) begin
+      tx_ready_mode = TX_HOLD;
+      held_seq = send_commit();
+      commits = commits + 1;
+      while (host_tx_tvalid !== 1'b1)
+        @(posedge host_clk);
+      if (host_tx_tdata[15:0] !== 16'(held_seq) || host_tx_tdata[39:32] !== 8'(commits))
+        fail($sformatf("offered response %016h, commit seq %04h with count %0d expected", host_tx_tdata, held_seq,
+                       commits));
+      wait_reset_moment();
+      reset_pulse(1'b0, 1'b1, RESET_NS);
+      tx_ready_mode = TX_ALWAYS;
+      if (next == 0) begin
+        commits = commits + 1;
+        seq = send_commit();
+        wait_commit(seq, ST_OK, commits, "commit after a host reset dropped a commit's response");
+      end else begin
+        seq = send_ping();
+        wait_ping(seq, ST_OK, commits, "ping after a host reset dropped a commit's response");
+      end
+      if (response_seen[held_seq])
+        fail("a commit's offered response survived the host reset");
+    end
+
+    // A commit queued behind a held response when the host reset comes. It
+    // may have run or not, and the next commit settles it.
+    tx_ready_mode = TX_HOLD;
+    seq = send_ping();
+    while (host_tx_tvalid !== 1'b1)
+      @(posedge host_clk);
+    held_seq = send_commit();
+    host_cycles(100);
+    wait_reset_moment();
+    reset_pulse(1'b0, 1'b1, RESET_NS);
+    tx_ready_mode = TX_ALWAYS;
+    seq = send_commit();
+    wait_status(seq, ST_OK, "commit after a host reset with a commit queued");
+    if (response_count[seq] !== 8'(commits + 1) && response_count[seq] !== 8'(commits + 2))
+      fail($sformatf("commit after a host reset with a commit queued: count %0d, expected %0d or %0d",
+                     response_count[seq], commits + 1, commits + 2));
+    note($sformatf("the commit queued at the host reset %s", (response_count[seq] == 8'(commits + 2)) ? "ran" :
+                   "did not run"));
+    commits = int'(response_count[seq]);
+    if (response_seen[held_seq])
+      fail("a queued commit's response survived the host reset");
+
+    // responses held until both FIFOs are full
+    tx_ready_mode = TX_HOLD;
+    for (int i = 0; i < 30; i++) begin
+      commit_seqs.push_back(send_commit());
+      ping_seqs.push_back(send_ping());
+    end
+    wait_rx_stalled("30 commits and 30 pings queued");
+    host_cycles(20);
+    tx_ready_mode = TX_ALWAYS;
+    wait_responses("commits behind a full response FIFO");
+    foreach (commit_seqs[i]) begin
+      commits = commits + 1;
+      wait_commit(commit_seqs[i], ST_OK, commits, $sformatf("commit %0d behind a full response FIFO", i));
+      wait_ping(ping_seqs[i], ST_OK, commits, $sformatf("ping %0d behind a full response FIFO", i));
+    end
+    commit_seqs.delete();
+    ping_seqs.delete();
+
+    // cut by a lookup reset while its packet is open
+    cut_seq = new_packet(make_header(OP_COMMIT, 0, 0, 0, 0, 0, 1'b0, 24'h0, 8'h0), 6);
+    for (int i = 1; i < 6; i++)
+      build_beat[i] = random_word();
+    seq = push_built(0, 2);
+    while (send_queue.size() != 0 || host_rx_tvalid)
+      @(posedge host_clk);
+    wait_reset_moment();
+    reset_pulse(1'b1, 1'b0, RESET_NS);
+    seq = push_built(3, 5);
+    wait_commit(cut_seq, ST_ABORTED, 0, "commit cut by a lookup reset");
+    seq = send_commit();
+    wait_commit(seq, ST_HALTED, 0, "commit after the lookup reset");
+    restart_engine();
+    seq = send_ping();
+    wait_ping(seq, ST_OK, 0, "ping after the restart");
+
+    // commits taken at and around the edge where a lookup reset comes
+    for (int i = 0; i < 4; i++)
+      outcomes[i] = 0;
+    for (int step = 0; step < 18; step++) begin
+      int lead = (step < 12) ? step - 6 : 8 * (step - 11);
+      commit_near_reset(lead, 2 + step % 3, outcome);
+      outcomes[outcome] = outcomes[outcome] + 1;
+    end
+    note($sformatf("commits near a lookup reset: %0d dropped, %0d answered OK, %0d answered halted", outcomes[0],
+                   outcomes[1], outcomes[2]));
+
+    // the 256th commit after the lookup reset wraps to zero
+    restart_engine();
+    for (int i = 1; i <= 257; i++) begin
+      seq = send_commit();
+      if (i >= 255)
+        commit_seqs.push_back(seq);
+      while (send_queue.size() > 8)
+        @(posedge host_clk);
+    end
+    ping_seq = send_ping();
+    wait_responses("257 commits");
+    wait_commit(commit_seqs[0], ST_OK, 255, "255th commit after the lookup reset");
+    wait_commit(commit_seqs[1], ST_OK, 0, "256th commit after the lookup reset");
+    wait_commit(commit_seqs[2], ST_OK, 1, "257th commit after the lookup reset");
+    wait_ping(ping_seq, ST_OK, 1, "ping after 257 commits");
+    note($sformatf("%0d responses, last commit count %0d", responses_received, response_count[commit_seqs[2]]));
+  endtask
+
   // run control
 
   // checks at the end of a test, with the figures only at the end of the run
@@ -3597,7 +3850,7 @@
     note($sformatf("next test at %0.3f ns, %0d errors so far", $realtime, errors));
   endtask
 
-  // the four ping tests in one run
+  // the four ping tests and the commit count test in one run
   task automatic run_ping_tests();
     test_ping();
     next_test("ping_commits");
@@ -3606,6 +3859,8 @@
     test_ping_reset();
     next_test("ping_workload");
     test_ping_workload();
+    next_test("commit_count");
+    test_commit_count();
   endtask
 
   task automatic run_test();
@@ -3623,6 +3878,7 @@
       "ping_commits": test_ping_commits();
       "ping_reset": test_ping_reset();
       "ping_workload": test_ping_workload();
+      "commit_count": test_commit_count();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     run_finished = 1'b1;
