// Pass register and pickers: each ghost bank takes its first waiting update of the pass a cycle.
module ghost_pick (
  input  logic          clk,
  input  logic          rst_n,

  // pass from the decoder
  input  logic          pass_valid,
  output logic          pass_free,         // the register takes a new pass this cycle
  input  logic          fine,
  input  logic [463:0]  pass_lanes,
  input  logic [39:0]   pass_slot_valid,
  input  logic [79:0]   pass_slot_bank,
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

  // PASS REGISTER
  logic         valid;
  logic [463:0] lanes;
  logic [39:0]  slot_valid;
  logic [79:0]  slot_bank;
  logic [8:0]   halo_base;
  logic [8:0]   mirror_base;
  logic [3:0]   parent_base;
  logic [2:0]   patch;
  logic [39:0]  picked;
  logic [39:0]  remaining;

  assign remaining = slot_valid & ~picked;
  assign pass_free = !valid || (remaining == 40'd0);
  assign busy = valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      slot_valid <= 40'd0;
    end else if (pass_free) begin
      valid <= pass_valid;
      slot_valid <= pass_valid ? pass_slot_valid : 40'd0;
    end else begin
      slot_valid <= remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_free && pass_valid) begin
      lanes <= pass_lanes;
      slot_bank <= pass_slot_bank;
      halo_base <= pass_halo_base;
      mirror_base <= pass_mirror_base;
      parent_base <= pass_parent_base;
      patch <= pass_patch;
    end
  end

  // PICKERS
  logic [3:0][39:0] pick;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [39:0] wanted;
    logic [39:0] first_wanted;
    logic [7:0]  lane_select;
    logic [4:2]  child_select;
    logic        halo_select;
    logic [57:0] lane;
    logic [1:0]  kind;
    logic [1:0]  child;
    logic [4:0]  offset;
    logic [8:0]  base;

    for (genvar slot = 0; slot < 40; slot++) begin : g_slot
      assign wanted[slot] = slot_valid[slot] && (slot_bank[2*slot +: 2] == 2'(bank));
    end

    // lowest wanted slot, one-hot
    assign first_wanted = wanted & (~wanted + 40'd1);
    assign waiting[bank] = |wanted;
    assign bank_push[bank] = bank_room[bank] && waiting[bank];
    assign pick[bank] = bank_room[bank] ? first_wanted : 40'd0;

    for (genvar index = 0; index < 8; index++) begin : g_lane_select
      assign lane_select[index] = |first_wanted[5*index +: 5];
    end
    for (genvar index = 2; index < 5; index++) begin : g_child_select
      logic [7:0] column;
      for (genvar row = 0; row < 8; row++) begin : g_row
        assign column[row] = first_wanted[5*row + index];
      end
      assign child_select[index] = |column;
    end

    always_comb begin
      halo_select = 1'b0;
      for (int row = 0; row < 8; row++) begin
        halo_select = halo_select | first_wanted[5*row];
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

  always_comb begin
    picked = 40'd0;
    for (int bank = 0; bank < 4; bank++) begin
      picked = picked | pick[bank];
    end
  end

endmodule
