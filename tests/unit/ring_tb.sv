`timescale 1ps / 1ps
`default_nettype none

// Unit testbench of the register ring, configuration and counters
module ring_tb;

  localparam int LANES      = 4;
  localparam int RING_HALF  = 5000;
  localparam int CORE_HALF  = 345;
  localparam int MAX_CYCLES = 1 << 16;

  localparam logic [1:0] OK      = 2'd0;
  localparam logic [1:0] BUSY    = 2'd1;
  localparam logic [1:0] REFUSED = 2'd2;
  localparam logic [1:0] DROPPED = 2'd3;

  localparam logic [15:0] ID           = 16'h0000;
  localparam logic [15:0] CONTROL      = 16'h0001;
  localparam logic [15:0] STATUS       = 16'h0002;
  localparam logic [15:0] SNAPSHOT     = 16'h0003;
  localparam logic [15:0] ROWS_IN      = 16'h0010;
  localparam logic [15:0] STALL_CYCLES = 16'h0014;
  localparam logic [15:0] SPLITTER     = 16'h0100;

  // Clocks, the core period rounded to 690 ps
  logic ring_clk = 1'b0;
  logic clk      = 1'b0;

  always #RING_HALF ring_clk = ~ring_clk;
  always #CORE_HALF clk = ~clk;

  // Device under test
  logic        ring_rst = 1'b1;
  logic        rst      = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [95:0] ring_in_data  = '0;
  wire         ring_out_valid;
  wire  [95:0] ring_out_data;
  wire         enable_core;
  wire         core_reset_flag;
  logic        quiesce_ack = 1'b0;
  wire         split_wr_valid;
  wire  [4:0]  split_wr_index;
  wire  [63:0] split_wr_data;
  wire  [2:0]  mem_wr_enable;
  wire  [6:0]  mem_wr_addr;
  wire  [63:0] mem_wr_data;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready = 1'b0;
  logic [3:0]  s_axis_row_present = '0;
  logic        m_axis_tvalid = 1'b0;
  logic        m_axis_tready = 1'b0;
  logic [3:0]  m_axis_row_present = '0;
  logic        m_axis_tlast = 1'b0;
  logic [1:0]  m_axis_tuser_flags = '0;

  rp_config #(
    .LANES (LANES)
  ) dut (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .enable_core        (enable_core),
    .core_reset_flag    (core_reset_flag),
    .quiesce_ack        (quiesce_ack),
    .split_wr_valid     (split_wr_valid),
    .split_wr_index     (split_wr_index),
    .split_wr_data      (split_wr_data),
    .mem_wr_enable      (mem_wr_enable),
    .mem_wr_addr        (mem_wr_addr),
    .mem_wr_data        (mem_wr_data),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_row_present (s_axis_row_present),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_row_present (m_axis_row_present),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tuser_flags (m_axis_tuser_flags)
  );

  // Results
  int errors = 0;
  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ps FAIL %s", $time, message);
  endtask

  function automatic logic [95:0] make_flit(input logic [7:0] hop, input bit response, input bit write,
                                            input logic [1:0] status, input logic [15:0] address,
                                            input logic [63:0] data);
    return {hop, response, write, status, 4'd0, address, data};
  endfunction

  // Ring master
  // Each queue entry is one ring cycle: a flit or an empty slot, and the
  // ring reset for that cycle (2 takes ring_reset_request).
  bit          queue_valid[$];
  logic [95:0] queue_flit[$];
  int          queue_reset[$];
  int          queue_id[$];

  bit ring_reset_request = 1'b1;
  int ring_cycle = 0;
  int next_id = 0;

  bit          drive_valid[MAX_CYCLES];
  logic [95:0] drive_flit[MAX_CYCLES];
  bit          drive_reset[MAX_CYCLES];
  int          drive_id[MAX_CYCLES];

  bit          result_done[int];
  bit          result_dropped[int];
  logic [95:0] result_flit[int];
  int          sent_cycle[int];
  longint      sent_time[int];

  int          mem_cycle[$];
  logic [2:0]  mem_enable[$];
  logic [6:0]  mem_address[$];
  logic [63:0] mem_data[$];

  // Output two cycles after the flit went in, or nothing if a reset dropped it
  task automatic check_output(input int cycle);
    logic [95:0] flit;
    logic [95:0] seen;
    bit          dropped;
    int          id;

    flit    = drive_flit[cycle];
    seen    = ring_out_data;
    id      = drive_id[cycle];
    dropped = drive_reset[cycle] | drive_reset[cycle + 1];

    if (!drive_valid[cycle] || dropped) begin
      if (ring_out_valid) begin
        fail($sformatf("ring_out_valid high for the slot of cycle %0d (dropped %0d)", cycle, dropped));
      end
      if (drive_valid[cycle] && id >= 0) begin
        result_flit[id]    = '0;
        result_dropped[id] = 1'b1;
        result_done[id]    = 1'b1;
      end
      return;
    end

    if (!ring_out_valid) begin
      fail($sformatf("flit of cycle %0d did not leave two cycles later", cycle));
    end else if (flit[87]) begin
      if (seen !== flit) begin
        fail($sformatf("response changed in passing: %h to %h", flit, seen));
      end
    end else if (flit[95:88] != 8'd0) begin
      if (seen !== {flit[95:88] - 8'd1, flit[87:0]}) begin
        fail($sformatf("request not forwarded with hop - 1: %h to %h", flit, seen));
      end
    end else begin
      if (seen[95:88] !== 8'd0 || seen[87] !== 1'b1 || seen[86] !== flit[86] || seen[83:80] !== 4'd0
          || seen[79:64] !== flit[79:64] || seen[85:84] === 2'd3) begin
        fail($sformatf("malformed response %h to request %h", seen, flit));
      end
      if (flit[86] && seen[63:0] !== flit[63:0]) begin
        fail($sformatf("write response does not echo the data: %h", seen));
      end
      if (!flit[86] && seen[85:84] != OK && seen[63:0] !== 64'd0) begin
        fail($sformatf("refused or busy read carries data: %h", seen));
      end
    end

    if (id >= 0) begin
      result_flit[id]    = seen;
      result_dropped[id] = 1'b0;
      result_done[id]    = 1'b1;
    end
  endtask

  always @(negedge ring_clk) begin
    int          cycle;
    bit          valid;
    logic [95:0] flit;
    int          reset_choice;
    int          id;

    ring_cycle = ring_cycle + 1;
    cycle = ring_cycle;
    if (cycle >= MAX_CYCLES - 2) begin
      $fatal(1, "ring cycle limit reached");
    end

    if (cycle >= 2) begin
      check_output(cycle - 2);
    end

    if (queue_valid.size() > 0) begin
      valid        = queue_valid.pop_front();
      flit         = queue_flit.pop_front();
      reset_choice = queue_reset.pop_front();
      id           = queue_id.pop_front();
    end else begin
      valid        = 1'b0;
      flit         = {$urandom, $urandom, $urandom};
      reset_choice = 2;
      id           = -1;
    end

    ring_rst      = (reset_choice == 2) ? ring_reset_request : reset_choice[0];
    ring_in_valid = valid;
    ring_in_data  = flit;

    drive_valid[cycle] = valid;
    drive_flit[cycle]  = flit;
    drive_reset[cycle] = ring_rst;
    drive_id[cycle]    = id;
    if (id >= 0) begin
      sent_cycle[id] = cycle;
      sent_time[id]  = $time;
    end

    // Macro writes land at the next rising edge
    #1;
    if (mem_wr_enable != 3'd0) begin
      mem_cycle.push_back(cycle);
      mem_enable.push_back(mem_wr_enable);
      mem_address.push_back(mem_wr_addr);
      mem_data.push_back(mem_wr_data);
    end
  end

  task automatic ring_push(input bit valid, input logic [95:0] flit, input int reset_choice, output int id);
    id = next_id;
    next_id++;
    queue_valid.push_back(valid);
    queue_flit.push_back(flit);
    queue_reset.push_back(reset_choice);
    queue_id.push_back(valid ? id : -1);
  endtask

  task automatic ring_send(input logic [95:0] flit, output int id);
    ring_push(1'b1, flit, 2, id);
  endtask

  task automatic ring_wait(input int id);
    int waited;
    waited = 0;
    while (!result_done.exists(id)) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("flit %0d never came back", id));
        return;
      end
    end
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [63:0] data,
                             output logic [1:0] status, output logic [63:0] value);
    int id;
    ring_send(make_flit(8'd0, 1'b0, write, 2'd0, address, data), id);
    ring_wait(id);
    if (result_dropped[id]) begin
      status = DROPPED;
      value  = '0;
    end else begin
      status = result_flit[id][85:84];
      value  = result_flit[id][63:0];
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [1:0] status, input logic [63:0] value,
                             input string what);
    logic [1:0]  got_status;
    logic [63:0] got_value;
    ring_access(1'b0, address, 64'd0, got_status, got_value);
    if (got_status !== status || got_value !== value) begin
      fail($sformatf("%s: read %h gave status %0d data %h, expected %0d %h", what, address, got_status,
                     got_value, status, value));
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [63:0] data, input logic [1:0] status,
                              input string what);
    logic [1:0]  got_status;
    logic [63:0] got_value;
    ring_access(1'b1, address, data, got_status, got_value);
    if (got_status !== status) begin
      fail($sformatf("%s: write %h gave status %0d, expected %0d", what, address, got_status, status));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [63:0] value);
    logic [1:0] status;
    ring_access(1'b0, address, 64'd0, status, value);
    if (status !== OK) begin
      fail($sformatf("read %h gave status %0d", address, status));
    end
  endtask

  // Two requests in consecutive ring cycles
  task automatic send_pair(input logic [95:0] first, input logic [95:0] second,
                           output logic [1:0] first_status, output logic [1:0] second_status,
                           output logic [63:0] second_data);
    int first_id;
    int second_id;
    ring_send(first, first_id);
    ring_send(second, second_id);
    ring_wait(second_id);
    first_status  = result_dropped[first_id] ? DROPPED : result_flit[first_id][85:84];
    second_status = result_dropped[second_id] ? DROPPED : result_flit[second_id][85:84];
    second_data   = result_flit[second_id][63:0];
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_armed();
    logic [63:0] value;
    for (int attempt = 0; attempt < 50; attempt++) begin
      read_register(STATUS, value);
      if (value[2]) begin
        return;
      end
      ring_idle(2);
    end
    fail("splitter writes never armed");
  endtask

  // Core side: quiesce model, flop splitter writes, port traffic
  int quiesce_mode = 0;

  always @(negedge clk) begin
    case (quiesce_mode)
      0: quiesce_ack = ~rst & ~enable_core;
      1: quiesce_ack = 1'b1;
      default: quiesce_ack = 1'b0;
    endcase
  end

  logic [4:0]  split_index[$];
  logic [63:0] split_data[$];
  bit          split_previous = 1'b0;

  // A pulse counts as a write only at an edge outside the core reset
  always @(negedge clk) begin
    #(CORE_HALF - 1);
    if (split_wr_valid && !rst) begin
      split_index.push_back(split_wr_index);
      split_data.push_back(split_wr_data);
    end
    if (split_wr_valid && split_previous) begin
      fail("split_wr_valid high for two cycles");
    end
    split_previous = split_wr_valid;
  end

  bit     traffic_on = 1'b0;
  longint expect_rows_in = 0;
  longint expect_rows_out = 0;
  longint expect_fills_out = 0;
  longint expect_batches = 0;
  longint expect_stall_cycles = 0;

  always @(negedge clk) begin
    if (traffic_on) begin
      s_axis_tvalid      = ($urandom_range(0, 3) != 0);
      s_axis_tready      = ($urandom_range(0, 2) != 0);
      s_axis_row_present = 4'($urandom);
      m_axis_tvalid      = ($urandom_range(0, 2) != 0);
      m_axis_tready      = ($urandom_range(0, 2) != 0);
      m_axis_tlast       = ($urandom_range(0, 3) == 0);
      case ($urandom_range(0, 5))
        0:       m_axis_tuser_flags = 2'b10;
        1:       m_axis_tuser_flags = 2'b01;
        default: m_axis_tuser_flags = 2'b00;
      endcase
      m_axis_row_present = m_axis_tuser_flags[1] ? 4'd0 : 4'($urandom);
      if (s_axis_tvalid && s_axis_tready) begin
        expect_rows_in += $countones(s_axis_row_present);
      end
      if (s_axis_tvalid && !s_axis_tready) begin
        expect_stall_cycles++;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        expect_rows_out += $countones(m_axis_row_present);
        if (m_axis_tlast && !m_axis_tuser_flags[1] && m_axis_row_present != 4'd0) begin
          expect_fills_out++;
        end
        if (m_axis_tuser_flags[0]) begin
          expect_batches++;
        end
      end
    end else begin
      s_axis_tvalid = 1'b0;
      m_axis_tvalid = 1'b0;
    end
  end

  task automatic run_traffic(input int cycles);
    @(negedge clk);
    traffic_on = 1'b1;
    repeat (cycles) @(negedge clk);
    traffic_on = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // Core reset alone, with no traffic, so the expected counts restart at 0
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    expect_rows_in      = 0;
    expect_rows_out     = 0;
    expect_fills_out    = 0;
    expect_batches      = 0;
    expect_stall_cycles = 0;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic read_counters(output logic [63:0] values[5]);
    for (int index = 0; index < 5; index++) begin
      read_register(ROWS_IN + 16'(index), values[index]);
    end
  endtask

  function automatic bit counters_match(input logic [63:0] values[5]);
    return values[0] == 64'(expect_rows_in) && values[1] == 64'(expect_rows_out)
           && values[2] == 64'(expect_fills_out) && values[3] == 64'(expect_batches)
           && values[4] == 64'(expect_stall_cycles);
  endfunction

  function automatic bit same_counts(input logic [63:0] first[5], input logic [63:0] second[5]);
    for (int index = 0; index < 5; index++) begin
      if (first[index] !== second[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic take_snapshot();
    logic [63:0] value;
    expect_write(SNAPSHOT, 64'd0, OK, "snapshot");
    for (int attempt = 0; attempt < 50; attempt++) begin
      read_register(SNAPSHOT, value);
      if (!value[0]) begin
        return;
      end
    end
    fail("snapshot never ended");
  endtask

  // Splitter write with retries while the flop channel is busy
  task automatic write_splitter(input int heap, input logic [63:0] data, output logic [1:0] status,
                                output int busy_count);
    logic [63:0] value;
    busy_count = 0;
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_access(1'b1, SPLITTER + 16'(heap), data, status, value);
      if (status != BUSY) begin
        return;
      end
      busy_count++;
    end
  endtask

  task automatic clear_logs();
    split_index.delete();
    split_data.delete();
    mem_cycle.delete();
    mem_enable.delete();
    mem_address.delete();
    mem_data.delete();
  endtask

  task automatic finish_case(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - errors_before);
    end
  endtask

  // Register reads and writes after both resets
  task automatic case_registers();
    logic [63:0] value;
    logic [1:0]  first_status;
    logic [1:0]  second_status;
    logic [63:0] second_data;
    logic [15:0] unknown[10] = '{16'h0004, 16'h000f, 16'h0015, 16'h0017, 16'h0020, 16'h00ff,
                                 16'h01ff, 16'h0200, 16'h8001, 16'hffff};

    expect_read(ID, OK, 64'h0000_0000_0000_0104, "ID");
    expect_write(ID, 64'h1234, REFUSED, "ID write");
    expect_read(CONTROL, OK, 64'd0, "CONTROL after reset");
    expect_read(STATUS, OK, 64'd7, "STATUS after reset");
    expect_read(SNAPSHOT, OK, 64'd0, "SNAPSHOT after reset");
    for (int index = 0; index < 5; index++) begin
      expect_read(ROWS_IN + 16'(index), OK, 64'd0, "counter before any snapshot");
      expect_write(ROWS_IN + 16'(index), 64'd5, REFUSED, "counter write");
    end
    expect_read(SPLITTER, REFUSED, 64'd0, "splitter read");
    expect_read(SPLITTER + 16'd254, REFUSED, 64'd0, "splitter read");
    foreach (unknown[index]) begin
      expect_read(unknown[index], REFUSED, 64'd0, "unknown address");
      expect_write(unknown[index], 64'd1, REFUSED, "unknown address");
    end

    // STATUS write of 0 clears nothing
    expect_write(STATUS, 64'hffff_ffff_ffff_fffe, OK, "STATUS write of 0");
    ring_idle(20);
    expect_read(STATUS, OK, 64'd7, "STATUS after writing 0");
    if (core_reset_flag !== 1'b1) begin
      fail("core_reset flag cleared by a write of 0");
    end

    // SNAPSHOT and counters while it runs
    send_pair(make_flit(8'd0, 1'b0, 1'b1, 2'd0, SNAPSHOT, 64'd0),
              make_flit(8'd0, 1'b0, 1'b0, 2'd0, SNAPSHOT, 64'd0), first_status, second_status, second_data);
    if (first_status != OK || second_status != OK || second_data != 64'd1) begin
      fail($sformatf("SNAPSHOT write then read answered %0d %0d %h", first_status, second_status, second_data));
    end
    ring_idle(20);
    send_pair(make_flit(8'd0, 1'b0, 1'b1, 2'd0, SNAPSHOT, 64'd0),
              make_flit(8'd0, 1'b0, 1'b1, 2'd0, SNAPSHOT, 64'd0), first_status, second_status, second_data);
    if (first_status != OK || second_status != BUSY) begin
      fail($sformatf("SNAPSHOT write while one runs answered %0d %0d", first_status, second_status));
    end
    ring_idle(20);
    send_pair(make_flit(8'd0, 1'b0, 1'b1, 2'd0, SNAPSHOT, 64'd0),
              make_flit(8'd0, 1'b0, 1'b0, 2'd0, ROWS_IN, 64'd0), first_status, second_status, second_data);
    if (first_status != OK || second_status != BUSY || second_data != 64'd0) begin
      fail($sformatf("counter read while a snapshot runs answered %0d %h", second_status, second_data));
    end
    ring_idle(20);
    expect_read(SNAPSHOT, OK, 64'd0, "SNAPSHOT done");
    expect_read(STALL_CYCLES, OK, 64'd0, "counter after snapshot");

    // CONTROL and the quiesce acknowledge
    expect_write(CONTROL, 64'd1, OK, "CONTROL enable");
    expect_read(CONTROL, OK, 64'd1, "CONTROL read back");
    ring_idle(1);
    if (enable_core !== 1'b1) begin
      fail("enable_core did not follow CONTROL");
    end
    ring_idle(4);
    expect_read(STATUS, OK, 64'd1, "STATUS with enable set");
    expect_write(CONTROL, 64'hffff_ffff_ffff_fffe, OK, "CONTROL clear");
    expect_read(CONTROL, OK, 64'd0, "CONTROL unused bits");
    ring_idle(6);
    if (enable_core !== 1'b0) begin
      fail("enable_core did not fall");
    end
    expect_read(STATUS, OK, 64'd7, "STATUS quiesced again");
  endtask

  // Forwarding and pass-through, back to back, with this node's requests mixed in
  task automatic case_forwarding();
    int          id;
    int          reads[$];
    logic [95:0] flit;
    logic [63:0] value;

    clear_logs();
    for (int index = 0; index < 400; index++) begin
      case ($urandom_range(0, 6))
        0, 1: begin
          flit = make_flit(8'($urandom_range(1, 255)), 1'b0, 1'($urandom), 2'd0,
                           16'($urandom), {$urandom, $urandom});
          ring_send(flit, id);
        end
        2: begin
          // Writes for other tiles that would change this one
          case ($urandom_range(0, 2))
            0: flit = make_flit(8'($urandom_range(1, 255)), 1'b0, 1'b1, 2'd0, CONTROL, 64'd1);
            1: flit = make_flit(8'($urandom_range(1, 255)), 1'b0, 1'b1, 2'd0, SPLITTER + 16'($urandom_range(0, 254)), 64'd3);
            default: flit = make_flit(8'd1, 1'b0, 1'b1, 2'd0, STATUS, 64'd1);
          endcase
          ring_send(flit, id);
        end
        3, 4: begin
          flit = {8'($urandom), 1'b1, 1'($urandom), 2'($urandom), 4'($urandom), 16'($urandom),
                  $urandom, $urandom};
          ring_send(flit, id);
        end
        5: begin
          // Requests carry status 0, but a stray one must not leak into the response
          flit = make_flit(8'd0, 1'b0, 1'b0, 2'($urandom), ID, {$urandom, $urandom});
          flit[83:80] = 4'($urandom);
          ring_send(flit, id);
          reads.push_back(id);
        end
        default: begin
          ring_push(1'b0, {$urandom, $urandom, $urandom}, 2, id);
        end
      endcase
    end

    foreach (reads[index]) begin
      ring_wait(reads[index]);
      if (result_dropped[reads[index]] || result_flit[reads[index]][85:84] != OK
          || result_flit[reads[index]][63:0] != 64'h0104) begin
        fail($sformatf("ID read in the stream answered %h", result_flit[reads[index]]));
      end
    end
    ring_idle(10);
    expect_read(CONTROL, OK, 64'd0, "CONTROL after other tiles' writes");
    if (mem_cycle.size() != 0 || split_index.size() != 0) begin
      fail("another tile's splitter write reached this tile");
    end
    if (core_reset_flag !== 1'b1) begin
      fail("another tile's STATUS clear reached this tile");
    end
    read_register(STATUS, value);
    if (value[0] !== 1'b1) begin
      fail("STATUS changed by another tile's clear");
    end
  endtask

  // Every splitter, back to back; the flop channel answers BUSY until free
  task automatic case_splitters();
    logic [63:0] expected[255];
    logic [1:0]  status;
    int          busy_count;
    int          busy_total;
    int          write_ids[$];
    int          level;
    int          node;
    int          found;

    clear_logs();
    wait_armed();
    busy_total = 0;
    for (int heap = 0; heap < 255; heap++) begin
      expected[heap] = {8'(heap), 24'($urandom), $urandom};
      write_splitter(heap, expected[heap], status, busy_count);
      busy_total += busy_count;
      if (status != OK) begin
        fail($sformatf("splitter %0d write gave status %0d", heap, status));
      end
      if (heap >= 31 && busy_count != 0) begin
        fail($sformatf("macro splitter %0d answered BUSY", heap));
      end
      write_ids.push_back(next_id - 1);
    end
    ring_idle(20);
    if (busy_total == 0) begin
      fail("back-to-back flop splitter writes never saw BUSY");
    end

    if (split_index.size() != 31) begin
      fail($sformatf("%0d flop splitter writes reached the core, expected 31", split_index.size()));
    end else begin
      for (int heap = 0; heap < 31; heap++) begin
        if (split_index[heap] != 5'(heap) || split_data[heap] != expected[heap]) begin
          fail($sformatf("flop splitter write %0d arrived as %0d %h", heap, split_index[heap], split_data[heap]));
        end
      end
    end

    if (mem_cycle.size() != 224) begin
      fail($sformatf("%0d macro writes seen, expected 224", mem_cycle.size()));
    end else begin
      for (int heap = 31; heap < 255; heap++) begin
        level = (heap < 63) ? 5 : (heap < 127) ? 6 : 7;
        node  = heap + 1 - (1 << level);
        found = heap - 31;
        if (mem_enable[found] != 3'(1 << (level - 5)) || mem_address[found] != 7'(node)
            || mem_data[found] != expected[heap]
            || mem_cycle[found] != sent_cycle[write_ids[heap]] + 1) begin
          fail($sformatf("macro write of splitter %0d: enable %b address %0d data %h cycle %0d", heap,
                         mem_enable[found], mem_address[found], mem_data[found], mem_cycle[found]));
        end
      end
    end
    $display("  %0d BUSY answers while flop splitter writes ran", busy_total);
  endtask

  // Armed rule: the acknowledge must fall and rise after enable was last set
  task automatic case_armed();
    logic [63:0] value;
    logic [1:0]  first_status;
    logic [1:0]  second_status;
    logic [63:0] second_data;

    clear_logs();
    wait_armed();

    // Acknowledge stuck high, as if the core had not seen enable yet
    quiesce_mode = 1;
    expect_write(CONTROL, 64'd1, OK, "enable");
    expect_write(SPLITTER + 16'd40, 64'd1, REFUSED, "splitter write with enable set");
    expect_write(SPLITTER + 16'd2, 64'd1, REFUSED, "flop splitter write with enable set");
    expect_write(CONTROL, 64'd0, OK, "disable");
    ring_idle(5);
    expect_write(SPLITTER + 16'd40, 64'd2, REFUSED, "acknowledge never fell");
    read_register(STATUS, value);
    if (value[2:1] !== 2'b01) begin
      fail($sformatf("STATUS %h with a stale acknowledge", value));
    end

    // Falls, still low
    quiesce_mode = 2;
    ring_idle(5);
    expect_write(SPLITTER + 16'd40, 64'd3, REFUSED, "acknowledge low");
    read_register(STATUS, value);
    if (value[2:1] !== 2'b00) begin
      fail($sformatf("STATUS %h with the acknowledge low", value));
    end

    // Rises again
    quiesce_mode = 1;
    ring_idle(5);
    expect_write(SPLITTER + 16'd40, 64'd4, OK, "acknowledge fell and rose");
    read_register(STATUS, value);
    if (value[2:1] !== 2'b11) begin
      fail($sformatf("STATUS %h once armed", value));
    end

    // Enable set again disarms
    expect_write(CONTROL, 64'd1, OK, "enable again");
    expect_write(CONTROL, 64'd0, OK, "disable again");
    expect_write(SPLITTER + 16'd40, 64'd5, REFUSED, "stale acknowledge after re-enable");

    // The core's own acknowledge, splitter writes in the cycle after enable changes
    quiesce_mode = 0;
    send_pair(make_flit(8'd0, 1'b0, 1'b1, 2'd0, CONTROL, 64'd1),
              make_flit(8'd0, 1'b0, 1'b1, 2'd0, SPLITTER + 16'd41, 64'd6), first_status, second_status, second_data);
    if (first_status != OK || second_status != REFUSED) begin
      fail($sformatf("enable then splitter write answered %0d %0d", first_status, second_status));
    end
    ring_idle(6);
    expect_write(SPLITTER + 16'd41, 64'd7, REFUSED, "splitter write while enabled");
    send_pair(make_flit(8'd0, 1'b0, 1'b1, 2'd0, CONTROL, 64'd0),
              make_flit(8'd0, 1'b0, 1'b1, 2'd0, SPLITTER + 16'd41, 64'd8), first_status, second_status, second_data);
    if (first_status != OK || second_status != REFUSED) begin
      fail($sformatf("disable then splitter write answered %0d %0d", first_status, second_status));
    end
    wait_armed();
    expect_write(SPLITTER + 16'd41, 64'd9, OK, "splitter write once quiesced");
    ring_idle(10);

    if (split_index.size() != 0 || mem_cycle.size() != 2 || mem_data[0] != 64'd4 || mem_data[1] != 64'd9) begin
      fail("a refused splitter write reached the splitters");
    end
  endtask

  // CONTROL setting enable while a flop splitter write runs
  task automatic case_control_busy();
    logic [63:0] value;
    logic [1:0]  first_status;
    logic [1:0]  second_status;
    logic [63:0] second_data;

    clear_logs();
    wait_armed();
    send_pair(make_flit(8'd0, 1'b0, 1'b1, 2'd0, SPLITTER + 16'd3, 64'hc0de),
              make_flit(8'd0, 1'b0, 1'b1, 2'd0, CONTROL, 64'd1), first_status, second_status, second_data);
    if (first_status != OK || second_status != BUSY) begin
      fail($sformatf("flop splitter write then enable answered %0d %0d", first_status, second_status));
    end
    expect_write(CONTROL, 64'd1, BUSY, "enable later in the handshake");
    expect_read(CONTROL, OK, 64'd0, "CONTROL unchanged by BUSY");
    read_register(STATUS, value);
    if (!value[2]) begin
      fail("BUSY CONTROL write disarmed splitter writes");
    end
    expect_write(CONTROL, 64'd0, OK, "disable during the handshake");
    ring_idle(15);
    if (split_index.size() != 1 || split_index[0] != 5'd3 || split_data[0] != 64'hc0de) begin
      fail("flop splitter write lost around the BUSY CONTROL write");
    end
    expect_write(SPLITTER + 16'd4, 64'hbeef, OK, "still armed after the handshake");
    ring_idle(15);
    expect_write(CONTROL, 64'd1, OK, "enable once the handshake ended");
    ring_idle(4);
    if (enable_core !== 1'b1) begin
      fail("enable_core did not rise");
    end
    expect_write(CONTROL, 64'd0, OK, "disable");
    wait_armed();
  endtask

  // core_reset flag and its clear
  task automatic case_core_reset_flag();
    logic [63:0] value;
    int          id;
    longint      reset_end;
    longint      request_rise;
    int          stale_count;
    int          fresh_count;

    // Clear, then a clear while it runs
    expect_write(STATUS, 64'd1, OK, "clear");
    expect_write(STATUS, 64'd1, BUSY, "clear while the clear runs");
    ring_idle(15);
    if (core_reset_flag !== 1'b0) begin
      fail("clear did not clear the core_reset flag");
    end
    read_register(STATUS, value);
    if (value[0] !== 1'b0) begin
      fail("STATUS bit 0 still set after the clear");
    end
    expect_write(STATUS, 64'd1, OK, "clear with the flag clear");
    ring_idle(15);
    if (core_reset_flag !== 1'b0) begin
      fail("flag set by a clear");
    end

    // Core reset sets it
    core_reset(8);
    if (core_reset_flag !== 1'b1) begin
      fail("core reset did not set the flag");
    end
    ring_idle(4);
    read_register(STATUS, value);
    if (value[0] !== 1'b1) begin
      fail("STATUS bit 0 clear after a core reset");
    end

    // A clear that waited through the core's reset must not clear
    @(negedge clk);
    rst = 1'b1;
    ring_idle(2);
    expect_write(STATUS, 64'd1, OK, "clear during core reset");
    ring_idle(5);
    expect_write(STATUS, 64'd1, BUSY, "clear still pending in core reset");
    @(negedge clk);
    rst = 1'b0;
    ring_idle(20);
    if (core_reset_flag !== 1'b1) begin
      fail("a clear raised during the core reset cleared the flag");
    end
    expect_write(STATUS, 64'd1, OK, "clear after the stale one");
    ring_idle(15);
    if (core_reset_flag !== 1'b0) begin
      fail("clear after the stale one did not clear");
    end

    // Core reset at every point of a clear. The clear request rises at the
    // second ring edge after it was driven; a request that was high when the
    // reset ended must leave the flag set, one raised after it must clear it.
    stale_count = 0;
    fresh_count = 0;
    for (int offset = 0; offset < 90; offset += 3) begin
      ring_send(make_flit(8'd0, 1'b0, 1'b1, 2'd0, STATUS, 64'd1), id);
      while (!sent_cycle.exists(id)) begin
        @(negedge clk);
      end
      repeat (offset) @(negedge clk);
      core_reset(6);
      reset_end = $time;
      request_rise = sent_time[id] + 3 * RING_HALF;
      ring_wait(id);
      ring_idle(20);
      if (result_flit[id][85:84] != OK) begin
        fail($sformatf("clear at offset %0d answered %0d", offset, result_flit[id][85:84]));
      end
      if (request_rise < reset_end) begin
        stale_count++;
      end else if (request_rise > reset_end + 4 * CORE_HALF) begin
        fresh_count++;
      end
      if (request_rise < reset_end && core_reset_flag !== 1'b1) begin
        fail($sformatf("clear raised %0d ps before a core reset ended cleared the flag", reset_end - request_rise));
      end
      if (request_rise > reset_end + 4 * CORE_HALF && core_reset_flag !== 1'b0) begin
        fail($sformatf("clear raised %0d ps after a core reset ended left the flag set", request_rise - reset_end));
      end
      expect_write(STATUS, 64'd1, OK, "clear after the reset");
      ring_idle(15);
      if (core_reset_flag !== 1'b0) begin
        fail($sformatf("clear after the reset at offset %0d did not clear", offset));
      end
    end
    $display("  core reset around a clear: %0d requests raised before the reset ended, %0d after", stale_count,
             fresh_count);
  endtask

  // Core reset alone in the middle of a flop splitter write
  task automatic case_core_reset_split();
    int          id;
    int          repeats;
    logic [63:0] data;
    int          heap;

    repeats = 0;
    for (int offset = 0; offset < 64; offset += 2) begin
      wait_armed();
      clear_logs();
      heap = offset % 31;
      data = {$urandom, $urandom};
      ring_send(make_flit(8'd0, 1'b0, 1'b1, 2'd0, SPLITTER + 16'(heap), data), id);
      while (!sent_cycle.exists(id)) begin
        @(negedge clk);
      end
      repeat (offset) @(negedge clk);
      core_reset(6);
      ring_wait(id);
      ring_idle(20);
      if (result_flit[id][85:84] != OK) begin
        fail($sformatf("flop write at offset %0d answered %0d", offset, result_flit[id][85:84]));
        continue;
      end
      if (split_index.size() < 1 || split_index.size() > 2) begin
        fail($sformatf("core reset at offset %0d: %0d flop writes reached the core", offset, split_index.size()));
      end
      foreach (split_index[index]) begin
        if (split_index[index] != 5'(heap) || split_data[index] != data) begin
          fail($sformatf("core reset at offset %0d: write carried %0d %h", offset, split_index[index], split_data[index]));
        end
      end
      if (split_index.size() == 2) begin
        repeats++;
      end
    end
    $display("  %0d of 32 core resets made the core write the splitter again", repeats);
  endtask

  // Counters, and a core reset in the middle of a snapshot
  task automatic case_counters();
    logic [63:0] values[5];
    logic [63:0] earlier[5];
    logic [63:0] zero[5];
    int          id;
    int          old_count;
    int          new_count;

    run_traffic(400);
    take_snapshot();
    read_counters(values);
    if (!counters_match(values)) begin
      fail($sformatf("counters %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d", values[0], values[1],
                     values[2], values[3], values[4], expect_rows_in, expect_rows_out, expect_fills_out,
                     expect_batches, expect_stall_cycles));
    end
    if (values[0] == 0 || values[1] == 0 || values[2] == 0 || values[3] == 0 || values[4] == 0) begin
      fail("traffic left a counter at zero");
    end

    // The snapshot holds while traffic goes on
    earlier = values;
    run_traffic(100);
    read_counters(values);
    if (!same_counts(values, earlier)) begin
      fail("snapshot changed without a SNAPSHOT write");
    end

    zero      = '{default: 64'd0};
    old_count = 0;
    new_count = 0;
    for (int offset = 0; offset < 120; offset += 4) begin
      run_traffic(150);
      earlier[0] = 64'(expect_rows_in);
      earlier[1] = 64'(expect_rows_out);
      earlier[2] = 64'(expect_fills_out);
      earlier[3] = 64'(expect_batches);
      earlier[4] = 64'(expect_stall_cycles);
      ring_send(make_flit(8'd0, 1'b0, 1'b1, 2'd0, SNAPSHOT, 64'd0), id);
      while (!sent_cycle.exists(id)) begin
        @(negedge clk);
      end
      repeat (offset) @(negedge clk);
      core_reset(6);
      ring_wait(id);
      ring_idle(20);
      expect_read(SNAPSHOT, OK, 64'd0, "snapshot ended after a core reset");
      read_counters(values);
      if (same_counts(values, earlier)) begin
        old_count++;
      end else if (same_counts(values, zero)) begin
        new_count++;
      end else begin
        fail($sformatf("core reset at offset %0d gave a mixed snapshot %0d %0d %0d %0d %0d", offset,
                       values[0], values[1], values[2], values[3], values[4]));
      end
    end
    $display("  core reset during a snapshot: %0d kept the old counts, %0d copied the reset ones", old_count,
             new_count);

    // Counting restarts after the core reset
    run_traffic(200);
    take_snapshot();
    read_counters(values);
    if (!counters_match(values)) begin
      fail("counters after core reset do not match");
    end
  endtask

  // Ring reset alone while flits pass, and requests right after it
  task automatic case_ring_reset();
    int          id;
    int          first_id;
    int          second_id;
    int          kept_id;
    int          dropped_id;
    logic [63:0] values[5];
    logic [95:0] flit;

    wait_armed();
    expect_write(STATUS, 64'd1, OK, "clear before the ring reset");
    ring_idle(15);
    run_traffic(300);
    take_snapshot();
    clear_logs();

    // Ten cycles of mixed flits, the last two macro writes, then five reset cycles
    for (int slot = 0; slot < 8; slot++) begin
      if (slot % 3 == 0) begin
        flit = make_flit(8'($urandom_range(1, 9)), 1'b0, 1'b1, 2'd0, CONTROL, 64'd1);
      end else if (slot % 3 == 1) begin
        flit = {8'($urandom), 1'b1, 1'b0, 2'd0, 4'd0, ID, $urandom, $urandom};
      end else begin
        flit = make_flit(8'd0, 1'b0, 1'b0, 2'd0, ID, 64'd0);
      end
      ring_push(1'b1, flit, 0, id);
    end
    ring_push(1'b1, make_flit(8'd0, 1'b0, 1'b1, 2'd0, SPLITTER + 16'd201, 64'h201), 0, kept_id);
    ring_push(1'b1, make_flit(8'd0, 1'b0, 1'b1, 2'd0, SPLITTER + 16'd200, 64'h200), 0, dropped_id);
    for (int slot = 0; slot < 5; slot++) begin
      if (slot % 2 == 0) begin
        flit = make_flit(8'd0, 1'b0, 1'b1, 2'd0, SPLITTER + 16'd150 + 16'(slot), 64'd7);
      end else begin
        flit = make_flit(8'd2, 1'b0, 1'b1, 2'd0, CONTROL, 64'd1);
      end
      ring_push(1'b1, flit, 1, id);
    end

    // First two cycles after the reset, with the synchronizers still refilling
    ring_push(1'b1, make_flit(8'd0, 1'b0, 1'b1, 2'd0, SPLITTER + 16'd210, 64'h210), 0, first_id);
    ring_push(1'b1, make_flit(8'd0, 1'b0, 1'b0, 2'd0, STATUS, 64'd0), 0, second_id);
    for (int slot = 0; slot < 10; slot++) begin
      flit = make_flit(8'($urandom_range(1, 5)), 1'b0, 1'b1, 2'd0, SNAPSHOT, 64'd0);
      ring_push(1'b1, flit, 0, id);
    end
    ring_wait(id);

    if (result_dropped[kept_id] || result_flit[kept_id][85:84] != OK) begin
      fail("macro write two cycles before the reset was lost");
    end
    if (!result_dropped[dropped_id]) begin
      fail("request in the node when the reset began was answered");
    end
    if (mem_cycle.size() != 1 || mem_data[0] != 64'h201) begin
      fail($sformatf("%0d macro writes around the ring reset, expected only splitter 201", mem_cycle.size()));
    end
    if (result_dropped[first_id] || result_flit[first_id][85:84] != REFUSED) begin
      fail($sformatf("splitter write in the first cycle after the ring reset: %h dropped %0d",
                     result_flit[first_id], result_dropped[first_id]));
    end
    if (result_dropped[second_id] || result_flit[second_id][85:84] != OK) begin
      fail("STATUS read in the second cycle after the ring reset not answered");
    end
    if (core_reset_flag !== 1'b0) begin
      fail("ring reset changed the core_reset flag");
    end

    // Counters keep counting, the snapshot must be taken again
    expect_read(ROWS_IN, OK, 64'd0, "counter before a snapshot after the ring reset");
    take_snapshot();
    read_counters(values);
    if (!counters_match(values)) begin
      fail("counts changed by the ring reset");
    end
    wait_armed();
    expect_write(SPLITTER + 16'd210, 64'h211, OK, "splitter write once armed after the ring reset");

    // Ring reset clears enable; CONTROL read in the first cycle after it
    expect_write(CONTROL, 64'd1, OK, "enable");
    ring_idle(3);
    for (int slot = 0; slot < 5; slot++) begin
      ring_push(1'b1, make_flit(8'd0, 1'b0, 1'b1, 2'd0, CONTROL, 64'd1), 1, id);
    end
    ring_push(1'b1, make_flit(8'd0, 1'b0, 1'b0, 2'd0, CONTROL, 64'd0), 0, first_id);
    ring_wait(first_id);
    if (result_dropped[first_id] || result_flit[first_id][85:84] != OK || result_flit[first_id][63:0] != 64'd0) begin
      fail($sformatf("CONTROL read in the first cycle after the ring reset: %h dropped %0d",
                     result_flit[first_id], result_dropped[first_id]));
    end
    ring_idle(2);
    if (enable_core !== 1'b0) begin
      fail("ring reset did not clear enable_core");
    end
  endtask

  // Ring reset alone in the middle of a flop splitter write and of a snapshot
  task automatic case_ring_reset_handshakes();
    int          id;
    logic [63:0] data;
    logic [63:0] values[5];

    for (int delay = 0; delay < 6; delay++) begin
      wait_armed();
      clear_logs();
      data = {$urandom, $urandom};
      ring_push(1'b1, make_flit(8'd0, 1'b0, 1'b1, 2'd0, SPLITTER + 16'd7, data), 0, id);
      for (int slot = 0; slot < delay; slot++) begin
        ring_push(1'b0, '0, 0, id);
      end
      for (int slot = 0; slot < 5; slot++) begin
        ring_push(1'b0, '0, 1, id);
      end
      ring_idle(delay + 30);
      if (split_index.size() != (delay == 0 ? 0 : 1)) begin
        fail($sformatf("ring reset %0d cycles after a flop write: %0d writes reached the core", delay,
                       split_index.size()));
      end
      foreach (split_index[index]) begin
        if (split_index[index] != 5'd7 || split_data[index] != data) begin
          fail("flop write around a ring reset carried the wrong data");
        end
      end
    end
    wait_armed();
    expect_write(SPLITTER + 16'd8, 64'd8, OK, "flop channel free after ring resets");

    for (int delay = 0; delay < 6; delay++) begin
      run_traffic(100);
      ring_push(1'b1, make_flit(8'd0, 1'b0, 1'b1, 2'd0, SNAPSHOT, 64'd0), 0, id);
      for (int slot = 0; slot < delay; slot++) begin
        ring_push(1'b0, '0, 0, id);
      end
      for (int slot = 0; slot < 5; slot++) begin
        ring_push(1'b0, '0, 1, id);
      end
      ring_idle(delay + 30);
      expect_read(SNAPSHOT, OK, 64'd0, "snapshot channel after a ring reset");
      expect_read(ROWS_IN, OK, 64'd0, "counter after a ring reset in a snapshot");
      take_snapshot();
      read_counters(values);
      if (!counters_match(values)) begin
        fail($sformatf("snapshot after a ring reset %0d cycles into a snapshot does not match", delay));
      end
    end
  endtask

  // Sequence
  int errors_before;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Both resets
    ring_reset_request = 1'b1;
    rst = 1'b1;
    repeat (6) @(negedge ring_clk);
    @(negedge clk);
    rst = 1'b0;
    ring_reset_request = 1'b0;
    ring_idle(6);

    errors_before = errors;
    case_registers();
    finish_case("registers", errors_before);

    errors_before = errors;
    case_forwarding();
    finish_case("forwarding", errors_before);

    errors_before = errors;
    case_splitters();
    finish_case("splitters", errors_before);

    errors_before = errors;
    case_armed();
    finish_case("armed", errors_before);

    errors_before = errors;
    case_control_busy();
    finish_case("control_busy", errors_before);

    errors_before = errors;
    case_core_reset_flag();
    finish_case("core_reset_flag", errors_before);

    errors_before = errors;
    case_core_reset_split();
    finish_case("core_reset_split", errors_before);

    errors_before = errors;
    case_counters();
    finish_case("counters", errors_before);

    errors_before = errors;
    case_ring_reset();
    finish_case("ring_reset", errors_before);

    errors_before = errors;
    case_ring_reset_handshakes();
    finish_case("ring_reset_handshakes", errors_before);

    $display("ring_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ring_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd400_000_000);
    $fatal(1, "ring_tb timed out");
  end

endmodule

`default_nettype wire
