diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -35,11 +35,19 @@
      - the first mismatch in one batch, and the index after its end beat
    * - ``check_stream(batches, beats)``
      - the first mismatch in a stream that begins with the reset marker
+   * - ``stall_counts(trace)``
+     - STALL_CYCLES and BATCH_STALL_CYCLES after a trace of ``Cycle`` port values
+   * - ``snapshot_counts(trace, load)``
+     - both counters as a snapshot loaded at edge ``load`` of the trace holds them
 
 The checker accepts any order between the fills of different buckets.
 It reports the first beat at which rows of a bucket leave out of arrival order, a fill is broken by another bucket's beat, a row is missing, repeated, corrupted or in the wrong bucket, or ``tkeep``, ``tlast`` or ``tuser`` is wrong.
 It also checks that ``tuser[8]`` is on the last beat of a partial fill and only after every other beat of the batch, or on an empty beat when no partial fill exists.
 
+The stall counters are given from a trace with one ``Cycle`` a ``clk`` cycle: the ``s_axis`` and ``m_axis`` handshake bits, ``s_axis_tlast``, the end-of-batch flag of the output beat and whether the core is in reset.
+``InputBatch`` follows the batch state from the transfers alone: a batch opens when its first beat is taken, closes to new beats when its ``tlast`` beat is taken, and ends when its end beat leaves on ``m_axis``.
+A stalled cycle counts in BATCH_STALL_CYCLES only when it starts with a batch open and not closed.
+
 Run the self-test with::
 
     python3 model/rp_model.py selftest
@@ -47,7 +55,8 @@
 It compares the tree walk with the count of splitters not above the key for random sorted trees, some with repeated splitters.
 It checks the slot mapping and the packing of input beats, and passes the reference order of a test batch and 20 random legal orders of it.
 It then feeds 17 bad streams, prints the first mismatch found in each, and fails unless every one is rejected for its own reason.
-The run ends with ``rp_model selftest: PASS (10271 checks)`` and exits with 1 on any failure.
+Last, it counts both stall counters over short traces for each edge of a batch: a first beat waiting, stalls of an open batch from banks or from the output, the held ``tlast`` beat, the next batch waiting after ``tlast``, ``enable`` cleared in mid-batch, a core reset in mid-traffic and the cycles after it, and snapshots loaded in counting cycles.
+The run ends with ``rp_model selftest: PASS (10397 checks)`` and exits with 1 on any failure.
 
 Throughput estimate
 -------------------
