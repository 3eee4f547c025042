--- a/tb/rp_tile_tb.sv
+++ b/tb/rp_tile_tb.sv
@@ -68,6 +68,14 @@
   localparam int          WAIT_IDLE    = 2;
   localparam int          WAIT_FILL    = 3;
 
+  localparam int          COPY_EITHER = 0;
+  localparam int          COPY_BEFORE = 1;
+  localparam int          COPY_AFTER  = 2;
+
+  // Snapshot sweep: rst_n falls up to this long after the write, well past
+  // the close of its handshake
+  localparam realtime     SNAPSHOT_SWEEP_NS = 80.0;
+
   // Ports
   logic         clk;
   logic         ring_clk;
@@ -132,6 +140,10 @@
   int          cyc;
   bit          core_checks_on;
   bit          rst_n_next;
+  bit          rst_n_half;
+  realtime     reset_fall_time;
+  realtime     reset_edge_a;
+  realtime     reset_edge_b;
   int          core_e1;
   int          core_r1;
   bit          core_rst_active;
@@ -277,6 +289,15 @@
   longint      snap_lo [0:COUNTERS-1];
   longint      snap_hi [0:COUNTERS-1];
   bit          snap_pending;
+  // A snapshot cut by a core reset holds the counts from before the reset
+  // (snap_lo to snap_hi) or those from after it (snap_after_lo to
+  // snap_after_hi), one or the other for all six counters
+  bit          snap_cut;
+  longint      snap_after_lo [0:COUNTERS-1];
+  longint      snap_after_hi [0:COUNTERS-1];
+  longint      cnt_at_reset [0:COUNTERS-1];
+  longint      copy_before [0:COUNTERS-1];
+  int          copy_kind;
   longint      counts_hist [0:31][0:COUNTERS-1];
   // STALL_CYCLES less BATCH_STALL_CYCLES, the stalls of a closed input, only
   // grows, so one snapshot's pair is held to a window of its own
@@ -822,12 +843,33 @@
 
   function automatic void check_counter(int index, logic [63:0] value);
     longint slack;
