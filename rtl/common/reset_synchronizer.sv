// Reset synchronizer with asynchronous assertion and release after two clock edges.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,       // bypass for scan
  output logic reset_n_out
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  assign reset_n_out = test_mode ? reset_n_in : second;

endmodule