diff -ruN a/model/rp_model.py b/model/rp_model.py
--- a/model/rp_model.py
+++ b/model/rp_model.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Reference model of rp_tile: bucket of a key and the output stream of a batch."""
+"""Reference model of rp_tile: bucket of a key, the output stream of a batch and the stall counters."""
 
 import random
 import sys
@@ -205,6 +205,65 @@
     return stream + [EMPTY_END_BEAT]
 
 
+# Stall counters
+
+# One clk cycle at the core's ports, sampled at its closing edge. reset marks
+# the edges A+1 to B of a core reset, at which the internal reset holds.
+Cycle = namedtuple("Cycle", "s_valid s_ready s_last m_valid m_ready m_end reset")
+
+
+def cycle(s_valid=0, s_ready=0, s_last=0, m_valid=0, m_ready=0, m_end=0, reset=0):
+    return Cycle(s_valid, s_ready, s_last, m_valid, m_ready, m_end, reset)
+
+
+class InputBatch:
+    """Batch state as the transfers at the ports set it."""
+
+    def __init__(self):
+        self.open = False
+        self.closed = False
+
+    def step(self, port):
+        if port.reset:
+            self.open = False
+            self.closed = False
+            return
+        accept = port.s_valid and port.s_ready
+        done = port.m_valid and port.m_ready and port.m_end
+        self.open = bool(accept or (self.open and not done))
+        self.closed = bool((accept and port.s_last) or (self.closed and not done))
+
+
+def stall_events(trace):
+    """(STALL_CYCLES, BATCH_STALL_CYCLES) increments of each cycle, from the state before its edge."""
+    batch = InputBatch()
+    events = []
+    for port in trace:
+        stall = bool(port.s_valid and not port.s_ready and not port.reset)
+        events.append((stall, stall and batch.open and not batch.closed))
+        batch.step(port)
+    return events
+
+
+def stall_counts(trace):
+    """Both counters after the last cycle of a trace; a core reset clears them."""
+    stalls = 0
+    batch_stalls = 0
+    for port, (stall, batch_stall) in zip(trace, stall_events(trace)):
+        if port.reset:
+            stalls = 0
+            batch_stalls = 0
+        stalls += stall
+        batch_stalls += batch_stall
+    return stalls, batch_stalls
+
+
+def snapshot_counts(trace, load):
+    """What a snapshot loaded at edge `load` holds: the event register and the
+    counter each take one edge, so cycles up to load - 2 are in the copy."""
+    return stall_counts(trace[:max(load - 1, 0)])
+
+
 # Checker
 
 def _row_fault(expected, bucket, position, row):
@@ -503,11 +562,90 @@
                       [RESET_MARKER] + reference_stream(no_partial)[:-1], "stream ended")
 
 
+def taken(last=0):
+    return [cycle(s_valid=1, s_ready=1, s_last=last)]
+
+
+def waiting(cycles, last=0, **output):
+    return [cycle(s_valid=1, s_last=last, **output)] * cycles
+
+
+def beats(count, stalls, last=False):
+    """`count` beats, each taken after `stalls` cycles of stall; tlast on the last one if `last`."""
+    trace = []
+    for beat in range(count):
+        end = int(last and beat == count - 1)
+        trace += waiting(stalls, end) + taken(end)
+    return trace
+
+
+def end_beat(next_waiting=1):
+    """The batch's end beat leaving on m_axis."""
+    return [cycle(s_valid=next_waiting, m_valid=1, m_ready=1, m_end=1)]
+
+
+def test_counters(test):
+    def counts(name, trace, want):
+        got = stall_counts(trace)
+        test.expect(got == want, "%s: counters %s, expected %s" % (name, got, want))
+
+    # Stalls of an open batch count in both
+    counts("banks stall an open batch", taken() + beats(5, 3, last=True), (15, 15))
+    held = taken() + taken() + waiting(9, m_valid=1) + taken(1)
+    counts("output back-pressure in mid-batch", held, (9, 9))
+    paused = taken() + [cycle()] * 20 + beats(3, 2, last=True)
+    counts("enable cleared in mid-batch", paused, (6, 6))
+
+    # The first beat waits before its batch opens
+    counts("first beat waiting, enable clear", waiting(7) + taken() + beats(1, 1, last=True), (8, 1))
+
+    # The tlast beat's own stalls count, the cycles after it do not
+    counts("tlast beat held", taken() + beats(1, 5, last=True), (5, 5))
+    after = taken() + beats(1, 1, last=True) + waiting(10) + end_beat() + taken()
+    counts("next batch's first beat after tlast", after, (1 + 10 + 1, 1))
+    idle = taken() + taken(1) + [cycle()] * 5 + end_beat(0) + waiting(4)
+    counts("idle input with tvalid high between batches", idle, (4, 0))
+    counts("batch of one empty tlast beat", taken(1) + end_beat() + taken(), (1, 0))
+    output_held = taken() + taken(1) + waiting(3, m_valid=1, m_end=1) + end_beat() + taken()
+    counts("end beat held on m_axis", output_held, (4, 0))
+
+    # A new batch counts again once its first beat is taken
+    again = after + beats(1, 3, last=True)
+    counts("second batch", again, (12 + 3, 1 + 3))
+
+    # A core reset clears both, counts nothing and closes the batch
+    cut = taken() + beats(3, 2) + waiting(6, reset=1)
+    counts("core reset in mid-traffic", cut, (0, 0))
+    counts("first cycles after a core reset", cut + waiting(5), (5, 0))
+    counts("core reset alone", [cycle(reset=1)] * 4 + [cycle()] * 3, (0, 0))
+    lost = taken() + [cycle(s_valid=1, s_ready=1, reset=1)] + waiting(3)
+    counts("beat taken at the reset's first edge", lost, (3, 0))
+
+    # Cycle i closes at edge i, and the copy loaded at edge s holds cycles up
+    # to s - 2
+    stalled = taken() + taken() + waiting(12)
+    for load, want in ((3, 0), (4, 1), (9, 6), (13, 10)):
+        got = snapshot_counts(stalled, load)
+        test.expect(got == (want, want), "snapshot at edge %d: %s, expected %d of both" % (load, got, want))
+
+    # Example of the rp_tile interface, where the two counters differ
+    example = taken() + waiting(2, 1) + taken(1) + waiting(2) + end_beat() + taken()
+    counts("example", example, (5, 2))
+    events = stall_events(example)
+    test.expect([int(stall) for stall, _ in events] == [0, 1, 1, 0, 1, 1, 1, 0], "example, STALL_CYCLES by cycle")
+    test.expect([int(batch) for _, batch in events] == [0, 1, 1, 0, 0, 0, 0, 0], "example, BATCH_STALL_CYCLES by cycle")
+
+    for trace in (held, paused, after, again, cut, lost, example):
+        for stall, batch_stall in stall_events(trace):
+            test.expect(stall or not batch_stall, "a batch stall is always a stall")
+
+
 def selftest():
     test = SelfTest()
     rng = random.Random(7)
     test_tree(test, rng)
     test_streams(test, rng)
