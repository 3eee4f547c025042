`default_nettype none

// Slot assignment. Per bucket we keep the count of rows assigned and of rows
// freed by the reader, both mod 32. The read stage looks both up for every
// lane, the update stage gives each row its slot (rows of one cycle in lane
// order), writes the assigned count back and sends the rows to their lane
// queues. A row may be held in the update stage while a queue is full; its
// freed count follows the announcements meanwhile, so eligibility is always
// decided from the current count in the cycle the queue entry is written.
// At the end of a batch the read stage also walks all buckets to queue the
// partial fills.
module rp_slot_assign #(
  parameter LANES = 4
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 scan_en,

  input  wire [LANES-1:0]     lane_valid,
  input  wire [LANES*128-1:0] lane_row,
  input  wire [LANES*8-1:0]   lane_bucket,
  input  wire                 lane_end,
  output reg                  advance,

  input  wire                 announce_valid,
  input  wire [7:0]           announce_bucket,
  input  wire [1:0]           announce_beat,
  input  wire [4:0]           announce_freed,
  input  wire                 table_clear,

  input  wire [LANES-1:0]     queue_full,
  input  wire [LANES-1:0]     queue_room_next,
  input  wire                 fifo_room_rows,
  input  wire                 fifo_room_walk,
  input  wire                 fifo_room_advance,
  input  wire                 drained,

  output wire [LANES-1:0]     queue_write,
  output wire [LANES*128-1:0] queue_row,
  output wire [LANES*8-1:0]   queue_bucket,
  output wire [LANES*5-1:0]   queue_count,
  output wire [LANES-1:0]     queue_eligible,

  output reg  [LANES-1:0]     push_valid,
  output reg  [LANES*8-1:0]   push_bucket,
  output reg  [LANES-1:0]     push_parity,
  output reg  [LANES*5-1:0]   push_rows,
  output reg  [LANES-1:0]     push_last
);

  // count tables and the write register of the assigned counts
  reg [256*5-1:0]    assigned;
  reg [256*5-1:0]    freed;
  reg [LANES-1:0]    write_valid;
  reg [LANES*8-1:0]  write_bucket;
  reg [LANES*5-1:0]  write_count;

  // read stage
  reg  [LANES-1:0]     s1_valid;
  reg                  s1_end;
  reg                  s1_token;
  wire [LANES*8-1:0]   s1_bucket;
  wire [LANES*8-1:0]   s1_assigned_address;
  wire [LANES*8-1:0]   s1_freed_address;
  wire [LANES*128-1:0] s1_row;

  // update stage
  reg  [LANES-1:0]     s2_valid;
  reg                  s2_end;
  reg                  s2_token;
  wire [LANES*8-1:0]   s2_bucket;
  wire [LANES*128-1:0] s2_row;
  wire [LANES*5-1:0]   s2_base;
  wire [LANES*2-1:0]   s2_offset;
  wire [LANES*3-1:0]   s2_group;
  wire [LANES*5-1:0]   s2_freed;

  // end of batch
  reg       end_seen;
  reg       walking;
  reg       walk_done;
  reg [8:0] walk_next;
  reg       held_valid;
  reg [7:0] held_bucket;
  reg [3:0] held_rows;
  reg       held_parity;

  wire s1_busy;
  wire s2_busy;
  wire s2_move_rows;
  wire s2_move_token;
  wire s2_free;
  wire s1_move;
  wire token_inject;
  wire walk_start;
  wire walk_last;
  wire end_seen_next;
  wire walking_next;

  wire [LANES*5-1:0] read_base;
  wire [LANES-1:0]   read_forward;
  wire [LANES*5-1:0] read_forward_value;
  wire [LANES*5-1:0] read_freed;
  wire [LANES-1:0]   read_bypass;
  wire [LANES*2-1:0] read_offset;
  wire [LANES*3-1:0] read_group;
  wire [LANES*5-1:0] row_count;
  wire [LANES*5-1:0] new_count;
  wire [LANES-1:0]   hold_snoop;

  integer k;
  integer m;
  genvar i;
  genvar j;

  assign s1_busy = |s1_valid | s1_end | s1_token;
  assign s2_busy = |s2_valid | s2_end | s2_token;

  // update stage moves when every lane with a row has queue room
  assign s2_move_rows = (|s2_valid | s2_end) & ~|(s2_valid & queue_full) & fifo_room_rows;
  assign s2_move_token = s2_token & fifo_room_walk;
  assign s2_free = ~s2_busy | s2_move_rows | s2_move_token;
  assign s1_move = s1_busy & s2_free;

  // read stage registers
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_read_stage
      wire        stage_clk;
      wire        load;
      reg [7:0]   bucket;
      reg [7:0]   assigned_address;
      reg [7:0]   freed_address;
      reg [127:0] row;

      if (i == 0) begin : g_lane0
        assign load = (advance & lane_valid[i]) | token_inject;
      end else begin : g_other
        assign load = advance & lane_valid[i];
      end

      rp_clock_gate u_gate (
        .clk         (clk),
        .enable      (load | rst),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      // two more copies of the bucket address the two tables, which halves
      // the fanout on the read path
      always @(posedge stage_clk) begin
        if (i == 0 && token_inject) begin
          bucket <= walk_next[7:0];
          assigned_address <= walk_next[7:0];
          freed_address <= walk_next[7:0];
        end else begin
          bucket <= lane_bucket[i*8 +: 8];
          assigned_address <= lane_bucket[i*8 +: 8];
          freed_address <= lane_bucket[i*8 +: 8];
        end
        row <= lane_row[i*128 +: 128];
      end

      assign s1_bucket[i*8 +: 8] = bucket;
      assign s1_assigned_address[i*8 +: 8] = assigned_address;
      assign s1_freed_address[i*8 +: 8] = freed_address;
      assign s1_row[i*128 +: 128] = row;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      s1_valid <= {LANES{1'b0}};
      s1_end <= 1'b0;
      s1_token <= 1'b0;
    end else if (advance) begin
      s1_valid <= lane_valid;
      s1_end <= lane_end;
      s1_token <= 1'b0;
    end else if (token_inject) begin
      s1_valid <= {LANES{1'b0}};
      s1_end <= 1'b0;
      s1_token <= 1'b1;
    end else if (s1_move) begin
      s1_valid <= {LANES{1'b0}};
      s1_end <= 1'b0;
      s1_token <= 1'b0;
    end
  end

  // count reads with the forward from the update stage and the write
  // register, and the announcement bypass
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_read
      wire [7:0]       bucket;
      wire [4:0]       table_assigned;
      wire [4:0]       table_freed;
      wire [LANES-1:0] forward_hit;
      wire [LANES-1:0] written_hit;
      wire [LANES-1:0] earlier_same;
      wire [LANES-1:0] all_same;
      reg  [4:0]       forward_value;
      reg  [4:0]       written_value;
      reg  [1:0]       offset;
      reg  [2:0]       group;
      integer          n;

      assign bucket = s1_bucket[i*8 +: 8];
      assign table_assigned = assigned[s1_assigned_address[i*8 +: 8]*5 +: 5];
      assign table_freed = freed[s1_freed_address[i*8 +: 8]*5 +: 5];

      for (j = 0; j < LANES; j = j + 1) begin : g_compare
        assign forward_hit[j] = s2_valid[j] & s2_bucket[j*8 +: 8] == bucket;
        assign written_hit[j] = write_valid[j] & write_bucket[j*8 +: 8] == bucket;
        assign all_same[j] = s1_valid[j] & s1_bucket[j*8 +: 8] == bucket;
        if (j < i) begin : g_earlier
          assign earlier_same[j] = all_same[j];
        end else begin : g_later
          assign earlier_same[j] = 1'b0;
        end
      end

      // every update-stage row of a bucket carries the same new count
      always @(*) begin
        forward_value = 5'd0;
        written_value = 5'd0;
        offset = 2'd0;
        group = 3'd0;
        for (n = 0; n < LANES; n = n + 1) begin
          if (forward_hit[n]) begin
            forward_value = forward_value | new_count[n*5 +: 5];
          end
          if (written_hit[n]) begin
            written_value = written_value | write_count[n*5 +: 5];
          end
          offset = offset + {1'b0, earlier_same[n]};
          group = group + {2'b00, all_same[n]};
        end
      end

      // the forward and the bypass are applied in the update stage, off the
      // path through the table read
      assign read_base[i*5 +: 5] = table_assigned;
      assign read_forward[i] = |forward_hit | |written_hit;
      assign read_forward_value[i*5 +: 5] = |forward_hit ? forward_value : written_value;
      assign read_freed[i*5 +: 5] = table_freed;
      assign read_bypass[i] = announce_valid & announce_bucket == bucket;
      assign read_offset[i*2 +: 2] = offset;
      assign read_group[i*3 +: 3] = group;
    end
  endgenerate

  // update stage registers
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_update_stage
      wire        stage_clk;
      wire        freed_clk;
      wire        load;
      reg [7:0]   bucket;
      reg [127:0] row;
      reg [4:0]   base;
      reg         forward;
      reg [4:0]   forward_value;
      reg [1:0]   offset;
      reg [2:0]   group;
      reg [4:0]   freed_table;
      reg         freed_newer;
      reg [4:0]   freed_value;

      if (i == 0) begin : g_lane0
        assign load = s1_move & (s1_valid[i] | s1_token);
      end else begin : g_other
        assign load = s1_move & s1_valid[i];
      end

      // a held row follows the announcements of its bucket
      assign hold_snoop[i] = s2_valid[i] & ~s2_move_rows & announce_valid
                           & announce_bucket == bucket;

      rp_clock_gate u_gate (
        .clk         (clk),
        .enable      (load | rst),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      rp_clock_gate u_freed_gate (
        .clk         (clk),
        .enable      (load | hold_snoop[i] | rst),
        .test_enable (scan_en),
        .gated_clk   (freed_clk)
      );

      always @(posedge stage_clk) begin
        bucket <= s1_bucket[i*8 +: 8];
        row <= s1_row[i*128 +: 128];
        base <= read_base[i*5 +: 5];
        forward <= read_forward[i];
        forward_value <= read_forward_value[i*5 +: 5];
        offset <= read_offset[i*2 +: 2];
        group <= read_group[i*3 +: 3];
        freed_table <= read_freed[i*5 +: 5];
      end

      // freed count newer than the table: the announcement seen in the read
      // cycle, or one seen while the row is held
      always @(posedge freed_clk) begin
        freed_newer <= load ? read_bypass[i] : 1'b1;
        freed_value <= announce_freed;
      end

      assign s2_bucket[i*8 +: 8] = bucket;
      assign s2_row[i*128 +: 128] = row;
      assign s2_base[i*5 +: 5] = forward ? forward_value : base;
      assign s2_offset[i*2 +: 2] = offset;
      assign s2_group[i*3 +: 3] = group;
      assign s2_freed[i*5 +: 5] = freed_newer ? freed_value : freed_table;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      s2_valid <= {LANES{1'b0}};
      s2_end <= 1'b0;
      s2_token <= 1'b0;
    end else if (s1_move) begin
      s2_valid <= s1_valid;
      s2_end <= s1_end;
      s2_token <= s1_token;
    end else if (s2_free) begin
      s2_valid <= {LANES{1'b0}};
      s2_end <= 1'b0;
      s2_token <= 1'b0;
    end
  end

  // slot, eligibility and queue write
  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_update
      wire [4:0] count;
      wire [4:0] unread;
      wire       waiting;
      wire       announced;

      assign count = s2_base[i*5 +: 5] + {3'd0, s2_offset[i*2 +: 2]};
      assign new_count[i*5 +: 5] = s2_base[i*5 +: 5] + {2'd0, s2_group[i*3 +: 3]};
      assign unread = count - s2_freed[i*5 +: 5];
      assign waiting = unread >= 5'd16;
      assign announced = announce_valid
                       & announce_bucket == s2_bucket[i*8 +: 8]
                       & announce_beat == count[3:2];

      assign row_count[i*5 +: 5] = count;
      assign queue_write[i] = s2_move_rows & s2_valid[i];
      assign queue_row[i*128 +: 128] = s2_row[i*128 +: 128];
      assign queue_bucket[i*8 +: 8] = s2_bucket[i*8 +: 8];
      assign queue_count[i*5 +: 5] = count;
      assign queue_eligible[i] = ~waiting | announced;
    end
  endgenerate

  // count tables, cleared a cycle after the request, since the clear reaches
  // every entry
  reg clear;

  always @(posedge clk) begin
    clear <= rst | table_clear;
  end

  // the new assigned counts reach the table one cycle after the update stage
  // moves; the read stage takes them from this write register meanwhile
  wire write_clk;

  always @(posedge clk) begin
    if (rst) begin
      write_valid <= {LANES{1'b0}};
    end else begin
      write_valid <= s2_move_rows ? s2_valid : {LANES{1'b0}};
    end
  end

  rp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (s2_move_rows | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    write_bucket <= s2_bucket;
    write_count <= new_count;
  end

  always @(posedge clk) begin
    for (k = 0; k < 256; k = k + 1) begin
      if (clear) begin
        assigned[k*5 +: 5] <= 5'd0;
      end else begin
        for (m = 0; m < LANES; m = m + 1) begin
          if (write_valid[m] & write_bucket[m*8 +: 8] == k) begin
            assigned[k*5 +: 5] <= write_count[m*5 +: 5];
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < 256; k = k + 1) begin
      if (clear) begin
        freed[k*5 +: 5] <= 5'd0;
      end else if (announce_valid & announce_bucket == k) begin
        freed[k*5 +: 5] <= announce_freed;
      end
    end
  end

  // pending fills: a full fill when its 16th row goes to the queue, partial
  // fills from the walk, held back by one so the last can carry the batch end
  wire [3:0] token_rows;
  wire       token_parity;
  wire [7:0] token_bucket;

  assign token_rows = s2_base[3:0];
  assign token_parity = s2_base[4];
  assign token_bucket = s2_bucket[7:0];
  assign walk_last = token_bucket == 8'hFF;

  reg [LANES-1:0]   next_valid;
  reg [LANES*8-1:0] next_bucket;
  reg [LANES-1:0]   next_parity;
  reg [LANES*5-1:0] next_rows;
  reg [LANES-1:0]   next_last;

  always @(*) begin
    next_valid = {LANES{1'b0}};
    next_bucket = s2_bucket;
    next_parity = {LANES{1'b0}};
    next_rows = {LANES{5'd16}};
    next_last = {LANES{1'b0}};
    for (m = 0; m < LANES; m = m + 1) begin
      next_valid[m] = queue_write[m] & row_count[m*5 +: 4] == 4'hF;
      next_parity[m] = row_count[m*5+4];
    end
    if (s2_move_token) begin
      next_valid = {LANES{1'b0}};
      if (token_rows != 4'd0) begin
        next_valid[0] = held_valid;
        next_bucket[7:0] = held_bucket;
        next_parity[0] = held_parity;
        next_rows[4:0] = {1'b0, held_rows};
        next_last[0] = 1'b0;
        next_valid[1] = walk_last;
        next_bucket[15:8] = token_bucket;
        next_parity[1] = token_parity;
        next_rows[9:5] = {1'b0, token_rows};
        next_last[1] = 1'b1;
      end else if (walk_last) begin
        next_valid[0] = 1'b1;
        next_bucket[7:0] = held_valid ? held_bucket : 8'd0;
        next_parity[0] = held_valid & held_parity;
        next_rows[4:0] = held_valid ? {1'b0, held_rows} : 5'd0;
        next_last[0] = 1'b1;
      end
    end
  end

  // pushes reach the pending list a cycle later, off the update stage's path
  wire push_clk;

  always @(posedge clk) begin
    if (rst) begin
      push_valid <= {LANES{1'b0}};
    end else begin
      push_valid <= next_valid;
    end
  end

  rp_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (s2_move_rows | s2_move_token | rst),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always @(posedge push_clk) begin
    push_bucket <= next_bucket;
    push_parity <= next_parity;
    push_rows <= next_rows;
    push_last <= next_last;
  end

  // walk over all buckets once every row of the batch is in a bank
  assign walk_start = end_seen & ~walking & ~walk_done & ~s1_busy & ~s2_busy & drained;
  assign token_inject = walking & ~walk_next[8] & (~s1_busy | s1_move);
  assign end_seen_next = end_seen ? ~(s2_move_token & walk_last) : (s2_move_rows & s2_end);
  assign walking_next = walk_start | (walking & ~(s2_move_token & walk_last));

  always @(posedge clk) begin
    if (rst) begin
      end_seen <= 1'b0;
      walking <= 1'b0;
      walk_done <= 1'b0;
      walk_next <= 9'd0;
      held_valid <= 1'b0;
    end else begin
      end_seen <= end_seen_next;
      walking <= walking_next;
      if (table_clear) begin
        walk_done <= 1'b0;
      end else if (s2_move_token & walk_last) begin
        walk_done <= 1'b1;
      end
      if (walk_start | table_clear) begin
        walk_next <= 9'd0;
      end else if (token_inject) begin
        walk_next <= walk_next + 9'd1;
      end
      if (s2_move_token & token_rows != 4'd0) begin
        held_valid <= ~walk_last;
      end else if (s2_move_token & walk_last) begin
        held_valid <= 1'b0;
      end
    end
  end

  wire held_clk;

  rp_clock_gate u_held_gate (
    .clk         (clk),
    .enable      ((s2_move_token & token_rows != 4'd0) | rst),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk) begin
    held_bucket <= token_bucket;
    held_rows <= token_rows;
    held_parity <= token_parity;
  end

  // the search pipeline moves only if the update stage can move next cycle
  always @(posedge clk) begin
    if (rst) begin
      advance <= 1'b0;
    end else begin
      advance <= &queue_room_next & fifo_room_advance & ~end_seen_next & ~walking_next;
    end
  end

endmodule

`default_nettype wire
