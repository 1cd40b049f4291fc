// Per-tile search for the patches whose expanded box has a boundary cell in the tile block.
module ghost_scan (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [29:0]  origin,            // x 9:0, y 19:10, z 29:20
  input  logic [7:0]   box_enable,
  input  logic [215:0] box_lo,
  input  logic [215:0] box_hi,
  output logic         busy,
  output logic [3:0]   count,
  output logic [311:0] candidates         // slot i in bits 39i+38:39i, filled from slot 0
);

  // A candidate slot holds the patch in bits 38:36 and, for axis a, the tile-local
  // positions of the low and high boundary planes in bits 12a+5:12a and 12a+11:12a+6.
  // The planes are the coarse cells BOX_LO - 1 and BOX_HI, clamped to -1..16 so that
  // six bits keep every comparison with a position of 0 to 15.
  logic [2:0]  patch;
  logic [2:0]  stage_patch;
  logic        stage_valid;
  logic        stage_enable;
  logic [26:0] low_corner;
  logic [26:0] high_corner;
  logic [35:0] bounds;
  logic [2:0]  ordered;
  logic [2:0]  reaches;
  logic [2:0]  faces;
  logic        found;

  // The patch's box is registered first and compared in the next cycle.
  always_ff @(posedge clk) begin
    stage_patch <= patch;
    stage_enable <= box_enable[patch];
    low_corner <= box_lo[27*patch +: 27];
    high_corner <= box_hi[27*patch +: 27];
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    localparam logic signed [11:0] LAST = (axis == 2) ? 12'sd15 : 12'sd11;

    logic [8:0]         low_cell;
    logic [8:0]         high_cell;
    logic [9:0]         tile_origin;
    logic signed [11:0] low_plane;
    logic signed [11:0] high_plane;
    logic [5:0]         low_bound;
    logic [5:0]         high_bound;

    assign low_cell = low_corner[9*axis +: 9];
    assign high_cell = high_corner[9*axis +: 9];
    assign tile_origin = origin[10*axis +: 10];

    // tile-local positions of BOX_LO - 1 and BOX_HI, with lx = c - origin + 1
    assign low_plane = $signed({3'd0, low_cell}) - $signed({2'd0, tile_origin});
    assign high_plane = $signed({3'd0, high_cell}) - $signed({2'd0, tile_origin}) + 12'sd1;

    assign ordered[axis] = high_cell >= low_cell;
    assign reaches[axis] = (low_plane <= LAST) && (high_plane >= 12'sd0);
    assign faces[axis] = ((low_plane >= 12'sd0) && (low_plane <= LAST))
                      || ((high_plane >= 12'sd0) && (high_plane <= LAST));

    always_comb begin
      if (low_plane < -12'sd1) begin
        low_bound = 6'h3f;
      end else if (low_plane > 12'sd16) begin
        low_bound = 6'd16;
      end else begin
        low_bound = low_plane[5:0];
      end
      if (high_plane < -12'sd1) begin
        high_bound = 6'h3f;
      end else if (high_plane > 12'sd16) begin
        high_bound = 6'd16;
      end else begin
        high_bound = high_plane[5:0];
      end
    end

    assign bounds[12*axis +: 12] = {high_bound, low_bound};
  end

  assign found = stage_valid & stage_enable & (&ordered) & (&reaches) & (|faces);

  logic reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      stage_valid <= 1'b0;
      patch <= 3'd0;
      count <= 4'd0;
    end else if (start) begin
      reading <= 1'b1;
      stage_valid <= 1'b0;
      patch <= 3'd0;
      count <= 4'd0;
    end else begin
      stage_valid <= reading;
      if (reading) begin
        patch <= patch + 3'd1;
        reading <= patch != 3'd7;
      end
      if (found) begin
        count <= count + 4'd1;
      end
    end
  end

  assign busy = reading || stage_valid;

  // Each slot has a clock gate of its own, so that holding it costs no select.
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        slot_clk;
    logic [38:0] held;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (found && count[2:0] == 3'(slot)),
      .force_open (!rst_n),
      .scan_en    (scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held <= {stage_patch, bounds};
    end

    assign candidates[39*slot +: 39] = held;
  end

endmodule
