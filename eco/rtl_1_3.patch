--- a/rtl/rp_config.v
+++ b/rtl/rp_config.v
@@ -306,6 +306,10 @@
   assign mem_wr_data   = request_data;
 
   // Ring state seen from the core
+  // The request synchronizers and the acknowledges below have no core reset.
+  // They follow the ring's requests through a core reset, so that an
+  // acknowledge never falls while its request is high and no handshake closes
+  // twice. The ring's reset clears the requests, and these flops follow.
   wire split_request_core;
   wire snapshot_request_core;
   wire clear_request_core;
@@ -319,29 +323,28 @@
 
   rp_sync_bit u_split_request_sync (
     .clk (clk),
-    .rst (rst),
+    .rst (1'b0),
     .d   (split_request),
     .q   (split_request_core)
   );
 
   rp_sync_bit u_snapshot_request_sync (
     .clk (clk),
-    .rst (rst),
+    .rst (1'b0),
     .d   (snapshot_request),
     .q   (snapshot_request_core)
   );
 
   rp_sync_bit u_clear_request_sync (
     .clk (clk),
-    .rst (rst),
+    .rst (1'b0),
     .d   (clear_request),
     .q   (clear_request_core)
   );
 
   // Flop splitter write, core side
-  // The acknowledge rises only after the write pulse has been taken, and a
-  // core reset drops it, so a request still high is taken again. Writing the
-  // same splitter twice is harmless.
+  // The acknowledge rises only after the write pulse has been given. A take
+  // during a core reset gives no pulse, so it is taken again after the reset.
   reg        split_valid_q;
   reg [4:0]  split_index_q;
   reg [63:0] split_data_q;
@@ -351,14 +354,16 @@
 
   always @(posedge clk) begin
     if (rst) begin
-      split_ack     <= 1'b0;
       split_valid_q <= 1'b0;
     end else begin
-      split_ack     <= split_valid_q | (split_ack & split_request_core);
       split_valid_q <= split_take;
     end
   end
 
+  always @(posedge clk) begin
+    split_ack <= split_valid_q | (split_ack & split_request_core);
+  end
+
   // No reset term, the staging data may be changing during a core reset
   rp_clock_gate u_split_gate (
     .clk         (clk),
@@ -380,28 +385,36 @@
   wire snapshot_take = snapshot_request_core & ~snapshot_ack;
 
   always @(posedge clk) begin
-    if (rst) begin
-      snapshot_ack <= 1'b0;
-    end else begin
-      snapshot_ack <= snapshot_request_core;
-    end
+    snapshot_ack <= snapshot_request_core;
   end
 
   // Flag clear, core side
-  // After a core reset the request synchronizer reads 0 for two cycles
-  // whatever the ring sends, so sync_settled marks when it can be believed.
-  // A request that is still high then was raised before the reset ended, and
-  // is acknowledged without clearing so that it cannot hide this reset.
-  reg settle_first;
-  reg sync_settled;
-  reg clear_stale;
+  // A clear that the ring took before a core reset ended can raise its
+  // request up to one ring cycle after the reset, and the request then takes
+  // two cycles through its synchronizer. Any request seen before sync_settled
+  // rises, 22 cycles after edge B of the reset (15.2 ns), is stale. It is
+  // acknowledged without clearing, so that it cannot hide this reset.
+  localparam [4:0] SETTLE_LAST = 5'd20;
+
+  reg [4:0] settle_count;
+  reg       settle_first;
+  reg       sync_settled;
+  reg       clear_stale;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      settle_count <= 5'd0;
+    end else if (!settle_first) begin
+      settle_count <= settle_count + 5'd1;
+    end
+  end
 
   always @(posedge clk) begin
     if (rst) begin
       settle_first <= 1'b0;
       sync_settled <= 1'b0;
     end else begin
-      settle_first <= 1'b1;
+      settle_first <= settle_first | (settle_count == SETTLE_LAST);
       sync_settled <= settle_first;
     end
   end
@@ -415,11 +428,7 @@
   end
 
   always @(posedge clk) begin
-    if (rst) begin
-      clear_ack <= 1'b0;
-    end else begin
-      clear_ack <= clear_request_core;
-    end
+    clear_ack <= clear_request_core;
   end
 
   always @(posedge clk) begin
