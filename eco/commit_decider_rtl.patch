--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -60,13 +60,14 @@
   logic [215:0] box_lo;
   logic [215:0] box_hi;
   logic         frame_done_flag;
+  logic         commit_go;          // a commit decided, made at the next edge
 
   // READ VIEW
   logic [REGISTERS-1:0][31:0] view;
 
   always_comb begin
     view = '0;
-    view[STATUS] = {29'd0, frame_done_flag, core_ready, commit_pending};
+    view[STATUS] = {29'd0, frame_done_flag, core_ready, commit_pending | commit_go};
     view[FRAME_COUNT] = frame_count;
     view[DROP_COUNT] = drop_count;
     for (int a = 0; a < 3; a++) begin
@@ -175,14 +176,19 @@
 
   // COMMITTED CONFIGURATION AND COMMIT TOGGLE
   // Cleared only while both resets are asserted, so a reset of one domain creates no event
-  // and leaves the configuration that the core loads. A write to CONTROL commits only if
-  // axi_rst_n is not asserted at the edge that would raise its response, so a write whose
-  // response the AXI reset drops makes no commit.
+  // and leaves the configuration that the core loads. One register decides a commit:
+  // commit_go takes a write to CONTROL at the edge that raises its response unless axi_rst_n
+  // is asserted, so a write whose response the AXI reset drops makes no commit. The committed
+  // configuration and the commit toggle all load from commit_go at the next edge, even if
+  // axi_rst_n is asserted between the two. No write completes in between, so the shadows still
+  // hold what the write committed, and STATUS shows the commit as pending from the first edge.
   logic both_in_reset;
-  logic commit_fire;
 
   assign both_in_reset = ~axi_rst_n & ~core_rst_n;
-  assign commit_fire = commit_write & axi_rst_n;
+
+  always_ff @(posedge axi_clk) begin
+    commit_go <= commit_write & axi_rst_n;
+  end
 
   always_ff @(posedge axi_clk) begin
     if (both_in_reset) begin
@@ -192,7 +198,7 @@
       committed_box_enable <= '0;
       committed_box_lo <= '0;
       committed_box_hi <= '0;
-    end else if (commit_fire) begin
+    end else if (commit_go) begin
       commit_toggle <= ~commit_toggle;
       committed_origin <= origin;
       committed_fine_offset <= fine_offset;
