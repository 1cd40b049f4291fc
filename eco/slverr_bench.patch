--- a/tb/greywacke_tb.sv
+++ b/tb/greywacke_tb.sv
@@ -122,6 +122,10 @@
   localparam logic [11:0] FINE_OFFSET = 12'h01C;
   localparam logic [11:0] BOX_BASE = 12'h020;
 
+  localparam int LISTED_WORDS = 24;                // addresses from 0x060 up are unlisted
+  localparam logic [1:0] OKAY = 2'b00;
+  localparam logic [1:0] SLVERR = 2'b10;
+
   localparam logic [31:0] COMMIT_PENDING = 32'h1;
   localparam logic [31:0] READY = 32'h2;
   localparam logic [31:0] FRAME_DONE = 32'h4;
@@ -569,8 +573,34 @@
       report_error("read data with no read outstanding");
   end
 
+  // A response that waits for its ready must keep its payload. Sampled where the master samples,
+  // at the falling edge of clk before a rising edge of axi_clk.
+  bit          write_response_waits = 1'b0;
+  bit          read_response_waits = 1'b0;
+  logic [1:0]  waiting_bresp = '0;
+  logic [1:0]  waiting_rresp = '0;
+  logic [31:0] waiting_rdata = '0;
+
+  always @(negedge clk) begin
+    if (!axi_clk) begin
+      if (port_checks && axi_rst_n && write_response_waits && s_axi_bresp != waiting_bresp)
+        report_error($sformatf("write response changed from %0d to %0d before bready", waiting_bresp, s_axi_bresp));
+      if (port_checks && axi_rst_n && read_response_waits && (s_axi_rresp != waiting_rresp || s_axi_rdata != waiting_rdata))
+        report_error($sformatf("read response %0d data %h changed to %0d data %h before rready", waiting_rresp,
+                               waiting_rdata, s_axi_rresp, s_axi_rdata));
+      write_response_waits = axi_rst_n && s_axi_bvalid && !s_axi_bready;
+      read_response_waits = axi_rst_n && s_axi_rvalid && !s_axi_rready;
+      waiting_bresp = s_axi_bresp;
+      waiting_rresp = s_axi_rresp;
+      waiting_rdata = s_axi_rdata;
+    end
+  end
+
   bit     axi_abort = 1'b0;                       // a reset of the AXI domain ends every access in progress
   bit     axi_slow_ready = 1'b0;                  // random delays on bready and rready
+  bit     axi_back_to_back = 1'b0;                // start each access where the last one ended
+  bit     hold_second_channel = 1'b0;             // the late channel of a split write waits
+  bit     hold_responses = 1'b0;                  // slow bready and rready are not raised
   longint aw_cycle = 0;
   longint w_cycle = 0;
   longint ar_cycle = 0;
@@ -591,6 +621,14 @@
     while (!axi_clk);
   endtask
 
+  function automatic bit is_listed(logic [11:0] address);
+    return address[11:2] < 10'(LISTED_WORDS);
+  endfunction
+
+  function automatic logic [1:0] expected_response(logic [11:0] address);
+    return is_listed(address) ? OKAY : SLVERR;
+  endfunction
+
   task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input write_order_t order, output bit done);
     bit address_sent = 1'b0;
@@ -604,7 +642,8 @@
     int waited = 0;
 
     done = 1'b0;
-    after_axi_edge();
+    if (!axi_back_to_back)
+      after_axi_edge();
     s_axi_awaddr = address;
     s_axi_awprot = 3'(draw(axi_random));
     s_axi_wdata = data;
@@ -633,13 +672,13 @@
         w_cycle = axi_cycle;
         s_axi_wvalid = 1'b0;
       end
-      if (order == ADDRESS_FIRST && address_sent && !data_sent && !s_axi_wvalid) begin
+      if (order == ADDRESS_FIRST && address_sent && !data_sent && !s_axi_wvalid && !hold_second_channel) begin
         if (gap == 0)
           s_axi_wvalid = 1'b1;
         else
           gap--;
       end
-      if (order == DATA_FIRST && data_sent && !address_sent && !s_axi_awvalid) begin
+      if (order == DATA_FIRST && data_sent && !address_sent && !s_axi_awvalid && !hold_second_channel) begin
         if (gap == 0)
           s_axi_awvalid = 1'b1;
         else
@@ -658,7 +697,7 @@
     forever begin
       before_axi_edge();
       response_taken = s_axi_bvalid && s_axi_bready;
