`default_nettype none

// Lane queue. Rows wait here from slot assignment until their turn to request
// a bank, in any order, but an entry whose slot still holds an unread row
// stays ineligible until the reader announces that slot group. The oldest
// eligible entry moves into the request register whenever it is free or its
// request is granted; the grant comes back in the same cycle and moves the
// request into the write register, which the registered grant then steers
// into its bank.
module rp_lane_queue #(
  parameter DEPTH = 4
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         write,
  input  wire [127:0] write_row,
  input  wire [7:0]   write_bucket,
  input  wire [4:0]   write_count,
  input  wire         write_eligible,

  input  wire         announce_valid,
  input  wire [7:0]   announce_bucket,
  input  wire [1:0]   announce_beat,

  output reg          request_valid,
  output wire [3:0]   request_bank,
  output wire [7:0]   request_word,
  input  wire         grant,

  output wire [127:0] staged_row,

  input  wire [7:0]   query_bucket,
  input  wire         query_parity,
  output wire         query_hit,

  output reg          full,
  output wire         room_next,
  output wire         empty
);

  reg  [DEPTH-1:0]       valid;
  reg  [DEPTH-1:0]       eligible;
  reg  [DEPTH*DEPTH-1:0] older;
  wire [DEPTH*8-1:0]     bucket;
  wire [DEPTH*5-1:0]     count;
  wire [DEPTH*128-1:0]   row;

  wire [DEPTH-1:0] candidate;
  wire [DEPTH-1:0] oldest;
  wire [DEPTH-1:0] take;
  wire [DEPTH-1:0] allocate;
  wire [DEPTH-1:0] wake;
  wire [DEPTH-1:0] entry_hit;
  wire             granted;
  wire             request_free;
  wire             move;

  integer i;
  integer j;
  integer n;
  integer p;
  genvar g;
  genvar k;

  assign granted = grant & request_valid;
  assign request_free = ~request_valid | granted;

  // oldest eligible entry
  assign candidate = valid & eligible;

  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : g_select
      wire [DEPTH-1:0] beaten;
      for (k = 0; k < DEPTH; k = k + 1) begin : g_pair
        if (k == g) begin : g_self
          assign beaten[k] = 1'b0;
        end else begin : g_other
          assign beaten[k] = candidate[k] & ~older[g*DEPTH+k];
        end
      end
      assign oldest[g] = candidate[g] & ~|beaten;
    end
  endgenerate

  assign move = request_free & |candidate;
  assign take = request_free ? oldest : {DEPTH{1'b0}};

  // lowest free entry takes the new row
  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : g_allocate
      if (g == 0) begin : g_first
        assign allocate[g] = write & ~valid[g];
      end else begin : g_rest
        assign allocate[g] = write & ~valid[g] & &valid[g-1:0];
      end
    end
  endgenerate

  // announcement wakes entries waiting on that slot group
  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : g_wake
      assign wake[g] = announce_valid
                     & bucket[g*8 +: 8] == announce_bucket
                     & count[g*5+2 +: 2] == announce_beat;
      assign entry_hit[g] = valid[g]
                          & bucket[g*8 +: 8] == query_bucket
                          & count[g*5+4] == query_parity;
    end
  endgenerate

  // entry state
  always @(posedge clk) begin
    if (rst) begin
      valid <= {DEPTH{1'b0}};
      eligible <= {DEPTH{1'b0}};
      older <= {DEPTH*DEPTH{1'b0}};
    end else begin
      for (i = 0; i < DEPTH; i = i + 1) begin
        if (allocate[i]) begin
          valid[i] <= 1'b1;
          eligible[i] <= write_eligible;
        end else begin
          if (take[i]) begin
            valid[i] <= 1'b0;
          end
          if (wake[i]) begin
            eligible[i] <= 1'b1;
          end
        end
        for (j = 0; j < DEPTH; j = j + 1) begin
          if (allocate[j] && i != j) begin
            older[i*DEPTH+j] <= 1'b1;
          end
          if (allocate[i]) begin
            older[i*DEPTH+j] <= 1'b0;
          end
        end
      end
    end
  end

  // entry payload, one gated bank per entry
  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : g_entry
      wire        entry_clk;
      reg [7:0]   entry_bucket;
      reg [4:0]   entry_count;
      reg [127:0] entry_row;

      rp_clock_gate u_gate (
        .clk         (clk),
        .enable      (allocate[g] | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_bucket <= write_bucket;
        entry_count <= write_count;
        entry_row <= write_row;
      end

      assign bucket[g*8 +: 8] = entry_bucket;
      assign count[g*5 +: 5] = entry_count;
      assign row[g*128 +: 128] = entry_row;
    end
  endgenerate

  // request register
  reg [127:0] oldest_row;
  reg [7:0]   oldest_bucket;
  reg [4:0]   oldest_count;

  always @(*) begin
    oldest_row = 128'd0;
    oldest_bucket = 8'd0;
    oldest_count = 5'd0;
    for (n = 0; n < DEPTH; n = n + 1) begin
      if (oldest[n]) begin
        oldest_row = oldest_row | row[n*128 +: 128];
        oldest_bucket = oldest_bucket | bucket[n*8 +: 8];
        oldest_count = oldest_count | count[n*5 +: 5];
      end
    end
  end

  reg [127:0] request_row;
  reg [7:0]   request_bucket;
  reg         request_parity;
  reg [3:0]   bank;
  reg [7:0]   word;
  wire        request_clk;

  rp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (move | rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // beat k of a bucket lies in group b + k, so a fill spreads over all groups
  always @(posedge request_clk) begin
    request_row <= oldest_row;
    request_bucket <= oldest_bucket;
    request_parity <= oldest_count[4];
    bank <= {oldest_bucket[1:0] + oldest_count[3:2], oldest_count[1:0]};
    word <= {oldest_bucket[7:2], oldest_count[3:2]};
  end

  always @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (request_free) begin
      request_valid <= |candidate;
    end
  end

  assign request_bank = bank;
  assign request_word = word;

  // write register
  reg [127:0] held_row;
  reg [7:0]   held_bucket;
  reg         held_parity;
  reg         held_valid;
  wire        held_clk;

  rp_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (granted | rst),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk) begin
    held_row <= request_row;
    held_bucket <= request_bucket;
    held_parity <= request_parity;
  end

  always @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= granted;
    end
  end

  assign staged_row = held_row;

  // occupancy
  reg [3:0] occupied;

  always @(*) begin
    occupied = 4'd0;
    for (p = 0; p < DEPTH; p = p + 1) begin
      occupied = occupied + {3'd0, valid[p]};
    end
  end

  // full is kept as a register, since it steers the whole update stage
  assign room_next = ~((&valid & ~move) | (occupied == DEPTH - 1 & write & ~move));

  always @(posedge clk) begin
    if (rst) begin
      full <= 1'b0;
    end else begin
      full <= ~room_next;
    end
  end
  assign empty = ~|valid & ~request_valid & ~held_valid;

  // rows of a fill still on their way to the banks
  assign query_hit = |entry_hit
                   | (request_valid & request_bucket == query_bucket & request_parity == query_parity)
                   | (held_valid & held_bucket == query_bucket & held_parity == query_parity);

endmodule

`default_nettype wire
