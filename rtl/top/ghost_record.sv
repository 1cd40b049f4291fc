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

  // record: key, count, seven addresses, seven values
  output logic                    request,           // the record must leave first
  output logic [440:0]            record,
  input  logic                    moved,             // the record leaves this cycle
  output logic                    empty
);

  logic [2:0]       count;
  logic             closed;
  logic [3:0]       held_key;
  logic [6:0][29:0] address;
  logic [6:0][31:0] value;

  // ITEM POSITIONS
  // A record that leaves in this cycle makes room at once, so the items then start at lane 0.
  logic [INPUTS-1:0][3:0] position;
  logic [3:0]             total;
  logic [3:0]             base;
  logic                   wanted;
  logic                   in_place;

  assign base = moved ? 4'd0 : {1'b0, count};

  always_comb begin
    total = {1'b0, count};
    for (int item = 0; item < INPUTS; item++) begin
      position[item] = base + (total - {1'b0, count});
      total = total + 4'(item_valid[item]);
    end
  end

  assign wanted = |item_valid;
  assign in_place = !closed && ((count == 3'd0) || (held_key == key)) && (total <= 4'd7);
  assign request = closed || (wanted && !in_place);
  assign fits = !wanted || in_place || moved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      closed <= 1'b0;
    end else if (moved) begin
      count <= (commit && wanted) ? 3'(total - {1'b0, count}) : 3'd0;
      closed <= 1'b0;
    end else if (commit && wanted && in_place) begin
      count <= total[2:0];
      closed <= total == 4'd7;
    end else if (count != 3'd0 && flush) begin
      closed <= 1'b1;
    end
  end

  logic insert;

  assign insert = commit && wanted && (in_place || moved);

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
      assert (!(moved && !request));
    end
  end

endmodule
