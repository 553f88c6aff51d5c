Deliberate test bug: a frame end in the clear cycle wins over the FRAME_COUNT write, so the count steps from its old value instead of being cleared.

--- a/rtl/config_bridge.sv
+++ b/rtl/config_bridge.sv
@@ -376,7 +376,7 @@
   assign count_clear = (step == DECODE) & core_write & ~(template_access | header_access | state_access);
 
   always_ff @(posedge core_clk) begin
-    if (core_reset | count_clear) begin
+    if (core_reset | (count_clear & ~frame_sent)) begin
       frame_count <= '0;
       low_full <= 1'b0;
     end else if (frame_sent) begin
