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
  input  logic          pass_ready,        // from a register of the pass store
  output logic [463:0]  pass_lanes,        // lane s in bits 58s+57:58s
  output logic [159:0]  pass_wanted,       // bank b in bits 40b+39:40b, slot 5s+k of lane s
  output logic [7:0]    pass_halo_share,   // updates of bank b in three parts, bits 2b+1:2b
  output logic [3:0]    pass_extra_share,
  output logic [15:0]   pass_main_share,   // bits 4b+3:4b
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
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] next_x;                  // the odd lanes repeat the even lanes' x and y
  logic [31:0] next_y;
  logic [31:0] next_z;                  // the z-pair comes from the address
  /* verilator lint_on UNUSEDSIGNAL */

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
  logic [47:0] next_x_select;
  logic [47:0] next_y_select;

  ghost_lane_position u_position (
    .grid_address  (next_address),
    .grid_bank     (next_bank),
    .lane_x        (next_x),
    .lane_y        (next_y),
    .lane_z        (next_z),
    .lane_halo     (next_halo),
    .word_x_select (next_x_select),
    .word_y_select (next_y_select)
  );

  // BEAT REGISTER
  // The two lanes of a word share x and y, and all lanes share the z-pair.
  logic             held;
  logic [255:0]     data;
  logic [3:0][3:0]  beat_x;
  logic [3:0][3:0]  beat_y;
  logic [2:0]       beat_pair;
  logic [7:0]       nonzero;
  logic [7:0]       halo;
  logic [3:0][11:0] word_x;             // one-hot positions for the boundary lookups
  logic [3:0][11:0] word_y;
  logic [7:0]       pair_z;
  logic [7:0]       next_nonzero;

  for (genvar lane = 0; lane < 8; lane++) begin : g_nonzero
    assign next_nonzero[lane] = |beat_data[32*lane +: 32];
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      data <= beat_data;
      nonzero <= next_nonzero;
      halo <= next_halo;
      for (int word = 0; word < 4; word++) begin
        beat_x[word] <= next_x[8*word +: 4];
        beat_y[word] <= next_y[8*word +: 4];
      end
      word_x <= next_x_select;
      word_y <= next_y_select;
      beat_pair <= next_address[6:4];
      pair_z <= 8'd1 << next_address[6:4];
    end
  end

  // PASS SEQUENCE
  // A coarse beat takes one pass for each patch found near the tile, and at least one.
  // Halo and parent updates go out with the first pass only. A pass moves on to the slot
  // stage when that stage is empty or issues, which depends only on registers.
  logic [3:0]  candidate_index;
  logic [7:0]  candidate_select;        // one-hot copy of the index
  logic [3:0]  next_index;
  logic        first;
  logic        last;
  logic        take;
  logic        issue;
  logic        staged;
  logic        mirror;
  logic        scan_settling;

  assign issue = staged && pass_ready;
  assign take = held && !scan_busy && !scan_settling && (!staged || pass_ready);
  assign beat_ready = !held || (take && last);
  assign busy = held || staged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_settling <= 1'b0;
    end else begin
      scan_settling <= scan_busy;
    end
  end

  // The flags of the pass are registered with the index. The candidate count changes only
  // while the scan is busy, and passes wait one cycle after it, so the flags are up to date
  // before the next take.
  always_comb begin
    next_index = candidate_index;
    if (beat_valid) begin
      next_index = 4'd0;
    end else if (take) begin
      next_index = candidate_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    mirror <= !fine && (next_index < candidate_count);
    last <= fine || (next_index + 4'd1 >= candidate_count);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      first <= 1'b0;
      candidate_index <= 4'd0;
      candidate_select <= 8'd1;
    end else if (beat_valid) begin
      held <= 1'b1;
      first <= 1'b1;
      candidate_index <= 4'd0;
      candidate_select <= 8'd1;
    end else if (take) begin
      held <= !last;
      first <= 1'b0;
      candidate_index <= candidate_index + 4'd1;
      candidate_select <= {candidate_select[6:0], candidate_select[7]};
    end
  end

  // BOUNDARY MASKS
  // The boundary planes of the coming pass's patch are decoded into position masks a cycle
  // ahead, out of the classification path. The masks of all three possible successors (a new
  // beat, the next candidate, the same candidate) are decoded from registers, so the late
  // handshake only selects among them. They follow the scan's last write one cycle later,
  // so passes wait that cycle.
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
  logic [2:0][38:0]  choice;
  logic [2:0][122:0] choice_fields;

  always_comb begin
    choice[0] = candidates[38:0];
    choice[1] = 39'd0;
    choice[2] = 39'd0;
    for (int slot = 0; slot < 8; slot++) begin
      choice[1] = choice[1] | ({39{candidate_select[slot]}} & candidates[39*((slot+1)%8) +: 39]);
      choice[2] = choice[2] | ({39{candidate_select[slot]}} & candidates[39*slot +: 39]);
    end
  end

  for (genvar option = 0; option < 3; option++) begin : g_choice
    logic signed [2:0][5:0] low_bound;
    logic signed [2:0][5:0] high_bound;
    logic [11:0] option_low_x;
    logic [11:0] option_high_x;
    logic [11:0] option_inside_x;
    logic [11:0] option_low_y;
    logic [11:0] option_high_y;
    logic [11:0] option_inside_y;
    logic [15:0] option_low_z;
    logic [15:0] option_high_z;
    logic [15:0] option_inside_z;

    for (genvar axis = 0; axis < 3; axis++) begin : g_bound
      assign low_bound[axis] = choice[option][12*axis +: 6];
      assign high_bound[axis] = choice[option][12*axis+6 +: 6];
    end

    always_comb begin
      for (int position = 0; position < 16; position++) begin
        if (position < 12) begin
          option_low_x[position] = $signed(low_bound[0]) == 6'(position);
          option_high_x[position] = $signed(high_bound[0]) == 6'(position);
          option_inside_x[position] = ($signed(low_bound[0]) < 6'(position))
                                   && ($signed(high_bound[0]) > 6'(position));
          option_low_y[position] = $signed(low_bound[1]) == 6'(position);
          option_high_y[position] = $signed(high_bound[1]) == 6'(position);
          option_inside_y[position] = ($signed(low_bound[1]) < 6'(position))
                                   && ($signed(high_bound[1]) > 6'(position));
        end
        option_low_z[position] = $signed(low_bound[2]) == 6'(position);
        option_high_z[position] = $signed(high_bound[2]) == 6'(position);
        option_inside_z[position] = ($signed(low_bound[2]) < 6'(position))
                                 && ($signed(high_bound[2]) > 6'(position));
      end
    end

    assign choice_fields[option] = {choice[option][38:36], option_low_x, option_high_x,
                                    option_inside_x, option_low_y, option_high_y,
                                    option_inside_y, option_low_z, option_high_z,
                                    option_inside_z};
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      {candidate_patch, low_x, high_x, inside_x, low_y, high_y, inside_y, low_z, high_z,
       inside_z} <= choice_fields[0];
    end else if (take) begin
      {candidate_patch, low_x, high_x, inside_x, low_y, high_y, inside_y, low_z, high_z,
       inside_z} <= choice_fields[1];
    end else begin
      {candidate_patch, low_x, high_x, inside_x, low_y, high_y, inside_y, low_z, high_z,
       inside_z} <= choice_fields[2];
    end
  end

  // Parents sit at fixed slots counted from the z-pair at which the record starts.
  logic [3:0] parent_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parent_base <= 4'd0;
    end else if (record_open) begin
      parent_base <= record_new ? 4'd0 : {1'b0, next_address[6:4]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_valid && !beat_ready));
      assert (!(record_open && (held || staged)));
    end
  end

  // LANE CLASSIFICATION
  logic [7:0][5:0] modes;
  logic [7:0][2:0] children;
  logic [7:0]      halo_update;
  logic [7:0]      parent_update;
  logic [7:0][1:0] parent_bank;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [2:0] x;                      // low bits, for the parent
    logic [2:0] y;
    logic [2:0] z;
    logic [2:0] at_low;
    logic [2:0] at_high;
    logic [2:0] between;
    logic       relevant;
    logic [1:0] parent_x;
    logic [1:0] parent_y;
    logic [1:0] parent_z;

    assign x = beat_x[lane/2][2:0];
    assign y = beat_y[lane/2][2:0];
    assign z = {beat_pair[1:0], 1'(lane % 2)};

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
      assign modes[lane][2*axis +: 2] = at_low[axis] ? 2'd1 : at_high[axis] ? 2'd2 : 2'd0;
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
    assign parent_update[lane] = fine && first && nonzero[lane];

    // parent slot 511 - (px + 7 py + 49 pz), so its bank is 3 - (px - py + pz) mod 4
    assign parent_x = x[2:1] + 2'(x[0]);
    assign parent_y = y[2:1] + 2'(y[0]);
    assign parent_z = z[2:1] + 2'(z[0]) - parent_base[1:0];
    assign parent_bank[lane] = ~(parent_x - parent_y + parent_z);
  end

  // HALO OFFSETS
  // halo updates ahead of each lane, summed as a tree
  logic [7:0][2:0] halo_offset;
  logic [3:0]      halo_total;
  logic [3:0][1:0] pair_halo;              // lanes 2i and 2i+1
  logic [1:0][2:0] quad_halo;              // lanes 4i to 4i+3

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair_halo
    assign pair_halo[pair] = 2'(halo_update[2*pair]) + 2'(halo_update[2*pair+1]);
  end
  for (genvar quad = 0; quad < 2; quad++) begin : g_quad_halo
    assign quad_halo[quad] = 3'(pair_halo[2*quad]) + 3'(pair_halo[2*quad+1]);
  end

  assign halo_offset[0] = 3'd0;
  assign halo_offset[1] = 3'(halo_update[0]);
  assign halo_offset[2] = 3'(pair_halo[0]);
  assign halo_offset[3] = 3'(pair_halo[0]) + 3'(halo_update[2]);
  assign halo_offset[4] = quad_halo[0];
  assign halo_offset[5] = quad_halo[0] + 3'(halo_update[4]);
  assign halo_offset[6] = quad_halo[0] + 3'(pair_halo[2]);
  assign halo_offset[7] = quad_halo[0] + 3'(pair_halo[2]) + 3'(halo_update[6]);
  assign halo_total = 4'(quad_halo[0]) + 4'(quad_halo[1]);

  // CHILDREN BY PAIRS OF LANES
  logic [3:0][3:0] pair_children;          // lanes 2i and 2i+1

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair_children
    assign pair_children[pair] = 4'(children[2*pair]) + 4'(children[2*pair+1]);
  end

  // STAGE REGISTER
  // The classified pass waits here for the pass store.
  logic [255:0]    staged_data;
  logic [3:0][3:0] staged_x;
  logic [3:0][3:0] staged_y;
  logic [2:0]      staged_pair;
  logic [7:0][5:0] staged_modes;
  logic [7:0][2:0] staged_children;
  logic [3:0][3:0] staged_pair_children;
  logic [7:0]      staged_halo;
  logic [7:0][2:0] staged_halo_offset;
  logic [3:0]      staged_halo_total;
  logic [7:0]      staged_parent;
  logic [7:0][1:0] staged_parent_bank;
  logic [2:0]      staged_patch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else if (take) begin
      staged <= 1'b1;
    end else if (issue) begin
      staged <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      staged_data <= data;
      staged_x <= beat_x;
      staged_y <= beat_y;
      staged_pair <= beat_pair;
      staged_modes <= modes;
      staged_children <= children;
      staged_pair_children <= pair_children;
      staged_halo <= halo_update;
      staged_halo_offset <= halo_offset;
      staged_halo_total <= halo_total;
      staged_parent <= parent_update;
      staged_parent_bank <= parent_bank;
      staged_patch <= candidate_patch;
    end
  end

  // RUNNING COUNTS
  // Halo and mirror updates are written to consecutive slots from the two ends of the
  // store, so the counts restart with every record. The mirror count takes the previous
  // pass's total one pass late, so the wide add stays out of the slot path.
  logic [8:0] halo_count;
  logic [8:0] mirror_count;
  logic [5:0] mirror_last;
  logic [8:0] mirror_start;
  logic [5:0] mirror_total;

  assign mirror_start = mirror_count + 9'(mirror_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halo_count <= 9'd0;
      mirror_count <= 9'd0;
      mirror_last <= 6'd0;
    end else if (record_open) begin
      halo_count <= 9'd0;
      mirror_count <= 9'd0;
      mirror_last <= 6'd0;
    end else if (issue) begin
      halo_count <= halo_count + 9'(staged_halo_total);
      mirror_count <= mirror_start;
      mirror_last <= mirror_total;
    end
  end

  // MIRROR OFFSETS
  // mirror children ahead of each lane, summed as a tree, and the same sums modulo 4 in
  // narrow adds for the banks
  logic [7:0][4:0] mirror_offset;
  logic [7:0][1:0] mirror_phase;
  logic [1:0][4:0] quad_children;          // lanes 4i to 4i+3
  logic [2:0][1:0] pair_phase;             // pairs 0 to 2
  logic [3:0][1:0] even_phase;             // lanes 0, 2, 4 and 6

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    assign quad_children[quad] = 5'(staged_pair_children[2*quad])
                               + 5'(staged_pair_children[2*quad+1]);
  end

  assign mirror_offset[0] = 5'd0;
  assign mirror_offset[1] = 5'(staged_children[0]);
  assign mirror_offset[2] = 5'(staged_pair_children[0]);
  assign mirror_offset[3] = 5'(staged_pair_children[0]) + 5'(staged_children[2]);
  assign mirror_offset[4] = quad_children[0];
  assign mirror_offset[5] = quad_children[0] + 5'(staged_children[4]);
  assign mirror_offset[6] = quad_children[0] + 5'(staged_pair_children[2]);
  assign mirror_offset[7] = quad_children[0] + 5'(staged_pair_children[2])
                          + 5'(staged_children[6]);
  assign mirror_total = 6'(quad_children[0]) + 6'(quad_children[1]);

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair_phase
    assign pair_phase[pair] = staged_pair_children[pair][1:0];
  end
  for (genvar lane = 0; lane < 4; lane++) begin : g_even_phase
    assign even_phase[lane] = staged_children[2*lane][1:0];
  end

  assign mirror_phase[0] = 2'd0;
  assign mirror_phase[1] = even_phase[0];
  assign mirror_phase[2] = pair_phase[0];
  assign mirror_phase[3] = pair_phase[0] + even_phase[1];
  assign mirror_phase[4] = pair_phase[0] + pair_phase[1];
  assign mirror_phase[5] = pair_phase[0] + pair_phase[1] + even_phase[2];
  assign mirror_phase[6] = pair_phase[0] + pair_phase[1] + pair_phase[2];
  assign mirror_phase[7] = pair_phase[0] + pair_phase[1] + pair_phase[2] + even_phase[3];

  // SLOTS
  // Slot 5s is the halo update of lane s, slot 5s+1 its parent on the fine level, and slots
  // 5s+1 to 5s+4 its mirror children on the coarse level.
  logic [39:0]      slot_valid;
  logic [39:0][1:0] slot_bank;

  for (genvar lane = 0; lane < 8; lane++) begin : g_slot
    logic [3:0] x;
    logic [3:0] y;
    logic [3:0] z;

    assign x = staged_x[lane/2];
    assign y = staged_y[lane/2];
    assign z = {staged_pair, 1'(lane % 2)};

    assign slot_valid[5*lane] = staged_halo[lane];
    assign slot_bank[5*lane] = halo_count[1:0] + staged_halo_offset[lane][1:0];
    assign slot_valid[5*lane+1] = fine ? staged_parent[lane] : staged_children[lane] > 3'd0;
    assign slot_bank[5*lane+1] = fine ? staged_parent_bank[lane]
                                      : ~(mirror_start[1:0] + mirror_phase[lane]);
    for (genvar child = 1; child < 4; child++) begin : g_child
      assign slot_valid[5*lane+child+1] = staged_children[lane] > 3'(child);
      assign slot_bank[5*lane+child+1] = ~(mirror_start[1:0] + mirror_phase[lane] + 2'(child));
    end

    assign pass_lanes[58*lane +: 58] = {mirror_offset[lane], staged_halo_offset[lane],
                                        staged_modes[lane], z, y, x, staged_data[32*lane +: 32]};
  end

  // UPDATES PER BANK
  // Halo and mirror slots run through the banks in turn from their bases, so each bank's
  // share follows from the totals. The mirror share goes out in two parts, a quarter of the
  // total for every bank and one more for each of the first (total mod 4) banks from the
  // base, so no add follows the total. Parents can land in any bank and are counted.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] halo_step;              // slots from the first halo slot to this bank's first
    logic [1:0] mirror_step;
    logic [3:0] parent_share;

    for (genvar slot = 0; slot < 40; slot++) begin : g_wanted
      assign pass_wanted[40*bank + slot] = slot_valid[slot] && (slot_bank[slot] == 2'(bank));
    end

    assign halo_step = 2'(bank) - halo_count[1:0];
    assign mirror_step = ~2'(bank) - mirror_start[1:0];
    assign pass_halo_share[2*bank +: 2] = staged_halo_total[3:2]
                                        + 2'(staged_halo_total[1:0] > halo_step);

    always_comb begin
      parent_share = 4'd0;
      for (int lane = 0; lane < 8; lane++) begin
        parent_share = parent_share
                     + 4'(staged_parent[lane] && staged_parent_bank[lane] == 2'(bank));
      end
    end

    assign pass_extra_share[bank] = !fine && (mirror_total[1:0] > mirror_step);
    assign pass_main_share[4*bank +: 4] = fine ? parent_share : mirror_total[5:2];
  end

  assign pass_valid = staged;
  assign pass_halo_base = halo_count;
  assign pass_mirror_base = mirror_start;
  assign pass_parent_base = parent_base;
  assign pass_patch = staged_patch;

endmodule
