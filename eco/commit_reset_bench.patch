--- a/tb/greywacke_tb.sv
+++ b/tb/greywacke_tb.sv
@@ -1558,6 +1558,125 @@
     check_register(FRAME_COUNT, 32'(frames_since_reset));
   endtask
 
+  // COMMIT THROUGH AN AXI RESET
+  // The short frame of the resets case is modelled as frame 2 under set 1, which enables no
+  // patch, and as frame 0 under set 0. Set 1 is committed and loaded, the shadows take set 0,
+  // and a write of 1 to CONTROL offers both channels at once, so that its address and data are
+  // taken at edge A, the second clk edge after the offer, and its response rises at A + 2.
+  // axi_rst_n falls 1 ps after edge A + k, for k from -1 to 4, which puts it after rising and
+  // after falling axi_clk edges on both sides of the response. The commit count before the write
+  // has the parity of k, so both values of the commit toggle meet the reset on each side. Set 0
+  // must place the frame after the AXI reset, and again after a core reset, exactly where the
+  // ports showed s_axi_bvalid rise before axi_rst_n fell.
+  task automatic test_commit_reset();
+    int old_set = 1;
+    int new_set = 0;
+    int old_frame = 2;                            // the short frame as each set places it
+    int new_frame = 0;
+    int points [2] = '{0, 0};                     // points without and with the response
+    int taken;                                    // edge that took address and data, from the offer
+    int raised;                                   // edge that raised s_axi_bvalid
+    int planned_taken;
+    int planned_raised;
+    int expected;
+    logic [31:0] earlier_drops;
+    logic [31:0] drops [2];                       // after the AXI reset and after the core reset
+    bit done;
+    string point;
+    string wrong = "";
+    string edge_text [2] = '{"a rising axi_clk edge", "between rising axi_clk edges"};
+    string reset_text [2] = '{"AXI", "core"};
+
+    load_case("resets");
+    if (frame_length[new_frame] != frame_length[old_frame] || frame_config[new_frame] != new_set
+        || frame_config[old_frame] != old_set || frame_drops[new_frame] == frame_drops[old_frame])
+      report_error("bench plan: frames 0 and 2 are not one frame under sets 0 and 1 with different drops");
+    for (int n = 0; n < frame_length[new_frame] - 1; n++)
+      if (particle_memory[frame_first[new_frame] + n] != particle_memory[frame_first[old_frame] + n])
+        report_error($sformatf("bench plan: particle %0d of frames 0 and 2 differs", n));
+
+    for (int k = -1; k <= 4; k++) begin
+      point = $sformatf("axi_rst_n after edge A%s%0d (%s)", k < 0 ? "-" : "+", k < 0 ? -k : k, edge_text[k % 2 != 0]);
+      apply_config(old_set);
+      set_parity(k % 2 != 0);
+      write_shadows(new_set);
+
+      // offer the commit just after a rising axi_clk edge, and count clk edges from there
+      after_axi_edge();
+      planned_taken = k >= 0 ? 2 : 0;
+      planned_raised = k >= 2 ? 4 : 0;
+      taken = 0;
+      raised = 0;
+      axi_back_to_back = 1'b1;
+      fork
+        axi_write(CONTROL, 32'h1, 4'hF, BOTH_AT_ONCE, done);
+        begin
+          for (int step = 1; step <= k + 2; step++) begin
+            if (taken == 0 && transfer_due(AT_AW) && transfer_due(AT_W))
+              taken = step;
+            @(posedge clk);
+            #0.001;
+            if (raised == 0 && s_axi_bvalid)
+              raised = step;
+            if (step < k + 2)
+              @(negedge clk);
+          end
+          assert_resets(1'b0, 1'b1);
+          release_resets();
+        end
+      join
+      axi_back_to_back = 1'b0;
+      axi_abort = 1'b0;
+
+      expected = raised != 0 ? new_frame : old_frame;
+      core_config = raised != 0 ? new_set : old_set;
+      points[raised != 0]++;
+      $display("NOTE cycle %0d: %s, commit count %0d: address and data %s, the response %s, set %0d expected",
+               cycle, point, commits, taken != 0 ? $sformatf("taken at edge %0d", taken) : "not taken",
+               raised != 0 ? $sformatf("rose at edge %0d", raised) : "did not rise", core_config);
+      if (raised != 0)
+        commits++;
+      if (taken != planned_taken || raised != planned_raised)
+        report_error($sformatf("bench plan: %s: address and data taken at edge %0d and the response at %0d, planned at %0d and %0d (0 for none)",
+                               point, taken, raised, planned_taken, planned_raised));
+
+      // the same words whichever set is in force
+      read_register(DROP_COUNT, earlier_drops);
+      repeat (CORE_RESET_CYCLES) @(posedge clk);
+      expect_frame(expected);
+      send_part(new_frame, 0, frame_length[new_frame]);
+      wait_frames();
+      read_register(DROP_COUNT, drops[0]);
+      drops[0] -= earlier_drops;
+      check_register(STATUS, READY | FRAME_DONE);
+
+      // and again after a core reset
+      @(negedge clk);
+      assert_resets(1'b1, 1'b0);
+      release_resets();
+      wait_core_ready();
+      expect_frame(expected);
+      send_part(new_frame, 0, frame_length[new_frame]);
+      wait_frames();
+      check_register(FRAME_COUNT, 32'd1);
+      read_register(DROP_COUNT, drops[1]);
+      check_register(STATUS, READY | FRAME_DONE);
+
+      for (int f = 0; f < 2; f++)
+        if (drops[f] != 32'(frame_drops[expected]))
+          report_error($sformatf("%s: DROP_COUNT rose by %0d in the frame after the %s reset, set %0d drops %0d", point,
+                                 drops[f], reset_text[f], core_config, frame_drops[expected]));
+      if (drops[0] != 32'(frame_drops[expected]) || drops[1] != 32'(frame_drops[expected]))
+        wrong = {wrong, wrong == "" ? "" : "; ", point};
+    end
+
+    $display("NOTE commit_reset: %0d points with the response, %0d without", points[1], points[0]);
+    if (points[0] == 0 || points[1] == 0)
+      report_error("bench plan: the sweep did not reach both sides of the response");
+    if (wrong != "")
+      report_error($sformatf("DROP_COUNT shows the other set in force at: %s", wrong));
+  endtask
+
   task automatic test_both_reset();
     reset_point_t points [12] = '{AT_IN, AT_TILE_HEADER, AT_TILE_MIDDLE, AT_TILE_LAST, AT_SCATTER_HEADER,
                                   AT_SCATTER_DATA, AT_FRAME_END, AT_AW, AT_W, AT_B, AT_AR, AT_R};
@@ -1888,6 +2007,7 @@
       "core_reset": test_core_reset();
       "frame_done_reset": test_frame_done_reset();
       "axi_reset":  test_axi_reset();
+      "commit_reset": test_commit_reset();
       "both_reset": test_both_reset();
       "bypass":     test_bypass();
       "unlisted":   test_unlisted();
