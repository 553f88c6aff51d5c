// Shift, capture and unload through every scan chain of the stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD_NS = 5.0;   // 100 MHz shift, both clocks on the same edges

  // PORTS
  logic         clock = 1'b0;
  logic         test_mode = 1'b1;
  logic         test_scan_en = 1'b1;
  logic [15:0]  test_scan_in = '0;
  logic [15:0]  test_scan_out;
  logic         pacer_ready;
  logic         mac_valid;
  logic [511:0] mac_data;
  logic [1:0]   mac_start;
  logic         mac_end;
  logic [5:0]   mac_end_byte;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         test_mbist_done;
  logic [21:0]  test_mbist_fail;

  always #(HALF_PERIOD_NS) clock = ~clock;

  fragment_engine dut (
    .core_clk         (clock),
    .core_rst_n       (1'b1),
    .pacer_valid      (1'b0),
    .pacer_stream     (7'd0),
    .pacer_ready      (pacer_ready),
    .mac_valid        (mac_valid),
    .mac_data         (mac_data),
    .mac_start        (mac_start),
    .mac_end          (mac_end),
    .mac_end_byte     (mac_end_byte),
    .ahb_clk          (clock),
    .ahb_rst_n        (1'b1),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (16'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd0),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .test_mode        (test_mode),
    .test_scan_en     (test_scan_en),
    .test_scan_in     (test_scan_in),
    .test_scan_out    (test_scan_out),
    .test_mbist_mode  (1'b0),
    .test_mbist_start (1'b0),
    .test_mbist_done  (test_mbist_done),
    .test_mbist_fail  (test_mbist_fail)
  );

  // CHAIN DESCRIPTION
  int length [CHAINS];
  int longest;
  int errors;

  task automatic read_chains(input string path);
    int file;
    int index;
    int flops;
    int latches;
    int found;
    string line;
    string scan_in;
    string scan_out;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", path);
    end
    foreach (length[chain]) length[chain] = 0;
    found = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %s %s flops %d latches %d", index, scan_in, scan_out, flops, latches) == 5) begin
        if (index < 0 || index >= CHAINS || length[index] != 0 || flops < 1) begin
          $fatal(1, "scan: bad chain line: %s", line);
        end
        length[index] = flops;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "scan: %s describes %0d chains, not %0d", path, found, CHAINS);
    end
    longest = 0;
    foreach (length[chain]) longest = (length[chain] > longest) ? length[chain] : longest;
  endtask

  // SHIFT, CAPTURE, UNLOAD
  // Inputs change at the falling edge and the outputs are read half a cycle after the
  // rising edge, as the tester does with its 5.0 ns budgets. Every scan flop drives QN,
  // so a bit leaves a chain of odd length inverted.
  bit sent [CHAINS][];
  logic seen [CHAINS][];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int captured [CHAINS];

  initial begin
    string path;
    int cycles;
    if (!$value$plusargs("chains=%s", path)) begin
      path = "build/fragment_engine/scan/chains.txt";
    end
    read_chains(path);
    cycles = 2 * longest + 8;
    foreach (sent[chain]) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) sent[chain][cycle] = $urandom_range(1);
    end

    // Independent random bits: a chain that holds one bit twice, or drops one, shows as
    // a shift by one cycle.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (sent[chain]) test_scan_in[chain] = sent[chain][cycle];
      @(posedge clock);
      #(HALF_PERIOD_NS / 2);
      foreach (seen[chain]) seen[chain][cycle] = test_scan_out[chain];
      @(negedge clock);
    end
    foreach (sent[chain]) begin
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        logic expected;
        expected = sent[chain][cycle - length[chain] + 1] ^ length[chain][0];
        if (seen[chain][cycle] !== expected) begin
          if (mismatches[chain] < 4) begin
            $display("scan: chain %0d cycle %0d: out %b, expected %b", chain, cycle, seen[chain][cycle], expected);
          end
          mismatches[chain]++;
        end
      end
    end

    // One capture cycle with test_mode high. The read-data registers must hold, so no
    // unknown macro output reaches a chain. Every chain must also unload something other
    // than a plain shift would, which shows that it took the capture.
    test_scan_en = 1'b0;
    @(posedge clock);
    @(negedge clock);
    test_scan_en = 1'b1;
    test_scan_in = '0;
    for (int cycle = 0; cycle < longest; cycle++) begin
      #(HALF_PERIOD_NS / 2);
      foreach (length[chain]) begin
        int entered;
        logic shifted;
        if (cycle >= length[chain]) continue;
        if ($isunknown(test_scan_out[chain])) begin
          if (unknown[chain] < 4) begin
            $display("scan: chain %0d unload bit %0d is unknown", chain, cycle);
          end
          unknown[chain]++;
        end
        entered = cycles + cycle - length[chain] + 1;
        shifted = (entered < cycles ? sent[chain][entered] : (entered == cycles ? sent[chain][cycles - 1] : 1'b0))
                  ^ length[chain][0];
        if (test_scan_out[chain] !== shifted) captured[chain]++;
      end
      @(posedge clock);
      @(negedge clock);
    end

    // RESULT
    errors = 0;
    foreach (length[chain]) begin
      $display("scan: chain %2d  %5d flops  shift %s  unload %s, %0d bits changed by the capture", chain,
               length[chain], mismatches[chain] ? $sformatf("%0d mismatches", mismatches[chain]) : "intact",
               unknown[chain] ? $sformatf("%0d unknown bits", unknown[chain]) : "known", captured[chain]);
      if (captured[chain] == 0) $display("scan: chain %0d took no capture", chain);
      if (mismatches[chain] || unknown[chain] || captured[chain] == 0) errors++;
    end
    if (errors) begin
      $error("scan: %0d of %0d chains failed", errors, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS: %0d chains, %0d shift cycles and one capture", CHAINS, cycles);
    end
    $finish;
  end

  initial begin
    #(1.0e9);
    $fatal(1, "scan: watchdog");
  end

endmodule
