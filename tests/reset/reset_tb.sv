`timescale 1ns / 1ps

module reset_tb;

  // PLUSARGS
  real core_period_ns = 0.888;
  real ahb_period_ns = 2.0;
  real ahb_phase_ns = 0.371;
  real reset_ns = 32.0;                 // the specification's minimum length
  real settled_ns = 8.0;                // judged before release, once the reset has acted
  real observe_ns = 400.0;              // judged after release
  int max_reports = 20;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         pacer_valid = 1'b0;
  logic [6:0]   pacer_stream = '0;
  logic         pacer_ready;
  logic         mac_valid;
  logic [511:0] mac_data;
  logic [1:0]   mac_start;
  logic         mac_end;
  logic [5:0]   mac_end_byte;
  logic         ahb_clk = 1'b0;
  logic         ahb_rst_n = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         test_mode = 1'b0;
  logic         test_scan_en = 1'b0;
  logic [15:0]  test_scan_in = '0;
  logic [15:0]  test_scan_out;
  logic         test_mbist_mode = 1'b0;
  logic         test_mbist_start = 1'b0;
  logic         test_mbist_done;
  logic [21:0]  test_mbist_fail;

  // The engine is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  fragment_engine dut (.*);

  // CLOCKS
  initial begin
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(ahb_phase_ns);
    forever begin
      #(ahb_period_ns / 2.0);
      ahb_clk = ~ahb_clk;
    end
  end

  // JUDGEMENT
  // Outputs are sampled at the falling edge of their own clock, where the
  // registers behind them have settled.
  string phase = "start";
  bit judging = 1'b0;
  int core_samples = 0;
  int fabric_samples = 0;
  int unknown_samples = 0;
  int phase_unknown = 0;
  string first_unknown = "";
  int register_reads = 0;
  int wrong_reads = 0;
  string first_wrong = "";

  function automatic void report_unknown(string port, string value);
    string line;
    line = $sformatf("%s at %0.3f ns (%s)", port, $realtime, phase);
    if (unknown_samples == 0)
      first_unknown = line;
    unknown_samples++;
    phase_unknown++;
    if (unknown_samples <= max_reports)
      $display("UNKNOWN %s: %s", line, value);
  endfunction

  always @(negedge core_clk) begin
    if (judging) begin
      core_samples++;
      if ($isunknown(pacer_ready))
        report_unknown("pacer_ready", $sformatf("%b", pacer_ready));
      if ($isunknown(mac_valid))
        report_unknown("mac_valid", $sformatf("%b", mac_valid));
      if ($isunknown(mac_start))
        report_unknown("mac_start", $sformatf("%b", mac_start));
      if ($isunknown(mac_end))
        report_unknown("mac_end", $sformatf("%b", mac_end));
      if ($isunknown(mac_end_byte))
        report_unknown("mac_end_byte", $sformatf("%b", mac_end_byte));
      if (mac_valid === 1'b0 && mac_data !== '0)
        report_unknown("mac_data", "not zero while mac_valid is low");
      if ($isunknown(test_mbist_done))
        report_unknown("test_mbist_done", $sformatf("%b", test_mbist_done));
      if ($isunknown(test_mbist_fail))
        report_unknown("test_mbist_fail", $sformatf("%b", test_mbist_fail));
    end
  end

  always @(negedge ahb_clk) begin
    if (judging) begin
      fabric_samples++;
      if ($isunknown(ahb_hreadyout))
        report_unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))
        report_unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
  end

  // AHB READS
  // One read at a time; an unknown hreadyout is reported above and ends the
  // wait at its limit. Response and data are taken at the falling edge of the
  // last data-phase cycle.
  task automatic ahb_read(logic [15:0] address, output logic response, output logic [31:0] data);
    int cycles;
    @(posedge ahb_clk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    cycles = 0;
    do begin
      @(posedge ahb_clk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < 200);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    cycles = 0;
    do begin
      @(negedge ahb_clk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < 200);
    response = ahb_hresp;
    data = ahb_hrdata;
    @(posedge ahb_clk);
    if (cycles >= 200)
      report_unknown("ahb_hreadyout", $sformatf("read of 0x%h not finished after 200 cycles", address));
    else
      $display("read 0x%h: %s, data %h, %0d wait cycles", address, response === 1'b0 ? "OKAY" :
               response === 1'b1 ? "ERROR" : "unknown response", data, cycles - 1);
  endtask

  // ID AND STATUS
  // The read data must carry no unknown bit. Values are judged only where every
  // revision agrees: ID bits 31:8, and STATUS zero, since no phase reads it after
  // a finished BIST run.
  task automatic read_register(string name, logic [15:0] address, logic [31:0] mask, logic [31:0] value);
    logic response;
    logic [31:0] data;
    ahb_read(address, response, data);
    register_reads++;
    if (response !== 1'b0)
      report_unknown({name, " response"}, $sformatf("%b, expected OKAY", response));
    else if ($isunknown(data))
      report_unknown({name, " read data"}, $sformatf("%h", data));
    else if ((data & mask) != value) begin
      if (wrong_reads == 0)
        first_wrong = $sformatf("%s read data %h at %0.3f ns (%s), expected %h in bits %h", name, data, $realtime, phase,
                                value, mask);
      wrong_reads++;
      $display("WRONG %s read data at %0.3f ns (%s): %h", name, $realtime, phase, data);
    end
  endtask

  // RESET PHASES
  // Both pins fall together at a time that is no clock edge, stay low for
  // exactly the minimum length, and the outputs are judged from the last part
  // of the reset on. BIST mode changes only within a core reset, and a core
  // reset in BIST mode is followed by a BIST start.
  task automatic reset_phase(string name, bit core, bit fabric, bit bist = 1'b0);
    logic response;
    logic [31:0] data;
    phase = name;
    phase_unknown = 0;
    #0.137;
    if (core)
      core_rst_n = 1'b0;
    if (fabric)
      ahb_rst_n = 1'b0;
    #(reset_ns - settled_ns);
    judging = 1'b1;
    if (core)
      test_mbist_mode = bist;
    #(settled_ns);
    core_rst_n = 1'b1;
    ahb_rst_n = 1'b1;
    #(40.0);
    if (core && bist) begin
      test_mbist_start = 1'b1;
      #(20.0);
      test_mbist_start = 1'b0;
    end
    read_register("ID", 16'hF000, 32'hFFFF_FF00, 32'h4645_0100);
    read_register("STATUS", 16'hF004, 32'hFFFF_FFFF, 32'h0000_0000);
    ahb_read(16'hF008, response, data);
    #(observe_ns / 2.0 - 40.0);
    read_register("STATUS", 16'hF004, 32'hFFFF_FFFF, 32'h0000_0000);
    #(observe_ns / 2.0);
    judging = 1'b0;
    $display("phase %s: %0d unknown samples", name, phase_unknown);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("observe_ns=%f", observe_ns));

    // Registers and memories start unknown; both resets are high while the
    // clocks run, so nothing has been cleared yet.
    #10.0;
    reset_phase("both resets from unknown", 1'b1, 1'b1);
    reset_phase("core reset alone", 1'b1, 1'b0);
    reset_phase("fabric reset alone", 1'b0, 1'b1);
    reset_phase("both resets", 1'b1, 1'b1);

    // BIST mode, with a run started after each core reset. A run takes some 5,000 core
    // cycles, so it is still going through the fabric reset.
    reset_phase("core reset into BIST mode", 1'b1, 1'b0, 1'b1);
    reset_phase("fabric reset alone in BIST mode", 1'b0, 1'b1, 1'b1);
    reset_phase("both resets in BIST mode", 1'b1, 1'b1, 1'b1);
    reset_phase("core reset out of BIST mode", 1'b1, 1'b0);

    $display("FIGURE reset_samples %0d", core_samples + fabric_samples);
    $display("FIGURE reset_unknown_samples %0d", unknown_samples);
    if (core_samples == 0 || fabric_samples == 0 || register_reads == 0)
      $display("RESET FAIL: no samples were judged");
    else if (unknown_samples > 0)
      $display("RESET FAIL: %0d unknown samples, the first %s", unknown_samples, first_unknown);
    else if (wrong_reads > 0)
      $display("RESET FAIL: %0d register reads with a wrong value, the first %s", wrong_reads, first_wrong);
    else
      $display("RESET PASS: no control output unknown in %0d core and %0d fabric samples, resets of %0.1f ns, %0d %s",
               core_samples, fabric_samples, reset_ns, register_reads, "known ID and STATUS reads");
    if (core_samples == 0 || fabric_samples == 0 || register_reads == 0 || unknown_samples > 0 || wrong_reads > 0)
      $error("RESET FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20000.0);
    $display("RESET FAIL: watchdog at %0.1f ns in phase %s", $realtime, phase);
    $error("RESET FAIL");
    $finish;
  end

endmodule
