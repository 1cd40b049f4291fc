`timescale 1ns/1ps

module four_state_tb;

  // CLOCKS
  // axi_clk toggles in the same step as the rising edge of clk, so it rises with every
  // other one of them and no divider flop races with the design.
  localparam realtime PERIOD = 0.952ns;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int   cycle = 0;

  initial begin
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN
  // Every input holds a known idle value from time zero. Everything inside starts at X.
  logic         rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;

  // Both resets fall just after time zero, ahead of the first clock edge, so that the
  // synchronizers' asynchronous clears see an edge from whatever state the design starts in.
  initial begin
    #0.001;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
  end
  logic         in_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_first;
  logic         out_last;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [19:0]  scan_out;

  greywacke dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       (128'd0),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_data      (out_data),
    .out_first     (out_first),
    .out_last      (out_last),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 9;
  localparam int RESET_CYCLES = 8;               // 4 axi_clk cycles for both resets together
  localparam int CHECK_CYCLES = 400;

  localparam string NAMES [CONTROLS] = '{
    "in_ready", "out_valid", "out_first", "out_last", "s_axi_awready", "s_axi_wready",
    "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"
  };

  // out_first and out_last are not gated by the reset, so they are checked from the release on
  localparam logic [CONTROLS-1:0] IN_RESET = 9'b111110011;

  logic [CONTROLS-1:0] controls;
  assign controls = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
                     out_last, out_first, out_valid, in_ready};

  // RUN
  // Both resets are asserted from time zero and released together at a falling edge of clk,
  // so the release never shares a step with a clock edge. The outputs are sampled at every
  // falling edge.
  int misses = 0;
  int first_miss = 0;
  int release_cycle = 0;
  bit released = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    release_cycle = cycle;
    released = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk);

    if (misses == 0) begin
      $display("FOURSTATE PASS: ready and valid known in reset, %0d control outputs for %0d cycles after release",
               CONTROLS, CHECK_CYCLES);
    end else begin
      $error("FOURSTATE FAIL: %0d unknown control values, the first at cycle %0d (release at %0d)",
             misses, first_miss, release_cycle);
    end
    $finish;
  end

  always @(negedge clk) begin
    for (int n = 0; n < CONTROLS; n++) begin
      if ((released || IN_RESET[n]) && $isunknown(controls[n])) begin
        if (misses == 0) first_miss = cycle;
        misses++;
        if (misses <= 10)
          $display("NOTE cycle %0d: %s is %b", cycle, NAMES[n], controls[n]);
      end
    end
  end

endmodule
