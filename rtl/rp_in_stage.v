`default_nettype none

// Input stage: input register, gearbox and batch control
//
// Beats are registered and handed to the lanes as one group of rows a cycle,
// moving on when advance is high. With four lanes row i goes to lane i, and a
// skid register catches the beat that the tready flop let in while the group
// held. With fewer lanes a row queue hands out LANES rows a cycle in arrival
// order. A batch opens on its first beat, and after tlast the input stays
// closed until the batch's end beat has left on m_axis.
module rp_in_stage #(
  parameter LANES = 4
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 scan_en,

  input  wire [511:0]         s_axis_tdata,
  // Only the first keep bit of each row is read
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0]          s_axis_tkeep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                 s_axis_tlast,
  input  wire                 s_axis_tvalid,
  output wire                 s_axis_tready,

  input  wire                 enable_core,
  input  wire                 core_reset_flag,
  input  wire                 m_axis_tvalid,
  input  wire                 m_axis_tready,
  input  wire                 m_axis_batch_end,
  output wire                 quiesce_ack,

  input  wire                 advance,
  output wire [LANES-1:0]     group_valid,
  output wire [LANES*128-1:0] group_row,
  output wire                 group_end
);

  reg tready_q;
  reg batch_open_q;
  reg input_closed_q;
  reg quiesce_ack_q;

  wire       accept = s_axis_tvalid & tready_q;
  wire       batch_done = m_axis_tvalid & m_axis_tready & m_axis_batch_end;
  wire [3:0] beat_present = {s_axis_tkeep[48], s_axis_tkeep[32], s_axis_tkeep[16], s_axis_tkeep[0]};

  // Set by the row store below: room for one more beat after this cycle
  wire room_next;

  // Batch control
  wire batch_open_next = accept | (batch_open_q & ~batch_done);
  wire input_closed_next = (accept & s_axis_tlast) | (input_closed_q & ~batch_done);
  wire may_start = enable_core & ~core_reset_flag;
  wire tready_next = room_next & ~input_closed_next & (batch_open_next | may_start);
  wire quiesce_ack_next = ~enable_core & ~batch_open_next & ~tready_next;

  always @(posedge clk) begin
    if (rst) begin
      tready_q <= 1'b0;
      batch_open_q <= 1'b0;
      input_closed_q <= 1'b0;
      quiesce_ack_q <= 1'b0;
    end else begin
      tready_q <= tready_next;
      batch_open_q <= batch_open_next;
      input_closed_q <= input_closed_next;
      quiesce_ack_q <= quiesce_ack_next;
    end
  end

  assign s_axis_tready = tready_q;
  assign quiesce_ack = quiesce_ack_q;

  generate
    if (LANES == 4) begin : g_direct

      reg [3:0]   head_valid_q;
      reg         head_end_q;
      reg [511:0] head_row_q;
      reg [3:0]   skid_valid_q;
      reg         skid_end_q;
      reg [511:0] skid_row_q;

      wire head_full = (|head_valid_q) | head_end_q;
      wire skid_full = (|skid_valid_q) | skid_end_q;
      wire beat_kept = accept & ((|beat_present) | s_axis_tlast);
      wire head_free = ~head_full | advance;
      wire head_load = head_free & (skid_full | beat_kept);
      wire skid_load = ~head_free & beat_kept;

      // No beat arrives while the skid register is full, because tready was low
      assign room_next = ~(~head_free & (skid_full | beat_kept));

      always @(posedge clk) begin
        if (rst) begin
          head_valid_q <= 4'd0;
          head_end_q <= 1'b0;
          skid_valid_q <= 4'd0;
          skid_end_q <= 1'b0;
        end else if (head_free) begin
          if (skid_full) begin
            head_valid_q <= skid_valid_q;
            head_end_q <= skid_end_q;
          end else begin
            head_valid_q <= beat_kept ? beat_present : 4'd0;
            head_end_q <= beat_kept & s_axis_tlast;
          end
          skid_valid_q <= 4'd0;
          skid_end_q <= 1'b0;
        end else if (skid_load) begin
          skid_valid_q <= beat_present;
          skid_end_q <= s_axis_tlast;
        end
      end

      // Row registers
      wire head_clk;
      wire skid_clk;

      rp_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load | rst),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
      );

      rp_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load | rst),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
      );

      always @(posedge head_clk) begin
        head_row_q <= skid_full ? skid_row_q : s_axis_tdata;
      end

      always @(posedge skid_clk) begin
        skid_row_q <= s_axis_tdata;
      end

      assign group_valid = head_valid_q;
      assign group_row = head_row_q;
      assign group_end = head_end_q;

    end else begin : g_gearbox

      // Row queue with its head at position 0. Six rows beyond one group hold
      // the beat that the tready flop lets in and keep three lanes at full rate.
      localparam       DEPTH = LANES + 6;
      localparam [3:0] GROUP_ROWS = LANES[3:0];
      localparam [3:0] ROOM_LIMIT = LANES[3:0] + 4'd2;

      reg [3:0] count_q;
      reg       end_pending_q;

      wire [3:0] take = advance ? ((count_q > GROUP_ROWS) ? GROUP_ROWS : count_q) : 4'd0;
      wire [3:0] count_mid = count_q - take;
      wire [3:0] beat_rows = beat_present[3] ? 4'd4 : beat_present[2] ? 4'd3 : beat_present[1] ? 4'd2 : {3'd0, beat_present[0]};
      wire [3:0] rows_in = accept ? beat_rows : 4'd0;
      wire [3:0] count_next = count_mid + rows_in;

      assign room_next = (count_next <= ROOM_LIMIT);

      // End marker leaves with the group that empties the queue
      assign group_end = end_pending_q & (count_q <= GROUP_ROWS);

      always @(posedge clk) begin
        if (rst) begin
          count_q <= 4'd0;
          end_pending_q <= 1'b0;
        end else begin
          count_q <= count_next;
          end_pending_q <= (accept & s_axis_tlast) | (end_pending_q & ~(advance & group_end));
        end
      end

      wire [127:0] slot_row [0:DEPTH-1];

      genvar slot;
      for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
        localparam [3:0] POSITION = slot;

        reg  [127:0] row_q;
        reg  [127:0] row_next;
        wire         shift = (take != 4'd0) && (POSITION < count_mid);
        wire         fill = (POSITION >= count_mid) && (POSITION < count_mid + rows_in);
        wire [1:0]   fill_index = POSITION[1:0] - count_mid[1:0];
        wire         row_clk;
        integer      step;

        always @(*) begin
          row_next = s_axis_tdata[fill_index*128 +: 128];
          for (step = 1; step <= LANES; step = step + 1) begin
            if (shift && (take == step[3:0]) && (slot + step < DEPTH)) begin
              row_next = slot_row[(slot + step) % DEPTH];
            end
          end
        end

        rp_clock_gate u_row_gate (
          .clk         (clk),
          .enable      (shift | fill | rst),
          .test_enable (scan_en),
          .gated_clk   (row_clk)
        );

        always @(posedge row_clk) begin
          row_q <= row_next;
        end

        assign slot_row[slot] = row_q;
      end

      genvar lane;
      for (lane = 0; lane < LANES; lane = lane + 1) begin : g_out
        localparam [3:0] LANE_INDEX = lane;

        assign group_valid[lane] = (count_q > LANE_INDEX);
        assign group_row[lane*128 +: 128] = slot_row[lane];
      end

    end
  endgenerate

endmodule

`default_nettype wire
