`default_nettype none

// Activity counters of the core domain and their snapshot. The port
// observations are registered first, so the 48-bit adders start from flops.
// snapshot_load copies all five counters at once into registers that hold
// their value until the next load, also through a core reset, because the
// ring reads them from its own clock domain.
module rp_counters (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        s_axis_tvalid,
  input  wire        s_axis_tready,
  input  wire [3:0]  s_axis_row_present,
  input  wire        m_axis_tvalid,
  input  wire        m_axis_tready,
  input  wire [3:0]  m_axis_row_present,
  input  wire        m_axis_tlast,
  input  wire [1:0]  m_axis_tuser_flags,

  input  wire        snapshot_load,
  output reg  [47:0] snapshot_rows_in,
  output reg  [47:0] snapshot_rows_out,
  output reg  [47:0] snapshot_fills_out,
  output reg  [47:0] snapshot_batches,
  output reg  [47:0] snapshot_stall_cycles
);

  reg [2:0]  rows_in_step;
  reg [2:0]  rows_out_step;
  reg        fill_event;
  reg        batch_event;
  reg        stall_event;

  reg [47:0] rows_in;
  reg [47:0] rows_out;
  reg [47:0] fills_out;
  reg [47:0] batches;
  reg [47:0] stall_cycles;

  wire rows_in_clk;
  wire rows_out_clk;
  wire fills_out_clk;
  wire batches_clk;
  wire stall_cycles_clk;
  wire snapshot_clk;

  // Port events
  wire input_beat  = s_axis_tvalid & s_axis_tready;
  wire output_beat = m_axis_tvalid & m_axis_tready;
  wire input_stall = s_axis_tvalid & ~s_axis_tready;

  // Markers and empty end beats carry no row, so they are no fill
  wire output_fill  = output_beat & m_axis_tlast & ~m_axis_tuser_flags[1] & (|m_axis_row_present);
  wire output_batch = output_beat & m_axis_tuser_flags[0];

  wire [2:0] input_rows  = {2'd0, s_axis_row_present[0]} + {2'd0, s_axis_row_present[1]}
                         + {2'd0, s_axis_row_present[2]} + {2'd0, s_axis_row_present[3]};
  wire [2:0] output_rows = {2'd0, m_axis_row_present[0]} + {2'd0, m_axis_row_present[1]}
                         + {2'd0, m_axis_row_present[2]} + {2'd0, m_axis_row_present[3]};

  always @(posedge clk) begin
    if (rst) begin
      rows_in_step  <= 3'd0;
      rows_out_step <= 3'd0;
      fill_event    <= 1'b0;
      batch_event   <= 1'b0;
      stall_event   <= 1'b0;
    end else begin
      rows_in_step  <= input_beat ? input_rows : 3'd0;
      rows_out_step <= output_beat ? output_rows : 3'd0;
      fill_event    <= output_fill;
      batch_event   <= output_batch;
      stall_event   <= input_stall;
    end
  end

  // Rows in
  rp_clock_gate u_rows_in_gate (
    .clk         (clk),
    .enable      ((|rows_in_step) | rst),
    .test_enable (scan_en),
    .gated_clk   (rows_in_clk)
  );

  always @(posedge rows_in_clk) begin
    if (rst) begin
      rows_in <= 48'd0;
    end else begin
      rows_in <= rows_in + {45'd0, rows_in_step};
    end
  end

  // Rows out
  rp_clock_gate u_rows_out_gate (
    .clk         (clk),
    .enable      ((|rows_out_step) | rst),
    .test_enable (scan_en),
    .gated_clk   (rows_out_clk)
  );

  always @(posedge rows_out_clk) begin
    if (rst) begin
      rows_out <= 48'd0;
    end else begin
      rows_out <= rows_out + {45'd0, rows_out_step};
    end
  end

  // Fills out
  rp_clock_gate u_fills_out_gate (
    .clk         (clk),
    .enable      (fill_event | rst),
    .test_enable (scan_en),
    .gated_clk   (fills_out_clk)
  );

  always @(posedge fills_out_clk) begin
    if (rst) begin
      fills_out <= 48'd0;
    end else begin
      fills_out <= fills_out + 48'd1;
    end
  end

  // Batches
  rp_clock_gate u_batches_gate (
    .clk         (clk),
    .enable      (batch_event | rst),
    .test_enable (scan_en),
    .gated_clk   (batches_clk)
  );

  always @(posedge batches_clk) begin
    if (rst) begin
      batches <= 48'd0;
    end else begin
      batches <= batches + 48'd1;
    end
  end

  // Stall cycles
  rp_clock_gate u_stall_cycles_gate (
    .clk         (clk),
    .enable      (stall_event | rst),
    .test_enable (scan_en),
    .gated_clk   (stall_cycles_clk)
  );

  always @(posedge stall_cycles_clk) begin
    if (rst) begin
      stall_cycles <= 48'd0;
    end else begin
      stall_cycles <= stall_cycles + 48'd1;
    end
  end

  // Snapshot
  // The gate leaves out the reset on purpose: a core reset must not change
  // data that the ring may be reading.
  rp_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    snapshot_rows_in      <= rows_in;
    snapshot_rows_out     <= rows_out;
    snapshot_fills_out    <= fills_out;
    snapshot_batches      <= batches;
    snapshot_stall_cycles <= stall_cycles;
  end

endmodule

`default_nettype wire
