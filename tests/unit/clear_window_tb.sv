`timescale 1ps / 100fs
`default_nettype none

// Unit testbench of a core reset against a core_reset clear that has reached the core
module clear_window_tb;

  localparam int  LANES       = 4;
  localparam real CORE_HALF   = 344.8;
  localparam real CORE_PERIOD = 2.0 * CORE_HALF;
  localparam real RING_HALF   = 5000.0;
  localparam real RING_PERIOD = 2.0 * RING_HALF;

  // Edge A runs from 20 clk edges before the clear's arrival, where rst_n
  // falls before the ring samples the clear, to 32 after it. The reset is
  // held for 24 cycles, so that a clear that misses edge A always arrives
  // inside the reset and never in the stale time after it.
  localparam int FIRST_OFFSET       = -20;
  localparam int LAST_OFFSET        = 32;
  localparam int RESET_CYCLES       = 24;
  localparam int SETUP_RESET_CYCLES = 6;
  localparam int CASE_TIMEOUT       = 4000;
  localparam int MAX_CORE_EDGES     = 1 << 18;
  localparam int MAX_RING_EDGES     = 1 << 14;

  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] STATUS  = 16'h0002;

  // Clocks
  // Rising edges of clk fall on odd multiples of 344.8 ps and those of
  // ring_clk on odd multiples of 5 ns, which never meet (they stay 0.8 ps
  // apart or more), so counting edges of one clock at an edge of the other
  // has no race.
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  int core_edge = 0;
  int ring_edge = 0;

  always @(posedge clk) begin
    core_edge++;
  end

  function automatic real core_edge_time(input int edge_index);
    return (2.0 * edge_index - 1.0) * CORE_HALF;
  endfunction

  function automatic real ring_edge_time(input int edge_index);
    return (2.0 * edge_index - 1.0) * RING_HALF;
  endfunction

  function automatic int core_edges_before(input real moment);
    if (moment <= CORE_HALF) begin
      return 0;
    end
    return int'($floor((moment - CORE_HALF) / CORE_PERIOD)) + 1;
  endfunction

  // Device under test
  logic         rst_n         = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic [511:0] s_axis_tdata  = '0;
  logic [63:0]  s_axis_tkeep  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [511:0] m_axis_tdata;
  wire  [63:0]  m_axis_tkeep;
  wire  [9:0]   m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         ring_in_valid = 1'b0;
  logic [95:0]  ring_in_data  = '0;
  wire          ring_out_valid;
  wire  [95:0]  ring_out_data;
  wire  [16:0]  scan_out;

  rp_tile #(
    .LANES (LANES)
  ) u_tile (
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
    .m_axis_tready  (1'b1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // Flag register in the core
  wire core_flag = u_tile.u_config.core_reset_q;

  // Results
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int check_errors [string];

  // The first error of each check in a case is printed, the rest counted
  task automatic fail(input string check, input string message);
    errors++;
    if (!check_errors.exists(check)) begin
      check_errors[check] = 0;
      $display("  ERROR clk edge %0d, %s: %s", core_edge, check, message);
    end
    check_errors[check]++;
  endtask

  task automatic count_errors(input string what);
    string line;
    line = "";
    foreach (check_errors[check]) begin
      line = {line, (line == "") ? "" : ", ", $sformatf("%s %0d", check, check_errors[check])};
    end
    if (line != "") begin
      $display("  errors %s: %s", what, line);
    end
    check_errors.delete();
  endtask

  function automatic string after_sample(input real picoseconds);
    if (picoseconds < 0.0) begin
      return $sformatf("t-%.2f ns", -picoseconds / 1000.0);
    end
    return $sformatf("t+%.2f ns", picoseconds / 1000.0);
  endfunction

  // Plans, set at least one edge ahead of their drivers
  int reset_fall      = 0;
  int reset_rise      = 40;
  int closing_edge    = -1;
  int clear_ring_edge = -1;
  int clear_response  = -1;
  int clear_arrival   = -1;
  bit ring_reads      = 1'b0;
  bit ring_checks     = 1'b0;
  bit core_checks     = 1'b0;

  logic [15:0] write_address [int];
  logic [63:0] write_data [int];

  // Model of the core, one entry for the value after each rising edge of clk
  bit rst_n_driven [MAX_CORE_EDGES];
  bit flag_model   [MAX_CORE_EDGES];

  // Upstream beats, each held until taken
  logic [511:0] beat_data [$];
  logic [63:0]  beat_keep [$];
  bit           beat_last [$];
  int           beat_count = 0;

  task automatic push_beat(input int rows, input bit last, output longint first_pointer);
    logic [511:0] data;
    logic [63:0]  keep;
    data = '0;
    keep = '0;
    for (int row = 0; row < rows; row++) begin
      data[128 * row +: 64]      = {$urandom, $urandom};
      data[128 * row + 64 +: 64] = {32'(beat_count + 1), 32'(row)};
      keep[16 * row +: 16]       = '1;
    end
    first_pointer = longint'(data[127:64]);
    beat_count++;
    beat_data.push_back(data);
    beat_keep.push_back(keep);
    beat_last.push_back(last);
  endtask

  // Rows by pointer
  int row_taken [longint];
  bit row_dropped [longint];
  bit row_out [longint];

  // Figures of a case
  int ready_high_edges  = 0;
  int flag_low_edges    = 0;
  int zero_reads        = 0;
  int markers           = 0;
  int batch_ends        = 0;
  int taken_since_reset = 0;
  int last_reset_edge   = -1;
  bit ready_met         = 1'b0;
  bit ready_reset       = 1'b0;

  // Core side, at every falling edge of clk
  bit           batch_open_model = 1'b0;
  bit           ready_before     = 1'b0;
  bit           beat_pending     = 1'b0;
  logic [511:0] out_data;
  logic [63:0]  out_keep;
  logic [9:0]   out_user;

  always @(negedge clk) begin
    int     edge_index;
    bit     in_reset;
    bit     reset_left;
    bit     flag;
    bit     taken;
    longint pointer;

    edge_index = core_edge;
    if (edge_index >= MAX_CORE_EDGES - 1) begin
      $fatal(1, "clk edge limit reached");
    end

    // Registers take the reset at edges A+1 to B, three edges after each
    // cycle in which rst_n was driven low
    in_reset   = (edge_index < 3) || !rst_n_driven[edge_index - 3];
    reset_left = (edge_index >= 4) && !in_reset && !rst_n_driven[edge_index - 4];
    if (in_reset && (edge_index < 4 || rst_n_driven[edge_index - 4])) begin
      last_reset_edge = edge_index;
    end

    // Flag
    flag = (edge_index == 0) || flag_model[edge_index - 1] || in_reset;
    if (edge_index == clear_arrival) begin
      if (!in_reset) begin
        flag = 1'b0;
      end
    end
    flag_model[edge_index] = flag;

    // Beat presented after the previous edge leaves at this one
    if (core_checks && beat_pending) begin
      if (out_user[9]) begin
        markers++;
      end
      if (out_user[8]) begin
        batch_ends++;
        batch_open_model = 1'b0;
      end
      for (int row = 0; row < 4; row++) begin
        if (out_keep[16 * row]) begin
          pointer = longint'(out_data[128 * row + 64 +: 64]);
          if (!row_taken.exists(pointer)) begin
            fail("rows", $sformatf("row %h left but was never taken", pointer));
          end else if (row_out.exists(pointer)) begin
            fail("rows", $sformatf("row %h left twice", pointer));
          end else if (row_dropped.exists(pointer)) begin
            fail("rows", $sformatf("row %h, taken at edge %0d, left after the core reset of edge %0d",
                                   pointer, row_taken[pointer], last_reset_edge));
          end
          row_out[pointer] = 1'b1;
        end
      end
    end

    // Beat taken at this edge
    taken = s_axis_tvalid && ready_before;
    if (taken) begin
      for (int row = 0; row < 4; row++) begin
        if (s_axis_tkeep[16 * row]) begin
          row_taken[longint'(s_axis_tdata[128 * row + 64 +: 64])] = edge_index;
        end
      end
      batch_open_model = 1'b1;
      taken_since_reset++;
    end

    // A reset drops every row in the tile, those taken at edge A+1 too
    if (in_reset) begin
      foreach (row_taken[index]) begin
        if (!row_out.exists(index)) begin
          row_dropped[index] = 1'b1;
        end
      end
      batch_open_model  = 1'b0;
      taken_since_reset = 0;
    end

    // Values after this edge
    if (core_checks) begin
      if (core_flag !== flag) begin
        fail("flag", $sformatf("%b in the core, expected %b", core_flag, flag));
      end
      if ((in_reset || reset_left) && s_axis_tready !== 1'b0) begin
        fail("s_axis_tready", "high between edges A+1 and B+1");
      end
      if (in_reset && m_axis_tvalid !== 1'b0) begin
        fail("m_axis", "tvalid high between edges A+1 and B");
      end
      if (reset_left && !(m_axis_tvalid === 1'b1 && m_axis_tkeep === 64'd0 && m_axis_tlast === 1'b1
                          && m_axis_tuser[9] === 1'b1)) begin
        fail("m_axis", $sformatf("no reset marker at edge B+1: tvalid %b tkeep %h tlast %b tuser %h",
                                 m_axis_tvalid, m_axis_tkeep, m_axis_tlast, m_axis_tuser));
      end
      if (!in_reset && !reset_left && m_axis_tvalid === 1'b1) begin
        if (m_axis_tuser[9] === 1'b1) begin
          fail("m_axis", "reset marker away from edge B+1");
        end else if (taken_since_reset == 0) begin
          fail("m_axis", $sformatf("tvalid high after the reset marker with no beat taken since (tuser %h)",
                                   m_axis_tuser));
        end
      end
      if (edge_index >= 1 && flag_model[edge_index - 1] && flag && !batch_open_model
          && s_axis_tready !== 1'b0) begin
        fail("s_axis_tready", "high with the flag set and no batch open");
      end
      if (s_axis_tready === 1'b1) begin
        ready_high_edges++;
      end
      if (core_flag === 1'b0) begin
        flag_low_edges++;
      end
    end

    // The input opens within six clk edges after the ring edge that presents
    // the clear's response, unless a reset acts at one of them
    if (clear_response >= 0 && edge_index > clear_response && edge_index <= clear_response + 6) begin
      if (in_reset) begin
        ready_reset = 1'b1;
      end
      if (s_axis_tready === 1'b1) begin
        ready_met = 1'b1;
      end
      if (core_checks && edge_index == clear_response + 6 && !ready_reset && !ready_met) begin
        fail("s_axis_tready", "still low six clk edges after the clear's response");
      end
    end

    beat_pending = (m_axis_tvalid === 1'b1);
    out_data     = m_axis_tdata;
    out_keep     = m_axis_tkeep;
    out_user     = m_axis_tuser;
    ready_before = (s_axis_tready === 1'b1);

    // rst_n and the next beat
    rst_n = !(edge_index >= reset_fall && edge_index < reset_rise);
    rst_n_driven[edge_index] = rst_n;

    if (taken) begin
      void'(beat_data.pop_front());
      void'(beat_keep.pop_front());
      void'(beat_last.pop_front());
    end
    if (edge_index == closing_edge) begin
      push_beat(1, 1'b1, pointer);
    end
    if (beat_data.size() > 0) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = beat_data[0];
      s_axis_tkeep  = beat_keep[0];
      s_axis_tlast  = beat_last[0];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata  = {16{$urandom}};
      s_axis_tkeep  = '0;
      s_axis_tlast  = 1'b0;
    end
  end

  // Ring side: every slot carries a STATUS read unless a write is planned for it
  bit          sent_valid [MAX_RING_EDGES];
  logic [95:0] sent_flit  [MAX_RING_EDGES];

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_edge == clear_ring_edge + 1 && core_edge != clear_response) begin
      fail("bench", $sformatf("%0d clk edges before the clear's response, %0d planned", core_edge,
                              clear_response));
    end
  end

  function automatic bit flag_seen_between(input real first, input real last, input bit value);
    for (int index = core_edges_before(first); index <= core_edges_before(last); index++) begin
      if (flag_model[index] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(negedge ring_clk) begin
    int          sample;
    int          next;
    logic [95:0] request;
    logic [95:0] response;

    if (ring_edge >= MAX_RING_EDGES - 2) begin
      $fatal(1, "ring edge limit reached");
    end

    // Response to the request sampled at the edge before the last
    sample = ring_edge - 1;
    if (ring_checks && sample >= 1) begin
      request  = sent_flit[sample];
      response = ring_out_data;
      if (!sent_valid[sample]) begin
        if (ring_out_valid !== 1'b0) begin
          fail("ring", "ring_out_valid high for an empty slot");
        end
      end else if (ring_out_valid !== 1'b1 || response[87] !== 1'b1 || response[86] !== request[86]
                   || response[79:64] !== request[79:64]) begin
        fail("ring", $sformatf("no response to request %h, ring_out %b %h", request, ring_out_valid,
                               response));
      end else if (response[85:84] !== 2'd0) begin
        fail("ring", $sformatf("request %h answered with status %0d", request, response[85:84]));
      end else if (!request[86] && request[79:64] == STATUS) begin
        // STATUS shows the flag as it was one to two ring cycles before the
        // edge that sampled the read
        if (!response[0]) begin
          zero_reads++;
        end
        if (!flag_seen_between(ring_edge_time(sample) - 2.0 * RING_PERIOD,
                               ring_edge_time(sample) - RING_PERIOD, response[0])) begin
          fail("STATUS", $sformatf("bit 0 read %b at ring edge %0d, the flag was %b throughout",
                                   response[0], sample, !response[0]));
        end
      end
    end

    // Flit for the next edge
    next = ring_edge + 1;
    sent_valid[next] = 1'b0;
    if (write_address.exists(next)) begin
      sent_valid[next] = 1'b1;
      sent_flit[next]  = {8'd0, 1'b0, 1'b1, 2'd0, 4'd0, write_address[next], write_data[next]};
    end else if (ring_reads) begin
      sent_valid[next] = 1'b1;
      sent_flit[next]  = {8'd0, 1'b0, 1'b0, 2'd0, 4'd0, STATUS, 64'd0};
    end
    ring_in_valid = sent_valid[next];
    ring_in_data  = sent_valid[next] ? sent_flit[next] : {3{$urandom}};
  end

  // Sequence helpers
  task automatic wait_core(input int edges);
    repeat (edges) @(negedge clk);
  endtask

  task automatic wait_ring(input int edges);
    repeat (edges) @(negedge ring_clk);
  endtask

  task automatic wait_core_edge(input int edge_index);
    while (core_edge < edge_index) begin
      @(negedge clk);
    end
  endtask

  // A write sampled at the third ring edge from now
  task automatic plan_write(input logic [15:0] address, input logic [63:0] data, output int sample);
    @(negedge ring_clk);
    sample = ring_edge + 3;
    write_address[sample] = address;
    write_data[sample]    = data;
  endtask

  // A clear's request rises at the ring edge after the one that samples the
  // write, which also presents the response. The flag falls at the third clk
  // edge after that (two synchronizer flops, then the flag), and that edge is
  // taken as the clear's arrival in the core.
  task automatic plan_clear(output int sample);
    plan_write(STATUS, 64'd1, sample);
    clear_ring_edge = sample;
    clear_response  = core_edges_before(ring_edge_time(sample + 1));
    clear_arrival   = clear_response + 3;
    ready_met       = 1'b0;
    ready_reset     = 1'b0;
  endtask

  task automatic core_reset(input int fall_edge, input int cycles);
    reset_fall = fall_edge;
    reset_rise = fall_edge + cycles;
  endtask

  // One case, with edge A of the core reset offset clk edges after the
  // clear's arrival
  task automatic run_case(input int offset);
    int     errors_before;
    int     first_sample;
    int     second_sample;
    int     edge_a;
    int     edge_b;
    int     start;
    int     zeros_before;
    int     clear_arrival_first;
    int     ready_in_window;
    int     flag_in_window;
    int     zeros_in_window;
    bit     first_taken;
    longint first_pointer;
    real    sample_time;
    string  offset_text;
    string  timing_text;
    string  beat_text;

    errors_before = errors;

    // Flag set by a reset of its own, then past the stale time after it
    wait_core(1);
    core_reset(core_edge + 1, SETUP_RESET_CYCLES);
    wait_core(SETUP_RESET_CYCLES + 4);
    wait_ring(6);

    // First beat of a batch, waiting at the closed input
    push_beat(4, 1'b0, first_pointer);

    // Clear, with rst_n planned around its arrival
    plan_clear(first_sample);
    clear_arrival_first = clear_arrival;
    edge_a = clear_arrival + offset;
    edge_b = edge_a + RESET_CYCLES;
    if (edge_a - 2 <= core_edge + 1) begin
      $fatal(1, "bench timing: reset planned in the past");
    end
    core_reset(edge_a - 2, RESET_CYCLES);
    closing_edge = edge_b;

    sample_time      = ring_edge_time(first_sample);
    zeros_before     = zero_reads;
    ready_high_edges = 0;
    flag_low_edges   = 0;

    wait_core_edge(edge_b + 2);
    ready_in_window = ready_high_edges;
    flag_in_window  = flag_low_edges;
    first_taken     = row_taken.exists(first_pointer) && row_taken[first_pointer] <= edge_a + 1;

    // Second clear, once the first has closed and well after the reset ended
    wait_ring(1);
    while (ring_edge < first_sample + 9
           || ring_edge_time(ring_edge) < core_edge_time(edge_b) + 4.0 * RING_PERIOD) begin
      wait_ring(1);
    end
    zeros_in_window = zero_reads - zeros_before;
    plan_clear(second_sample);
    batch_ends = 0;

    // The waiting beats make a new batch, which must be flushed
    start = core_edge;
    while ((batch_ends == 0 || beat_data.size() != 0 || s_axis_tready !== 1'b1)
           && core_edge < start + CASE_TIMEOUT) begin
      @(negedge clk);
    end
    if (core_edge >= start + CASE_TIMEOUT) begin
      fail("second clear", "the batch after it never ended");
    end
    wait_core(4);
    foreach (row_taken[pointer]) begin
      if (!row_dropped.exists(pointer) && !row_out.exists(pointer)) begin
        fail("rows", $sformatf("row %h, taken at edge %0d, never left", pointer, row_taken[pointer]));
      end
    end
    if (markers != 2) begin
      fail("m_axis", $sformatf("%0d reset markers for two core resets", markers));
    end
    markers = 0;

    if (errors == errors_before) begin
      passed++;
    end else begin
      failed++;
    end
    count_errors("in this case");
    offset_text = (offset >= 0) ? $sformatf("+%0d", offset) : $sformatf("%0d", offset);
    beat_text   = first_taken ? "taken and dropped" : "waited";
    timing_text = $sformatf("clear sampled at t, arrives %s, rst_n falls %s",
                            after_sample(core_edge_time(clear_arrival_first) - sample_time),
                            after_sample(core_edge_time(edge_a - 2) + CORE_HALF - sample_time));
    $display("A = arrival%s (%s): flag low %0d, STATUS read 0 %0d times, input open %0d, first beat %s: %s",
             offset_text, timing_text, flag_in_window, zeros_in_window, ready_in_window, beat_text,
             (errors == errors_before) ? "PASS" : "FAIL");
  endtask

  // Sequence
  int seed;

  initial begin
    int sample;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Both resets, then enable
    wait_ring(4);
    ring_rst_n = 1'b1;
    wait_ring(4);
    ring_reads = 1'b1;
    wait_ring(4);
    ring_checks = 1'b1;
    core_checks = 1'b1;
    plan_write(CONTROL, 64'd1, sample);
    wait_ring(6);
    if (errors != 0) begin
      failed++;
      count_errors("at bring-up");
      $display("bring-up: FAIL");
    end

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      run_case(offset);
    end

    $display("clear_window_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd200_000_000);
    $fatal(1, "clear_window_tb: timed out");
  end

endmodule

`default_nettype wire
