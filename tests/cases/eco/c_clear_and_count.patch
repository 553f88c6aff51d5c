Deliberate test bug: a FRAME_COUNT write and a frame end in the same core cycle both take effect, so the count reads 1 instead of 0.

--- a/rtl/config_bridge.sv
+++ b/rtl/config_bridge.sv
@@ -377,7 +377,7 @@
 
   always_ff @(posedge core_clk) begin
     if (core_reset | count_clear) begin
-      frame_count <= '0;
+      frame_count <= 32'(frame_sent & ~core_reset);
       low_full <= 1'b0;
     end else if (frame_sent) begin
       frame_count[15:0] <= frame_count[15:0] + 16'd1;
