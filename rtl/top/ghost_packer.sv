// Scatter packer: gathers evicted entries of one level and patch into records of up to seven cells.
module ghost_packer (
  input  logic          clk,
  input  logic          rst_n,

  // record context for the cell addresses
  input  logic          record_level,
  input  logic [2:0]    record_patch,
  input  logic [29:0]   halo_base,         // first cell of the tile block, 10 bits an axis
  input  logic [29:0]   parent_base,       // parent of that cell
  input  logic [29:0]   mirror_base,       // even child of that cell

  // eviction queues
  input  logic [3:0]    evict_valid,
  input  logic [207:0]  evict_data,        // bank b in bits 52b+51:52b
  output logic [3:0]    evict_pop,
  output logic [3:0]    frozen,            // the queue's head cannot join the record being built

  // records to the formatter
  output logic          offer,
  output logic [255:0]  header,
  input  logic          take,              // the header is sent this cycle
  output logic [255:0]  data,
  input  logic          data_sent,
  output logic          empty
);

  logic data_valid;

  // CELL ADDRESSES
  logic [3:0][3:0]  level_patch;
  logic [3:0][31:0] address;
  logic [3:0][31:0] value;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [19:0] tag;
    logic [1:0]  kind;
    logic [29:0] base;
    logic [14:0] offsets;

    assign tag = evict_data[52*bank+32 +: 20];
    assign value[bank] = evict_data[52*bank +: 32];
    assign kind = tag[19:18];

    always_comb begin
      case (kind)
        2'd0: begin
          level_patch[bank] = {record_level, record_patch};
          base = halo_base;
          offsets = {1'b0, tag[11:8], 1'b0, tag[7:4], 1'b0, tag[3:0]};
        end
        2'd1: begin
          level_patch[bank] = 4'd0;
          base = parent_base;
          offsets = {2'd0, tag[9:7], 2'd0, tag[6:4], 1'b0, tag[3:0]};
        end
        default: begin
          level_patch[bank] = {1'b1, tag[17:15]};
          base = mirror_base;
          offsets = tag[14:0];
        end
      endcase
    end

    // lane word: used in bit 31, x in 29:20, y in 19:10, z in 9:0
    assign address[bank] = {1'b1, 1'b0,
                            base[9:0] + 10'(offsets[14:10]),
                            base[19:10] + 10'(offsets[9:5]),
                            base[29:20] + 10'(offsets[4:0])};
  end

  // RECORD BEING BUILT
  logic [2:0]       count;
  logic [3:0]       built_level_patch;
  logic [6:0][31:0] lane_address;
  logic [6:0][31:0] lane_value;
  logic [3:0]       selected;
  logic [3:0]       match;
  logic [3:0][3:0]  position;
  logic [3:0]       joins;
  logic [3:0]       filled;

  always_comb begin
    selected = built_level_patch;
    if (count == 3'd0) begin
      selected = evict_valid[0] ? level_patch[0]
               : evict_valid[1] ? level_patch[1]
               : evict_valid[2] ? level_patch[2]
               : level_patch[3];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      match[bank] = evict_valid[bank] && (level_patch[bank] == selected);
    end
    for (int bank = 0; bank < 4; bank++) begin
      joins[bank] = match[bank] && (position[bank] < 4'd7) && !take;
    end
    filled = position[3] + 4'(match[3]);
  end

  assign position[0] = {1'b0, count};
  for (genvar bank = 1; bank < 4; bank++) begin : g_position
    assign position[bank] = position[bank-1] + 4'(match[bank-1]);
  end

  assign evict_pop = joins;

  for (genvar bank = 0; bank < 4; bank++) begin : g_frozen
    assign frozen[bank] = evict_valid[bank] && (count != 3'd0)
                       && ((level_patch[bank] != built_level_patch) || (count == 3'd7));
  end

  // A partial record is offered as soon as no waiting entry can join it, so that no value
  // waits for a record that may never fill.
  assign offer = (count != 3'd0) && !data_valid && ((count == 3'd7) || (match == 4'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else if (take) begin
      count <= 3'd0;
    end else begin
      count <= (filled > 4'd7) ? 3'd7 : filled[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (count == 3'd0) begin
      built_level_patch <= selected;
    end
    for (int lane = 0; lane < 7; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (joins[bank] && position[bank] == 4'(lane)) begin
          lane_address[lane] <= address[bank];
          lane_value[lane] <= value[bank];
        end
      end
    end
  end

  // HEADER AND DATA BEAT
  always_comb begin
    header = 256'd0;
    header[31:0] = {2'd1, built_level_patch, 26'd0};
    for (int lane = 0; lane < 7; lane++) begin
      if (3'(lane) < count) begin
        header[32*lane+32 +: 32] = lane_address[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else if (take) begin
      data_valid <= 1'b1;
    end else if (data_sent) begin
      data_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      data[31:0] <= 32'd0;
      for (int lane = 0; lane < 7; lane++) begin
        data[32*lane+32 +: 32] <= (3'(lane) < count) ? lane_value[lane] : 32'd0;
      end
    end
  end

  assign empty = (count == 3'd0) && !data_valid;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take && !offer));
      assert (!(take && data_valid));
    end
  end

endmodule
