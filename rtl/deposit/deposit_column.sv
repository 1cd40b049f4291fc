// Multiplier column: one deposit wxy * wzq a cycle, split over two stages.
module deposit_column (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               load,               // a plane enters the column
  input  logic [15:0]        wxy,
  input  logic signed [23:0] wzq,
  output logic [23:0]        deposit             // rounded product, one stage after load
);

  logic column_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (load),
    .force_open (!reset_n),
    .scan_en    (scan_en),
    .gated_clk  (column_clk)
  );

  // PARTIAL PRODUCTS
  logic [27:0]        low;
  logic signed [27:0] high;

  always_ff @(posedge column_clk) begin
    low <= 28'(wxy) * 28'(wzq[11:0]);
    high <= 28'($signed({1'b0, wxy})) * 28'($signed(wzq[23:12]));
  end

  // ROUNDED SUM
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] sum;                               // bits 15:0 only carry the rounding
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum = {high, 12'd0} + {12'd0, low} + 40'd32768;
  assign deposit = sum[39:16];

endmodule
