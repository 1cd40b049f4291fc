`timescale 1ns/1ps

module latency_tb;

  // CLOCKS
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
  logic         rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;

  // Both resets fall just after time zero, ahead of the first clock edge, so that the
  // synchronizers' asynchronous clears see an edge from whatever state the design starts in.
  initial begin
    #0.001;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
  end
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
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
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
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

  // BANK WRITES
  // Write enables and deposit writes of the 36 grid banks, bank x + 3 y of partition p at
  // bit 9 p + x + 3 y.
  logic [35:0] bank_write;
  logic [35:0] bank_deposit;

  for (genvar y = 0; y < 3; y++) begin : g_row
    for (genvar x = 0; x < 3; x++) begin : g_bank
      assign bank_write[x + 3*y] = dut.u_deposit0.g_bank_row[y].g_bank[x].u_bank.u_regfile.write_enable;
      assign bank_write[9 + x + 3*y] = dut.u_deposit1.g_bank_row[y].g_bank[x].u_bank.u_regfile.write_enable;
      assign bank_write[18 + x + 3*y] = dut.u_deposit2.g_bank_row[y].g_bank[x].u_bank.u_regfile.write_enable;
      assign bank_write[27 + x + 3*y] = dut.u_deposit3.g_bank_row[y].g_bank[x].u_bank.u_regfile.write_enable;
      assign bank_deposit[x + 3*y] = dut.u_deposit0.g_bank_row[y].g_bank[x].u_bank.deposit_write;
      assign bank_deposit[9 + x + 3*y] = dut.u_deposit1.g_bank_row[y].g_bank[x].u_bank.deposit_write;
      assign bank_deposit[18 + x + 3*y] = dut.u_deposit2.g_bank_row[y].g_bank[x].u_bank.deposit_write;
      assign bank_deposit[27 + x + 3*y] = dut.u_deposit3.g_bank_row[y].g_bank[x].u_bank.deposit_write;
    end
  end

  // RUN
  // One coarse particle at (20.5, 20.5, 20.5) with charge 1000 under the all-zero
  // configuration. Inputs change and signals are sampled at falling edges, and a sample
  // belongs to the rising edge that follows it. The latency counts the rising edges from the
  // one that transfers the particle to the one that writes the bank, both included, because
  // the pipeline table counts the skid buffer's capture as its first cycle.
  localparam int RESET_CYCLES = 8;
  localparam int READY_LIMIT = 400;
  localparam int WRITE_LIMIT = 100;
  localparam logic [31:0] POSITION = 32'h0001_4800;

  int limit = 18;
  int transfer_edge;
  int write_edge;
  int latency;

  initial begin
    void'($value$plusargs("limit=%d", limit));

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    while (in_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle > READY_LIMIT) begin
        $display("LATENCY FAIL: in_ready still low at cycle %0d", cycle);
        $fatal(1);
      end
    end

    repeat (4) @(negedge clk);
    if (bank_write !== '0) begin
      $display("LATENCY FAIL: a bank is written before any particle (%h)", bank_write);
      $fatal(1);
    end

    in_data = {8'h00, 24'd1000, POSITION, POSITION, POSITION};
    in_valid = 1'b1;
    while (!(in_ready === 1'b1)) @(negedge clk);
    transfer_edge = cycle + 1;
    @(negedge clk);
    in_valid = 1'b0;

    while (bank_write === '0) begin
      @(negedge clk);
      if (cycle > transfer_edge + WRITE_LIMIT) begin
        $display("LATENCY FAIL: no bank write within %0d cycles of the transfer", WRITE_LIMIT);
        $fatal(1);
      end
    end
    write_edge = cycle + 1;
    latency = write_edge - transfer_edge + 1;

    $display("NOTE transfer at edge %0d, first bank write at edge %0d, banks %h", transfer_edge,
             write_edge, bank_write);
    $display("FIGURE latency_cycles %0d", latency);
    if ((bank_write & ~bank_deposit) != '0) begin
      $display("LATENCY FAIL: the first write after the particle is not a deposit (%h)", bank_write);
      $fatal(1);
    end
    if (latency > limit) begin
      $display("LATENCY FAIL: %0d cycles, limit %0d", latency, limit);
      $fatal(1);
    end
    $display("LATENCY PASS: %0d cycles, limit %0d", latency, limit);
    $finish;
  end

endmodule
