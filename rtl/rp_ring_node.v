`default_nettype none

// Register ring node. Every flit spends exactly two ring_clk cycles here, one
// in the input register and one in the output register. A request whose hop
// count is zero is answered by the local registers while it sits in the input
// register and leaves as its own response; other requests leave with one hop
// less, and responses and empty cycles pass unchanged.
module rp_ring_node (
  input  wire        ring_clk,
  input  wire        ring_rst,
  input  wire        scan_en,

  input  wire        ring_in_valid,
  input  wire [95:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [95:0] ring_out_data,

  output wire        request_valid,
  output wire        request_write,
  output wire [15:0] request_address,
  output wire [63:0] request_data,
  input  wire [1:0]  response_status,
  input  wire [63:0] response_data
);

  reg        input_valid;
  reg [95:0] input_flit;
  reg        output_valid;
  reg [95:0] output_flit;
  reg [95:0] next_flit;

  wire input_clk;
  wire output_clk;

  // Input register
  rp_clock_gate u_input_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ring_in_valid;
    end
  end

  always @(posedge input_clk) begin
    input_flit <= ring_in_data;
  end

  // Flit fields
  wire [7:0] hop_count   = input_flit[95:88];
  wire       is_response = input_flit[87];
  wire       hop_zero    = (hop_count == 8'd0);

  // A request is never taken during reset, so its effects and its response
  // are lost together and the master's retry finds the registers unchanged.
  assign request_valid   = input_valid & ~is_response & hop_zero & ~ring_rst;
  assign request_write   = input_flit[86];
  assign request_address = input_flit[79:64];
  assign request_data    = input_flit[63:0];

  // Response, forward or pass
  always @(*) begin
    next_flit = input_flit;
    if (!is_response && hop_zero) begin
      next_flit[87]    = 1'b1;
      next_flit[85:84] = response_status;
      next_flit[83:80] = 4'd0;
      if (!request_write) begin
        next_flit[63:0] = response_data;
      end
    end else if (!is_response) begin
      next_flit[95:88] = hop_count - 8'd1;
    end
  end

  // Output register
  rp_clock_gate u_output_gate (
    .clk         (ring_clk),
    .enable      (input_valid | ring_rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= input_valid;
    end
  end

  always @(posedge output_clk) begin
    output_flit <= next_flit;
  end

  assign ring_out_valid = output_valid;
  assign ring_out_data  = output_flit;

endmodule

`default_nettype wire
