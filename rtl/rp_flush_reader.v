`default_nettype none

// Flush reader. Pending fills queue here in the order they completed. The
// oldest one starts once none of its rows is still in a lane queue, request
// register or write register, and its beats take places in the window, a ring
// of beat registers filled row by row whenever a bank is left to the reader.
// Beats leave in window order; a beat of a full fill then announces its four
// freed slots.
module rp_flush_reader #(
  parameter LANES       = 4,
  parameter WINDOW      = 8,
  parameter WINDOW_BITS = 3,
  parameter FIFO_DEPTH  = 32,
  parameter AGE         = 4
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 scan_en,

  input  wire [LANES-1:0]     push_valid,
  input  wire [LANES*8-1:0]   push_bucket,
  input  wire [LANES-1:0]     push_parity,
  input  wire [LANES*5-1:0]   push_rows,
  input  wire [LANES-1:0]     push_last,
  output reg                  fifo_room_rows,
  output reg                  fifo_room_walk,
  output reg                  fifo_room_advance,
  output wire                 pending_empty,

  output wire [7:0]           query_bucket,
  output wire                 query_parity,
  input  wire                 query_hit,

  output wire [4*WINDOW-1:0]  read_need,
  output wire [WINDOW*2-1:0]  read_group,
  output wire [WINDOW-1:0]    read_from_head,
  output reg  [15:0]          read_urgent,
  input  wire [4*WINDOW-1:0]  read_pick,
  output wire [4*8-1:0]       read_word,
  input  wire [16*128-1:0]    bank_read_data,

  output wire                 beat_valid,
  output wire [511:0]         beat_data,
  output wire [3:0]           beat_mask,
  output wire [7:0]           beat_bucket,
  output wire                 beat_last,
  output wire                 beat_end,
  input  wire                 pop,

  output reg                  announce_valid,
  output reg  [7:0]           announce_bucket,
  output reg  [1:0]           announce_beat,
  output reg  [4:0]           announce_freed,
  output reg                  table_clear
);

  localparam FIFO_BITS   = (FIFO_DEPTH > 16) ? 5 : 4;
  localparam AGE_BITS    = 3;

  integer m;
  integer n;
  genvar e;
  genvar r;
  genvar b;

  // pending fills, several pushes a cycle in lane order
  reg  [FIFO_BITS-1:0] fifo_head;
  reg  [FIFO_BITS-1:0] fifo_tail;
  reg  [FIFO_BITS:0]   fifo_count;
  wire [FIFO_DEPTH*15-1:0] fifo_record;
  wire                 fifo_pop;
  reg  [2:0]           push_count;
  reg  [LANES*FIFO_BITS-1:0] push_position;

  always @(*) begin
    push_count = 3'd0;
    for (m = 0; m < LANES; m = m + 1) begin
      push_position[m*FIFO_BITS +: FIFO_BITS] = fifo_tail + push_count;
      push_count = push_count + {2'd0, push_valid[m]};
    end
  end

  generate
    for (e = 0; e < FIFO_DEPTH; e = e + 1) begin : g_fifo
      reg  [14:0] record;
      reg  [14:0] record_next;
      reg         write;
      wire        record_clk;
      integer     l;


      always @(*) begin
        write = 1'b0;
        record_next = 15'd0;
        for (l = 0; l < LANES; l = l + 1) begin
          if (push_valid[l] && push_position[l*FIFO_BITS +: FIFO_BITS] == e) begin
            write = 1'b1;
            record_next = record_next | {push_last[l], push_rows[l*5 +: 5], push_parity[l], push_bucket[l*8 +: 8]};
          end
        end
      end

      rp_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | rst),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
      );

      always @(posedge record_clk) begin
        record <= record_next;
      end

      assign fifo_record[e*15 +: 15] = record;
    end
  endgenerate

  wire [FIFO_BITS:0] fifo_count_pushed;
  wire [FIFO_BITS:0] fifo_count_next;

  assign fifo_count_pushed = fifo_count + push_count;
  assign fifo_count_next = fifo_count_pushed - {{FIFO_BITS{1'b0}}, fifo_pop};

  // room flags kept as registers, since they steer the update stage; each
  // leaves room for the pushes already on their way, and a fill taken in the
  // same cycle is not counted, to keep the flags off the start decision
  always @(posedge clk) begin
    if (rst) begin
      fifo_head <= {FIFO_BITS{1'b0}};
      fifo_tail <= {FIFO_BITS{1'b0}};
      fifo_count <= {(FIFO_BITS+1){1'b0}};
      fifo_room_rows <= 1'b1;
      fifo_room_walk <= 1'b1;
      fifo_room_advance <= 1'b1;
    end else begin
      fifo_tail <= fifo_tail + push_count;
      if (fifo_pop) begin
        fifo_head <= fifo_head + 1'b1;
      end
      fifo_count <= fifo_count_next;
      fifo_room_rows <= fifo_count_pushed <= FIFO_DEPTH - 2 * LANES;
      fifo_room_walk <= fifo_count_pushed <= FIFO_DEPTH - LANES - 2;
      fifo_room_advance <= fifo_count_pushed <= FIFO_DEPTH - 3 * LANES;
    end
  end

  // candidate fill: it starts once none of its rows is in flight, then its
  // beats take window places as they come free
  reg        candidate_valid;
  reg        candidate_started;
  reg  [2:0] candidate_beat;
  reg  [2:0] candidate_total;
  reg  [2:0] candidate_left;
  reg  [7:0] candidate_bucket;
  reg        candidate_parity;
  reg  [4:0] candidate_rows;
  reg        candidate_last;
  wire [14:0] fifo_front;
  wire [4:0] front_rows;
  wire [2:0] front_beats;
  reg  [WINDOW_BITS:0] window_free;
  wire       fits;
  wire [2:0] beats_now;
  wire       proceed;
  wire       finish;
  wire       candidate_clk;
  wire       beat_pop;

  assign fifo_front = fifo_record[fifo_head*15 +: 15];
  assign front_rows = fifo_front[13:9];
  assign front_beats = front_rows == 5'd0 ? 3'd1 : front_rows[4:2] + {2'd0, |front_rows[1:0]};
  assign fifo_pop = fifo_count != 0 & (~candidate_valid | finish);
  assign pending_empty = fifo_count == 0 & ~candidate_valid & ~|push_valid;

  assign fits = window_free >= candidate_left;
  assign beats_now = fits ? candidate_left : window_free[2:0];
  assign proceed = candidate_valid & (candidate_started | ~query_hit);
  assign finish = proceed & fits;

  assign query_bucket = candidate_bucket;
  assign query_parity = candidate_parity;

  rp_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (fifo_pop | rst),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always @(posedge candidate_clk) begin
    candidate_bucket <= fifo_front[7:0];
    candidate_parity <= fifo_front[8];
    candidate_rows <= front_rows;
    candidate_last <= fifo_front[14];
    candidate_total <= front_beats;
  end

  always @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      candidate_started <= 1'b0;
      candidate_beat <= 3'd0;
      candidate_left <= 3'd0;
    end else if (fifo_pop) begin
      candidate_valid <= 1'b1;
      candidate_started <= 1'b0;
      candidate_beat <= 3'd0;
      candidate_left <= front_beats;
    end else if (finish) begin
      candidate_valid <= 1'b0;
    end else if (proceed) begin
      candidate_started <= 1'b1;
      candidate_beat <= candidate_beat + beats_now;
      candidate_left <= candidate_left - beats_now;
    end
  end

  // free places, with the late pop and start applied last
  wire [WINDOW_BITS:0] free_taken;
  wire [WINDOW_BITS:0] free_taken_popped;
  wire [WINDOW_BITS:0] free_popped;

  assign free_taken = window_free - beats_now;
  assign free_taken_popped = free_taken + 1'b1;
  assign free_popped = window_free + 1'b1;

  always @(posedge clk) begin
    if (rst) begin
      window_free <= WINDOW;
    end else if (proceed) begin
      window_free <= beat_pop ? free_taken_popped : free_taken;
    end else if (beat_pop) begin
      window_free <= free_popped;
    end
  end

  // window
  reg  [WINDOW_BITS-1:0] head;
  reg  [WINDOW-1:0]      head_onehot;
  reg  [WINDOW_BITS-1:0] tail;
  reg  [WINDOW-1:0]      valid;
  reg  [WINDOW*4-1:0]    issued;
  reg  [WINDOW*4-1:0]    arrived;
  wire [WINDOW*8-1:0]    bucket;
  wire [WINDOW*2-1:0]    beat;
  wire [WINDOW-1:0]      parity;
  wire [WINDOW*4-1:0]    mask;
  wire [WINDOW-1:0]      last;
  wire [WINDOW-1:0]      bend;
  wire [WINDOW-1:0]      frees;
  wire [WINDOW*512-1:0]  data;
  wire [WINDOW-1:0]      allocate;
  wire [WINDOW-1:0]      from_head;
  reg  [AGE_BITS-1:0]    head_wait;

  // read pipeline, one path per row position
  reg  [3:0]             read1_valid;
  reg  [4*WINDOW-1:0]    read1_entry;
  reg  [7:0]             read1_group;
  reg  [3:0]             read2_valid;
  reg  [4*WINDOW-1:0]    read2_entry;
  reg  [7:0]             read2_group;
  wire [511:0]           read_data;

  generate
    for (e = 0; e < WINDOW; e = e + 1) begin : g_entry
      wire [WINDOW_BITS-1:0] place;
      wire [1:0]             k;
      wire                   control_clk;
      reg  [7:0]             entry_bucket;
      reg  [1:0]             entry_beat;
      reg                    entry_parity;
      reg  [3:0]             entry_mask;
      reg                    entry_last;
      reg                    entry_bend;
      reg                    entry_frees;
      reg  [1:0]             entry_group;
      wire [3:0]             entry_mask_next;

      assign place = e - tail;
      assign k = place[1:0] + candidate_beat[1:0];
      assign allocate[e] = proceed & place < beats_now;
      assign from_head[e] = e >= head;

      for (r = 0; r < 4; r = r + 1) begin : g_mask
        assign entry_mask_next[r] = {1'b0, k, 2'd0} + r < candidate_rows;
      end

      rp_clock_gate u_gate (
        .clk         (clk),
        .enable      (allocate[e] | rst),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
      );

      always @(posedge control_clk) begin
        entry_bucket <= candidate_bucket;
        entry_beat <= k;
        entry_parity <= candidate_parity;
        entry_mask <= entry_mask_next;
        entry_last <= {1'b0, k} == candidate_total - 3'd1;
        entry_bend <= candidate_last & {1'b0, k} == candidate_total - 3'd1;
        entry_frees <= candidate_rows == 5'd16;
        entry_group <= candidate_bucket[1:0] + k;
      end

      assign bucket[e*8 +: 8] = entry_bucket;
      assign beat[e*2 +: 2] = entry_beat;
      assign parity[e] = entry_parity;
      assign mask[e*4 +: 4] = entry_mask;
      assign last[e] = entry_last;
      assign bend[e] = entry_bend;
      assign frees[e] = entry_frees;
      assign read_group[e*2 +: 2] = entry_group;

      // row data, loaded from its row position's read path
      for (r = 0; r < 4; r = r + 1) begin : g_row
        wire        row_clk;
        wire        land;
        reg [127:0] row;

        assign land = read2_valid[r] & read2_entry[r*WINDOW + e];

        rp_clock_gate u_gate (
          .clk         (clk),
          .enable      (land | rst),
          .test_enable (scan_en),
          .gated_clk   (row_clk)
        );

        always @(posedge row_clk) begin
          row <= read_data[r*128 +: 128];
        end

        assign data[e*512 + r*128 +: 128] = row;
      end
    end
  endgenerate

  // grants mark rows issued, read data marks them arrived
  wire [WINDOW*4-1:0] granted_row;
  wire [WINDOW*4-1:0] landed_row;

  generate
    for (e = 0; e < WINDOW; e = e + 1) begin : g_state
      for (r = 0; r < 4; r = r + 1) begin : g_row
        assign granted_row[e*4 + r] = read_pick[r*WINDOW + e];
        assign landed_row[e*4 + r] = read2_valid[r] & read2_entry[r*WINDOW + e];
      end
    end
  endgenerate

  assign beat_pop = pop & beat_valid;

  always @(posedge clk) begin
    if (rst) begin
      valid <= {WINDOW{1'b0}};
      issued <= {WINDOW*4{1'b0}};
      arrived <= {WINDOW*4{1'b0}};
    end else begin
      for (m = 0; m < WINDOW; m = m + 1) begin
        if (allocate[m]) begin
          valid[m] <= 1'b1;
          issued[m*4 +: 4] <= 4'd0;
          arrived[m*4 +: 4] <= 4'd0;
        end else begin
          if (beat_pop && head_onehot[m]) begin
            valid[m] <= 1'b0;
          end
          issued[m*4 +: 4] <= issued[m*4 +: 4] | granted_row[m*4 +: 4];
          arrived[m*4 +: 4] <= arrived[m*4 +: 4] | landed_row[m*4 +: 4];
        end
      end
    end
  end

  // The head pointers load on beat_pop, which comes from m_axis_tready, so
  // they stay off a clock gate and take the enable in their data path.
  always @(posedge clk) begin
    if (rst) begin
      head <= {WINDOW_BITS{1'b0}};
      head_onehot <= {{(WINDOW-1){1'b0}}, 1'b1};
      tail <= {WINDOW_BITS{1'b0}};
    end else begin
      if (beat_pop) begin
        head <= head + 1'b1;
        head_onehot <= {head_onehot[WINDOW-2:0], head_onehot[WINDOW-1]};
      end
      if (proceed) begin
        tail <= tail + beats_now;
      end
    end
  end

  // head beat, selected by the one-hot head
  reg  [3:0]   head_mask;
  reg  [3:0]   head_issued;
  reg          head_complete;
  reg          head_valid;
  reg  [511:0] head_data;
  reg  [7:0]   head_bucket;
  reg  [1:0]   head_beat;
  reg          head_parity;
  reg          head_last;
  reg          head_end;
  reg          head_frees;
  reg  [1:0]   head_group;
  integer      h;

  always @(*) begin
    head_mask = 4'd0;
    head_issued = 4'd0;
    head_complete = 1'b0;
    head_valid = 1'b0;
    head_data = 512'd0;
    head_bucket = 8'd0;
    head_beat = 2'd0;
    head_parity = 1'b0;
    head_last = 1'b0;
    head_end = 1'b0;
    head_frees = 1'b0;
    head_group = 2'd0;
    for (h = 0; h < WINDOW; h = h + 1) begin
      if (head_onehot[h]) begin
        head_mask = head_mask | mask[h*4 +: 4];
        head_issued = head_issued | issued[h*4 +: 4];
        head_complete = head_complete | (valid[h] & &(arrived[h*4 +: 4] | ~mask[h*4 +: 4]));
        head_valid = head_valid | valid[h];
        head_data = head_data | data[h*512 +: 512];
        head_bucket = head_bucket | bucket[h*8 +: 8];
        head_beat = head_beat | beat[h*2 +: 2];
        head_parity = head_parity | parity[h];
        head_last = head_last | last[h];
        head_end = head_end | bend[h];
        head_frees = head_frees | frees[h];
        head_group = head_group | read_group[h*2 +: 2];
      end
    end
  end

  assign beat_valid = head_complete;
  assign beat_data = head_data;
  assign beat_mask = head_mask;
  assign beat_bucket = head_bucket;
  assign beat_last = head_last;
  assign beat_end = head_end;

  // the head beat turns urgent after waiting AGE cycles for its banks
  always @(posedge clk) begin
    if (rst) begin
      head_wait <= {AGE_BITS{1'b0}};
    end else if (beat_pop) begin
      head_wait <= {AGE_BITS{1'b0}};
    end else if (head_valid & |(head_mask & ~head_issued) & head_wait != AGE) begin
      head_wait <= head_wait + 1'b1;
    end
  end

  // announcement of freed slots and table clear after the batch's last beat
  always @(posedge clk) begin
    if (rst) begin
      announce_valid <= 1'b0;
      table_clear <= 1'b0;
    end else begin
      announce_valid <= beat_pop & head_frees;
      table_clear <= beat_pop & head_end;
    end
  end

  // The fields load whenever a beat is ready and count only with
  // announce_valid, which keeps m_axis_tready out of the gate's enable.
  wire announce_clk;

  rp_clock_gate u_announce_gate (
    .clk         (clk),
    .enable      (beat_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (announce_clk)
  );

  always @(posedge announce_clk) begin
    announce_bucket <= head_bucket;
    announce_beat <= head_beat;
    announce_freed <= {head_parity, head_beat, 2'b00} + 5'd4;
  end

  // rows still to read, for the arbiter; the head beat's rows turn urgent
  // after it has waited AGE cycles
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_need
      for (e = 0; e < WINDOW; e = e + 1) begin : g_entry
        assign read_need[r*WINDOW + e] = valid[e] & mask[e*4 + r] & ~issued[e*4 + r];
      end
      // registered to keep it off the grant path; a stale flag only
      // holds lanes off that bank for one more cycle
      for (b = 0; b < 4; b = b + 1) begin : g_urgent
        always @(posedge clk) begin
          if (rst) begin
            read_urgent[b*4 + r] <= 1'b0;
          end else begin
            read_urgent[b*4 + r] <= head_wait == AGE
                                  & |(read_need[r*WINDOW +: WINDOW] & head_onehot)
                                  & head_group == b;
          end
        end
      end
    end
  endgenerate

  assign read_from_head = from_head;

  // read pipeline: grant, bank access, data into the window
  reg [3:0]          read1_next_valid;
  reg [4*WINDOW-1:0] read1_next_entry;
  reg [7:0]          read1_next_group;

  always @(*) begin
    for (n = 0; n < 4; n = n + 1) begin
      read1_next_valid[n] = |read_pick[n*WINDOW +: WINDOW];
      read1_next_entry[n*WINDOW +: WINDOW] = read_pick[n*WINDOW +: WINDOW];
      read1_next_group[n*2 +: 2] = 2'd0;
      for (m = 0; m < WINDOW; m = m + 1) begin
        if (read_pick[n*WINDOW + m]) begin
          read1_next_group[n*2 +: 2] = read1_next_group[n*2 +: 2] | read_group[m*2 +: 2];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      read1_valid <= 4'd0;
      read2_valid <= 4'd0;
    end else begin
      read1_valid <= read1_next_valid;
      read2_valid <= read1_valid;
    end
  end

  always @(posedge clk) begin
    read1_entry <= read1_next_entry;
    read1_group <= read1_next_group;
    read2_entry <= read1_entry;
    read2_group <= read1_group;
  end

  generate
    for (r = 0; r < 4; r = r + 1) begin : g_read_path
      reg [7:0] word;
      integer   w;

      // address of the granted row, driven to its bank in the access cycle
      always @(*) begin
        word = 8'd0;
        for (w = 0; w < WINDOW; w = w + 1) begin
          if (read1_entry[r*WINDOW + w]) begin
            word = word | {bucket[w*8+2 +: 6], beat[w*2 +: 2]};
          end
        end
      end

      assign read_word[r*8 +: 8] = word;
      assign read_data[r*128 +: 128] = bank_read_data[(read2_group[r*2 +: 2]*4 + r)*128 +: 128];
    end
  endgenerate

endmodule

`default_nettype wire
