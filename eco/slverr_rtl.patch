--- a/rtl/top/greywacke.sv
+++ b/rtl/top/greywacke.sv
@@ -417,6 +417,8 @@
     .rvalid                (rvalid),
     .rready                (s_axi_rready),
     .rdata                 (s_axi_rdata),
+    .bresp                 (s_axi_bresp),
+    .rresp                 (s_axi_rresp),
     .core_ready            (core_ready),
     .commit_pending        (commit_pending),
     .frame_toggle          (frame_toggle),
@@ -436,7 +438,5 @@
   assign s_axi_bvalid = bvalid & axi_reset_n;
   assign s_axi_arready = arready & axi_reset_n;
   assign s_axi_rvalid = rvalid & axi_reset_n;
-  assign s_axi_bresp = 2'b00;
-  assign s_axi_rresp = 2'b00;
 
 endmodule
--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -24,6 +24,8 @@
   output logic         rvalid,
   input  logic         rready,
   output logic [31:0]  rdata,
+  output logic [1:0]   bresp,
+  output logic [1:0]   rresp,
 
   // core state, read as levels
   input  logic         core_ready,
@@ -215,8 +217,17 @@
     end
   end
 
+  // WRITE RESPONSE
+  // The write index holds from the write until its response has been taken, because awready
+  // stays low while bvalid is high.
+  logic write_unlisted;
+
+  assign write_unlisted = write_index >= 10'(REGISTERS);
+  assign bresp = {write_unlisted, 1'b0};
+
   // READ CHANNEL
   logic [9:0] read_index;
+  logic       read_unlisted;
 
   assign arready = ~rvalid;
   assign read_index = araddr[11:2];
@@ -234,7 +245,10 @@
   always_ff @(posedge axi_clk) begin
     if (arvalid && arready) begin
       rdata <= (read_index < 10'(REGISTERS)) ? view[read_index[4:0]] : 32'd0;
+      read_unlisted <= read_index >= 10'(REGISTERS);
     end
   end
 
+  assign rresp = {read_unlisted, 1'b0};
+
 endmodule
