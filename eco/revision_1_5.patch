diff -ruN base/rtl/config_bridge.sv work/rtl/config_bridge.sv
--- base/rtl/config_bridge.sv	2026-12-27 19:02:11.068950577 +0000
+++ work/rtl/config_bridge.sv	2026-12-27 21:21:29.483837256 +0000
@@ -140,6 +140,7 @@
     SLOT,
     READ,
     STATE,
+    COMMIT,
     DONE
   } step_t;
 
@@ -260,11 +261,12 @@
 
   // ACCESS SEQUENCE
   // A template or header access waits for the slot, reads the word in the
-  // grant cycle, then merges and writes it back inside the slot. The macro
-  // is written two cycles after the acknowledge rises, well before the
-  // fabric can see it. If the request drops before the end (fabric reset),
-  // the acknowledge is raised at once and held until the access is finished,
-  // so the fabric cannot start another one meanwhile.
+  // grant cycle, then merges and writes it back inside the slot. The
+  // acknowledge rises in COMMIT, at the edge at which the collar takes the
+  // write, because from then on a core reset can no longer stop the macro
+  // write. If the request drops before the end (fabric reset), the
+  // acknowledge is raised at once and held until the access is finished, so
+  // the fabric cannot start another one meanwhile.
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       step <= IDLE;
@@ -311,12 +313,15 @@
         end
         READ: begin
           if (wait_count == '0) begin
-            step <= DONE;
-            core_acknowledge <= 1'b1;
+            step <= COMMIT;
             template_config_valid <= {16{core_write}} & ({15'd0, template_access} << template_macro);
             header_config_valid <= {4{core_write}} & ({3'd0, header_access} << header_macro);
           end
         end
+        COMMIT: begin
+          step <= DONE;
+          core_acknowledge <= 1'b1;
+        end
         STATE: begin
           if (state_access_done) begin
             step <= DONE;
diff -ruN base/rtl/fragment_engine_pkg.sv work/rtl/fragment_engine_pkg.sv
--- base/rtl/fragment_engine_pkg.sv	2026-12-27 19:02:11.074055179 +0000
+++ work/rtl/fragment_engine_pkg.sv	2026-12-27 21:12:12.849623000 +0000
@@ -17,7 +17,7 @@
   localparam logic [15:0] ID_ADDR = 16'hF000;
   localparam logic [15:0] STATUS_ADDR = 16'hF004;
   localparam logic [15:0] FRAME_COUNT_ADDR = 16'hF008;
-  localparam logic [31:0] ID_VALUE = 32'h4645_0104;
+  localparam logic [31:0] ID_VALUE = 32'h4645_0105;
 
   // STREAM STATE FIELDS (bit positions in the 128-bit word)
   localparam int NEXT_OFFSET_LSB = 0;        // [15:0]
diff -ruN base/tb/fragment_model_pkg.sv work/tb/fragment_model_pkg.sv
--- base/tb/fragment_model_pkg.sv	2026-12-27 19:02:11.076650816 +0000
+++ work/tb/fragment_model_pkg.sv	2026-12-27 21:12:12.850031796 +0000
@@ -24,7 +24,7 @@
   localparam bit [15:0] ID_ADDRESS = 16'hF000;
   localparam bit [15:0] STATUS_ADDRESS = 16'hF004;
   localparam bit [15:0] FRAME_COUNT_ADDRESS = 16'hF008;
-  localparam bit [31:0] ID_VALUE = 32'h4645_0104;
+  localparam bit [31:0] ID_VALUE = 32'h4645_0105;
 
   // STATUS
   localparam int STATUS_CORE_RESET = 0;
