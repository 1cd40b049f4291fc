// Scatter record builder: gathers up to seven cells of one level and patch, a few a cycle.
module ghost_record #(
  parameter int INPUTS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // items of the step
  input  logic [3:0]              key,               // level and patch of the items
  input  logic [INPUTS-1:0]       item_valid,
  input  logic [INPUTS-1:0][29:0] item_address,      // x 29:20, y 19:10, z 9:0
  input  logic [INPUTS-1:0][31:0] item_value,
  output logic                    fits,
  input  logic                    commit,            // the step goes ahead in every builder
  input  logic                    flush,             // close a record that is not full

  // closed record: key, count, seven addresses, seven values
  output logic                    closed,
  output logic [440:0]            record,
  input  logic                    moved,
  output logic                    empty
);

  logic [2:0]       count;
  logic [3:0]       held_key;
  logic [6:0][29:0] address;
  logic [6:0][31:0] value;

  // ITEM POSITIONS
  logic [INPUTS-1:0][3:0] position;
  logic [3:0]             total;
  logic                   wanted;

  always_comb begin
    total = {1'b0, count};
    for (int item = 0; item < INPUTS; item++) begin
      position[item] = total;
      total = total + 4'(item_valid[item]);
    end
  end

  assign wanted = |item_valid;
  assign fits = !wanted || (!closed && ((count == 3'd0) || (held_key == key)) && (total <= 4'd7));

  // A step that does not fit closes the record, and its items open the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      closed <= 1'b0;
    end else if (moved) begin
      count <= 3'd0;
      closed <= 1'b0;
    end else if (commit && wanted && fits) begin
      count <= total[2:0];
      closed <= total == 4'd7;
    end else if (count != 3'd0 && ((wanted && !fits) || flush)) begin
      closed <= 1'b1;
    end
  end

  logic insert;

  assign insert = commit && wanted && fits;

  always_ff @(posedge clk) begin
    if (insert) begin
      held_key <= key;
    end
  end

  // Each lane has a clock gate of its own and takes the last item that lands on it.
  for (genvar lane = 0; lane < 7; lane++) begin : g_lane
    logic [INPUTS-1:0] lands;
    logic              lane_clk;
    logic [29:0]       lane_address;
    logic [31:0]       lane_value;
    logic [29:0]       held_address;
    logic [31:0]       held_value;

    always_comb begin
      lane_address = item_address[0];
      lane_value = item_value[0];
      for (int item = 0; item < INPUTS; item++) begin
        lands[item] = item_valid[item] && position[item] == 4'(lane);
        if (lands[item]) begin
          lane_address = item_address[item];
          lane_value = item_value[item];
        end
      end
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     (insert && (|lands)),
      .force_open (!rst_n),
      .scan_en    (scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      held_address <= lane_address;
      held_value <= lane_value;
    end

    assign address[lane] = held_address;
    assign value[lane] = held_value;
  end

  assign record = {held_key, count, address, value};
  assign empty = count == 3'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(moved && !closed));
    end
  end

endmodule
