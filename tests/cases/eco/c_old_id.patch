Deliberate test bug: ID keeps the release 1.0 value 0x4645_0100.

--- a/rtl/fragment_engine_pkg.sv
+++ b/rtl/fragment_engine_pkg.sv
@@ -17,7 +17,7 @@
   localparam logic [15:0] ID_ADDR = 16'hF000;
   localparam logic [15:0] STATUS_ADDR = 16'hF004;
   localparam logic [15:0] FRAME_COUNT_ADDR = 16'hF008;
-  localparam logic [31:0] ID_VALUE = 32'h4645_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4645_0100;
 
   // STREAM STATE FIELDS (bit positions in the 128-bit word)
   localparam int NEXT_OFFSET_LSB = 0;        // [15:0]
