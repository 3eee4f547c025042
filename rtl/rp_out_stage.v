`default_nettype none

// Output register of the m_axis port. After every reset its first beat is the
// reset marker; afterwards it takes the window's head beat whenever it is
// empty or its beat is being taken. Absent rows leave as zeros.
module rp_out_stage (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         beat_valid,
  input  wire [511:0] beat_data,
  input  wire [3:0]   beat_mask,
  input  wire [7:0]   beat_bucket,
  input  wire         beat_last,
  input  wire         beat_end,
  output wire         pop,

  output wire [511:0] m_axis_tdata,
  output wire [63:0]  m_axis_tkeep,
  output wire [9:0]   m_axis_tuser,
  output wire         m_axis_tlast,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready
);

  reg         valid;
  reg         marker_pending;
  reg [511:0] data;
  reg [63:0]  keep;
  reg [9:0]   user;
  reg         last;

  wire take;
  wire offer;
  wire out_clk;

  integer r;

  assign take = ~valid | m_axis_tready;
  assign offer = marker_pending | beat_valid;
  assign pop = take & ~marker_pending & beat_valid;

  always @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      marker_pending <= 1'b1;
    end else begin
      if (take) begin
        valid <= offer;
      end
      if (take) begin
        marker_pending <= 1'b0;
      end
    end
  end

  // The gate opens for any beat on offer, and m_axis_tready only steers the
  // load mux. A port path into the enable misses setup, because the gate's
  // clock arrives about 150 ps ahead of the registers' clock.
  rp_clock_gate u_gate (
    .clk         (clk),
    .enable      (offer | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    if (take) begin
      if (marker_pending) begin
        data <= 512'd0;
        keep <= 64'd0;
        user <= 10'h200;
        last <= 1'b1;
      end else begin
        for (r = 0; r < 4; r = r + 1) begin
          data[r*128 +: 128] <= beat_mask[r] ? beat_data[r*128 +: 128] : 128'd0;
        end
        // one flop a keep bit, so that no flop drives several pins
        keep <= {{16{beat_mask[3]}}, {16{beat_mask[2]}}, {16{beat_mask[1]}}, {16{beat_mask[0]}}};
        user <= {1'b0, beat_end, beat_bucket};
        last <= beat_last;
      end
    end
  end

  assign m_axis_tdata = data;
  assign m_axis_tkeep = keep;
  assign m_axis_tuser = user;
  assign m_axis_tlast = last;
  assign m_axis_tvalid = valid;

endmodule

`default_nettype wire
