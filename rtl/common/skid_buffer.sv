// Two-entry skid buffer whose input ready comes straight from a register.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic             skid_next;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             advance;
  logic             main_load;
  logic             main_clk;
  logic             skid_clk;

  assign accept = in_valid & in_ready;
  assign advance = out_ready | !out_valid;
  assign main_load = advance & (skid_valid | in_valid);

  always_comb begin
    skid_next = skid_valid;
    if (advance) begin
      skid_next = 1'b0;
    end else if (accept) begin
      skid_next = 1'b1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_next;
      in_ready <= !skid_next;
    end
  end

  // DATA
  clock_gate u_main_gate (
    .clk        (clk),
    .enable     (main_load),
    .force_open (!rst_n),
    .scan_en    (scan_en),
    .gated_clk  (main_clk)
  );

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (accept),
    .force_open (!rst_n),
    .scan_en    (scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