+    test_counters(test)
     for failure in test.failures[:20]:
         print("FAIL: %s" % failure)
     if test.failures:
diff -ruN a/tb/rp_tile_tb.sv b/tb/rp_tile_tb.sv
--- a/tb/rp_tile_tb.sv
+++ b/tb/rp_tile_tb.sv
@@ -23,6 +23,8 @@
   localparam logic [15:0] ADDR_SNAPSHOT = 16'h0003;
   localparam logic [15:0] ADDR_COUNTER  = 16'h0010;
   localparam logic [15:0] ADDR_SPLITTER = 16'h0100;
+  localparam int          COUNTERS      = 6;
+  localparam logic [7:0]  ID_VERSION    = 8'h02;
 
   localparam logic [1:0]  ST_OK      = 2'd0;
   localparam logic [1:0]  ST_BUSY    = 2'd1;
@@ -204,7 +206,7 @@
   int           fill_rows;
   int           fill_beat;
   bit           fill_full;
-  longint       cnt [0:4];
+  longint       cnt [0:COUNTERS-1];
   longint       stall_slack;
   bit           m_hold_pending;
   bit           m_idle_known;
@@ -272,10 +274,19 @@
   int          flop_start_k;
   int          snap_start_k;
   int          clear_start_k;
-  longint      snap_lo [0:4];
-  longint      snap_hi [0:4];
+  longint      snap_lo [0:COUNTERS-1];
+  longint      snap_hi [0:COUNTERS-1];
   bit          snap_pending;
-  longint      counts_hist [0:31][0:4];
+  longint      counts_hist [0:31][0:COUNTERS-1];
+  // STALL_CYCLES less BATCH_STALL_CYCLES, the stalls of a closed input, only
+  // grows, so one snapshot's pair is held to a window of its own
+  longint      closed_lo;
+  longint      closed_hi;
+  longint      snap_read [0:COUNTERS-1];
+  bit          snap_read_seen [0:COUNTERS-1];
+  longint      stall_mark;
+  longint      batch_stall_mark;
+  int          tlast_stall_samples;
   bit          batch_open_hist [0:31];
 
   // Agents
@@ -752,7 +763,7 @@
     if (addr == ADDR_ID) begin
       if (!write) begin
         allow = ALLOW_OK;