-      raise_ready = s_axi_bvalid && draw(axi_random) % 3 == 0;
+      raise_ready = s_axi_bvalid && !hold_responses && draw(axi_random) % 3 == 0;
       response = s_axi_bresp;
       after_axi_edge();
       if (axi_abort) begin
@@ -677,8 +716,8 @@
     end
     writes_open--;
     s_axi_bready = !axi_slow_ready;
-    if (response != 2'b00)
-      report_error($sformatf("write response %0d from %h", response, address));
+    if (response != expected_response(address))
+      report_error($sformatf("write response %0d from %h, expected %0d", response, address, expected_response(address)));
     done = 1'b1;
   endtask
 
@@ -692,7 +731,8 @@
 
     done = 1'b0;
     data = '0;
-    after_axi_edge();
+    if (!axi_back_to_back)
+      after_axi_edge();
     s_axi_araddr = address;
     s_axi_arprot = 3'(draw(axi_random));
     s_axi_arvalid = 1'b1;
@@ -722,7 +762,7 @@
     forever begin
       before_axi_edge();
       data_taken = s_axi_rvalid && s_axi_rready;
-      raise_ready = s_axi_rvalid && draw(axi_random) % 3 == 0;
+      raise_ready = s_axi_rvalid && !hold_responses && draw(axi_random) % 3 == 0;
       response = s_axi_rresp;
       value = s_axi_rdata;
       after_axi_edge();
@@ -743,8 +783,8 @@
     reads_open--;
     s_axi_rready = !axi_slow_ready;
     data = value;
-    if (response != 2'b00)
-      report_error($sformatf("read response %0d from %h", response, address));
+    if (response != expected_response(address))
+      report_error($sformatf("read response %0d from %h, expected %0d", response, address, expected_response(address)));
     done = 1'b1;
   endtask
 
@@ -1467,11 +1507,252 @@
                              axi_wait[0] - axi_wait[1]));
   endtask
 
