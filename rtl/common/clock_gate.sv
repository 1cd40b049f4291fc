// Clock gate wrapper around the kit's integrated clock gate cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_open,      // domain in reset
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | force_open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
