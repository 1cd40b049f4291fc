// Beat decoder: sorts the lanes of a beat into halo, parent and mirror updates, a pass a patch.
module ghost_decode (
  input  logic          clk,
  input  logic          rst_n,

  // record control
  input  logic          record_open,       // a record header is sent this cycle
  input  logic          record_new,        // the record starts its tile at beat 0
  input  logic          fine,              // level of the open record

  // beats
  input  logic          beat_valid,        // beat accepted this cycle
  input  logic [255:0]  beat_data,
  output logic          beat_ready,

  // patches near the tile
  input  logic          scan_busy,
  input  logic [3:0]    candidate_count,
  input  logic [311:0]  candidates,

  // pass to the pickers
  output logic          pass_valid,
  input  logic          pass_free,
  output logic [463:0]  pass_lanes,        // lane s in bits 58s+57:58s
  output logic [39:0]   pass_slot_valid,   // slot 5s+k: halo, then parent or mirror children
  output logic [79:0]   pass_slot_bank,
  output logic [8:0]    pass_halo_base,
  output logic [8:0]    pass_mirror_base,
  output logic [3:0]    pass_parent_base,
  output logic [2:0]    pass_patch,
  output logic          busy
);

  // POSITION OF THE NEXT BEAT
  logic [6:0]  next_address;
  logic [3:0]  next_bank;
  logic [3:0]  stepped_bank;
  logic [31:0] next_x;
  logic [31:0] next_y;
  logic [31:0] next_z;

  assign stepped_bank = next_bank + 4'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_address <= 7'd0;
      next_bank <= 4'd0;
    end else if (record_open && record_new) begin
      next_address <= 7'd0;
      next_bank <= 4'd0;
    end else if (beat_valid) begin
      next_address <= next_address + 7'(stepped_bank > 4'd8);
      next_bank <= (stepped_bank > 4'd8) ? stepped_bank - 4'd9 : stepped_bank;
    end
  end

  logic [7:0]  next_halo;

  ghost_lane_position u_position (
    .grid_address (next_address),
    .grid_bank    (next_bank),
    .lane_x       (next_x),
    .lane_y       (next_y),
    .lane_z       (next_z),
    .lane_halo    (next_halo)
  );

  // BEAT REGISTER
  logic         held;
  logic [255:0] data;
  logic [31:0]  lane_x;
  logic [31:0]  lane_y;
  logic [31:0]  lane_z;
  logic [7:0]   nonzero;
  logic [7:0]   halo;
  logic [3:0][11:0] word_x;             // one-hot positions for the boundary lookups
  logic [3:0][11:0] word_y;
  logic [7:0]   pair_z;
  logic [7:0]   next_nonzero;

  for (genvar lane = 0; lane < 8; lane++) begin : g_nonzero
    assign next_nonzero[lane] = |beat_data[32*lane +: 32];
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      data <= beat_data;
      lane_x <= next_x;
      lane_y <= next_y;
      lane_z <= next_z;
      nonzero <= next_nonzero;
      halo <= next_halo;
      for (int word = 0; word < 4; word++) begin
        word_x[word] <= 12'd1 << next_x[8*word +: 4];
        word_y[word] <= 12'd1 << next_y[8*word +: 4];
      end
      pair_z <= 8'd1 << next_address[6:4];
    end
  end

  // PASS SEQUENCE
  // A coarse beat takes one pass for each patch found near the tile, and at least one.
  // Halo and parent updates go out with the first pass only.
  logic [3:0]  candidate_index;
  logic        first;
  logic        last;
  logic        take;
  logic        mirror;
  logic [38:0] coming;
  logic [2:0]  candidate_patch;
  logic [11:0] low_x;                   // position of the low boundary plane, one-hot
  logic [11:0] high_x;
  logic [11:0] inside_x;                // positions strictly between the planes
  logic [11:0] low_y;
  logic [11:0] high_y;
  logic [11:0] inside_y;
  logic [15:0] low_z;
  logic [15:0] high_z;
  logic [15:0] inside_z;
  logic [8:0]  halo_count;
  logic [8:0]  mirror_count;
  logic [3:0]  parent_base;
  logic [3:0]  halo_total;
  logic [5:0]  mirror_total;

  logic [2:0]  next_index;
  logic        scan_settling;

  assign mirror = !fine && (candidate_index < candidate_count);
  assign last = fine || (candidate_index + 4'd1 >= candidate_count);
  assign pass_valid = held && !scan_busy && !scan_settling;
  assign take = pass_valid && pass_free;
  assign beat_ready = !held || (take && last);
  assign busy = held;
  assign next_index = beat_valid ? 3'd0 : take ? candidate_index[2:0] + 3'd1 : candidate_index[2:0];

  // The boundary planes of the coming pass's patch are decoded into position masks a cycle
  // ahead, out of the classification path. They follow the scan's last write one cycle
  // later, so passes wait that cycle.
  assign coming = candidates[39*next_index +: 39];

  always_ff @(posedge clk) begin
    candidate_patch <= coming[38:36];
  end

  logic signed [2:0][5:0] low_bound;
  logic signed [2:0][5:0] high_bound;

  for (genvar axis = 0; axis < 3; axis++) begin : g_bound
    assign low_bound[axis] = coming[12*axis +: 6];
    assign high_bound[axis] = coming[12*axis+6 +: 6];
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 16; position++) begin
      if (position < 12) begin
        low_x[position] <= $signed(low_bound[0]) == 6'(position);
        high_x[position] <= $signed(high_bound[0]) == 6'(position);
        inside_x[position] <= ($signed(low_bound[0]) < 6'(position))
                           && ($signed(high_bound[0]) > 6'(position));
        low_y[position] <= $signed(low_bound[1]) == 6'(position);
        high_y[position] <= $signed(high_bound[1]) == 6'(position);
        inside_y[position] <= ($signed(low_bound[1]) < 6'(position))
                           && ($signed(high_bound[1]) > 6'(position));
      end
      low_z[position] <= $signed(low_bound[2]) == 6'(position);
      high_z[position] <= $signed(high_bound[2]) == 6'(position);
      inside_z[position] <= ($signed(low_bound[2]) < 6'(position))
                         && ($signed(high_bound[2]) > 6'(position));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_settling <= 1'b0;
    end else begin
      scan_settling <= scan_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      first <= 1'b0;
      candidate_index <= 4'd0;
    end else if (beat_valid) begin
      held <= 1'b1;
      first <= 1'b1;
      candidate_index <= 4'd0;
    end else if (take) begin
      held <= !last;
      first <= 1'b0;
      candidate_index <= candidate_index + 4'd1;
    end
  end

  // Halo and mirror updates are written to consecutive slots from the two ends of the
  // store, so the counts restart with every record. Parents sit at fixed slots counted
  // from the z-pair at which the record starts. The mirror count takes the previous pass's
  // total one pass late, so the wide add stays out of the classification path.
  logic [5:0] mirror_last;
  logic [8:0] mirror_start;

  assign mirror_start = mirror_count + 9'(mirror_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halo_count <= 9'd0;
      mirror_count <= 9'd0;
      mirror_last <= 6'd0;
      parent_base <= 4'd0;
    end else if (record_open) begin
      halo_count <= 9'd0;
      mirror_count <= 9'd0;
      mirror_last <= 6'd0;
      parent_base <= record_new ? 4'd0 : {1'b0, next_address[6:4]};
    end else if (take) begin
      halo_count <= halo_count + 9'(halo_total);
      mirror_count <= mirror_start;
      mirror_last <= mirror_total;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_valid && !beat_ready));
      assert (!(record_open && held));
    end
  end

  // LANE CLASSIFICATION
  logic [7:0]      halo_update;
  logic [7:0][2:0] children;
  logic [7:0][2:0] halo_offset;
  logic [7:0][4:0] mirror_offset;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [3:0] x;
    logic [3:0] y;
    logic [3:0] z;
    logic [2:0] at_low;
    logic [2:0] at_high;
    logic [2:0] between;
    logic [5:0] modes;
    logic       relevant;
    logic [1:0] parent_x;
    logic [1:0] parent_y;
    logic [1:0] parent_z;
    logic [1:0] parent_bank;

    assign x = lane_x[4*lane +: 4];
    assign y = lane_y[4*lane +: 4];
    assign z = lane_z[4*lane +: 4];

    // boundary lookups by one-hot position
    logic [7:0] z_low;
    logic [7:0] z_high;
    logic [7:0] z_inside;

    for (genvar pair = 0; pair < 8; pair++) begin : g_pair
      assign z_low[pair] = low_z[2*pair + lane % 2];
      assign z_high[pair] = high_z[2*pair + lane % 2];
      assign z_inside[pair] = inside_z[2*pair + lane % 2];
    end

    assign at_low = {|(pair_z & z_low), |(word_y[lane/2] & low_y), |(word_x[lane/2] & low_x)};
    assign at_high = {|(pair_z & z_high), |(word_y[lane/2] & high_y), |(word_x[lane/2] & high_x)};
    assign between = {|(pair_z & z_inside), |(word_y[lane/2] & inside_y),
                      |(word_x[lane/2] & inside_x)};

    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      assign modes[2*axis +: 2] = at_low[axis] ? 2'd1 : at_high[axis] ? 2'd2 : 2'd0;
    end

    // A cell on the boundary of the expanded box has one child in the shell for a face
    // axis and two for an axis strictly inside.
    assign relevant = mirror && nonzero[lane] && (&(at_low | at_high | between)) && !(&between);

    always_comb begin
      if (!relevant) begin
        children[lane] = 3'd0;
      end else begin
        case ({1'b0, between[0]} + {1'b0, between[1]} + {1'b0, between[2]})
          2'd0: children[lane] = 3'd1;
          2'd1: children[lane] = 3'd2;
          default: children[lane] = 3'd4;
        endcase
      end
    end

    assign halo_update[lane] = first && halo[lane] && nonzero[lane];

    // parent slot 511 - (px + 7 py + 49 pz), so its bank is 3 - (px - py + pz) mod 4
    assign parent_x = x[2:1] + 2'(x[0]);
    assign parent_y = y[2:1] + 2'(y[0]);
    assign parent_z = z[2:1] + 2'(z[0]) - parent_base[1:0];
    assign parent_bank = ~(parent_x - parent_y + parent_z);

    assign pass_slot_valid[5*lane] = halo_update[lane];
    assign pass_slot_bank[10*lane +: 2] = halo_count[1:0] + halo_offset[lane][1:0];
    assign pass_slot_valid[5*lane+1] = fine ? (first && nonzero[lane]) : children[lane] > 3'd0;
    assign pass_slot_bank[10*lane+2 +: 2] = fine ? parent_bank
                                                 : ~(mirror_start[1:0] + mirror_offset[lane][1:0]);
    for (genvar child = 1; child < 4; child++) begin : g_child
      assign pass_slot_valid[5*lane+child+1] = children[lane] > 3'(child);
      assign pass_slot_bank[10*lane+2*child+2 +: 2] =
          ~(mirror_start[1:0] + mirror_offset[lane][1:0] + 2'(child));
    end

    assign pass_lanes[58*lane +: 58] = {mirror_offset[lane], halo_offset[lane], modes, z, y, x,
                                        data[32*lane +: 32]};
  end

  // RUNNING COUNTS
  // halo updates and mirror children ahead of each lane, summed as a tree
  logic [3:0][3:0] pair_children;          // lanes 2i and 2i+1
  logic [1:0][4:0] quad_children;          // lanes 4i to 4i+3
  logic [3:0][1:0] pair_halo;
  logic [1:0][2:0] quad_halo;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_children[pair] = 4'(children[2*pair]) + 4'(children[2*pair+1]);
    assign pair_halo[pair] = 2'(halo_update[2*pair]) + 2'(halo_update[2*pair+1]);
  end
  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    assign quad_children[quad] = 5'(pair_children[2*quad]) + 5'(pair_children[2*quad+1]);
    assign quad_halo[quad] = 3'(pair_halo[2*quad]) + 3'(pair_halo[2*quad+1]);
  end

  assign mirror_offset[0] = 5'd0;
  assign mirror_offset[1] = 5'(children[0]);
  assign mirror_offset[2] = 5'(pair_children[0]);
  assign mirror_offset[3] = 5'(pair_children[0]) + 5'(children[2]);
  assign mirror_offset[4] = quad_children[0];
  assign mirror_offset[5] = quad_children[0] + 5'(children[4]);
  assign mirror_offset[6] = quad_children[0] + 5'(pair_children[2]);
  assign mirror_offset[7] = quad_children[0] + 5'(pair_children[2]) + 5'(children[6]);
  assign mirror_total = 6'(quad_children[0]) + 6'(quad_children[1]);

  assign halo_offset[0] = 3'd0;
  assign halo_offset[1] = 3'(halo_update[0]);
  assign halo_offset[2] = 3'(pair_halo[0]);
  assign halo_offset[3] = 3'(pair_halo[0]) + 3'(halo_update[2]);
  assign halo_offset[4] = quad_halo[0];
  assign halo_offset[5] = quad_halo[0] + 3'(halo_update[4]);
  assign halo_offset[6] = quad_halo[0] + 3'(pair_halo[2]);
  assign halo_offset[7] = quad_halo[0] + 3'(pair_halo[2]) + 3'(halo_update[6]);
  assign halo_total = 4'(quad_halo[0]) + 4'(quad_halo[1]);

  assign pass_halo_base = halo_count;
  assign pass_mirror_base = mirror_start;
  assign pass_parent_base = parent_base;
  assign pass_patch = candidate_patch;

endmodule
