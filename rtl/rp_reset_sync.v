`default_nettype none

// Reset synchronizer, active-high output
//
// Both flops are plain, without a reset of their own, because the library's
// scan flops have none. Reset is asserted and released at the second edge.
module rp_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst
);

  reg stage1_q;
  reg stage2_q;

  always @(posedge clk) begin
    stage1_q <= ~rst_n_in;
    stage2_q <= stage1_q;
  end

  assign rst = stage2_q;

endmodule

`default_nettype wire
