// Core copy of the committed configuration, start-up after reset and the core end of both event crossings.
module working_config (
  input  logic         clk,
  input  logic         rst_n,              // synchronized core reset
  input  logic         axi_rst_n,          // synchronized AXI reset, seen as a level
  input  logic         unit_rst_n,         // registered copy given to the partitions

  // start-up
  input  logic [3:0]   partition_ready,
  input  logic         ghost_ready,
  output logic         core_ready,

  // committed configuration and commit toggle from the register block
  input  logic         commit_toggle,
  input  logic [59:0]  committed_origin,
  input  logic [26:0]  committed_fine_offset,
  input  logic [7:0]   committed_box_enable,
  input  logic [215:0] committed_box_lo,
  input  logic [215:0] committed_box_hi,
  output logic         commit_pending,

  // frame boundary
  input  logic         frame_idle,
  input  logic         frame_done,
  output logic         frame_toggle,
  output logic         load_config,

  // working copy
  output logic [59:0]  origin,
  output logic [26:0]  fine_offset,
  output logic [7:0]   box_enable,
  output logic [215:0] box_lo,
  output logic [215:0] box_hi
);

  // START-UP
  // Partitions and the ghost unit leave reset one cycle after the core, so their ready is
  // only believed once their own reset copy is high.
  logic [3:0] partition_seen;
  logic       ghost_seen;
  logic       startup_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_seen <= 4'd0;
      ghost_seen <= 1'b0;
      startup_done <= 1'b0;
    end else begin
      partition_seen <= partition_seen | (partition_ready & {4{unit_rst_n}});
      ghost_seen <= ghost_seen | (ghost_ready & unit_rst_n);
      startup_done <= (&partition_seen) & ghost_seen;
    end
  end

  // COMMIT DETECTOR
  // Edges are ignored in reset and for one cycle after, because a clear of the toggle by both
  // resets can land on the edge that releases the core. The load at the end of start-up
  // covers any commit made in that time.
  logic rst_delayed_n;
  logic commit_seen;
  logic commit_edge;

  always_ff @(posedge clk) begin
    rst_delayed_n <= rst_n;
    commit_seen <= commit_toggle;
  end

  assign commit_edge = commit_toggle ^ commit_seen;
  assign load_config = startup_done & frame_idle & (~core_ready | commit_pending);

  // A load takes the committed set as it stands, which already holds any commit whose edge
  // is seen in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_delayed_n) begin
      commit_pending <= 1'b0;
    end else if (load_config) begin
      commit_pending <= 1'b0;
    end else if (commit_edge) begin
      commit_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (load_config) begin
      core_ready <= 1'b1;
    end
  end

  // WORKING COPY
  always_ff @(posedge clk) begin
    if (load_config) begin
      origin <= committed_origin;
      fine_offset <= committed_fine_offset;
      box_enable <= committed_box_enable;
      box_lo <= committed_box_lo;
      box_hi <= committed_box_hi;
    end
  end

  // FRAME TOGGLE
  // Cleared only while both resets are asserted, so a reset of one domain creates no event.
  always_ff @(posedge clk) begin
    if (!rst_n && !axi_rst_n) begin
      frame_toggle <= 1'b0;
    end else if (rst_n && frame_done) begin
      frame_toggle <= ~frame_toggle;
    end
  end

endmodule
