// Ghost unit and drain formatter of the top level, between the drain merge and the record port.
module ghost_formatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,         // no synchronizers here
  /* verilator lint_on UNUSEDSIGNAL */

  // summed drain stream of closed tiles and frame-end tokens
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic         tile_frame_end,
  input  logic [255:0] tile_data,
  input  logic [8:0]   tile_beat,
  input  logic         tile_level,
  input  logic [2:0]   tile_patch,
  input  logic [9:0]   tile_origin_x,
  input  logic [9:0]   tile_origin_y,
  input  logic [9:0]   tile_origin_z,

  // configuration of the frame
  input  logic [26:0]  fine_offset,
  input  logic [7:0]   box_enable,
  input  logic [215:0] box_lo,
  input  logic [215:0] box_hi,

  // record port
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_first,
  output logic         out_last,
  output logic         frame_done,
  output logic [31:0]  frame_count,
  output logic         ready
);

  logic [29:0]  tile_origin;
  logic         record_valid;
  logic         ghost_idle;
  logic         ring_room;
  logic         records_waiting;
  logic         beat_accept;
  logic         scatter_offer;
  logic [255:0] scatter_header;
  logic         scatter_take;
  logic [255:0] scatter_data;
  logic         scatter_data_sent;

  assign tile_origin = {tile_origin_z, tile_origin_y, tile_origin_x};

  // FORMATTER
  formatter u_formatter (
    .clk               (clk),
    .rst_n             (rst_n),
    .tile_valid        (tile_valid),
    .tile_ready        (tile_ready),
    .tile_frame_end    (tile_frame_end),
    .tile_data         (tile_data),
    .tile_beat         (tile_beat),
    .tile_level        (tile_level),
    .tile_patch        (tile_patch),
    .tile_origin       (tile_origin),
    .ghost_ready       (ready),
    .ghost_idle        (ghost_idle),
    .ring_room         (ring_room),
    .records_waiting   (records_waiting),
    .beat_accept       (beat_accept),
    .scatter_offer     (scatter_offer),
    .scatter_header    (scatter_header),
    .scatter_take      (scatter_take),
    .scatter_data      (scatter_data),
    .scatter_data_sent (scatter_data_sent),
    .out_valid         (record_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_first         (out_first),
    .out_last          (out_last),
    .frame_done        (frame_done),
    .frame_count       (frame_count)
  );

  assign out_valid = record_valid && rst_n;

  // FRAME CONFIGURATION
  // The configuration comes from the west band and is registered here before use. It changes
  // only between frames, while no beat waits (see the assertion below), so the ghost unit
  // never sees the cycle of delay.
  logic [26:0]  frame_fine_offset;
  logic [7:0]   frame_box_enable;
  logic [215:0] frame_box_lo;
  logic [215:0] frame_box_hi;

  always_ff @(posedge clk) begin
    frame_fine_offset <= fine_offset;
    frame_box_enable <= box_enable;
    frame_box_lo <= box_lo;
    frame_box_hi <= box_hi;
  end

  always_ff @(posedge clk) begin
    if (rst_n && tile_valid) begin
      assert ({frame_fine_offset, frame_box_enable, frame_box_lo, frame_box_hi} == {fine_offset, box_enable, box_lo, box_hi});
    end
  end

  // GHOST UNIT
  ghost_unit u_ghost (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .beat_valid        (beat_accept),
    .beat_first        (tile_beat == 9'd0),
    .beat_data         (tile_data),
    .beat_level        (tile_level),
    .beat_patch        (tile_patch),
    .beat_origin       (tile_origin),
    .ring_room         (ring_room),
    .fine_offset       (frame_fine_offset),
    .box_enable        (frame_box_enable),
    .box_lo            (frame_box_lo),
    .box_hi            (frame_box_hi),
    .ready             (ready),
    .idle              (ghost_idle),
    .records_waiting   (records_waiting),
    .scatter_offer     (scatter_offer),
    .scatter_header    (scatter_header),
    .scatter_take      (scatter_take),
    .scatter_data      (scatter_data),
    .scatter_data_sent (scatter_data_sent)
  );

endmodule
