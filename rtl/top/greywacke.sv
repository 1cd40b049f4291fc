// Top level of the TSC charge assignment engine with its four deposit partitions.
module greywacke (
  input  logic         clk,
  input  logic         rst_n,

  // particles, west edge
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  // records, east edge
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_first,
  output logic         out_last,

  // AXI4-Lite, north edge
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axi_awprot,      // protection is ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,           // bits 19:16 wait for the top chains
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic axi_reset_n;
  logic unit_rst_n;

  reset_synchronizer u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n)
  );

  // The east band has a synchronizer of its own on the same reset, for the drain merge, the
  // ghost unit and the record port, so that no reset path crosses the die in one cycle. Both
  // release on the same clock edge.
  logic drain_rst_n;

  reset_synchronizer u_drain_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (drain_rst_n)
  );

  reset_synchronizer u_axi_reset_sync (
    .clk         (axi_clk),
    .reset_n_in  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (axi_reset_n)
  );

  // registered copy for the partitions
  always_ff @(posedge clk) begin
    unit_rst_n <= core_rst_n;
  end

  // INGRESS BUFFER
  // The buffer is held in reset until the partitions and the ghost unit have cleared their
  // banks and the configuration is loaded, so in_ready needs no gate besides the reset.
  logic         core_ready;
  logic         ingress_ready;
  logic         particle_valid;
  logic         particle_take;
  logic [127:0] particle;

  skid_buffer #(
    .WIDTH (128)
  ) u_ingress_buffer (
    .clk       (clk),
    .rst_n     (core_ready),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (ingress_ready),
    .in_data   (in_data),
    .out_valid (particle_valid),
    .out_ready (particle_take),
    .out_data  (particle)
  );

  assign in_ready = ingress_ready & core_rst_n;

  // LEVEL ROUTER
  logic [59:0]  origin;
  logic [26:0]  fine_offset;
  logic [7:0]   box_enable;
  logic [215:0] box_lo;
  logic [215:0] box_hi;
  logic         load_config;
  logic         frame_idle;
  logic         frame_done;
  logic         room_any;
  logic         room_all;
  logic         dispatch_particle;
  logic         dispatch_close;
  logic [66:0]  dispatch_data;
  logic         queue_room;
  logic         queue_push;
  logic         queue_frame_end;
  logic         queue_level;
  logic [2:0]   queue_patch;
  logic [29:0]  queue_origin;
  logic [31:0]  drop_count;

  level_router u_level_router (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .in_valid          (particle_valid),
    .in_ready          (particle_take),
    .in_data           (particle),
    .origin            (origin),
    .fine_offset       (fine_offset),
    .box_enable        (box_enable),
    .box_lo            (box_lo),
    .box_hi            (box_hi),
    .load_config       (load_config),
    .frame_idle        (frame_idle),
    .frame_done        (frame_done),
    .room_any          (room_any),
    .room_all          (room_all),
    .dispatch_particle (dispatch_particle),
    .dispatch_close    (dispatch_close),
    .dispatch_data     (dispatch_data),
    .queue_room        (queue_room),
    .queue_push        (queue_push),
    .queue_frame_end   (queue_frame_end),
    .queue_level       (queue_level),
    .queue_patch       (queue_patch),
    .queue_origin      (queue_origin),
    .drop_count        (drop_count)
  );

  // PARTITION DISPATCH
  logic [3:0]   partition_valid;
  logic [3:0]   partition_ready;
  logic [267:0] partition_data;

  partition_dispatch u_partition_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .dispatch_particle (dispatch_particle),
    .dispatch_close    (dispatch_close),
    .dispatch_data     (dispatch_data),
    .room_any          (room_any),
    .room_all          (room_all),
    .particle_valid    (partition_valid),
    .particle_ready    (partition_ready),
    .particle_data     (partition_data)
  );

  // PARTITIONS
  // Chains run u_deposit0 to u_deposit1 (north) and u_deposit2 to u_deposit3 (south). The
  // heads receive an endless stream of zero beats.
  logic [3:0]         drain_valid;
  logic [3:0]         drain_ready;
  logic [3:0][255:0]  drain_data;
  logic [3:0]         drain_last;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]         head_drain_ready;   // the zero stream needs no handshake
  /* verilator lint_on UNUSEDSIGNAL */

  deposit u_deposit0 (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .particle_valid  (partition_valid[0]),
    .particle_ready  (partition_ready[0]),
    .particle_data   (partition_data[66:0]),
    .drain_in_valid  (1'b1),
    .drain_in_ready  (head_drain_ready[0]),
    .drain_in_data   (256'd0),
    .drain_in_last   (1'b0),
    .drain_out_valid (drain_valid[0]),
    .drain_out_ready (drain_ready[0]),
    .drain_out_data  (drain_data[0]),
    .drain_out_last  (drain_last[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  deposit u_deposit1 (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .particle_valid  (partition_valid[1]),
    .particle_ready  (partition_ready[1]),
    .particle_data   (partition_data[133:67]),
    .drain_in_valid  (drain_valid[0]),
    .drain_in_ready  (drain_ready[0]),
    .drain_in_data   (drain_data[0]),
    .drain_in_last   (drain_last[0]),
    .drain_out_valid (drain_valid[1]),
    .drain_out_ready (drain_ready[1]),
    .drain_out_data  (drain_data[1]),
    .drain_out_last  (drain_last[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  deposit u_deposit2 (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .particle_valid  (partition_valid[2]),
    .particle_ready  (partition_ready[2]),
    .particle_data   (partition_data[200:134]),
    .drain_in_valid  (1'b1),
    .drain_in_ready  (head_drain_ready[1]),
    .drain_in_data   (256'd0),
    .drain_in_last   (1'b0),
    .drain_out_valid (drain_valid[2]),
    .drain_out_ready (drain_ready[2]),
    .drain_out_data  (drain_data[2]),
    .drain_out_last  (drain_last[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  deposit u_deposit3 (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .particle_valid  (partition_valid[3]),
    .particle_ready  (partition_ready[3]),
    .particle_data   (partition_data[267:201]),
    .drain_in_valid  (drain_valid[2]),
    .drain_in_ready  (drain_ready[2]),
    .drain_in_data   (drain_data[2]),
    .drain_in_last   (drain_last[2]),
    .drain_out_valid (drain_valid[3]),
    .drain_out_ready (drain_ready[3]),
    .drain_out_data  (drain_data[3]),
    .drain_out_last  (drain_last[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // top chains are stitched after synthesis
  assign scan_out[19:16] = 4'd0;

  // DRAIN MERGE
  logic         tile_valid;
  logic         tile_ready;
  logic         tile_frame_end;
  logic [255:0] tile_data;
  logic [8:0]   tile_beat;
  logic         tile_level;
  logic [2:0]   tile_patch;
  logic [9:0]   tile_origin_x;
  logic [9:0]   tile_origin_y;
  logic [9:0]   tile_origin_z;

  drain_merge u_drain_merge (
    .clk            (clk),
    .rst_n          (drain_rst_n),
    .scan_en        (scan_en),
    .push           (queue_push),
    .push_frame_end (queue_frame_end),
    .push_level     (queue_level),
    .push_patch     (queue_patch),
    .push_origin    (queue_origin),
    .queue_room     (queue_room),
    .north_valid    (drain_valid[1]),
    .north_ready    (drain_ready[1]),
    .north_data     (drain_data[1]),
    .north_last     (drain_last[1]),
    .south_valid    (drain_valid[3]),
    .south_ready    (drain_ready[3]),
    .south_data     (drain_data[3]),
    .south_last     (drain_last[3]),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_frame_end (tile_frame_end),
    .tile_data      (tile_data),
    .tile_beat      (tile_beat),
    .tile_level     (tile_level),
    .tile_patch     (tile_patch),
    .tile_origin_x  (tile_origin_x),
    .tile_origin_y  (tile_origin_y),
    .tile_origin_z  (tile_origin_z)
  );

  // GHOST UNIT AND FORMATTER
  logic        record_valid;
  logic [31:0] frame_count;
  logic        ghost_ready;

  // The ghost unit takes a synchronizer's output, which asserts at once, so that none of its
  // registers is judged before its reset has acted.
  ghost_formatter u_ghost_formatter (
    .clk            (clk),
    .rst_n          (drain_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_frame_end (tile_frame_end),
    .tile_data      (tile_data),
    .tile_beat      (tile_beat),
    .tile_level     (tile_level),
    .tile_patch     (tile_patch),
    .tile_origin_x  (tile_origin_x),
    .tile_origin_y  (tile_origin_y),
    .tile_origin_z  (tile_origin_z),
    .fine_offset    (fine_offset),
    .box_enable     (box_enable),
    .box_lo         (box_lo),
    .box_hi         (box_hi),
    .out_valid      (record_valid),
    .out_ready      (out_ready & drain_rst_n),
    .out_data       (out_data),
    .out_first      (out_first),
    .out_last       (out_last),
    .frame_done     (frame_done),
    .frame_count    (frame_count),
    .ready          (ghost_ready)
  );

  assign out_valid = record_valid & drain_rst_n;

  // WORKING CONFIGURATION
  logic         commit_toggle;
  logic         commit_pending;
  logic         frame_toggle;
  logic [59:0]  committed_origin;
  logic [26:0]  committed_fine_offset;
  logic [7:0]   committed_box_enable;
  logic [215:0] committed_box_lo;
  logic [215:0] committed_box_hi;

  working_config u_working_config (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .axi_rst_n             (axi_reset_n),
    .unit_rst_n            (unit_rst_n),
    .partition_ready       (partition_ready),
    .ghost_ready           (ghost_ready),
    .core_ready            (core_ready),
    .commit_toggle         (commit_toggle),
    .committed_origin      (committed_origin),
    .committed_fine_offset (committed_fine_offset),
    .committed_box_enable  (committed_box_enable),
    .committed_box_lo      (committed_box_lo),
    .committed_box_hi      (committed_box_hi),
    .commit_pending        (commit_pending),
    .frame_idle            (frame_idle),
    .frame_done            (frame_done),
    .frame_toggle          (frame_toggle),
    .load_config           (load_config),
    .origin                (origin),
    .fine_offset           (fine_offset),
    .box_enable            (box_enable),
    .box_lo                (box_lo),
    .box_hi                (box_hi)
  );

  // REGISTER BLOCK
  logic awready;
  logic wready;
  logic bvalid;
  logic arready;
  logic rvalid;

  register_block u_register_block (
    .axi_clk               (axi_clk),
    .axi_rst_n             (axi_reset_n),
    .core_rst_n            (core_rst_n),
    .awvalid               (s_axi_awvalid),
    .awready               (awready),
    .awaddr                (s_axi_awaddr),
    .wvalid                (s_axi_wvalid),
    .wready                (wready),
    .wdata                 (s_axi_wdata),
    .wstrb                 (s_axi_wstrb),
    .bvalid                (bvalid),
    .bready                (s_axi_bready),
    .arvalid               (s_axi_arvalid),
    .arready               (arready),
    .araddr                (s_axi_araddr),
    .rvalid                (rvalid),
    .rready                (s_axi_rready),
    .rdata                 (s_axi_rdata),
    .core_ready            (core_ready),
    .commit_pending        (commit_pending),
    .frame_toggle          (frame_toggle),
    .frame_count           (frame_count),
    .drop_count            (drop_count),
    .commit_toggle         (commit_toggle),
    .committed_origin      (committed_origin),
    .committed_fine_offset (committed_fine_offset),
    .committed_box_enable  (committed_box_enable),
    .committed_box_lo      (committed_box_lo),
    .committed_box_hi      (committed_box_hi)
  );

  // Every ready and valid falls as soon as its domain's reset is asserted.
  assign s_axi_awready = awready & axi_reset_n;
  assign s_axi_wready = wready & axi_reset_n;
  assign s_axi_bvalid = bvalid & axi_reset_n;
  assign s_axi_arready = arready & axi_reset_n;
  assign s_axi_rvalid = rvalid & axi_reset_n;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

endmodule
