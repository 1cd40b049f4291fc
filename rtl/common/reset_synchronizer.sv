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

  // Bypass for test. A low reset_n_in clears both stages at once, so this equals
  // test_mode ? reset_n_in : second, without a mux whose synthesis lets the raw reset
  // reach the logic behind it while test_mode is low.
  assign reset_n_out = second | (test_mode & reset_n_in);

endmodule
