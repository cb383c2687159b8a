diff -ru a/rtl/lpm_host_decoder.sv b/rtl/lpm_host_decoder.sv
--- a/rtl/lpm_host_decoder.sv
+++ b/rtl/lpm_host_decoder.sv
@@ -73,7 +73,7 @@
     case (opcode)
       OP_STAGE: beats_ok = beats >= 5'd1 && beats <= 5'(MAX_DATA_BEATS);
       OP_NODE_WRITE: beats_ok = beats == 5'd1;
-      OP_MOVE, OP_INDEX_WRITE, OP_COMMIT, OP_RESTART: ;
+      OP_PING, OP_MOVE, OP_INDEX_WRITE, OP_COMMIT, OP_RESTART: ;
       default: opcode_ok = 1'b0;
     endcase
   end
diff -ru a/rtl/lpm_pkg.sv b/rtl/lpm_pkg.sv
--- a/rtl/lpm_pkg.sv
+++ b/rtl/lpm_pkg.sv
@@ -31,6 +31,7 @@
   localparam logic [1:0] UPD_COMMIT = 2'd2;
 
   // host command opcodes
+  localparam logic [3:0] OP_PING = 4'h0;
   localparam logic [3:0] OP_STAGE = 4'h1;
   localparam logic [3:0] OP_NODE_WRITE = 4'h2;
   localparam logic [3:0] OP_MOVE = 4'h3;
@@ -50,4 +51,7 @@
   localparam int MAX_DATA_BEATS = 16;
   localparam int STAGING_WORDS = 512;
 
+  // response entry: status, opcode and sequence number, then the commit count
+  localparam int RESPONSE_BITS = 36;
+
 endpackage
diff -ru a/rtl/lpm_top.sv b/rtl/lpm_top.sv
--- a/rtl/lpm_top.sv
+++ b/rtl/lpm_top.sv
@@ -137,7 +137,7 @@
   // update engine
   logic                      response_room;
   logic                      response_push;
-  logic [27:0]               response_entry;
+  logic [RESPONSE_BITS-1:0]  response_entry;
   logic                      staging_ce;
   logic                      staging_we;
   logic [8:0]                staging_addr;
@@ -186,10 +186,12 @@
 
   // response FIFO and output register
   logic        response_valid;
-  logic [27:0] response_beat;
+  logic [RESPONSE_BITS-1:0] response_beat;
   logic        response_taken;
 
-  lpm_response_fifo u_response_fifo (
+  lpm_response_fifo #(
+    .WIDTH(RESPONSE_BITS)
+  ) u_response_fifo (
     .scan_en     (scan_en),
     .lookup_clk  (lookup_clk),
     .lookup_flush(lookup_flush),
@@ -208,7 +210,7 @@
   // synchronizer, so that no beat transfers while the host side resets.
   assign host_tx_tvalid = response_valid && host_rst_sync_n;
   assign host_tx_tlast = 1'b1;
-  assign host_tx_tdata = {32'd0, response_beat[27:20], 4'd0, response_beat[19:0]};
+  assign host_tx_tdata = {24'd0, response_beat[35:28], response_beat[27:20], 4'd0, response_beat[19:0]};
   assign response_taken = host_tx_tvalid && host_tx_tready;
 
   // update band register
diff -ru a/rtl/lpm_update_engine.sv b/rtl/lpm_update_engine.sv
--- a/rtl/lpm_update_engine.sv
+++ b/rtl/lpm_update_engine.sv
@@ -17,7 +17,7 @@
   // response FIFO
   input  logic                      response_room,
   output logic                      response_push,
-  output logic [27:0]               response_entry,
+  output logic [RESPONSE_BITS-1:0] response_entry,
 
   // staging buffer
   output logic                      staging_ce,
@@ -224,7 +224,28 @@
   end
 
   assign response_push = state == RESPOND && !drop_response && !lookup_flush;
-  assign response_entry = {status, opcode, sequence_number};
+
+  // commit count
+  // A commit counts in the cycle of its response, so a ping that follows
+  // it sees the new count. A lookup reset clears it.
+  logic [7:0] commit_count;
+
+  always_ff @(posedge lookup_clk) begin
+    if (lookup_reset) begin
+      commit_count <= 8'd0;
+    end else if (state == RESPOND && executing && opcode == OP_COMMIT) begin
+      commit_count <= commit_count + 8'd1;
+    end
+  end
+
+  // A ping's response carries the count when it is OK or halted. Both
+  // statuses have bits 1:0 clear, and every failed status sets one of them.
+  logic       ping_response;
+  logic [7:0] response_count;
+
+  assign ping_response = opcode == OP_PING && status[1:0] == 2'b00;
+  assign response_count = ping_response ? commit_count : 8'd0;
+  assign response_entry = {response_count, status, opcode, sequence_number};
 
   // command sequence
   always_ff @(posedge lookup_clk) begin
