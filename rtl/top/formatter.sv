// Drain formatter: sends tile, scatter and frame-end records on the record port without interleaving.
module formatter (
  input  logic         clk,
  input  logic         rst_n,

  // summed drain stream and frame-end tokens
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic         tile_frame_end,
  input  logic [255:0] tile_data,
  input  logic [8:0]   tile_beat,
  input  logic         tile_level,
  input  logic [2:0]   tile_patch,
  input  logic [29:0]  tile_origin,       // x 9:0, y 19:10, z 29:20

  // ghost unit
  input  logic         ghost_ready,       // banks cleared after reset
  input  logic         ghost_idle,        // every beat turned into records and every record sent
  input  logic         ring_room,         // the ghost unit can keep one more beat
  input  logic         records_waiting,   // two scatter records are ready
  output logic         beat_accept,
  input  logic         scatter_offer,
  input  logic [255:0] scatter_header,
  output logic         scatter_take,
  input  logic [255:0] scatter_data,
  output logic         scatter_data_sent,

  // record port
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_first,
  output logic         out_last,
  output logic         frame_done,
  output logic [31:0]  frame_count
);

  localparam logic [8:0] LAST_BEAT = 9'd287;
  localparam logic [8:0] FAST_BEATS = 9'd72;    // two z-pairs, which the next tile waits for
  localparam logic [2:0] CUT_RECORDS = 3'd4;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    TILE,
    PAD,
    SCATTER,
    TAKE_END,
    FRAME_END
  } state_t;

  state_t      state;
  logic [8:0]  count;                     // next data beat of the open record
  logic [8:0]  resume;                    // first beat taken from the stream after a split
  logic        split_pending;
  logic [2:0]  cut_records;               // scatter records sent since the cut
  logic        end_pending;
  logic [6:0]  grid_address;
  logic [3:0]  grid_bank;
  logic [3:0]  stepped_bank;

  // HALO MASK OF THE NEXT BEAT
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  lane_x;                   // the positions serve the ghost unit's decoder
  logic [31:0]  lane_y;
  logic [31:0]  lane_z;
  logic [47:0]  word_x_select;
  logic [47:0]  word_y_select;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   lane_halo;
  logic [255:0] interior;

  ghost_lane_position u_position (
    .grid_address  (grid_address),
    .grid_bank     (grid_bank),
    .lane_x        (lane_x),
    .lane_y        (lane_y),
    .lane_z        (lane_z),
    .lane_halo     (lane_halo),
    .word_x_select (word_x_select),
    .word_y_select (word_y_select)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign interior[32*lane +: 32] = {32{!lane_halo[lane]}};
  end

  // DECISIONS
  // Scatter records may not leave while a tile record is open, so the record is cut short
  // once two are ready, but not in a tile's first 72 beats, which the next tile's deposits
  // wait for. A full ring cuts at once, because the beat cannot be taken anyway.
  logic skid_room;
  logic cut;
  logic take_beat;
  logic pad_beat;
  logic data_beat;
  logic tile_first;
  logic open;
  logic send_end;
  logic take_end;
  logic end_sent;

  assign cut = (state == TILE) && scatter_offer
             && ((records_waiting && count >= FAST_BEATS) || !ring_room);
  assign take_beat = (state == TILE) && !cut && ring_room && skid_room;
  assign pad_beat = (state == PAD) && skid_room;
  assign beat_accept = take_beat && tile_valid;
  assign data_beat = beat_accept || pad_beat;
  assign tile_ready = rst_n && (take_beat || (state == TAKE_END));

  // A new tile opens ahead of waiting scatter records, and a cut tile opens again after
  // at most four of them.
  assign tile_first = tile_valid && !tile_frame_end && !end_pending
                   && (split_pending ? (!scatter_offer || cut_records == CUT_RECORDS) : ring_room);
  assign open = (state == IDLE) && skid_room && tile_first;
  assign scatter_take = (state == IDLE) && skid_room && scatter_offer && !tile_first;
  assign send_end = (state == IDLE) && skid_room && !scatter_offer && end_pending && ghost_idle;
  assign take_end = (state == IDLE) && !scatter_offer && !end_pending && !split_pending
                 && tile_valid && tile_frame_end;
  assign scatter_data_sent = (state == SCATTER) && skid_room;

  // STATE
  assign stepped_bank = grid_bank + 4'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      count <= 9'd0;
      resume <= 9'd0;
      split_pending <= 1'b0;
      cut_records <= 3'd0;
      end_pending <= 1'b0;
      grid_address <= 7'd0;
      grid_bank <= 4'd0;
    end else begin
      case (state)
        CLEAR: begin
          if (ghost_ready) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (scatter_take) begin
            state <= SCATTER;
            if (cut_records != CUT_RECORDS) begin
              cut_records <= cut_records + 3'd1;
            end
          end else if (open) begin
            state <= TILE;
            if (!split_pending) begin
              count <= 9'd0;
              grid_address <= 7'd0;
              grid_bank <= 4'd0;
              resume <= 9'd0;
            end
          end else if (send_end) begin
            state <= FRAME_END;
          end else if (take_end) begin
            state <= TAKE_END;
          end
        end
        TILE: begin
          if (beat_accept) begin
            count <= count + 9'd1;
            grid_address <= grid_address + 7'(stepped_bank > 4'd8);
            grid_bank <= (stepped_bank > 4'd8) ? stepped_bank - 4'd9 : stepped_bank;
          end
          // A cut record ends with one zero beat, and the tile opens again at the waiting
          // beat. The receiver adds both records to the tile.
          if (beat_accept && count == LAST_BEAT) begin
            state <= IDLE;
            split_pending <= 1'b0;
          end else if (cut) begin
            state <= PAD;
            resume <= count;
            cut_records <= 3'd0;
          end
        end
        PAD: begin
          if (pad_beat) begin
            state <= IDLE;
            split_pending <= 1'b1;
          end
        end
        SCATTER: begin
          if (scatter_data_sent) begin
            state <= IDLE;
          end
        end
        TAKE_END: begin
          state <= IDLE;
          end_pending <= 1'b1;
        end
        FRAME_END: begin
          if (end_sent) begin
            state <= IDLE;
            end_pending <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RECORD PORT
  logic         push;
  logic [258:0] push_data;
  logic [255:0] beat;
  logic [255:0] tile_header;
  logic [255:0] end_header;
  logic [31:0]  frame_number;            // frame count of the next frame-end record
  logic         out_end;
  logic [258:0] skid_out;

  assign tile_header = {96'd0, 23'd0, split_pending ? count : 9'd0, 22'd0, tile_origin[29:20], 22'd0, tile_origin[19:10],
                        22'd0, tile_origin[9:0], 2'd0, tile_level, tile_patch, 26'd0};
  assign end_header = {192'd0, frame_number, 2'd2, 30'd0};
  assign beat = beat_accept ? (tile_data & interior) : 256'd0;
  assign push = scatter_take || open || send_end || scatter_data_sent || data_beat;

  // sideband: frame end in bit 258, first in 257, last in 256
  always_comb begin
    if (scatter_take) begin
      push_data = {3'b010, scatter_header};
    end else if (open) begin
      push_data = {3'b010, tile_header};
    end else if (send_end) begin
      push_data = {3'b111, end_header};
    end else if (scatter_data_sent) begin
      push_data = {3'b001, scatter_data};
    end else begin
      push_data = {2'b00, pad_beat || count == LAST_BEAT, beat};
    end
  end

  formatter_skid #(
    .WIDTH (259)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (push),
    .in_ready  (skid_room),
    .in_data   (push_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (skid_out)
  );

  assign out_end = skid_out[258];
  assign out_first = skid_out[257];
  assign out_last = skid_out[256];
  assign out_data = skid_out[255:0];
  assign end_sent = out_valid && out_ready && out_end;

  // FRAME COUNT
  // The number that the next frame-end record carries is kept in a register of its own, so
  // that no adder stands between the count and the record port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      frame_count <= 32'd0;
      frame_number <= 32'd1;
    end else begin
      frame_done <= end_sent;
      if (end_sent) begin
        frame_count <= frame_number;
        frame_number <= frame_number + 32'd1;
      end
    end
  end

  // STREAM ORDER
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (beat_accept) begin
        assert (!tile_frame_end && tile_beat == count);
      end
      if (open) begin
        assert (tile_beat == (split_pending ? resume : 9'd0));
      end
      if (state == TAKE_END) begin
        assert (tile_valid && tile_frame_end);
      end
      if (state == IDLE && tile_valid && tile_frame_end) begin
        assert (!split_pending);
      end
    end
  end

endmodule
