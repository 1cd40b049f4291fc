--- a/tb/greywacke_tb.sv
+++ b/tb/greywacke_tb.sv
@@ -604,6 +604,7 @@
   longint aw_cycle = 0;
   longint w_cycle = 0;
   longint ar_cycle = 0;
+  longint b_cycle = 0;
   int     commits = 0;                            // since both resets
 
   // A task resumed by a rising edge can reach the design's flops at that same edge in the simulator,
@@ -704,8 +705,10 @@
         writes_open--;
         return;
       end
-      if (response_taken)
+      if (response_taken) begin
+        b_cycle = axi_cycle;
         break;
+      end
       if (raise_ready)
         s_axi_bready = 1'b1;
       if (++waited > 64) begin
@@ -1677,6 +1680,78 @@
       report_error($sformatf("DROP_COUNT shows the other set in force at: %s", wrong));
   endtask
 
+  // COMMIT STATUS AT THE RESPONSE
+  // Frames 1 and 2 of the registers case hold the same particles under sets 0 and 1. A commit
+  // of set 1 is written while frame 1 is open, so the core cannot load it before the frame
+  // ends. bready is held low until s_axi_bvalid has risen and is then raised together with
+  // arvalid for STATUS, so that the response and the read address are both taken at the next
+  // rising axi_clk edge. That read is the earliest that can follow the commit, and it and the
+  // read after it must show COMMIT_PENDING.
+  task automatic test_commit_status();
+    logic [31:0] status [2];
+    longint      status_cycle [2];                // axi_clk edges that took the read addresses
+    longint      written_cycle;                   // edge that took the last of address and data
+    longint      response_cycle = 0;              // edge that raised s_axi_bvalid
+    int          first;
+    int          waited = 0;
+
+    load_case("registers");
+    apply_config(0);
+    write_shadows(1);
+    clear_frame_done();
+
+    // frame 1 held open after its first particle
+    first = particles_accepted;
+    expect_frame(1);
+    send_part(1, 0, 1);
+    wait_accepted(first + 1);
+
+    // commit, then bready and the STATUS read at the edge after the response
+    axi_slow_ready = 1'b1;
+    hold_responses = 1'b1;
+    fork
+      commit();
+      begin
+        do begin
+          after_axi_edge();
+          waited++;
+        end while (!s_axi_bvalid && waited < 100);
+        response_cycle = axi_cycle;
+        axi_slow_ready = 1'b0;
+        hold_responses = 1'b0;
+        axi_back_to_back = 1'b1;
+        s_axi_bready = 1'b1;
+        for (int n = 0; n < 2; n++) begin
+          read_register(STATUS, status[n]);
+          status_cycle[n] = ar_cycle;
+        end
+        axi_back_to_back = 1'b0;
+      end
+    join
+
+    written_cycle = aw_cycle > w_cycle ? aw_cycle : w_cycle;
+    $display("NOTE cycle %0d: commit taken at axi_clk edge %0d, response raised at %0d and taken at %0d, STATUS read at %0d and %0d: %h %h",
+             cycle, written_cycle, response_cycle, b_cycle, status_cycle[0], status_cycle[1], status[0], status[1]);
+    if (response_cycle != written_cycle + 1 || b_cycle != response_cycle + 1 || status_cycle[0] != response_cycle + 1)
+      report_error($sformatf("bench plan: response raised at axi_clk edge %0d and taken at %0d, STATUS address taken at %0d, planned at %0d, %0d and %0d",
+                             response_cycle, b_cycle, status_cycle[0], written_cycle + 1, written_cycle + 2,
+                             written_cycle + 2));
+    for (int n = 0; n < 2; n++)
+      if (status[n] != (READY | COMMIT_PENDING))
+        report_error($sformatf("STATUS read at axi_clk edge %0d, %0d after the commit response, reads %h, expected %h",
+                               status_cycle[n], status_cycle[n] - response_cycle, status[n], READY | COMMIT_PENDING));
+
+    // the rest of frame 1, then frame 2 on the committed set
+    send_part(1, 1, frame_length[1] - 1);
+    wait_frames();
+    wait_commit_loaded();
+    core_config = 1;
+    check_register(STATUS, READY, READY | COMMIT_PENDING);
+    send_frame(2);
+    wait_frames();
+    check_register(FRAME_COUNT, 32'(frames_since_reset));
+  endtask
+
   task automatic test_both_reset();
     reset_point_t points [12] = '{AT_IN, AT_TILE_HEADER, AT_TILE_MIDDLE, AT_TILE_LAST, AT_SCATTER_HEADER,
                                   AT_SCATTER_DATA, AT_FRAME_END, AT_AW, AT_W, AT_B, AT_AR, AT_R};
@@ -2008,6 +2083,7 @@
       "frame_done_reset": test_frame_done_reset();
       "axi_reset":  test_axi_reset();
       "commit_reset": test_commit_reset();
+      "commit_status": test_commit_status();
       "both_reset": test_both_reset();
       "bypass":     test_bypass();
       "unlisted":   test_unlisted();
