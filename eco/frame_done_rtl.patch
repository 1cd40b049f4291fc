--- a/rtl/top/working_config.sv
+++ b/rtl/top/working_config.sv
@@ -101,10 +101,13 @@
 
   // FRAME TOGGLE
   // Cleared only while both resets are asserted, so a reset of one domain creates no event.
+  // frame_done follows the transfer of a frame-end record by one cycle, and flips the toggle
+  // even where the core reset is asserted in that cycle, so the event that the ports have
+  // shown reaches the AXI domain. The reset clears frame_done at the next edge.
   always_ff @(posedge clk) begin
     if (!rst_n && !axi_rst_n) begin
       frame_toggle <= 1'b0;
-    end else if (rst_n && frame_done) begin
+    end else if (frame_done) begin
       frame_toggle <= ~frame_toggle;
     end
   end
