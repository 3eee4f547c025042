`default_nettype none

// Bank arbiter. Every bank grants one access a cycle, decided in the cycle its
// requests arrive: round robin over the lanes, then the flush reader, unless
// the reader's head beat has waited too long. The reader shares one 128-bit
// read path per row position across the four groups, so for each row position
// it gets the oldest window beat that still needs that row and whose bank no
// lane takes. Grants are registered and drive the banks in the next cycle.
module rp_bank_arbiter #(
  parameter LANES  = 4,
  parameter WINDOW = 8
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 scan_en,

  input  wire [LANES-1:0]     lane_request_valid,
  input  wire [LANES*4-1:0]   lane_request_bank,
  input  wire [LANES*8-1:0]   lane_request_word,
  output wire [LANES-1:0]     lane_grant,

  input  wire [4*WINDOW-1:0]  read_need,
  input  wire [WINDOW*2-1:0]  read_group,
  input  wire [WINDOW-1:0]    read_from_head,
  input  wire [15:0]          read_urgent,
  output wire [4*WINDOW-1:0]  read_pick,

  output reg  [15:0]          bank_enable,
  output reg  [15:0]          bank_write,
  output reg  [15:0]          bank_read,
  output wire [16*8-1:0]      bank_address,
  output reg  [16*LANES-1:0]  bank_lane_select
);

  localparam POINTER_BITS = (LANES > 2) ? 2 : 1;

  // first requester at or after the head, else the first one
  function [WINDOW-1:0] oldest;
    input [WINDOW-1:0] request;
    input [WINDOW-1:0] from;
    reg   [WINDOW-1:0] source;
    reg                seen;
    integer            x;
    begin
      source = |(request & from) ? (request & from) : request;
      oldest = {WINDOW{1'b0}};
      seen = 1'b0;
      for (x = 0; x < WINDOW; x = x + 1) begin
        oldest[x] = source[x] & ~seen;
        seen = seen | source[x];
      end
    end
  endfunction

  reg  [16*POINTER_BITS-1:0] pointer;
  wire [16*LANES-1:0]        lane_win;
  wire [15:0]                lane_wins;
  wire [15:0]                read_wins;

  integer i;
  genvar b;
  genvar l;
  genvar r;
  genvar e;

  // lanes: round robin from each bank's pointer, wrapping to lane 0
  generate
    for (b = 0; b < 16; b = b + 1) begin : g_bank
      wire [LANES-1:0] hit;
      wire [LANES-1:0] from_pointer;
      wire [LANES-1:0] masked;
      wire [LANES-1:0] win_masked;
      wire [LANES-1:0] win_any;

      for (l = 0; l < LANES; l = l + 1) begin : g_lane
        assign hit[l] = lane_request_valid[l] & lane_request_bank[l*4 +: 4] == b;
        assign from_pointer[l] = l >= pointer[b*POINTER_BITS +: POINTER_BITS];
      end

      assign masked = hit & from_pointer;

      for (l = 0; l < LANES; l = l + 1) begin : g_first
        if (l == 0) begin : g_zero
          assign win_masked[l] = masked[l];
          assign win_any[l] = hit[l];
        end else begin : g_rest
          assign win_masked[l] = masked[l] & ~|masked[l-1:0];
          assign win_any[l] = hit[l] & ~|hit[l-1:0];
        end
      end

      assign lane_wins[b] = |hit & ~read_urgent[b];
      assign lane_win[b*LANES +: LANES] = lane_wins[b] ? (|masked ? win_masked : win_any) : {LANES{1'b0}};
    end
  endgenerate

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane_grant
      wire [15:0] per_bank;
      for (b = 0; b < 16; b = b + 1) begin : g_collect
        assign per_bank[b] = lane_win[b*LANES + l];
      end
      assign lane_grant[l] = |per_bank;
    end
  endgenerate

  // reader: per row position, the oldest beat whose bank is left free
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_read
      wire [WINDOW-1:0] free;
      wire [WINDOW-1:0] pick;

      for (e = 0; e < WINDOW; e = e + 1) begin : g_entry
        assign free[e] = read_need[r*WINDOW + e] & ~lane_wins[read_group[e*2 +: 2]*4 + r];
      end

      assign pick = oldest(free, read_from_head);
      assign read_pick[r*WINDOW +: WINDOW] = pick;

      for (b = 0; b < 4; b = b + 1) begin : g_group
        wire [WINDOW-1:0] in_group;
        for (e = 0; e < WINDOW; e = e + 1) begin : g_entry
          assign in_group[e] = pick[e] & read_group[e*2 +: 2] == b;
        end
        assign read_wins[b*4 + r] = |in_group;
      end
    end
  endgenerate

  // pointer moves past the lane just granted
  always @(posedge clk) begin
    if (rst) begin
      pointer <= {16*POINTER_BITS{1'b0}};
    end else begin
      for (i = 0; i < 16 * LANES; i = i + 1) begin
        if (lane_win[i]) begin
          pointer[(i / LANES)*POINTER_BITS +: POINTER_BITS] <= (i % LANES == LANES - 1) ? 0 : i % LANES + 1;
        end
      end
    end
  end

  // registered grant
  always @(posedge clk) begin
    if (rst) begin
      bank_enable <= 16'd0;
      bank_write <= 16'd0;
      bank_read <= 16'd0;
      bank_lane_select <= {16*LANES{1'b0}};
    end else begin
      bank_enable <= lane_wins | read_wins;
      bank_write <= lane_wins;
      bank_read <= read_wins;
      bank_lane_select <= lane_win;
    end
  end

  // write address of the lane granted; the reader's address comes from its
  // own registered pick in the next cycle
  generate
    for (b = 0; b < 16; b = b + 1) begin : g_address
      reg  [7:0] word;
      reg  [7:0] address;
      wire       address_clk;
      integer    w;

      always @(*) begin
        word = 8'd0;
        for (w = 0; w < LANES; w = w + 1) begin
          if (lane_win[b*LANES + w]) begin
            word = word | lane_request_word[w*8 +: 8];
          end
        end
      end

      rp_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_wins[b] | rst),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
      );

      always @(posedge address_clk) begin
        address <= word;
      end

      assign bank_address[b*8 +: 8] = address;
    end
  endgenerate

endmodule

`default_nettype wire
