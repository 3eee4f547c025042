// Unit testbench of the input stage and the search lanes
//
// The bench drives the input stream and the splitter write ports, plays the bucket
// engine's part (advance and the batch's end beat), and checks every row that
// leaves the lanes against a walk of the splitter tree, in arrival order.
`timescale 1ns / 1ps

module search_tb #(
  parameter LANES = 4
);

  localparam CORE_HALF = 0.5;
  localparam RING_HALF = 1.7;

  // Clocks and resets
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;

  always #(CORE_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  wire rst;

  rp_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  // Stimulus
  reg [511:0] s_axis_tdata = '0;
  reg [63:0]  s_axis_tkeep = '0;
  reg         s_axis_tlast = 1'b0;
  reg         s_axis_tvalid = 1'b0;
  wire        s_axis_tready;

  reg enable_core = 1'b0;
  reg core_reset_flag = 1'b1;
  reg batch_done_pulse = 1'b0;
  reg advance = 1'b1;
  reg scan_en = 1'b0;

  reg        split_wr_valid = 1'b0;
  reg [4:0]  split_wr_index = '0;
  reg [63:0] split_wr_data = '0;
  reg [2:0]  mem_wr_enable = '0;
  reg [6:0]  mem_wr_addr = '0;
  reg [63:0] mem_wr_data = '0;

  wire                 quiesce_ack;
  wire [LANES-1:0]     group_valid;
  wire [LANES*128-1:0] group_row;
  wire                 group_end;

  wire [LANES-1:0]     lane_valid;
  wire [LANES*128-1:0] lane_row;
  wire [LANES*8-1:0]   lane_bucket;
  wire [LANES-1:0]     lane_end;

  rp_in_stage #(
    .LANES (LANES)
  ) u_in_stage (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .enable_core      (enable_core),
    .core_reset_flag  (core_reset_flag),
    .m_axis_tvalid    (batch_done_pulse),
    .m_axis_tready    (batch_done_pulse),
    .m_axis_batch_end (batch_done_pulse),
    .quiesce_ack      (quiesce_ack),
    .advance          (advance),
    .group_valid      (group_valid),
    .group_row        (group_row),
    .group_end        (group_end)
  );

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      rp_lane u_lane (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .advance        (advance),
        .in_valid       (group_valid[lane]),
        .in_row         (group_row[lane*128 +: 128]),
        .in_end         ((lane == 0) ? group_end : 1'b0),
        .out_valid      (lane_valid[lane]),
        .out_row        (lane_row[lane*128 +: 128]),
        .out_bucket     (lane_bucket[lane*8 +: 8]),
        .out_end        (lane_end[lane]),
        .split_wr_valid (split_wr_valid),
        .split_wr_index (split_wr_index),
        .split_wr_data  (split_wr_data),
        .ring_clk       (ring_clk),
        .mem_wr_enable  (mem_wr_enable),
        .mem_wr_addr    (mem_wr_addr),
        .mem_wr_data    (mem_wr_data)
      );
    end
  endgenerate

  // Reference splitter tree and walk
  logic [63:0] splitter [0:254];

  function automatic logic [7:0] tree_walk(input logic [63:0] key);
    int node = 0;
    for (int level = 0; level < 8; level++) begin
      int heap = (1 << level) - 1 + node;
      node = 2 * node + ((key >= splitter[heap]) ? 1 : 0);
    end
    return node[7:0];
  endfunction

  // Scoreboard
  typedef struct {
    logic [127:0] row;
    logic [7:0]   bucket;
  } expected_t;

  expected_t expected [$];
  int errors = 0;
  int rows_checked = 0;
  int groups_checked = 0;
  int batches_done = 0;
  int stall_cycles = 0;
  int cycle = 0;
  int batch_rows_in = 0;
  int batch_rows_out = 0;
  bit batch_open = 0;
  bit input_closed = 0;
  bit tlast_rows = 0;
  bit end_seen = 0;
  bit enable_prev = 0;
  bit rst_prev = 1;
  bit reset_seen = 0;
  int first_out_cycle = 0;
  int last_out_cycle = 0;
  bit flag_prev = 1;
  int bucket_hits [0:255];
  logic [63:0] pointer_count = 64'h1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d LANES %0d: %s", cycle, LANES, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Input handshake
    if (s_axis_tvalid && s_axis_tready && reset_seen) begin
      if (rst && rst_prev) begin
        fail("beat accepted in reset");
      end
      if (input_closed) begin
        fail("beat accepted after tlast before the batch's end beat left");
      end
      if (!batch_open && !(enable_prev && !flag_prev)) begin
        fail("batch started without enable or with the core reset flag set");
      end
      batch_open = 1;
      for (int row = 0; row < 4; row++) begin
        if (s_axis_tkeep[16*row]) begin
          expected.push_back('{s_axis_tdata[128*row +: 128], tree_walk(s_axis_tdata[128*row +: 64])});
          batch_rows_in++;
        end
      end
      if (s_axis_tlast) begin
        input_closed = 1;
        tlast_rows = |{s_axis_tkeep[48], s_axis_tkeep[32], s_axis_tkeep[16], s_axis_tkeep[0]};
      end
    end

    if (s_axis_tready && rst && rst_prev) begin
      fail("tready high in reset");
    end

    if (s_axis_tready && reset_seen && !rst && !batch_open && !(enable_prev && !flag_prev)) begin
      fail("tready high with no batch open while enable is low or the reset flag is set");
    end

    if (quiesce_ack && reset_seen && (batch_open || s_axis_tready || enable_prev)) begin
      fail("quiesce acknowledge high with a batch open, tready high or enable set");
    end

    // Lane outputs, taken when advance is high
    if (advance && !rst && reset_seen) begin
      automatic bit seen_gap = 0;
      if (lane_valid != 0 || lane_end[0]) begin
        groups_checked++;
      end
      for (int index = 0; index < LANES; index++) begin
        if (lane_end[index] && index != 0) begin
          fail("end marker on a lane other than 0");
        end
        if (!lane_valid[index]) begin
          seen_gap = 1;
        end else begin
          automatic logic [127:0] row = lane_row[index*128 +: 128];
          automatic logic [7:0] bucket = lane_bucket[index*8 +: 8];
          if (seen_gap) begin
            fail($sformatf("lane %0d valid after an empty lane", index));
          end
          if (expected.size() == 0) begin
            fail($sformatf("unexpected row %h on lane %0d", row, index));
          end else begin
            automatic expected_t want = expected.pop_front();
            if (row !== want.row) begin
              fail($sformatf("lane %0d row %h, expected %h", index, row, want.row));
            end
            if (bucket !== want.bucket) begin
              fail($sformatf("lane %0d key %h bucket %0d, expected %0d", index, row[63:0], bucket, want.bucket));
            end
            bucket_hits[bucket]++;
          end
          rows_checked++;
          batch_rows_out++;
          if (batch_rows_out == 1) begin
            first_out_cycle = cycle;
          end
          last_out_cycle = cycle;
        end
      end
      if (lane_end[0]) begin
        if (!input_closed) begin
          fail("end marker before tlast was accepted");
        end
        if (batch_rows_out != batch_rows_in || expected.size() != 0) begin
          fail($sformatf("end marker after %0d of %0d rows", batch_rows_out, batch_rows_in));
        end
        // The marker goes with the last group of rows, or alone when the
        // tlast beat is empty (doc/spec.rst, Input stage)
        if (lane_valid == 0 && tlast_rows) begin
          fail("end marker alone after a tlast beat with rows");
        end
        if (end_seen) begin
          fail("second end marker in one batch");
        end
        end_seen = 1;
      end
    end

    if (!advance) begin
      stall_cycles++;
    end

    // The batch's end beat leaves downstream
    if (batch_done_pulse) begin
      if (!end_seen) begin
        fail("end beat before the end marker");
      end
      batch_open = 0;
      input_closed = 0;
      tlast_rows = 0;
      end_seen = 0;
      batch_rows_in = 0;
      batch_rows_out = 0;
      batches_done++;
    end

    enable_prev = enable_core;
    flag_prev = core_reset_flag;
    rst_prev = rst;
    if (rst) begin
      reset_seen = 1;
    end
  end

  // Stalls that catch a row in a register file's data stage with another behind it
  int hazard_stalls [5:7];

  initial begin
    for (int level = 5; level <= 7; level++) begin
      hazard_stalls[level] = 0;
    end
  end

  always @(posedge clk) begin
    if (!advance) begin
      if (g_lane[0].u_lane.g_stage[5].valid_q && g_lane[0].u_lane.g_stage[4].valid_q) begin
        hazard_stalls[5]++;
      end
      if (g_lane[0].u_lane.g_stage[7].valid_q && g_lane[0].u_lane.g_stage[6].valid_q) begin
        hazard_stalls[6]++;
      end
      if (g_lane[0].u_lane.g_stage[9].valid_q && g_lane[0].u_lane.g_stage[8].valid_q) begin
        hazard_stalls[7]++;
      end
    end
  end

  // Core reset drops the batch in flight
  always @(posedge clk) begin
    if (rst) begin
      expected.delete();
      batch_open = 0;
      input_closed = 0;
      tlast_rows = 0;
      end_seen = 0;
      batch_rows_in = 0;
      batch_rows_out = 0;
    end
  end

  // Set by every core reset like the ring's status flag
  always @(negedge clk) begin
    if (rst) begin
      core_reset_flag <= 1'b1;
    end
  end

  // Engine's part: advance pattern and the batch's end beat
  int stall_percent = 0;
  int stall_from = -1;
  int stall_to = -1;
  int done_delay_max = 8;
  bit auto_done = 1;

  always @(negedge clk) begin
    if (cycle >= stall_from && cycle < stall_to) begin
      advance <= 1'b0;
    end else begin
      advance <= ($urandom_range(99) >= stall_percent);
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      batch_done_pulse <= 1'b0;
      if (auto_done && end_seen && !batch_done_pulse) begin
        repeat ($urandom_range(done_delay_max)) @(negedge clk);
        if (end_seen) begin
          batch_done_pulse <= 1'b1;
        end
      end
    end
  end

  // Input stream driver
  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
  } beat_t;

  int valid_percent = 100;

  task automatic send_beat(input beat_t beat);
    int waited = 0;
    while ($urandom_range(99) >= valid_percent) begin
      @(negedge clk);
    end
    s_axis_tdata <= beat.data;
    s_axis_tkeep <= beat.keep;
    s_axis_tlast <= beat.last;
    s_axis_tvalid <= 1'b1;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        $fatal(1, "beat not accepted after 5000 cycles");
      end
    end while (!s_axis_tready);
    @(negedge clk);
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  // Key generator: random, equal to a splitter, or just beside one
  function automatic logic [63:0] pick_key();
    int choice = $urandom_range(9);
    int heap = $urandom_range(254);
    logic [63:0] key = {$urandom, $urandom};
    case (choice)
      0: return splitter[heap];
      1: return splitter[heap] - 64'd1;
      2: return splitter[heap] + 64'd1;
      3: return 64'd0;
      4: return '1;
      default: return key;
    endcase
  endfunction

  function automatic beat_t make_beat(input int rows, input bit last);
    beat_t beat;
    beat.data = '0;
    beat.keep = '0;
    beat.last = last;
    for (int row = 0; row < rows; row++) begin
      beat.data[128*row +: 64] = pick_key();
      beat.data[128*row + 64 +: 64] = pointer_count;
      beat.keep[16*row +: 16] = '1;
      pointer_count++;
    end
    return beat;
  endfunction

  task automatic send_batch(input int beats, input bit allow_partial);
    for (int index = 0; index < beats; index++) begin
      int rows = allow_partial ? $urandom_range(4) : 4;
      bit last = (index == beats - 1);
      send_beat(make_beat(rows, last));
    end
  endtask

  task automatic wait_idle();
    int waited = 0;
    while (batch_open) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        $fatal(1, "batch did not finish");
      end
    end
    repeat (3) @(negedge clk);
  endtask

  // Splitter loading through both write ports
  task automatic write_splitter(input int heap, input logic [63:0] value);
    splitter[heap] = value;
    if (heap < 31) begin
      @(negedge clk);
      split_wr_valid <= 1'b1;
      split_wr_index <= heap[4:0];
      split_wr_data <= value;
      @(negedge clk);
      split_wr_valid <= 1'b0;
    end else begin
      int level = (heap < 63) ? 5 : (heap < 127) ? 6 : 7;
      int node = heap - ((1 << level) - 1);
      @(negedge ring_clk);
      mem_wr_enable <= 3'b001 << (level - 5);
      mem_wr_addr <= node[6:0];
      mem_wr_data <= value;
      @(negedge ring_clk);
      mem_wr_enable <= '0;
    end
  endtask

  task automatic load_random_splitters();
    for (int heap = 0; heap < 255; heap++) begin
      write_splitter(heap, {$urandom, $urandom});
    end
  endtask

  // In-order position of each node makes the tree a search tree
  task automatic load_sorted_splitters();
    logic [63:0] sorted [0:254];
    logic [63:0] value = 64'd0;
    for (int index = 0; index < 255; index++) begin
      value = value + 64'd1 + ({32'd0, $urandom} << 23);
      sorted[index] = value;
    end
    for (int level = 0; level < 8; level++) begin
      for (int node = 0; node < (1 << level); node++) begin
        write_splitter((1 << level) - 1 + node, sorted[(2 * node + 1) * (1 << (7 - level)) - 1]);
      end
    end
  endtask

  function automatic int count_not_above(input logic [63:0] key);
    int count = 0;
    for (int heap = 0; heap < 255; heap++) begin
      if (splitter[heap] <= key) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic reset_core(input int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);
  endtask

  task automatic start_enabled();
    @(negedge clk);
    core_reset_flag <= 1'b0;
    enable_core <= 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // Directed case: a batch whose rows all go to bucket 5
  task automatic quiesce_open_batch();
    beat_t beat;
    $display("case: quiesce with an open batch and no rows in flight");
    for (int index = 0; index < 4; index++) begin
      beat = make_beat(4, 0);
      for (int row = 0; row < 4; row++) begin
        beat.data[128*row +: 64] = key_for_bucket(8'd5);
      end
      send_beat(beat);
    end
    repeat (40) @(negedge clk);
    if (expected.size() != 0) begin
      fail("rows of the open batch still expected");
    end
    enable_core <= 1'b0;
    repeat (40) @(negedge clk);
    if (quiesce_ack) begin
      fail("quiesce acknowledge with the batch still open");
    end
    beat = make_beat(0, 1);
    send_beat(beat);
    wait_idle();
    repeat (4) @(negedge clk);
    if (!quiesce_ack) begin
      fail("no quiesce acknowledge after the batch closed with enable low");
    end
    enable_core <= 1'b1;
    repeat (4) @(negedge clk);
    if (quiesce_ack) begin
      fail("quiesce acknowledge still high after enable was set");
    end
  endtask

  // Directed case: first beat accepted in the cycle enable is first seen low
  task automatic quiesce_race();
    beat_t beat;
    $display("case: first beat in the cycle enable falls");
    wait (s_axis_tready);
    @(negedge clk);
    if (!s_axis_tready) begin
      fail("tready dropped with no cause");
    end
    beat = make_beat(2, 0);
    s_axis_tdata <= beat.data;
    s_axis_tkeep <= beat.keep;
    s_axis_tlast <= 1'b0;
    s_axis_tvalid <= 1'b1;
    enable_core <= 1'b0;
    @(negedge clk);
    s_axis_tvalid <= 1'b0;
    if (!batch_open) begin
      fail("race beat was not accepted");
    end
    repeat (30) @(negedge clk);
    if (quiesce_ack) begin
      fail("quiesce acknowledge with the race batch open");
    end
    send_batch(3, 1);
    wait_idle();
    repeat (3) @(negedge clk);
    if (!quiesce_ack) begin
      fail("no quiesce acknowledge after the race batch closed");
    end
    enable_core <= 1'b1;
    repeat (3) @(negedge clk);
  endtask

  function automatic logic [63:0] key_for_bucket(input logic [7:0] bucket);
    for (int attempt = 0; attempt < 100000; attempt++) begin
      logic [63:0] key = {$urandom, $urandom};
      if (tree_walk(key) == bucket) begin
        return key;
      end
    end
    return '0;
  endfunction

  // Stalls placed at every stage of one burst, rows of different paths back to back
  task automatic timed_stalls();
    $display("case: stalls timed on every stage");
    for (int offset = 0; offset < 16; offset++) begin
      for (int length = 1; length <= 3; length++) begin
        int start;
        stall_percent = 0;
        wait_idle();
        @(negedge clk);
        start = cycle;
        stall_from = start + offset;
        stall_to = start + offset + length;
        send_batch(6, 0);
        wait_idle();
        stall_from = -1;
        stall_to = -1;
      end
    end
  endtask

  task automatic random_traffic(input int batches, input int stall, input int valid);
    stall_percent = stall;
    valid_percent = valid;
    // Next batch is offered right behind the tlast beat
    for (int index = 0; index < batches; index++) begin
      send_batch($urandom_range(1, 40), 1);
    end
    wait_idle();
    stall_percent = 0;
    valid_percent = 100;
  endtask

  // Full beats back to back with no stall must keep every lane busy
  task automatic peak_rate();
    int rows;
    real rate;
    $display("case: peak rate");
    stall_percent = 0;
    valid_percent = 100;
    auto_done = 0;
    send_batch(240, 0);
    wait (end_seen);
    rows = batch_rows_out;
    rate = real'(rows) / real'((last_out_cycle - first_out_cycle + 1) * LANES);
    $display("LANES %0d: peak %0d rows in %0d cycles, %.3f rows per lane and cycle",
             LANES, rows, last_out_cycle - first_out_cycle + 1, rate);
    if (rate < 0.99) begin
      fail("peak rate below one row per lane and cycle");
    end
    auto_done = 1;
    wait_idle();
  endtask

  // Reset in mid-traffic, then a beat in the first cycle tready allows
  task automatic reset_mid_traffic();
    int sent = 0;
    $display("case: core reset in mid-traffic");
    auto_done = 0;
    stall_percent = 30;
    fork
      begin
        for (int index = 0; index < 30; index++) begin
          send_beat(make_beat(4, 0));
        end
      end
      begin
        repeat (25) @(negedge clk);
      end
    join_any
    disable fork;
    s_axis_tvalid <= 1'b0;
    reset_core(6);
    stall_percent = 0;
    repeat (10) @(negedge clk);
    if (s_axis_tready) begin
      fail("tready high after reset before the flag was cleared");
    end
    auto_done = 1;
    core_reset_flag <= 1'b0;
    send_batch(5, 1);
    wait_idle();
  endtask

  task automatic check_sorted_tree();
    int mismatches = 0;
    for (int index = 0; index < 2000; index++) begin
      logic [63:0] key = pick_key();
      if (tree_walk(key) != count_not_above(key)) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("sorted tree walk differs from the splitter count for %0d keys", mismatches));
    end
  endtask

  initial begin
    for (int index = 0; index < 256; index++) begin
      bucket_hits[index] = 0;
    end

    repeat (6) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);

    load_random_splitters();
    start_enabled();

    peak_rate();
    timed_stalls();
    random_traffic(20, 0, 100);
    random_traffic(20, 40, 70);
    random_traffic(10, 80, 100);
    quiesce_open_batch();
    quiesce_race();
    reset_mid_traffic();

    // Splitters written as a search tree, in reset idle state
    wait_idle();
    enable_core <= 1'b0;
    repeat (4) @(negedge clk);
    load_sorted_splitters();
    check_sorted_tree();
    enable_core <= 1'b1;
    repeat (4) @(negedge clk);
    random_traffic(10, 20, 90);
    timed_stalls();

    repeat (20) @(negedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d rows never left the lanes", expected.size()));
    end
    for (int level = 5; level <= 7; level++) begin
      if (hazard_stalls[level] == 0) begin
        fail($sformatf("no stall with rows in both stages of level %0d", level));
      end
    end
    begin
      int buckets_seen = 0;
      for (int index = 0; index < 256; index++) begin
        if (bucket_hits[index] != 0) begin
          buckets_seen++;
        end
      end
      $display("LANES %0d: %0d rows, %0d groups, %0d batches, %0d buckets seen, %0d stall cycles",
               LANES, rows_checked, groups_checked, batches_done, buckets_seen, stall_cycles);
      $display("LANES %0d: stalls with two rows at levels 5, 6, 7: %0d %0d %0d, %0d errors",
               LANES, hazard_stalls[5], hazard_stalls[6], hazard_stalls[7], errors);
    end
    if (errors != 0) begin
      $fatal(1, "search_tb FAIL");
    end
    $display("search_tb PASS");
    $finish;
  end

endmodule
