// Level router: finds each particle's level, patch and tile and issues work and close tokens.
module level_router (
  input  logic         clk,
  input  logic         rst_n,

  // particles from the ingress buffer
  input  logic         in_valid,
  output logic         in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] in_data,         // tag bits 6:0 and position bit 0 are not used
  /* verilator lint_on UNUSEDSIGNAL */

  // working configuration
  input  logic [59:0]  origin,          // x 19:0, y 39:20, z 59:40
  input  logic [26:0]  fine_offset,
  input  logic [7:0]   box_enable,
  input  logic [215:0] box_lo,
  input  logic [215:0] box_hi,
  input  logic         load_config,     // working copy loads this cycle
  output logic         frame_idle,      // no particle of a frame taken yet
  input  logic         frame_done,

  // partition dispatch
  input  logic         room_any,
  input  logic         room_all,
  output logic         dispatch_particle,
  output logic         dispatch_close,
  output logic [66:0]  dispatch_data,

  // closed-tile queue
  input  logic         queue_room,
  output logic         queue_push,
  output logic         queue_frame_end,
  output logic         queue_level,
  output logic [2:0]   queue_patch,
  output logic [29:0]  queue_origin,    // x 9:0, y 19:10, z 29:20

  output logic [31:0]  drop_count
);

  // The whole pipeline moves together on advance, which depends only on registers of the
  // key stage, the dispatch buffers and the closed-tile queue.
  logic advance;
  logic take;
  logic frame_ending;

  // STAGE B1: COARSE CELL
  logic        b1_valid;
  logic        b1_marker;
  logic        b1_on_mesh;
  logic [26:0] b1_cell;              // x 8:0, y 17:9, z 26:18
  logic [3:0][26:0] b1_cell_copy;    // fan-out copies for the box compare, two patches each
  logic [32:0] b1_fraction;          // position bits 11:1, 11 bits an axis
  logic [23:0] b1_charge;
  logic [26:0] cell_in;
  logic [2:0]  on_mesh_in;

  for (genvar a = 0; a < 3; a++) begin : g_coarse
    logic [20:0] difference;

    assign difference = {1'b0, in_data[32*a+31:32*a+12]} - {1'b0, origin[20*a+19:20*a]};
    assign cell_in[9*a+8:9*a] = difference[8:0];
    assign on_mesh_in[a] = ~difference[20] & (difference[19:9] == 11'd0) & (difference[8:0] != 9'd511);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
    end else if (advance) begin
      b1_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b1_marker <= in_data[127];
      b1_on_mesh <= &on_mesh_in;
      b1_cell <= cell_in;
      for (int c = 0; c < 4; c++) begin
        b1_cell_copy[c] <= cell_in;
      end
      b1_fraction <= {in_data[75:65], in_data[43:33], in_data[11:1]};
      b1_charge <= in_data[119:96];
    end
  end

  // STAGE B2: BOX COMPARE AND PATCH SELECT
  logic        b2_valid;
  logic        b2_marker;
  logic        b2_on_mesh;
  logic        b2_fine;
  logic [2:0]  b2_patch;
  logic [26:0] b2_cell;
  logic [29:0] b2_fine_base;         // i - FINE_OFFSET, 10-bit signed an axis
  logic [32:0] b2_fraction;
  logic [23:0] b2_charge;
  logic [7:0]  in_box;
  logic [2:0]  patch_select;
  logic [29:0] fine_base_in;

  for (genvar p = 0; p < 8; p++) begin : g_box
    logic [26:0] coarse_cell;
    logic [2:0]  above_low;
    logic [2:0]  below_high;

    assign coarse_cell = b1_cell_copy[p/2];

    for (genvar a = 0; a < 3; a++) begin : g_axis
      assign above_low[a] = coarse_cell[9*a+8:9*a] >= box_lo[27*p+9*a+8:27*p+9*a];
      assign below_high[a] = coarse_cell[9*a+8:9*a] < box_hi[27*p+9*a+8:27*p+9*a];
    end

    assign in_box[p] = box_enable[p] & (&above_low) & (&below_high);
  end

  // lowest patch wins
  always_comb begin
    patch_select = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (in_box[p]) begin
        patch_select = 3'(p);
      end
    end
  end

  for (genvar a = 0; a < 3; a++) begin : g_fine_base
    assign fine_base_in[10*a+9:10*a] = {1'b0, b1_cell[9*a+8:9*a]} - {1'b0, fine_offset[9*a+8:9*a]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
    end else if (advance) begin
      b2_valid <= b1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b2_marker <= b1_marker;
      b2_on_mesh <= b1_on_mesh;
      b2_fine <= |in_box;
      b2_patch <= patch_select;
      b2_cell <= b1_cell;
      b2_fine_base <= fine_base_in;
      b2_fraction <= b1_fraction;
      b2_charge <= b1_charge;
    end
  end

  // STAGE C1: LEVEL-LOCAL CELL AND DROP
  logic        c1_valid;
  logic        c1_marker;
  logic        c1_level;
  logic [2:0]  c1_patch;
  logic [26:0] c1_cell;
  logic [29:0] c1_fraction;          // F, 10 bits an axis
  logic [23:0] c1_charge;
  logic        c1_drop;
  logic [26:0] local_cell;
  logic [29:0] local_fraction;
  logic [2:0]  fine_in_range;
  logic        drop;

  for (genvar a = 0; a < 3; a++) begin : g_local
    logic [9:0]  base;
    logic [10:0] fraction;

    assign base = b2_fine_base[10*a+9:10*a];
    assign fraction = b2_fraction[11*a+10:11*a];

    // fine cell 2 (i - FINE_OFFSET) + bit 11 must lie in 0..510
    assign fine_in_range[a] = (base[9:8] == 2'b00) & ~((base[7:0] == 8'hff) & fraction[10]);

    assign local_cell[9*a+8:9*a] = b2_fine ? {base[7:0], fraction[10]} : b2_cell[9*a+8:9*a];
    assign local_fraction[10*a+9:10*a] = b2_fine ? fraction[9:0] : fraction[10:1];
  end

  assign drop = b2_valid & ~b2_marker & (~b2_on_mesh | (b2_fine & ~(&fine_in_range)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_drop <= 1'b0;
    end else begin
      if (advance) begin
        c1_valid <= b2_valid & ~drop;
      end
      c1_drop <= advance & drop;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      c1_marker <= b2_marker;
      c1_level <= b2_fine;
      c1_patch <= b2_patch;
      c1_cell <= local_cell;
      c1_fraction <= local_fraction;
      c1_charge <= b2_charge;
    end
  end

  // STAGE C2: TILE SPLIT
  // floor(c / 10) is (205 c) >> 11 and floor(c / 14) is (293 c) >> 12, exact for c in 0..510.
  logic        c2_valid;
  logic        c2_marker;
  logic        c2_level;
  logic [2:0]  c2_patch;
  logic [17:0] c2_tile;              // x 5:0, y 11:6, z 17:12
  logic [11:0] c2_cell_low;          // low four bits of each cell
  logic [29:0] c2_fraction;
  logic [23:0] c2_charge;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] product_x;            // only the quotient bits are kept
  logic [16:0] product_y;
  logic [17:0] product_z;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product_x = 17'(c1_cell[8:0]) * 17'd205;
  assign product_y = 17'(c1_cell[17:9]) * 17'd205;
  assign product_z = 18'(c1_cell[26:18]) * 18'd293;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else if (advance) begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      c2_marker <= c1_marker;
      c2_level <= c1_level;
      c2_patch <= c1_patch;
      c2_tile <= {product_z[17:12], product_y[16:11], product_x[16:11]};
      c2_cell_low <= {c1_cell[21:18], c1_cell[12:9], c1_cell[3:0]};
      c2_fraction <= c1_fraction;
      c2_charge <= c1_charge;
    end
  end

  // STAGE C3: TILE ORIGIN AND CELL OFFSET
  logic        key_valid;
  logic        key_marker;
  logic        key_level;
  logic [2:0]  key_patch;
  logic [17:0] key_tile;
  logic [29:0] key_origin;
  logic [11:0] key_offset;           // x 3:0, y 7:4, z 11:8
  logic [29:0] key_fraction;
  logic [23:0] key_charge;
  logic [29:0] origin_in;
  logic [11:0] offset_in;

  for (genvar a = 0; a < 2; a++) begin : g_origin_xy
    logic [5:0] tile;

    assign tile = c2_tile[6*a+5:6*a];
    assign origin_in[10*a+9:10*a] = {1'b0, tile, 3'b000} + {3'b000, tile, 1'b0};
  end

  assign origin_in[29:20] = {c2_tile[17:12], 4'b0000} - {3'b000, c2_tile[17:12], 1'b0};

  // Offsets are below 16, so four bits of the difference are exact.
  for (genvar a = 0; a < 3; a++) begin : g_offset
    assign offset_in[4*a+3:4*a] = c2_cell_low[4*a+3:4*a] - origin_in[10*a+3:10*a];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else if (advance) begin
      key_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      key_marker <= c2_marker;
      key_level <= c2_level;
      key_patch <= c2_patch;
      key_tile <= c2_tile;
      key_origin <= origin_in;
      key_offset <= offset_in;
      key_fraction <= c2_fraction;
      key_charge <= c2_charge;
    end
  end

  // TILE KEY COMPARE AND DISPATCH
  logic        open_valid;
  logic        open_level;
  logic [2:0]  open_patch;
  logic [17:0] open_tile;
  logic [29:0] open_origin;
  logic        tile_change;
  logic        need_close;
  logic        close_fire;
  logic        end_fire;
  logic        particle_fire;

  assign tile_change = open_valid & ({key_level, key_patch, key_tile} != {open_level, open_patch, open_tile});
  assign need_close = key_valid & (key_marker ? open_valid : tile_change);
  assign close_fire = need_close & room_all & queue_room;
  assign end_fire = key_valid & key_marker & ~open_valid & queue_room;
  assign particle_fire = key_valid & ~key_marker & ~tile_change & room_any;
  assign advance = ~key_valid | end_fire | particle_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (close_fire) begin
      open_valid <= 1'b0;
    end else if (particle_fire) begin
      open_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (particle_fire) begin
      open_level <= key_level;
      open_patch <= key_patch;
      open_tile <= key_tile;
      open_origin <= key_origin;
    end
  end

  assign dispatch_particle = particle_fire;
  assign dispatch_close = close_fire;
  assign dispatch_data = close_fire ? {1'b1, 66'd0} : {1'b0, key_charge, key_offset, key_fraction};

  assign queue_push = close_fire | end_fire;
  assign queue_frame_end = end_fire;
  assign queue_level = open_level;
  assign queue_patch = open_patch;
  assign queue_origin = open_origin;

  // FRAME END
  // After a marker is taken, the next frame waits in the ingress buffer until the frame-end
  // record has been sent, so a pending commit can load before its first particle.
  logic frame_active;

  assign take = in_valid & ~frame_ending & ~load_config;
  assign in_ready = advance & take;
  assign frame_idle = ~frame_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_ending <= 1'b0;
    end else if (frame_done) begin
      frame_active <= 1'b0;
      frame_ending <= 1'b0;
    end else if (in_ready) begin
      frame_active <= 1'b1;
      frame_ending <= in_data[127];
    end
  end

  // DROP COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 32'd0;
    end else if (c1_drop) begin
      drop_count <= drop_count + 32'd1;
    end
  end

endmodule