+  // UNLISTED ADDRESSES
+  // Every listed word as the bench expects it to read, CONTROL and the counts included.
+  logic [31:0] listed_view [LISTED_WORDS];
+
+  task automatic read_listed_view();
+    for (int n = 0; n < LISTED_WORDS; n++)
+      read_register(12'(4 * n), listed_view[n]);
+  endtask
+
+  task automatic check_listed_view();
+    for (int n = 0; n < LISTED_WORDS; n++)
+      check_register(12'(4 * n), listed_view[n]);
+  endtask
+
+  function automatic logic [31:0] expected_value(logic [11:0] address);
+    return is_listed(address) ? listed_view[address[6:2]] : 32'd0;
+  endfunction
+
+  task automatic write_shadow(logic [11:0] address, logic [31:0] data, write_order_t order);
+    write_register(address, data, 4'hF, order);
+    listed_view[address[11:2]] = data & shadow_mask(int'(address[11:2]) - 4);
+  endtask
+
+  // The unlisted addresses include the first and last words and aliases of CONTROL, STATUS,
+  // ORIGIN_X and a box in the low five bits of the word address. Every write sets all bits, so
+  // an alias would commit, clear FRAME_DONE or change a shadow.
+  task automatic test_unlisted();
+    logic [11:0] unlisted [10] = '{12'h060, 12'h064, 12'h07C, 12'h080, 12'h084, 12'h090, 12'h0BC, 12'h400, 12'hC10,
+                                   12'hFFC};
+    logic [11:0] reset_writes [3] = '{12'h060, ORIGIN_Y, 12'hFFC};
+    logic [11:0] reset_reads [3] = '{FRAME_COUNT, 12'h060, 12'hFFC};
+    logic [11:0] outside;
+    logic [11:0] written;
+    logic [11:0] other;
+    logic [11:0] first;
+    logic [11:0] second;
+    logic [31:0] data;
+    logic [31:0] pattern;
+    longint      taken;
+    write_order_t order;
+    bit write_done;
+    bit read_done;
+    longint write_wait [3];
+    longint read_wait [3];
+
+    load_case("registers");
+    apply_config(0);
+    write_shadows(1);
+    read_listed_view();
+    if ((listed_view[1] & FRAME_DONE) == 0)
+      report_error("FRAME_DONE is not set before the unlisted writes");
+
+    // one access at a time
+    foreach (unlisted[n]) begin
+      write_register(unlisted[n], 32'hFFFF_FFFF, 4'hF, write_order_t'(n % 3));
+      check_register(unlisted[n], 32'd0);
+    end
+    check_listed_view();
+
+    // listed, unlisted and listed back to back on each channel, writes beside reads
+    for (int round = 0; round < 12; round++) begin
+      order = write_order_t'(round % 3);
+      axi_slow_ready = round >= 6;
+      outside = unlisted[draw(axi_random) % 10];
+      written = shadow_address(int'(draw(axi_random) % 10));
+      other = shadow_address(10 + int'(draw(axi_random) % 10));
+      after_axi_edge();
+      axi_back_to_back = 1'b1;
+      if (round % 2 == 0)
+        fork
+          begin
+            write_shadow(written, draw(axi_random), order);
+            write_register(outside, 32'hFFFF_FFFF, 4'hF, order);
+            write_shadow(written, draw(axi_random), order);
+          end
+          begin
+            check_register(outside, 32'd0);
+            check_register(other, expected_value(other));
+            check_register(outside, 32'd0);
+          end
+        join
+      else
+        fork
+          begin
+            write_register(outside, 32'hFFFF_FFFF, 4'hF, order);
+            write_shadow(written, draw(axi_random), order);
+            write_register(outside, 32'hFFFF_FFFF, 4'hF, order);
+          end
+          begin
+            check_register(other, expected_value(other));
+            check_register(outside, 32'd0);
+            check_register(STATUS, listed_view[1]);
+          end
+        join
+      axi_back_to_back = 1'b0;
+    end
+    axi_slow_ready = 1'b0;
+    check_listed_view();
+
+    // The next access waits on the bus while a response is held, and the held response must
+    // still answer for its own address.
+    for (int round = 0; round < 2; round++) begin
+      first = round == 0 ? 12'h060 : shadow_address(5);
+      second = round == 0 ? shadow_address(5) : 12'hFFC;
+      pattern = draw(axi_random);
+      axi_slow_ready = 1'b1;
+      hold_responses = 1'b1;
+      fork
+        write_register(first, 32'hFFFF_FFFF);
+        begin
+          do
+            before_axi_edge();
+          while (!s_axi_bvalid);
+          after_axi_edge();
+          s_axi_awaddr = second;
+          s_axi_wdata = pattern;
+          s_axi_wstrb = 4'hF;
+          s_axi_awvalid = 1'b1;
+          s_axi_wvalid = 1'b1;
+          repeat (4)
+            after_axi_edge();
+          hold_responses = 1'b0;
+        end
+      join
+      axi_back_to_back = 1'b1;
+      if (is_listed(second))
+        write_shadow(second, pattern, BOTH_AT_ONCE);
+      else
+        write_register(second, pattern);
+      axi_back_to_back = 1'b0;
+      if (is_listed(first))
+        listed_view[first[11:2]] = shadow_mask(int'(first[11:2]) - 4);
+
+      hold_responses = 1'b1;
+      fork
+        check_register(first, expected_value(first));
+        begin
+          do
+            before_axi_edge();
+          while (!s_axi_rvalid);
+          after_axi_edge();
+          s_axi_araddr = second;
+          s_axi_arvalid = 1'b1;
+          repeat (4)
+            after_axi_edge();
+          hold_responses = 1'b0;
+        end
+      join
+      axi_back_to_back = 1'b1;
+      check_register(second, expected_value(second));
+      axi_back_to_back = 1'b0;
+      axi_slow_ready = 1'b0;
+    end
+    check_listed_view();
+
+    // a split write held open while a read of the other kind goes through
+    for (int round = 0; round < 4; round++) begin
+      order = round < 2 ? ADDRESS_FIRST : DATA_FIRST;
+      written = round % 2 == 0 ? unlisted[round] : shadow_address(round);
+      other = round % 2 == 0 ? shadow_address(round) : unlisted[round];
+      pattern = draw(axi_random);
+      taken = order == ADDRESS_FIRST ? aw_cycle : w_cycle;
+      write_done = 1'b0;
+      hold_second_channel = 1'b1;
+      fork
+        axi_write(written, pattern, 4'hF, order, write_done);
+        begin
+          while ((order == ADDRESS_FIRST ? aw_cycle : w_cycle) == taken)
+            after_axi_edge();
+          check_register(other, expected_value(other));
+          if (write_done || s_axi_bvalid)
+            report_error($sformatf("write to %h answered before its second channel", written));
+          hold_second_channel = 1'b0;
+        end
+      join
+      if (is_listed(written))
+        listed_view[written[11:2]] = pattern & shadow_mask(int'(written[11:2]) - 4);
+    end
+    check_listed_view();
+
+    // Accesses wait through an AXI reset, so they are taken in the first cycle that the port
+    // allows. An unlisted one must be taken as early as a listed one.
+    for (int round = 0; round < 3; round++) begin
+      after_axi_edge();
+      $display("NOTE cycle %0d: AXI reset with a write to %h and a read of %h waiting", cycle, reset_writes[round],
+               reset_reads[round]);
+      assert_resets(1'b0, 1'b1);
+      stop_traffic();
+      pattern = draw(axi_random);
+      fork
+        begin
+          fork
+            axi_write(reset_writes[round], pattern, 4'hF, BOTH_AT_ONCE, write_done);
+            axi_read(reset_reads[round], data, read_done);
+          join
+        end
+        release_resets();
+      join
+      write_wait[round] = aw_cycle - released_axi_cycle;
+      read_wait[round] = ar_cycle - released_axi_cycle;
+      if (!write_done || !read_done)
+        report_error("an access waiting through the AXI reset did not complete");
+
+      listed_view[1] = READY;
+      for (int n = 4; n < LISTED_WORDS; n++)
+        listed_view[n] = 32'd0;
+      if (is_listed(reset_writes[round]))
+        listed_view[reset_writes[round][11:2]] = pattern & shadow_mask(int'(reset_writes[round][11:2]) - 4);
+      if (reset_reads[round] == FRAME_COUNT && data != listed_view[2])
+        report_error($sformatf("FRAME_COUNT reads %0d after the AXI reset, expected %0d", data, listed_view[2]));
+      if (reset_reads[round] != FRAME_COUNT && data != 32'd0)
+        report_error($sformatf("%h reads %h after the AXI reset, expected zero", reset_reads[round], data));
+      check_listed_view();
+      if (write_wait[round] != write_wait[0] || read_wait[round] != read_wait[0])
+        report_error($sformatf("write to %h and read of %h taken %0d and %0d cycles after the reset, not %0d and %0d",
+                               reset_writes[round], reset_reads[round], write_wait[round], read_wait[round],
+                               write_wait[0], read_wait[0]));
+    end
+    $display("NOTE first AXI write taken %0d and read %0d axi_clk cycles after axi_rst_n", write_wait[0], read_wait[0]);
+  endtask
+
   // MAIN
+  task automatic run_test(string test_name);
+    case (test_name)
+      "workload":   test_stream("workload", "particles_per_cycle", 0.985);
+      "sparse":     test_stream("sparse", "sparse_particles_per_cycle", 0.93);
+      "order":      test_order();
+      "bounds":     test_bounds();
+      "stall":      test_stall();
+      "registers":  test_registers();
+      "core_reset": test_core_reset();
+      "axi_reset":  test_axi_reset();
+      "both_reset": test_both_reset();
+      "bypass":     test_bypass();
+      "unlisted":   test_unlisted();
+      default:      report_error($sformatf("unknown test %s", test_name));
+    endcase
+  endtask
+
+  // +then names a second test for the same run, which keeps the runs within their limit.
   initial begin
     string test_name = "workload";
+    string next_test = "";
     int seed = 1;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", next_test));
     void'($value$plusargs("seed=%d", seed));
     trace = $test$plusargs("trace");
     in_random ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
@@ -1489,19 +1770,12 @@
     out_ready_mode = READY_ALWAYS;
     wait_core_ready();
 
-    case (test_name)
-      "workload":   test_stream("workload", "particles_per_cycle", 0.985);
-      "sparse":     test_stream("sparse", "sparse_particles_per_cycle", 0.93);
-      "order":      test_order();
-      "bounds":     test_bounds();
-      "stall":      test_stall();
-      "registers":  test_registers();
-      "core_reset": test_core_reset();
-      "axi_reset":  test_axi_reset();
-      "both_reset": test_both_reset();
-      "bypass":     test_bypass();
-      default:      report_error($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+    if (next_test != "") begin
+      wait_frames();
+      $display("NOTE cycle %0d: test %s follows", cycle, next_test);
+      run_test(next_test);
+    end
 
     wait_frames();
     if (in_queue.size() != 0)
