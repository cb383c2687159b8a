--- a/rtl/lpm_update_engine.sv
+++ b/rtl/lpm_update_engine.sv
@@ -244,7 +244,21 @@
   logic [7:0] response_count;
 
   assign ping_response = opcode == OP_PING && status[1:0] == 2'b00;
-  assign response_count = ping_response ? commit_count : 8'd0;
+
+  // A commit's response with status OK carries the count with the commit
+  // included, which is the count register's next value in the answer cycle.
+  // The nets below are kept, so that the change reuses the gates of the
+  // routed top that compute the ping's count and the register's next value.
+  // The next value is zero in a cycle of lookup reset, which flushes the
+  // response, so no pushed response differs.
+  (* keep *) logic [7:0] ping_count;
+  (* keep *) logic [7:0] count_next;
+  logic                  commit_response;
+
+  assign ping_count = ping_response ? commit_count : 8'd0;
+  assign count_next = lookup_reset ? 8'd0 : state == RESPOND && executing && opcode == OP_COMMIT ? commit_count + 8'd1 : commit_count;
+  assign commit_response = opcode == OP_COMMIT && executing;
+  assign response_count = ping_count | (commit_response ? count_next : 8'd0);
   assign response_entry = {response_count, status, opcode, sequence_number};
 
   // command sequence
