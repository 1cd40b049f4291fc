// Pass store and pickers: each ghost bank takes its first waiting update of the pass a cycle.
module ghost_pick (
  input  logic          clk,
  input  logic          rst_n,

  // pass from the decoder
  input  logic          pass_valid,
  output logic          pass_ready,        // from a register
  input  logic          fine,
  input  logic [463:0]  pass_lanes,
  input  logic [159:0]  pass_wanted,       // bank b in bits 40b+39:40b
  input  logic [7:0]    pass_halo_share,
  input  logic [3:0]    pass_extra_share,
  input  logic [15:0]   pass_main_share,
  input  logic [8:0]    pass_halo_base,
  input  logic [8:0]    pass_mirror_base,
  input  logic [3:0]    pass_parent_base,
  input  logic [2:0]    pass_patch,

  // bank queues
  input  logic [3:0]    bank_room,
  output logic [3:0]    bank_push,
  output logic [299:0]  bank_entry,        // bank b in bits 75b+74:75b
  output logic [3:0]    waiting,           // the pass holds an update for the bank
  output logic          busy
);

  localparam int WIDTH = 677;
  localparam int STATE = 188;              // wanted slots and counts, below the rest

  // PASS STORE
  // A pass that arrives while the current one is still being picked waits in the spare
  // entry. The decoder sees only the registered ready, so its advance never waits on the
  // pickers within a cycle.
  logic             valid;
  logic [3:0][39:0] wanted;
  logic [3:0][1:0]  halo_left;          // the updates left for each bank are the sum of
  logic [3:0]       extra_left;         // these three
  logic [3:0][3:0]  main_left;
  logic [463:0]     lanes;
  logic [8:0]       halo_base;
  logic [8:0]       mirror_base;
  logic [3:0]       parent_base;
  logic [2:0]       patch;
  logic             spare_valid;
  logic             spare_next;
  logic [WIDTH-1:0] spare;
  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] next_pass;
  logic [3:0][39:0] next_wanted;
  logic [3:0][1:0]  next_halo_left;
  logic [3:0]       next_extra_left;
  logic [3:0][3:0]  next_main_left;
  logic             accept;
  logic             advance;
  logic             load;
  logic [3:0]       none_left;
  logic [3:0]       one_left;
  logic [3:0]       finishing;
  logic [3:0][39:0] first_wanted;

  assign incoming = {pass_lanes, pass_halo_base, pass_mirror_base, pass_parent_base, pass_patch,
                     pass_wanted, pass_halo_share, pass_extra_share, pass_main_share};
  assign next_pass = spare_valid ? spare : incoming;
  assign {next_wanted, next_halo_left, next_extra_left, next_main_left} = next_pass[STATE-1:0];

  // The pass is finished when no bank has more than one update left and every bank with
  // one has room. Whether a bank has none or one left is registered with the counts, so
  // that only the rooms are decoded here. An empty store has none left.
  for (genvar bank = 0; bank < 4; bank++) begin : g_finishing
    assign finishing[bank] = none_left[bank] || (one_left[bank] && bank_room[bank]);
  end

  assign accept = pass_valid && pass_ready;
  assign advance = &finishing;
  assign load = advance && (spare_valid || accept);
  assign busy = valid || spare_valid;

  always_comb begin
    spare_next = spare_valid;
    if (advance) begin
      spare_next = 1'b0;
    end else if (accept) begin
      spare_next = 1'b1;
    end
  end

  // A bank's push takes one from the first part that is not empty.
  logic [3:0][39:0] kept_wanted;
  logic [3:0][1:0]  kept_halo_left;
  logic [3:0]       kept_extra_left;
  logic [3:0][3:0]  kept_main_left;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      kept_wanted[bank] = wanted[bank];
      kept_halo_left[bank] = halo_left[bank];
      kept_extra_left[bank] = extra_left[bank];
      kept_main_left[bank] = main_left[bank];
      if (bank_push[bank]) begin
        kept_wanted[bank] = wanted[bank] & ~first_wanted[bank];
        if (halo_left[bank] != 2'd0) begin
          kept_halo_left[bank] = halo_left[bank] - 2'd1;
        end else if (extra_left[bank]) begin
          kept_extra_left[bank] = 1'b0;
        end else begin
          kept_main_left[bank] = main_left[bank] - 4'd1;
        end
      end
    end
  end

  // The flags of an arriving pass are decoded before the store's multiplexer.
  logic [3:0] incoming_none;
  logic [3:0] incoming_one;
  logic [3:0] spare_none;
  logic [3:0] spare_one;
  logic [3:0] kept_none;
  logic [3:0] kept_one;

  // {one, none} of a bank's three parts
  function automatic logic [1:0] left_flags(logic [1:0] halo, logic extra, logic [3:0] main);
    logic none;
    logic one;
    none = (halo == 2'd0) && !extra && (main == 4'd0);
    one = ((halo == 2'd1) && !extra && (main == 4'd0))
       || ((halo == 2'd0) && extra && (main == 4'd0))
       || ((halo == 2'd0) && !extra && (main == 4'd1));
    return {one, none};
  endfunction

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      {incoming_one[bank], incoming_none[bank]} = left_flags(pass_halo_share[2*bank +: 2],
                                                             pass_extra_share[bank],
                                                             pass_main_share[4*bank +: 4]);
      {kept_one[bank], kept_none[bank]} = left_flags(kept_halo_left[bank], kept_extra_left[bank],
                                                     kept_main_left[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      wanted <= '0;
      halo_left <= '0;
      extra_left <= '0;
      main_left <= '0;
      none_left <= 4'hf;
      one_left <= 4'h0;
      spare_valid <= 1'b0;
      pass_ready <= 1'b0;
    end else begin
      if (advance) begin
        valid <= load;
        wanted <= load ? next_wanted : '0;
        halo_left <= load ? next_halo_left : '0;
        extra_left <= load ? next_extra_left : '0;
        main_left <= load ? next_main_left : '0;
        none_left <= load ? (spare_valid ? spare_none : incoming_none) : 4'hf;
        one_left <= load ? (spare_valid ? spare_one : incoming_one) : 4'h0;
      end else begin
        wanted <= kept_wanted;
        halo_left <= kept_halo_left;
        extra_left <= kept_extra_left;
        main_left <= kept_main_left;
        none_left <= kept_none;
        one_left <= kept_one;
      end
      spare_valid <= spare_next;
      pass_ready <= !spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      spare <= incoming;
      spare_none <= incoming_none;
      spare_one <= incoming_one;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {lanes, halo_base, mirror_base, parent_base, patch} <= next_pass[WIDTH-1:STATE];
    end
  end

  // PICKERS
  // The first wanted slot is found lane by lane: the first lane with a wanted slot, then the
  // first wanted slot within it.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [7:0]  lane_wanted;
    logic [7:0]  lane_select;
    logic [4:2]  child_select;
    logic        halo_select;
    logic [57:0] lane;
    logic [1:0]  kind;
    logic [1:0]  child;
    logic [4:0]  offset;
    logic [8:0]  base;

    for (genvar index = 0; index < 8; index++) begin : g_lane_select
      localparam logic [7:0] EARLIER = 8'((1 << index) - 1);

      logic [4:0] slots;

      assign slots = wanted[bank][5*index +: 5];
      assign lane_wanted[index] = |slots;
      assign lane_select[index] = lane_wanted[index] && ((lane_wanted & EARLIER) == 8'd0);

      for (genvar slot = 0; slot < 5; slot++) begin : g_first
        localparam logic [4:0] BEFORE = 5'((1 << slot) - 1);

        assign first_wanted[bank][5*index + slot] = lane_select[index] && slots[slot]
                                                  && ((slots & BEFORE) == 5'd0);
      end
    end

    assign waiting[bank] = !none_left[bank];
    assign bank_push[bank] = bank_room[bank] && waiting[bank];

    for (genvar index = 2; index < 5; index++) begin : g_child_select
      logic [7:0] column;
      for (genvar row = 0; row < 8; row++) begin : g_row
        assign column[row] = first_wanted[bank][5*row + index];
      end
      assign child_select[index] = |column;
    end

    always_comb begin
      halo_select = 1'b0;
      for (int row = 0; row < 8; row++) begin
        halo_select = halo_select | first_wanted[bank][5*row];
      end
    end

    always_comb begin
      lane = 58'd0;
      for (int index = 0; index < 8; index++) begin
        lane = lane | ({58{lane_select[index]}} & lanes[58*index +: 58]);
      end
    end

    // slot 0 is the halo update, slot 1 the parent on the fine level, slots 1 to 4 the
    // mirror children on the coarse level
    always_comb begin
      if (halo_select) begin
        kind = 2'd0;
      end else if (fine) begin
        kind = 2'd1;
      end else begin
        kind = 2'd2;
      end
      child = {child_select[3] | child_select[4], child_select[2] | child_select[4]};
      offset = halo_select ? {2'd0, lane[52:50]} : lane[57:53];
      base = halo_select ? halo_base : mirror_base;
    end

    assign bank_entry[75*bank +: 75] = {kind, child, patch, parent_base, base, offset,
                                        lane[49:0]};
  end

  // The counts must add up to the wanted slots of each bank.
  logic [3:0][5:0] wanted_count;
  logic [3:0][5:0] left_count;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      wanted_count[bank] = 6'd0;
      for (int slot = 0; slot < 40; slot++) begin
        wanted_count[bank] = wanted_count[bank] + 6'(wanted[bank][slot]);
      end
      left_count[bank] = 6'(halo_left[bank]) + 6'(extra_left[bank]) + 6'(main_left[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert (left_count[bank] == wanted_count[bank]);
        assert (none_left[bank] == (left_count[bank] == 6'd0));
        assert (one_left[bank] == (left_count[bank] == 6'd1));
      end
      assert (valid || wanted == '0);
    end
  end

endmodule
