diff -ruN a/rtl/config_bridge.sv b/rtl/config_bridge.sv
--- a/rtl/config_bridge.sv	2026-12-26 01:01:29.807328189 +0000
+++ b/rtl/config_bridge.sv	2026-12-26 01:01:33.033035253 +0000
@@ -366,11 +366,17 @@
 
   // FRAME COUNTER
   // The upper half steps on a registered flag that the lower half is all
-  // ones, which keeps the 32-bit carry out of one cycle.
+  // ones, which keeps the 32-bit carry out of one cycle. A write to
+  // FRAME_COUNT, the only register access that reaches the core, clears the
+  // count and the flag in its DECODE cycle, ahead of the acknowledge; the
+  // clear wins over a frame that ends in the same cycle.
   logic low_full;
+  logic count_clear;
+
+  assign count_clear = (step == DECODE) & core_write & ~(template_access | header_access | state_access);
 
   always_ff @(posedge core_clk) begin
-    if (core_reset) begin
+    if (core_reset | count_clear) begin
       frame_count <= '0;
       low_full <= 1'b0;
     end else if (frame_sent) begin
diff -ruN a/rtl/fragment_engine_pkg.sv b/rtl/fragment_engine_pkg.sv
--- a/rtl/fragment_engine_pkg.sv	2026-12-26 01:01:29.807681250 +0000
+++ b/rtl/fragment_engine_pkg.sv	2026-12-26 01:01:33.032775146 +0000
@@ -17,7 +17,7 @@
   localparam logic [15:0] ID_ADDR = 16'hF000;
   localparam logic [15:0] STATUS_ADDR = 16'hF004;
   localparam logic [15:0] FRAME_COUNT_ADDR = 16'hF008;
-  localparam logic [31:0] ID_VALUE = 32'h4645_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4645_0101;
 
   // STREAM STATE FIELDS (bit positions in the 128-bit word)
   localparam int NEXT_OFFSET_LSB = 0;        // [15:0]
