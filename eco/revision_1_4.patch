diff -ruN base/design.json work/design.json
--- base/design.json	2026-12-26 19:11:06.840483983 +0000
+++ work/design.json	2026-12-26 19:22:35.360663913 +0000
@@ -72,7 +72,8 @@
       "+test=reset_both +ahb_phase_ns=0.949 +verilator+rand+reset+2",
       "+test=mbist +ahb_phase_ns=1.249",
       "+test=stuck +ahb_phase_ns=0.611",
-      "+test=frame_count +ahb_phase_ns=1.409 +seed=4"
+      "+test=frame_count +ahb_phase_ns=1.409 +seed=4",
+      "+test=status +ahb_phase_ns=0.857"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN base/rtl/ahb_slave.sv work/rtl/ahb_slave.sv
--- base/rtl/ahb_slave.sv	2026-12-26 19:11:06.833175032 +0000
+++ work/rtl/ahb_slave.sv	2026-12-26 19:11:06.850970702 +0000
@@ -19,6 +19,8 @@
 
   // STATUS
   input  logic        core_in_reset,
+  input  logic        bist_done,          // core domain register
+  input  logic        bist_pass,          // core domain register
 
   // CORE ACCESS (BRIDGE)
   output logic        access_start,       // first data-phase cycle, write data on the bus
@@ -51,6 +53,10 @@
   logic [15:0] address;
   logic        write;
   logic [1:0]  size;
+  logic        done_first_n;
+  logic        done_second;
+  logic        pass_first_n;
+  logic        pass_second;
 
   // ADDRESS DECODE
   assign transfer = hsel & hready & htrans[1];
@@ -67,7 +73,18 @@
                       | ~(template_region | header_region | state_region | register_region);
 
   assign fabric_register = register_region & (haddr[3:2] != FRAME_COUNT_ADDR[3:2]);
-  assign register_value = (haddr[3:2] == STATUS_ADDR[3:2]) ? {31'd0, core_in_reset} : ID_VALUE;
+  assign register_value = (haddr[3:2] == STATUS_ADDR[3:2]) ? {29'd0, ~pass_second, done_second, core_in_reset}
+                                                            : ID_VALUE;
+
+  // BIST RESULT SYNCHRONIZERS
+  // These registers have no reset. Each first stage holds the complement of its core
+  // register, whose only output is inverted, so that it takes that register alone.
+  always_ff @(posedge clk) begin
+    done_first_n <= ~bist_done;
+    done_second <= ~done_first_n;
+    pass_first_n <= ~bist_pass;
+    pass_second <= ~pass_first_n;
+  end
 
   // RESPONSE
   // Every output is a register. The first error cycle has hreadyout low,
diff -ruN base/rtl/fragment_engine.sv work/rtl/fragment_engine.sv
--- base/rtl/fragment_engine.sv	2026-12-26 19:11:06.834008151 +0000
+++ work/rtl/fragment_engine.sv	2026-12-26 19:11:06.851848775 +0000
@@ -313,6 +313,8 @@
     .hresp             (ahb_hresp),
     .hrdata            (ahb_hrdata),
     .core_in_reset     (core_in_reset),
+    .bist_done         (bist_done_flag),
+    .bist_pass         (bist_pass),
     .access_start      (access_start),
     .access_address    (access_address),
     .access_write      (access_write),
@@ -366,6 +368,9 @@
   logic       bist_write;
   logic [7:0] bist_address;
   logic [1:0] bist_pattern;
+  logic       bist_done_flag;
+  logic [MACROS-1:0] bist_fail_flag;
+  logic       bist_pass;                 // no collar has failed
 
   mbist_controller u_mbist_controller (
     .clk              (core_clk),
@@ -377,9 +382,17 @@
     .bist_write       (bist_write),
     .bist_address     (bist_address),
     .bist_pattern     (bist_pattern),
-    .test_mbist_done  (test_mbist_done)
+    .test_mbist_done  (test_mbist_done),
+    .done_flag        (bist_done_flag)
   );
 
+  // BIST RESULT
+  // The collars' fail flags, ahead of their mode gates, are ORed into one core register
+  // for the fabric's STATUS. It has no reset and settles one cycle after the flags.
+  always_ff @(posedge core_clk) begin
+    bist_pass <= ~|bist_fail_flag;
+  end
+
   // TEMPLATE STORE
   // Macro k holds bytes 8 (k mod 8) to 8 (k mod 8) + 7 of the even lines
   // (k < 8) or the odd lines (k >= 8).
@@ -402,7 +415,8 @@
       .bist_address    (bist_address),
       .bist_pattern    (bist_pattern),
       .read_data       (template_data[k]),
-      .bist_fail       (test_mbist_fail[k])
+      .bist_fail       (test_mbist_fail[k]),
+      .fail_flag       (bist_fail_flag[k])
     );
   end
 
@@ -427,7 +441,8 @@
       .bist_address    (bist_address),
       .bist_pattern    (bist_pattern),
       .read_data       (header_data[k]),
-      .bist_fail       (test_mbist_fail[TEMPLATE_MACROS + k])
+      .bist_fail       (test_mbist_fail[TEMPLATE_MACROS + k]),
+      .fail_flag       (bist_fail_flag[TEMPLATE_MACROS + k])
     );
   end
 
