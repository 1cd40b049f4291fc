// AXI4-Lite register block on axi_clk with the shadow and committed configuration.
module register_block (
  input  logic         axi_clk,
  input  logic         axi_rst_n,          // synchronized AXI reset
  input  logic         core_rst_n,         // synchronized core reset, seen as a level

  // AXI4-Lite slave, ready and valid before the reset gating
  input  logic         awvalid,
  output logic         awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  awaddr,            // byte address, bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         wvalid,
  output logic         wready,
  input  logic [31:0]  wdata,
  input  logic [3:0]   wstrb,
  output logic         bvalid,
  input  logic         bready,
  input  logic         arvalid,
  output logic         arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         rvalid,
  input  logic         rready,
  output logic [31:0]  rdata,

  // core state, read as levels
  input  logic         core_ready,
  input  logic         commit_pending,
  input  logic         frame_toggle,
  input  logic [31:0]  frame_count,
  input  logic [31:0]  drop_count,

  // to the core
  output logic         commit_toggle,
  output logic [59:0]  committed_origin,
  output logic [26:0]  committed_fine_offset,
  output logic [7:0]   committed_box_enable,
  output logic [215:0] committed_box_lo,
  output logic [215:0] committed_box_hi
);

  // word indices
  localparam int CONTROL = 0;
  localparam int STATUS = 1;
  localparam int FRAME_COUNT = 2;
  localparam int DROP_COUNT = 3;
  localparam int ORIGIN_X = 4;
  localparam int FINE_OFFSET = 7;
  localparam int BOX_FIRST = 8;
  localparam int REGISTERS = 24;

  // SHADOW REGISTERS
  logic [59:0]  origin;
  logic [26:0]  fine_offset;
  logic [7:0]   box_enable;
  logic [215:0] box_lo;
  logic [215:0] box_hi;
  logic         frame_done_flag;

  // READ VIEW
  logic [REGISTERS-1:0][31:0] view;

  always_comb begin
    view = '0;
    view[STATUS] = {29'd0, frame_done_flag, core_ready, commit_pending};
    view[FRAME_COUNT] = frame_count;
    view[DROP_COUNT] = drop_count;
    for (int a = 0; a < 3; a++) begin
      view[ORIGIN_X + a] = {12'd0, origin[20*a+:20]};
    end
    view[FINE_OFFSET] = {5'd0, fine_offset};
    for (int p = 0; p < 8; p++) begin
      view[BOX_FIRST + 2*p] = {box_enable[p], 4'd0, box_lo[27*p+:27]};
      view[BOX_FIRST + 2*p+1] = {5'd0, box_hi[27*p+:27]};
    end
  end

  // WRITE CHANNELS
  // Address and data are held until both have arrived, and a new write waits for the response.
  logic        address_held;
  logic        data_held;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_fire;

  assign awready = ~address_held & ~bvalid;
  assign wready = ~data_held & ~bvalid;
  assign write_fire = address_held & data_held;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      if (write_fire) begin
        address_held <= 1'b0;
      end else if (awvalid && awready) begin
        address_held <= 1'b1;
      end
      if (write_fire) begin
        data_held <= 1'b0;
      end else if (wvalid && wready) begin
        data_held <= 1'b1;
      end
      if (write_fire) begin
        bvalid <= 1'b1;
      end else if (bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (awready) begin
      write_index <= awaddr[11:2];
    end
    if (wready) begin
      write_data <= wdata;
      write_strobe <= wstrb;
    end
  end

  // WRITE DECODE
  logic [31:0]                byte_mask;
  logic [REGISTERS-1:0]       write_select;
  logic [REGISTERS-1:0][31:0] merged;
  logic                       commit_write;
  logic                       frame_done_clear;

  for (genvar b = 0; b < 4; b++) begin : g_byte_mask
    assign byte_mask[8*b+7:8*b] = {8{write_strobe[b]}};
  end

  for (genvar r = 0; r < REGISTERS; r++) begin : g_write
    assign write_select[r] = write_fire & (write_index == 10'(r));
    assign merged[r] = (view[r] & ~byte_mask) | (write_data & byte_mask);
  end

  assign commit_write = write_select[CONTROL] & write_strobe[0] & write_data[0];
  assign frame_done_clear = write_select[STATUS] & write_strobe[0] & write_data[2];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      origin <= '0;
      fine_offset <= '0;
      box_enable <= '0;
      box_lo <= '0;
      box_hi <= '0;
    end else begin
      for (int a = 0; a < 3; a++) begin
        if (write_select[ORIGIN_X + a]) begin
          origin[20*a+:20] <= merged[ORIGIN_X + a][19:0];
        end
      end
      if (write_select[FINE_OFFSET]) begin
        fine_offset <= merged[FINE_OFFSET][26:0];
      end
      for (int p = 0; p < 8; p++) begin
        if (write_select[BOX_FIRST + 2*p]) begin
          box_enable[p] <= merged[BOX_FIRST + 2*p][31];
          box_lo[27*p+:27] <= merged[BOX_FIRST + 2*p][26:0];
        end
        if (write_select[BOX_FIRST + 2*p+1]) begin
          box_hi[27*p+:27] <= merged[BOX_FIRST + 2*p+1][26:0];
        end
      end
    end
  end

  // COMMITTED CONFIGURATION AND COMMIT TOGGLE
  // Cleared only while both resets are asserted, so a reset of one domain creates no event
  // and leaves the configuration that the core loads.
  logic both_in_reset;

  assign both_in_reset = ~axi_rst_n & ~core_rst_n;

  always_ff @(posedge axi_clk) begin
    if (both_in_reset) begin
      commit_toggle <= 1'b0;
      committed_origin <= '0;
      committed_fine_offset <= '0;
      committed_box_enable <= '0;
      committed_box_lo <= '0;
      committed_box_hi <= '0;
    end else if (commit_write) begin
      commit_toggle <= ~commit_toggle;
      committed_origin <= origin;
      committed_fine_offset <= fine_offset;
      committed_box_enable <= box_enable;
      committed_box_lo <= box_lo;
      committed_box_hi <= box_hi;
    end
  end

  // FRAME DONE DETECTOR
  // In reset the detector takes the toggle's next value, which is zero when the core is in
  // reset too, because the core clears the toggle on this same edge.
  logic frame_seen;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      frame_seen <= core_rst_n & frame_toggle;
      frame_done_flag <= 1'b0;
    end else begin
      frame_seen <= frame_toggle;
      if (frame_seen != frame_toggle) begin
        frame_done_flag <= 1'b1;
      end else if (frame_done_clear) begin
        frame_done_flag <= 1'b0;
      end
    end
  end

  // READ CHANNEL
  logic [9:0] read_index;

  assign arready = ~rvalid;
  assign read_index = araddr[11:2];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rvalid <= 1'b0;
    end else if (arvalid && arready) begin
      rvalid <= 1'b1;
    end else if (rready) begin
      rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (arvalid && arready) begin
      rdata <= (read_index < 10'(REGISTERS)) ? view[read_index[4:0]] : 32'd0;
    end
  end

endmodule
