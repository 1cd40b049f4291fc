// Weight unit stage: the three TSC weights of each axis and the decoded cell offsets.
module deposit_weights (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  load,             // particle issued
  input  logic [65:0]           particle,         // particle word without the close bit

  output logic [2:0][2:0][15:0] weight,           // [axis][k + 1], axis 0 is x
  output logic [23:0]           charge,
  output logic [2:0]            x_rotate,         // one-hot ox mod 3
  output logic [2:0]            y_rotate,         // one-hot oy mod 3
  output logic [1:0]            x_base,           // ox / 3
  output logic [1:0]            y_base,           // oy / 3
  output logic [3:0]            z_offset
);

  logic weight_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (load),
    .force_open (!reset_n),
    .scan_en    (scan_en),
    .gated_clk  (weight_clk)
  );

  // AXIS WEIGHTS
  // w(-1) and w(0) follow from w(+1) without a second square: (1024 - F)^2 differs from
  // F^2 by a multiple of 32, so the floor of the shift passes through the difference.
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [9:0]  fraction;
    logic [15:0] plus;
    logic [15:0] minus;
    logic [15:0] centre;

    assign fraction = particle[10*axis +: 10];
    assign plus = 16'((20'(fraction) * 20'(fraction) + 20'd16) >> 5);
    assign minus = plus + 16'd32768 - {fraction, 6'd0};
    assign centre = 16'd32768 + {fraction, 6'd0} - {plus[14:0], 1'b0};

    always_ff @(posedge weight_clk) begin
      weight[axis] <= {plus, centre, minus};
    end
  end

  // CELL OFFSETS
  logic [3:0] x_offset;
  logic [3:0] y_offset;

  assign x_offset = particle[33:30];
  assign y_offset = particle[37:34];

  function automatic logic [4:0] split_by_three(input logic [3:0] offset);
    // {offset / 3, one-hot offset mod 3} for offsets 0 to 11
    case (offset)
      4'd0:    split_by_three = {2'd0, 3'b001};
      4'd1:    split_by_three = {2'd0, 3'b010};
      4'd2:    split_by_three = {2'd0, 3'b100};
      4'd3:    split_by_three = {2'd1, 3'b001};
      4'd4:    split_by_three = {2'd1, 3'b010};
      4'd5:    split_by_three = {2'd1, 3'b100};
      4'd6:    split_by_three = {2'd2, 3'b001};
      4'd7:    split_by_three = {2'd2, 3'b010};
      4'd8:    split_by_three = {2'd2, 3'b100};
      4'd9:    split_by_three = {2'd3, 3'b001};
      4'd10:   split_by_three = {2'd3, 3'b010};
      default: split_by_three = {2'd3, 3'b100};
    endcase
  endfunction

  always_ff @(posedge weight_clk) begin
    charge <= particle[65:42];
    {x_base, x_rotate} <= split_by_three(x_offset);
    {y_base, y_rotate} <= split_by_three(y_offset);
    z_offset <= particle[41:38];
  end

endmodule
