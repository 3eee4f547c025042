diff -ruN a/rtl/rp_config.v b/rtl/rp_config.v
--- a/rtl/rp_config.v
+++ b/rtl/rp_config.v
@@ -32,6 +32,8 @@
 
   input  wire        s_axis_tvalid,
   input  wire        s_axis_tready,
+  input  wire        batch_open,
+  input  wire        input_closed,
   input  wire [3:0]  s_axis_row_present,
   input  wire        m_axis_tvalid,
   input  wire        m_axis_tready,
@@ -44,7 +46,7 @@
   localparam [1:0] STATUS_BUSY    = 2'd1;
   localparam [1:0] STATUS_REFUSED = 2'd2;
 
-  localparam [7:0] VERSION    = 8'd1;
+  localparam [7:0] VERSION    = 8'd2;
   localparam [7:0] LANE_COUNT = LANES;
 
   // Ring node
@@ -138,7 +140,7 @@
   wire is_control  = (request_address == 16'h0001);
   wire is_status   = (request_address == 16'h0002);
   wire is_snapshot = (request_address == 16'h0003);
-  wire is_counter  = (request_address[15:3] == 13'h0002) & (request_address[2:0] <= 3'd4);
+  wire is_counter  = (request_address[15:3] == 13'h0002) & (request_address[2:0] <= 3'd5);
   wire is_splitter = (request_address[15:8] == 8'h01) & (request_address[7:0] != 8'hff);
 
   // Heap index plus one is 2^level + node
@@ -154,6 +156,7 @@
   wire [47:0] snapshot_fills_out;
   wire [47:0] snapshot_batches;
   wire [47:0] snapshot_stall_cycles;
+  wire [47:0] snapshot_batch_stall_cycles;
   reg  [47:0] counter_value;
 
   always @(*) begin
@@ -162,7 +165,8 @@
       3'd1:    counter_value = snapshot_rows_out;
       3'd2:    counter_value = snapshot_fills_out;
       3'd3:    counter_value = snapshot_batches;
-      default: counter_value = snapshot_stall_cycles;
+      3'd4:    counter_value = snapshot_stall_cycles;
+      default: counter_value = snapshot_batch_stall_cycles;
     endcase
   end
 
@@ -435,6 +439,8 @@
     .scan_en               (scan_en),
     .s_axis_tvalid         (s_axis_tvalid),
     .s_axis_tready         (s_axis_tready),
+    .batch_open            (batch_open),
+    .input_closed          (input_closed),
     .s_axis_row_present    (s_axis_row_present),
     .m_axis_tvalid         (m_axis_tvalid),
     .m_axis_tready         (m_axis_tready),
@@ -446,7 +452,8 @@
     .snapshot_rows_out     (snapshot_rows_out),
     .snapshot_fills_out    (snapshot_fills_out),
     .snapshot_batches      (snapshot_batches),
-    .snapshot_stall_cycles (snapshot_stall_cycles)
+    .snapshot_stall_cycles (snapshot_stall_cycles),
+    .snapshot_batch_stall_cycles (snapshot_batch_stall_cycles)
   );
 
 endmodule
diff -ruN a/rtl/rp_counters.v b/rtl/rp_counters.v
--- a/rtl/rp_counters.v
+++ b/rtl/rp_counters.v
@@ -2,7 +2,7 @@
 
 // Activity counters of the core domain and their snapshot. The port
 // observations are registered first, so the 48-bit adders start from flops.
-// snapshot_load copies all five counters at once into registers that hold
+// snapshot_load copies all six counters at once into registers that hold
 // their value until the next load, also through a core reset, because the
 // ring reads them from its own clock domain.
 module rp_counters (
@@ -12,6 +12,8 @@
 
   input  wire        s_axis_tvalid,
   input  wire        s_axis_tready,
+  input  wire        batch_open,
+  input  wire        input_closed,
   input  wire [3:0]  s_axis_row_present,
   input  wire        m_axis_tvalid,
   input  wire        m_axis_tready,
@@ -24,7 +26,8 @@
   output reg  [47:0] snapshot_rows_out,
   output reg  [47:0] snapshot_fills_out,
   output reg  [47:0] snapshot_batches,
-  output reg  [47:0] snapshot_stall_cycles
+  output reg  [47:0] snapshot_stall_cycles,
+  output reg  [47:0] snapshot_batch_stall_cycles
 );
 
   reg [2:0]  rows_in_step;
@@ -32,18 +35,21 @@
   reg        fill_event;
   reg        batch_event;
   reg        stall_event;
+  reg        batch_stall_event;
 
   reg [47:0] rows_in;
   reg [47:0] rows_out;
   reg [47:0] fills_out;
   reg [47:0] batches;
   reg [47:0] stall_cycles;
+  reg [47:0] batch_stall_cycles;
 
   wire rows_in_clk;
   wire rows_out_clk;
   wire fills_out_clk;
   wire batches_clk;
   wire stall_cycles_clk;
+  wire batch_stall_cycles_clk;
   wire snapshot_clk;
 
   // Port events
@@ -51,6 +57,10 @@
   wire output_beat = m_axis_tvalid & m_axis_tready;
   wire input_stall = s_axis_tvalid & ~s_axis_tready;
 
+  // Only the input stage knows that the waiting beat belongs to an open batch
+  // and not to the next one after tlast
+  wire batch_stall = input_stall & batch_open & ~input_closed;
+
   // Markers and empty end beats carry no row, so they are no fill
   wire output_fill  = output_beat & m_axis_tlast & ~m_axis_tuser_flags[1] & (|m_axis_row_present);
   wire output_batch = output_beat & m_axis_tuser_flags[0];
@@ -67,12 +77,14 @@
       fill_event    <= 1'b0;
       batch_event   <= 1'b0;
       stall_event   <= 1'b0;
+      batch_stall_event <= 1'b0;
     end else begin
       rows_in_step  <= input_beat ? input_rows : 3'd0;
       rows_out_step <= output_beat ? output_rows : 3'd0;
       fill_event    <= output_fill;
       batch_event   <= output_batch;
       stall_event   <= input_stall;
+      batch_stall_event <= batch_stall;
     end
   end
 
@@ -156,6 +168,22 @@
     end
   end
 
+  // Batch stall cycles
+  rp_clock_gate u_batch_stall_cycles_gate (
+    .clk         (clk),
+    .enable      (batch_stall_event | rst),
+    .test_enable (scan_en),
+    .gated_clk   (batch_stall_cycles_clk)
+  );
+
+  always @(posedge batch_stall_cycles_clk) begin
+    if (rst) begin
+      batch_stall_cycles <= 48'd0;
+    end else begin
+      batch_stall_cycles <= batch_stall_cycles + 48'd1;
+    end
+  end
+
   // Snapshot
   // The gate leaves out the reset on purpose: a core reset must not change
   // data that the ring may be reading.
@@ -172,6 +200,7 @@
     snapshot_fills_out    <= fills_out;
     snapshot_batches      <= batches;
     snapshot_stall_cycles <= stall_cycles;
+    snapshot_batch_stall_cycles <= batch_stall_cycles;
   end
 
 endmodule
diff -ruN a/rtl/rp_in_stage.v b/rtl/rp_in_stage.v
--- a/rtl/rp_in_stage.v
+++ b/rtl/rp_in_stage.v
@@ -30,6 +30,8 @@
   input  wire                 m_axis_tready,
   input  wire                 m_axis_batch_end,
   output wire                 quiesce_ack,
+  output wire                 batch_open,
+  output wire                 input_closed,
 
   input  wire                 advance,
   output wire [LANES-1:0]     group_valid,
@@ -72,6 +74,8 @@
 
   assign s_axis_tready = tready_q;
   assign quiesce_ack = quiesce_ack_q;
+  assign batch_open = batch_open_q;
+  assign input_closed = input_closed_q;
 
   generate
     if (LANES == 4) begin : g_direct
diff -ruN a/rtl/rp_tile.v b/rtl/rp_tile.v
--- a/rtl/rp_tile.v
+++ b/rtl/rp_tile.v
@@ -40,6 +40,8 @@
   wire enable_core;
   wire core_reset_flag;
   wire quiesce_ack;
+  wire batch_open;
+  wire input_closed;
   wire advance;
 
   wire [LANES-1:0]     group_valid;
@@ -94,6 +96,8 @@
     .m_axis_tready    (m_axis_tready),
     .m_axis_batch_end (m_axis_tuser[8]),
     .quiesce_ack      (quiesce_ack),
+    .batch_open       (batch_open),
+    .input_closed     (input_closed),
     .advance          (advance),
     .group_valid      (group_valid),
     .group_row        (group_row),
@@ -171,6 +175,8 @@
     .mem_wr_data        (mem_wr_data),
     .s_axis_tvalid      (s_axis_tvalid),
     .s_axis_tready      (s_axis_tready),
+    .batch_open         (batch_open),
+    .input_closed       (input_closed),
     .s_axis_row_present ({s_axis_tkeep[48], s_axis_tkeep[32], s_axis_tkeep[16], s_axis_tkeep[0]}),
     .m_axis_tvalid      (m_axis_tvalid),
     .m_axis_tready      (m_axis_tready),
