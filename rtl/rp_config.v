`default_nettype none

// Ring registers of the tile and their links into the core. Requests taken by
// the ring node are decoded here in the ring domain. Flop splitter writes,
// counter snapshots and clears of the core_reset flag reach the core through
// four-phase handshakes, and the side that asks holds the data until the
// handshake ends. Splitter macros are written straight from the ring domain.
module rp_config #(
  parameter LANES = 4
) (
  input  wire        ring_clk,
  input  wire        ring_rst,
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        ring_in_valid,
  input  wire [95:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [95:0] ring_out_data,

  output wire        enable_core,
  output wire        core_reset_flag,
  input  wire        quiesce_ack,

  output wire        split_wr_valid,
  output wire [4:0]  split_wr_index,
  output wire [63:0] split_wr_data,
  output wire [2:0]  mem_wr_enable,
  output wire [6:0]  mem_wr_addr,
  output wire [63:0] mem_wr_data,

  input  wire        s_axis_tvalid,
  input  wire        s_axis_tready,
  input  wire [3:0]  s_axis_row_present,
  input  wire        m_axis_tvalid,
  input  wire        m_axis_tready,
  input  wire [3:0]  m_axis_row_present,
  input  wire        m_axis_tlast,
  input  wire [1:0]  m_axis_tuser_flags
);

  localparam [1:0] STATUS_OK      = 2'd0;
  localparam [1:0] STATUS_BUSY    = 2'd1;
  localparam [1:0] STATUS_REFUSED = 2'd2;

  localparam [7:0] VERSION    = 8'd1;
  localparam [7:0] LANE_COUNT = LANES;

  // Ring node
  wire        request_valid;
  wire        request_write;
  wire [15:0] request_address;
  wire [63:0] request_data;
  reg  [1:0]  response_status;
  reg  [63:0] read_value;

  rp_ring_node u_node (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_status (response_status),
    .response_data   (read_value)
  );

  // Core state seen from the ring
  wire quiesce_ring;
  wire core_reset_ring;
  wire split_ack_ring;
  wire snapshot_ack_ring;
  wire clear_ack_ring;

  reg split_ack;
  reg snapshot_ack;
  reg clear_ack;
  reg core_reset_q;

  rp_sync_bit u_quiesce_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (quiesce_ack),
    .q   (quiesce_ring)
  );

  rp_sync_bit u_core_reset_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (core_reset_q),
    .q   (core_reset_ring)
  );

  rp_sync_bit u_split_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (split_ack),
    .q   (split_ack_ring)
  );

  rp_sync_bit u_snapshot_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (snapshot_ack),
    .q   (snapshot_ack_ring)
  );

  rp_sync_bit u_clear_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (clear_ack),
    .q   (clear_ack_ring)
  );

  // Ring registers
  reg        control_enable;
  reg        ack_seen_low;
  reg        split_request;
  reg        snapshot_request;
  reg        snapshot_valid;
  reg        clear_request;
  reg [4:0]  staging_index;
  reg [63:0] staging_data;

  wire split_busy    = split_request | split_ack_ring;
  wire snapshot_busy = snapshot_request | snapshot_ack_ring;
  wire clear_busy    = clear_request | clear_ack_ring;
  wire armed         = ~control_enable & ack_seen_low & quiesce_ring;

  // Address decode
  wire is_id       = (request_address == 16'h0000);
  wire is_control  = (request_address == 16'h0001);
  wire is_status   = (request_address == 16'h0002);
  wire is_snapshot = (request_address == 16'h0003);
  wire is_counter  = (request_address[15:3] == 13'h0002) & (request_address[2:0] <= 3'd4);
  wire is_splitter = (request_address[15:8] == 8'h01) & (request_address[7:0] != 8'hff);

  // Heap index plus one is 2^level + node
  wire [7:0] heap_next   = request_address[7:0] + 8'd1;
  wire       level_flops = (heap_next[7:5] == 3'b000);
  wire       level_5     = (heap_next[7:5] == 3'b001);
  wire       level_6     = (heap_next[7:6] == 2'b01);
  wire       level_7     = heap_next[7];

  // Counter read
  wire [47:0] snapshot_rows_in;
  wire [47:0] snapshot_rows_out;
  wire [47:0] snapshot_fills_out;
  wire [47:0] snapshot_batches;
  wire [47:0] snapshot_stall_cycles;
  reg  [47:0] counter_value;

  always @(*) begin
    case (request_address[2:0])
      3'd0:    counter_value = snapshot_rows_in;
      3'd1:    counter_value = snapshot_rows_out;
      3'd2:    counter_value = snapshot_fills_out;
      3'd3:    counter_value = snapshot_batches;
      default: counter_value = snapshot_stall_cycles;
    endcase
  end

  // Status and read data
  always @(*) begin
    response_status = STATUS_OK;
    read_value      = 64'd0;
    if (is_id) begin
      read_value[15:8] = VERSION;
      read_value[7:0]  = LANE_COUNT;
      if (request_write) begin
        response_status = STATUS_REFUSED;
      end
    end else if (is_control) begin
      read_value[0] = control_enable;
      if (request_write && request_data[0] && split_busy) begin
        response_status = STATUS_BUSY;
      end
    end else if (is_status) begin
      read_value[2:0] = {armed, quiesce_ring, core_reset_ring};
      if (request_write && request_data[0] && clear_busy) begin
        response_status = STATUS_BUSY;
      end
    end else if (is_snapshot) begin
      read_value[0] = snapshot_busy;
      if (request_write && snapshot_busy) begin
        response_status = STATUS_BUSY;
      end
    end else if (is_counter) begin
      // The snapshot is read only while no snapshot runs, which is what
      // keeps this crossing stable
      if (snapshot_valid && !snapshot_busy) begin
        read_value[47:0] = counter_value;
      end
      if (request_write) begin
        response_status = STATUS_REFUSED;
      end else if (snapshot_busy) begin
        response_status = STATUS_BUSY;
      end
    end else if (is_splitter) begin
      if (!request_write || !armed) begin
        response_status = STATUS_REFUSED;
      end else if (level_flops && split_busy) begin
        response_status = STATUS_BUSY;
      end
    end else begin
      response_status = STATUS_REFUSED;
    end
  end

  // Accepted writes
  wire write_ok       = request_valid & request_write & (response_status == STATUS_OK);
  wire control_write  = write_ok & is_control;
  wire clear_start    = write_ok & is_status & request_data[0];
  wire snapshot_start = write_ok & is_snapshot;
  wire splitter_write = write_ok & is_splitter;
  wire split_start    = splitter_write & level_flops;

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      control_enable <= 1'b0;
    end else if (control_write) begin
      control_enable <= request_data[0];
    end
  end

  // Armed rule, the acknowledge must be seen low after enable was set
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      ack_seen_low <= 1'b0;
    end else if (control_write && request_data[0]) begin
      ack_seen_low <= 1'b0;
    end else if (!quiesce_ring) begin
      ack_seen_low <= 1'b1;
    end
  end

  // Ring halves of the handshakes
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      split_request <= 1'b0;
    end else if (split_start) begin
      split_request <= 1'b1;
    end else if (split_ack_ring) begin
      split_request <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_ack_ring) begin
      snapshot_request <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot_valid <= 1'b0;
    end else if (snapshot_request && snapshot_ack_ring) begin
      snapshot_valid <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      clear_request <= 1'b0;
    end else if (clear_start) begin
      clear_request <= 1'b1;
    end else if (clear_ack_ring) begin
      clear_request <= 1'b0;
    end
  end

  // Splitter staging
  // Held data of a crossing loads only at the start of its own handshake and
  // never on reset, so the core never samples it while it changes.
  wire staging_clk;

  rp_clock_gate u_staging_gate (
    .clk         (ring_clk),
    .enable      (split_start),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always @(posedge staging_clk) begin
    staging_index <= request_address[4:0];
    staging_data  <= request_data;
  end

  // Splitter macros
  assign mem_wr_enable = {3{splitter_write}} & {level_7, level_6, level_5};
  assign mem_wr_addr   = {heap_next[6] & level_7, heap_next[5] & ~level_5, heap_next[4:0]};
  assign mem_wr_data   = request_data;

  // Ring state seen from the core
  wire split_request_core;
  wire snapshot_request_core;
  wire clear_request_core;

  rp_sync_bit u_enable_sync (
    .clk (clk),
    .rst (rst),
    .d   (control_enable),
    .q   (enable_core)
  );

  rp_sync_bit u_split_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (split_request),
    .q   (split_request_core)
  );

  rp_sync_bit u_snapshot_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (snapshot_request),
    .q   (snapshot_request_core)
  );

  rp_sync_bit u_clear_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (clear_request),
    .q   (clear_request_core)
  );

  // Flop splitter write, core side
  // The acknowledge rises only after the write pulse has been taken, and a
  // core reset drops it, so a request still high is taken again. Writing the
  // same splitter twice is harmless.
  reg        split_valid_q;
  reg [4:0]  split_index_q;
  reg [63:0] split_data_q;

  wire split_take = split_request_core & ~split_ack & ~split_valid_q;
  wire split_clk;

  always @(posedge clk) begin
    if (rst) begin
      split_ack     <= 1'b0;
      split_valid_q <= 1'b0;
    end else begin
      split_ack     <= split_valid_q | (split_ack & split_request_core);
      split_valid_q <= split_take;
    end
  end

  // No reset term, the staging data may be changing during a core reset
  rp_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (split_take),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  always @(posedge split_clk) begin
    split_index_q <= staging_index;
    split_data_q  <= staging_data;
  end

  assign split_wr_valid = split_valid_q;
  assign split_wr_index = split_index_q;
  assign split_wr_data  = split_data_q;

  // Snapshot, core side
  wire snapshot_take = snapshot_request_core & ~snapshot_ack;

  always @(posedge clk) begin
    if (rst) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request_core;
    end
  end

  // Flag clear, core side
  // After a core reset the request synchronizer reads 0 for two cycles
  // whatever the ring sends, so sync_settled marks when it can be believed.
  // A request that is still high then was raised before the reset ended, and
  // is acknowledged without clearing so that it cannot hide this reset.
  reg settle_first;
  reg sync_settled;
  reg clear_stale;

  always @(posedge clk) begin
    if (rst) begin
      settle_first <= 1'b0;
      sync_settled <= 1'b0;
    end else begin
      settle_first <= 1'b1;
      sync_settled <= settle_first;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      clear_stale <= 1'b1;
    end else if (sync_settled && !clear_request_core) begin
      clear_stale <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= clear_request_core;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      core_reset_q <= 1'b1;
    end else if (clear_request_core && !clear_ack && !clear_stale) begin
      core_reset_q <= 1'b0;
    end
  end

  assign core_reset_flag = core_reset_q;

  // Counters
  rp_counters u_counters (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tready         (s_axis_tready),
    .s_axis_row_present    (s_axis_row_present),
    .m_axis_tvalid         (m_axis_tvalid),
    .m_axis_tready         (m_axis_tready),
    .m_axis_row_present    (m_axis_row_present),
    .m_axis_tlast          (m_axis_tlast),
    .m_axis_tuser_flags    (m_axis_tuser_flags),
    .snapshot_load         (snapshot_take),
    .snapshot_rows_in      (snapshot_rows_in),
    .snapshot_rows_out     (snapshot_rows_out),
    .snapshot_fills_out    (snapshot_fills_out),
    .snapshot_batches      (snapshot_batches),
    .snapshot_stall_cycles (snapshot_stall_cycles)
  );

endmodule

`default_nettype wire