-        value = {48'd0, 8'h01, 8'(lanes)};
+        value = {48'd0, ID_VERSION, 8'(lanes)};
         if (lanes == 0)
           mask[7:0] = 'h00;
       end
@@ -791,7 +802,7 @@
       end else begin
         allow = channel_allow(k, snap_start_k);
       end
-    end else if (addr >= ADDR_COUNTER && addr <= ADDR_COUNTER + 16'd4) begin
+    end else if (addr >= ADDR_COUNTER && addr <= ADDR_COUNTER + 16'(COUNTERS - 1)) begin
       mask = 64'd0;
       if (!write)
         allow = channel_allow(k, snap_start_k);
@@ -816,6 +827,28 @@
       fail($sformatf("counter 0x%0h read %0d, expected %0d to %0d", 'h10 + index, value, snap_lo[index], snap_hi[index]));
     snap_lo[index] = longint'(value);
     snap_hi[index] = longint'(value);
+    snap_read[index] = longint'(value);
+    snap_read_seen[index] = 1'b1;
+    if ((index == 4 || index == 5) && snap_read_seen[4] && snap_read_seen[5])
+      check_closed_stalls();
+  endfunction
+
+  // Both stall counters are copied in one cycle and lag their events equally
+  function automatic void check_closed_stalls();
+    longint closed;
+    closed = snap_read[4] - snap_read[5];
+    if (closed < closed_lo || closed > closed_hi)
+      fail($sformatf("STALL_CYCLES %0d and BATCH_STALL_CYCLES %0d of one snapshot differ by %0d, expected %0d to %0d",
+                     snap_read[4], snap_read[5], closed, closed_lo, closed_hi));
+    closed_lo = closed;
+    closed_hi = closed;
+  endfunction
+
+  function automatic void widen_closed_stalls();
+    closed_lo = 0;
+    closed_hi = (64'd1 << 48) - 1;
+    for (int i = 0; i < COUNTERS; i++)
+      snap_read_seen[i] = 1'b0;
   endfunction
 
   // Register model: effect of an accepted request
@@ -846,14 +879,17 @@
     end else if (addr == ADDR_SNAPSHOT && write) begin
       snap_start_k = k;
       snap_pending = 1'b1;
-      for (int i = 0; i < 5; i++) begin
+      for (int i = 0; i < COUNTERS; i++) begin
         snap_lo[i] = (core_reset_seen_k >= k - 1) ? 0 : counts_hist[(k - 1) & 31][i];
         snap_hi[i] = cnt[i];
+        snap_read_seen[i] = 1'b0;
       end
+      closed_lo = snap_lo[4] - snap_lo[5];
+      closed_hi = cnt[4] - cnt[5];
     end else if (addr == ADDR_SNAPSHOT && !write) begin
       if (!rdata[0] && k > snap_start_k + 2)
         snap_pending = 1'b0;
-    end else if (addr >= ADDR_COUNTER && addr <= ADDR_COUNTER + 16'd4 && !write) begin
+    end else if (addr >= ADDR_COUNTER && addr <= ADDR_COUNTER + 16'(COUNTERS - 1) && !write) begin
       check_counter(int'(addr) - int'(ADDR_COUNTER), rdata);
     end else if (addr >= ADDR_SPLITTER && addr <= ADDR_SPLITTER + 16'd254 && write) begin
       h = int'(addr) - int'(ADDR_SPLITTER);
@@ -923,10 +959,11 @@
     enable_change_k    = k;
     enable_grace_until = $realtime + 5.0;
     snap_pending       = 1'b0;
-    for (int i = 0; i < 5; i++) begin
+    for (int i = 0; i < COUNTERS; i++) begin
       snap_lo[i] = 0;
       snap_hi[i] = (64'd1 << 48) - 1;
     end
+    widen_closed_stalls();
   endfunction
 
   // Core model reset at edge A+1 of a core reset
@@ -945,7 +982,7 @@
     core_flag_unknown  = 1'b0;
     core_flag_change_k = ring_cyc;
     core_reset_seen_k  = ring_cyc;
-    for (int i = 0; i < 5; i++) begin
+    for (int i = 0; i < COUNTERS; i++) begin
       cnt[i] = 0;
       if (snap_pending) begin
         snap_lo[i] = 0;
@@ -955,6 +992,12 @@
         snap_hi[i] = (64'd1 << 48) - 1;
       end
     end
+    if (snap_pending) begin
+      closed_lo = 0;
+      closed_hi = 0;
+    end else begin
+      widen_closed_stalls();
+    end
   endfunction
 
   // Input side of the scoreboard
@@ -1206,8 +1249,14 @@
           {m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast} !== m_hold_beat)
         fail("m_axis data outputs changed while tvalid was low");
 
-      if (in_offering && s_axis_tready !== 1'b1 && !(cyc >= core_e1 + 2 && cyc <= core_r1 + 1))
+      if (in_offering && s_axis_tready !== 1'b1 && !(cyc >= core_e1 + 2 && cyc <= core_r1 + 1)) begin
         cnt[4]++;
+        // a first beat waiting, or the next batch's after tlast, is no batch stall
+        if (batch_open && !batch_tlast_seen)
+          cnt[5]++;
+        if (in_beat.last)
+          tlast_stall_samples++;
+      end
       if (s_accept)
         accept_beat(in_beat);
       if (m_accept)
@@ -1229,10 +1278,13 @@
       core_model_reset();
     if (cyc == core_r1 + 2)
       core_rst_active = 1'b0;
-    if (snap_pending)
-      for (int i = 0; i < 5; i++)
+    if (snap_pending) begin
+      for (int i = 0; i < COUNTERS; i++)
         if (cnt[i] > snap_hi[i])
           snap_hi[i] = cnt[i];
+      if (cnt[4] - cnt[5] > closed_hi)
+        closed_hi = cnt[4] - cnt[5];
+    end
   endfunction
 
   // Ring side: drive at the falling edge
@@ -1335,7 +1387,7 @@
     k    = ring_cyc;
     kin  = k - 2;
     slot = kin & 3;
-    for (int i = 0; i < 5; i++)
+    for (int i = 0; i < COUNTERS; i++)
       counts_hist[k & 31][i] = cnt[i];
     batch_open_hist[k & 31] = batch_open;
     if (!ring_checks_on && k >= ring_f1 + 3)
@@ -1532,6 +1584,34 @@
     ring_op(OP_COUNTERS, 1'b0, 16'd0, 64'd0);
   endtask
 
+  // Every read already holds the stall counters to the model. These two show
+  // that a case took place: whether BATCH_STALL_CYCLES moved, and whether
+  // STALL_CYCLES moved further, between two snapshots with no core reset.
+  task automatic mark_stalls();
+    check_counters();
+    stall_mark       = snap_read[4];
+    batch_stall_mark = snap_read[5];
+  endtask
+
+  task automatic stall_case(string what, bit batch_moves, bit closed_moves);
+    longint stalls;
+    longint batch_stalls;
+    check_counters();
+    stalls       = snap_read[4] - stall_mark;
+    batch_stalls = snap_read[5] - batch_stall_mark;
+    note($sformatf("%s: STALL_CYCLES +%0d, BATCH_STALL_CYCLES +%0d", what, stalls, batch_stalls));
+    if (batch_moves && batch_stalls == 0)
+      fail($sformatf("%s: BATCH_STALL_CYCLES did not move", what));
+    if (!batch_moves && batch_stalls != 0)
+      fail($sformatf("%s: BATCH_STALL_CYCLES moved", what));
+    if (closed_moves && stalls == batch_stalls)
+      fail($sformatf("%s: STALL_CYCLES moved no more than BATCH_STALL_CYCLES", what));
+    if (!closed_moves && stalls != batch_stalls)
+      fail($sformatf("%s: STALL_CYCLES and BATCH_STALL_CYCLES moved apart", what));
+    stall_mark       = snap_read[4];
+    batch_stall_mark = snap_read[5];
+  endtask
+
   task automatic write_splitters(int kind);
     ring_op(OP_SPLITTERS, 1'b0, 16'd0, 64'(kind));
   endtask
@@ -1626,7 +1706,7 @@
     if (op_rdata[0])
       fail("snapshot never completed");
     index = 0;
-    while (index < 5) begin
+    while (index < COUNTERS) begin
       agent_until_ok(1'b0, ADDR_COUNTER + 16'(index), 64'd0, 1'b0);
       index++;
       @(ring_sampled);
@@ -1748,8 +1828,8 @@
     wait_batches(1, 80000);
     cycles = batch_end_cyc - batch_first_cyc;
     rate   = 65536.0 / (real'(lanes) * real'(cycles));
-    note($sformatf("workload: 65536 rows, %0d lanes, %0d cycles from the first beat to the end beat, %0d stall cycles",
-                   lanes, cycles, cnt[4]));
+    note($sformatf("workload: 65536 rows, %0d lanes, %0d cycles from the first beat to the end beat, %0d stall cycles, %0d in the batch",
+                   lanes, cycles, cnt[4], cnt[5]));
     $display("FIGURE sustained_rows_per_lane_cycle %.4f", rate);
     $display("FIGURE cycles %0d", cycles);
     wait_idle(8, 200);
@@ -2117,6 +2197,37 @@
     out_mode   = OUT_ALWAYS;
     in_gap_pct = 0;
     wait_idle(16, 400);
+
+    // Batch stalls: keys meeting on banks in an open batch
+    mark_stalls();
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 96; i++)
+      push_bank_collision((i / 6) % 16, 1'b0);
+    wait_input_drained(4000);
+    wait_idle(16, 400);
+    stall_case("collisions: banks stall an open batch", 1'b1, 1'b0);
+
+    // The next batch's first beat waits after a tlast beat
+    target = batches_done + 2;
+    push_buckets(4, 'h11, 'h22, 'h33, 'h44, 1'b1);
+    push_buckets(4, 'h12, 'h23, 'h34, 'h45, 1'b1);
+    wait_batches(target, 4000);
+    wait_idle(16, 400);
+    stall_case("collisions: next batch waiting after tlast", 1'b0, 1'b1);
+
+    // Enable cleared in mid-batch: the batch runs on and its stalls count
+    target = batches_done + 1;
+    push_buckets(4, 'h11, 'h22, 'h33, 'h44, 1'b0);
+    wait_input_drained(400);
+    close_input();
+    wait_core(20);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 48; i++)
+      push_bank_collision((i / 6) % 16, i == 47);
+    wait_batches(target, 4000);
+    wait_idle(16, 400);
+    stall_case("collisions: enable cleared in mid-batch", 1'b1, 1'b0);
+    open_input();
     check_counters();
   endtask
 
@@ -2208,7 +2319,13 @@
 
   // Test: output back-pressure
   task automatic test_backpressure();
+    int since;
+    int low_since;
+    int stalled;
+    int releases;
+    int beats;
     bring_up(1'b1);
+    mark_stalls();
 
     // Long back-pressure while the input runs
     out_mode = OUT_NEVER;
@@ -2255,6 +2372,44 @@
       wait_idle(40, 4000);
     end
 
+    // A snapshot taken while the open batch stalls in every cycle: both stall
+    // counters must be copied in the same cycle. One bucket's rows behind a
+    // held output jam the tile.
+    out_mode = OUT_NEVER;
+    push_bucket_rows('h0D, 160, 1'b1);
+    since   = cyc;
+    stalled = 0;
+    while (stalled < 100 && cyc - since < 2000) begin
+      wait_core(1);
+      stalled = (in_offering && !tready_seen) ? stalled + 1 : 0;
+    end
+    since     = cyc;
+    low_since = tready_low_samples;
+    check_counters();
+    wait_core(1);
+    if (stalled < 100 || tready_low_samples - low_since != cyc - since || !in_offering)
+      fail("backpressure: the input did not stall throughout the snapshot");
+
+    // The tlast beat held by a stall: the output lets one beat go at a time
+    // until the tlast beat waits at the input
+    tlast_stall_samples = 0;
+    releases = 0;
+    while (!batch_tlast_seen && !(in_q.size() == 0 && in_offering && tlast_stall_samples >= 20) && releases < 100) begin
+      beats    = out_beats;
+      out_mode = OUT_ALWAYS;
+      while (out_beats == beats)
+        wait_core(1);
+      out_mode = OUT_NEVER;
+      wait_core(30);
+      releases++;
+    end
+    out_mode = OUT_ALWAYS;
+    wait_batches(batches_done + 1, 8000);
+    wait_idle(40, 4000);
+    if (tlast_stall_samples == 0)
+      fail("backpressure: the tlast beat was never stalled");
+    stall_case("backpressure: m_axis_tready held low in mid-batch, tlast beat held", 1'b1, 1'b0);
+
     end_batch_with_tlast(20000);
     wait_idle(16, 400);
     check_counters();
@@ -2267,6 +2422,7 @@
     logic [64:0] block_lo;
     logic [64:0] block_hi;
     int          since;
+    int          target;
     bring_up(1'b0);
     key = rand64();
     key_range(key, block_lo, block_hi);
@@ -2314,6 +2470,19 @@
     out_mode = OUT_ALWAYS;
     wait_idle(16, 400);
     check_counters();
+
+    // A first beat waiting with enable clear is no batch stall
+    mark_stalls();
+    close_input();
+    target = batches_done + 1;
+    push_random_keys(4, 1'b1);
+    wait_core(200);
+    if (batch_open)
+      fail("stalls: a batch opened while enable was clear");
+    open_input();
+    wait_batches(target, 2000);
+    wait_idle(16, 400);
+    stall_case("stalls: first beat waiting with enable clear", 1'b0, 1'b1);
   endtask
 
   // Test: register ring
@@ -2332,7 +2501,7 @@
 
     // Register map
     ring_read(ADDR_ID, rdata);
-    if (rdata != {48'd0, 8'h01, 8'(lanes)})
+    if (rdata != {48'd0, ID_VERSION, 8'(lanes)})
       fail($sformatf("ID reads %h", rdata));
     ring_expect_status(1'b1, ADDR_ID, 64'h1234, ST_REFUSED);
     ring_read(ADDR_CONTROL, rdata);
@@ -2346,7 +2515,7 @@
       case (i)
         0: addr = 16'h0004;
         1: addr = 16'h000F;
-        2: addr = 16'h0015;
+        2: addr = 16'h0016;
         3: addr = 16'h00FF;
         4: addr = 16'h01FF;
         5: addr = 16'h0200;
@@ -2355,7 +2524,7 @@
       ring_expect_status(1'b0, addr, 64'd0, ST_REFUSED);
       ring_expect_status(1'b1, addr, rand64(), ST_REFUSED);
     end
-    for (int i = 0; i < 5; i++)
+    for (int i = 0; i < COUNTERS; i++)
       ring_expect_status(1'b1, ADDR_COUNTER + 16'(i), rand64(), ST_REFUSED);
     ring_expect_status(1'b0, ADDR_SPLITTER, 64'd0, ST_REFUSED);
     ring_expect_status(1'b0, ADDR_SPLITTER + 16'd200, 64'd0, ST_REFUSED);
@@ -2389,8 +2558,20 @@
     end
     ids.delete();
     wait_ring(14);
-    for (int i = 0; i < 5; i++)
+    for (int i = 0; i < COUNTERS; i++)
       ring_read(ADDR_COUNTER + 16'(i), rdata);
+
+    // BATCH_STALL_CYCLES is BUSY while a snapshot runs
+    ids.push_back(ring_post(1'b1, ADDR_SNAPSHOT, 64'd0, 1'b0));
+    ids.push_back(ring_post(1'b0, ADDR_COUNTER + 16'd5, 64'd0, 1'b0));
+    for (int i = 0; i < 2; i++) begin
+      ring_wait(ids[i], status, rdata, answered);
+      if (status != (i == 0 ? ST_OK : ST_BUSY))
+        fail($sformatf("request %0d of the BATCH_STALL_CYCLES pair answered %0d", i, status));
+    end
+    ids.delete();
+    wait_ring(14);
+    ring_read(ADDR_COUNTER + 16'd5, rdata);
     poll_status(0, 1'b0, 20);
 
     // Other tiles' flits passing through
@@ -2503,6 +2684,9 @@
     wait_core(30);
     if (!batch_open || m_axis_tvalid !== 1'b1)
       fail("no batch open with a waiting output beat before the core reset");
+    check_counters();
+    if (snap_read[5] == 0)
+      fail("core_reset: no batch stall counted before the core reset");
     reset_drops_input   = 1'b1;
     reset_cancels_offer = 1'b0;
     rst_n_next = 1'b0;
@@ -2518,6 +2702,11 @@
       fail("reset marker did not leave");
     if (batch_open)
       fail("a batch started before core_reset was cleared");
+    // The beat offered from the first cycle after the reset waits on the flag
+    check_counters();
+    if (snap_read[5] != 0 || snap_read[4] < 100)
+      fail($sformatf("core_reset: %0d stall cycles and %0d batch stall cycles after the reset, expected over 100 and 0",
+                     snap_read[4], snap_read[5]));
     poll_status(0, 1'b1, 20);
     target = batches_done + 1;
     open_input();
@@ -2563,8 +2752,10 @@
     bring_up(1'b1);
     ring_bg_pct  = 60;
     ring_bg_ours = 1'b1;
+    mark_stalls();
 
-    // Mid-traffic on both sides (DR-7)
+    // Mid-traffic on both sides (DR-7), with the open batch stalled by the
+    // output while the ring is in reset
     target   = batches_done + 1;
     out_mode = OUT_RANDOM;
     out_pct  = 80;
@@ -2574,11 +2765,13 @@
     void'(ring_post(1'b0, ADDR_CONTROL, 64'd0, 1'b0));
     void'(ring_post(1'b0, ADDR_STATUS, 64'd0, 1'b0));
     wait_ring(3);
+    out_mode = OUT_NEVER;
     ring_rst_next = 1'b0;
     wait_ring(4);
     ring_rst_next = 1'b1;
     // dropped at edge B, taken at edge B+1, the first cycle after the reset
     wait_ring(1);
+    out_mode = OUT_RANDOM;
     void'(ring_post(1'b0, ADDR_ID, 64'd0, 1'b0));
     id = ring_post(1'b0, ADDR_CONTROL, 64'd0, 1'b0);
     wait_driven(id);
@@ -2598,7 +2791,12 @@
     ring_ok(ADDR_CONTROL, 64'd1);
     wait_batches(target, 2000);
     wait_idle(16, 400);
-    check_counters();
+    stall_case("ring_reset: open batch across a ring reset, then a first beat with enable clear", 1'b1, 1'b1);
+
+    // A ring reset alone keeps the counters
+    ring_reset(4);
+    wait_ring(6);
+    stall_case("ring_reset: ring reset alone", 1'b0, 1'b0);
   endtask
 
   // Test: cases of the second review (SR-1 to SR-3)
@@ -2823,7 +3021,7 @@
       end
       if (rdata[0])
         fail("snapshot cut by a core reset never completed");
-      for (int i = 0; i < 5; i++) begin
+      for (int i = 0; i < COUNTERS; i++) begin
         ring_read(ADDR_COUNTER + 16'(i), rdata);
         if (rdata != 64'd0)
           fail($sformatf("counter 0x%0h reads %0d after a snapshot taken across a core reset", 'h10 + i, rdata));
@@ -3061,14 +3259,19 @@
     snap_start_k       = -FAR;
     clear_start_k      = -FAR;
     snap_pending       = 1'b0;
-    for (int i = 0; i < 5; i++) begin
-      cnt[i]     = 0;
-      snap_lo[i] = 0;
-      snap_hi[i] = (64'd1 << 48) - 1;
-    end
+    for (int i = 0; i < COUNTERS; i++) begin
+      cnt[i]       = 0;
+      snap_lo[i]   = 0;
+      snap_hi[i]   = (64'd1 << 48) - 1;
+      snap_read[i] = 0;
+    end
+    widen_closed_stalls();
+    stall_mark          = 0;
+    batch_stall_mark    = 0;
+    tlast_stall_samples = 0;
     for (int k = 0; k < 32; k++) begin
       batch_open_hist[k] = 1'b0;
-      for (int i = 0; i < 5; i++)
+      for (int i = 0; i < COUNTERS; i++)
         counts_hist[k][i] = 0;
     end
 