@@ -451,7 +466,8 @@
       .bist_address    (bist_address),
       .bist_pattern    (bist_pattern),
       .read_data       (state_read_data[64*k +: 64]),
-      .bist_fail       (test_mbist_fail[TEMPLATE_MACROS + HEADER_MACROS + k])
+      .bist_fail       (test_mbist_fail[TEMPLATE_MACROS + HEADER_MACROS + k]),
+      .fail_flag       (bist_fail_flag[TEMPLATE_MACROS + HEADER_MACROS + k])
     );
   end
 
diff -ruN base/rtl/fragment_engine_pkg.sv work/rtl/fragment_engine_pkg.sv
--- base/rtl/fragment_engine_pkg.sv	2026-12-26 19:11:06.839052183 +0000
+++ work/rtl/fragment_engine_pkg.sv	2026-12-26 19:11:06.851968690 +0000
@@ -17,7 +17,7 @@
   localparam logic [15:0] ID_ADDR = 16'hF000;
   localparam logic [15:0] STATUS_ADDR = 16'hF004;
   localparam logic [15:0] FRAME_COUNT_ADDR = 16'hF008;
-  localparam logic [31:0] ID_VALUE = 32'h4645_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4645_0104;
 
   // STREAM STATE FIELDS (bit positions in the 128-bit word)
   localparam int NEXT_OFFSET_LSB = 0;        // [15:0]
diff -ruN base/rtl/header_ram.sv work/rtl/header_ram.sv
--- base/rtl/header_ram.sv	2026-12-26 19:11:06.834250756 +0000
+++ work/rtl/header_ram.sv	2026-12-26 19:11:06.852283569 +0000
@@ -25,7 +25,8 @@
 
   // OUTPUTS
   output logic [255:0] read_data,
-  output logic         bist_fail
+  output logic         bist_fail,
+  output logic         fail_flag
 );
 
   // REQUEST REGISTERS
@@ -163,5 +164,6 @@
   end
 
   assign bist_fail = fail_q & test_mbist_mode;
+  assign fail_flag = fail_q;
 
 endmodule
diff -ruN base/rtl/mbist_controller.sv work/rtl/mbist_controller.sv
--- base/rtl/mbist_controller.sv	2026-12-26 19:11:06.834315377 +0000
+++ work/rtl/mbist_controller.sv	2026-12-26 19:11:06.852558694 +0000
@@ -12,7 +12,8 @@
   output logic [7:0] bist_address,
   output logic [1:0] bist_pattern,
 
-  output logic       test_mbist_done
+  output logic       test_mbist_done,
+  output logic       done_flag
 );
 
   // March C- elements, in order:
