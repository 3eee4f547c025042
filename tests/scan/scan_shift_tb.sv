// Scan shift through every chain of the placed or routed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and flop outputs, written from the layout's chain files
  `include "scan_chains.svh"

  // Shift mode runs both clocks at 10 ns. Enable is tied high rather than
  // driven, so that the simulator drops the functional logic behind D.
  localparam realtime HALF_PERIOD = 5.0;

  // Schedule, in shift cycles
  localparam int ADDRESS_BITS = $clog2(FLOPS);
  localparam int LOADS        = ADDRESS_BITS + 2;
  localparam int WARMUP       = 2;
  localparam int WALK_AT      = LONGEST + 4;
  localparam int ALTERNATE_AT = WALK_AT + LONGEST + 8;
  localparam int LOAD_AT      = ALTERNATE_AT + LONGEST;
  localparam int UNLOAD_AT    = LOAD_AT + LOADS * LONGEST;
  localparam int CYCLES       = UNLOAD_AT + LONGEST + 4;
  localparam int REPORT_LIMIT = 5;

  // Ports
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [16:0]  scan_in;
  wire  [16:0]  scan_out;
  wire          s_axis_tready;
  wire  [511:0] m_axis_tdata;
  wire  [63:0]  m_axis_tkeep;
  wire  [9:0]   m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  wire          ring_out_valid;
  wire  [95:0]  ring_out_data;

  rp_tile dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .s_axis_tdata   (512'd0),
    .s_axis_tkeep   (64'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (96'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD ring_clk = ~ring_clk;

  // Value that a load leaves in a flop: bits of its global index first, so
  // that any two flops differ in some load, then a scramble and its inverse.
  function automatic bit load_value(int load, int flop);
    int unsigned mixed;
    if (load < ADDRESS_BITS) begin
      return flop[load];
    end
    mixed = (flop + 1) * 32'h9E37_79B1;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7] ^ (load == ADDRESS_BITS + 1);
  endfunction

  // Bit that enters a chain at scan_in in a cycle. Every flop has only QN,
  // so a bit is inverted once at each flop it passes.
  function automatic bit stream_bit(int chain, int cycle);
    int load;
    int position;
    if (cycle < WALK_AT) begin
      return 1'b0;
    end
    if (cycle == WALK_AT) begin
      return 1'b1;
    end
    if (cycle < ALTERNATE_AT) begin
      return 1'b0;
    end
    if (cycle < LOAD_AT) begin
      return (cycle - ALTERNATE_AT) % 2 == 1;
    end
    if (cycle < UNLOAD_AT) begin
      load = (cycle - LOAD_AT) / LONGEST;
      position = LONGEST - 1 - (cycle - LOAD_AT) % LONGEST;
      if (position >= CHAIN_LENGTH[chain]) begin
        return 1'b0;
      end
      return load_value(load, CHAIN_BASE[chain] + position) ^ (position % 2 == 0);
    end
    return 1'b0;
  endfunction

  // Results per chain
  int stream_errors [CHAINS];
  int flop_errors [CHAINS];
  int walk_cycles [CHAINS];
  int failures;

  // Scan outputs against the bits shifted in one chain length before
  task automatic check_outputs(int cycle);
    bit expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle > WALK_AT && cycle < ALTERNATE_AT && walk_cycles[chain] < 0 &&
          scan_out[chain] != CHAIN_LENGTH[chain][0]) begin
        walk_cycles[chain] = cycle - WALK_AT;
      end
      if (cycle - CHAIN_LENGTH[chain] >= WARMUP) begin
        expected = stream_bit(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_LENGTH[chain][0];
        if (scan_out[chain] !== expected) begin
          if (stream_errors[chain] < REPORT_LIMIT) begin
            $display("chain %0d: scan_out %b in shift cycle %0d, expected %b", chain, scan_out[chain], cycle,
                     expected);
          end
          stream_errors[chain]++;
        end
      end
    end
  endtask

  // Every flop against the value that the load put at its place in the chain file
  task automatic check_flops(int load);
    bit expected;
    int flop;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        flop = CHAIN_BASE[chain] + position;
        expected = load_value(load, flop);
        if (flop_qn[flop] !== expected) begin
          if (flop_errors[chain] < REPORT_LIMIT) begin
            $display("chain %0d: flop at position %0d (line %0d of its file) holds %b after load %0d, expected %b",
                     chain, position, position + 1, flop_qn[flop], load, expected);
          end
          flop_errors[chain]++;
        end
      end
    end
  endtask

  // Shift
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream_errors[chain] = 0;
      flop_errors[chain] = 0;
      walk_cycles[chain] = -1;
    end
    scan_in = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      check_outputs(cycle);
      if (cycle > LOAD_AT && cycle <= UNLOAD_AT && (cycle - LOAD_AT) % LONGEST == 0) begin
        check_flops((cycle - LOAD_AT) / LONGEST - 1);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, cycle);
      end
      @(posedge clk);
      @(negedge clk);
    end

    // Summary
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops in the chain file, walking bit out after %4d cycles, %0d output errors, %0d flop errors",
               chain, CHAIN_LENGTH[chain], walk_cycles[chain], stream_errors[chain], flop_errors[chain]);
      if (walk_cycles[chain] != CHAIN_LENGTH[chain] || stream_errors[chain] != 0 || flop_errors[chain] != 0) begin
        failures++;
      end
    end
    $display("%0d flops in %0d chains, %0d shift cycles, %0d loads checked", FLOPS, CHAINS, CYCLES, LOADS);
    if (failures != 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
