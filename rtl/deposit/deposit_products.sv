// Weight products: wxy for the nine columns and wzq for one plane a cycle, over two stages.
module deposit_products (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic [2:0]            plane,            // one-hot plane at stage 2: -1, +1, 0
  input  logic [2:0]            plane_held,       // plane of the stage 2 registers
  input  logic [2:0][2:0][15:0] weight,           // [axis][k + 1]
  input  logic [23:0]           charge,

  output logic [2:0][2:0][15:0] wxy,              // [j + 1][i + 1]
  output logic signed [23:0]    wzq,
  output logic [23:0]           charge_held
);

  logic [15:0] x_minus;
  logic [15:0] x_centre;
  logic [15:0] x_plus;
  logic [15:0] y_minus;
  logic [15:0] y_centre;
  logic [15:0] y_plus;

  assign {x_plus, x_centre, x_minus} = weight[0];
  assign {y_plus, y_centre, y_minus} = weight[1];

  // STAGE 2 GATES
  logic corner_clk;
  logic plane_clk;

  clock_gate u_corner_gate (
    .clk        (clk),
    .enable     (plane[0]),
    .force_open (!reset_n),
    .scan_en    (scan_en),
    .gated_clk  (corner_clk)
  );

  clock_gate u_plane_gate (
    .clk        (clk),
    .enable     (|plane),
    .force_open (!reset_n),
    .scan_en    (scan_en),
    .gated_clk  (plane_clk)
  );

  // CORNER PRODUCTS
  // Only the four products of the side weights are multiplied. The other five follow
  // exactly, modulo 2^32, from w(0) = 65536 - w(-1) - w(+1) on each axis.
  logic [1:0][1:0][15:0] corner_x;                // [i][j], 0 is -1 and 1 is +1
  logic [1:0][1:0][15:0] corner_y;
  logic [1:0][1:0][23:0] low;
  logic [1:0][1:0][23:0] high;
  logic [15:0]           x_side_plus;
  logic [15:0]           x_side_minus;
  logic [15:0]           y_side_plus;
  logic [15:0]           y_side_minus;
  logic [15:0]           centre_sum;

  for (genvar i = 0; i < 2; i++) begin : g_corner_i
    for (genvar j = 0; j < 2; j++) begin : g_corner_j
      assign corner_x[i][j] = i ? x_plus : x_minus;
      assign corner_y[i][j] = j ? y_plus : y_minus;

      always_ff @(posedge corner_clk) begin
        low[i][j] <= 24'(corner_x[i][j]) * 24'(corner_y[i][j][7:0]);
        high[i][j] <= 24'(corner_x[i][j]) * 24'(corner_y[i][j][15:8]);
      end
    end
  end

  always_ff @(posedge corner_clk) begin
    x_side_plus <= x_plus;
    x_side_minus <= x_minus;
    y_side_plus <= y_plus;
    y_side_minus <= y_minus;
    centre_sum <= x_centre + y_centre;
  end

  // PLANE PRODUCT
  logic [15:0]        z_weight;
  logic [27:0]        z_low;
  logic signed [27:0] z_high;

  assign z_weight = ({16{plane[0]}} & weight[2][0])
                  | ({16{plane[1]}} & weight[2][2])
                  | ({16{plane[2]}} & weight[2][1]);

  always_ff @(posedge plane_clk) begin
    z_low <= 28'(z_weight) * 28'(charge[11:0]);
    z_high <= 28'($signed({1'b0, z_weight})) * 28'($signed(charge[23:12]));
  end

  // STAGE 3 GATES
  logic column_clk;
  logic charge_clk;

  clock_gate u_column_gate (
    .clk        (clk),
    .enable     (plane_held[0]),
    .force_open (!reset_n),
    .scan_en    (scan_en),
    .gated_clk  (column_clk)
  );

  clock_gate u_charge_gate (
    .clk        (clk),
    .enable     (|plane_held),
    .force_open (!reset_n),
    .scan_en    (scan_en),
    .gated_clk  (charge_clk)
  );

  // WXY SUMS
  // Each sum is written out from the partial products, so that it maps to one adder tree.
  // Bits 15:0 only carry the rounding.
  logic [1:0][1:0][31:0] partial_low;
  logic [1:0][1:0][31:0] partial_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][2:0][31:0] product;                 // [j + 1][i + 1]
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 0; i < 2; i++) begin : g_sum_i
    for (genvar j = 0; j < 2; j++) begin : g_sum_j
      assign partial_low[i][j] = {8'd0, low[i][j]};
      assign partial_high[i][j] = {high[i][j], 8'd0};
      assign product[2*j][2*i] = partial_low[i][j] + partial_high[i][j] + 32'd32768;
    end
  end

  assign product[1][2] = {x_side_plus, 16'd0} + 32'd32768
                       - partial_low[1][0] - partial_high[1][0]
                       - partial_low[1][1] - partial_high[1][1];
  assign product[1][0] = {x_side_minus, 16'd0} + 32'd32768
                       - partial_low[0][0] - partial_high[0][0]
                       - partial_low[0][1] - partial_high[0][1];
  assign product[2][1] = {y_side_plus, 16'd0} + 32'd32768
                       - partial_low[0][1] - partial_high[0][1]
                       - partial_low[1][1] - partial_high[1][1];
  assign product[0][1] = {y_side_minus, 16'd0} + 32'd32768
                       - partial_low[0][0] - partial_high[0][0]
                       - partial_low[1][0] - partial_high[1][0];
  assign product[1][1] = {centre_sum, 16'd0} + 32'd32768
                       + partial_low[0][0] + partial_high[0][0]
                       + partial_low[0][1] + partial_high[0][1]
                       + partial_low[1][0] + partial_high[1][0]
                       + partial_low[1][1] + partial_high[1][1];

  for (genvar j = 0; j < 3; j++) begin : g_wxy_j
    for (genvar i = 0; i < 3; i++) begin : g_wxy_i
      always_ff @(posedge column_clk) begin
        wxy[j][i] <= product[j][i][31:16];
      end
    end
  end

  always_ff @(posedge column_clk) begin
    charge_held <= charge;
  end

  // WZQ
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] z_sum;                             // bits 15:0 only carry the rounding
  /* verilator lint_on UNUSEDSIGNAL */

  assign z_sum = {z_high, 12'd0} + {12'd0, z_low} + 40'd32768;

  always_ff @(posedge charge_clk) begin
    wzq <= z_sum[39:16];
  end

endmodule
