// Round-robin dispatch of router work to the four partitions.
module partition_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // from the level router
  input  logic         dispatch_particle,
  input  logic         dispatch_close,     // to every partition at once
  input  logic [66:0]  dispatch_data,
  output logic         room_any,
  output logic         room_all,

  // to the partitions, partition k in bits of slice k
  output logic [3:0]   particle_valid,
  input  logic [3:0]   particle_ready,
  output logic [267:0] particle_data
);

  // Each partition gets a two-entry buffer whose output register is the router output
  // register, and whose registered ready keeps the partitions' ready off the router stall.
  logic [3:0] room;
  logic [3:0] write;
  logic [3:0] select;
  logic [1:0] pointer;
  logic [1:0] selected;

  for (genvar k = 0; k < 4; k++) begin : g_partition
    skid_buffer #(
      .WIDTH (67)
    ) u_output_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (write[k]),
      .in_ready  (room[k]),
      .in_data   (dispatch_data),
      .out_valid (particle_valid[k]),
      .out_ready (particle_ready[k]),
      .out_data  (particle_data[67*k+66:67*k])
    );
  end

  assign room_any = |room;
  assign room_all = &room;

  // first partition with room from the pointer on, the fourth when none of the others has room
  logic [2:0] rotated;
  logic [1:0] offset;

  always_comb begin
    case (pointer)
      2'd0: rotated = room[2:0];
      2'd1: rotated = room[3:1];
      2'd2: rotated = {room[0], room[3:2]};
      default: rotated = {room[1:0], room[3]};
    endcase
  end

  always_comb begin
    if (rotated[0]) begin
      offset = 2'd0;
    end else if (rotated[1]) begin
      offset = 2'd1;
    end else if (rotated[2]) begin
      offset = 2'd2;
    end else begin
      offset = 2'd3;
    end
  end

  assign selected = pointer + offset;
  assign select = 4'b0001 << selected;

  assign write = {4{dispatch_close}} | ({4{dispatch_particle}} & select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else if (dispatch_particle) begin
      pointer <= selected + 2'd1;
    end
  end

endmodule
