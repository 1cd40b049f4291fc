// Ghost unit: halo, restriction and mirror values of each record, summed in four ghost banks.
module ghost_unit (
  input  logic         clk,
  input  logic         rst_n,

  // records
  input  logic         record_open,
  input  logic         record_new,
  input  logic         record_active,
  input  logic         open_level,
  input  logic [2:0]   open_patch,
  input  logic [29:0]  open_origin,

  // configuration, stable for the frame
  input  logic [26:0]  fine_offset,
  input  logic [7:0]   box_enable,
  input  logic [215:0] box_lo,
  input  logic [215:0] box_hi,

  // beats
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         beat_ready,

  // status
  output logic         ready,
  output logic         open_ok,
  output logic         split_request,

  // scatter records
  output logic         scatter_offer,
  output logic [255:0] scatter_header,
  input  logic         scatter_take,
  output logic [255:0] scatter_data,
  input  logic         scatter_data_sent
);

  // RECORD KEY
  logic        level;
  logic [2:0]  patch;
  logic [29:0] origin;

  always_ff @(posedge clk) begin
    if (record_open) begin
      level <= open_level;
      patch <= open_patch;
      origin <= open_origin;
    end
  end

  // Cell addresses of scatter lanes are formed from the first cell of the tile block
  // (origin - 1), its parent ((origin - 1) >> 1 + FINE_OFFSET, with an even origin) and its
  // even child (2 (origin - 1 - FINE_OFFSET)), modulo 1024.
  logic [29:0] halo_base;
  logic [29:0] parent_base;
  logic [29:0] mirror_base;

  for (genvar axis = 0; axis < 3; axis++) begin : g_base
    logic [9:0] first_cell;
    logic [9:0] offset;
    logic [8:0] below_offset;

    assign first_cell = origin[10*axis +: 10] - 10'd1;
    assign offset = {1'b0, fine_offset[9*axis +: 9]};
    assign below_offset = first_cell[8:0] - offset[8:0];

    always_ff @(posedge clk) begin
      halo_base[10*axis +: 10] <= first_cell;
      parent_base[10*axis +: 10] <= {1'b0, origin[10*axis+1 +: 9]} - 10'd1 + offset;
      mirror_base[10*axis +: 10] <= {below_offset, 1'b0};
    end
  end

  // PATCH SCAN
  logic         scan_busy;
  logic [3:0]   candidate_count;
  logic [311:0] candidates;

  ghost_scan u_scan (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (record_open && record_new && !open_level),
    .origin     (origin),
    .box_enable (box_enable),
    .box_lo     (box_lo),
    .box_hi     (box_hi),
    .busy       (scan_busy),
    .count      (candidate_count),
    .candidates (candidates)
  );

  // DECODE AND PICK
  logic         pass_valid;
  logic         pass_ready;
  logic [463:0] pass_lanes;
  logic [159:0] pass_wanted;
  logic [7:0]   pass_halo_share;
  logic [3:0]   pass_extra_share;
  logic [15:0]  pass_main_share;
  logic [8:0]   pass_halo_base;
  logic [8:0]   pass_mirror_base;
  logic [3:0]   pass_parent_base;
  logic [2:0]   pass_patch;
  logic         decode_busy;
  logic         pick_busy;
  logic [3:0]   bank_room;
  logic [3:0]   bank_push;
  logic [299:0] bank_entry;
  logic [3:0]   waiting;

  ghost_decode u_decode (
    .clk              (clk),
    .rst_n            (rst_n),
    .record_open      (record_open),
    .record_new       (record_new),
    .fine             (level),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_ready       (beat_ready),
    .scan_busy        (scan_busy),
    .candidate_count  (candidate_count),
    .candidates       (candidates),
    .pass_valid       (pass_valid),
    .pass_ready       (pass_ready),
    .pass_lanes       (pass_lanes),
    .pass_wanted      (pass_wanted),
    .pass_halo_share  (pass_halo_share),
    .pass_extra_share (pass_extra_share),
    .pass_main_share  (pass_main_share),
    .pass_halo_base   (pass_halo_base),
    .pass_mirror_base (pass_mirror_base),
    .pass_parent_base (pass_parent_base),
    .pass_patch       (pass_patch),
    .busy             (decode_busy)
  );

  ghost_pick u_pick (
    .clk              (clk),
    .rst_n            (rst_n),
    .pass_valid       (pass_valid),
    .pass_ready       (pass_ready),
    .fine             (level),
    .pass_lanes       (pass_lanes),
    .pass_wanted      (pass_wanted),
    .pass_halo_share  (pass_halo_share),
    .pass_extra_share (pass_extra_share),
    .pass_main_share  (pass_main_share),
    .pass_halo_base   (pass_halo_base),
    .pass_mirror_base (pass_mirror_base),
    .pass_parent_base (pass_parent_base),
    .pass_patch       (pass_patch),
    .bank_room        (bank_room),
    .bank_push        (bank_push),
    .bank_entry       (bank_entry),
    .waiting          (waiting),
    .busy             (pick_busy)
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

  // GHOST BANKS
  logic         sweep;
  logic [6:0]   sweep_address;
  logic [3:0]   sweep_room;
  logic [3:0]   evict_valid;
  logic [207:0] evict_data;
  logic [3:0]   evict_pop;
  logic [3:0]   evict_full;
  logic [3:0]   update_write;
  logic [27:0]  update_address;
  logic [3:0]   queue_full;
  logic [3:0]   bank_busy;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ghost_bank #(
      .BANK (bank)
    ) u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .push           (bank_push[bank]),
      .entry          (bank_entry[75*bank +: 75]),
      .room           (bank_room[bank]),
      .clear          (clearing),
      .clear_address  (clear_address),
      .sweep          (sweep),
      .sweep_address  (sweep_address),
      .sweep_room     (sweep_room[bank]),
      .evict_valid    (evict_valid[bank]),
      .evict_data     (evict_data[52*bank +: 52]),
      .evict_pop      (evict_pop[bank]),
      .evict_full     (evict_full[bank]),
      .update_write   (update_write[bank]),
      .update_address (update_address[7*bank +: 7]),
      .queue_full     (queue_full[bank]),
      .busy           (bank_busy[bank])
    );
  end

  // SWEEP
  // Tags are local to the record, so every entry leaves between records. Groups of eight
  // addresses that no update has touched are skipped.
  logic        work;
  logic        sweeping;
  logic [2:0]  sweep_offset;
  logic [15:0] dirty;
  logic [15:0] touched;
  logic [3:0]  group;

  assign work = decode_busy || pick_busy || (|bank_busy) || scan_busy;

  always_comb begin
    touched = 16'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (update_write[bank]) begin
        touched[update_address[7*bank+3 +: 4]] = 1'b1;
      end
    end
    group = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (dirty[index]) begin
        group = 4'(index);
      end
    end
  end

  assign sweep = sweeping && (dirty != 16'd0) && (&sweep_room);
  assign sweep_address = {group, sweep_offset};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
      sweep_offset <= 3'd0;
      dirty <= 16'd0;
    end else begin
      if (!sweeping) begin
        sweeping <= !record_active && !work && (dirty != 16'd0) && ready;
      end else if (dirty == 16'd0) begin
        sweeping <= 1'b0;
      end
      if (sweep) begin
        sweep_offset <= sweep_offset + 3'd1;
      end
      dirty <= (dirty | touched) & ~((sweep && sweep_offset == 3'd7) ? (16'd1 << group) : 16'd0);
    end
  end

  // SCATTER PACKER
  logic [3:0] frozen;
  logic       packer_empty;

  ghost_packer u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .record_level (level),
    .record_patch (patch),
    .halo_base    (halo_base),
    .parent_base  (parent_base),
    .mirror_base  (mirror_base),
    .evict_valid  (evict_valid),
    .evict_data   (evict_data),
    .evict_pop    (evict_pop),
    .frozen       (frozen),
    .offer        (scatter_offer),
    .header       (scatter_header),
    .take         (scatter_take),
    .data         (scatter_data),
    .data_sent    (scatter_data_sent),
    .empty        (packer_empty)
  );

  // FORMATTER STATUS
  // While a record is open its scatter records cannot leave. A bank whose eviction queue
  // is full behind a head that cannot join the packed record stops for good, and once the
  // pass waits on it the stream stops too, so the formatter splits the record.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_ok <= 1'b0;
      split_request <= 1'b0;
    end else begin
      open_ok <= ready && !record_open && !record_active && !beat_valid && !work && !sweeping
              && (dirty == 16'd0) && (evict_valid == 4'd0) && packer_empty;
      split_request <= |(frozen & evict_full & queue_full & waiting);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(record_open && (work || dirty != 16'd0)));
    end
  end

endmodule
