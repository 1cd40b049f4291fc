// Small first-in first-out queue of registers with a registered count.
module ghost_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic [1:0]       count
);

  // The two-bit pointers and count hold at most three entries.
  if (DEPTH < 1 || DEPTH > 3) begin : g_depth_unsupported
    ghost_fifo_depth_must_be_one_to_three u_stop ();
  end

  localparam logic [1:0] LAST = 2'(DEPTH - 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [1:0]                  write_pointer;
  logic [1:0]                  read_pointer;

  assign head_valid = count != 2'd0;
  always_comb begin
    head = entry[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (read_pointer == 2'(index)) begin
        head = entry[index];
      end
    end
  end

  // Each entry has a clock gate of its own, so that holding it costs no select.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] held;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_pointer == 2'(index)),
      .force_open (!rst_n),
      .scan_en    (scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= push_data;
    end

    assign entry[index] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? 2'd0 : read_pointer + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 2'd1;
      end else if (pop && !push) begin
        count <= count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count == 2'(DEPTH)));
      assert (!(pop && count == 2'd0));
    end
  end

endmodule
