`timescale 1ns / 1ps

module write_race_tb;

  // PLUSARGS
  int core_period_ps = 888;
  int ahb_period_ps = 2000;
  int ahb_phase_ps = 371;             // first rising edge of ahb_clk
  int skew_ps = 600;                  // extra delay of the core reset into the fabric
  int step_ps = 50;
  int reset_low_ps = 32000;
  int margin_ps = 4000;               // sweep reaches this far past the slowest response
  int seed = 1;
  int watchdog_us = 1000;
  bit traffic = 1'b0;                 // pacer always valid on one stream

  localparam int SKEW_LIMIT_PS = 888;
  localparam int RESET_LOW_MIN_PS = 32000;
  localparam int ACCESS_LIMIT = 200;  // ahb_clk cycles
  localparam int STATUS_LIMIT = 64;   // STATUS reads
  localparam int CALIBRATION_WRITES = 8;
  localparam logic [15:0] STATUS_ADDRESS = 16'hF004;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         pacer_valid = 1'b0;
  logic [6:0]   pacer_stream = '0;
  logic         pacer_ready;
  logic         mac_valid;
  logic [511:0] mac_data;
  logic [1:0]   mac_start;
  logic         mac_end;
  logic [5:0]   mac_end_byte;
  logic         ahb_clk = 1'b0;
  logic         ahb_rst_n = 1'b0;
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

  fragment_engine dut (.*);

  assign ahb_hready = ahb_hreadyout;

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic real ns(longint picoseconds);
    return real'(picoseconds) / 1000.0;
  endfunction

  // CLOCKS
  task automatic run_core_clock();
    forever begin
      #(ns(core_period_ps / 2));
      core_clk = 1'b1;
      #(ns(core_period_ps - core_period_ps / 2));
      core_clk = 1'b0;
    end
  endtask

  task automatic run_ahb_clock();
    #(ns(ahb_phase_ps));
    forever begin
      ahb_clk = 1'b1;
      #(ns(ahb_period_ps / 2));
      ahb_clk = 1'b0;
      #(ns(ahb_period_ps - ahb_period_ps / 2));
    end
  endtask

  // LATE CORE RESET INTO THE FABRIC
  // The first stage of the fabric's core-reset synchronizer is forced to a
  // copy that samples the reset skew_ps late. A force on the synchronizer's
  // data_in is collapsed by the simulator onto the bridge's core_reset port,
  // which would also delay the reset of the bridge's core side.
  real  skew_ns = 0.0;
  logic core_reset_late;
  logic core_reset_sampled;

  assign #(skew_ns) core_reset_late = dut.u_config_bridge.core_reset;

  always @(posedge ahb_clk) core_reset_sampled <= core_reset_late;

  initial force dut.u_config_bridge.u_core_reset_sync.first_stage = core_reset_sampled;

  // DELAY CHECKS
  realtime core_reset_changed = 0.0;
  int      late_changes = 0;
  int      late_mismatches = 0;
  int      fabric_edges = 0;
  int      fabric_mismatches = 0;
  int      skewed_edges = 0;          // fabric edges at which the skew changed the sample
  logic    sampled_before = 1'bx;

  always @(dut.u_config_bridge.core_reset) core_reset_changed = $realtime;

  always @(core_reset_late) begin
    real lag;
    if (!$isunknown(core_reset_late)) begin
      lag = $realtime - core_reset_changed;
      late_changes++;
      if (lag < skew_ns - 0.0005 || lag > skew_ns + 0.0005)
        late_mismatches++;
    end
  end

  always @(posedge ahb_clk) begin
    if (!$isunknown(sampled_before)) begin
      fabric_edges++;
      if (dut.u_config_bridge.u_core_reset_sync.data_out !== sampled_before)
        fabric_mismatches++;
    end
    if (core_reset_late !== dut.u_config_bridge.core_reset)
      skewed_edges++;
    sampled_before = core_reset_sampled;
  end

  // CORE RESET PIN
  realtime core_fall_time = 0.0;

  task automatic drop_core_reset(realtime when);
    fork
      begin
        #(when - $realtime);
        core_rst_n = 1'b0;
      end
    join_none
  endtask

  task automatic wait_until(realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // AHB MASTER
  typedef enum {OKAY, ERROR, NONE} response_t;

  function automatic string response_name(response_t response);
    case (response)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      default: return "no response";
    endcase
  endfunction

  // A negative fall_offset_ps leaves the core reset alone. An access that
  // gets no response is ended by resetting both domains, so that the sweep
  // can go on.
  bit recovering = 1'b0;

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input longint fall_offset_ps, output response_t response,
                            output logic [31:0] rdata, output realtime address_end,
                            output realtime answered);
    int cycles = 0;

    @(posedge ahb_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;

    do begin
      @(posedge ahb_clk);
      cycles++;
    end while (ahb_hready !== 1'b1 && cycles < ACCESS_LIMIT);
    address_end = $realtime;
    response = NONE;
    if (ahb_hready === 1'b1) begin
      if (fall_offset_ps >= 0) begin
        core_fall_time = address_end + ns(fall_offset_ps);
        drop_core_reset(core_fall_time);
      end
      ahb_hwdata <= write ? wdata : 32'd0;
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;

    while (response == NONE && cycles < ACCESS_LIMIT) begin
      @(posedge ahb_clk);
      cycles++;
      if (ahb_hreadyout === 1'b1)
        response = (ahb_hresp === 1'b1) ? ERROR : OKAY;
    end
    rdata = ahb_hrdata;
    answered = $realtime;
    ahb_hwdata <= 32'd0;

    if (response == NONE && !recovering)
      reset_both();
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] data, output response_t response);
    logic [31:0] unused;
    realtime start;
    realtime answered;
    ahb_access(1'b1, address, data, -1, response, unused, start, answered);
  endtask

  task automatic read_word(logic [15:0] address, output response_t response, output logic [31:0] data);
    realtime start;
    realtime answered;
    ahb_access(1'b0, address, 32'd0, -1, response, data, start, answered);
  endtask

  task automatic wait_core_ready(output bit ready);
    response_t   response;
    logic [31:0] status;
    ready = 1'b0;
    for (int reads = 0; reads < STATUS_LIMIT && !ready; reads++) begin
      read_word(STATUS_ADDRESS, response, status);
      ready = response == OKAY && status[0] === 1'b0;
    end
  endtask

  task automatic reset_both();
    bit ready;
    recovering = 1'b1;
    core_rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    #(ns(reset_low_ps));
    core_rst_n = 1'b1;
    ahb_rst_n = 1'b1;
    repeat (4) @(posedge ahb_clk);
    wait_core_ready(ready);
    if (!ready)
      fail("the core did not leave reset");
    recovering = 1'b0;
  endtask

  // TEST WORDS
  logic [31:0] word_state;

  function automatic logic [31:0] next_word();
    word_state ^= word_state << 13;
    word_state ^= word_state >> 17;
    word_state ^= word_state << 5;
    return word_state;
  endfunction

  // STORES
  typedef struct {
    string       name;
    logic [15:0] address;
  } store_t;

  store_t stores[3] = '{
    '{"template", 16'h0504},
    '{"header", 16'h95A0},
    '{"state", 16'hA254}
  };

  int steps;
  int okay_count;
  int error_count;
  int applied_count;                  // ERROR with the new word in place
  int lost_count;
  longint last_error_ps;
  longint first_okay_ps;

  // TRAFFIC
  // With the pacer idle an access takes a fixed number of core cycles, and
  // at 888 ps and 2 ns no fabric edge falls inside the one-cycle acknowledge
  // of the race. Traffic on one stream makes a template or header access
  // wait a varying number of core cycles for its slot.
  localparam int          TRAFFIC_STREAM = 5;
  localparam logic [15:0] TRAFFIC_PAYLOAD = 16'h1900;   // line 100
  localparam int          TRAFFIC_PAYLOAD_WORDS = 256;

  int frames_seen = 0;

  always @(posedge core_clk)
    if (mac_valid === 1'b1 && mac_end === 1'b1)
      frames_seen++;

  task automatic start_traffic();
    logic [15:0] header_address;
    logic [15:0] state_address;
    logic [31:0] header[9];
    logic [31:0] state[4];
    response_t   response;

    header = '{32'h0000_1B02, 32'h0A00_0000, 32'h0B00_0000, 32'h0045_0008, 32'h0000_2E04,
               32'h1140_0000, 32'h000A_0000, 32'h000A_0100, 32'h0000_0200};
    state = '{{16'd1024, 16'd0}, {16'd512, 16'h1234}, {16'd1024, 16'd100}, 32'h0000_0E22};
    header_address = 16'h8000 + 16'(64 * TRAFFIC_STREAM);
    state_address = 16'hA000 + 16'(16 * TRAFFIC_STREAM);

    for (int index = 0; index < TRAFFIC_PAYLOAD_WORDS; index++) begin
      write_word(TRAFFIC_PAYLOAD + 16'(4 * index), next_word(), response);
      if (response != OKAY)
        fail($sformatf("payload write at 0x%h got %s", TRAFFIC_PAYLOAD + 16'(4 * index), response_name(response)));
    end
    foreach (header[index]) begin
      write_word(header_address + 16'(4 * index), header[index], response);
      if (response != OKAY)
        fail($sformatf("header write at 0x%h got %s", header_address + 16'(4 * index), response_name(response)));
    end
    foreach (state[index]) begin
      write_word(state_address + 16'(4 * index), state[index], response);
      if (response != OKAY)
        fail($sformatf("state write at 0x%h got %s", state_address + 16'(4 * index), response_name(response)));
    end

    pacer_stream = 7'(TRAFFIC_STREAM);
    pacer_valid = 1'b1;
  endtask

  // ONE STEP OF THE SWEEP
  task automatic race_step(store_t store, longint offset_ps);
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] seen;
    logic [31:0] unused;
    response_t   response;
    response_t   read_response;
    realtime     address_end;
    realtime     answered;
    bit          ready;
    string       where;

    old_word = next_word();
    new_word = ~old_word;
    where = $sformatf("%s 0x%h, reset fall %+0.3f ns", store.name, store.address, ns(offset_ps));
    steps++;

    write_word(store.address, old_word, response);
    if (response != OKAY) begin
      fail($sformatf("%s: old word write got %s", where, response_name(response)));
      return;
    end

    ahb_access(1'b1, store.address, new_word, offset_ps, response, unused, address_end, answered);
    if (response == NONE) begin
      fail($sformatf("%s: no response within %0d cycles, old 0x%h, new 0x%h", where, ACCESS_LIMIT,
                     old_word, new_word));
      return;
    end

    wait_until(core_fall_time);
    #(ns(reset_low_ps));
    core_rst_n = 1'b1;

    wait_core_ready(ready);
    if (!ready) begin
      fail($sformatf("%s: STATUS still shows the core in reset after %0d reads", where, STATUS_LIMIT));
      return;
    end

    read_word(store.address, read_response, seen);
    if (read_response != OKAY) begin
      fail($sformatf("%s: read back got %s after a %s write", where, response_name(read_response),
                     response_name(response)));
      return;
    end

    if (response == OKAY) begin
      okay_count++;
      if (offset_ps < first_okay_ps)
        first_okay_ps = offset_ps;
      if (seen !== new_word) begin
        lost_count++;
        fail($sformatf("%s: OKAY %0.3f ns after the fall, read 0x%h, old 0x%h, new 0x%h", where,
                       answered - core_fall_time, seen, old_word, new_word));
      end
    end else begin
      error_count++;
      if (offset_ps > last_error_ps)
        last_error_ps = offset_ps;
      if (seen === new_word)
        applied_count++;
      else if (seen !== old_word)
        fail($sformatf("%s: ERROR, read 0x%h, old 0x%h, new 0x%h", where, seen, old_word, new_word));
    end
  endtask

  // SWEEP OF ONE STORE
  task automatic sweep(store_t store);
    logic [15:0] neighbour;
    logic [31:0] guard;
    logic [31:0] seen;
    logic [31:0] unused;
    response_t   response;
    realtime     address_end;
    realtime     answered;
    longint      latency_ps = 0;
    longint      window_ps;

    steps = 0;
    okay_count = 0;
    error_count = 0;
    applied_count = 0;
    lost_count = 0;
    last_error_ps = -1;
    first_okay_ps = 64'h7FFF_FFFF_FFFF_FFFF;

    // Guard word beside the one under test, in the same macro word
    neighbour = store.address ^ 16'h0004;
    guard = next_word();
    write_word(neighbour, guard, response);
    if (response != OKAY)
      fail($sformatf("%s 0x%h: guard write got %s", store.name, neighbour, response_name(response)));

    // Window from the slowest undisturbed write
    for (int index = 0; index < CALIBRATION_WRITES; index++) begin
      ahb_access(1'b1, store.address, next_word(), -1, response, unused, address_end, answered);
      if (response != OKAY)
        fail($sformatf("%s 0x%h: calibration write got %s", store.name, store.address, response_name(response)));
      else if (longint'((answered - address_end) * 1000.0) > latency_ps)
        latency_ps = longint'((answered - address_end) * 1000.0);
    end
    window_ps = latency_ps + margin_ps;
    $display("%s 0x%h: slowest write %0.3f ns, sweep 0 to %0.3f ns in %0d ps steps", store.name, store.address,
             ns(latency_ps), ns(window_ps), step_ps);

    for (longint offset_ps = 0; offset_ps <= window_ps; offset_ps += step_ps)
      race_step(store, offset_ps);

    read_word(neighbour, response, seen);
    if (response != OKAY || seen !== guard)
      fail($sformatf("%s 0x%h: guard word read %s 0x%h, wrote 0x%h", store.name, neighbour,
                     response_name(response), seen, guard));

    $display("%s 0x%h: %0d steps, %0d OKAY, %0d ERROR (%0d with the new word), %0d lost, ERROR up to %s, OKAY from %s",
             store.name, store.address, steps, okay_count, error_count, applied_count, lost_count,
             (error_count > 0) ? $sformatf("%0.3f ns", ns(last_error_ps)) : "none",
             (okay_count > 0) ? $sformatf("%0.3f ns", ns(first_okay_ps)) : "none");

    // A sweep that stays on one side of the boundary proves nothing
    if (okay_count == 0 || error_count == 0)
      fail($sformatf("%s 0x%h: the sweep did not cross from ERROR to OKAY", store.name, store.address));
  endtask

  // VERDICT
  task automatic finish_run();
    if (late_changes < 2)
      fail($sformatf("the late core reset changed %0d times, so the skew was never applied", late_changes));
    if (late_mismatches > 0)
      fail($sformatf("the late core reset missed its %0d ps delay %0d times", skew_ps, late_mismatches));
    if (fabric_edges == 0 || fabric_mismatches > 0)
      fail($sformatf("the fabric synchronizer missed the late reset at %0d of %0d edges", fabric_mismatches,
                     fabric_edges));
    if (traffic && frames_seen == 0)
      fail("no frame left the engine, so the traffic never ran");
    $display("late core reset: %0d changes, sampled differently from the core's own at %0d fabric edges",
             late_changes, skewed_edges);
    if (traffic)
      $display("traffic: %0d frames ended", frames_seen);
    if (errors == 0) begin
      $display("RACE PASS");
    end else begin
      $error("write race check failed");
      $display("RACE FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("core_period_ps=%d", core_period_ps));
    void'($value$plusargs("ahb_period_ps=%d", ahb_period_ps));
    void'($value$plusargs("ahb_phase_ps=%d", ahb_phase_ps));
    void'($value$plusargs("skew_ps=%d", skew_ps));
    void'($value$plusargs("step_ps=%d", step_ps));
    void'($value$plusargs("reset_low_ps=%d", reset_low_ps));
    void'($value$plusargs("margin_ps=%d", margin_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("traffic=%d", traffic));

    if (skew_ps < 0 || skew_ps > SKEW_LIMIT_PS)
      $fatal(1, "skew_ps=%0d is outside 0 to %0d ps", skew_ps, SKEW_LIMIT_PS);
    if (reset_low_ps < RESET_LOW_MIN_PS)
      $fatal(1, "reset_low_ps=%0d is below the %0d ps minimum", reset_low_ps, RESET_LOW_MIN_PS);
    if (step_ps <= 0 || core_period_ps < 2 || ahb_period_ps < 2 || ahb_phase_ps < 0)
      $fatal(1, "step_ps, the clock periods and ahb_phase_ps must be positive");

    skew_ns = ns(skew_ps);
    word_state = 32'h9E37_79B9 ^ 32'(seed);
    if (word_state == '0)
      word_state = 32'h1;
    $display("core_clk %0d ps, ahb_clk %0d ps from %0d ps, skew %0d ps, step %0d ps, reset low %0d ps, %s",
             core_period_ps, ahb_period_ps, ahb_phase_ps, skew_ps, step_ps, reset_low_ps,
             traffic ? $sformatf("traffic on stream %0d", TRAFFIC_STREAM) : "pacer idle");

    fork
      run_core_clock();
      run_ahb_clock();
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: the run took longer than %0d us", watchdog_us));
        finish_run();
      end
    join_none

    reset_both();
    if (traffic)
      start_traffic();

    foreach (stores[index])
      sweep(stores[index]);

    finish_run();
  end

endmodule
