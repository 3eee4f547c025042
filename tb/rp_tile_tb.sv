// Self-checking top-level testbench of rp_tile
`timescale 1ns/1ps

module rp_tile_tb;

  // Constants
  localparam int          FAR         = 1 << 30;
  localparam realtime     SAMPLE_LEAD = 0.02;
  localparam realtime     RING_HALF   = 5.0;
  // Ring edges fall 3 ps off the 5 ps grid of core events, so no ring step
  // shares a time step with a core step.
  localparam realtime     RING_PHASE  = 3.103;

  // Reader delay D: clk edges from the edge that writes a fill's last row into
  // its bank to the edge after which the fill's first beat is presented, with an
  // idle reader and output. The Bucket engine document gives it under Fills and
  // the window.
  localparam int          READER_DELAY = 6;

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL  = 16'h0001;
  localparam logic [15:0] ADDR_STATUS   = 16'h0002;
  localparam logic [15:0] ADDR_SNAPSHOT = 16'h0003;
  localparam logic [15:0] ADDR_COUNTER  = 16'h0010;
  localparam logic [15:0] ADDR_SPLITTER = 16'h0100;

  localparam logic [1:0]  ST_OK      = 2'd0;
  localparam logic [1:0]  ST_BUSY    = 2'd1;
  localparam logic [1:0]  ST_REFUSED = 2'd2;

  localparam logic [2:0]  ALLOW_OK      = 3'b001;
  localparam logic [2:0]  ALLOW_BUSY    = 3'b010;
  localparam logic [2:0]  ALLOW_REFUSED = 3'b100;

  localparam int          CH_FREE    = 0;
  localparam int          CH_BUSY    = 1;
  localparam int          CH_UNKNOWN = 2;

  localparam int          GEN_UNIFORM = 0;
  localparam int          GEN_PEAK    = 1;
  localparam int          GEN_RANDOM  = 2;

  localparam int          OUT_ALWAYS = 0;
  localparam int          OUT_NEVER  = 1;
  localparam int          OUT_RANDOM = 2;

  localparam logic [1:0]  KEY_VALUE  = 2'd0;
  localparam logic [1:0]  KEY_BUCKET = 2'd1;
  localparam logic [1:0]  KEY_RANGE  = 2'd2;

  localparam int          OP_ONCE      = 0;
  localparam int          OP_OK        = 1;
  localparam int          OP_PATIENT   = 2;
  localparam int          OP_POLL      = 3;
  localparam int          OP_COUNTERS  = 4;
  localparam int          OP_SPLITTERS = 5;
  localparam int          OP_WAIT_ID   = 6;

  localparam int          SPLIT_RANDOM = 0;
  localparam int          SPLIT_SORTED = 1;
  localparam int          SPLIT_EVEN   = 2;
  localparam int          SPLIT_ODD    = 3;

  localparam int          WAIT_BATCHES = 0;
  localparam int          WAIT_DRAINED = 1;
  localparam int          WAIT_IDLE    = 2;
  localparam int          WAIT_FILL    = 3;

  // Ports
  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  wire  [511:0] m_axis_tdata;
  wire  [63:0]  m_axis_tkeep;
  wire  [9:0]   m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready;
  logic         ring_in_valid;
  logic [95:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [95:0]  ring_out_data;
  logic         scan_en;
  logic [16:0]  scan_in;
  wire  [16:0]  scan_out;

  rp_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control
  string       test_name;
  int          seed;
  realtime     clk_half;
  realtime     watchdog_ns;
  int          errors;
  logic [63:0] prng;
  logic [63:0] prng_gen;
  logic [63:0] prng_drive;
  logic [63:0] prng_ring;

  // Core side
  int          cyc;
  bit          core_checks_on;
  bit          rst_n_next;
  int          core_e1;
  int          core_r1;
  bit          core_rst_active;
  bit          reset_drops_input;
  bit          reset_cancels_offer;

  // Input driver
  typedef struct packed {
    logic         probe;
    logic         last;
    logic [2:0]   rows;
    logic [511:0] data;
  } beat_t;

  // A pushed beat names each row's key by value, by bucket or by range, and
  // the driver makes the rows when it offers the beat.
  typedef struct packed {
    logic             probe;
    logic             last;
    logic [2:0]       rows;
    logic [3:0][1:0]  kind;
    logic [3:0][64:0] lo;
    logic [3:0][64:0] hi;
  } spec_t;

  spec_t       in_q[$];
  spec_t       push_spec;
  spec_t       next_spec;
  beat_t       in_beat;
  bit          in_offering;
  int          in_gap_pct;
  bit          in_garbage;
  logic [63:0] row_serial;

  // Generator
  int          gen_mode;
  int          gen_left;
  int          gen_index;
  bit          gen_tlast;
  int          gen_partial_pct;
  int          gen_hot_pct;
  logic [64:0] hot_lo [0:15];
  logic [64:0] hot_hi [0:15];
  int          hot_count;

  // Output ready
  int          out_mode;
  int          out_pct;

  // Splitters
  logic [63:0] split_model  [0:254];
  logic [63:0] split_target [0:254];
  logic [63:0] split_sorted [0:254];
  logic [63:0] split_low    [0:254];
  bit          split_is_sorted;

  // Scoreboard
  logic [127:0] bucket_rows [0:255][$];
  int           plan_total [0:255];
  int           rows_pending;
  bit           batch_open;
  bit           batch_tlast_seen;
  int           batch_partials;
  int           batch_first_cyc;
  int           batch_end_cyc;
  int           batch_beats;
  int           batches_done;
  bit           marker_expected;
  int           markers_seen;
  bit           fill_active;
  int           fill_bucket;
  int           fill_rows;
  int           fill_beat;
  bit           fill_full;
  longint       cnt [0:4];
  longint       stall_slack;
  bit           m_hold_pending;
  bit           m_idle_known;
  logic [586:0] m_hold_beat;
  bit           m_prev_valid;
  bit           m_prev_accepted;
  int           m_beat_since;
  int           out_beats;
  int           last_accept_cyc;
  int           probe_accept_cyc;
  int           fill_start_cyc [0:255];
  int           fill_first_seen [0:255];
  int           fill_end_cyc [0:255];
  int           peak_from_beat;
  int           peak_to_beat;
  int           peak_t0;
  int           peak_t1;
  int           peak_out_beats;
  bit           tready_seen;
  int           tready_low_samples;

  // Ring side
  typedef struct packed {
    logic [95:0] flit;
    logic [31:0] id;
    logic        retry;
  } ring_item_t;

  int          ring_cyc;
  bit          ring_checks_on;
  bit          ring_rst_next;
  int          ring_f1;
  int          ring_g1;
  ring_item_t  ring_q[$];
  int          ring_next_id;
  int          ring_bg_pct;
  bit          ring_bg_ours;
  bit          sent_valid [0:3];
  logic [95:0] sent_flit  [0:3];
  int          sent_id    [0:3];
  bit          sent_ours  [0:3];
  bit          sent_retry [0:3];
  int          res_state  [int];
  logic [1:0]  res_status [int];
  logic [63:0] res_data   [int];
  int          res_sent_k [int];

  // Register model
  int          lanes;
  bit          enable_model;
  int          enable_inflight;
  int          clear_inflight;
  realtime     enable_grace_until;
  int          enable_change_k;
  bit          core_flag_model;
  bit          core_flag_unknown;
  int          core_flag_change_k;
  int          batch_change_k;
  int          refuse_until_k;
  int          armed_from_k;
  int          core_quiet_from_k;
  int          ring_quiet_from_k;
  int          last_reset_k;
  int          core_reset_seen_k;
  int          flop_start_k;
  int          snap_start_k;
  int          clear_start_k;
  longint      snap_lo [0:4];
  longint      snap_hi [0:4];
  bit          snap_pending;
  longint      counts_hist [0:31][0:4];
  bit          batch_open_hist [0:31];

  // Agents
  bit          op_pending;
  int          op_kind;
  bit          op_write;
  logic [15:0] op_addr;
  logic [63:0] op_data;
  logic [1:0]  op_status;
  logic [63:0] op_rdata;
  bit          op_answered;
  bit          wait_pending;
  int          wait_kind;
  int          wait_arg;
  int          wait_limit;

  event        core_sampled;
  event        ring_sampled;
  event        ring_driven;
  // Messages
  function automatic void finish_fail();
    $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $fatal(1, "testbench failed");
  endfunction

  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL: %s (at %0t ps, clk edge %0d, ring edge %0d)", msg, $realtime, cyc, ring_cyc);
  endfunction

  function automatic void note(string msg);
    $display("[%0t ps, clk %0d] %s", $realtime, cyc, msg);
  endfunction

  // Random numbers, one stream for each process so that runs repeat exactly
  // splitmix64: each stream advances its state and returns a mixed value
  function automatic logic [63:0] mix(logic [63:0] state);
    logic [63:0] z;
    z = state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] rand64();
    prng = prng + 64'h9E37_79B9_7F4A_7C15;
    return mix(prng);
  endfunction

  function automatic logic [63:0] gen_rand();
    prng_gen = prng_gen + 64'h9E37_79B9_7F4A_7C15;
    return mix(prng_gen);
  endfunction

  function automatic logic [63:0] drive_rand();
    prng_drive = prng_drive + 64'h9E37_79B9_7F4A_7C15;
    return mix(prng_drive);
  endfunction

  function automatic logic [63:0] ring_rand();
    prng_ring = prng_ring + 64'h9E37_79B9_7F4A_7C15;
    return mix(prng_ring);
  endfunction

  function automatic int below(logic [63:0] r, int n);
    if (n <= 0)
      return 0;
    return int'(r % 64'(n));
  endfunction

  function automatic int rand_below(int n);
    return below(rand64(), n);
  endfunction

  function automatic bit chance(int pct);
    return rand_below(100) < pct;
  endfunction

  // Tree walk
  function automatic logic [7:0] tree_walk(logic [63:0] key);
    int          node;
    logic [7:0]  path;
    bit          right;
    node = 0;
    path = 8'd0;
    for (int level = 0; level < 8; level++) begin
      right = key >= split_model[(1 << level) - 1 + node];
      path  = {path[6:0], right};
      node  = 2 * node + int'(right);
    end
    return path;
  endfunction

  // Key ranges
  function automatic logic [63:0] key_in_range(logic [64:0] lo, logic [64:0] hi);
    logic [64:0] span;
    logic [64:0] offset;
    logic [64:0] key;
    logic [63:0] pick;
    span   = hi - lo;
    pick   = gen_rand();
    offset = {1'b0, gen_rand()} % span;
    if (pick[3:0] == 4'd0)
      offset = 65'd0;
    else if (pick[3:0] == 4'd1)
      offset = span - 65'd1;
    key = lo + offset;
    return key[63:0];
  endfunction

  function automatic void bucket_range(int bucket, output logic [64:0] lo, output logic [64:0] hi);
    lo = (bucket == 0)   ? 65'd0 : {1'b0, split_sorted[bucket - 1]};
    hi = (bucket == 255) ? {1'b1, 64'd0} : {1'b0, split_sorted[bucket]};
  endfunction

  function automatic void key_range(logic [63:0] key, output logic [64:0] lo, output logic [64:0] hi);
    int          node;
    logic [63:0] splitter;
    node = 0;
    lo   = 65'd0;
    hi   = {1'b1, 64'd0};
    for (int level = 0; level < 8; level++) begin
      splitter = split_model[(1 << level) - 1 + node];
      if (key >= splitter) begin
        if ({1'b0, splitter} > lo)
          lo = {1'b0, splitter};
        node = 2 * node + 1;
      end else begin
        if ({1'b0, splitter} < hi)
          hi = {1'b0, splitter};
        node = 2 * node;
      end
    end
  endfunction

  function automatic logic [63:0] key_for_bucket(int bucket);
    logic [64:0] lo;
    logic [64:0] hi;
    bucket_range(bucket, lo, hi);
    return key_in_range(lo, hi);
  endfunction

  function automatic void hot_add_bucket(int bucket);
    bucket_range(bucket, hot_lo[hot_count], hot_hi[hot_count]);
    hot_count++;
  endfunction

  function automatic void hot_add_key(logic [63:0] key);
    key_range(key, hot_lo[hot_count], hot_hi[hot_count]);
    hot_count++;
  endfunction

  function automatic logic [63:0] hot_key();
    int i;
    i = below(gen_rand(), hot_count);
    return key_in_range(hot_lo[i], hot_hi[i]);
  endfunction

  // Splitter sets
  function automatic void place_sorted_splitters();
    for (int level = 0; level < 8; level++)
      for (int node = 0; node < (1 << level); node++)
        split_target[(1 << level) - 1 + node] = split_sorted[((2 * node + 1) << (7 - level)) - 1];
  endfunction

  function automatic void make_sorted_splitters();
    for (int i = 0; i < 255; i++)
      split_sorted[i] = (64'(i + 1) << 56) + (rand64() >> 10) - 64'h0020_0000_0000_0000;
    place_sorted_splitters();
  endfunction

  // Sorted splitters with random even low bits, or the complement of the last
  // even set's low bits, so that the two sets hold bits 0 to 55 of every
  // splitter at both values
  function automatic void make_parity_splitters(bit odd);
    for (int i = 0; i < 255; i++) begin
      if (!odd)
        split_low[i] = rand64() & 64'h00FF_FFFF_FFFF_FFFE;
      split_sorted[i] = (64'(i + 1) << 56) | (odd ? ~split_low[i] & 64'h00FF_FFFF_FFFF_FFFF : split_low[i]);
    end
    place_sorted_splitters();
  endfunction

  function automatic void make_random_splitters();
    for (int h = 0; h < 255; h++)
      split_target[h] = rand64();
  endfunction

  // Rows and beats
  function automatic logic [127:0] make_row(logic [63:0] key);
    row_serial++;
    return {16'hC3A5, row_serial[47:0], key};
  endfunction

  function automatic logic [63:0] keep_of(int rows);
    logic [63:0] keep;
    keep = 64'd0;
    for (int i = 0; i < rows; i++)
      keep[16 * i +: 16] = 16'hFFFF;
    return keep;
  endfunction

  function automatic beat_t build_beat(spec_t spec);
    beat_t       b;
    logic [63:0] key;
    b.probe = spec.probe;
    b.last  = spec.last;
    b.rows  = spec.rows;
    b.data  = '0;
    for (int i = 0; i < 4; i++) begin
      if (i < int'(spec.rows)) begin
        case (spec.kind[i])
          KEY_BUCKET: key = key_for_bucket(int'(spec.lo[i][7:0]));
          KEY_RANGE:  key = key_in_range(spec.lo[i], spec.hi[i]);
          default:    key = spec.lo[i][63:0];
        endcase
        b.data[128 * i +: 128] = make_row(key);
      end else if (in_garbage) begin
        b.data[128 * i +: 128] = {gen_rand(), gen_rand()};
      end
    end
    return b;
  endfunction

  function automatic void spec_bucket(int i, int bucket);
    push_spec.kind[i] = KEY_BUCKET;
    push_spec.lo[i]   = 65'(bucket);
  endfunction

  function automatic void spec_key(int i, logic [63:0] key);
    push_spec.kind[i] = KEY_VALUE;
    push_spec.lo[i]   = {1'b0, key};
  endfunction

  function automatic void spec_range(int i, logic [64:0] lo, logic [64:0] hi);
    push_spec.kind[i] = KEY_RANGE;
    push_spec.lo[i]   = lo;
    push_spec.hi[i]   = hi;
  endfunction

  function automatic void push_spec_beat(int rows, bit last, bit probe);
    push_spec.rows  = 3'(rows);
    push_spec.last  = last;
    push_spec.probe = probe;
    for (int i = 0; i < rows; i++)
      if (push_spec.kind[i] == KEY_BUCKET)
        plan_total[push_spec.lo[i][7:0]]++;
    in_q.push_back(push_spec);
  endfunction

  function automatic void push_buckets(int rows, int b0, int b1, int b2, int b3, bit last);
    spec_bucket(0, b0);
    spec_bucket(1, b1);
    spec_bucket(2, b2);
    spec_bucket(3, b3);
    push_spec_beat(rows, last, 1'b0);
  endfunction

  function automatic void push_random_keys(int rows, bit last);
    for (int i = 0; i < rows; i++)
      spec_key(i, rand64());
    push_spec_beat(rows, last, 1'b0);
  endfunction

  function automatic void push_bucket_rows(int bucket, int count, bit last);
    int rows;
    while (count > 0) begin
      rows = (count > 4) ? 4 : count;
      for (int i = 0; i < rows; i++)
        spec_bucket(i, bucket);
      count -= rows;
      push_spec_beat(rows, last && count == 0, 1'b0);
    end
  endfunction

  // Rows of the listed buckets, four a beat; the last beat may be the probe
  function automatic void push_bucket_list(int buckets [$], bit probe);
    int rows;
    int index;
    index = 0;
    while (index < buckets.size()) begin
      rows = buckets.size() - index;
      if (rows > 4)
        rows = 4;
      for (int i = 0; i < rows; i++)
        spec_bucket(i, buckets[index + i]);
      index += rows;
      push_spec_beat(rows, 1'b0, probe && index == buckets.size());
    end
  endfunction

  function automatic void push_range_rows(logic [64:0] lo, logic [64:0] hi, int count);
    int rows;
    while (count > 0) begin
      rows = (count > 4) ? 4 : count;
      for (int i = 0; i < rows; i++)
        spec_range(i, lo, hi);
      count -= rows;
      push_spec_beat(rows, 1'b0, 1'b0);
    end
  endfunction

  function automatic void push_empty(bit last);
    push_spec_beat(0, last, 1'b0);
  endfunction

  // Bank of the row that takes a bucket's count, from the slot mapping of the
  // Bucket engine document: beat k of bucket b lies in group (b + k) mod 4,
  // row r in bank r of that group.
  function automatic int slot_bank(int bucket, int count);
    int slot;
    slot = count % 16;
    return 4 * ((bucket + slot / 4) % 4) + slot % 4;
  endfunction

  // The planned counts restart from the rows still inside, at a quiet input
  function automatic void plan_from_scoreboard();
    for (int b = 0; b < 256; b++)
      plan_total[b] = bucket_rows[b].size();
  endfunction

  // A bucket whose next row lands in the given bank
  function automatic int bucket_for_bank(int bank, int avoid0, int avoid1, int avoid2);
    int candidates [$];
    for (int bucket = 0; bucket < 256; bucket++)
      if (slot_bank(bucket, plan_total[bucket]) == bank && bucket != avoid0 && bucket != avoid1 && bucket != avoid2)
        candidates.push_back(bucket);
    if (candidates.size() == 0)
      return rand_below(256);
    return candidates[rand_below(candidates.size())];
  endfunction

  function automatic bit bucket_in(int bucket, int list [$]);
    foreach (list[i])
      if (list[i] == bucket)
        return 1'b1;
    return 1'b0;
  endfunction

  // A bucket whose next rows all land in the given banks without filling it,
  // so that no fill becomes due; -1 when there is none
  function automatic int open_bucket(logic [15:0] banks, int rows, int avoid [$]);
    int  candidates [$];
    bit  fits;
    for (int bucket = 0; bucket < 256; bucket++) begin
      fits = plan_total[bucket] % 16 + rows <= 15 && !bucket_in(bucket, avoid);
      for (int n = 0; n < rows; n++)
        if (!banks[slot_bank(bucket, plan_total[bucket] + n)])
          fits = 1'b0;
      if (fits)
        candidates.push_back(bucket);
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[rand_below(candidates.size())];
  endfunction

  function automatic void push_bank_collision(int bank, bit last);
    int b0;
    int b1;
    int b2;
    b0 = bucket_for_bank(bank, -1, -1, -1);
    b1 = bucket_for_bank(bank, b0, -1, -1);
    b2 = bucket_for_bank(bank, b0, b1, -1);
    push_buckets(4, b0, b1, b2, bucket_for_bank(bank, b0, b1, b2), last);
  endfunction

  // Generator
  function automatic void gen_begin(int mode, int beats, bit tlast);
    gen_mode  = mode;
    gen_index = 0;
    gen_tlast = tlast;
    gen_left  = beats;
  endfunction

  function automatic beat_t gen_next();
    beat_t       b;
    int          rows;
    int          bucket;
    logic [15:0] banks;
    logic [63:0] draw;
    logic [63:0] key;
    logic [63:0] plain;
    draw = gen_rand();
    rows = 4;
    if (gen_mode == GEN_RANDOM && gen_partial_pct != 0 && below(draw, 100) < gen_partial_pct)
      rows = below(draw >> 16, 4);
    b.probe = 1'b0;
    b.rows  = 3'(rows);
    b.data  = '0;
    banks   = 16'd0;
    for (int i = 0; i < rows; i++) begin
      draw  = gen_rand();
      plain = gen_rand();
      if (gen_mode == GEN_UNIFORM)
        key = key_for_bucket(below(draw, 256));
      else if (gen_mode == GEN_PEAK)
        key = key_for_bucket(4 * (gen_index % 64) + i);
      else if (hot_count != 0 && below(draw, 100) < gen_hot_pct)
        key = hot_key();
      else if (split_is_sorted)
        key = key_for_bucket(below(draw >> 16, 256));
      else
        key = plain;
      b.data[128 * i +: 128] = make_row(key);
      bucket = int'(tree_walk(key));
      if (gen_mode == GEN_PEAK) begin
        if (banks[slot_bank(bucket, plan_total[bucket])] || plan_total[bucket] >= 15)
          fail($sformatf("peak beat %0d: row %0d of bucket %0d meets another row's bank or fills its bucket",
                         gen_index, i, bucket));
        banks[slot_bank(bucket, plan_total[bucket])] = 1'b1;
      end
      plan_total[bucket]++;
    end
    if (in_garbage)
      for (int i = rows; i < 4; i++)
        b.data[128 * i +: 128] = {gen_rand(), gen_rand()};
    gen_left--;
    gen_index++;
    b.last = gen_tlast && gen_left == 0;
    return b;
  endfunction

  // Register model: windows
  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int quiet_from_k();
    return max2(core_quiet_from_k, ring_quiet_from_k);
  endfunction

  // A handshake started at ring edge start: busy for the first two cycles, done
  // after twelve, unknown around resets.
  function automatic int channel_state(int k, int start);
    if (k < quiet_from_k())
      return CH_UNKNOWN;
    if (start > last_reset_k && k - start <= 2)
      return CH_BUSY;
    if (k - start >= 12 || start <= last_reset_k)
      return CH_FREE;
    return CH_UNKNOWN;
  endfunction

  function automatic logic [2:0] channel_allow(int k, int start);
    case (channel_state(k, start))
      CH_FREE: return ALLOW_OK;
      CH_BUSY: return ALLOW_BUSY;
      default: return ALLOW_OK | ALLOW_BUSY;
    endcase
  endfunction

  function automatic bit refused_sure(int k);
    return enable_model || batch_open_hist[k & 31] || k <= refuse_until_k;
  endfunction

  function automatic bit armed_sure(int k);
    return !refused_sure(k) && k >= armed_from_k && k >= quiet_from_k() && k >= batch_change_k + 12;
  endfunction

  function automatic bit start_allowed();
    return (enable_model || enable_inflight > 0 || $realtime < enable_grace_until)
        && (!core_flag_model || clear_inflight > 0 || core_flag_unknown);
  endfunction

  // Register model: expected answer
  function automatic void ring_expect(int k, bit write, logic [15:0] addr, logic [63:0] wdata,
                                      output logic [2:0] allow, output logic [63:0] value,
                                      output logic [63:0] mask);
    int h;
    allow = ALLOW_REFUSED;
    value = 64'd0;
    mask  = '1;
    if (addr == ADDR_ID) begin
      if (!write) begin
        allow = ALLOW_OK;
        value = {48'd0, 8'h01, 8'(lanes)};
        if (lanes == 0)
          mask[7:0] = 'h00;
      end
    end else if (addr == ADDR_CONTROL) begin
      if (!write) begin
        allow = ALLOW_OK;
        value = {63'd0, enable_model};
      end else if (wdata[0]) begin
        allow = channel_allow(k, flop_start_k);
      end else begin
        allow = ALLOW_OK;
      end
    end else if (addr == ADDR_STATUS) begin
      if (!write) begin
        allow = ALLOW_OK;
        value[0] = core_flag_model;
        if (core_flag_unknown || k < core_flag_change_k + 6 || k < quiet_from_k())
          mask[0] = 1'b0;
        value[1] = !enable_model && !batch_open_hist[k & 31];
        if (k < enable_change_k + 6 || k < batch_change_k + 6 || k < quiet_from_k())
          mask[1] = 1'b0;
        value[2] = armed_sure(k);
        if (!refused_sure(k) && !armed_sure(k))
          mask[2] = 1'b0;
      end else if (wdata[0]) begin
        allow = channel_allow(k, clear_start_k);
      end else begin
        allow = ALLOW_OK;
      end
    end else if (addr == ADDR_SNAPSHOT) begin
      if (!write) begin
        allow = ALLOW_OK;
        value[0] = channel_state(k, snap_start_k) == CH_BUSY;
        if (channel_state(k, snap_start_k) == CH_UNKNOWN)
          mask[0] = 1'b0;
      end else begin
        allow = channel_allow(k, snap_start_k);
      end
    end else if (addr >= ADDR_COUNTER && addr <= ADDR_COUNTER + 16'd4) begin
      mask = 64'd0;
      if (!write)
        allow = channel_allow(k, snap_start_k);
    end else if (addr >= ADDR_SPLITTER && addr <= ADDR_SPLITTER + 16'd254) begin
      if (write) begin
        h = int'(addr) - int'(ADDR_SPLITTER);
        if (refused_sure(k)) begin
          allow = ALLOW_REFUSED;
        end else begin
          allow = (h < 31) ? channel_allow(k, flop_start_k) : ALLOW_OK;
          if (!armed_sure(k))
            allow = allow | ALLOW_REFUSED;
        end
      end
    end
  endfunction

  function automatic void check_counter(int index, logic [63:0] value);
    longint slack;
    slack = (index == 4) ? stall_slack : 0;
    if (value[63:48] != 16'd0 || longint'(value) < snap_lo[index] - slack || longint'(value) > snap_hi[index] + slack)
      fail($sformatf("counter 0x%0h read %0d, expected %0d to %0d", 'h10 + index, value, snap_lo[index], snap_hi[index]));
    snap_lo[index] = longint'(value);
    snap_hi[index] = longint'(value);
  endfunction

  // Register model: effect of an accepted request
  function automatic void ring_apply(int k, bit write, logic [15:0] addr, logic [63:0] wdata, logic [63:0] rdata);
    int  h;
    bit  was_enabled;
    if (addr == ADDR_ID && !write && lanes == 0) begin
      if (rdata[7:0] < 8'd2 || rdata[7:0] > 8'd4)
        fail($sformatf("ID reports %0d lanes", rdata[7:0]));
      lanes = int'(rdata[7:0]);
    end else if (addr == ADDR_CONTROL && write) begin
      was_enabled     = enable_model;
      enable_model    = wdata[0];
      enable_change_k = k;
      if (was_enabled && !wdata[0]) begin
        refuse_until_k = k + 1;
        armed_from_k   = max2(armed_from_k, k + 12);
      end
    end else if (addr == ADDR_STATUS && write && wdata[0]) begin
      clear_start_k      = k;
      core_flag_change_k = k;
      if (core_rst_active || k < quiet_from_k()) begin
        core_flag_unknown = 1'b1;
      end else begin
        core_flag_model   = 1'b0;
        core_flag_unknown = 1'b0;
      end
    end else if (addr == ADDR_SNAPSHOT && write) begin
      snap_start_k = k;
      snap_pending = 1'b1;
      for (int i = 0; i < 5; i++) begin
        snap_lo[i] = (core_reset_seen_k >= k - 1) ? 0 : counts_hist[(k - 1) & 31][i];
        snap_hi[i] = cnt[i];
      end
    end else if (addr == ADDR_SNAPSHOT && !write) begin
      if (!rdata[0] && k > snap_start_k + 2)
        snap_pending = 1'b0;
    end else if (addr >= ADDR_COUNTER && addr <= ADDR_COUNTER + 16'd4 && !write) begin
      check_counter(int'(addr) - int'(ADDR_COUNTER), rdata);
    end else if (addr >= ADDR_SPLITTER && addr <= ADDR_SPLITTER + 16'd254 && write) begin
      h = int'(addr) - int'(ADDR_SPLITTER);
      split_model[h] = wdata;
      if (h < 31)
        flop_start_k = k;
    end
  endfunction

  function automatic void ring_inflight_done(logic [95:0] flit);
    if (flit[86] && flit[79:64] == ADDR_CONTROL && flit[0])
      enable_inflight--;
    if (flit[86] && flit[79:64] == ADDR_STATUS && flit[0])
      clear_inflight--;
  endfunction

  function automatic void ring_dropped(int slot);
    ring_inflight_done(sent_flit[slot]);
    if (sent_id[slot] >= 0)
      res_state[sent_id[slot]] = 2;
  endfunction

  function automatic void ring_response(int k, int slot);
    logic [95:0] f;
    logic [95:0] o;
    logic [2:0]  allow;
    logic [63:0] value;
    logic [63:0] mask;
    logic [1:0]  status;
    ring_item_t  item;
    f = sent_flit[slot];
    o = ring_out_data;
    status = o[85:84];
    ring_inflight_done(f);
    if ($isunknown(o) || o[95:88] != 8'd0 || !o[87] || o[86] != f[86] || o[83:80] != 4'd0 || o[79:64] != f[79:64]) begin
      fail($sformatf("malformed response %h to request %h", o, f));
      if (sent_id[slot] >= 0)
        res_state[sent_id[slot]] = 2;
      return;
    end
    ring_expect(k, f[86], f[79:64], f[63:0], allow, value, mask);
    if (status == 2'd3 || !allow[status])
      fail($sformatf("%s of 0x%04h answered with status %0d, allowed set %b (OK, BUSY, REFUSED from bit 0)",
                     f[86] ? "write" : "read", f[79:64], status, allow));
    else if (f[86] && o[63:0] != f[63:0])
      fail($sformatf("write response to 0x%04h does not echo the data: %h", f[79:64], o[63:0]));
    else if (!f[86] && status == ST_OK && (o[63:0] & mask) != (value & mask))
      fail($sformatf("read of 0x%04h returned %h, expected %h under mask %h", f[79:64], o[63:0], value, mask));
    if (status == ST_OK)
      ring_apply(k, f[86], f[79:64], f[63:0], o[63:0]);
    if (sent_id[slot] >= 0) begin
      if (status == ST_BUSY && sent_retry[slot]) begin
        item.flit  = f;
        item.id    = 32'(sent_id[slot]);
        item.retry = 1'b1;
        ring_q.push_back(item);
      end else begin
        res_state[sent_id[slot]]  = 1;
        res_status[sent_id[slot]] = status;
        res_data[sent_id[slot]]   = o[63:0];
      end
    end
  endfunction

  function automatic void ring_model_reset(int k);
    enable_model       = 1'b0;
    enable_change_k    = k;
    enable_grace_until = $realtime + 5.0;
    snap_pending       = 1'b0;
    for (int i = 0; i < 5; i++) begin
      snap_lo[i] = 0;
      snap_hi[i] = (64'd1 << 48) - 1;
    end
  endfunction

  // Core model reset at edge A+1 of a core reset
  function automatic void core_model_reset();
    for (int b = 0; b < 256; b++) begin
      bucket_rows[b].delete();
      plan_total[b]   = 0;
    end
    rows_pending       = 0;
    batch_open         = 1'b0;
    batch_tlast_seen   = 1'b0;
    fill_active        = 1'b0;
    marker_expected    = 1'b1;
    batch_change_k     = ring_cyc;
    core_flag_model    = 1'b1;
    core_flag_unknown  = 1'b0;
    core_flag_change_k = ring_cyc;
    core_reset_seen_k  = ring_cyc;
    for (int i = 0; i < 5; i++) begin
      cnt[i] = 0;
      if (snap_pending) begin
        snap_lo[i] = 0;
        snap_hi[i] = 0;
      end else begin
        snap_lo[i] = 0;
        snap_hi[i] = (64'd1 << 48) - 1;
      end
    end
  endfunction

  // Input side of the scoreboard
  function automatic void end_batch();
    if (rows_pending != 0)
      fail($sformatf("end beat left with %0d rows of the batch still inside", rows_pending));
    batch_open       = 1'b0;
    batch_tlast_seen = 1'b0;
    batch_end_cyc    = cyc;
    batch_change_k   = ring_cyc;
    batches_done++;
  endfunction

  function automatic void accept_beat(beat_t b);
    logic [63:0]  key;
    logic [7:0]   bucket;
    if (!batch_open) begin
      if (!start_allowed())
        fail("a batch started while enable is clear or core_reset is set");
      batch_open      = 1'b1;
      batch_partials  = 0;
      batch_first_cyc = cyc;
      batch_beats     = 0;
      batch_change_k  = ring_cyc;
    end else if (batch_tlast_seen) begin
      fail("a beat transferred after the batch's tlast beat, before its end beat left");
    end
    for (int i = 0; i < int'(b.rows); i++) begin
      key    = b.data[128 * i +: 64];
      bucket = tree_walk(key);
      bucket_rows[bucket].push_back(b.data[128 * i +: 128]);
      rows_pending++;
    end
    cnt[0] += longint'(b.rows);
    if (b.last)
      batch_tlast_seen = 1'b1;
    batch_beats++;
    if (batch_beats == peak_from_beat)
      peak_t0 = cyc;
    if (batch_beats == peak_to_beat) begin
      peak_t1        = cyc;
      peak_out_beats = out_beats;
    end
    if (b.probe)
      probe_accept_cyc = cyc;
    last_accept_cyc = cyc;
  endfunction

  // Output side of the scoreboard
  function automatic void check_out_beat();
    logic [63:0]  keep;
    logic [63:0]  want_keep;
    logic [127:0] row;
    int           bucket;
    int           present;
    int           want;
    int           base;
    bit           last;
    bit           end_flag;
    keep    = m_axis_tkeep;
    present = int'(keep[0]) + int'(keep[16]) + int'(keep[32]) + int'(keep[48]);
    cnt[1] += longint'(present);
    if (m_axis_tlast && keep != 64'd0)
      cnt[2]++;
    if (m_axis_tuser[8])
      cnt[3]++;
    out_beats++;

    if (marker_expected) begin
      if (keep != 64'd0 || m_axis_tdata != 512'd0 || !m_axis_tlast || m_axis_tuser != 10'h200)
        fail($sformatf("first beat after a core reset is not the reset marker: tkeep %h tlast %b tuser %h",
                       keep, m_axis_tlast, m_axis_tuser));
      marker_expected = 1'b0;
      markers_seen++;
      return;
    end
    if (m_axis_tuser[9]) begin
      fail("reset marker without a core reset");
      return;
    end

    if (!fill_active) begin
      if (keep == 64'd0) begin
        if (m_axis_tuser != 10'h100 || m_axis_tdata != 512'd0 || !m_axis_tlast)
          fail($sformatf("beat with tkeep 0 is neither marker nor end beat: tlast %b tuser %h", m_axis_tlast, m_axis_tuser));
        else if (!batch_open || !batch_tlast_seen)
          fail("empty end beat before the batch's tlast beat");
        else if (rows_pending != 0)
          fail($sformatf("empty end beat while %0d rows remain", rows_pending));
        else if (batch_partials != 0)
          fail("empty end beat after a batch that left partial fills");
        end_batch();
        return;
      end
      bucket = int'(m_axis_tuser[7:0]);
      if (!batch_open)
        fail($sformatf("beat of bucket %0d with no batch open", bucket));
      if (bucket_rows[bucket].size() == 0) begin
        fail($sformatf("beat of bucket %0d, which holds no rows", bucket));
        return;
      end
      fill_active = 1'b1;
      fill_bucket = bucket;
      fill_full   = bucket_rows[bucket].size() >= 16;
      fill_rows   = fill_full ? 16 : bucket_rows[bucket].size();
      fill_beat   = 0;
      fill_start_cyc[bucket]  = cyc;
      fill_first_seen[bucket] = m_beat_since;
      if (!fill_full) begin
        batch_partials++;
        if (!batch_tlast_seen)
          fail($sformatf("partial fill of bucket %0d (%0d rows) before the batch's tlast", bucket, fill_rows));
      end
    end else if (int'(m_axis_tuser[7:0]) != fill_bucket) begin
      fail($sformatf("beat of bucket %0d inside the fill of bucket %0d", m_axis_tuser[7:0], fill_bucket));
      fill_active = 1'b0;
      return;
    end

    bucket = fill_bucket;
    base   = 4 * fill_beat;
    want   = fill_rows - base;
    if (want > 4)
      want = 4;
    want_keep = keep_of(want);
    if (keep != want_keep)
      fail($sformatf("bucket %0d beat %0d: tkeep %h, expected %h", bucket, fill_beat, keep, want_keep));
    for (int i = 0; i < want; i++) begin
      row = bucket_rows[bucket].pop_front();
      rows_pending--;
      if (m_axis_tdata[128 * i +: 128] != row)
        fail($sformatf("bucket %0d beat %0d position %0d: row %h, expected %h (bucket of the row sent: %0d)",
                       bucket, fill_beat, i, m_axis_tdata[128 * i +: 128], row,
                       tree_walk(m_axis_tdata[128 * i +: 64])));
    end
    last     = base + want == fill_rows;
    end_flag = last && !fill_full && rows_pending == 0;
    if (m_axis_tlast != last)
      fail($sformatf("bucket %0d beat %0d: tlast %b, expected %b", bucket, fill_beat, m_axis_tlast, last));
    if (m_axis_tuser[8] != end_flag)
      fail($sformatf("bucket %0d beat %0d: tuser[8] %b, expected %b", bucket, fill_beat, m_axis_tuser[8], end_flag));
    fill_beat++;
    if (last) begin
      fill_active         = 1'b0;
      fill_end_cyc[bucket] = cyc;
    end
    if (m_axis_tuser[8] && batch_open)
      end_batch();
  endfunction

  // Core side: drive at the falling edge
  function automatic void core_drive();
    bit          gap;
    bit          ready;
    logic [63:0] garbage;
    garbage = drive_rand();
    if (rst_n_next != rst_n) begin
      rst_n = rst_n_next;
      if (!rst_n) begin
        core_e1           = cyc;
        core_r1           = FAR;
        core_rst_active   = 1'b1;
        core_quiet_from_k = FAR;
        last_reset_k      = ring_cyc;
        if (reset_drops_input) begin
          in_q.delete();
          gen_left = 0;
        end
        if (reset_cancels_offer)
          in_offering = 1'b0;
      end else begin
        core_r1           = cyc;
        core_quiet_from_k = ring_cyc + 12;
      end
    end

    gap   = below(drive_rand(), 100) < in_gap_pct;
    ready = below(drive_rand(), 100) < out_pct;
    if (!in_offering && (in_q.size() != 0 || gen_left != 0)) begin
      if (!gap) begin
        if (in_q.size() != 0) begin
          next_spec = in_q.pop_front();
          in_beat   = build_beat(next_spec);
        end else begin
          in_beat = gen_next();
        end
        in_offering = 1'b1;
      end
    end
    s_axis_tvalid = in_offering;
    if (in_offering) begin
      s_axis_tdata = in_beat.data;
      s_axis_tkeep = keep_of(int'(in_beat.rows));
      s_axis_tlast = in_beat.last;
    end else if (in_garbage) begin
      s_axis_tdata = {8{garbage}};
      s_axis_tkeep = garbage;
      s_axis_tlast = garbage[63];
    end

    case (out_mode)
      OUT_ALWAYS: m_axis_tready = 1'b1;
      OUT_NEVER:  m_axis_tready = 1'b0;
      default:    m_axis_tready = ready;
    endcase
  endfunction

  // Core side: sample just before the rising edge
  function automatic void core_sample();
    bit s_accept;
    bit m_accept;
    bit in_reset_window;
    if (!core_checks_on && cyc >= core_e1 + 3)
      core_checks_on = 1'b1;
    in_reset_window = cyc >= core_e1 + 3 && cyc <= core_r1 + 2;
    s_accept = in_offering && s_axis_tready === 1'b1;
    m_accept = m_axis_tvalid === 1'b1 && m_axis_tready;
    if (m_axis_tvalid === 1'b1 && (!m_prev_valid || m_prev_accepted))
      m_beat_since = cyc;

    if (core_checks_on) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
        fail("s_axis_tready or m_axis_tvalid unknown after reset");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tkeep, m_axis_tlast, m_axis_tuser}))
        fail("m_axis control fields unknown while tvalid is high");

      if (in_reset_window) begin
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
          fail("s_axis_tready or m_axis_tvalid high while the core is in reset");
        s_accept = 1'b0;
        m_accept = 1'b0;
      end else if (s_axis_tready === 1'b1) begin
        if (batch_open && batch_tlast_seen)
          fail("s_axis_tready high after the batch's tlast beat, before its end beat left");
        else if (!batch_open && !start_allowed())
          fail("s_axis_tready high with no batch open while enable is clear or core_reset is set");
      end

      if (cyc == core_r1 + 3 && marker_expected && m_axis_tvalid !== 1'b1)
        fail("reset marker not presented from edge B+1");

      if (m_hold_pending && !core_rst_active) begin
        if (m_axis_tvalid !== 1'b1 || {m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast} !== m_hold_beat)
          fail("m_axis beat changed while tvalid was high and tready low");
      end

      // output register loads only when it presents a beat
      if (m_idle_known && !core_rst_active && m_axis_tvalid !== 1'b1 &&
          {m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast} !== m_hold_beat)
        fail("m_axis data outputs changed while tvalid was low");

      if (in_offering && s_axis_tready !== 1'b1 && !(cyc >= core_e1 + 2 && cyc <= core_r1 + 1))
        cnt[4]++;
      if (s_accept)
        accept_beat(in_beat);
      if (m_accept)
        check_out_beat();
    end

    m_prev_valid    = m_axis_tvalid === 1'b1;
    m_prev_accepted = m_accept;
    m_hold_pending  = core_checks_on && m_axis_tvalid === 1'b1 && !m_axis_tready;
    m_hold_beat     = {m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast};
    m_idle_known    = core_checks_on && !core_rst_active;
    tready_seen     = s_axis_tready === 1'b1;
    if (s_axis_tready !== 1'b1)
      tready_low_samples++;
    if (s_accept)
      in_offering = 1'b0;

    if (cyc == core_e1 + 2)
      core_model_reset();
    if (cyc == core_r1 + 2)
      core_rst_active = 1'b0;
    if (snap_pending)
      for (int i = 0; i < 5; i++)
        if (cnt[i] > snap_hi[i])
          snap_hi[i] = cnt[i];
  endfunction

  // Ring side: drive at the falling edge
  function automatic void background_flit(output bit valid, output logic [95:0] f, output bit ours);
    int          pick;
    int          which;
    logic [63:0] r;
    logic [15:0] addr;
    r     = ring_rand();
    pick  = below(ring_rand(), 100);
    valid = 1'b1;
    ours  = 1'b0;
    f     = {ring_rand(), r[31:0]};
    which = below(r >> 32, 7);
    if (pick < 35) begin
      f[95:88] = 8'(1 + below(r >> 40, 255));
      f[87]    = 1'b0;
      f[85:80] = 6'd0;
    end else if (pick < 60) begin
      f[87] = 1'b1;
    end else if (pick < 80 && ring_bg_ours) begin
      case (which)
        0: addr = ADDR_ID;
        1: addr = ADDR_CONTROL;
        2: addr = ADDR_STATUS;
        3: addr = ADDR_SNAPSHOT;
        4: addr = ADDR_SPLITTER + 16'(below(r >> 8, 255));
        5: addr = 16'h0004 + 16'(below(r >> 8, 12));
        default: addr = 16'h0200 + 16'(below(r >> 8, 16'hFE00));
      endcase
      f    = {8'd0, 1'b0, 1'b0, 2'd0, 4'd0, addr, 64'd0};
      ours = 1'b1;
    end else begin
      valid = 1'b0;
    end
  endfunction

  function automatic void ring_drive();
    ring_item_t  item;
    bit          background;
    bit          valid;
    bit          ours;
    bit          retry;
    int          id;
    int          slot;
    logic [95:0] f;
    if (ring_rst_next != ring_rst_n) begin
      ring_rst_n = ring_rst_next;
      if (!ring_rst_n) begin
        ring_f1           = ring_cyc;
        ring_g1           = FAR;
        ring_quiet_from_k = FAR;
        last_reset_k      = ring_cyc;
      end else begin
        ring_g1           = ring_cyc;
        ring_quiet_from_k = ring_cyc + 12;
      end
    end

    valid = 1'b0;
    ours  = 1'b0;
    retry = 1'b0;
    id    = -1;
    background = below(ring_rand(), 100) < ring_bg_pct;
    f          = {ring_rand(), prng_ring[63:32]};
    if (ring_rst_n && ring_q.size() != 0) begin
      item  = ring_q.pop_front();
      valid = 1'b1;
      ours  = item.flit[95:88] == 8'd0 && !item.flit[87];
      f     = item.flit;
      id    = int'(item.id);
      retry = item.retry;
      if (ours && f[86] && f[79:64] == ADDR_CONTROL && f[0])
        enable_inflight++;
      if (ours && f[86] && f[79:64] == ADDR_STATUS && f[0])
        clear_inflight++;
      if (id >= 0)
        res_sent_k[id] = ring_cyc;
    end else if (background) begin
      background_flit(valid, f, ours);
    end
    slot = ring_cyc & 3;
    sent_valid[slot] = valid;
    sent_flit[slot]  = f;
    sent_id[slot]    = id;
    sent_ours[slot]  = valid && ours;
    sent_retry[slot] = retry;
    ring_in_valid = valid;
    ring_in_data  = f;
  endfunction

  // Ring side: sample just before the rising edge
  function automatic void ring_sample();
    int          k;
    int          kin;
    int          slot;
    bit          must_idle;
    bit          may_drop;
    logic [95:0] want;
    k    = ring_cyc;
    kin  = k - 2;
    slot = kin & 3;
    for (int i = 0; i < 5; i++)
      counts_hist[k & 31][i] = cnt[i];
    batch_open_hist[k & 31] = batch_open;
    if (!ring_checks_on && k >= ring_f1 + 3)
      ring_checks_on = 1'b1;
    must_idle = k >= ring_f1 + 3 && k <= ring_g1 + 3;
    may_drop  = kin >= ring_f1 + 1 && kin <= ring_g1 + 1;

    if (ring_checks_on && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown after reset");
    if (ring_checks_on && must_idle && ring_out_valid !== 1'b0)
      fail("ring_out_valid high while the ring node is in reset");

    if (kin >= 0 && sent_valid[slot]) begin
      if (!ring_checks_on || must_idle || ring_out_valid !== 1'b1) begin
        if (ring_checks_on && !may_drop)
          fail($sformatf("flit %h sent at ring edge %0d did not come out", sent_flit[slot], kin));
        if (sent_ours[slot])
          ring_dropped(slot);
      end else if (sent_ours[slot]) begin
        ring_response(kin, slot);
      end else begin
        want = sent_flit[slot];
        if (!want[87])
          want[95:88] = want[95:88] - 8'd1;
        if (ring_out_data !== want)
          fail($sformatf("flit for another tile came out as %h, expected %h", ring_out_data, want));
      end
    end else if (ring_checks_on && ring_out_valid === 1'b1 && !must_idle) begin
      fail($sformatf("ring_out_valid high with no flit sent two cycles before (data %h)", ring_out_data));
    end

    if (k == ring_f1 + 2)
      ring_model_reset(k);
  endfunction

  // Processes
  task automatic core_loop();
    #(clk_half - SAMPLE_LEAD);
    forever begin
      core_sample();
      if (errors >= 8)
        finish_fail();
      -> core_sampled;
      @(negedge clk);
      cyc++;
      core_drive();
      #(clk_half - SAMPLE_LEAD);
    end
  endtask

  task automatic ring_loop();
    #(RING_PHASE - SAMPLE_LEAD);
    forever begin
      ring_sample();
      -> ring_sampled;
      @(negedge ring_clk);
      ring_cyc++;
      ring_drive();
      -> ring_driven;
      #(RING_HALF - SAMPLE_LEAD);
    end
  endtask

  // Waiting
  task automatic wait_core(int n);
    repeat (n) @(core_sampled);
  endtask

  task automatic wait_ring(int n);
    repeat (n) @(ring_sampled);
  endtask

  // Core-side waits run in the wait agent, so each call stays small
  task automatic core_wait(int kind, int arg, int limit);
    wait_kind    = kind;
    wait_arg     = arg;
    wait_limit   = limit;
    wait_pending = 1'b1;
    wait (!wait_pending);
  endtask

  task automatic wait_batches(int count, int limit);
    core_wait(WAIT_BATCHES, count, limit);
  endtask

  task automatic wait_input_drained(int limit);
    core_wait(WAIT_DRAINED, 0, limit);
  endtask

  task automatic wait_idle(int quiet, int limit);
    core_wait(WAIT_IDLE, quiet, limit);
  endtask

  task automatic wait_agent();
    int waited;
    int still;
    bit done;
    forever begin
      wait (wait_pending);
      waited = 0;
      still  = 0;
      forever begin
        case (wait_kind)
          WAIT_BATCHES: done = batches_done >= wait_arg;
          WAIT_DRAINED: done = !in_offering && in_q.size() == 0 && gen_left == 0;
          WAIT_FILL:    done = fill_start_cyc[wait_arg] >= 0;
          default: begin
            if (in_offering || in_q.size() != 0 || gen_left != 0 || m_axis_tvalid === 1'b1)
              still = 0;
            else
              still++;
            done = still > wait_arg;
          end
        endcase
        if (done)
          break;
        @(core_sampled);
        waited++;
        if (waited > wait_limit) begin
          fail($sformatf("%s not reached within %0d cycles (%0d rows inside, %0d beats out, %0d batches done)",
                         wait_kind == WAIT_BATCHES ? "end of batch" :
                         wait_kind == WAIT_DRAINED ? "input drained" :
                         wait_kind == WAIT_FILL ? "fill" : "idle ports",
                         wait_limit, rows_pending, out_beats, batches_done));
          finish_fail();
        end
      end
      wait_pending = 1'b0;
    end
  endtask

  // Ring master
  function automatic int ring_post(bit write, logic [15:0] addr, logic [63:0] data, bit retry);
    ring_item_t item;
    int         id;
    id = ring_next_id;
    ring_next_id++;
    item.flit  = {8'd0, 1'b0, write, ST_OK, 4'd0, addr, data};
    item.id    = 32'(id);
    item.retry = retry;
    ring_q.push_back(item);
    res_state[id] = 0;
    return id;
  endfunction

  task automatic wait_driven(int id);
    while (!res_sent_k.exists(id))
      @(ring_driven);
  endtask

  // Ring operations run in the ring agent, so each call stays small
  task automatic ring_op(int kind, bit write, logic [15:0] addr, logic [63:0] data);
    op_kind    = kind;
    op_write   = write;
    op_addr    = addr;
    op_data    = data;
    op_pending = 1'b1;
    wait (!op_pending);
  endtask

  task automatic ring_wait(int id, output logic [1:0] status, output logic [63:0] rdata, output bit answered);
    ring_op(OP_WAIT_ID, 1'b0, 16'd0, 64'(id));
    status   = op_status;
    rdata    = op_rdata;
    answered = op_answered;
  endtask

  task automatic ring_read(logic [15:0] addr, output logic [63:0] rdata);
    ring_op(OP_OK, 1'b0, addr, 64'd0);
    rdata = op_rdata;
  endtask

  task automatic ring_ok(logic [15:0] addr, logic [63:0] data);
    ring_op(OP_OK, 1'b1, addr, data);
  endtask

  // A write repeated through BUSY and REFUSED answers, for splitters
  // written while waiting to be armed
  task automatic ring_patient(logic [15:0] addr, logic [63:0] data);
    ring_op(OP_PATIENT, 1'b1, addr, data);
  endtask

  task automatic ring_expect_status(bit write, logic [15:0] addr, logic [63:0] data, logic [1:0] want);
    ring_op(OP_ONCE, write, addr, data);
    if (op_status != want)
      fail($sformatf("%s of 0x%04h answered %0d, expected %0d", write ? "write" : "read", addr, op_status, want));
  endtask

  task automatic poll_status(int index, bit value, int limit);
    ring_op(OP_POLL, 1'b0, ADDR_STATUS, {32'(limit), 23'd0, value, 8'(index)});
  endtask

  task automatic check_counters();
    ring_op(OP_COUNTERS, 1'b0, 16'd0, 64'd0);
  endtask

  task automatic write_splitters(int kind);
    ring_op(OP_SPLITTERS, 1'b0, 16'd0, 64'(kind));
  endtask

  task automatic agent_wait_id(int id);
    int waited;
    waited = 0;
    while (res_state[id] == 0) begin
      @(ring_sampled);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("ring request %0d got no answer", id));
        finish_fail();
      end
    end
    op_answered = res_state[id] == 1;
    op_status   = ST_OK;
    op_rdata    = 64'd0;
    if (res_status.exists(id)) begin
      op_status = res_status[id];
      op_rdata  = res_data[id];
      res_status.delete(id);
      res_data.delete(id);
    end
    res_state.delete(id);
  endtask

  // A request dropped by a ring reset is sent again after the time-out
  task automatic agent_access(bit write, logic [15:0] addr, logic [63:0] data);
    int attempts;
    int id;
    attempts = 0;
    forever begin
      id = ring_post(write, addr, data, 1'b0);
      agent_wait_id(id);
      if (op_answered)
        return;
      attempts++;
      if (attempts == 8) begin
        fail($sformatf("ring request to 0x%04h dropped eight times", addr));
        finish_fail();
      end
      wait_ring(3);
    end
  endtask

  task automatic agent_until_ok(bit write, logic [15:0] addr, logic [63:0] data, bit patient);
    int attempts;
    attempts = 0;
    forever begin
      agent_access(write, addr, data);
      if (op_status == ST_OK)
        return;
      if (op_status == ST_REFUSED && !patient) begin
        fail($sformatf("%s of 0x%04h refused", write ? "write" : "read", addr));
        return;
      end
      attempts++;
      if (attempts == 400) begin
        fail($sformatf("%s of 0x%04h never answered OK", write ? "write" : "read", addr));
        finish_fail();
      end
    end
  endtask

  task automatic agent_poll(int index, bit value, int limit);
    int attempts;
    attempts = 0;
    forever begin
      agent_until_ok(1'b0, ADDR_STATUS, 64'd0, 1'b0);
      if (op_rdata[index] == value)
        return;
      attempts++;
      if (attempts == limit) begin
        fail($sformatf("STATUS bit %0d did not become %0d", index, value));
        finish_fail();
      end
    end
  endtask

  task automatic agent_counters();
    int attempts;
    int index;
    agent_until_ok(1'b1, ADDR_SNAPSHOT, 64'd1, 1'b0);
    attempts = 0;
    forever begin
      agent_until_ok(1'b0, ADDR_SNAPSHOT, 64'd0, 1'b0);
      attempts++;
      if (!op_rdata[0] || attempts == 50)
        break;
    end
    if (op_rdata[0])
      fail("snapshot never completed");
    index = 0;
    while (index < 5) begin
      agent_until_ok(1'b0, ADDR_COUNTER + 16'(index), 64'd0, 1'b0);
      index++;
      @(ring_sampled);
    end
  endtask

  task automatic agent_splitters(int kind);
    int          ids [$];
    int          id;
    int          flop;
    int          macro;
    int          h;
    agent_poll(2, 1'b1, 60);
    case (kind)
      SPLIT_SORTED: make_sorted_splitters();
      SPLIT_EVEN:   make_parity_splitters(1'b0);
      SPLIT_ODD:    make_parity_splitters(1'b1);
      default:      make_random_splitters();
    endcase
    // flop splitters spaced by macro ones, so their handshakes rarely answer BUSY
    flop  = 0;
    macro = 31;
    for (int n = 0; n < 255; n++) begin
      if (flop < 31 && (n % 8 == 0 || macro == 255)) begin
        h = flop;
        flop++;
      end else begin
        h = macro;
        macro++;
      end
      ids.push_back(ring_post(1'b1, ADDR_SPLITTER + 16'(h), split_target[h], 1'b1));
    end
    while (ids.size() != 0) begin
      id = ids.pop_front();
      agent_wait_id(id);
      if (!op_answered || op_status != ST_OK)
        fail($sformatf("splitter write answered %0d", op_status));
    end
    for (h = 0; h < 255; h++)
      if (split_model[h] != split_target[h])
        fail($sformatf("splitter %0d not written", h));
    split_is_sorted = kind != SPLIT_RANDOM;
  endtask

  task automatic ring_agent();
    forever begin
      wait (op_pending);
      case (op_kind)
        OP_ONCE:      agent_access(op_write, op_addr, op_data);
        OP_OK:        agent_until_ok(op_write, op_addr, op_data, 1'b0);
        OP_PATIENT:   agent_until_ok(op_write, op_addr, op_data, 1'b1);
        OP_POLL:      agent_poll(int'(op_data[7:0]), op_data[8], int'(op_data[63:32]));
        OP_COUNTERS:  agent_counters();
        OP_SPLITTERS: agent_splitters(int'(op_data[1:0]));
        default:      agent_wait_id(int'(op_data[31:0]));
      endcase
      op_pending = 1'b0;
    end
  endtask

  // Bring-up
  task automatic power_up();
    wait_core(10);
    rst_n_next = 1'b1;
    wait_ring(5);
    ring_rst_next = 1'b1;
    wait_ring(3);
  endtask

  task automatic open_input();
    ring_ok(ADDR_STATUS, 64'd1);
    poll_status(0, 1'b0, 20);
    ring_ok(ADDR_CONTROL, 64'd1);
  endtask

  task automatic close_input();
    ring_ok(ADDR_CONTROL, 64'd0);
  endtask

  task automatic bring_up(bit sorted);
    logic [63:0] rdata;
    power_up();
    ring_read(ADDR_ID, rdata);
    write_splitters(sorted ? SPLIT_SORTED : SPLIT_RANDOM);
    open_input();
    wait_core(8);
  endtask

  task automatic core_reset(int cycles);
    rst_n_next = 1'b0;
    wait_core(cycles);
    rst_n_next = 1'b1;
    wait_core(1);
  endtask

  task automatic ring_reset(int cycles);
    ring_rst_next = 1'b0;
    wait_ring(cycles);
    ring_rst_next = 1'b1;
    wait_ring(1);
  endtask

  task automatic end_batch_with_tlast(int limit);
    int target;
    target = batches_done + 1;
    push_empty(1'b1);
    wait_batches(target, limit);
  endtask

  // Loops that only push beats or requests carry unroll_disable for Verilator,
  // which otherwise copies their bodies once per iteration and slows the build.

  // Test: workload
  task automatic test_workload();
    int  cycles;
    real rate;
    bring_up(1'b1);
    gen_begin(GEN_UNIFORM, 16384, 1'b1);
    wait_batches(1, 80000);
    cycles = batch_end_cyc - batch_first_cyc;
    rate   = 65536.0 / (real'(lanes) * real'(cycles));
    note($sformatf("workload: 65536 rows, %0d lanes, %0d cycles from the first beat to the end beat, %0d stall cycles",
                   lanes, cycles, cnt[4]));
    $display("FIGURE sustained_rows_per_lane_cycle %.4f", rate);
    $display("FIGURE cycles %0d", cycles);
    wait_idle(8, 200);
    check_counters();
  endtask

  // Test: peak
  // Beat t carries slot t / 64 of buckets 4m to 4m + 3 (m = t mod 64), which
  // lie in four different banks. Every bucket stops at 15 rows, so no fill is
  // due before the tlast beat and the reader leaves every bank to the lanes.
  task automatic test_peak();
    real rate;
    bring_up(1'b1);
    peak_from_beat = 1;
    peak_to_beat   = 960;
    gen_begin(GEN_PEAK, 960, 1'b1);
    wait_batches(1, 20000);
    if (peak_out_beats != markers_seen)
      fail($sformatf("peak: %0d beats other than the reset marker left before the tlast beat", peak_out_beats - markers_seen));
    rate = 4.0 * real'(peak_to_beat - peak_from_beat) / (real'(lanes) * real'(peak_t1 - peak_t0));
    note($sformatf("peak: beats %0d to %0d took %0d cycles with %0d lanes", peak_from_beat, peak_to_beat,
                   peak_t1 - peak_t0, lanes));
    $display("FIGURE peak_rows_per_lane_cycle %.4f", rate);
  endtask

  // Test: latency
  // The trials start at different times, and every one must take the same
  // number of edges, because the pipeline and the reader's delay are fixed in
  // an idle tile.
  task automatic test_latency();
    int bucket;
    int end_to_end;
    int first;
    int worst;
    int contended_worst;
    int rows [$];
    worst = 0;
    first = -1;
    bring_up(1'b1);
    wait_idle(32, 400);
    for (int trial = 0; trial < 8; trial++) begin
      bucket = 16 * (4 * (trial % 4) + 1) + trial;
      for (int beat = 0; beat < 4; beat++) begin
        for (int i = 0; i < 4; i++)
          spec_bucket(i, bucket);
        push_spec_beat(4, 1'b0, beat == 3);
      end
      fill_start_cyc[bucket] = -1;
      core_wait(WAIT_FILL, bucket, 400);
      end_to_end = fill_first_seen[bucket] - 1 - probe_accept_cyc;
      note($sformatf("latency: bucket %0d, fourth beat taken at edge %0d, beat 0 presented after edge %0d, %0d edges",
                     bucket, probe_accept_cyc, fill_first_seen[bucket] - 1, end_to_end));
      if (first < 0)
        first = end_to_end;
      else if (end_to_end != first)
        fail($sformatf("latency: bucket %0d took %0d edges, the first trial %0d", bucket, end_to_end, first));
      if (end_to_end > worst)
        worst = end_to_end;
      wait_idle(32 + 3 * trial, 400);
    end
    end_batch_with_tlast(2000);
    note($sformatf("latency: worst %0d edges end to end; the figure subtracts the reader delay D = %0d", worst, READER_DELAY));
    if (worst - READER_DELAY > 16)
      fail($sformatf("latency to the bank write is %0d cycles, above the limit of 16", worst - READER_DELAY));
    $display("FIGURE uncontended_latency_cycles %0d", worst - READER_DELAY);

    // Lanes on one bank: every bank and every ordered pair of lanes, a batch
    // for each bank. The batch starts with the 64 buckets of the bank's group
    // brought to their slot in the bank, which supply the rival rows.
    if (lanes != 4) begin
      note($sformatf("latency: the trials of two lanes on one bank need a lane per row position, not run with %0d lanes",
                     lanes));
    end else begin
      contended_worst = 0;
      for (int bank = 0; bank < 16; bank++) begin
        plan_from_scoreboard();
        rows.delete();
        for (int b = bank / 4; b < 256; b += 4)
          for (int n = plan_total[b] % 16; n < bank % 4; n++)
            rows.push_back(b);
        push_bucket_list(rows, 1'b0);
        wait_input_drained(1000);
        wait_idle(32, 1000);
        for (int victim = 0; victim < 4; victim++)
          for (int rival = 0; rival < 4; rival++)
            if (rival != victim) begin
              lanes_on_bank(bank, victim, rival, first, end_to_end);
              if (end_to_end > contended_worst)
                contended_worst = end_to_end;
            end
        end_batch_with_tlast(4000);
      end
      note($sformatf("latency: two lanes on one bank, 192 trials, worst %0d edges end to end, %0d alone",
                     contended_worst, first));
    end
  endtask

  // The row of slot 12 + r of bucket due lies in bank 4g + r when due's beat 3
  // lies in group g. That row comes on lane victim in an idle tile, while lane
  // rival sends a row to the same bank in that beat and the four after it. The
  // remaining rows of due come on the other lanes, and fillers keep the beats
  // packed, in banks that neither group g nor due's beat 0 use. Round robin
  // lets at most one rival row into the bank first, so the fill is presented
  // at most one edge later than in an idle tile, counted from the transfer of
  // the beat that carries its last row.
  task automatic lanes_on_bank(int bank, int victim, int rival, int alone, output int end_to_end);
    int          group;
    int          due;
    int          short_of;
    int          rest;
    int          top;
    int          fillers;
    int          filler;
    int          lane_bucket [4];
    int          used [$];
    logic [15:0] filler_banks;
    bit          probe;

    // due bucket, brought to slot 12 + r
    group = bank / 4;
    plan_from_scoreboard();
    due      = -1;
    short_of = 16;
    for (int b = (group + 1) % 4; b < 256; b += 4)
      if ((12 + bank % 4 - plan_total[b] % 16 + 16) % 16 < short_of) begin
        due      = b;
        short_of = (12 + bank % 4 - plan_total[b] % 16 + 16) % 16;
      end
    if (short_of != 0) begin
      push_bucket_rows(due, short_of, 1'b0);
      wait_input_drained(400);
      wait_idle(32, 400);
    end

    filler_banks = 16'd0;
    for (int b = 0; b < 16; b++)
      if (b / 4 != group && b / 4 != (group + 1) % 4)
        filler_banks[b] = 1'b1;

    // the rival in each beat, then due's rows, then one filler bucket below
    // the top lane
    rest = 3 - bank % 4;
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 5; beat++) begin
      used.delete();
      used.push_back(due);
      for (int lane = 0; lane < 4; lane++)
        lane_bucket[lane] = -1;
      lane_bucket[rival] = open_bucket(16'd1 << bank, 1, used);
      if (lane_bucket[rival] < 0) begin
        fail($sformatf("latency: no bucket left whose next row lands in bank %0d", bank));
        end_to_end = 0;
        return;
      end
      used.push_back(lane_bucket[rival]);
      probe = 1'b0;
      if (beat == 0) begin
        lane_bucket[victim] = due;
        probe = rest == 0;
      end
      for (int lane = 0; lane < 4; lane++)
        if (rest > 0 && lane_bucket[lane] < 0 && lane != victim && (beat > 0 || lane > victim)) begin
          lane_bucket[lane] = due;
          rest--;
          probe = rest == 0;
        end
      top = 0;
      fillers = 0;
      for (int lane = 0; lane < 4; lane++)
        if (lane_bucket[lane] >= 0)
          top = lane;
      for (int lane = 0; lane < top; lane++)
        if (lane_bucket[lane] < 0)
          fillers++;
      if (fillers != 0) begin
        filler = open_bucket(filler_banks, fillers, used);
        if (filler < 0) begin
          fail($sformatf("latency: no filler bucket left for bank %0d", bank));
          end_to_end = 0;
          return;
        end
        for (int lane = 0; lane < top; lane++)
          if (lane_bucket[lane] < 0)
            lane_bucket[lane] = filler;
      end
      for (int lane = 0; lane <= top; lane++)
        spec_bucket(lane, lane_bucket[lane]);
      push_spec_beat(top + 1, 1'b0, probe);
    end

    fill_start_cyc[due] = -1;
    core_wait(WAIT_FILL, due, 600);
    end_to_end = fill_first_seen[due] - 1 - probe_accept_cyc;
    if (end_to_end > alone + 1)
      fail($sformatf("latency: bank %0d, lane %0d against lane %0d: fill of bucket %0d presented %0d edges after its last beat, %0d alone",
                     bank, victim, rival, due, end_to_end, alone));
    wait_input_drained(400);
    wait_idle(8, 400);
  endtask

  // Every bucket but the due one is brought to its slot in the bank, and the
  // due one to the start of a fill
  task automatic prime_hot_bank(int bank, int due);
    int rows [$];
    int count;
    plan_from_scoreboard();
    for (int b = 0; b < 256; b++) begin
      count = 0;
      if (b == due)
        count = (16 - plan_total[b] % 16) % 16;
      else
        while (slot_bank(b, plan_total[b] + count) != bank)
          count++;
      for (int n = 0; n < count; n++)
        rows.push_back(b);
    end
    push_bucket_list(rows, 1'b0);
    wait_input_drained(4000);
    wait_idle(40, 4000);
  endtask

  // The due bucket's 16 rows, then a row at the bank for every other bucket
  // that it does not fill, so that the lanes ask for the bank in every cycle.
  // The reader is never starved, so the due fill must leave before the last
  // of those rows is even taken. The rows that fill their buckets come after
  // it, and every bucket moves on to its slot in the next bank.
  task automatic hot_bank(int bank, int due);
    int rows [$];
    int filling [$];
    int start;
    plan_from_scoreboard();
    for (int b = 0; b < 256; b++)
      if (b != due) begin
        if (slot_bank(b, plan_total[b]) != bank)
          fail($sformatf("hot bank %0d: bucket %0d is not at its slot in the bank", bank, b));
        if (plan_total[b] % 16 == 15)
          filling.push_back(b);
        else
          rows.push_back(b);
      end
    start = cyc;
    fill_end_cyc[due] = -1;
    push_bucket_rows(due, 16, 1'b0);
    push_bucket_list(rows, 1'b1);
    wait_input_drained(4000);
    wait_idle(40, 4000);
    if (fill_end_cyc[due] < start)
      fail($sformatf("hot bank %0d: fill of bucket %0d did not leave", bank, due));
    else if (fill_end_cyc[due] > probe_accept_cyc)
      fail($sformatf("hot bank %0d: fill of bucket %0d waited for the lanes to leave the bank", bank, due));
    else
      note($sformatf("hot bank %0d: fill of bucket %0d left after %0d cycles, the last lane row was taken after %0d",
                     bank, due, fill_end_cyc[due] - start, probe_accept_cyc - start));
    push_bucket_list(filling, 1'b0);
    wait_input_drained(4000);
    wait_idle(40, 4000);
  endtask

  // Test: bank collisions and rows of one bucket
  task automatic test_collisions();
    int         b0;
    int         b1;
    int         target;
    logic [3:0] lanes_of_bucket;
    bring_up(1'b1);
    out_mode = OUT_RANDOM;
    out_pct  = 80;

    // Same bucket within a beat and across lanes
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++)
      push_buckets(4, 'h30 + i % 6, 'h30 + i % 6, 'h30 + i % 6, 'h30 + i % 6, 1'b0);
    /*verilator unroll_disable*/
    for (int i = 0; i < 42; i++) begin
      b0 = 'h50 + i % 3;
      b1 = 'h51 + i % 5;
      case (i % 3)
        0: push_buckets(4, b0, b0, b1, b1, 1'b0);
        1: push_buckets(4, b0, b1, b1, b1, 1'b0);
        default: push_buckets(3, b1, b0, b0, b0, 1'b0);
      endcase
    end
    wait_input_drained(4000);

    // Same bucket in consecutive cycles on two to four lanes, output open
    out_mode = OUT_ALWAYS;
    /*verilator unroll_disable*/
    for (int i = 0; i < 120; i++) begin
      case (i % 8)
        0: lanes_of_bucket = 4'b0011;
        1: lanes_of_bucket = 4'b1110;
        2: lanes_of_bucket = 4'b0101;
        3: lanes_of_bucket = 4'b1111;
        4: lanes_of_bucket = 4'b1010;
        5: lanes_of_bucket = 4'b0110;
        6: lanes_of_bucket = 4'b1001;
        default: lanes_of_bucket = 4'b1100;
      endcase
      for (int lane = 0; lane < 4; lane++)
        spec_bucket(lane, lanes_of_bucket[lane] ? 'h66 : rand_below(256));
      push_spec_beat(4, 1'b0, 1'b0);
    end
    wait_input_drained(4000);
    out_mode = OUT_RANDOM;

    // Four lanes on one bank
    /*verilator unroll_disable*/
    for (int i = 0; i < 240; i++)
      push_bank_collision((i / 6) % 16, 1'b0);
    wait_input_drained(6000);
    /*verilator unroll_disable*/
    for (int i = 0; i < 60; i++) begin
      b0 = bucket_for_bank(5, -1, -1, -1);
      b1 = bucket_for_bank(5, b0, -1, -1);
      push_buckets(4, b0, b0, b1, b1, 1'b0);
    end
    wait_input_drained(4000);

    // A bucket's last row held behind a bank collision (DR-1)
    out_mode = OUT_ALWAYS;
    wait_idle(40, 2000);
    target = 7;
    push_bucket_rows(target, (15 - plan_total[target] % 16 + 16) % 16, 1'b0);
    wait_idle(40, 2000);
    push_bank_collision(4, 1'b0);
    b0 = bucket_for_bank(4, -1, -1, -1);
    b1 = bucket_for_bank(4, b0, -1, -1);
    push_buckets(4, b0, b1, bucket_for_bank(4, b0, b1, -1), target, 1'b0);
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++)
      push_bank_collision(4, 1'b0);
    wait_idle(40, 2000);
    end_batch_with_tlast(20000);

    // One-beat batches (DR-1)
    push_buckets(4, 'h11, 'h22, 'h33, 'h44, 1'b1);
    wait_batches(batches_done + 1, 2000);
    push_buckets(4, 'h90, 'h90, 'h90, 'h90, 1'b1);
    wait_batches(batches_done + 1, 2000);
    push_bank_collision(9, 1'b1);
    wait_batches(batches_done + 1, 2000);
    push_buckets(1, 'h07, 0, 0, 0, 1'b1);
    wait_batches(batches_done + 1, 2000);

    // A fill due while the lanes ask for one of its banks in every cycle,
    // for each bank in turn
    wait_idle(16, 400);
    prime_hot_bank(0, 'h5A);
    for (int bank = 0; bank < 16; bank++)
      hot_bank(bank, 'h5A);
    end_batch_with_tlast(20000);

    // Few hot buckets, partial beats, gaps and back-pressure
    hot_count = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++)
      hot_add_bucket(rand_below(256));
    gen_hot_pct     = 85;
    gen_partial_pct = 25;
    in_gap_pct      = 20;
    out_mode        = OUT_RANDOM;
    out_pct         = 50;
    gen_begin(GEN_RANDOM, 600, 1'b1);
    wait_batches(batches_done + 1, 20000);
    out_mode   = OUT_ALWAYS;
    in_gap_pct = 0;
    wait_idle(16, 400);
    check_counters();
  endtask

  // Test: end of batch
  task automatic test_end_of_batch();
    int target;
    bring_up(1'b1);
    in_garbage = 1'b1;

    // Rows, then an empty tlast beat
    hot_count = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      hot_add_bucket(rand_below(256));
    gen_hot_pct     = 100;
    gen_partial_pct = 30;
    gen_begin(GEN_RANDOM, 20, 1'b0);
    wait_input_drained(2000);
    end_batch_with_tlast(4000);

    // A batch of one empty tlast beat
    end_batch_with_tlast(2000);

    // Empty beats inside, partial beats, tlast on a beat of two rows
    target = batches_done + 1;
    push_buckets(4, 1, 2, 3, 4, 1'b0);
    push_empty(1'b0);
    push_buckets(1, 9, 0, 0, 0, 1'b0);
    push_empty(1'b0);
    push_empty(1'b0);
    push_buckets(2, 9, 10, 0, 0, 1'b0);
    push_buckets(3, 200, 200, 9, 0, 1'b0);
    push_buckets(2, 255, 0, 0, 0, 1'b1);
    wait_batches(target, 2000);

    // Buckets filled exactly: full fills and the empty end beat
    target = batches_done + 1;
    push_bucket_rows(40, 16, 1'b0);
    push_bucket_rows(41, 32, 1'b0);
    push_bucket_rows(42, 16, 1'b1);
    wait_batches(target, 4000);

    // Full and partial fills at the end
    target = batches_done + 1;
    push_bucket_rows(60, 17, 1'b0);
    push_bucket_rows(61, 31, 1'b0);
    push_bucket_rows(62, 1, 1'b0);
    push_bucket_rows(63, 15, 1'b1);
    wait_batches(target, 4000);

    // One row alone
    target = batches_done + 1;
    push_buckets(1, 128, 0, 0, 0, 1'b1);
    wait_batches(target, 2000);

    // Back-to-back batches: the next first beat waits for the end beat
    target = batches_done + 2;
    push_buckets(4, 5, 6, 7, 8, 1'b0);
    push_buckets(3, 5, 6, 7, 0, 1'b1);
    push_buckets(4, 9, 9, 9, 9, 1'b0);
    push_buckets(4, 9, 9, 9, 9, 1'b1);
    wait_batches(target, 4000);

    // End of batch under back-pressure
    target = batches_done + 1;
    out_mode = OUT_NEVER;
    gen_hot_pct = 0;
    gen_partial_pct = 20;
    gen_begin(GEN_RANDOM, 60, 1'b1);
    wait_input_drained(4000);
    wait_core(300);
    out_mode = OUT_RANDOM;
    out_pct  = 40;
    wait_batches(target, 8000);

    // A larger batch with a three-row tlast beat
    target = batches_done + 1;
    in_gap_pct = 15;
    gen_partial_pct = 10;
    gen_begin(GEN_RANDOM, 200, 1'b0);
    wait_input_drained(6000);
    push_buckets(3, 17, 18, 17, 0, 1'b1);
    wait_batches(target, 8000);
    out_mode   = OUT_ALWAYS;
    in_gap_pct = 0;
    wait_idle(16, 400);
    check_counters();
  endtask

  // Test: output back-pressure
  task automatic test_backpressure();
    bring_up(1'b1);

    // Long back-pressure while the input runs
    out_mode = OUT_NEVER;
    gen_begin(GEN_UNIFORM, 1200, 1'b0);
    tready_low_samples = 0;
    wait_core(2500);
    if (tready_low_samples < 100)
      fail("input never stalled under long back-pressure");
    out_mode = OUT_ALWAYS;
    wait_input_drained(8000);

    // One bucket receiving a row every cycle (DR-2)
    out_mode = OUT_RANDOM;
    out_pct  = 25;
    /*verilator unroll_disable*/
    for (int i = 0; i < 200; i++)
      push_buckets(4, 9, 9, 9, 9, 1'b0);
    wait_input_drained(8000);
    out_pct = 10;
    /*verilator unroll_disable*/
    for (int i = 0; i < 100; i++)
      push_buckets(4, 9 + 4 * (i % 2), 9 + 4 * (i % 2), 9, 9, 1'b0);
    wait_input_drained(12000);
    out_mode = OUT_ALWAYS;
    wait_idle(40, 4000);

    // Fill started with rows in flight: 32 rows of bucket 0x0B back to back
    // while the output is stalled, first with its first fill at the output
    // register, then with that fill in the window behind a fill of 0x2B
    push_bucket_rows('h0B, (16 - bucket_rows['h0B].size() % 16) % 16, 1'b0);
    push_bucket_rows('h2B, (16 - bucket_rows['h2B].size() % 16) % 16, 1'b0);
    wait_input_drained(2000);
    wait_idle(40, 4000);
    for (int round = 0; round < 2; round++) begin
      out_mode = OUT_NEVER;
      if (round == 1) begin
        push_bucket_rows('h2B, 16, 1'b0);
        wait_input_drained(400);
      end
      push_bucket_rows('h0B, 32, 1'b0);
      wait_input_drained(2000);
      wait_core(60);
      out_mode = OUT_ALWAYS;
      wait_idle(40, 4000);
    end

    end_batch_with_tlast(20000);
    wait_idle(16, 400);
    check_counters();
  endtask

  // Test: stalls across the macro levels (DR-3)
  task automatic test_stalls();
    logic [63:0] key;
    logic [7:0]  blocker;
    logic [64:0] block_lo;
    logic [64:0] block_hi;
    int          since;
    bring_up(1'b0);
    key = rand64();
    key_range(key, block_lo, block_hi);
    blocker = tree_walk(key);
    note($sformatf("stalls: blocking bucket %0d", blocker));

    for (int trial = 0; trial < 16; trial++) begin
      wait_idle(40, 4000);
      out_mode = OUT_NEVER;
      push_range_rows(block_lo, block_hi, 16 - bucket_rows[blocker].size());
      wait_input_drained(400);
      wait_core(40);
      for (int beat = 0; beat < 4; beat++) begin
        spec_range(0, block_lo, block_hi);
        spec_key(1, rand64());
        spec_key(2, rand64());
        spec_key(3, rand64());
        push_spec_beat(4, 1'b0, 1'b0);
      end
      wait_input_drained(400);
      wait_core(trial % 12);
      /*verilator unroll_disable*/
      for (int beat = 0; beat < 24; beat++)
        push_random_keys(4, 1'b0);
      since = cyc;
      while (tready_seen && cyc - since < 200)
        wait_core(1);
      wait_core(1 + trial % 7);
      out_mode = OUT_ALWAYS;
      wait_input_drained(2000);
      wait_idle(40, 4000);
      push_range_rows(block_lo, block_hi, (16 - bucket_rows[blocker].size() % 16) % 16);
    end

    // Random stalls over random paths
    hot_lo[0]       = block_lo;
    hot_hi[0]       = block_hi;
    hot_count       = 1;
    gen_hot_pct     = 30;
    gen_partial_pct = 10;
    out_mode        = OUT_RANDOM;
    out_pct         = 30;
    gen_begin(GEN_RANDOM, 500, 1'b1);
    wait_batches(batches_done + 1, 30000);
    out_mode = OUT_ALWAYS;
    wait_idle(16, 400);
    check_counters();
  endtask

  // Test: register ring
  task automatic test_ring_config();
    logic [63:0] rdata;
    logic [63:0] root;
    logic [15:0] addr;
    logic [1:0]  status;
    int          ids [$];
    int          target;
    bit          answered;
    ring_item_t  item;
    power_up();
    ring_bg_pct  = 50;
    ring_bg_ours = 1'b1;

    // Register map
    ring_read(ADDR_ID, rdata);
    if (rdata != {48'd0, 8'h01, 8'(lanes)})
      fail($sformatf("ID reads %h", rdata));
    ring_expect_status(1'b1, ADDR_ID, 64'h1234, ST_REFUSED);
    ring_read(ADDR_CONTROL, rdata);
    if (rdata != 64'd0)
      fail("CONTROL not 0 after reset");
    wait_ring(12);
    ring_read(ADDR_STATUS, rdata);
    if (rdata[2:0] != 3'b111)
      fail($sformatf("STATUS reads %b after power-up, expected 111", rdata[2:0]));
    for (int i = 0; i < 7; i++) begin
      case (i)
        0: addr = 16'h0004;
        1: addr = 16'h000F;
        2: addr = 16'h0015;
        3: addr = 16'h00FF;
        4: addr = 16'h01FF;
        5: addr = 16'h0200;
        default: addr = 16'hFFFF;
      endcase
      ring_expect_status(1'b0, addr, 64'd0, ST_REFUSED);
      ring_expect_status(1'b1, addr, rand64(), ST_REFUSED);
    end
    for (int i = 0; i < 5; i++)
      ring_expect_status(1'b1, ADDR_COUNTER + 16'(i), rand64(), ST_REFUSED);
    ring_expect_status(1'b0, ADDR_SPLITTER, 64'd0, ST_REFUSED);
    ring_expect_status(1'b0, ADDR_SPLITTER + 16'd200, 64'd0, ST_REFUSED);
    ring_expect_status(1'b1, ADDR_STATUS, 64'hFFFF_FFFF_FFFF_FFFE, ST_OK);

    // Unused CONTROL bits
    ring_ok(ADDR_CONTROL, 64'hFFFF_0000_1234_5670);
    ring_read(ADDR_CONTROL, rdata);
    if (rdata != 64'd0)
      fail($sformatf("CONTROL reads %h after a write of unused bits", rdata));

    // BUSY answers, from requests in consecutive ring cycles
    ids.push_back(ring_post(1'b1, ADDR_SPLITTER + 16'd3, rand64(), 1'b0));
    ids.push_back(ring_post(1'b1, ADDR_SPLITTER + 16'd4, rand64(), 1'b0));
    ids.push_back(ring_post(1'b1, ADDR_CONTROL, 64'd1, 1'b0));
    ids.push_back(ring_post(1'b1, ADDR_SPLITTER + 16'd100, rand64(), 1'b0));
    ids.push_back(ring_post(1'b1, ADDR_CONTROL, 64'd0, 1'b0));
    ids.push_back(ring_post(1'b1, ADDR_SNAPSHOT, 64'd0, 1'b0));
    ids.push_back(ring_post(1'b1, ADDR_SNAPSHOT, 64'd7, 1'b0));
    ids.push_back(ring_post(1'b0, ADDR_COUNTER + 16'd1, 64'd0, 1'b0));
    ids.push_back(ring_post(1'b0, ADDR_SNAPSHOT, 64'd0, 1'b0));
    ids.push_back(ring_post(1'b1, ADDR_STATUS, 64'd1, 1'b0));
    ids.push_back(ring_post(1'b1, ADDR_STATUS, 64'd1, 1'b0));
    for (int i = 0; i < 11; i++) begin
      ring_wait(ids[i], status, rdata, answered);
      case (i)
        0, 3, 4, 5, 9: if (status != ST_OK) fail($sformatf("request %0d of the BUSY group answered %0d", i, status));
        1, 2, 6, 7, 10: if (status != ST_BUSY) fail($sformatf("request %0d of the BUSY group answered %0d, expected BUSY", i, status));
        default: if (status != ST_OK || !rdata[0]) fail("SNAPSHOT does not read 1 while a snapshot runs");
      endcase
    end
    ids.delete();
    wait_ring(14);
    for (int i = 0; i < 5; i++)
      ring_read(ADDR_COUNTER + 16'(i), rdata);
    poll_status(0, 1'b0, 20);

    // Other tiles' flits passing through
    ring_bg_pct = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++) begin
      item.flit  = {8'(i == 0 ? 1 : (i == 1 ? 255 : 1 + rand_below(255))), 1'b0, rand64() > 64'h8000_0000_0000_0000,
                    2'd0, 4'd0, 16'(rand64()), rand64()};
      if (i % 3 == 2) begin
        item.flit[87]    = 1'b1;
        item.flit[85:80] = 6'(rand_below(48));
      end
      item.id    = 32'hFFFF_FFFF;
      item.retry = 1'b0;
      ring_q.push_back(item);
    end
    wait_ring(30);
    ring_bg_pct = 50;

    // Splitters and an open input
    write_splitters(SPLIT_SORTED);
    root = split_model[0];
    open_input();
    wait_core(8);

    // Splitter writes during a batch are refused (DR-8)
    target = batches_done + 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 30; i++)
      push_buckets(4, rand_below(256), rand_below(256), rand_below(256), rand_below(256), 1'b0);
    ring_expect_status(1'b1, ADDR_SPLITTER, ~root, ST_REFUSED);
    ring_expect_status(1'b1, ADDR_SPLITTER + 16'd140, 64'd5, ST_REFUSED);
    close_input();
    for (int i = 0; i < 12; i++)
      ring_expect_status(1'b1, ADDR_SPLITTER + 16'(i * 20), ~split_model[i * 20], ST_REFUSED);
    /*verilator unroll_disable*/
    for (int i = 0; i < 30; i++)
      push_buckets(4, rand_below(256), rand_below(256), rand_below(256), rand_below(256), i == 29);
    wait_batches(target, 8000);
    ring_patient(ADDR_SPLITTER + 16'd200, split_model[200]);

    // Just after setting enable
    ids.push_back(ring_post(1'b1, ADDR_CONTROL, 64'd1, 1'b0));
    ids.push_back(ring_post(1'b1, ADDR_SPLITTER + 16'd1, split_model[1], 1'b0));
    ids.push_back(ring_post(1'b1, ADDR_CONTROL, 64'd0, 1'b0));
    for (int i = 0; i < 3; i++) begin
      ring_wait(ids[i], status, rdata, answered);
      if (i == 1 && status != ST_REFUSED)
        fail($sformatf("splitter write just after setting enable answered %0d", status));
    end
    ids.delete();
    ring_patient(ADDR_SPLITTER + 16'd1, split_model[1]);
    wait_ring(14);

    // Enable set for one ring cycle: the acknowledge still high from before
    // must not let the next splitter write through
    ids.push_back(ring_post(1'b1, ADDR_CONTROL, 64'd1, 1'b0));
    ids.push_back(ring_post(1'b1, ADDR_CONTROL, 64'd0, 1'b0));
    ids.push_back(ring_post(1'b1, ADDR_SPLITTER + 16'd150, ~split_model[150], 1'b0));
    ids.push_back(ring_post(1'b1, ADDR_SPLITTER + 16'd151, split_model[151], 1'b0));
    for (int i = 0; i < 4; i++) begin
      ring_wait(ids[i], status, rdata, answered);
      if (i == 2 && status != ST_REFUSED)
        fail($sformatf("splitter write with a stale acknowledge answered %0d", status));
    end
    ids.delete();
    ring_patient(ADDR_SPLITTER + 16'd150, split_model[150]);
    open_input();
    check_counters();

    // Keys at every splitter and one either side, on every lane, with even
    // splitters and then odd ones
    ring_bg_pct = 20;
    for (int odd = 0; odd < 2; odd++) begin
      close_input();
      write_splitters(odd == 1 ? SPLIT_ODD : SPLIT_EVEN);
      open_input();
      target = batches_done + 1;
      /*verilator unroll_disable*/
      for (int h = 0; h < 255; h++)
        for (int offset = -1; offset <= 1; offset++) begin
          for (int i = 0; i < 4; i++)
            spec_key(i, split_model[h] + 64'(offset));
          push_spec_beat(4, h == 254 && offset == 1, 1'b0);
        end
      wait_batches(target, 8000);
    end
    check_counters();
  endtask

  // Test: core reset alone
  task automatic test_core_reset();
    logic [63:0] rdata;
    int          target;
    int          since;
    bring_up(1'b1);
    ring_bg_pct  = 30;
    ring_bg_ours = 1'b1;

    // Mid-traffic with an output beat waiting (DR-6, second review case 3)
    hot_count = 0;
    hot_add_bucket('h19);
    hot_add_bucket('h9A);
    gen_hot_pct = 70;
    out_mode = OUT_NEVER;
    gen_begin(GEN_RANDOM, 400, 1'b1);
    since = cyc;
    while (m_axis_tvalid !== 1'b1 && cyc - since < 2000)
      wait_core(1);
    wait_core(30);
    if (!batch_open || m_axis_tvalid !== 1'b1)
      fail("no batch open with a waiting output beat before the core reset");
    reset_drops_input   = 1'b1;
    reset_cancels_offer = 1'b0;
    rst_n_next = 1'b0;
    wait_core(6);
    // the first beat of a new batch and the output ready from the first cycle after the reset
    rst_n_next  = 1'b1;
    out_mode    = OUT_ALWAYS;
    in_offering = 1'b0;
    push_buckets(4, 'h21, 'h21, 'h42, 'h63, 1'b0);
    ring_read(ADDR_STATUS, rdata);
    wait_core(200);
    if (markers_seen == 0 || marker_expected)
      fail("reset marker did not leave");
    if (batch_open)
      fail("a batch started before core_reset was cleared");
    poll_status(0, 1'b1, 20);
    target = batches_done + 1;
    open_input();
    push_buckets(4, 'h21, 'h84, 'h42, 'h63, 1'b1);
    wait_batches(target, 4000);
    wait_idle(16, 400);
    check_counters();

    // Mid-traffic with the output running, and during the flush. The first
    // round holds rst_n low for four cycles, the shortest reset allowed.
    reset_cancels_offer = 1'b1;
    for (int round = 0; round < 2; round++) begin
      out_mode    = OUT_RANDOM;
      out_pct     = 70;
      gen_hot_pct = 20;
      gen_begin(GEN_RANDOM, 300, 1'b1);
      if (round == 0) begin
        wait_core(150);
      end else begin
        wait_input_drained(4000);
        wait_core(4);
      end
      core_reset(4 + round);
      wait_core(40);
      out_mode = OUT_ALWAYS;
      wait_idle(16, 400);
      target = batches_done + 1;
      open_input();
      gen_begin(GEN_RANDOM, 20, 1'b1);
      wait_batches(target, 4000);
    end

    check_counters();
  endtask

  // Test: ring reset alone
  task automatic test_ring_reset();
    logic [63:0] rdata;
    logic [1:0]  status;
    int          id;
    int          target;
    bit          answered;
    bring_up(1'b1);
    ring_bg_pct  = 60;
    ring_bg_ours = 1'b1;

    // Mid-traffic on both sides (DR-7)
    target   = batches_done + 1;
    out_mode = OUT_RANDOM;
    out_pct  = 80;
    gen_begin(GEN_UNIFORM, 900, 1'b1);
    wait_core(300);
    void'(ring_post(1'b0, ADDR_ID, 64'd0, 1'b0));
    void'(ring_post(1'b0, ADDR_CONTROL, 64'd0, 1'b0));
    void'(ring_post(1'b0, ADDR_STATUS, 64'd0, 1'b0));
    wait_ring(3);
    ring_rst_next = 1'b0;
    wait_ring(4);
    ring_rst_next = 1'b1;
    // dropped at edge B, taken at edge B+1, the first cycle after the reset
    wait_ring(1);
    void'(ring_post(1'b0, ADDR_ID, 64'd0, 1'b0));
    id = ring_post(1'b0, ADDR_CONTROL, 64'd0, 1'b0);
    wait_driven(id);
    if (res_sent_k[id] != ring_g1 + 2)
      fail($sformatf("request sent at ring edge %0d, not at edge B+1 = %0d", res_sent_k[id], ring_g1 + 2));
    ring_wait(id, status, rdata, answered);
    if (!answered || status != ST_OK || rdata != 64'd0)
      fail("request in the first cycle after the ring reset not answered with CONTROL = 0");
    wait_batches(target, 12000);
    out_mode = OUT_ALWAYS;
    // no new batch while enable is clear
    push_buckets(4, 1, 2, 3, 4, 1'b1);
    wait_core(300);
    if (batch_open)
      fail("a batch started after the ring reset cleared enable");
    target = batches_done + 1;
    ring_ok(ADDR_CONTROL, 64'd1);
    wait_batches(target, 2000);
    wait_idle(16, 400);
    check_counters();
  endtask

  // Test: cases of the second review (SR-1 to SR-3)
  task automatic test_review_cases();
    logic [63:0] rdata;
    logic [63:0] root;
    logic [1:0]  status;
    int          ids [$];
    int          id;
    int          d0;
    int          accepted;
    int          target;
    int          since;
    bit          answered;
    bring_up(1'b1);
    root = split_model[0];

    // SR-1: a batch whose rows have all left is still open
    target = batches_done + 1;
    for (int i = 0; i < 4; i++)
      push_buckets(4, 5, 5, 5, 5, 1'b0);
    wait_input_drained(400);
    since = cyc;
    while (bucket_rows[5].size() != 0 && cyc - since < 400)
      wait_core(1);
    close_input();
    wait_ring(16);
    ring_read(ADDR_STATUS, rdata);
    if (rdata[1] || rdata[2])
      fail("quiesce acknowledge or armed set while a batch is open");
    for (int i = 0; i < 8; i++)
      ring_expect_status(1'b1, ADDR_SPLITTER + 16'(i), ~split_model[i], ST_REFUSED);
    push_buckets(4, 5, 5, 5, 5, 1'b0);
    end_batch_with_tlast(4000);
    ring_patient(ADDR_SPLITTER + 16'd6, split_model[6]);
    open_input();

    // SR-1: a first beat offered in the cycle when the core first sees enable low
    wait_core(40);
    id = ring_post(1'b1, ADDR_CONTROL, 64'd0, 1'b0);
    wait_driven(id);
    since = cyc;
    while (tready_seen && cyc - since < 100)
      wait_core(1);
    d0 = cyc - since;
    note($sformatf("config: s_axis_tready fell %0d cycles after CONTROL was cleared on the ring", d0));
    ring_wait(id, status, rdata, answered);
    accepted = 0;
    for (int trial = 0; trial < 8; trial++) begin
      open_input();
      since = cyc;
      while (!tready_seen && cyc - since < 200)
        wait_core(1);
      wait_core(20 + rand_below(15));
      target = batches_done + 1;
      id = ring_post(1'b1, ADDR_CONTROL, 64'd0, 1'b0);
      /*verilator unroll_disable*/
      for (int i = 0; i < 6; i++)
        ids.push_back(ring_post(1'b1, ADDR_SPLITTER, (i % 2 == 1) ? root : ~root, 1'b0));
      wait_driven(id);
      since = cyc;
      while (cyc - since < d0 - 5 + trial)
        wait_core(1);
      push_buckets(4, rand_below(256), rand_below(256), rand_below(256), rand_below(256), 1'b1);
      wait_core(3);
      if (batch_open)
        accepted++;
      ring_wait(id, status, rdata, answered);
      while (ids.size() != 0) begin
        id = ids.pop_front();
        ring_wait(id, status, rdata, answered);
      end
      ring_patient(ADDR_SPLITTER, root);
      ring_ok(ADDR_CONTROL, 64'd1);
      wait_batches(target, 3000);
      close_input();
      ring_patient(ADDR_SPLITTER, root);
    end
    note($sformatf("review_cases: the first beat opened a batch in %0d of 8 trials", accepted));
    open_input();
    wait_idle(16, 400);

    // SR-2: a slot freed in the cycle the next row of its bucket reads the
    // counts. A full fill of bucket 0x27 holds the output register, so beat 0
    // of bucket 7 still waits in the window when the output opens. The 17th
    // row of bucket 7 comes on lane offset mod 4, behind rows of bucket 0x27.
    for (int offset = 0; offset < 25; offset++) begin
      out_mode = OUT_NEVER;
      push_bucket_rows('h27, 16 - bucket_rows['h27].size(), 1'b0);
      wait_input_drained(400);
      push_bucket_rows(7, 16 - bucket_rows[7].size(), 1'b0);
      wait_input_drained(400);
      wait_core(40);
      for (int i = 0; i < offset % 4; i++)
        spec_bucket(i, 'h27);
      spec_bucket(offset % 4, 7);
      push_spec_beat(offset % 4 + 1, 1'b0, 1'b0);
      wait_input_drained(400);
      since = last_accept_cyc;
      while (cyc - since < offset)
        wait_core(1);
      out_mode = OUT_ALWAYS;
      wait_idle(30, 600);
      if (bucket_rows[7].size() != 1)
        fail($sformatf("bucket %0d holds %0d rows after its fill left", 7, bucket_rows[7].size()));
    end

    // Held row misses the announcement: a full unread fill of bucket 7 waits
    // in the window behind a fill of bucket 0x27, and six more rows of bucket
    // 7 come on one lane in consecutive cycles. Four wait in the lane queue,
    // the fifth is held in the update stage when beats 0 and 1 leave.
    for (int lane = 0; lane < 4; lane++) begin
      out_mode = OUT_NEVER;
      push_bucket_rows('h27, 16 - bucket_rows['h27].size(), 1'b0);
      wait_input_drained(400);
      push_bucket_rows(7, 16 - bucket_rows[7].size() % 16, 1'b0);
      wait_input_drained(400);
      wait_core(40);
      /*verilator unroll_disable*/
      for (int beat = 0; beat < 6; beat++) begin
        for (int i = 0; i < lane; i++)
          spec_bucket(i, 'h28 + i);
        spec_bucket(lane, 7);
        push_spec_beat(lane + 1, 1'b0, 1'b0);
      end
      wait_input_drained(400);
      wait_core(40);
      out_mode = OUT_ALWAYS;
      wait_idle(30, 600);
      if (bucket_rows[7].size() != 6)
        fail($sformatf("bucket %0d holds %0d rows after its fill left, expected 6", 7, bucket_rows[7].size()));
    end
    end_batch_with_tlast(20000);
    wait_idle(16, 400);

    // SR-3: upstream resumes a batch cut by a core reset; its remainder waits
    // at the closed input until the master has brought upstream back to a
    // batch boundary and cleared core_reset
    target = batches_done + 1;
    gen_begin(GEN_UNIFORM, 300, 1'b1);
    wait_core(120);
    reset_drops_input   = 1'b0;
    reset_cancels_offer = 1'b0;
    core_reset(5);
    wait_core(300);
    if (batch_open || batches_done >= target)
      fail("the remainder of a batch cut by a core reset was taken before core_reset was cleared");
    gen_left    = 0;
    in_offering = 1'b0;
    in_q.delete();
    reset_drops_input   = 1'b1;
    reset_cancels_offer = 1'b1;
    wait_core(4);
    open_input();
    target = batches_done + 1;
    gen_begin(GEN_UNIFORM, 40, 1'b1);
    wait_batches(target, 4000);
    wait_idle(16, 400);
    check_counters();
  endtask

  // Test: handshakes cut by a reset of one domain (DR-9)
  task automatic test_handshake_resets();
    logic [63:0] rdata;
    logic [63:0] value;
    logic [1:0]  status;
    int          id;
    int          target;
    int          offsets [0:5];
    bit          answered;
    bring_up(1'b1);
    ring_bg_pct  = 30;
    ring_bg_ours = 1'b1;
    gen_begin(GEN_UNIFORM, 100, 1'b1);
    wait_batches(1, 4000);
    wait_idle(16, 400);

    // Flop splitter write cut by a core reset (DR-9)
    close_input();
    poll_status(2, 1'b1, 60);
    offsets[0] = 0;
    offsets[1] = 9;
    offsets[2] = 18;
    offsets[3] = 30;
    offsets[4] = 45;
    offsets[5] = 70;
    for (int t = 0; t < 6; t++) begin
      id = ring_post(1'b1, ADDR_SPLITTER + 16'(t * 5), rand64(), 1'b0);
      wait_driven(id);
      wait_core(offsets[t]);
      core_reset(5);
      ring_wait(id, status, rdata, answered);
      if (status != ST_OK)
        fail($sformatf("flop splitter write cut by a core reset answered %0d", status));
      wait_ring(4);
      ring_patient(ADDR_SPLITTER + 16'(t * 5 + 1), split_model[t * 5 + 1]);
      wait_ring(14);
    end
    target = batches_done + 1;
    wait_idle(16, 400);
    open_input();
    gen_hot_pct = 0;
    split_is_sorted = 1'b0;
    gen_begin(GEN_RANDOM, 120, 1'b1);
    wait_batches(target, 6000);

    // Snapshot cut by a core reset (DR-9)
    for (int t = 0; t < 5; t++) begin
      target = batches_done + 1;
      gen_begin(GEN_RANDOM, 10, 1'b1);
      wait_batches(target, 3000);
      wait_idle(16, 400);
      id = ring_post(1'b1, ADDR_SNAPSHOT, 64'd1, 1'b0);
      wait_driven(id);
      wait_core(offsets[t] + 2);
      core_reset(5);
      ring_wait(id, status, rdata, answered);
      for (int i = 0; i < 40; i++) begin
        ring_read(ADDR_SNAPSHOT, rdata);
        if (!rdata[0])
          break;
      end
      if (rdata[0])
        fail("snapshot cut by a core reset never completed");
      for (int i = 0; i < 5; i++) begin
        ring_read(ADDR_COUNTER + 16'(i), rdata);
        if (rdata != 64'd0)
          fail($sformatf("counter 0x%0h reads %0d after a snapshot taken across a core reset", 'h10 + i, rdata));
      end
      wait_idle(16, 400);
      open_input();
    end
    close_input();
    poll_status(2, 1'b1, 60);

    // Flop splitter write cut by a ring reset (DR-9): done in full or not at all
    for (int t = 0; t < 5; t++) begin
      value = rand64();
      id = ring_post(1'b1, ADDR_SPLITTER + 16'(3 + t), value, 1'b0);
      wait_driven(id);
      wait_ring(t);
      ring_reset(4);
      ring_wait(id, status, rdata, answered);
      wait_ring(6);
      ring_patient(ADDR_SPLITTER + 16'(3 + t), value);
      ring_patient(ADDR_SPLITTER + 16'(10 + t), split_model[10 + t]);
      wait_ring(14);
    end
    target = batches_done + 1;
    split_is_sorted = 1'b0;
    ring_ok(ADDR_CONTROL, 64'd1);
    gen_begin(GEN_RANDOM, 150, 1'b1);
    wait_batches(target, 6000);
    wait_idle(16, 400);

    // Snapshot cut by a ring reset (DR-9)
    for (int t = 0; t < 4; t++) begin
      id = ring_post(1'b1, ADDR_SNAPSHOT, 64'd1, 1'b0);
      wait_driven(id);
      wait_ring(t);
      ring_reset(4);
      ring_wait(id, status, rdata, answered);
      wait_ring(6);
      check_counters();
    end
    ring_ok(ADDR_CONTROL, 64'd1);
    target = batches_done + 1;
    gen_begin(GEN_RANDOM, 40, 1'b1);
    wait_batches(target, 4000);
    wait_idle(16, 400);
    check_counters();
  endtask

  // Test: random traffic, resets and new splitters
  task automatic test_random();
    int target;
    int beats;
    int event_kind;
    bring_up(chance(50));
    ring_bg_pct  = 20 + rand_below(40);
    ring_bg_ours = 1'b1;
    in_garbage   = 1'b1;
    for (int batch = 0; batch < 7; batch++) begin
      if (batch != 0 && chance(40)) begin
        close_input();
        write_splitters(chance(50) ? SPLIT_SORTED : SPLIT_RANDOM);
        open_input();
      end
      hot_count = 0;
      for (int i = rand_below(6); i > 0; i--)
        if (split_is_sorted)
          hot_add_bucket(rand_below(256));
        else
          hot_add_key(rand64());
      gen_hot_pct     = rand_below(90);
      gen_partial_pct = rand_below(40);
      in_gap_pct      = rand_below(40);
      out_mode        = chance(30) ? OUT_ALWAYS : OUT_RANDOM;
      out_pct         = 30 + rand_below(70);
      beats           = 40 + rand_below(300);
      target          = batches_done + 1;
      event_kind      = rand_below(10);
      gen_begin(GEN_RANDOM, beats, 1'b1);
      if (event_kind == 0) begin
        wait_core(rand_below(4 * beats));
        core_reset(4 + rand_below(4));
        out_mode   = OUT_ALWAYS;
        in_gap_pct = 0;
        wait_idle(16, 20000);
        open_input();
      end else if (event_kind == 1) begin
        wait_core(rand_below(2 * beats));
        ring_reset(4 + rand_below(3));
        wait_batches(target, 30000);
        out_mode = OUT_ALWAYS;
        wait_idle(16, 4000);
        ring_ok(ADDR_CONTROL, 64'd1);
      end else begin
        if (chance(50)) begin
          out_mode = OUT_NEVER;
          wait_core(rand_below(600));
          out_mode = OUT_RANDOM;
        end
        wait_batches(target, 30000);
      end
      out_mode   = OUT_ALWAYS;
      in_gap_pct = 0;
      wait_idle(16, 4000);
      if (chance(60))
        check_counters();
    end
    check_counters();
  endtask
  // Setup and dispatch
  initial begin
    real period;
    clk           = 1'b0;
    ring_clk      = 1'b0;
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    scan_en       = 1'b0;
    scan_in       = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.6896;
    clk_half = period / 2.0;
    prng       = mix(64'(seed));
    prng_gen   = mix(64'(seed) + 64'd1);
    prng_drive = mix(64'(seed) + 64'd2);
    prng_ring  = mix(64'(seed) + 64'd3);

    errors              = 0;
    cyc                 = 0;
    core_checks_on      = 1'b0;
    rst_n_next          = 1'b0;
    core_e1             = 0;
    core_r1             = FAR;
    core_rst_active     = 1'b1;
    reset_drops_input   = 1'b1;
    reset_cancels_offer = 1'b1;
    in_offering         = 1'b0;
    in_gap_pct          = 0;
    in_garbage          = 1'b0;
    row_serial          = 64'd0;
    gen_mode            = GEN_UNIFORM;
    gen_left            = 0;
    gen_index           = 0;
    gen_tlast           = 1'b0;
    gen_partial_pct     = 0;
    gen_hot_pct         = 0;
    hot_count           = 0;
    out_mode            = OUT_ALWAYS;
    out_pct             = 100;
    split_is_sorted     = 1'b0;
    rows_pending        = 0;
    batch_open          = 1'b0;
    batch_tlast_seen    = 1'b0;
    batch_partials      = 0;
    batch_first_cyc     = 0;
    batch_end_cyc       = 0;
    batch_beats         = 0;
    batches_done        = 0;
    marker_expected     = 1'b1;
    markers_seen        = 0;
    fill_active         = 1'b0;
    stall_slack         = 0;
    m_hold_pending      = 1'b0;
    m_idle_known        = 1'b0;
    m_prev_valid        = 1'b0;
    m_prev_accepted     = 1'b0;
    m_beat_since        = 0;
    out_beats           = 0;
    last_accept_cyc     = 0;
    probe_accept_cyc    = 0;
    peak_from_beat      = -1;
    peak_to_beat        = -1;
    peak_t0             = 0;
    peak_t1             = 0;
    peak_out_beats      = 0;
    tready_seen         = 1'b0;
    op_pending          = 1'b0;
    wait_pending        = 1'b0;
    core_reset_seen_k   = -FAR;
    tready_low_samples  = 0;
    for (int b = 0; b < 256; b++) begin
      plan_total[b]      = 0;
      fill_start_cyc[b]  = 0;
      fill_first_seen[b] = 0;
      fill_end_cyc[b]    = 0;
    end
    for (int h = 0; h < 255; h++) begin
      split_model[h]  = 64'd0;
      split_target[h] = 64'd0;
      split_sorted[h] = 64'd0;
      split_low[h]    = 64'd0;
    end

    ring_cyc           = 0;
    ring_checks_on     = 1'b0;
    ring_rst_next      = 1'b0;
    ring_f1            = 0;
    ring_g1            = FAR;
    ring_next_id       = 0;
    ring_bg_pct        = 0;
    ring_bg_ours       = 1'b0;
    for (int i = 0; i < 4; i++) begin
      sent_valid[i] = 1'b0;
      sent_flit[i]  = '0;
      sent_id[i]    = -1;
      sent_ours[i]  = 1'b0;
      sent_retry[i] = 1'b0;
    end
    lanes              = 0;
    enable_model       = 1'b0;
    enable_inflight    = 0;
    clear_inflight     = 0;
    enable_grace_until = 0.0;
    enable_change_k    = 0;
    core_flag_model    = 1'b1;
    core_flag_unknown  = 1'b0;
    core_flag_change_k = 0;
    batch_change_k     = 0;
    refuse_until_k     = -FAR;
    armed_from_k       = 0;
    core_quiet_from_k  = FAR;
    ring_quiet_from_k  = FAR;
    last_reset_k       = 0;
    flop_start_k       = -FAR;
    snap_start_k       = -FAR;
    clear_start_k      = -FAR;
    snap_pending       = 1'b0;
    for (int i = 0; i < 5; i++) begin
      cnt[i]     = 0;
      snap_lo[i] = 0;
      snap_hi[i] = (64'd1 << 48) - 1;
    end
    for (int k = 0; k < 32; k++) begin
      batch_open_hist[k] = 1'b0;
      for (int i = 0; i < 5; i++)
        counts_hist[k][i] = 0;
    end

    case (test_name)
      "workload": watchdog_ns = 70000.0;
      "peak":     watchdog_ns = 20000.0;
      default:    watchdog_ns = 40000.0;
    endcase
    note($sformatf("test %s, seed %0d, clk period %.4f ns", test_name, seed, period));

    fork
      forever begin
        #(clk_half) clk = ~clk;
      end
      begin
        #(RING_PHASE);
        forever begin
          ring_clk = 1'b1;
          #(RING_HALF);
          ring_clk = 1'b0;
          #(RING_HALF);
        end
      end
      core_loop();
      ring_loop();
      ring_agent();
      wait_agent();
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %.0f ns", test_name, watchdog_ns));
        finish_fail();
      end
    join_none

    case (test_name)
      "workload":    test_workload();
      "peak":        test_peak();
      "latency":     test_latency();
      "collisions":  test_collisions();
      "end_of_batch":test_end_of_batch();
      "backpressure":test_backpressure();
      "stalls":      test_stalls();
      "ring_config": test_ring_config();
      "review_cases":test_review_cases();
      "handshake_resets": test_handshake_resets();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "random":      test_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    wait_core(4);
    if (marker_expected && m_axis_tready)
      fail("reset marker still pending at the end of the test");
    if (batch_open)
      fail("a batch is still open at the end of the test");
    if (errors != 0)
      finish_fail();
    note($sformatf("%0d clk cycles, %0d batches, %0d rows in, %0d output beats, %0d reset markers, %0d ring requests",
                   cyc, batches_done, row_serial, out_beats, markers_seen, ring_next_id));
    $display("BENCH PASS");
    $finish;
  end

endmodule