@@ -140,5 +141,6 @@
   end
 
   assign test_mbist_done = done & test_mbist_mode;
+  assign done_flag = done;
 
 endmodule
diff -ruN base/rtl/state_ram.sv work/rtl/state_ram.sv
--- base/rtl/state_ram.sv	2026-12-26 19:11:06.834516814 +0000
+++ work/rtl/state_ram.sv	2026-12-26 19:11:06.852838528 +0000
@@ -24,7 +24,8 @@
 
   // OUTPUTS
   output logic [63:0] read_data,
-  output logic        bist_fail
+  output logic        bist_fail,
+  output logic        fail_flag
 );
 
   // BIST REQUEST REGISTERS
@@ -157,5 +158,6 @@
   end
 
   assign bist_fail = fail_q & test_mbist_mode;
+  assign fail_flag = fail_q;
 
 endmodule
diff -ruN base/rtl/template_ram.sv work/rtl/template_ram.sv
--- base/rtl/template_ram.sv	2026-12-26 19:11:06.834690148 +0000
+++ work/rtl/template_ram.sv	2026-12-26 19:11:06.853103734 +0000
@@ -25,7 +25,8 @@
 
   // OUTPUTS
   output logic [63:0] read_data,
-  output logic        bist_fail
+  output logic        bist_fail,
+  output logic        fail_flag
 );
 
   // REQUEST REGISTERS
@@ -163,5 +164,6 @@
   end
 
   assign bist_fail = fail_q & test_mbist_mode;
+  assign fail_flag = fail_q;
 
 endmodule
diff -ruN base/tb/fragment_engine_tb.sv work/tb/fragment_engine_tb.sv
--- base/tb/fragment_engine_tb.sv	2026-12-26 19:11:06.839680268 +0000
+++ work/tb/fragment_engine_tb.sv	2026-12-26 19:29:34.765476463 +0000
@@ -235,6 +235,7 @@
   // MODELS
   fragment_model frame_model;         // follows requests and logged writes in their order
   fragment_model bus_image;           // follows writes in bus order, for read data
