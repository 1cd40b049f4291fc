--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -175,10 +175,14 @@
 
   // COMMITTED CONFIGURATION AND COMMIT TOGGLE
   // Cleared only while both resets are asserted, so a reset of one domain creates no event
-  // and leaves the configuration that the core loads.
+  // and leaves the configuration that the core loads. A write to CONTROL commits only if
+  // axi_rst_n is not asserted at the edge that would raise its response, so a write whose
+  // response the AXI reset drops makes no commit.
   logic both_in_reset;
+  logic commit_fire;
 
   assign both_in_reset = ~axi_rst_n & ~core_rst_n;
+  assign commit_fire = commit_write & axi_rst_n;
 
   always_ff @(posedge axi_clk) begin
     if (both_in_reset) begin
@@ -188,7 +192,7 @@
       committed_box_enable <= '0;
       committed_box_lo <= '0;
       committed_box_hi <= '0;
-    end else if (commit_write) begin
+    end else if (commit_fire) begin
       commit_toggle <= ~commit_toggle;
       committed_origin <= origin;
       committed_fine_offset <= fine_offset;
