// Tile-local cell positions and halo flags of the eight lanes of one beat in drain order.
module ghost_lane_position (
  input  logic [6:0]  grid_address,     // word address a of the beat's first word
  input  logic [3:0]  grid_bank,        // grid bank b of the beat's first word
  output logic [31:0] lane_x,           // lane s in bits 4s+3:4s
  output logic [31:0] lane_y,
  output logic [31:0] lane_z,
  output logic [7:0]  lane_halo,
  output logic [47:0] word_x_select,    // word w's x in bits 12w+11:12w, one-hot
  output logic [47:0] word_y_select
);

  // A beat's four words share their z-pair, so bits 6:4 of the address hold for all.
  for (genvar word = 0; word < 4; word++) begin : g_word
    logic       carry;
    logic [1:0] column;                 // b mod 3
    logic [1:0] row;                    // b / 3
    logic [3:0] low_address;            // bits 3:0 of the word's address
    logic [3:0] x;
    logic [3:0] y;
    logic       x_edge;
    logic       y_edge;

    // b + word, wrapped at 9, as a carry into the address, a row and a column
    always_comb begin
      case (grid_bank + 4'(word))
        4'd0:    {carry, row, column} = {1'b0, 2'd0, 2'd0};
        4'd1:    {carry, row, column} = {1'b0, 2'd0, 2'd1};
        4'd2:    {carry, row, column} = {1'b0, 2'd0, 2'd2};
        4'd3:    {carry, row, column} = {1'b0, 2'd1, 2'd0};
        4'd4:    {carry, row, column} = {1'b0, 2'd1, 2'd1};
        4'd5:    {carry, row, column} = {1'b0, 2'd1, 2'd2};
        4'd6:    {carry, row, column} = {1'b0, 2'd2, 2'd0};
        4'd7:    {carry, row, column} = {1'b0, 2'd2, 2'd1};
        4'd8:    {carry, row, column} = {1'b0, 2'd2, 2'd2};
        4'd9:    {carry, row, column} = {1'b1, 2'd0, 2'd0};
        4'd10:   {carry, row, column} = {1'b1, 2'd0, 2'd1};
        default: {carry, row, column} = {1'b1, 2'd0, 2'd2};
      endcase
    end

    assign low_address = grid_address[3:0] + 4'(carry);
    assign x = {1'b0, low_address[1:0], 1'b0} + {2'd0, low_address[1:0]} + {2'd0, column};
    assign y = {1'b0, low_address[3:2], 1'b0} + {2'd0, low_address[3:2]} + {2'd0, row};

    // x = 0 or 11 and y = 0 or 11, read from the address and the bank without the sums
    assign x_edge = ((low_address[1:0] == 2'd0) && (column == 2'd0))
                 || ((low_address[1:0] == 2'd3) && (column == 2'd2));
    assign y_edge = ((low_address[3:2] == 2'd0) && (row == 2'd0))
                 || ((low_address[3:2] == 2'd3) && (row == 2'd2));

    // The one-hot positions are decoded from the address and the bank without the sums.
    for (genvar step = 0; step < 3; step++) begin : g_select
      for (genvar block = 0; block < 4; block++) begin : g_block
        assign word_x_select[12*word + 3*block + step] =
            (low_address[1:0] == 2'(block)) && (column == 2'(step));
        assign word_y_select[12*word + 3*block + step] =
            (low_address[3:2] == 2'(block)) && (row == 2'(step));
      end
    end

    assign lane_x[8*word+3:8*word] = x;
    assign lane_x[8*word+7:8*word+4] = x;
    assign lane_y[8*word+3:8*word] = y;
    assign lane_y[8*word+7:8*word+4] = y;
    assign lane_z[8*word+3:8*word] = {grid_address[6:4], 1'b0};
    assign lane_z[8*word+7:8*word+4] = {grid_address[6:4], 1'b1};
    assign lane_halo[2*word] = x_edge || y_edge || (grid_address[6:4] == 3'd0);
    assign lane_halo[2*word+1] = x_edge || y_edge || (grid_address[6:4] == 3'd7);
  end

endmodule
