// Remainder stage: the centre deposit of plane 0 is the charge minus the other 26.
module deposit_remainder (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic [2:0]            plane,            // one-hot plane of value_in: -1, +1, 0
  input  logic [2:0]            x_rotate,         // one-hot ox mod 3
  input  logic [23:0]           charge,
  input  logic [2:0][2:0][23:0] value_in,         // [j + 1][bank x]
  output logic [2:0][2:0][23:0] value_out
);

  logic stage_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (|plane),
    .force_open (!reset_n),
    .scan_en    (scan_en),
    .gated_clk  (stage_clk)
  );

  // CENTRE POSITION
  // Column (0, 0) sits in row j = 0 and bank column (ox + 1) mod 3 after the x rotation.
  logic [2:0] centre;

  assign centre = {3{plane[2]}} & {x_rotate[1], x_rotate[0], x_rotate[2]};

  // RUNNING SUM
  // Sums are taken modulo 2^24. The true centre deposit fits in 24 bits, so the wrap of
  // the partial sums does no harm.
  logic [23:0]           running;
  logic [23:0]           start;
  logic [23:0]           remainder;
  logic [2:0][2:0][23:0] counted;

  for (genvar j = 0; j < 3; j++) begin : g_count_j
    for (genvar x = 0; x < 3; x++) begin : g_count_x
      if (j == 1) begin : g_centre_row
        assign counted[j][x] = centre[x] ? 24'd0 : value_in[j][x];
      end else begin : g_side_row
        assign counted[j][x] = value_in[j][x];
      end
    end
  end

  assign start = plane[0] ? charge : running;
  assign remainder = start - counted[0][0] - counted[0][1] - counted[0][2]
                           - counted[1][0] - counted[1][1] - counted[1][2]
                           - counted[2][0] - counted[2][1] - counted[2][2];

  always_ff @(posedge stage_clk) begin
    running <= remainder;
  end

  // OUTPUT
  for (genvar j = 0; j < 3; j++) begin : g_out_j
    for (genvar x = 0; x < 3; x++) begin : g_out_x
      if (j == 1) begin : g_centre_row
        always_ff @(posedge stage_clk) begin
          value_out[j][x] <= centre[x] ? remainder : value_in[j][x];
        end
      end else begin : g_side_row
        always_ff @(posedge stage_clk) begin
          value_out[j][x] <= value_in[j][x];
        end
      end
    end
  end

endmodule