+  status_model bist_status = new();   // the BIST ports as STATUS shows them
 
   // REQUESTS AND OBSERVED FRAMES
   typedef struct {
@@ -983,6 +984,40 @@
     end
   end
 
+  // BIST RESULT IN STATUS
+  realtime bist_done_rise = -1.0;     // last rise of test_mbist_done
+  bit bist_done_level = 1'b0;
+  bit bist_fail_at_done = 1'b0;       // OR of test_mbist_fail when it rose
+  realtime status_done_delay = -1.0;  // from that rise to the first STATUS read that shows it
+  int status_reads = 0;
+
+  initial begin
+    #(0.001);
+    bist_status.record($realtime, test_mbist_done, test_mbist_fail);
+  end
+
+  always @(test_mbist_done or test_mbist_fail) begin
+    bist_status.record($realtime, test_mbist_done, test_mbist_fail);
+    if (test_mbist_done === 1'b1 && !bist_done_level) begin
+      bist_done_rise = $realtime;
+      bist_fail_at_done = (|test_mbist_fail) === 1'b1;
+      status_done_delay = -1.0;
+    end
+    bist_done_level = test_mbist_done === 1'b1;
+  end
+
+  // The fail flags settle before done rises, so a read that shows done shows the final fail bit.
+  function automatic void status_bist_read(ahb_transfer transfer);
+    status_reads++;
+    if (bist_done_rise < 0.0 || !transfer.rdata[STATUS_BIST_DONE])
+      return;
+    if (transfer.rdata[STATUS_BIST_FAIL] != bist_fail_at_done)
+      fail($sformatf("STATUS read at %0.3f ns shows BIST done with fail %b, test_mbist_fail was %s when done rose",
+                     transfer.address_time, transfer.rdata[STATUS_BIST_FAIL], bist_fail_at_done ? "set" : "clear"));
+    if (status_done_delay < 0.0 && transfer.address_time > bist_done_rise)
+      status_done_delay = transfer.address_time - bist_done_rise;
+  endfunction
+
   // AHB MASTER
   bit bus_ready_last = 1'b1;
   bit bus_from_us = 1'b0;
@@ -1046,12 +1081,13 @@
     return EXPECT_OKAY;
   endfunction
 
-  function automatic int expected_status(ahb_transfer transfer);
+  // STATUS as the model gives it; known marks the bits that are decided at this read
+  function automatic void expected_status(ahb_transfer transfer, output bit [31:0] value, output bit [31:0] known);
+    bist_status.bist_bits(transfer.address_time, value, known);
     if (!core_rst_n && core_fall_time < transfer.address_time - 12.0)
-      return 1;
-    if (core_rst_n && core_rise_time < transfer.address_time - 24.0 && core_fall_time < transfer.address_time - 24.0)
-      return 0;
-    return -1;
+      value[STATUS_CORE_RESET] = 1'b1;
+    else if (!(core_rst_n && core_rise_time < transfer.address_time - 24.0 && core_fall_time < transfer.address_time - 24.0))
+      known[STATUS_CORE_RESET] = 1'b0;
   endfunction
 
   function automatic void log_event(int kind, ahb_transfer transfer, bit [31:0] data);
@@ -1097,12 +1133,13 @@
           if ((transfer.rdata & mask) != (ID_VALUE & mask))
             fail($sformatf("%s returned 0x%h, ID is 0x%h", what, transfer.rdata, ID_VALUE));
         REGION_STATUS: begin
-          int status = expected_status(transfer);
-          bit [31:0] wanted_word = 32'(status == 1);
-          if (status < 0)
-            wanted_word[0] = transfer.rdata[0];
+          bit [31:0] wanted_word;
+          bit [31:0] known;
+          expected_status(transfer, wanted_word, known);
+          wanted_word = (wanted_word & known) | (transfer.rdata & ~known);
           if ((transfer.rdata & mask) != (wanted_word & mask))
             fail($sformatf("%s returned 0x%h, STATUS should be 0x%h", what, transfer.rdata, wanted_word));
+          status_bist_read(transfer);
         end
         // Narrow reads are compared on their own lanes only.
         REGION_TEMPLATE, REGION_HEADER:
@@ -2229,8 +2266,41 @@
     core_cycles(settle);
   endtask
 
+  // STATUS is read in every fabric cycle while a BIST runs, so every read edge around the
+  // rise of done is judged.
+  bit status_polling = 1'b0;
+
+  task automatic poll_status();
+    while (status_polling) begin
+      if (ahb_queue.size() < 2)
+        void'(ahb_post(1'b0, STATUS_ADDRESS, 3'd2));
+      @(posedge ahb_clk);
+    end
+  endtask
+
+  // Delay of the first read that showed done, then the result once every read must show it
+  task automatic check_status_result(logic [21:0] wanted);
+    bit [31:0] data;
+    real fabric_ns = 2.0 * real'(ahb_half_ps) / 1000.0;
+    if (status_done_delay < 0.0)
+      fail("no STATUS read showed bist_done after test_mbist_done rose");
+    else if (status_done_delay < BIST_SYNC_EARLIEST * fabric_ns - 0.0005
+             || status_done_delay > BIST_SYNC_LATEST * fabric_ns + 0.0005)
+      fail($sformatf("STATUS.bist_done first read high %0.3f ns after test_mbist_done, outside %0d to %0d fabric cycles",
+                     status_done_delay, BIST_SYNC_EARLIEST, BIST_SYNC_LATEST));
+    ahb_read(STATUS_ADDRESS, 3'd2, data);
+    if (data[STATUS_BIST_DONE] != 1'b1 || data[STATUS_BIST_FAIL] != (wanted != '0) || data[STATUS_BIST_FAIL] != |test_mbist_fail)
+      fail($sformatf("STATUS reads 0x%h after the BIST run, test_mbist_fail 0x%h", data, test_mbist_fail));
+  endtask
+
   task automatic run_bist(logic [21:0] wanted, output longint cycles, input int lead = 3);
     realtime start;
+    int reads;
+    status_polling = 1'b1;
+    fork
+      poll_status();
+    join_none
+    reads = status_reads;
     core_cycles(lead);
     #(0.137);
     test_mbist_start = 1'b1;
@@ -2252,6 +2322,12 @@
     core_cycles(4);
     if (bist_done_now !== 1'b1 || bist_fail_now !== wanted)
       fail("test_mbist_done or test_mbist_fail does not hold after the test");
+    ahb_cycles(BIST_SYNC_LATEST + 1);
+    status_polling = 1'b0;
+    ahb_wait_all();
+    if (status_reads - reads < int'(cycles) / 4)
+      fail($sformatf("only %0d STATUS reads in a BIST run of %0d cycles", status_reads - reads, cycles));
+    check_status_result(wanted);
     #(0.411);
     test_mbist_start = 1'b0;
     core_cycles(6);
@@ -2315,29 +2391,103 @@
     run_bist_again(cycles, "after functional traffic");
   endtask
 
+  function automatic void stick_bit(int macro);
+    if (macro < 16) begin
+      sram_fault_pkg::stuck_instance = $sformatf("g_template[%0d].u_collar.u_macro", macro);
+      sram_fault_pkg::stuck_bit = (5 * macro + 3) % 64;
+    end else if (macro < 20) begin
+      sram_fault_pkg::stuck_instance = $sformatf("g_header[%0d].u_collar.u_macro", macro - 16);
+      sram_fault_pkg::stuck_bit = (67 * (macro - 16) + 11) % 256;
+    end else begin
+      sram_fault_pkg::stuck_instance = $sformatf("g_state[%0d].u_collar.u_macro", macro - 20);
+      sram_fault_pkg::stuck_bit = (29 * macro) % 64;
+    end
+    sram_fault_pkg::stuck_value = macro % 2;
+  endfunction
+
   task automatic test_stuck();
     longint cycles;
     set_bist_mode(1'b1);
     for (int macro = 0; macro < MACROS; macro++) begin
-      if (macro < 16) begin
-        sram_fault_pkg::stuck_instance = $sformatf("g_template[%0d].u_collar.u_macro", macro);
-        sram_fault_pkg::stuck_bit = (5 * macro + 3) % 64;
-      end else if (macro < 20) begin
-        sram_fault_pkg::stuck_instance = $sformatf("g_header[%0d].u_collar.u_macro", macro - 16);
-        sram_fault_pkg::stuck_bit = (67 * (macro - 16) + 11) % 256;
-      end else begin
-        sram_fault_pkg::stuck_instance = $sformatf("g_state[%0d].u_collar.u_macro", macro - 20);
-        sram_fault_pkg::stuck_bit = (29 * macro) % 64;
-      end
-      sram_fault_pkg::stuck_value = macro % 2;
+      stick_bit(macro);
       run_bist(22'(1) << macro, cycles);
-      $display("stuck %s bit %0d at %0d: fail 0x%06h", sram_fault_pkg::stuck_instance, sram_fault_pkg::stuck_bit,
-               sram_fault_pkg::stuck_value, bist_fail_seen);
+      $display("stuck %s bit %0d at %0d: fail 0x%06h, STATUS done %0.3f ns after test_mbist_done",
+               sram_fault_pkg::stuck_instance, sram_fault_pkg::stuck_bit, sram_fault_pkg::stuck_value, bist_fail_seen,
+               status_done_delay);
     end
     sram_fault_pkg::stuck_instance = "";
     run_bist('0, cycles);
   endtask
 
+  // STATUS THROUGH RESETS
+  // ID and STATUS are read from the first fabric cycle after the reset ends.
+  task automatic status_reset(bit core, bit fabric);
+    realtime fall;
+    #(0.173);
+    fall = $realtime;
+    if (core)
+      set_core_reset(1'b1);
+    if (fabric)
+      set_ahb_reset(1'b1);
+    if (core && !fabric) begin
+      wait_until(fall + 14.0);
+      void'(ahb_post(1'b0, STATUS_ADDRESS, 3'd2));
+    end
+    wait_until(fall + RESET_MINIMUM_NS);
+    if (core)
+      set_core_reset(1'b0);
+    if (fabric)
+      set_ahb_reset(1'b0);
+    for (int read = 0; read < 12; read++) begin
+      void'(ahb_post(1'b0, ID_ADDRESS, 3'd2));
+      void'(ahb_post(1'b0, STATUS_ADDRESS, 3'd2));
+    end
+    ahb_wait_all();
+    if (core)
+      wait_core_status();
+  endtask
+
+  task automatic expect_status_bits(bit [1:0] bits, string when);
+    bit [31:0] data;
+    ahb_read(STATUS_ADDRESS, 3'd2, data);
+    if (data[STATUS_BIST_FAIL:STATUS_BIST_DONE] != bits)
+      fail($sformatf("STATUS reads 0x%h %s, BIST fail and done should be %b", data, when, bits));
+  endtask
+
+  task automatic test_status();
+    longint cycles;
+    bit [31:0] data;
+
+    // functional mode
+    ahb_read(ID_ADDRESS, 3'd2, data);
+    expect_status_bits(2'b00, "in functional mode");
+    status_reset(1'b1, 1'b0);
+    expect_status_bits(2'b00, "after a core reset in functional mode");
+    status_reset(1'b0, 1'b1);
+    expect_status_bits(2'b00, "after a fabric reset in functional mode");
+    status_reset(1'b1, 1'b1);
+    expect_status_bits(2'b00, "after both resets in functional mode");
+
+    // BIST mode: the result of a failing run holds through a fabric reset, and a core reset clears it
+    set_bist_mode(1'b1);
+    expect_status_bits(2'b00, "in BIST mode before a run");
+    stick_bit(17);
+    run_bist(22'(1) << 17, cycles);
+    sram_fault_pkg::stuck_instance = "";
+    status_reset(1'b0, 1'b1);
+    expect_status_bits(2'b11, "after a fabric reset that followed a failing BIST run");
+    status_reset(1'b1, 1'b0);
+    expect_status_bits(2'b00, "after a core reset in BIST mode");
+    status_reset(1'b1, 1'b1);
+    expect_status_bits(2'b00, "after both resets in BIST mode");
+
+    // back to functional mode
+    set_bist_mode(1'b0);
+    ahb_cycles(4);
+    expect_status_bits(2'b00, "after leaving BIST mode");
+    ahb_read(ID_ADDRESS, 3'd2, data);
+  endtask
+
   // FRAME_COUNT CLEAR
   // Every write is checked by the reads behind it against the frame ends seen at the MAC port.
   bit [15:0] clear_addresses[7] = '{16'hF008, 16'hF008, 16'hF009, 16'hF00A, 16'hF00B, 16'hF008, 16'hF00A};
@@ -2484,6 +2634,8 @@
     core_half_ps = longint'(core_period_ns * 500.0 + 0.5);
     ahb_half_ps = longint'(ahb_period_ns * 500.0 + 0.5);
     ahb_phase_ps = longint'(ahb_phase_ns * 1000.0 + 0.5);
+    bist_status.core_period_ns = 2.0 * real'(core_half_ps) / 1000.0;
+    bist_status.fabric_period_ns = 2.0 * real'(ahb_half_ps) / 1000.0;
     generator.state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
     frame_model = new();
     bus_image = new();
@@ -2515,6 +2667,7 @@
       "mbist": test_mbist();
       "stuck": test_stuck();
       "frame_count": test_frame_count();
+      "status": test_status();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     core_cycles(10);
diff -ruN base/tb/fragment_model_pkg.sv work/tb/fragment_model_pkg.sv
--- base/tb/fragment_model_pkg.sv	2026-12-26 19:11:06.840256798 +0000
+++ work/tb/fragment_model_pkg.sv	2026-12-26 19:20:52.060351395 +0000
@@ -24,7 +24,14 @@
   localparam bit [15:0] ID_ADDRESS = 16'hF000;
   localparam bit [15:0] STATUS_ADDRESS = 16'hF004;
   localparam bit [15:0] FRAME_COUNT_ADDRESS = 16'hF008;
-  localparam bit [31:0] ID_VALUE = 32'h4645_0101;
+  localparam bit [31:0] ID_VALUE = 32'h4645_0104;
+
+  // STATUS
+  localparam int STATUS_CORE_RESET = 0;
+  localparam int STATUS_BIST_DONE = 1;
+  localparam int STATUS_BIST_FAIL = 2;
+  localparam int BIST_SYNC_EARLIEST = 2;    // fabric cycles from a BIST port change to the first read that may show it
+  localparam int BIST_SYNC_LATEST = 3;      // and to the first read that must
 
   typedef enum int {
     REGION_TEMPLATE,
@@ -361,6 +368,75 @@
     endfunction
   endclass
 
+  // STATUS READ DATA
+  function automatic bit [31:0] status_word(bit core_reset, bit bist_done, bit bist_fail);
+    bit [31:0] word = '0;
+    word[STATUS_CORE_RESET] = core_reset;
+    word[STATUS_BIST_DONE] = bist_done;
+    word[STATUS_BIST_FAIL] = bist_fail;
+    return word;
+  endfunction
+
+  // The changes of one port level in time
+  class port_level;
+    realtime change_times[$];
+    bit      levels[$];
+    bit      known[$];
+
+    function void record(realtime when, logic level);
+      bit is_known = !$isunknown(level);
+      bit value = is_known && level === 1'b1;
+      if (levels.size() > 0 && known[$] == is_known && levels[$] == value)
+        return;
+      change_times.push_back(when);
+      levels.push_back(value);
+      known.push_back(is_known);
+    endfunction
+
+    // The level held from 'from' to 'to', both included. It is not known when the port
+    // changed in that time, was unknown, or had not been seen yet.
+    function bit level_over(realtime from, realtime to, output bit level);
+      level = 1'b0;
+      for (int index = change_times.size() - 1; index >= 0; index--) begin
+        if (change_times[index] > to + 0.0005)
+          continue;
+        if (change_times[index] >= from - 0.0005)
+          return 1'b0;
+        level = levels[index];
+        return known[index];
+      end
+      return 1'b0;
+    endfunction
+  endclass
+
+  // BIST result in STATUS. A read of STATUS samples it at the edge that ends its address
+  // phase. Bit 1 then shows test_mbist_done as it was two to three fabric cycles before
+  // that edge, and bit 2 the OR of test_mbist_fail. The fail OR passes a core register
+  // ahead of its synchronizer, so bit 2 may be one core cycle older still.
+  class status_model;
+    port_level done = new();
+    port_level fail = new();
+    real fabric_period_ns = 2.0;
+    real core_period_ns = 0.888;
+
+    function void record(realtime when, logic mbist_done, logic [MACROS-1:0] mbist_fail);
+      done.record(when, mbist_done);
+      fail.record(when, |mbist_fail);
+    endfunction
+
+    // Bits 2:1 of a read sampled at address_time; known marks the bits that are decided
+    function void bist_bits(realtime address_time, output bit [31:0] value, output bit [31:0] known);
+      realtime latest = address_time - BIST_SYNC_EARLIEST * fabric_period_ns;
+      realtime earliest = address_time - BIST_SYNC_LATEST * fabric_period_ns;
+      bit done_level;
+      bit fail_level;
+      known = '1;
+      known[STATUS_BIST_DONE] = done.level_over(earliest, latest, done_level);
+      known[STATUS_BIST_FAIL] = fail.level_over(earliest - core_period_ns, latest, fail_level);
+      value = status_word(1'b0, done_level, fail_level);
+    endfunction
+  endclass
+
   // Beats of a list of frames, placed by the position rule
   class beat_packer;
     longint previous_end = -1;
