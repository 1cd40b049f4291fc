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

  // The bypass is kept as a net of its own, so that synthesis cannot fold it into the logic
  // behind it; with test_mode held low the raw reset then reaches nothing but the two stages.
  (* keep *) logic bypassed;

  assign bypassed = test_mode ? reset_n_in : second;
  assign reset_n_out = bypassed;

endmodule
