Deliberate test bug: the carry flag low_full is not cleared by a FRAME_COUNT write, so a clear at 0x0000_FFFF followed by one frame end reads 0x0001_0001.

--- a/rtl/config_bridge.sv
+++ b/rtl/config_bridge.sv
@@ -378,7 +378,7 @@
   always_ff @(posedge core_clk) begin
     if (core_reset | count_clear) begin
       frame_count <= '0;
-      low_full <= 1'b0;
+      low_full <= low_full & ~core_reset;
     end else if (frame_sent) begin
       frame_count[15:0] <= frame_count[15:0] + 16'd1;
       frame_count[31:16] <= frame_count[31:16] + 16'(low_full);
