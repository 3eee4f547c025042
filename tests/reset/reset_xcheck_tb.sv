// Four-state reset check of rp_tile: control outputs known after every reset
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime CORE_HALF  = 0.3448;
  localparam realtime RING_HALF  = 5.0;
  localparam realtime RING_PHASE = 3.103;
  localparam realtime TIME_LIMIT = 20000.0;

  // Reset lengths and check windows, in cycles of the domain's clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 6;
  localparam int CORE_SETTLE       = 5;
  localparam int RING_SETTLE       = 4;
  localparam int CORE_AFTER        = 300;
  localparam int RING_AFTER        = 30;
  localparam int REPORT_LIMIT      = 10;

  // A core reset that is asserted with the ring's is held until the ring's has
  // ended. Released earlier, the core would run while the ring registers that
  // gate its input (enable, the core_reset clear) are still unknown.
  localparam int CORE_WITH_RING = $rtoi((RING_RESET_CYCLES + 1) * RING_HALF / CORE_HALF);

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS  = 16'h0002;

  // Ports
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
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
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  always #CORE_HALF clk = ~clk;

  initial begin
    #RING_PHASE;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // Checks start once a domain's reset has acted and go on to the end
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int errors = 0;
  int core_samples = 0;
  int ring_samples = 0;

  task automatic report(string name, string value);
    if (errors < REPORT_LIMIT) begin
      $display("%t: %s is %s", $realtime, name, value);
    end
    errors++;
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(s_axis_tready)) report("s_axis_tready", $sformatf("%b", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) report("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast))  report("m_axis_tlast", $sformatf("%b", m_axis_tlast));
      if ($isunknown(m_axis_tuser))  report("m_axis_tuser", $sformatf("%b", m_axis_tuser));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) report("ring_out_valid", $sformatf("%b", ring_out_valid));
    end
  end

  // Output beats, to show that traffic ran
  int beats = 0;
  int end_beats = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats++;
      if (m_axis_tuser[8] === 1'b1) begin
        end_beats++;
      end
    end
  end

  // Stimulus. Data inputs stay unknown whenever their valid is low.
  task automatic core_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tkeep = 'x;
    s_axis_tlast = 1'bx;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_request(logic write, logic [15:0] address, logic [63:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {8'd0, 1'b0, write, 2'd0, 4'd0, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  // A reset starts when called, on the first call at time zero
  task automatic core_reset(bit first, int cycles);
    rst_n = 1'b0;
    core_cycles(CORE_SETTLE);
    if (first) begin
      $display("%t: core reset has acted, core outputs checked from here", $realtime);
      core_checked = 1'b1;
    end
    core_cycles(cycles - CORE_SETTLE);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(bit first);
    ring_rst_n = 1'b0;
    ring_cycles(RING_SETTLE);
    if (first) begin
      $display("%t: ring reset has acted, ring_out_valid checked from here", $realtime);
      ring_checked = 1'b1;
    end
    ring_cycles(RING_RESET_CYCLES - RING_SETTLE);
    ring_rst_n = 1'b1;
  endtask

  // An empty batch: one beat with tlast and no rows, then its end beat out
  task automatic empty_batch();
    int waited;
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tkeep = 64'd0;
    s_axis_tlast = 1'b1;
    s_axis_tdata = 512'd0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (s_axis_tready !== 1'b1 && waited < 4000);
    @(negedge clk);
    core_idle();
    $display("%t: empty batch %s", $realtime, waited < 4000 ? "accepted" : "not accepted");
  endtask

  string mode;

  initial begin
    if (!$value$plusargs("reset=%s", mode)) begin
      mode = "both";
    end
    $display("reset order %s, every flop and memory starting unknown", mode);

    // Everything unknown at first. A domain that is reset has its reset
    // asserted from time zero, so that no flop can settle before it acts.
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_idle();
    m_axis_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    fork
      begin
        // A start that is already known would make every check below empty
        #(CORE_HALF / 4);
        if (!$isunknown(s_axis_tready) || !$isunknown(m_axis_tvalid) || !$isunknown(m_axis_tlast) ||
            !$isunknown(m_axis_tuser) || !$isunknown(ring_out_valid)) begin
          $fatal(1, "RESET XCHECK FAIL: control outputs known before any clock edge");
        end
      end
    join_none

    case (mode)
      // Core reset alone. The ring is reset first, because the core's input
      // legitimately waits on ring registers; the core runs unreset meanwhile.
      "core": begin
        ring_reset(1'b1);
        ring_cycles(RING_AFTER / 2);
        core_reset(1'b1, CORE_RESET_CYCLES);
        core_cycles(CORE_AFTER / 2);
        m_axis_tready = 1'b1;
        core_cycles(CORE_AFTER / 2);
      end

      // Ring reset alone: the core domain is never reset
      "ring": begin
        ring_reset(1'b1);
        ring_cycles(RING_AFTER / 2);
        ring_request(1'b0, ADDR_ID, 64'd0);
        ring_request(1'b1, ADDR_CONTROL, 64'd1);
        ring_cycles(RING_AFTER / 2);
      end

      // Both together, then each alone and both again, in traffic
      "both": begin
        fork
          core_reset(1'b1, CORE_WITH_RING);
          ring_reset(1'b1);
        join
        core_cycles(CORE_AFTER / 2);
        m_axis_tready = 1'b1;
        ring_request(1'b1, ADDR_CONTROL, 64'd1);
        ring_request(1'b1, ADDR_STATUS, 64'd1);
        ring_cycles(RING_AFTER);
        empty_batch();
        core_cycles(CORE_AFTER);

        $display("%t: core reset alone, ring request in flight", $realtime);
        fork
          ring_request(1'b0, ADDR_STATUS, 64'd0);
          core_reset(1'b0, CORE_RESET_CYCLES);
        join
        core_cycles(CORE_AFTER);

        $display("%t: ring reset alone, empty batch in flight", $realtime);
        ring_request(1'b1, ADDR_STATUS, 64'd1);
        ring_cycles(RING_AFTER);
        fork
          empty_batch();
          ring_reset(1'b0);
        join
        ring_cycles(RING_AFTER);

        $display("%t: both resets again", $realtime);
        fork
          core_reset(1'b0, CORE_WITH_RING);
          ring_reset(1'b0);
        join
        core_cycles(CORE_AFTER);
        ring_cycles(RING_AFTER);
      end

      default: begin
        $fatal(1, "unknown reset order %s", mode);
      end
    endcase

    $display("%0d output beats, %0d of them end beats", beats, end_beats);
    $display("%0d core samples, %0d ring samples, %0d unknown", core_samples, ring_samples, errors);
    if (errors != 0 || (core_samples == 0 && ring_samples == 0)) begin
      $fatal(1, "RESET XCHECK FAIL");
    end
    $display("RESET XCHECK PASS");
    $finish;
  end

  initial begin
    #TIME_LIMIT;
    $fatal(1, "RESET XCHECK FAIL: time limit reached");
  end

endmodule