-    slack = (index == 4) ? stall_slack : 0;
-    if (value[63:48] != 16'd0 || longint'(value) < snap_lo[index] - slack || longint'(value) > snap_hi[index] + slack)
-      fail($sformatf("counter 0x%0h read %0d, expected %0d to %0d", 'h10 + index, value, snap_lo[index], snap_hi[index]));
-    snap_lo[index] = longint'(value);
-    snap_hi[index] = longint'(value);
-    snap_read[index] = longint'(value);
+    bit     from_before;
+    bit     from_after;
+    slack       = (index == 4) ? stall_slack : 0;
+    from_before = longint'(value) >= snap_lo[index] - slack && longint'(value) <= snap_hi[index] + slack;
+    from_after  = snap_cut && longint'(value) >= snap_after_lo[index] - slack && longint'(value) <= snap_after_hi[index] + slack;
+    if (value[63:48] != 16'd0 || !(from_before || from_after)) begin
+      if (snap_cut)
+        fail($sformatf("counter 0x%0h read %0d, expected %0d to %0d from before the core reset or %0d to %0d from after it",
+                       'h10 + index, value, snap_lo[index], snap_hi[index], snap_after_lo[index], snap_after_hi[index]));
+      else
+        fail($sformatf("counter 0x%0h read %0d, expected %0d to %0d", 'h10 + index, value, snap_lo[index], snap_hi[index]));
+    end
+
+    // the first read that tells the two copies apart decides for all six
+    if (snap_cut && from_before != from_after) begin
+      snap_cut = 1'b0;
+      if (from_after)
+        for (int i = 0; i < COUNTERS; i++) begin
+          snap_lo[i] = snap_after_lo[i];
+          snap_hi[i] = snap_after_hi[i];
+        end
+    end
+    snap_lo[index]       = longint'(value);
+    snap_hi[index]       = longint'(value);
+    snap_after_lo[index] = longint'(value);
+    snap_after_hi[index] = longint'(value);
+    snap_read[index]     = longint'(value);
     snap_read_seen[index] = 1'b1;
     if ((index == 4 || index == 5) && snap_read_seen[4] && snap_read_seen[5])
       check_closed_stalls();
@@ -877,15 +919,21 @@
         core_flag_unknown = 1'b0;
       end
     end else if (addr == ADDR_SNAPSHOT && write) begin
+      // a core reset since the write was sampled has already cut it
       snap_start_k = k;
       snap_pending = 1'b1;
+      snap_cut     = core_reset_seen_k >= k - 1;
       for (int i = 0; i < COUNTERS; i++) begin
-        snap_lo[i] = (core_reset_seen_k >= k - 1) ? 0 : counts_hist[(k - 1) & 31][i];
-        snap_hi[i] = cnt[i];
+        snap_lo[i] = counts_hist[(k - 1) & 31][i];
+        snap_hi[i] = snap_cut ? cnt_at_reset[i] : cnt[i];
+        snap_after_lo[i] = 0;
+        snap_after_hi[i] = cnt[i];
         snap_read_seen[i] = 1'b0;
       end
-      closed_lo = snap_lo[4] - snap_lo[5];
-      closed_hi = cnt[4] - cnt[5];
+      closed_lo = snap_cut ? 0 : snap_lo[4] - snap_lo[5];
+      closed_hi = snap_hi[4] - snap_hi[5];
+      if (cnt[4] - cnt[5] > closed_hi)
+        closed_hi = cnt[4] - cnt[5];
     end else if (addr == ADDR_SNAPSHOT && !write) begin
       if (!rdata[0] && k > snap_start_k + 2)
         snap_pending = 1'b0;
@@ -959,6 +1007,7 @@
     enable_change_k    = k;
     enable_grace_until = $realtime + 5.0;
     snap_pending       = 1'b0;
+    snap_cut           = 1'b0;
     for (int i = 0; i < COUNTERS; i++) begin
       snap_lo[i] = 0;
       snap_hi[i] = (64'd1 << 48) - 1;
@@ -982,20 +1031,25 @@
     core_flag_unknown  = 1'b0;
     core_flag_change_k = ring_cyc;
     core_reset_seen_k  = ring_cyc;
+    // a snapshot still running keeps its bounds from before the reset and
+    // may copy the counts after it instead
     for (int i = 0; i < COUNTERS; i++) begin
+      cnt_at_reset[i] = cnt[i];
       cnt[i] = 0;
       if (snap_pending) begin
-        snap_lo[i] = 0;
-        snap_hi[i] = 0;
+        snap_after_lo[i] = 0;
+        if (!snap_cut)
+          snap_after_hi[i] = 0;
       end else begin
         snap_lo[i] = 0;
         snap_hi[i] = (64'd1 << 48) - 1;
       end
     end
     if (snap_pending) begin
+      snap_cut  = 1'b1;
       closed_lo = 0;
-      closed_hi = 0;
     end else begin
+      snap_cut = 1'b0;
       widen_closed_stalls();
     end
   endfunction
@@ -1148,31 +1202,35 @@
       end_batch();
   endfunction
 
+  // Reset port, changed before rising edge first_edge
+  function automatic void drive_reset_port(int first_edge);
+    rst_n = rst_n_next;
+    if (!rst_n) begin
+      core_e1           = first_edge;
+      core_r1           = FAR;
+      core_rst_active   = 1'b1;
+      core_quiet_from_k = FAR;
+      last_reset_k      = ring_cyc;
+      if (reset_drops_input) begin
+        in_q.delete();
+        gen_left = 0;
+      end
+      if (reset_cancels_offer)
+        in_offering = 1'b0;
+    end else begin
+      core_r1           = first_edge;
+      core_quiet_from_k = ring_cyc + 12;
+    end
+  endfunction
+
   // Core side: drive at the falling edge
   function automatic void core_drive();
     bit          gap;
     bit          ready;
     logic [63:0] garbage;
     garbage = drive_rand();
-    if (rst_n_next != rst_n) begin
-      rst_n = rst_n_next;
-      if (!rst_n) begin
-        core_e1           = cyc;
-        core_r1           = FAR;
-        core_rst_active   = 1'b1;
-        core_quiet_from_k = FAR;
-        last_reset_k      = ring_cyc;
-        if (reset_drops_input) begin
-          in_q.delete();
-          gen_left = 0;
-        end
-        if (reset_cancels_offer)
-          in_offering = 1'b0;
-      end else begin
-        core_r1           = cyc;
-        core_quiet_from_k = ring_cyc + 12;
-      end
-    end
+    if (rst_n_next != rst_n && !rst_n_half)
+      drive_reset_port(cyc);
 
     gap   = below(drive_rand(), 100) < in_gap_pct;
     ready = below(drive_rand(), 100) < out_pct;
@@ -1280,7 +1338,9 @@
       core_rst_active = 1'b0;
     if (snap_pending) begin
       for (int i = 0; i < COUNTERS; i++)
-        if (cnt[i] > snap_hi[i])
+        if (snap_cut && cnt[i] > snap_after_hi[i])
+          snap_after_hi[i] = cnt[i];
+        else if (!snap_cut && cnt[i] > snap_hi[i])
           snap_hi[i] = cnt[i];
       if (cnt[4] - cnt[5] > closed_hi)
         closed_hi = cnt[4] - cnt[5];
@@ -1431,6 +1491,11 @@
       if (errors >= 8)
         finish_fail();
       -> core_sampled;
+      // rst_n_half moves the reset port to just after the rising edge, half a
+      // cycle ahead of the falling edge where the bench drives it otherwise
+      #(2.0 * SAMPLE_LEAD);
+      if (rst_n_half && rst_n_next != rst_n)
+        drive_reset_port(cyc + 1);
       @(negedge clk);
       cyc++;
       core_drive();
@@ -1809,6 +1874,75 @@
     wait_ring(1);
   endtask
 
+  // A core reset of length cycles whose rst_n falls at the first point at or
+  // after fall_at where the bench drives the port: a falling edge of clk, or
+  // with half_steps also 20 ps after a rising edge. Returns just before edge B.
+  task automatic core_reset_at(realtime fall_at, int length, bit half_steps);
+    int fall_cyc;
+    fall_cyc = -1;
+    while (fall_cyc < 0 || cyc < fall_cyc + length + 2) begin
+      wait_core(1);
+      if (fall_cyc < 0 && $realtime + SAMPLE_LEAD + clk_half >= fall_at) begin
+        rst_n_half      = half_steps && $realtime + 2.0 * SAMPLE_LEAD >= fall_at;
+        reset_fall_time = rst_n_half ? $realtime + 2.0 * SAMPLE_LEAD : $realtime + SAMPLE_LEAD + clk_half;
+        rst_n_next      = 1'b0;
+        fall_cyc        = cyc;
+      end else if (fall_cyc >= 0 && cyc == fall_cyc + 2) begin
+        reset_edge_a = $realtime + SAMPLE_LEAD;
+      end else if (fall_cyc >= 0 && cyc == fall_cyc + length) begin
+        rst_n_next = 1'b1;
+      end
+    end
+    reset_edge_b = $realtime + SAMPLE_LEAD;
+    rst_n_half   = 1'b0;
+    if (core_e1 != fall_cyc + 1 || core_r1 != fall_cyc + length + 1)
+      fail($sformatf("core reset placed at clk edges %0d and %0d, expected %0d and %0d",
+                     core_e1, core_r1, fall_cyc + 1, fall_cyc + length + 1));
+  endtask
+
+  function automatic realtime ring_edge_time(int k);
+    return RING_PHASE + 2.0 * RING_HALF * k;
+  endfunction
+
+  function automatic int ring_edge_after(realtime moment);
+    int k;
+    k = ring_cyc - 2;
+    while (ring_edge_time(k) <= moment)
+      k++;
+    return k;
+  endfunction
+
+  // A request for the next tile, which passes this one
+  function automatic void post_passing();
+    ring_item_t item;
+    item.flit  = {8'd1, 1'b0, 1'b0, 2'd0, 4'd0, 16'(rand64()), rand64()};
+    item.id    = 32'hFFFF_FFFF;
+    item.retry = 1'b0;
+    ring_q.push_back(item);
+  endfunction
+
+  function automatic string copy_name(int kind);
+    if (kind == COPY_BEFORE)
+      return "the copy from before the reset";
+    if (kind == COPY_AFTER)
+      return "the copy from after the reset";
+    return "copies not told apart";
+  endfunction
+
+  // A counter read after a snapshot cut by a core reset shows the counts from
+  // before the reset or zeros from after it, the same copy in all six
+  function automatic void check_copy(int index, logic [63:0] value, string what);
+    bit from_before;
+    bit from_after;
+    from_before = value == 64'(copy_before[index]) && copy_kind != COPY_AFTER;
+    from_after  = value == 64'd0 && copy_kind != COPY_BEFORE;
+    if (!from_before && !from_after)
+      fail($sformatf("%s: counter 0x%0h reads %0d, expected %0d from before the core reset or 0 from after it, earlier reads: %s",
+                     what, 'h10 + index, value, copy_before[index], copy_name(copy_kind)));
+    else if (from_before != from_after)
+      copy_kind = from_before ? COPY_BEFORE : COPY_AFTER;
+  endfunction
+
   task automatic end_batch_with_tlast(int limit);
     int target;
     target = batches_done + 1;
@@ -3003,12 +3137,16 @@
     gen_begin(GEN_RANDOM, 120, 1'b1);
     wait_batches(target, 6000);
 
-    // Snapshot cut by a core reset (DR-9)
+    // Snapshot cut by a core reset (DR-9): done once, with the counts from
+    // before the reset or from after it
     for (int t = 0; t < 5; t++) begin
       target = batches_done + 1;
       gen_begin(GEN_RANDOM, 10, 1'b1);
       wait_batches(target, 3000);
       wait_idle(16, 400);
+      for (int i = 0; i < COUNTERS; i++)
+        copy_before[i] = cnt[i];
+      copy_kind = COPY_EITHER;
       id = ring_post(1'b1, ADDR_SNAPSHOT, 64'd1, 1'b0);
       wait_driven(id);
       wait_core(offsets[t] + 2);
@@ -3022,10 +3160,14 @@
       if (rdata[0])
         fail("snapshot cut by a core reset never completed");
       for (int i = 0; i < COUNTERS; i++) begin
-        ring_read(ADDR_COUNTER + 16'(i), rdata);
-        if (rdata != 64'd0)
-          fail($sformatf("counter 0x%0h reads %0d after a snapshot taken across a core reset", 'h10 + i, rdata));
+        ring_op(OP_ONCE, 1'b0, ADDR_COUNTER + 16'(i), 64'd0);
+        if (op_status != ST_OK)
+          fail($sformatf("counter 0x%0h answered %0d after SNAPSHOT read 0, snapshot cut by a core reset", 'h10 + i, op_status));
+        else
+          check_copy(i, op_rdata, "snapshot cut by a core reset");
       end
+      note($sformatf("handshake_resets: snapshot cut by a core reset %0d cycles after its write, %s",
+                     offsets[t] + 2, copy_name(copy_kind)));
       wait_idle(16, 400);
       open_input();
     end
@@ -3068,6 +3210,302 @@
     wait_batches(target, 4000);
     wait_idle(16, 400);
     check_counters();
+
+    // Both sweeps follow in the same run, so that the bench keeps to twelve runs
+    test_clear_reset_sweep(1'b0);
+    test_snapshot_reset_sweep(1'b0);
+  endtask
+
+  // Test: a core_reset clear against a core reset, one clk cycle a step (DR-9)
+  // rst_n falls from two ring cycles before the edge that samples the clear
+  // to one ring cycle after it, once with the flag set before the clear and
+  // once with it clear. A clear sampled before edge B never clears the flag,
+  // one sampled in the ring cycle after edge B may be answered without
+  // clearing, and one sampled later clears.
+  task automatic test_clear_reset_sweep(bit standalone);
+    logic [63:0] rdata;
+    logic [1:0]  status;
+    bit          answered;
+    bit          kept;
+    int          id;
+    int          clear_k;
+    int          read_k;
+    int          low_mark;
+    int          cyc_mark;
+    int          timing;
+    int          cases [0:2];
+    int          kept_cases [0:2];
+    realtime     offset;
+    realtime     clear_time;
+    realtime     lead;
+    realtime     lead_min [0:2];
+    realtime     lead_max [0:2];
+    string       flag_word;
+    string       when;
+    if (standalone) begin
+      bring_up(1'b1);
+    end else begin
+      close_input();
+      poll_status(2, 1'b1, 60);
+      write_splitters(SPLIT_SORTED);
+      open_input();
+    end
+
+    for (int flag_set = 1; flag_set >= 0; flag_set--) begin
+      flag_word = "clear";
+      if (flag_set == 1)
+        flag_word = "set";
+      for (int i = 0; i < 3; i++) begin
+        cases[i]      = 0;
+        kept_cases[i] = 0;
+        lead_min[i]   = 1.0e9;
+        lead_max[i]   = -1.0e9;
+      end
+      offset = -4.0 * RING_HALF;
+      while (offset <= 2.0 * RING_HALF) begin
+        // flag set by a reset of its own, or cleared and read as 0 by the
+        // last case, whose clear has closed
+        if (flag_set == 1) begin
+          core_reset(4);
+          wait_ring(3);
+          ring_read(ADDR_STATUS, rdata);
+          if (!rdata[0])
+            fail("clear_reset_sweep: core_reset flag not set after a core reset");
+        end else begin
+          wait_ring(4);
+        end
+
+        // the clear behind two flits for the next tile, so that it is sampled
+        // three ring edges on, whether the reset comes before it or after
+        wait_ring(1);
+        clear_k    = ring_cyc + 3;
+        clear_time = ring_edge_time(clear_k);
+        post_passing();
+        post_passing();
+        id = ring_post(1'b1, ADDR_STATUS, 64'd1, 1'b0);
+        core_reset_at(clear_time + offset, 4, 1'b0);
+
+        // a first beat from the cycle after the reset, whose batch the next
+        // core reset drops
+        push_buckets(4, rand_below(256), rand_below(256), rand_below(256), rand_below(256), 1'b0);
+        low_mark = tready_low_samples;
+        cyc_mark = cyc;
+        ring_wait(id, status, rdata, answered);
+        if (!answered || status != ST_OK || res_sent_k[id] != clear_k)
+          fail($sformatf("clear_reset_sweep: clear sent for ring edge %0d went at edge %0d and was answered %0d",
+                         clear_k, res_sent_k[id], status));
+
+        read_k = max2(clear_k, ring_edge_after(reset_edge_b)) + 10;
+        while (ring_cyc + 1 < read_k)
+          wait_ring(1);
+        ring_read(ADDR_STATUS, rdata);
+        kept = rdata[0];
+        // tready_low_samples counts core samples, so compare at one
+        wait_core(1);
+
+        // sampled before edge B, in the ring cycle after it, or later
+        lead = reset_edge_b - clear_time;
+        if (lead > 0.0) begin
+          timing = 0;
+          when   = $sformatf("%.2f ns before", lead);
+        end else if (lead > -2.0 * RING_HALF) begin
+          timing = 1;
+          when   = $sformatf("%.2f ns after", -lead);
+        end else begin
+          timing = 2;
+          when   = $sformatf("%.2f ns after", -lead);
+        end
+        cases[timing]++;
+        if (kept)
+          kept_cases[timing]++;
+        if (lead < lead_min[timing])
+          lead_min[timing] = lead;
+        if (lead > lead_max[timing])
+          lead_max[timing] = lead;
+
+        if (timing == 0 && !kept)
+          fail($sformatf("clear_reset_sweep: clear sampled %s edge B of a core reset cleared the core_reset flag, %s before the clear",
+                         when, flag_word));
+        if (timing == 2 && kept)
+          fail($sformatf("clear_reset_sweep: clear sampled %s edge B of a core reset left the core_reset flag set, %s before the clear",
+                         when, flag_word));
+        if ((timing == 0 || kept) && (tready_low_samples - low_mark != cyc - cyc_mark || batch_open))
+          fail($sformatf("clear_reset_sweep: s_axis_tready rose with no batch open after a core reset, clear sampled %s edge B, STATUS bit 0 reading %0d",
+                         when, kept));
+
+        // known state: flag cleared and read as 0, the waiting beat let in
+        if (kept)
+          ring_ok(ADDR_STATUS, 64'd1);
+        poll_status(0, 1'b0, 20);
+        wait_input_drained(2000);
+        offset += 2.0 * clk_half;
+      end
+      note($sformatf("clear_reset_sweep, flag %s before the clear: %0d cases", flag_word, cases[0] + cases[1] + cases[2]));
+      note($sformatf("  clear sampled before edge B (%.1f to %.1f ns ahead): %0d cases, flag kept in %0d",
+                     lead_min[0], lead_max[0], cases[0], kept_cases[0]));
+      note($sformatf("  in the ring cycle after edge B (%.1f to %.1f ns behind): %0d cases, flag kept in %0d, cleared in %0d",
+                     -lead_max[1], -lead_min[1], cases[1], kept_cases[1], cases[1] - kept_cases[1]));
+      note($sformatf("  later (%.1f to %.1f ns behind): %0d cases, flag cleared in %0d",
+                     -lead_max[2], -lead_min[2], cases[2], cases[2] - kept_cases[2]));
+    end
+    end_batch_with_tlast(4000);
+  endtask
+
+  // A full fill and extra rows more, in a batch that the next core reset
+  // drops, so that the counts before the reset are not zero
+  function automatic int push_fill_rows(int extra);
+    int bucket;
+    bucket = rand_below(256);
+    fill_start_cyc[bucket] = -1;
+    push_bucket_rows(bucket, 16, 1'b0);
+    push_buckets(extra, (bucket + 1) % 256, (bucket + 2) % 256, (bucket + 3) % 256, 0, 1'b0);
+    return bucket;
+  endfunction
+
+  // Test: a snapshot against a core reset, half a clk cycle a step (DR-9)
+  // rst_n falls from the edge that samples the SNAPSHOT write to well after
+  // the handshake has closed, while the ring reads a counter and SNAPSHOT in
+  // turn in every slot after the write. The busy answer must fall once and
+  // stay low, and every counter read must show one copy: the counts from
+  // before the reset or zeros from after it.
+  task automatic test_snapshot_reset_sweep(bit standalone);
+    logic [63:0] rdata;
+    logic [1:0]  status;
+    logic [15:0] read_addr [$];
+    bit          answered;
+    bit          busy;
+    int          ids [$];
+    int          id;
+    int          clear_id;
+    int          write_k;
+    int          reads;
+    int          length;
+    int          free_slot;
+    int          step;
+    int          bucket;
+    int          free_min;
+    int          free_max;
+    int          copies [0:2];
+    realtime     write_time;
+    realtime     offset;
+    realtime     edge_a;
+    realtime     edge_a_min [0:2];
+    realtime     edge_a_max [0:2];
+    string       what;
+    if (standalone) begin
+      bring_up(1'b1);
+    end else begin
+      close_input();
+      poll_status(2, 1'b1, 60);
+      write_splitters(SPLIT_SORTED);
+      open_input();
+    end
+    free_min = FAR;
+    free_max = 0;
+    for (int i = 0; i < 3; i++) begin
+      copies[i]     = 0;
+      edge_a_min[i] = 1.0e9;
+      edge_a_max[i] = -1.0e9;
+    end
+    bucket = push_fill_rows(0);
+    core_wait(WAIT_FILL, bucket, 2000);
+    wait_idle(4, 400);
+
+    step   = 0;
+    offset = 0.0;
+    while (offset <= SNAPSHOT_SWEEP_NS) begin
+      length = 4 + step % 3;
+      reads  = 8;
+      while (real'(reads - 4) * 2.0 * RING_HALF < offset + 5.0)
+        reads++;
+      for (int i = 0; i < COUNTERS; i++)
+        copy_before[i] = cnt[i];
+      copy_kind = COPY_EITHER;
+
+      // The write, a read in every slot after it ending on ROWS_IN, then the
+      // clear. The reads run past the close and four ring cycles past edge B.
+      write_k    = ring_cyc + 1;
+      write_time = ring_edge_time(write_k);
+      id = ring_post(1'b1, ADDR_SNAPSHOT, 64'd1, 1'b0);
+      ids.delete();
+      read_addr.delete();
+      for (int slot = 1; slot <= reads; slot++) begin
+        if (slot == reads)
+          read_addr.push_back(ADDR_COUNTER);
+        else if ((slot + step) % 2 == 1)
+          read_addr.push_back(ADDR_COUNTER + 16'(((slot + step) / 2) % COUNTERS));
+        else
+          read_addr.push_back(ADDR_SNAPSHOT);
+        ids.push_back(ring_post(1'b0, read_addr[slot - 1], 64'd0, 1'b0));
+      end
+      clear_id = ring_post(1'b1, ADDR_STATUS, 64'd1, 1'b0);
+      core_reset_at(write_time + offset, length, 1'b1);
+      edge_a = reset_edge_a - write_time;
+
+      ring_wait(id, status, rdata, answered);
+      if (!answered || status != ST_OK || res_sent_k[id] != write_k)
+        fail($sformatf("snapshot_reset_sweep: SNAPSHOT write sent for ring edge %0d went at edge %0d and was answered %0d",
+                       write_k, res_sent_k[id], status));
+
+      // busy falls once and stays low
+      free_slot = 0;
+      for (int slot = 1; slot <= reads; slot++) begin
+        ring_wait(ids[slot - 1], status, rdata, answered);
+        if (read_addr[slot - 1] == ADDR_SNAPSHOT) begin
+          busy = rdata[0];
+          what = "SNAPSHOT bit 0 reads 1";
+        end else begin
+          busy = status == ST_BUSY;
+          what = $sformatf("counter 0x%0h answers BUSY", read_addr[slot - 1]);
+          if (status == ST_OK)
+            check_copy(int'(read_addr[slot - 1]) - int'(ADDR_COUNTER), rdata,
+                       $sformatf("snapshot_reset_sweep, rst_n falling %.2f ns after the write", reset_fall_time - write_time));
+        end
+        if (slot == 1 && !busy)
+          fail($sformatf("snapshot_reset_sweep: no snapshot running in the slot after its write (edge A %.2f ns after it)", edge_a));
+        if (busy && free_slot != 0)
+          fail($sformatf("snapshot_reset_sweep: %s in slot %0d after the write, after slot %0d showed it done (edge A %.2f ns after the write)",
+                         what, slot, free_slot, edge_a));
+        if (!busy && free_slot == 0)
+          free_slot = slot;
+      end
+      if (free_slot == 0) begin
+        for (int poll = 0; poll < 20 && free_slot == 0; poll++) begin
+          ring_read(ADDR_SNAPSHOT, rdata);
+          if (!rdata[0])
+            free_slot = ring_cyc - 1 - write_k;
+        end
+        if (free_slot == 0)
+          fail($sformatf("snapshot_reset_sweep: snapshot never done (edge A %.2f ns after the write)", edge_a));
+      end
+      copies[copy_kind]++;
+      if (edge_a < edge_a_min[copy_kind])
+        edge_a_min[copy_kind] = edge_a;
+      if (edge_a > edge_a_max[copy_kind])
+        edge_a_max[copy_kind] = edge_a;
+      if (free_slot < free_min)
+        free_min = free_slot;
+      if (free_slot > free_max)
+        free_max = free_slot;
+
+      // rows for the next case, behind the clear
+      bucket = push_fill_rows((step + 1) % 4);
+      ring_wait(clear_id, status, rdata, answered);
+      if (!answered || status != ST_OK)
+        ring_ok(ADDR_STATUS, 64'd1);
+      core_wait(WAIT_FILL, bucket, 2000);
+      wait_idle(4, 400);
+      step++;
+      offset += clk_half;
+    end
+    end_batch_with_tlast(4000);
+    note($sformatf("snapshot_reset_sweep: %0d cases, rst_n falling 0 to %.1f ns after the sampled write, busy first low in slot %0d to %0d after it",
+                   copies[0] + copies[1] + copies[2], SNAPSHOT_SWEEP_NS, free_min, free_max));
+    note($sformatf("  copy from before the reset: %0d cases, edge A %.1f to %.1f ns after the write",
+                   copies[COPY_BEFORE], edge_a_min[COPY_BEFORE], edge_a_max[COPY_BEFORE]));
+    note($sformatf("  copy from after the reset: %0d cases, edge A %.1f to %.1f ns after the write",
+                   copies[COPY_AFTER], edge_a_min[COPY_AFTER], edge_a_max[COPY_AFTER]));
+    note($sformatf("  copies not told apart: %0d cases", copies[COPY_EITHER]));
   endtask
 
   // Test: random traffic, resets and new splitters
@@ -3163,6 +3601,10 @@
     cyc                 = 0;
     core_checks_on      = 1'b0;
     rst_n_next          = 1'b0;
+    rst_n_half          = 1'b0;
+    reset_fall_time     = 0.0;
+    reset_edge_a        = 0.0;
+    reset_edge_b        = 0.0;
     core_e1             = 0;
     core_r1             = FAR;
     core_rst_active     = 1'b1;
@@ -3259,11 +3701,17 @@
     snap_start_k       = -FAR;
     clear_start_k      = -FAR;
     snap_pending       = 1'b0;
+    snap_cut           = 1'b0;
+    copy_kind          = COPY_EITHER;
     for (int i = 0; i < COUNTERS; i++) begin
-      cnt[i]       = 0;
-      snap_lo[i]   = 0;
-      snap_hi[i]   = (64'd1 << 48) - 1;
-      snap_read[i] = 0;
+      cnt[i]           = 0;
+      snap_lo[i]       = 0;
+      snap_hi[i]       = (64'd1 << 48) - 1;
+      snap_after_lo[i] = 0;
+      snap_after_hi[i] = 0;
+      cnt_at_reset[i]  = 0;
+      copy_before[i]   = 0;
+      snap_read[i]     = 0;
     end
     widen_closed_stalls();
     stall_mark          = 0;
@@ -3278,6 +3726,8 @@
     case (test_name)
       "workload": watchdog_ns = 70000.0;
       "peak":     watchdog_ns = 20000.0;
+      "handshake_resets":     watchdog_ns = 100000.0;
+      "snapshot_reset_sweep": watchdog_ns = 50000.0;
       default:    watchdog_ns = 40000.0;
     endcase
     note($sformatf("test %s, seed %0d, clk period %.4f ns", test_name, seed, period));
@@ -3317,6 +3767,8 @@
       "ring_config": test_ring_config();
       "review_cases":test_review_cases();
       "handshake_resets": test_handshake_resets();
+      "clear_reset_sweep": test_clear_reset_sweep(1'b1);
+      "snapshot_reset_sweep": test_snapshot_reset_sweep(1'b1);
       "core_reset":  test_core_reset();
       "ring_reset":  test_ring_reset();
       "random":      test_random();
