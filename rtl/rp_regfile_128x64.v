`default_nettype none

// Two-clock 128x64 register file, whole-word writes
module rp_regfile_128x64 (
  input  wire        read_clk,
  input  wire        read_enable,
  input  wire [6:0]  read_addr,
  output wire [63:0] read_data,
  input  wire        write_clk,
  input  wire        write_enable,
  input  wire [6:0]  write_addr,
  input  wire [63:0] write_data
);

  fakeregfile_128x64 u_regfile (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule

`default_nettype wire
