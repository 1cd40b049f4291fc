// Drain merge: sums the north and south drain chains beat by beat under the closed-tile queue.
module drain_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // closed-tile queue, filled by the level router
  input  logic         push,
  input  logic         push_frame_end,
  input  logic         push_level,
  input  logic [2:0]   push_patch,
  input  logic [29:0]  push_origin,       // x 9:0, y 19:10, z 29:20
  output logic         queue_room,

  // drain chains
  input  logic         north_valid,
  output logic         north_ready,
  input  logic [255:0] north_data,
  input  logic         north_last,
  input  logic         south_valid,
  output logic         south_ready,
  input  logic [255:0] south_data,
  input  logic         south_last,

  // to the ghost unit and formatter
  output logic         tile_valid,
  input  logic         tile_ready,
  output logic         tile_frame_end,
  output logic [255:0] tile_data,
  output logic [8:0]   tile_beat,
  output logic         tile_level,
  output logic [2:0]   tile_patch,
  output logic [9:0]   tile_origin_x,
  output logic [9:0]   tile_origin_y,
  output logic [9:0]   tile_origin_z
);

  localparam int DEPTH = 8;
  localparam int POINTER = 3;
  localparam int ENTRY = 35;
  localparam logic [8:0] LAST_BEAT = 9'd287;

  // CLOSED-TILE QUEUE
  // The router that fills the queue stands in the west band and the merge that empties it in
  // the east band, so a push lands in a register before it is written, and the room that the
  // router sees is a register too. The room keeps two entries back: the push in the landing
  // register and one more that the router may make before the room falls.
  logic [DEPTH-1:0][ENTRY-1:0] entry;
  logic [POINTER-1:0]          write_pointer;
  logic [POINTER-1:0]          read_pointer;
  logic [POINTER:0]            count;
  logic [ENTRY-1:0]            head;
  logic                        head_valid;
  logic                        head_frame_end;
  logic                        pop;
  logic                        landed_push;
  logic [ENTRY-1:0]            landed_entry;

  assign head = entry[read_pointer];
  assign head_valid = count != '0;
  assign head_frame_end = head[34];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_push <= 1'b0;
      queue_room <= 1'b0;
    end else begin
      landed_push <= push;
      queue_room <= (count + (POINTER+1)'(landed_push)) <= (POINTER+1)'(DEPTH - 2);
    end
  end

  always_ff @(posedge clk) begin
    landed_entry <= {push_frame_end, push_level, push_patch, push_origin};
  end

  always_ff @(posedge clk) begin
    if (landed_push) begin
      entry[write_pointer] <= landed_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (landed_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (landed_push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !landed_push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(landed_push && count == (POINTER+1)'(DEPTH)));
    end
  end

  // LANDING REGISTERS
  // The drain_out pins of the chain tails are up to 100 um from the lane adds, so each chain
  // lands in a register first, and drain_out_ready comes straight from a register.
  logic         north_landed_valid;
  logic [255:0] north_landed_data;
  logic         north_landed_last;
  logic         south_landed_valid;
  logic [255:0] south_landed_data;
  logic         south_landed_last;
  logic         beat_fire;

  skid_buffer #(
    .WIDTH (257)
  ) u_north_landing (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (north_valid),
    .in_ready  (north_ready),
    .in_data   ({north_last, north_data}),
    .out_valid (north_landed_valid),
    .out_ready (beat_fire),
    .out_data  ({north_landed_last, north_landed_data})
  );

  skid_buffer #(
    .WIDTH (257)
  ) u_south_landing (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (south_valid),
    .in_ready  (south_ready),
    .in_data   ({south_last, south_data}),
    .out_valid (south_landed_valid),
    .out_ready (beat_fire),
    .out_data  ({south_landed_last, south_landed_data})
  );

  // BEAT MERGE
  logic         merge_room;
  logic         end_fire;
  logic [8:0]   beat;
  logic [255:0] sum;

  assign beat_fire = head_valid & ~head_frame_end & north_landed_valid & south_landed_valid
                   & merge_room;
  assign end_fire = head_valid & head_frame_end & merge_room;
  assign pop = end_fire | (beat_fire & (beat == LAST_BEAT));

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign sum[32*lane+31:32*lane] = north_landed_data[32*lane+31:32*lane]
                                   + south_landed_data[32*lane+31:32*lane];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 9'd0;
    end else if (beat_fire) begin
      beat <= (beat == LAST_BEAT) ? 9'd0 : beat + 9'd1;
    end
  end

  // Both chains end a tile on beat 287, because the chain heads never raise last.
  always_ff @(posedge clk) begin
    if (rst_n && beat_fire) begin
      assert (north_landed_last == (beat == LAST_BEAT));
      assert (south_landed_last == (beat == LAST_BEAT));
    end
  end

  // OUTPUT BUFFER
  logic [299:0] merge_data;
  logic [299:0] buffered;

  assign merge_data = {end_fire, sum, beat, head[33:0]};

  skid_buffer #(
    .WIDTH (300)
  ) u_output_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (beat_fire | end_fire),
    .in_ready  (merge_room),
    .in_data   (merge_data),
    .out_valid (tile_valid),
    .out_ready (tile_ready),
    .out_data  (buffered)
  );

  assign tile_frame_end = buffered[299];
  assign tile_data = buffered[298:43];
  assign tile_beat = buffered[42:34];
  assign tile_level = buffered[33];
  assign tile_patch = buffered[32:30];
  assign tile_origin_x = buffered[9:0];
  assign tile_origin_y = buffered[19:10];
  assign tile_origin_z = buffered[29:20];

endmodule
