--- a/tb/greywacke_tb.sv
+++ b/tb/greywacke_tb.sv
@@ -1359,6 +1359,154 @@
     end
   endtask
 
+  // FRAME_DONE THROUGH A CORE RESET AT A FRAME END
+  // Frame-end records taken at the record port, as the ports show them at a clk edge.
+  int     end_transfers = 0;
+  longint end_transfer_cycle = -1;
+
+  always @(posedge clk)
+    if (out_valid && out_ready && out_first && out_data[31:30] == 2'd2) begin
+      end_transfers++;
+      end_transfer_cycle = cycle;
+    end
+
+  // Passes the records one at a time until a frame-end header waits with out_ready low.
+  // out_ready takes out_ready_mode one edge late, so the mode falls while a record's last beat
+  // is offered, and rises while the next header waits.
+  task automatic hold_frame_end(output bit found);
+    found = 1'b0;
+    for (int n = 0; n < 20000; n++) begin
+      @(negedge clk);
+      if (out_valid && !out_ready && out_first) begin
+        if (out_data[31:30] == 2'd2) begin
+          found = 1'b1;
+          return;
+        end
+        out_ready_mode = READY_ALWAYS;
+      end else if (out_valid && out_ready && out_last) begin
+        out_ready_mode = READY_LOW;
+      end
+    end
+    report_error("no frame-end header waited with out_ready low");
+  endtask
+
+  task automatic check_status(string point, string when, bit transferred, logic [31:0] others, logic [31:0] mask,
+                              output bit frame_done);
+    logic [31:0] data;
+    logic [31:0] expected = others | (transferred ? FRAME_DONE : 32'd0);
+    read_register(STATUS, data);
+    frame_done = data[2];
+    if ((data & mask) != (expected & mask))
+      report_error($sformatf("%s, %s: STATUS reads %h, expected %h (mask %h): FRAME_DONE %0d, the record %s", point,
+                             when, data, expected, mask, data[2],
+                             transferred ? "transferred before rst_n fell" : "not transferred"));
+  endtask
+
+  // The case of the core reset test with the reset at the frame end itself: a frame of one coarse
+  // particle waits at its frame-end header with out_ready low, out_ready rises so that the record
+  // is transferred at edge T, and rst_n falls 1 ps after edge T + k, for k from -2 to 3, with T on
+  // either phase of axi_clk and either parity of the event toggles. FRAME_DONE must read 1 from
+  // T + 8 on where the ports showed the record's transfer before rst_n fell, and 0 where not.
+  // The particle is the short frame's second, coarse and away from every enabled box, with its
+  // charge zeroed, so the mesh compare expects no cell (frame -1) and the frame stays short.
+  task automatic test_frame_done_reset();
+    logic [127:0] particle;
+    bit found;
+    bit transferred;
+    bit fd_read [3];                              // FRAME_DONE of the three reads
+    int earlier;                                  // frame-end records before the frame
+    int lag;                                      // negedges from the waiting header to out_ready's rise
+    int points [2] = '{0, 0};                     // points without and with the transfer
+    longint planned;                              // cycle of edge T, as the monitors count it
+    string point;
+    string lost = "";
+
+    load_case("resets");
+    apply_config(0);
+    particle = particle_memory[frame_first[0] + 1];
+    particle[119:96] = '0;
+
+    for (int phase = 0; phase < 2; phase++)
+      for (int odd = 0; odd < 2; odd++)
+        for (int k = -2; k <= 3; k++) begin
+          set_parity(odd == 1);
+          clear_frame_done();
+          point = $sformatf("rst_n after edge T%s%0d (T %s, %s toggles)", k < 0 ? "-" : "+", k < 0 ? -k : k,
+                            phase == 1 ? "on a rising axi_clk edge" : "between rising axi_clk edges",
+                            odd == 1 ? "odd" : "even");
+          out_ready_mode = READY_LOW;
+          repeat (2) @(posedge clk);
+          earlier = end_transfers;
+          in_queue.push_back(particle);
+          send_empty_frame();
+          hold_frame_end(found);
+          if (!found) begin
+            out_ready_mode = READY_ALWAYS;
+            return;
+          end
+
+          // The header waits. After the lag's negedge out_ready rises at the next edge and the
+          // record goes at the edge after, T; axi_clk rises at T where it is high at that negedge.
+          lag = 2 + int'(axi_clk ^ phase[0]);
+          planned = cycle + lag + 1;
+          for (int q = 1; q < lag + 2 + k; q++) begin
+            @(posedge clk);
+            @(negedge clk);
+            if (q == lag) begin
+              if (axi_clk != phase[0])
+                report_error($sformatf("bench plan: %s: axi_clk is %0d before T", point, axi_clk));
+              out_ready_mode = READY_ALWAYS;
+            end
+          end
+          @(posedge clk);
+          #0.001;
+          assert_resets(1'b1, 1'b0);
+          out_ready_mode = READY_ALWAYS;
+          transferred = end_transfers != earlier;
+          points[transferred]++;
+          $display("NOTE cycle %0d: %s, the frame-end record %s", cycle, point,
+                   transferred ? $sformatf("transferred at cycle %0d", end_transfer_cycle) : "not transferred");
+          if (transferred != (k >= 0) || (transferred && end_transfer_cycle != planned))
+            report_error($sformatf("bench plan: %s: frame-end record transferred %0d at cycle %0d, planned at %0d",
+                                   point, transferred, end_transfer_cycle, planned));
+
+          // reads from T + 8 on (in the reset where k >= 0), 16 cycles after rst_n rises, and when the
+          // core is ready again
+          fork
+            release_resets();
+            begin
+              repeat (8 - k) @(posedge clk);
+              check_status(point, "read from T + 8 on", transferred, 32'd0, 32'hFFFF_FFFF, fd_read[0]);
+            end
+          join
+          repeat (16) @(posedge clk);
+          check_status(point, "read 16 cycles after rst_n rose", transferred, 32'd0, ~READY, fd_read[1]);
+          check_register(FRAME_COUNT, 32'd0);
+          check_register(DROP_COUNT, 32'd0);
+          wait_core_ready();
+          check_status(point, "read when in_ready rose", transferred, READY, 32'hFFFF_FFFF, fd_read[2]);
+          if (fd_read[0] != transferred || fd_read[1] != transferred || fd_read[2] != transferred)
+            lost = {lost, lost == "" ? "" : "; ", point};
+          if (k == 0)
+            check_shadows(0);
+
+          // a frame after the reset, counted from one
+          send_empty_frame();
+          wait_frames();
+          repeat (8) @(posedge clk);
+          check_register(FRAME_COUNT, 32'd1);
+          check_register(DROP_COUNT, 32'd0);
+          check_register(STATUS, READY | FRAME_DONE);
+        end
+
+    $display("NOTE frame_done_reset: %0d points with the frame-end record transferred, %0d without", points[1],
+             points[0]);
+    if (points[0] == 0 || points[1] == 0)
+      report_error("bench plan: the sweep did not reach both sides of the transfer");
+    if (lost != "")
+      report_error($sformatf("FRAME_DONE wrong at: %s", lost));
+  endtask
+
   task automatic test_axi_reset();
     reset_point_t points [5] = '{AT_AW, AT_W, AT_B, AT_AR, AT_R};
     logic [31:0] count;
@@ -1738,6 +1886,7 @@
       "stall":      test_stall();
       "registers":  test_registers();
       "core_reset": test_core_reset();
+      "frame_done_reset": test_frame_done_reset();
       "axi_reset":  test_axi_reset();
       "both_reset": test_both_reset();
       "bypass":     test_bypass();
