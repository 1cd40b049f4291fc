`timescale 1ns/1ps

module scan_shift_tb;

  // CLOCKS
  // The tester drives clk and axi_clk together at 200 MHz in shift.
  localparam realtime PERIOD = 5ns;

  logic clk = 1'b0;

  initial begin
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  // DESIGN
  // Shift mode throughout: scan_en and test_mode high, resets released, other inputs low.
  localparam int PORTS = 20;

  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

`ifdef SCAN_GREYWACKE
  greywacke dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .in_valid      (1'b0),
    .in_data       (128'd0),
    .out_ready     (1'b0),
    .axi_clk       (clk),
    .axi_rst_n     (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bready  (1'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  deposit dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .particle_valid  (1'b0),
    .particle_data   (67'd0),
    .drain_in_valid  (1'b0),
    .drain_in_data   (256'd0),
    .drain_in_last   (1'b0),
    .drain_out_ready (1'b0),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  assign scan_out[PORTS-1:4] = '0;
`endif

  // CHAINS
  // Lengths and inversions come as plusargs from the chain trace of the netlist.
  localparam int EXTRA = 16;

  int chains = 0;
  int length [PORTS];
  bit inverted [PORTS];
  bit pattern [PORTS][$];
  int longest = 0;
  int shortest = 0;

  function automatic logic [63:0] draw(inout logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  initial begin
    logic [63:0] state;
    int value;

    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > PORTS)
      $fatal(1, "SCAN FAIL: no chain count");
    for (int k = 0; k < chains; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1)
        $fatal(1, "SCAN FAIL: no length for chain %0d", k);
      void'($value$plusargs($sformatf("inverted%0d=%%d", k), value));
      inverted[k] = value[0];
      if (length[k] > longest) longest = length[k];
      if (shortest == 0 || length[k] < shortest) shortest = length[k];
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(k) << 32);
      repeat (length[k] + EXTRA) pattern[k].push_back(draw(state)[63]);
    end
  end

  // SHIFT
  // scan_in changes and scan_out is sampled at falling edges. After rising edge e the
  // chain's last flop holds the bit that entered e - length edges before.
  int misses [PORTS];
  int first_miss [PORTS];
  int failed = 0;

  initial begin
    #1ps;
    for (int edge_count = 1; edge_count <= longest + EXTRA; edge_count++) begin
      for (int k = 0; k < chains; k++)
        scan_in[k] = edge_count <= pattern[k].size() ? pattern[k][edge_count - 1] : 1'b0;
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < chains; k++) begin
        if (edge_count == length[k] - 1 && !$isunknown(scan_out[k])) begin
          // still unknown one edge before the first bit arrives, so the chain is not shorter
          if (misses[k]++ == 0) first_miss[k] = edge_count;
        end else if (edge_count >= length[k] && edge_count < length[k] + EXTRA
                     && scan_out[k] !== (pattern[k][edge_count - length[k]] ^ inverted[k])) begin
          if (misses[k]++ == 0) first_miss[k] = edge_count;
        end
      end
    end

    for (int k = 0; k < chains; k++) begin
      if (misses[k] == 0) begin
        $display("NOTE chain %0d: %0d flops, %0d bits out after exactly %0d edges%s", k, length[k],
                 EXTRA, length[k], inverted[k] ? ", inverted" : "");
      end else begin
        failed++;
        $display("NOTE chain %0d: %0d flops, %0d wrong samples, the first after edge %0d", k,
                 length[k], misses[k], first_miss[k]);
      end
    end
    if (failed == 0)
      $display("SCAN PASS: %0d chains shift %0d-bit patterns through %0d to %0d flops", chains,
               EXTRA, shortest, longest);
    else
      $error("SCAN FAIL: %0d of %0d chains give a wrong sequence", failed, chains);
    $finish;
  end

endmodule
