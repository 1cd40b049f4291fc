// Ghost unit: holds drained beats in the four ghost banks and turns them into scatter records.
module ghost_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // tile beats, as the formatter takes them
  input  logic         beat_valid,
  input  logic         beat_first,        // beat 0 of a tile
  input  logic [255:0] beat_data,
  input  logic         beat_level,
  input  logic [2:0]   beat_patch,
  input  logic [29:0]  beat_origin,       // x 9:0, y 19:10, z 29:20
  output logic         ring_room,

  // configuration, stable for the frame
  input  logic [26:0]  fine_offset,
  input  logic [7:0]   box_enable,
  input  logic [215:0] box_lo,
  input  logic [215:0] box_hi,

  // status
  output logic         ready,
  output logic         idle,
  output logic         records_waiting,

  // scatter records
  output logic         scatter_offer,
  output logic [255:0] scatter_header,
  input  logic         scatter_take,
  output logic [255:0] scatter_data,
  input  logic         scatter_data_sent
);

  // CLEAR AFTER RESET
  logic       clearing;
  logic [6:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= 7'd0;
      ready <= 1'b0;
    end else begin
      if (clearing) begin
        clear_address <= clear_address + 7'd1;
        clearing <= clear_address != 7'd127;
      end
      ready <= !clearing;
    end
  end

  // BEAT RING
  // Word k of every taken beat is written to bank k at the beat's ring slot, so a beat
  // needs one write in each bank. The processor reads one word a cycle behind it.
  logic [7:0]       write_slot;             // with a wrap bit
  logic [7:0]       free_slot;
  logic [7:0]       fetch_slot;
  logic [1:0]       fetch_word;
  logic [7:0]       next_write_slot;
  logic [7:0]       next_free_slot;
  logic             word_free;              // the processor is done with a beat's last word
  logic             fetch;
  logic             fetching;
  logic [1:0]       fetching_word;
  logic [3:0][63:0] read_data;
  logic             word_valid;
  logic [63:0]      word;
  logic             word_pop;
  logic [1:0]       queue_count;

  assign next_write_slot = write_slot + 8'(beat_valid);
  assign next_free_slot = free_slot + 8'(word_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 8'd0;
      free_slot <= 8'd0;
      ring_room <= 1'b0;
    end else begin
      write_slot <= next_write_slot;
      free_slot <= next_free_slot;
      ring_room <= !clearing && ((next_write_slot - next_free_slot) < 8'd128);
    end
  end

  // A read is issued only while the word queue keeps a place for it, counted from
  // registers, so the bank address never waits on the processor.
  assign fetch = !clearing && (fetch_slot != write_slot)
              && (({1'b0, queue_count} + 3'(fetching)) < 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_slot <= 8'd0;
      fetch_word <= 2'd0;
      fetching <= 1'b0;
    end else begin
      fetching <= fetch;
      if (fetch) begin
        fetch_word <= fetch_word + 2'd1;
        fetch_slot <= fetch_slot + 8'(fetch_word == 2'd3);
      end
    end
  end

  always_ff @(posedge clk) begin
    fetching_word <= fetch_word;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    regfile_128x64 u_regfile (
      .clk           (clk),
      .read_enable   (fetch && fetch_word == 2'(bank)),
      .read_address  (fetch_slot[6:0]),
      .read_data     (read_data[bank]),
      .write_enable  (clearing || beat_valid),
      .write_address (clearing ? clear_address : write_slot[6:0]),
      .write_data    (clearing ? 64'd0 : beat_data[64*bank +: 64])
    );
  end

  // The read data lands in a register of the queue before any logic.
  ghost_fifo #(
    .WIDTH (64),
    .DEPTH (3)
  ) u_words (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (fetching),
    .push_data  (read_data[fetching_word]),
    .pop        (word_pop),
    .head_valid (word_valid),
    .head       (word),
    .count      (queue_count)
  );

  // TILE CONTEXTS
  // At most two tiles have beats in the ring, because a tile is longer than the ring.
  logic        context_valid;
  logic [33:0] tile_context;
  logic        context_pop;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  context_count;
  /* verilator lint_on UNUSEDSIGNAL */

  ghost_fifo #(
    .WIDTH (34),
    .DEPTH (2)
  ) u_contexts (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (beat_valid && beat_first),
    .push_data  ({beat_level, beat_patch, beat_origin}),
    .pop        (context_pop),
    .head_valid (context_valid),
    .head       (tile_context),
    .count      (context_count)
  );

  // PROCESSOR STATE
  typedef enum logic [2:0] {
    WAIT,
    START,
    SCAN,
    RUN,
    FLUSH
  } state_t;

  state_t      state;
  logic        level;
  logic [2:0]  patch;
  logic [29:0] origin;
  logic        commit;
  logic        word_done;
  logic        tile_done;
  logic        flush_done;

  always_ff @(posedge clk) begin
    if (state == WAIT && context_valid) begin
      {level, patch, origin} <= tile_context;
    end
  end

  // Cell addresses are formed from the first cell of the tile block (origin - 1), its parent
  // ((origin - 1) >> 1 + FINE_OFFSET, with an even origin) and its even child
  // (2 (origin - 1 - FINE_OFFSET)), modulo 1024.
  logic [2:0][9:0] halo_base;
  logic [2:0][9:0] parent_base;
  logic [2:0][9:0] mirror_base;

  for (genvar axis = 0; axis < 3; axis++) begin : g_base
    logic [9:0] first_cell;
    logic [9:0] offset;
    logic [8:0] below_offset;

    assign first_cell = origin[10*axis +: 10] - 10'd1;
    assign offset = {1'b0, fine_offset[9*axis +: 9]};
    assign below_offset = first_cell[8:0] - offset[8:0];

    always_ff @(posedge clk) begin
      halo_base[axis] <= first_cell;
      parent_base[axis] <= {1'b0, origin[10*axis+1 +: 9]} - 10'd1 + offset;
      mirror_base[axis] <= {below_offset, 1'b0};
    end
  end

  // PATCH SCAN
  logic         scan_busy;
  logic [3:0]   candidate_count;
  logic [311:0] candidates;

  ghost_scan u_scan (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (state == START && !level),
    .origin     (origin),
    .box_enable (box_enable),
    .box_lo     (box_lo),
    .box_hi     (box_hi),
    .busy       (scan_busy),
    .count      (candidate_count),
    .candidates (candidates)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT;
    end else begin
      case (state)
        WAIT: begin
          if (context_valid) begin
            state <= START;
          end
        end
        START: begin
          state <= level ? RUN : SCAN;
        end
        SCAN: begin
          if (!scan_busy) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (tile_done) begin
            state <= level ? FLUSH : WAIT;
          end
        end
        FLUSH: begin
          if (flush_done) begin
            state <= WAIT;
          end
        end
        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  assign context_pop = (state == RUN && tile_done && !level) || (state == FLUSH && flush_done);

  // The flush is also kept as a flag of its own, for the window's add.
  logic flushing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= 1'b0;
    end else begin
      flushing <= (state == RUN && tile_done && level) || (state == FLUSH && !flush_done);
    end
  end

  // POSITION OF THE WORD
  // Word w = 9a + b of the tile, with a = 16 slab + 4 ay + ax and b = 3 by + bx. The cell
  // position and its parent are registered with the counters, out of the window's loop.
  logic [1:0] ax;
  logic [1:0] ay;
  logic [1:0] bx;
  logic [1:0] by;
  logic [2:0] slab;
  logic [1:0] beat_word;
  logic [3:0] lx;
  logic [3:0] ly;
  logic [2:0] px;
  logic [2:0] py;
  logic       first_child;
  logic       edge_cell;
  logic       last_word;
  logic [1:0] next_ax;
  logic [1:0] next_ay;
  logic [1:0] next_bx;
  logic [1:0] next_by;
  logic [2:0] next_slab;
  logic [3:0] next_lx;
  logic [3:0] next_ly;

  assign last_word = (slab == 3'd7) && (ay == 2'd3) && (ax == 2'd3) && (by == 2'd2) && (bx == 2'd2);
  assign tile_done = word_pop && last_word;
  assign word_pop = commit && word_done && state == RUN;
  assign word_free = word_pop && beat_word == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_word <= 2'd0;
    end else if (word_pop) begin
      beat_word <= beat_word + 2'd1;
    end
  end

  // The advanced position is formed from the registers alone, so the late commit only
  // selects it.
  always_comb begin
    {next_ax, next_ay, next_bx, next_by, next_slab} = {ax, ay, bx, by, slab};
    next_bx = (bx == 2'd2) ? 2'd0 : bx + 2'd1;
    if (bx == 2'd2) begin
      next_by = (by == 2'd2) ? 2'd0 : by + 2'd1;
      if (by == 2'd2) begin
        next_ax = ax + 2'd1;
        if (ax == 2'd3) begin
          next_ay = ay + 2'd1;
          if (ay == 2'd3) begin
            next_slab = slab + 3'd1;
          end
        end
      end
    end
  end

  assign next_lx = {next_ax, 1'b0} + {2'd0, next_ax} + {2'd0, next_bx};
  assign next_ly = {next_ay, 1'b0} + {2'd0, next_ay} + {2'd0, next_by};

  // Parent and window slot of the next step: the advanced word, or the next slot of the
  // flush, which starts at row 6 (window row 0) and goes on with row 5 (window row 1).
  logic [2:0]  step_px;
  logic [2:0]  step_py;
  logic [13:0] slot_select;             // window slot of the step, one-hot
  logic        restart_step;            // the step restarts its window slot

  always_comb begin
    step_px = 3'((next_lx + 4'd1) >> 1);
    step_py = 3'((next_ly + 4'd1) >> 1);
    if (state == START) begin
      step_px = 3'd0;
      step_py = 3'd0;
    end else if (tile_done && level) begin
      step_px = 3'd0;
      step_py = 3'd6;
    end else if (state == FLUSH) begin
      step_px = (px == 3'd6) ? 3'd0 : px + 3'd1;
      step_py = (px == 3'd6) ? 3'd5 : py;
    end
  end

  always_ff @(posedge clk) begin
    if (state == START) begin
      {ax, ay, bx, by, slab} <= '0;
      lx <= 4'd0;
      ly <= 4'd0;
      first_child <= 1'b1;
      edge_cell <= 1'b1;
    end else if (word_pop) begin
      {ax, ay, bx, by, slab} <= {next_ax, next_ay, next_bx, next_by, next_slab};
      lx <= next_lx;
      ly <= next_ly;
      first_child <= (next_lx[0] || next_lx == 4'd0) && (next_ly[0] || next_ly == 4'd0);
      edge_cell <= (next_lx == 4'd0) || (next_lx == 4'd11) || (next_ly == 4'd0) || (next_ly == 4'd11);
    end
    if (state == START || word_pop || (state == FLUSH && commit)) begin
      px <= step_px;
      py <= step_py;
      restart_step <= state != RUN || (tile_done && level)
                   || ((next_lx[0] || next_lx == 4'd0) && (next_ly[0] || next_ly == 4'd0));
      for (int slot_index = 0; slot_index < 14; slot_index++) begin
        slot_select[slot_index] <= {step_py[0], step_px} == 4'(8 * (slot_index / 7) + slot_index % 7);
      end
    end
  end

  // LANES OF THE WORD
  logic [1:0][31:0] lane_value;
  logic [1:0]       nonzero;
  logic [1:0][3:0]  lz;
  logic [1:0]       halo;

  assign lane_value = word;
  assign nonzero = {|word[63:32], |word[31:0]};
  assign lz[0] = {slab, 1'b0};
  assign lz[1] = {slab, 1'b1};
  assign halo = {edge_cell || slab == 3'd7, edge_cell || slab == 3'd0};

  // MIRROR PASSES
  // A coarse word takes one step for each candidate patch, and a second one when both of
  // its cells have children in that patch's shell.
  logic         mirror;
  logic [2:0]   candidate;
  logic         second;
  logic         bounds_valid;
  logic [38:0]  bounds;
  logic [1:0]   relevant;
  logic [1:0][2:0] at_low;
  logic [1:0][2:0] between;
  logic         mirror_lane;
  logic         candidate_done;
  logic         first_step;

  assign mirror = !level && (candidate_count != 4'd0);

  for (genvar half = 0; half < 2; half++) begin : g_relevant
    logic [2:0] at_high;
    logic [2:0][3:0] position;

    assign position = {lz[half], ly, lx};

    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      logic signed [5:0] low_plane;
      logic signed [5:0] high_plane;
      logic signed [5:0] here;

      assign low_plane = bounds[12*axis +: 6];
      assign high_plane = bounds[12*axis+6 +: 6];
      assign here = {2'd0, position[axis]};
      assign at_low[half][axis] = here == low_plane;
      assign at_high[axis] = here == high_plane;
      assign between[half][axis] = (here > low_plane) && (here < high_plane);
    end

    assign relevant[half] = mirror && nonzero[half] && (&(at_low[half] | at_high | between[half]))
                         && !(&between[half]);
  end

  assign mirror_lane = second || !relevant[0];
  assign candidate_done = second || !(&relevant);
  assign word_done = !mirror || (candidate_done && ({1'b0, candidate} + 4'd1 == candidate_count));
  assign first_step = !second && candidate == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= 3'd0;
      second <= 1'b0;
      bounds_valid <= 1'b0;
    end else if (state != RUN) begin
      candidate <= 3'd0;
      second <= 1'b0;
      bounds_valid <= 1'b0;
    end else if (!bounds_valid) begin
      bounds_valid <= 1'b1;
    end else if (commit) begin
      if (word_done) begin
        candidate <= 3'd0;
        second <= 1'b0;
        bounds_valid <= candidate == 3'd0;
      end else if (candidate_done) begin
        candidate <= candidate + 3'd1;
        second <= 1'b0;
        bounds_valid <= 1'b0;
      end else begin
        second <= 1'b1;
      end
    end
  end

  // The bounds of a new candidate are loaded in a cycle of their own.
  always_ff @(posedge clk) begin
    if (!bounds_valid) begin
      bounds <= candidates[39*candidate +: 39];
    end
  end

  // Children of the stepped cell: the first axis strictly inside takes bit 0 of the child
  // number and the second bit 1. A face axis takes the child next to the box, odd below it
  // and even above it.
  logic [3:0]       child_valid;
  logic [3:0][29:0] child_address;
  logic [2:0]       step_between;
  logic [2:0]       step_low;
  logic [2:0][3:0]  step_position;
  logic [1:0]       inside_count;

  assign step_between = between[mirror_lane];
  assign step_low = at_low[mirror_lane];
  assign step_position = {lz[mirror_lane], ly, lx};
  assign inside_count = 2'(step_between[0]) + 2'(step_between[1]) + 2'(step_between[2]);

  for (genvar child = 0; child < 4; child++) begin : g_child
    logic [2:0] bit_of;

    assign bit_of[0] = step_between[0] ? child[0] : step_low[0];
    assign bit_of[1] = step_between[1] ? (step_between[0] ? child[1] : child[0]) : step_low[1];
    assign bit_of[2] = step_between[2] ? ((step_between[0] | step_between[1]) ? child[1] : child[0])
                                       : step_low[2];
    assign child_valid[child] = relevant[mirror_lane] && (child < (1 << inside_count));

    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      assign child_address[child][10*(2-axis) +: 10] = mirror_base[axis]
                                                    + {5'd0, step_position[axis], bit_of[axis]};
    end
  end

  // RESTRICTION WINDOW
  // Parent (px, py) of plane j takes the even cells of slab j and the odd cells of slab j - 1.
  // Each slab's share is summed in a window of two parent rows (py mod 2) for the even and
  // the odd cells, and a slot is sent when the first child of its next parent arrives, which
  // is the cell at the lowest lx and ly of that parent. Both shares of a plane are sent.
  logic [1:0][6:0][31:0] window_even;
  logic [1:0][6:0][31:0] window_odd;
  logic        row;
  logic [31:0] old_even;
  logic [31:0] old_odd;
  logic [2:0]  old_py;
  logic [3:0]  old_plane;

  // The flush walks the slots with the same position registers, because at a tile's end
  // row 0 holds parent row 6 and row 1 parent row 5.
  assign row = py[0];
  always_comb begin
    old_even = 32'd0;
    old_odd = 32'd0;
    for (int slot_index = 0; slot_index < 14; slot_index++) begin
      old_even = old_even | ({32{slot_select[slot_index]}} & window_even[slot_index / 7][slot_index % 7]);
      old_odd = old_odd | ({32{slot_select[slot_index]}} & window_odd[slot_index / 7][slot_index % 7]);
    end
  end

  // The slot's last parent: two rows up in this slab, or rows 6 and 5 of the slab before.
  always_comb begin
    if (state == FLUSH) begin
      old_py = py;
      old_plane = 4'd7;
    end else if (py >= 3'd2) begin
      old_py = py - 3'd2;
      old_plane = {1'b0, slab};
    end else begin
      old_py = row ? 3'd5 : 3'd6;
      old_plane = {1'b0, slab} - 4'd1;
    end
  end

  assign flush_done = commit && py == 3'd5 && px == 3'd6;

  logic window_step;
  logic window_send;

  logic window_restart;

  // The first slots of a tile hold the tile before it, already flushed, or values from
  // before the reset, so they are restarted without being sent.
  assign window_step = (state == RUN) && level;
  assign window_restart = restart_step;
  assign window_send = flushing || (window_step && first_child && !(slab == 3'd0 && py < 3'd2));

  logic [31:0] new_even;
  logic [31:0] new_odd;

  assign new_even = (window_restart ? 32'd0 : old_even) + (flushing ? 32'd0 : lane_value[0]);
  assign new_odd = (window_restart ? 32'd0 : old_odd) + (flushing ? 32'd0 : lane_value[1]);

  // Each slot pair has a clock gate of its own, so that holding it costs no select.
  for (genvar slot_index = 0; slot_index < 14; slot_index++) begin : g_slot
    logic        slot_clk;
    logic [31:0] held_even;
    logic [31:0] held_odd;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (commit && (window_step || flushing)
                   && slot_select[slot_index]),
      .force_open (!rst_n),
      .scan_en    (scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held_even <= new_even;
      held_odd <= new_odd;
    end

    assign window_even[slot_index / 7][slot_index % 7] = held_even;
    assign window_odd[slot_index / 7][slot_index % 7] = held_odd;
  end

  // BUILDERS
  logic             step;
  logic [2:0]       fits;
  logic [2:0]       request;
  logic [2:0]       moved;
  logic [2:0]       empty;
  logic [2:0][440:0] built;
  logic             no_work;

  assign step = (state == FLUSH)
             || ((state == RUN) && word_valid && (!mirror || bounds_valid));
  assign commit = step && (&fits);
  assign no_work = (state == WAIT) && !context_valid;

  // halo cells, sent for the tile's own level and patch
  logic [1:0]       halo_valid;
  logic [1:0][29:0] halo_address;

  for (genvar half = 0; half < 2; half++) begin : g_halo
    assign halo_valid[half] = step && (state == RUN) && first_step && halo[half] && nonzero[half];
    assign halo_address[half] = {halo_base[0] + {6'd0, lx}, halo_base[1] + {6'd0, ly},
                                 halo_base[2] + {6'd0, lz[half]}};
  end

  ghost_record #(
    .INPUTS (2)
  ) u_halo_record (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .key          ({level, patch}),
    .item_valid   (halo_valid),
    .item_address (halo_address),
    .item_value   (lane_value),
    .fits         (fits[0]),
    .commit       (commit),
    .flush        (no_work),
    .request      (request[0]),
    .record       (built[0]),
    .moved        (moved[0]),
    .empty        (empty[0])
  );

  // parents, on level 0 and patch 0
  logic [1:0]       parent_valid;
  logic [1:0][29:0] parent_address;
  logic [1:0][31:0] parent_value;
  logic [1:0][3:0]  parent_plane;

  assign parent_plane[0] = old_plane;
  assign parent_plane[1] = old_plane + 4'd1;
  assign parent_value = {old_odd, old_even};

  for (genvar half = 0; half < 2; half++) begin : g_parent
    assign parent_valid[half] = step && window_send && (parent_value[half] != 32'd0);
    assign parent_address[half] = {parent_base[0] + {7'd0, px}, parent_base[1] + {7'd0, old_py},
                                   parent_base[2] + {6'd0, parent_plane[half]}};
  end

  ghost_record #(
    .INPUTS (2)
  ) u_parent_record (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .key          (4'd0),
    .item_valid   (parent_valid),
    .item_address (parent_address),
    .item_value   (parent_value),
    .fits         (fits[1]),
    .commit       (commit),
    .flush        (no_work),
    .request      (request[1]),
    .record       (built[1]),
    .moved        (moved[1]),
    .empty        (empty[1])
  );

  // shell children, on level 1 and the candidate's patch
  logic [3:0]       mirror_valid;
  logic [3:0][31:0] mirror_value;

  assign mirror_valid = (step && state == RUN) ? child_valid : 4'd0;
  assign mirror_value = {4{lane_value[mirror_lane]}};

  ghost_record #(
    .INPUTS (4)
  ) u_mirror_record (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .key          ({1'b1, bounds[38:36]}),
    .item_valid   (mirror_valid),
    .item_address (child_address),
    .item_value   (mirror_value),
    .fits         (fits[2]),
    .commit       (commit),
    .flush        (no_work),
    .request      (request[2]),
    .record       (built[2]),
    .moved        (moved[2]),
    .empty        (empty[2])
  );

  // OUTBOX
  // Two closed records wait here for the formatter, so that a cut of the tile record sends
  // at least two.
  logic         outbox_push;
  logic [440:0] outbox_entry;
  logic         outbox_valid;
  logic [440:0] outbox_head;
  logic [1:0]   outbox_count;
  logic         sending;

  always_comb begin
    moved = 3'd0;
    if (outbox_count != 2'd2) begin
      if (request[0]) begin
        moved[0] = 1'b1;
      end else if (request[1]) begin
        moved[1] = 1'b1;
      end else if (request[2]) begin
        moved[2] = 1'b1;
      end
    end
  end

  assign outbox_push = |moved;
  assign outbox_entry = moved[0] ? built[0] : moved[1] ? built[1] : built[2];

  ghost_fifo #(
    .WIDTH (441),
    .DEPTH (2)
  ) u_outbox (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (outbox_push),
    .push_data  (outbox_entry),
    .pop        (scatter_data_sent),
    .head_valid (outbox_valid),
    .head       (outbox_head),
    .count      (outbox_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
    end else if (scatter_take) begin
      sending <= 1'b1;
    end else if (scatter_data_sent) begin
      sending <= 1'b0;
    end
  end

  logic [3:0]       head_key;
  logic [2:0]       head_count;
  logic [6:0][29:0] head_address;
  logic [6:0][31:0] head_value;

  assign {head_key, head_count, head_address, head_value} = outbox_head;

  always_comb begin
    scatter_header = 256'd0;
    scatter_data = 256'd0;
    scatter_header[31:0] = {2'd1, head_key, 26'd0};
    for (int lane = 0; lane < 7; lane++) begin
      if (3'(lane) < head_count) begin
        scatter_header[32*lane+32 +: 32] = {2'b10, head_address[lane]};
        scatter_data[32*lane+32 +: 32] = head_value[lane];
      end
    end
  end

  assign scatter_offer = outbox_valid && !sending;
  assign records_waiting = outbox_count == 2'd2;
  assign idle = no_work && (write_slot == free_slot) && (&empty) && !(|request) && !outbox_valid;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_valid && !ring_room));
      assert (!(beat_valid && clearing));
      assert (!(scatter_take && !scatter_offer));
      assert (!(scatter_data_sent && !sending));
      assert (!(word_pop && !word_valid));
      assert (!(fetching && queue_count == 2'd3));
    end
  end

endmodule
