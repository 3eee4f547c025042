`default_nettype none

// Range-partitioner tile
module rp_tile #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,

  input  wire [511:0] s_axis_tdata,
  input  wire [63:0]  s_axis_tkeep,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,

  output wire [511:0] m_axis_tdata,
  output wire [63:0]  m_axis_tkeep,
  output wire [9:0]   m_axis_tuser,
  output wire         m_axis_tlast,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,

  input  wire         ring_in_valid,
  input  wire [95:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [95:0]  ring_out_data,

  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [16:0]  scan_out
);

  wire rst;
  wire ring_rst;

  wire enable_core;
  wire core_reset_flag;
  wire quiesce_ack;
  wire advance;

  wire [LANES-1:0]     group_valid;
  wire [LANES*128-1:0] group_row;
  wire                 group_end;

  wire [LANES-1:0]     lane_valid;
  wire [LANES*128-1:0] lane_row;
  wire [LANES*8-1:0]   lane_bucket;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [LANES-1:0]     lane_end;
  /* verilator lint_on UNUSEDSIGNAL */

  wire        split_wr_valid;
  wire [4:0]  split_wr_index;
  wire [63:0] split_wr_data;
  wire [2:0]  mem_wr_enable;
  wire [6:0]  mem_wr_addr;
  wire [63:0] mem_wr_data;

  // Scan chains are stitched after placement
  assign scan_out = 17'd0;

  // Reset synchronizers
  rp_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  rp_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst      (ring_rst)
  );

  // Input stage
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
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_batch_end (m_axis_tuser[8]),
    .quiesce_ack      (quiesce_ack),
    .advance          (advance),
    .group_valid      (group_valid),
    .group_row        (group_row),
    .group_end        (group_end)
  );

  // Search lanes, the end marker rides in lane 0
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

  // Slot assignment, lane queues, banks, flush and output
  rp_bucket_engine #(
    .LANES (LANES)
  ) u_bucket_engine (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid),
    .lane_row      (lane_row),
    .lane_bucket   (lane_bucket),
    .lane_end      (lane_end[0]),
    .advance       (advance),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Register ring, configuration and counters
  rp_config #(
    .LANES (LANES)
  ) u_config (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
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
    .s_axis_row_present ({s_axis_tkeep[48], s_axis_tkeep[32], s_axis_tkeep[16], s_axis_tkeep[0]}),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_row_present ({m_axis_tkeep[48], m_axis_tkeep[32], m_axis_tkeep[16], m_axis_tkeep[0]}),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tuser_flags (m_axis_tuser[9:8])
  );

endmodule

`default_nettype wire