diff -ruN a/tb/config_bridge_tb.sv b/tb/config_bridge_tb.sv
--- a/tb/config_bridge_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/config_bridge_tb.sv	2026-12-26 01:10:04.390883887 +0000
@@ -0,0 +1,473 @@
+`timescale 1ns / 1ps
+
+module config_bridge_tb;
+  import fragment_engine_pkg::*;
+
+  // CLOCKS
+  // 111 fabric cycles are exactly 250 core cycles (222 ns), so accesses started that far apart
+  // meet the core clock at the same phase.
+  localparam real CORE_HALF_NS = 0.444;
+  localparam real AHB_HALF_NS = 1.0;
+  localparam real AHB_PHASE_NS = 0.317;
+  localparam int PHASE_REPEAT_AHB = 111;
+  localparam int SWEEP_OFFSETS = 41;
+  localparam int WAIT_LIMIT = 200;          // fabric cycles for one access
+
+  logic core_clk = 1'b0;
+  logic ahb_clk = 1'b0;
+  longint core_edge = 0;                    // rising edges so far
+  longint ahb_edge = 0;
+
+  initial
+    forever begin
+      #(CORE_HALF_NS);
+      core_edge++;
+      core_clk = 1'b1;
+      #(CORE_HALF_NS);
+      core_clk = 1'b0;
+    end
+
+  initial begin
+    #(AHB_PHASE_NS);
+    forever begin
+      ahb_edge++;
+      ahb_clk = 1'b1;
+      #(AHB_HALF_NS);
+      ahb_clk = 1'b0;
+      #(AHB_HALF_NS);
+    end
+  end
+
+  // DESIGN
+  logic           core_reset = 1'b1;
+  logic           ahb_reset = 1'b1;
+  logic           test_mbist_mode = 1'b0;
+  logic           access_start = 1'b0;
+  logic [15:0]    access_address = '0;
+  logic           access_write = 1'b0;
+  logic [1:0]     access_size = '0;
+  logic [31:0]    access_write_data = '0;
+  logic           access_done;
+  logic           access_error;
+  logic [31:0]    access_read_data;
+  logic           core_in_reset;
+  logic           slot_request;
+  logic           slot_grant = 1'b0;
+  logic [15:0]    template_config_valid;
+  logic           template_config_write;
+  logic [7:0]     template_config_word;
+  logic [63:0]    template_config_wdata;
+  logic [1023:0]  template_read_data = '0;
+  logic [3:0]     header_config_valid;
+  logic           header_config_write;
+  logic [5:0]     header_config_word;
+  logic [255:0]   header_config_wdata;
+  logic [1023:0]  header_read_data = '0;
+  logic           state_slot_request;
+  logic [6:0]     state_slot_stream;
+  logic           state_access_write;
+  logic [15:0]    state_access_byte_enable;
+  logic [127:0]   state_access_write_data;
+  logic           state_access_done = 1'b0;
+  logic [127:0]   state_access_read_data = '0;
+  logic           frame_sent = 1'b0;
+
+  config_bridge dut (.*);
+
+  // CORE-SIDE STAND-INS
+  // The template reader grants the slot once, a few cycles after the request rises, and the
+  // state unit answers a state access the same way.
+  int slot_countdown = 0;
+  bit slot_armed = 1'b1;
+  int state_countdown = 0;
+  bit state_armed = 1'b1;
+
+  always @(posedge core_clk) begin
+    slot_grant <= 1'b0;
+    if (core_reset) begin
+      slot_countdown <= 0;
+      slot_armed <= 1'b1;
+    end else if (slot_countdown > 0) begin
+      slot_countdown <= slot_countdown - 1;
+      if (slot_countdown == 1)
+        slot_grant <= 1'b1;
+    end else if (slot_request && slot_armed) begin
+      slot_countdown <= 3;
+      slot_armed <= 1'b0;
+    end else if (!slot_request) begin
+      slot_armed <= 1'b1;
+    end
+  end
+
+  always @(posedge core_clk) begin
+    state_access_done <= 1'b0;
+    if (core_reset) begin
+      state_countdown <= 0;
+      state_armed <= 1'b1;
+    end else if (state_countdown > 0) begin
+      state_countdown <= state_countdown - 1;
+      if (state_countdown == 1)
+        state_access_done <= 1'b1;
+    end else if (state_slot_request && state_armed) begin
+      state_countdown <= 5;
+      state_armed <= 1'b0;
+    end else if (!state_slot_request) begin
+      state_armed <= 1'b1;
+    end
+  end
+
+  // ERRORS
+  int errors = 0;
+
+  function automatic void fail(string message);
+    errors++;
+    $error("%0.3f ns: %s", $realtime, message);
+  endfunction
+
+  function automatic void finish_bench();
+    if (errors == 0)
+      $display("BRIDGE PASS");
+    else
+      $display("BRIDGE FAIL: %0d errors", errors);
+    $finish;
+  endfunction
+
+  initial begin
+    #(400_000.0);
+    fail("watchdog: the bench is still running after 400 us");
+    finish_bench();
+  end
+
+  // RANDOM NUMBERS
+  int unsigned random_state = 32'h2545_F491;
+
+  function automatic int unsigned random_word();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 17;
+    random_state ^= random_state << 5;
+    return random_state;
+  endfunction
+
+  // FABRIC-SIDE ACCESSES
+  // The request fields are on the bus for the start cycle only, then scrambled. The slave
+  // needs a response cycle and an address phase before the next start.
+  longint done_core_edge = 0;               // core edges seen when the last access_done was sampled
+
+  task automatic access(bit write, bit [15:0] address, bit [1:0] size, bit [31:0] data, output bit error,
+                        output bit [31:0] read_data);
+    int waited = 0;
+    @(negedge ahb_clk);
+    access_start = 1'b1;
+    access_address = address;
+    access_write = write;
+    access_size = size;
+    access_write_data = data;
+    @(negedge ahb_clk);
+    access_start = 1'b0;
+    access_address = 16'(random_word());
+    access_write = random_word() % 2;
+    access_size = 2'(random_word() % 3);
+    access_write_data = random_word();
+    while (access_done !== 1'b1 && waited < WAIT_LIMIT) begin
+      @(negedge ahb_clk);
+      waited++;
+    end
+    done_core_edge = core_edge;
+    error = access_error;
+    read_data = access_read_data;
+    if (waited >= WAIT_LIMIT)
+      fail($sformatf("no access_done for the %s at 0x%h after %0d cycles", write ? "write" : "read", address, WAIT_LIMIT));
+    repeat (2)
+      @(negedge ahb_clk);
+  endtask
+
+  task automatic count_write(bit [15:0] address, bit [1:0] size, bit expect_error = 1'b0);
+    bit error;
+    bit [31:0] unused;
+    access(1'b1, address, size, random_word(), error, unused);
+    if (error != expect_error)
+      fail($sformatf("write of %0d bytes at 0x%h got %s", 1 << size, address, error ? "an error" : "no error"));
+  endtask
+
+  task automatic count_read(output bit [31:0] count, input bit expect_error = 1'b0);
+    bit error;
+    access(1'b0, FRAME_COUNT_ADDR, 2'd2, 32'h0, error, count);
+    if (error != expect_error)
+      fail($sformatf("FRAME_COUNT read got %s", error ? "an error" : "no error"));
+  endtask
+
+  task automatic expect_count(bit [31:0] wanted, string when);
+    bit [31:0] count;
+    count_read(count);
+    if (count !== wanted)
+      fail($sformatf("FRAME_COUNT reads 0x%h %s, expected 0x%h", count, when, wanted));
+  endtask
+
+  task automatic memory_read(bit [15:0] address);
+    bit error;
+    bit [31:0] data;
+    access(1'b0, address, 2'd2, 32'h0, error, data);
+    if (error)
+      fail($sformatf("read at 0x%h got an error", address));
+  endtask
+
+  // FRAME ENDS
+  // frame_sent changes just after a rising edge, so the next edge takes it.
+  task automatic frame_ends(int count, int spacing = 0);
+    repeat (count) begin
+      @(posedge core_clk);
+      #(0.1);
+      frame_sent = 1'b1;
+      @(posedge core_clk);
+      #(0.1);
+      frame_sent = 1'b0;
+      repeat (spacing)
+        @(posedge core_clk);
+    end
+  endtask
+
+  // One frame end every cycle
+  task automatic frame_run(int count);
+    @(posedge core_clk);
+    #(0.1);
+    frame_sent = 1'b1;
+    repeat (count)
+      @(posedge core_clk);
+    #(0.1);
+    frame_sent = 1'b0;
+  endtask
+
+  // RESETS
+  task automatic set_core_reset(bit asserted);
+    @(negedge core_clk);
+    core_reset = asserted;
+  endtask
+
+  task automatic wait_core_status(bit wanted);
+    int waited = 0;
+    while (core_in_reset !== wanted && waited < 40) begin
+      @(negedge ahb_clk);
+      waited++;
+    end
+    if (core_in_reset !== wanted)
+      fail($sformatf("core_in_reset is not %b 40 cycles after the core reset changed", wanted));
+  endtask
+
+  // CLEAR DECODE
+  // The bridge's own clear strobe gives the core edge that takes each clear.
+  longint clear_edge = -1;
+
+  always @(posedge core_clk)
+    if (dut.count_clear)
+      clear_edge = core_edge;
+
+  // THE CLEAR AT ITS EXACT CYCLE
+  // Writes started at the same phase are taken at the same core edge. A first write finds that
+  // edge, and three more place one frame end on the edge before it, on it and on the edge after
+  // it. Only the last one is counted.
+  longint clear_offset;                     // core edges from the start of the write to its clear
+
+  task automatic phase_start(int phase, output longint start_edge);
+    frame_ends(3, 1);
+    @(negedge ahb_clk);
+    while (ahb_edge % PHASE_REPEAT_AHB != phase)
+      @(negedge ahb_clk);
+    start_edge = core_edge;
+    clear_edge = -1;
+  endtask
+
+  task automatic clear_at_edge(int phase, int shift, bit [31:0] wanted, string where);
+    longint start_edge;
+    longint pulse_edge = -1;
+    phase_start(phase, start_edge);
+    fork
+      count_write(FRAME_COUNT_ADDR, 2'd2);
+      begin
+        while (core_edge < start_edge + clear_offset + shift - 1)
+          @(posedge core_clk);
+        #(0.1);
+        frame_sent = 1'b1;
+        @(posedge core_clk);
+        pulse_edge = core_edge;
+        #(0.1);
+        frame_sent = 1'b0;
+      end
+    join
+    if (clear_edge != start_edge + clear_offset)
+      fail($sformatf("phase %0d: the clear is taken %0d core edges after the write starts, not %0d", phase,
+                     clear_edge - start_edge, clear_offset));
+    else if (pulse_edge - clear_edge != shift)
+      fail($sformatf("phase %0d: the frame end is at %0d core edges from the clear, not %0d", phase,
+                     pulse_edge - clear_edge, shift));
+    expect_count(wanted, $sformatf("after a frame end %s (phase %0d)", where, phase));
+    frame_ends(1);
+    expect_count(wanted + 1, $sformatf("after a frame end %s and one more (phase %0d)", where, phase));
+  endtask
+
+  task automatic clear_cycle(int phase);
+    longint start_edge;
+    phase_start(phase, start_edge);
+    count_write(FRAME_COUNT_ADDR, 2'd2);
+    clear_offset = clear_edge - start_edge;
+    if (clear_edge < 0 || clear_offset < 3) begin
+      fail($sformatf("phase %0d: no clear seen 3 or more core edges after the write starts", phase));
+      return;
+    end
+    $display("phase %0d: the clear is taken %0d core edges after the write starts", phase, clear_offset);
+    clear_at_edge(phase, -1, 32'd0, "one cycle before the clear");
+    clear_at_edge(phase, 0, 32'd0, "in the clear cycle");
+    clear_at_edge(phase, 1, 32'd1, "one cycle after the clear");
+  endtask
+
+  // THE CLEAR MEETING A FRAME END
+  // Each trial starts at the same phase, preloads the count, and places one frame end offset
+  // cycles after the write starts. The reads after it give 0 up to the clear cycle and 1 after
+  // it, and another frame end adds 1.
+  bit [31:0] sweep_counts[SWEEP_OFFSETS];
+  longint sweep_pulse_edges[SWEEP_OFFSETS];
+  longint sweep_done_edges[SWEEP_OFFSETS];
+
+  task automatic clear_trial(int offset, int phase);
+    bit [31:0] count;
+    frame_ends(3, 1);
+    @(negedge ahb_clk);
+    while (ahb_edge % PHASE_REPEAT_AHB != phase)
+      @(negedge ahb_clk);
+    fork
+      count_write(FRAME_COUNT_ADDR, 2'd2);
+      begin
+        repeat (offset + 1)
+          @(posedge core_clk);
+        #(0.1);
+        frame_sent = 1'b1;
+        @(posedge core_clk);
+        sweep_pulse_edges[offset] = core_edge;
+        #(0.1);
+        frame_sent = 1'b0;
+      end
+    join
+    sweep_done_edges[offset] = done_core_edge;
+    count_read(sweep_counts[offset]);
+    frame_ends(1);
+    expect_count(sweep_counts[offset] + 1, $sformatf("after one more frame end (offset %0d)", offset));
+  endtask
+
+  task automatic clear_sweep(int phase);
+    int first_counted = -1;
+    int last_lost = -1;
+    for (int offset = 0; offset < SWEEP_OFFSETS; offset++)
+      clear_trial(offset, phase);
+    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+      bit [31:0] count = sweep_counts[offset];
+      if (count > 1)
+        fail($sformatf("phase %0d offset %0d: FRAME_COUNT reads %0d after a clear and one frame end", phase, offset, count));
+      else if (count == 0 && first_counted >= 0)
+        fail($sformatf("phase %0d offset %0d: a frame end is lost after one at offset %0d was counted", phase, offset, first_counted));
+      if (count == 0)
+        last_lost = offset;
+      if (count == 1 && first_counted < 0)
+        first_counted = offset;
+      if (count == 0 && sweep_pulse_edges[offset] > sweep_done_edges[offset])
+        fail($sformatf("phase %0d offset %0d: a frame end after the write's response is not counted", phase, offset));
+    end
+    if (last_lost < 0 || first_counted < 0)
+      fail($sformatf("phase %0d: the sweep does not span the clear cycle (last lost %0d, first counted %0d)", phase, last_lost,
+                     first_counted));
+    else
+      $display("phase %0d: frame ends at offsets 0 to %0d are cleared, from %0d on counted", phase, last_lost, first_counted);
+  endtask
+
+  // MAIN
+  bit [15:0] narrow_addresses[5] = '{16'hF009, 16'hF00B, 16'hF008, 16'hF00A, 16'hF008};
+  bit [1:0] narrow_sizes[5] = '{2'd0, 2'd0, 2'd0, 2'd1, 2'd1};
+
+  initial begin
+    bit [31:0] count;
+    int frames;
+
+    repeat (20)
+      @(posedge ahb_clk);
+    set_core_reset(1'b0);
+    @(negedge ahb_clk);
+    ahb_reset = 1'b0;
+    wait_core_status(1'b0);
+    expect_count(32'd0, "after reset");
+
+    // count, clear, read
+    frames = 20 + random_word() % 30;
+    frame_ends(frames, 2);
+    expect_count(32'(frames), "after the frame ends");
+    count_write(FRAME_COUNT_ADDR, 2'd2);
+    expect_count(32'd0, "after a clear with no frame end");
+    frame_ends(5);
+    expect_count(32'd5, "after five frame ends");
+
+    // a clear at 0x0000_FFFF also clears the carry flag
+    count_write(FRAME_COUNT_ADDR, 2'd2);
+    frame_run(65535);
+    expect_count(32'h0000_FFFF, "after 65,535 frame ends");
+    count_write(FRAME_COUNT_ADDR, 2'd2);
+    expect_count(32'd0, "after a clear at 0x0000_FFFF");
+    frame_ends(1);
+    expect_count(32'd1, "after a clear at 0x0000_FFFF and one frame end");
+    frame_run(65534);
+    expect_count(32'h0000_FFFF, "after 65,535 frame ends since the clear");
+    frame_ends(1);
+    expect_count(32'h0001_0000, "after the low half wraps");
+    frame_ends(2);
+    expect_count(32'h0001_0002, "after two more frame ends");
+
+    // a frame end on the clear's own edge and on either side of it
+    clear_cycle(0);
+    clear_cycle(53);
+
+    // the clear meeting a frame end, at two phases of the clocks
+    clear_sweep(0);
+    clear_sweep(53);
+
+    // byte and halfword writes at every lane clear the count
+    foreach (narrow_addresses[index]) begin
+      frames = 3 + random_word() % 20;
+      count_write(FRAME_COUNT_ADDR, 2'd2);
+      frame_ends(frames, 1);
+      expect_count(32'(frames), "before a narrow clear");
+      count_write(narrow_addresses[index], narrow_sizes[index]);
+      expect_count(32'd0, $sformatf("after a write of %0d bytes at 0x%h", 1 << narrow_sizes[index], narrow_addresses[index]));
+    end
+
+    // memory accesses leave the count
+    frame_ends(7, 1);
+    count_write(16'h0104, 2'd2);
+    count_write(16'h8042, 2'd1);
+    count_write(16'hA013, 2'd0);
+    memory_read(16'h0040);
+    memory_read(16'h8040);
+    memory_read(16'hA010);
+    expect_count(32'd7, "after template, header and state accesses");
+
+    // BIST mode refuses the write and keeps the count
+    test_mbist_mode = 1'b1;
+    repeat (4)
+      @(negedge ahb_clk);
+    count_write(FRAME_COUNT_ADDR, 2'd2, 1'b1);
+    count_write(FRAME_COUNT_ADDR + 16'd1, 2'd0, 1'b1);
+    count_read(count, 1'b1);
+    test_mbist_mode = 1'b0;
+    repeat (4)
+      @(negedge ahb_clk);
+    expect_count(32'd7, "after writes in BIST mode");
+
+    // a write with the core in reset gets an error, and the reset clears the count
+    set_core_reset(1'b1);
+    wait_core_status(1'b1);
+    count_write(FRAME_COUNT_ADDR, 2'd2, 1'b1);
+    set_core_reset(1'b0);
+    wait_core_status(1'b0);
+    expect_count(32'd0, "after a core reset");
+    frame_ends(2);
+    expect_count(32'd2, "after a core reset and two frame ends");
+
+    finish_bench();
+  end
+
+endmodule
diff -ruN a/tb/fragment_engine_tb.sv b/tb/fragment_engine_tb.sv
--- a/tb/fragment_engine_tb.sv	2026-12-26 01:02:06.581020695 +0000
+++ b/tb/fragment_engine_tb.sv	2026-12-26 01:14:21.120066057 +0000
@@ -285,6 +285,7 @@
   localparam int EVENT_STATE_WRITE = 1;
   localparam int EVENT_STATE_READ = 2;
   localparam int EVENT_COUNT_READ = 3;
+  localparam int EVENT_COUNT_CLEAR = 4;
 
   class bus_event;
     int          kind;
@@ -328,6 +329,10 @@
 
     longint previous_end = -1;          // position of the last frame end, -1 after a core reset
     longint count_base = 0;             // frames sent since the core reset before this phase
+    longint end_history[$];             // end edges of the frames of earlier phases since the core reset
+    bit cleared = 1'b0;                 // FRAME_COUNT was written since the core reset
+    longint clear_from = 0;             // address and response edges of the last such write
+    longint clear_to = 0;
     int latency_min = 1000;
     int latency_max = -1;
     longint latency_samples = 0;
@@ -611,6 +616,21 @@
       end
     endfunction
 
+    // Frames that a read counts after the last clear: surely (upper 0) or at most (upper 1).
+    // The clear falls in some cycle from its address phase to its response.
+    function longint count_after_clear(bus_event read, int sent, bit upper);
+      longint count = 0;
+      longint first = upper ? clear_from - 2 : clear_to + 3;
+      longint last = upper ? read.response_edge + 2 : read.address_edge - 3;
+      foreach (end_history[frame])
+        if (end_history[frame] >= first && end_history[frame] <= last)
+          count++;
+      for (int frame = 0; frame < sent; frame++)
+        if (frames[frame].end_edge >= first && frames[frame].end_edge <= last)
+          count++;
+      return count;
+    endfunction
+
     // Check everything recorded since the last call. A core reset cuts the phase at fall_edge.
     function void check_phase(bit cut = 1'b0, longint fall_edge = 0);
       int requested = requests.size();
@@ -659,7 +679,7 @@
         item.last = first_request(item.response_edge + 2);
         case (item.kind)
           EVENT_MEMORY_WRITE: memory_events.push_back(item);
-          EVENT_COUNT_READ: count_events.push_back(item);
+          EVENT_COUNT_READ, EVENT_COUNT_CLEAR: count_events.push_back(item);
           default: state_events.push_back(item);
         endcase
       end
@@ -714,23 +734,44 @@
       while (memory_applied < memory_events.size())
         apply_memory_write();
 
-      // FRAME_COUNT reads
+      // FRAME_COUNT reads and clears, in bus order
       foreach (count_events[index]) begin
         longint low = count_base;
         longint high = count_base;
-        for (int frame = 0; frame < sent; frame++) begin
-          if (frames[frame].end_edge < count_events[index].address_edge - 2)
-            low++;
-          if (frames[frame].end_edge <= count_events[index].response_edge + 2)
-            high++;
+        if (count_events[index].kind == EVENT_COUNT_CLEAR) begin
+          cleared = 1'b1;
+          clear_from = count_events[index].address_edge;
+          clear_to = count_events[index].response_edge;
+          continue;
+        end
+        if (cleared) begin
+          low = count_after_clear(count_events[index], sent, 1'b0);
+          high = count_after_clear(count_events[index], sent, 1'b1);
+        end else begin
+          for (int frame = 0; frame < sent; frame++) begin
+            if (frames[frame].end_edge < count_events[index].address_edge - 2)
+              low++;
+            if (frames[frame].end_edge <= count_events[index].response_edge + 2)
+              high++;
+          end
         end
+        if (verbose)
+          $display("FRAME_COUNT read %0d at edges %0d to %0d, expected %0d to %0d", count_events[index].data,
+                   count_events[index].address_edge, count_events[index].response_edge, low, high);
         if (count_events[index].data < 32'(low) || count_events[index].data > 32'(high))
-          fail($sformatf("FRAME_COUNT read %0d, expected %0d to %0d", count_events[index].data, low, high));
+          fail($sformatf("FRAME_COUNT read %0d, expected %0d to %0d%s", count_events[index].data, low, high,
+                         cleared ? $sformatf(" (cleared between edges %0d and %0d)", clear_from, clear_to) : ""));
       end
 
       count_base = cut ? 0 : count_base + sent;
-      if (cut)
+      if (cut) begin
         previous_end = -1;
+        end_history.delete();
+        cleared = 1'b0;
+      end else begin
+        for (int frame = 0; frame < sent; frame++)
+          end_history.push_back(frames[frame].end_edge);
+      end
       requests.delete();
       frames.delete();
       events.delete();
@@ -1086,6 +1127,9 @@
         REGION_STATE:
           if (transfer.logged)
             log_event(EVENT_STATE_WRITE, transfer, transfer.wdata);
+        REGION_FRAME_COUNT:
+          if (transfer.logged)
+            log_event(EVENT_COUNT_CLEAR, transfer, '0);
         default: ;
       endcase
     end
@@ -2294,6 +2338,132 @@
     run_bist('0, cycles);
   endtask
 
+  // FRAME_COUNT CLEAR
+  // Every write is checked by the reads behind it against the frame ends seen at the MAC port.
+  bit [15:0] clear_addresses[7] = '{16'hF008, 16'hF008, 16'hF009, 16'hF00A, 16'hF00B, 16'hF008, 16'hF00A};
+  int clear_sizes[7] = '{2, 0, 0, 0, 0, 1, 1};
+  bit [15:0] misaligned_addresses[4] = '{16'hF009, 16'hF00A, 16'hF00B, 16'hF008};
+  int misaligned_sizes[4] = '{1, 2, 1, 3};
+
+  task automatic count_read();
+    void'(ahb_post(1'b0, FRAME_COUNT_ADDRESS, 3'd2));
+    ahb_wait_all();
+  endtask
+
+  // Traffic runs on streams 1 to 3 up to the reset, and on the fresh streams 4 and 5 behind a
+  // core reset until the states that the reset left uncertain are rewritten.
+  task automatic clear_after_reset(bit core, bit fabric);
+    realtime fall;
+    ahb_transfer first_access;
+
+    pacer_random('{1, 2, 3}, 100, 20);
+    core_cycles(80 + random_below(40));
+    count_read();
+    core_cycles(20);
+
+    // reset at its minimum length
+    fall = $realtime;
+    if (core) begin
+      set_core_reset(1'b1);
+      pacer_mode = PACER_IDLE;
+    end
+    if (fabric)
+      set_ahb_reset(1'b1);
+    if (core) begin
+      core_cycles(5);
+      check_phase(1'b1, core_fall_edge);
+    end
+    if (core && !fabric) begin
+      wait_until(fall + 14.0);
+      void'(ahb_post(1'b1, FRAME_COUNT_ADDRESS, 3'd2, random_word()));
+    end
+    wait_until(fall + RESET_MINIMUM_NS);
+    if (core)
+      set_core_reset(1'b0);
+    if (fabric)
+      set_ahb_reset(1'b0);
+
+    // a clear in the first cycle after the reset ends
+    first_access = ahb_post(1'b1, FRAME_COUNT_ADDRESS, 3'd2, random_word());
+    first_access.expect_kind = core ? EXPECT_ANY : EXPECT_OKAY;
+    if (core)
+      pacer_random('{FRESH_STREAM, FRESH_STREAM + 1}, 100, 20);
+    ahb_wait(first_access);
+    count_read();
+    if (core) begin
+      wait_core_status();
+      settle_streams(1'b0);
+      core_cycles(30);
+      void'(ahb_post(1'b1, FRAME_COUNT_ADDRESS + 16'd2, 3'd1, random_word()));
+      count_read();
+    end
+    drain();
+    count_read();
+    check_phase();
+  endtask
+
+  task automatic test_frame_count();
+    bit [31:0] data;
+    ahb_read(ID_ADDRESS, 3'd2, data);
+    setup_reset_test();
+    add_stream(FRESH_STREAM + 1, 18, 90, 48, 8);
+    configure_streams();
+    check_phase();
+
+    // clears of every size and lane in traffic
+    pacer_random('{1, 2, 3}, 60, 20);
+    core_cycles(100);
+    count_read();
+    foreach (clear_addresses[index]) begin
+      core_cycles(40 + random_below(80));
+      void'(ahb_post(1'b1, clear_addresses[index], 3'(clear_sizes[index]), random_word()));
+      if (index % 2 == 1) begin
+        ahb_wait_all();
+        core_cycles(random_below(30));
+      end
+      count_read();
+    end
+
+    // refused writes, writes elsewhere and reads leave the count
+    foreach (misaligned_addresses[index]) begin
+      core_cycles(60);
+      expect_transfer(1'b1, misaligned_addresses[index], 3'(misaligned_sizes[index]), EXPECT_ERROR, random_word());
+      count_read();
+    end
+    core_cycles(60);
+    void'(ahb_post(1'b1, ID_ADDRESS, 3'd2, random_word()));
+    void'(ahb_post(1'b1, STATUS_ADDRESS, 3'd2, random_word()));
+    void'(ahb_post(1'b1, 16'(64 * 400 + 8), 3'd2, random_word()));
+    void'(ahb_post(1'b1, 16'(HEADER_BASE + 64 * HEADER_TARGET), 3'd2, random_word()));
+    void'(ahb_post(1'b1, 16'(STATE_BASE + 16 * STATE_TARGET + 12), 3'd2, random_word()));
+    count_read();
+    core_cycles(60);
+    count_read();
+    drain();
+    check_phase();
+
+    // with no traffic the count is exact
+    count_read();
+    void'(ahb_post(1'b1, FRAME_COUNT_ADDRESS + 16'd1, 3'd0, random_word()));
+    count_read();
+    check_phase();
+
+    // a clear as the first access after each reset: core, fabric, both
+    clear_after_reset(1'b1, 1'b0);
+    clear_after_reset(1'b0, 1'b1);
+    clear_after_reset(1'b1, 1'b1);
+    check_sentinels();
+
+    // BIST mode refuses the write
+    set_bist_mode(1'b1);
+    check_phase(1'b1, core_fall_edge);
+    expect_transfer(1'b1, FRAME_COUNT_ADDRESS, 3'd2, EXPECT_ERROR, random_word());
+    expect_transfer(1'b1, FRAME_COUNT_ADDRESS + 16'd3, 3'd0, EXPECT_ERROR, random_word());
+    set_bist_mode(1'b0);
+    count_read();
+    check_phase();
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2344,6 +2514,7 @@
       "reset_core", "reset_ahb", "reset_both": test_reset(test_name != "reset_ahb", test_name != "reset_core");
       "mbist": test_mbist();
       "stuck": test_stuck();
+      "frame_count": test_frame_count();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     core_cycles(10);
diff -ruN a/tb/fragment_model_pkg.sv b/tb/fragment_model_pkg.sv
--- a/tb/fragment_model_pkg.sv	2026-12-26 01:02:06.581137885 +0000
+++ b/tb/fragment_model_pkg.sv	2026-12-26 01:06:01.587439850 +0000
@@ -24,7 +24,7 @@
   localparam bit [15:0] ID_ADDRESS = 16'hF000;
   localparam bit [15:0] STATUS_ADDRESS = 16'hF004;
   localparam bit [15:0] FRAME_COUNT_ADDRESS = 16'hF008;
-  localparam bit [31:0] ID_VALUE = 32'h4645_0100;
+  localparam bit [31:0] ID_VALUE = 32'h4645_0101;
 
   typedef enum int {
     REGION_TEMPLATE,
--- a/design.json	2026-12-26 01:02:06.581539096 +0000
+++ b/design.json	2026-12-26 01:06:54.247071024 +0000
@@ -71,7 +71,8 @@
       "+test=reset_ahb +ahb_phase_ns=0.503",
       "+test=reset_both +ahb_phase_ns=0.949 +verilator+rand+reset+2",
       "+test=mbist +ahb_phase_ns=1.249",
-      "+test=stuck +ahb_phase_ns=0.611"
+      "+test=stuck +ahb_phase_ns=0.611",
+      "+test=frame_count +ahb_phase_ns=1.409 +seed=4"
     ]
   },
   "spec": "doc/interface.rst",
