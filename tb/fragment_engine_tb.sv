`timescale 1ns / 1ps

module fragment_engine_tb;
  import fragment_model_pkg::*;

  // PLUSARGS
  string test_name = "workload";
  real core_period_ns = 0.888;
  real ahb_period_ns = 2.0;
  real ahb_phase_ns = 0.371;
  int unsigned seed = 1;
  int max_errors = 5;
  bit verbose = 1'b0;
  longint trace_from = -1;            // core edges printed one line each
  longint trace_to = -1;
  real watchdog_us = 150.0;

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

  // RANDOM NUMBERS
  // An own generator keeps the traffic the same in every simulator and from every start state.
  class random_source;
    int unsigned state = 32'h1234_5678;

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // A stored header: Ethernet with 0 to 2 VLAN tags, IPv4 with junk in the patched fields
    function void header(int ip_offset, ref byte unsigned bytes[HEADER_BYTES]);
      foreach (bytes[index])
        bytes[index] = 8'(word());
      for (int tag = 12; tag < ip_offset - 2; tag += 4) begin
        bytes[tag] = 8'h81;
        bytes[tag + 1] = 8'h00;
      end
      bytes[ip_offset - 2] = 8'h08;
      bytes[ip_offset - 1] = 8'h00;
      bytes[ip_offset] = 8'h45;
    endfunction

    // Header words up to the end of the IPv4 header, then the four state words
    function void stream_words(int stream, int ip_offset, int payload_length, int fragment_size, int start_line,
                               ref bit [15:0] addresses[$], ref bit [31:0] values[$]);
      byte unsigned bytes[HEADER_BYTES];
      bit [127:0] state;
      header(ip_offset, bytes);
      for (int index = 0; index < (ip_offset + 20 + 3) / 4; index++) begin
        addresses.push_back(16'(HEADER_BASE + 64 * stream + 4 * index));
        values.push_back({bytes[4*index + 3], bytes[4*index + 2], bytes[4*index + 1], bytes[4*index]});
      end
      state = make_state(0, payload_length, word(), fragment_size, start_line, payload_length, ip_offset,
                         {word(), word(), word(), word()});
      for (int index = 0; index < 4; index++) begin
        addresses.push_back(16'(STATE_BASE + 16 * stream + 4 * index));
        values.push_back(state[32*index +: 32]);
      end
    endfunction
  endclass

  random_source generator = new();

  function automatic int unsigned random_word();
    return generator.word();
  endfunction

  function automatic int random_below(int limit);
    return int'(generator.word() % limit);
  endfunction

  // CLOCKS AND RESETS
  longint core_half_ps = 444;
  longint ahb_half_ps = 1000;
  longint ahb_phase_ps = 371;
  longint core_edge = 0;              // rising edges of core_clk so far
  int core_low_edges = 0;             // rising edges since core_rst_n fell
  int core_high_edges = 0;            // rising edges since core_rst_n rose
  int ahb_low_edges = 0;
  int ahb_high_edges = 0;
  longint core_fall_edge = 0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = -1000.0;
  bit core_checks = 1'b0;             // outputs are judged once a reset has acted
  bit ahb_checks = 1'b0;

  task automatic run_core_clock();
    forever begin
      #(real'(core_half_ps) / 1000.0);
      core_edge++;
      if (core_rst_n)
        core_high_edges++;
      else
        core_low_edges++;
      if (!core_rst_n && core_low_edges >= 3)
        core_checks = 1'b1;
      core_clk = 1'b1;
      #(real'(core_half_ps) / 1000.0);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_ahb_clock();
    #(real'(ahb_phase_ps) / 1000.0);
    forever begin
      if (ahb_rst_n)
        ahb_high_edges++;
      else
        ahb_low_edges++;
      if (!ahb_rst_n && ahb_low_edges >= 3)
        ahb_checks = 1'b1;
      ahb_clk = 1'b1;
      #(real'(ahb_half_ps) / 1000.0);
      ahb_clk = 1'b0;
      #(real'(ahb_half_ps) / 1000.0);
    end
  endtask

  function automatic longint core_edge_at(realtime when);
    longint picoseconds = longint'(when * 1000.0 + 0.5);
    return (picoseconds + core_half_ps) / (2 * core_half_ps);
  endfunction

  function automatic void set_core_reset(bit asserted);
    if (asserted) begin
      core_rst_n = 1'b0;
      core_low_edges = 0;
      core_fall_edge = core_edge;
      core_fall_time = $realtime;
    end else begin
      core_rst_n = 1'b1;
      core_high_edges = 0;
      core_rise_time = $realtime;
    end
  endfunction

  function automatic void set_ahb_reset(bit asserted);
    if (asserted) begin
      ahb_rst_n = 1'b0;
      ahb_low_edges = 0;
    end else begin
      ahb_rst_n = 1'b1;
      ahb_high_edges = 0;
    end
  endfunction

  // The logic behind the core ports is surely in reset: the pin has been low for three
  // edges, or rose less than three edges ago.
  function automatic bit core_in_reset();
    return (!core_rst_n && core_low_edges >= 3) || (core_rst_n && core_high_edges < 3);
  endfunction

  function automatic bit ahb_in_reset();
    return (!ahb_rst_n && ahb_low_edges >= 3) || (ahb_rst_n && ahb_high_edges < 3);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ahb_cycles(int count);
    repeat (count) @(posedge ahb_clk);
  endtask

  task automatic wait_until(realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // Both pins low together for length_ns
  task automatic reset_all(real length_ns);
    set_core_reset(1'b1);
    set_ahb_reset(1'b1);
    #(length_ns);
    set_core_reset(1'b0);
    set_ahb_reset(1'b0);
    core_cycles(12);
    ahb_cycles(6);
  endtask

  // ERRORS AND VERDICT
  int errors = 0;

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns (core edge %0d): %s", $realtime, core_edge, message);
    if (errors >= max_errors)
      finish_bench();
  endfunction

  // MODELS
  fragment_model frame_model;         // follows requests and logged writes in their order
  fragment_model bus_image;           // follows writes in bus order, for read data

  // REQUESTS AND OBSERVED FRAMES
  typedef struct {
    int     stream;
    longint accepted;                 // edge that took the request
  } request_t;

  class seen_frame;
    bytes_t bytes;
    longint start_position;
    longint end_position;
    longint start_edge;
    longint end_edge;
  endclass

  seen_frame open_frame;
  longint frames_total = 0;

  // TRANSFERS AND EVENTS
  localparam int EXPECT_AUTO = 0;
  localparam int EXPECT_OKAY = 1;
  localparam int EXPECT_ERROR = 2;
  localparam int EXPECT_ANY = 3;

  class ahb_transfer;
    bit          select = 1'b1;
    bit [1:0]    trans = 2'b10;
    bit [15:0]   address;
    bit          write;
    bit [2:0]    size = 3'd2;
    bit [31:0]   wdata;
    int          other_wait;          // wait states of another slave, for select low
    int          expect_kind = EXPECT_AUTO;
    bit          logged = 1'b1;       // goes into the event log for the frame checker
    bit          check_data = 1'b1;   // read data is compared with the bus image
    bit          done;
    bit          aborted;
    bit          error;
    bit [31:0]   rdata;
    int          data_cycles;
    int          error_cycle;
    realtime     address_time = -1.0;
    realtime     response_time = -1.0;
  endclass

  // Events for the frame checker
  localparam int EVENT_MEMORY_WRITE = 0;
  localparam int EVENT_STATE_WRITE = 1;
  localparam int EVENT_STATE_READ = 2;
  localparam int EVENT_COUNT_READ = 3;

  class bus_event;
    int          kind;
    bit [15:0]   address;
    bit [2:0]    size;
    bit [31:0]   data;
    longint      address_edge;
    longint      response_edge;
    int          stream;
    int          first;               // candidate request indices
    int          last;
    int          placed;
  endclass

  ahb_transfer ahb_queue[$];
  ahb_transfer address_phase;
  ahb_transfer data_phase;

  // FRAME CHECKER
  // The checker is a class so that its large functions are built once.
  class frame_checker;
    request_t requests[$];
    seen_frame frames[$];
    bus_event events[$];
    longint window_from[$];           // template and header accesses, in core edges
    longint window_to[$];
    fragment_model frame_model;
    string messages[$];
    bit verbose;

    function new(fragment_model model, bit verbose_output);
      frame_model = model;
      verbose = verbose_output;
      for (int stream = 0; stream < STREAMS; stream++)
        uncertain[stream] = 1'b0;
    endfunction

    function void fail(string message);
      messages.push_back(message);
    endfunction

    longint previous_end = -1;          // position of the last frame end, -1 after a core reset
    longint count_base = 0;             // frames sent since the core reset before this phase
    int latency_min = 1000;
    int latency_max = -1;
    longint latency_samples = 0;
    longint held_frames = 0;
    longint undefined_frames = 0;       // sent for states outside the defined ones, not compared
    bit [127:0] possible_states[STREAMS][$];
    bit uncertain[STREAMS];
    bus_event memory_events[$];         // template and header writes of the phase, in bus order
    int memory_due[$];                  // writes done before each request of the phase
    int memory_applied = 0;             // writes already in the model
    longint distance_pairs[4];          // same-stream request pairs by distance in cycles
    longint distance_written[4];        // of those, pairs that a state write of the stream may fall between

    function bit in_config_window(longint beat_edge);
      foreach (window_from[index])
        if (beat_edge >= window_from[index] - 2 && beat_edge <= window_to[index] + 4)
          return 1'b1;
      return 1'b0;
    endfunction

    function string frame_difference(bytes_t wanted, bytes_t seen);
      int length = wanted.size() < seen.size() ? wanted.size() : seen.size();
      for (int index = 0; index < length; index++)
        if (wanted[index] != seen[index])
          return $sformatf("byte %0d is 0x%h, expected 0x%h (lengths %0d and %0d)", index, seen[index], wanted[index], seen.size(), wanted.size());
      return $sformatf("length %0d, expected %0d", seen.size(), wanted.size());
    endfunction

    function bit same_bytes(const ref bytes_t wanted, const ref bytes_t seen);
      if (wanted.size() != seen.size())
        return 1'b0;
      foreach (wanted[index])
        if (wanted[index] != seen[index])
          return 1'b0;
      return 1'b1;
    endfunction

    function int first_request(longint from_edge);
      foreach (requests[index])
        if (requests[index].accepted >= from_edge)
          return index;
      return requests.size();
    endfunction

    // Apply the written bytes of one state event to a state word
    function bit [127:0] apply_state(bus_event item, bit [127:0] state);
      return merge_state(state, (item.address - STATE_BASE) % STATE_BYTES, lanes_of(item.address, item.size), item.data);
    endfunction

    function bit read_matches(bus_event item, bit [127:0] state);
      bit [31:0] mask = lane_mask(lanes_of(item.address, item.size));
      int word = ((item.address - STATE_BASE) % STATE_BYTES) / 4;
      return ((state >> (32 * word)) & mask) == item.data;
    endfunction

    // Search for the points between requests at which the state accesses of one stream
    // took place, so that every frame and every read agrees with them.
    int stream_requests[$];
    bus_event stream_events[$];
    int search_nodes;

    function bit frame_agrees(int stream, int position, bit [127:0] state);
      int index = stream_requests[position];
      bytes_t wanted;
      int carried;
      bit known;
      if (index >= frames.size() || !state_defined(state))
        return 1'b1;
      return frame_fits(index, state, memory_due[index], wanted, carried, known);
    endfunction

    function bit search_placements(int stream, int item, int position, bit [127:0] state);
      bus_event access;
      int low;
      int high;
      search_nodes++;
      if (search_nodes > 20000)
        return 1'b0;
      if (item == stream_events.size()) begin
        for (int request = position; request < stream_requests.size(); request++) begin
          if (!frame_agrees(stream, request, state))
            return 1'b0;
          state = next_state(state);
        end
        return 1'b1;
      end
      access = stream_events[item];
      low = 0;
      high = 0;
      foreach (stream_requests[request]) begin
        if (stream_requests[request] < access.first)
          low = request + 1;
        if (stream_requests[request] < access.last)
          high = request + 1;
      end
      for (int request = position; request <= high; request++) begin
        if (request >= low) begin
          if (access.kind == EVENT_STATE_WRITE) begin
            if (search_placements(stream, item + 1, request, apply_state(access, state))) begin
              access.placed = request < stream_requests.size() ? stream_requests[request] : requests.size();
              return 1'b1;
            end
          end else if (read_matches(access, state)) begin
            if (search_placements(stream, item + 1, request, state)) begin
              access.placed = request < stream_requests.size() ? stream_requests[request] : requests.size();
              return 1'b1;
            end
          end
        end
        if (request == stream_requests.size() || request == high)
          break;
        if (!frame_agrees(stream, request, state))
          return 1'b0;
        state = next_state(state);
      end
      return 1'b0;
    endfunction

    function void place_stream_events(int stream, bus_event state_events[$]);
      stream_requests.delete();
      stream_events.delete();
      foreach (requests[index])
        if (requests[index].stream == stream)
          stream_requests.push_back(index);
      foreach (state_events[index])
        if (state_events[index].stream == stream)
          stream_events.push_back(state_events[index]);
      if (stream_events.size() == 0)
        return;
      search_nodes = 0;
      if (!search_placements(stream, 0, 0, frame_model.state[stream])) begin
        fail($sformatf("the %0d state accesses of stream %0d fit no order with its %0d requests", stream_events.size(), stream,
                       stream_requests.size()));
        foreach (stream_events[index])
          stream_events[index].placed = stream_events[index].last;
      end
      if (verbose)
        foreach (stream_events[index])
          $display("state %s 0x%h at 0x%h (edges %0d to %0d) placed before request %0d of %0d to %0d",
                   stream_events[index].kind == EVENT_STATE_WRITE ? "write" : "read", stream_events[index].data,
                   stream_events[index].address, stream_events[index].address_edge, stream_events[index].response_edge,
                   stream_events[index].placed, stream_events[index].first, stream_events[index].last);
    endfunction

    // A write to a byte that the frame of this state sends
    function bit touches_frame(bus_event item, int stream, bit [127:0] state);
      fragment_t fragment = fragment_of(state);
      bit [3:0] lanes = lanes_of(item.address, item.size);
      for (int lane = 0; lane < 4; lane++) begin
        int unsigned address = {item.address[15:2], 2'(lane)};
        if (!lanes[lane])
          continue;
        if (region_of(16'(address)) == REGION_HEADER) begin
          if (address >= HEADER_BASE + HEADER_BYTES * stream && address < HEADER_BASE + HEADER_BYTES * stream + fragment.header_length)
            return 1'b1;
        end else if (((address - fragment.payload_address) % TEMPLATE_BYTES) < fragment.length) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Each write that the frame may or may not carry is decided by the frame bytes that it
    // changes. Later writes are decided first, so that an earlier one is judged only on the
    // bytes that no carried later write overrides. The whole frame is then compared. Writes
    // from memory_applied up to due are done before the request but not yet in the model.
    function bit frame_fits(int index, bit [127:0] state, int due, ref bytes_t wanted, output int carried_count, output bit known);
      int stream = requests[index].stream;
      seen_frame frame = frames[index];
      fragment_t fragment = fragment_of(state);
      bus_event done_writes[$];
      bus_event candidates[$];
      bus_event carried[$];
      bus_event trial[$];
      bytes_t without;
      bytes_t carrying;
      for (int item = memory_applied; item < due; item++)
        done_writes.push_back(memory_events[item]);
      for (int item = due; item < memory_events.size(); item++)
        if (memory_events[item].address_edge <= frame.start_edge + 1 && touches_frame(memory_events[item], stream, state))
          candidates.push_back(memory_events[item]);
      for (int item = candidates.size() - 1; item >= 0; item--) begin
        int differing = 0;
        int agreeing = 0;
        build_with(stream, state, done_writes, carried, without, known);
        trial = carried;
        trial.push_front(candidates[item]);
        build_with(stream, state, done_writes, trial, carrying, known);
        for (int position = 0; position < carrying.size() - 4 && position < frame.bytes.size(); position++)
          if (carrying[position] != without[position] && position != fragment.ip_offset + 10 && position != fragment.ip_offset + 11) begin
            differing++;
            if (frame.bytes[position] == carrying[position])
              agreeing++;
          end
        if (differing > 0 && agreeing == differing)
          carried = trial;
      end
      build_with(stream, state, done_writes, carried, wanted, known);
      carried_count = carried.size();
      return same_bytes(wanted, frame.bytes);
    endfunction

    function void compare_frame(int index);
      request_t request = requests[index];
      seen_frame frame = frames[index];
      bit [127:0] state = frame_model.state[request.stream];
      bytes_t wanted;
      int carried;
      bit known;
      bit fits = frame_fits(index, state, memory_applied, wanted, carried, known);
      if (!known)
        fail($sformatf("testbench: frame %0d of stream %0d reads memory that was never loaded", index, request.stream));
      if (!fits) begin
        fail($sformatf("frame %0d (stream %0d, taken at edge %0d, start %0d%s): %s", index, request.stream, request.accepted,
                       frame.start_position, carried > 0 ? $sformatf(", with %0d of the writes during it", carried) : "",
                       frame_difference(wanted, frame.bytes)));
        foreach (memory_events[item])
          if (touches_frame(memory_events[item], request.stream, state))
            $display("  write 0x%h of %0d bytes at 0x%h, edges %0d to %0d%s", memory_events[item].data,
                     1 << memory_events[item].size, memory_events[item].address, memory_events[item].address_edge,
                     memory_events[item].response_edge, item < memory_applied ? ", applied before the request" : "");
      end
    endfunction

    // The frame of a state with some writes applied for the moment
    function void build_with(int stream, bit [127:0] state, bus_event first_writes[$], bus_event later_writes[$], ref bytes_t frame,
                             output bit known);
      byte unsigned saved[$];
      foreach (first_writes[item])
        apply_write(first_writes[item], saved);
      foreach (later_writes[item])
        apply_write(later_writes[item], saved);
      frame_model.build_frame(stream, state, frame, known);
      for (int item = later_writes.size() - 1; item >= 0; item--)
        undo_write(later_writes[item], saved);
      for (int item = first_writes.size() - 1; item >= 0; item--)
        undo_write(first_writes[item], saved);
    endfunction

    function void apply_write(bus_event write, ref byte unsigned saved[$]);
      for (int lane = 0; lane < 4; lane++)
        saved.push_back(frame_model.get_byte({write.address[15:2], 2'(lane)}));
      frame_model.write(write.address, write.size, write.data);
    endfunction

    function void undo_write(bus_event write, ref byte unsigned saved[$]);
      for (int lane = 3; lane >= 0; lane--)
        frame_model.put_byte({write.address[15:2], 2'(lane)}, saved.pop_back());
    endfunction

    function void apply_memory_write();
      frame_model.write(memory_events[memory_applied].address, memory_events[memory_applied].size, memory_events[memory_applied].data);
      memory_applied++;
    endfunction

    // Pairs of consecutive requests of one stream taken 1 to 3 cycles apart, counted from the
    // accepting edges. A pair is also counted as written when a state write of the stream
    // may be placed between its two requests, from the write's address phase to its response.
    function void count_distances(bus_event state_events[$]);
      int previous[STREAMS];
      foreach (previous[stream])
        previous[stream] = -1;
      foreach (requests[index]) begin
        int stream = requests[index].stream;
        int earlier = previous[stream];
        longint distance;
        bit written = 1'b0;
        previous[stream] = index;
        if (earlier < 0)
          continue;
        distance = requests[index].accepted - requests[earlier].accepted;
        if (distance < 1 || distance > 3)
          continue;
        distance_pairs[distance]++;
        foreach (state_events[item])
          if (state_events[item].kind == EVENT_STATE_WRITE && state_events[item].stream == stream
              && state_events[item].first <= index && earlier < state_events[item].last)
            written = 1'b1;
        if (written)
          distance_written[distance]++;
      end
    endfunction

    // Check everything recorded since the last call. A core reset cuts the phase at fall_edge.
    function void check_phase(bit cut = 1'b0, longint fall_edge = 0);
      int requested = requests.size();
      int sent = frames.size();
      bus_event state_events[$];
      bus_event count_events[$];
      int due;

      if (!cut && sent != requested)
        fail($sformatf("%0d requests were taken and %0d frames sent", requested, sent));
      if (sent > requested) begin
        fail($sformatf("%0d frames for %0d requests", sent, requested));
        sent = requested;
      end

      // positions and latency
      for (int index = 0; index < sent; index++) begin
        longint rule = start_position(previous_end, requests[index].accepted);
        seen_frame frame = frames[index];
        if (frame.start_position < rule) begin
          fail($sformatf("frame %0d starts at %0d, before %0d (taken at edge %0d, previous end %0d)", index,
                         frame.start_position, rule, requests[index].accepted, previous_end));
        end else if (frame.start_position > rule) begin
          if (frame.start_position - rule > GAP_BEATS * BEAT_BYTES || !in_config_window(rule / BEAT_BYTES))
            fail($sformatf("frame %0d starts at %0d, expected %0d (taken at edge %0d, previous end %0d)", index,
                           frame.start_position, rule, requests[index].accepted, previous_end));
          held_frames++;
        end
        if (rule / BEAT_BYTES == requests[index].accepted + LATENCY && !in_config_window(rule / BEAT_BYTES)) begin
          int latency = int'(frame.start_edge - requests[index].accepted);
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          latency_samples++;
        end
        previous_end = frame.end_position;
      end

      // events by kind, with their candidate requests
      memory_events.delete();
      memory_applied = 0;
      foreach (events[index]) begin
        bus_event item = events[index];
        item.first = first_request(item.address_edge - 1);
        item.last = first_request(item.response_edge + 2);
        case (item.kind)
          EVENT_MEMORY_WRITE: memory_events.push_back(item);
          EVENT_COUNT_READ: count_events.push_back(item);
          default: state_events.push_back(item);
        endcase
      end

      count_distances(state_events);

      // contents
      for (int stream = 0; stream < STREAMS; stream++) begin
        possible_states[stream].delete();
        uncertain[stream] = 1'b0;
      end
      while (memory_applied < memory_events.size() && (requested == 0 || memory_events[memory_applied].response_edge + 1 < requests[0].accepted))
        apply_memory_write();
      memory_due.delete();
      due = memory_applied;
      for (int index = 0; index < requested; index++) begin
        while (due < memory_events.size() && memory_events[due].response_edge + 1 < requests[index].accepted)
          due++;
        memory_due.push_back(due);
      end
      for (int stream = 0; stream < STREAMS; stream++)
        place_stream_events(stream, state_events);
      for (int index = 0; index <= requested; index++) begin
        foreach (state_events[item])
          if (state_events[item].kind == EVENT_STATE_WRITE && state_events[item].placed == index)
            frame_model.state[state_events[item].stream] = apply_state(state_events[item], frame_model.state[state_events[item].stream]);
        if (index == requested)
          break;
        while (memory_applied < memory_due[index])
          apply_memory_write();
        if (index < sent && !state_defined(frame_model.state[requests[index].stream])) begin
          undefined_frames++;
        end else if (index < sent) begin
          if (frames[index].bytes.size() < MINIMUM_FRAME)
            fail($sformatf("frame %0d is %0d bytes long", index, frames[index].bytes.size()));
          compare_frame(index);
        end else if (index == sent && state_defined(frame_model.state[requests[index].stream])) begin
          longint rule = start_position(previous_end, requests[index].accepted);
          longint finish = (rule + frame_length(frame_model.state[requests[index].stream]) - 1) / BEAT_BYTES;
          if (finish + 1 < fall_edge && !in_config_window(rule / BEAT_BYTES))
            fail($sformatf("the frame of request %0d should have ended at edge %0d, before the core reset", index, finish));
        end
        if (index >= sent && cut && requests[index].accepted > fall_edge - (SETTLED_CYCLES - 2)) begin
          int stream = requests[index].stream;
          if (!uncertain[stream])
            possible_states[stream].push_back(frame_model.state[stream]);
          uncertain[stream] = 1'b1;
          possible_states[stream].push_back(next_state(frame_model.state[stream]));
        end
        frame_model.state[requests[index].stream] = next_state(frame_model.state[requests[index].stream]);
      end
      while (memory_applied < memory_events.size())
        apply_memory_write();

      // FRAME_COUNT reads
      foreach (count_events[index]) begin
        longint low = count_base;
        longint high = count_base;
        for (int frame = 0; frame < sent; frame++) begin
          if (frames[frame].end_edge < count_events[index].address_edge - 2)
            low++;
          if (frames[frame].end_edge <= count_events[index].response_edge + 2)
            high++;
        end
        if (count_events[index].data < 32'(low) || count_events[index].data > 32'(high))
          fail($sformatf("FRAME_COUNT read %0d, expected %0d to %0d", count_events[index].data, low, high));
      end

      count_base = cut ? 0 : count_base + sent;
      if (cut)
        previous_end = -1;
      requests.delete();
      frames.delete();
      events.delete();
      window_from.delete();
      window_to.delete();
    endfunction
  endclass

  frame_checker scoreboard;

  function automatic void check_phase(bit cut = 1'b0, longint fall_edge = 0);
    scoreboard.check_phase(cut, fall_edge);
    while (scoreboard.messages.size() > 0)
      fail(scoreboard.messages.pop_front());
  endfunction

  // PACER
  localparam int PACER_IDLE = 0;
  localparam int PACER_LIST = 1;
  localparam int PACER_RANDOM = 2;

  typedef struct {
    int stream;
    int gap;                          // idle cycles before the entry is presented
  } pacer_entry_t;

  int pacer_mode = PACER_IDLE;
  pacer_entry_t pacer_list[$];
  int pacer_streams[$];
  int pacer_repeat_pct = 0;
  int pacer_load_pct = 100;
  int pacer_last_stream = 0;
  bit ready_check = 1'b0;             // pacer_ready must stay high
  bit ready_seen_after_reset = 1'b0;

  function automatic void pacer_step();
    bit ready = (pacer_ready === 1'b1);
    bit valid = 1'b0;
    int stream = random_below(STREAMS);
    case (pacer_mode)
      PACER_LIST:
        if (pacer_list.size() > 0) begin
          if (pacer_list[0].gap > 0) begin
            pacer_list[0].gap--;
            valid = random_below(4) == 0 && !ready;
          end else begin
            valid = 1'b1;
            if (ready)
              stream = pacer_list[0].stream;
          end
        end
      PACER_RANDOM:
        if (pacer_streams.size() > 0) begin
          valid = random_below(100) < pacer_load_pct;
          if (ready)
            stream = (random_below(100) < pacer_repeat_pct) ? pacer_last_stream : pacer_streams[random_below(pacer_streams.size())];
        end
      default:
        valid = !ready && random_below(2) == 0;
    endcase
    if (valid && ready) begin
      scoreboard.requests.push_back('{stream: stream, accepted: core_edge + 1});
      pacer_last_stream = stream;
      if (pacer_mode == PACER_LIST)
        void'(pacer_list.pop_front());
    end
    pacer_valid <= valid;
    pacer_stream <= 7'(stream);
  endfunction

  // MAC MONITOR
  // Handles are compared with null only on their own: inside a longer condition one
  // simulator was seen to get the comparison wrong.
  function automatic bit frame_open();
    if (open_frame == null)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit transfer_present(ahb_transfer transfer);
    if (transfer == null)
      return 1'b0;
    return 1'b1;
  endfunction

  longint last_end_edge = 0;
  realtime state_abort_until = -1.0;

  // A state access holds the request slot from its address phase to its response. One cut
  // off by a fabric reset may still take the slot a little later.
  function automatic bit state_slot_busy();
    if ($realtime < state_abort_until)
      return 1'b1;
    if (address_phase != null)
      if (region_of(address_phase.address) == REGION_STATE)
        return 1'b1;
    if (data_phase != null)
      if (region_of(data_phase.address) == REGION_STATE)
        return 1'b1;
    return 1'b0;
  endfunction

  bit rate_on = 1'b0;
  longint rate_first = -1;
  longint rate_last = -1;
  longint rate_valid = 0;

  function automatic void drop_open_frame();
    open_frame = null;
  endfunction

  function automatic void mac_step();
    longint base = longint'(BEAT_BYTES) * core_edge;

    if ($isunknown({pacer_ready, mac_valid, mac_start, mac_end, mac_end_byte, test_mbist_done, test_mbist_fail}))
      fail("a control output of the core is unknown");
    // With test_mode high the scan outputs show the chain ends, once the chains are stitched
    if (test_mode === 1'b0 && test_scan_out !== '0)
      fail($sformatf("test_scan_out is 0x%h with test_mode low", test_scan_out));
    if (!test_mbist_mode && (test_mbist_done !== 1'b0 || test_mbist_fail !== '0))
      fail("test_mbist_done or test_mbist_fail is high outside BIST mode");

    if (core_in_reset()) begin
      if (pacer_ready !== 1'b0)
        fail("pacer_ready is high while the core is in reset");
      if (mac_valid !== 1'b0 || mac_data !== '0 || mac_start !== '0 || mac_end !== 1'b0 || mac_end_byte !== '0)
        fail("a MAC output is not zero while the core is in reset");
      drop_open_frame();
      ready_seen_after_reset = 1'b0;
      return;
    end

    // pacer_ready
    if (test_mbist_mode && pacer_ready !== 1'b0)
      fail("pacer_ready is high in BIST mode");
    if (core_rst_n && pacer_ready === 1'b1)
      ready_seen_after_reset = 1'b1;
    if (core_rst_n && core_high_edges == READY_AFTER_RESET && !test_mbist_mode && !ready_seen_after_reset)
      fail($sformatf("pacer_ready has not risen %0d cycles after the core reset", READY_AFTER_RESET));
    if (ready_check && pacer_ready !== 1'b1)
      fail("pacer_ready fell in traffic that needs one request a cycle");
    // With nothing in flight the queue can hold a request, and only a state access takes the slot.
    if (pacer_ready !== 1'b1 && core_rst_n && core_high_edges > READY_AFTER_RESET && !test_mbist_mode && !frame_open()
        && scoreboard.requests.size() == scoreboard.frames.size() && core_edge > last_end_edge + 4 && !state_slot_busy())
      fail("pacer_ready is low with no request in flight");

    if (mac_valid !== 1'b1) begin
      if (mac_data !== '0 || mac_start !== '0 || mac_end !== 1'b0 || mac_end_byte !== '0)
        fail("a MAC output is not zero while mac_valid is low");
      if (open_frame != null) begin
        // A core reset that is taking effect cuts a frame off without an end.
        if (core_rst_n)
          fail($sformatf("gap inside the frame that started at position %0d", open_frame.start_position));
        drop_open_frame();
      end
      return;
    end

    if (rate_on) begin
      if (rate_first < 0)
        rate_first = core_edge;
      rate_last = core_edge;
      rate_valid++;
    end
    if (mac_start == 2'b11)
      fail("two frames start in one beat");
    // Read as: a valid beat always carries frame bytes, so that the beat rate counts no empty beat.
    if (!frame_open() && mac_start == 2'b00)
      fail("a valid beat carries no frame");

    for (int position = 0; position < BEAT_BYTES; position++) begin
      byte unsigned value = mac_data[8*position +: 8];
      if ((position == 0 && mac_start[0]) || (position == HALF_BEAT && mac_start[1])) begin
        if (open_frame != null) begin
          fail($sformatf("a frame starts at byte %0d inside the frame from position %0d", position, open_frame.start_position));
          drop_open_frame();
        end
        open_frame = new();
        open_frame.start_position = base + position;
        open_frame.start_edge = core_edge;
      end
      if (open_frame != null)
        open_frame.bytes.push_back(value);
      else if (value != 8'h00)
        fail($sformatf("byte %0d belongs to no frame and is 0x%h", position, value));
      if (mac_end && position == int'(mac_end_byte)) begin
        if (open_frame == null) begin
          fail($sformatf("mac_end at byte %0d with no frame open", position));
        end else begin
          open_frame.end_position = base + position;
          open_frame.end_edge = core_edge;
          last_end_edge = core_edge;
          scoreboard.frames.push_back(open_frame);
          frames_total++;
          open_frame = null;
        end
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_edge >= trace_from && core_edge <= trace_to)
      $display("edge %0d: rst_n %b mode %b ready %b valid %b stream %0d | mac valid %b start %b end %b byte %0d | done %b fail %h",
               core_edge, core_rst_n, test_mbist_mode, pacer_ready, pacer_valid, pacer_stream, mac_valid, mac_start, mac_end,
               mac_end_byte, test_mbist_done, test_mbist_fail);
    if (core_checks) begin
      mac_step();
      pacer_step();
    end
  end

  // AHB MASTER
  bit bus_ready_last = 1'b1;
  bit bus_from_us = 1'b0;
  bit bus_other_ready = 1'b1;
  bit junk_in_reset = 1'b0;           // drive transfers while the fabric is in reset
  int ahb_wait_limit = 400;

  assign ahb_hready = bus_from_us ? ahb_hreadyout : bus_other_ready;

  function automatic ahb_transfer make_transfer(bit write, bit [15:0] address, bit [2:0] size, bit [31:0] data);
    ahb_transfer transfer = new();
    transfer.write = write;
    transfer.address = address;
    transfer.size = size;
    transfer.wdata = data;
    return transfer;
  endfunction

  // In a fabric reset that has acted, transfers to the sentinel words must be ignored.
  function automatic void drive_idle();
    bit junk = junk_in_reset && !ahb_rst_n && ahb_low_edges >= 3;
    bit [15:0] sentinels[3] = '{16'h0000, HEADER_BASE, STATE_BASE};
    ahb_hsel <= junk;
    ahb_htrans <= junk ? 2'b10 : 2'b00;
    ahb_haddr <= junk ? sentinels[random_below(3)] : 16'(random_word());
    ahb_hwrite <= junk;
    ahb_hsize <= 3'd2;
    ahb_hwdata <= random_word();
    bus_from_us = junk;
    bus_other_ready = 1'b1;
  endfunction

  // A transfer cut off by a fabric reset may still be carried out in the core, so its
  // template or header slot can hold frames back until the next access has waited for it.
  function automatic void abandon(ahb_transfer transfer);
    if (transfer == null)
      return;
    if (!transfer.done) begin
      transfer.aborted = 1'b1;
      if (region_of(transfer.address) == REGION_STATE)
        state_abort_until = $realtime + 60.0;
      if (transfer.address_time >= 0.0 && region_of(transfer.address) inside {REGION_TEMPLATE, REGION_HEADER}) begin
        scoreboard.window_from.push_back(core_edge_at(transfer.address_time));
        scoreboard.window_to.push_back(core_edge_at($realtime + 60.0));
      end
    end
  endfunction

  // What the slave must answer, from the bench's own view of the core reset
  function automatic int expected_response(ahb_transfer transfer);
    if (refused(transfer.address, transfer.size))
      return EXPECT_ERROR;
    if (!needs_core(transfer.address))
      return EXPECT_OKAY;
    if (test_mbist_mode)
      return EXPECT_ERROR;
    if (!core_rst_n && core_fall_time < transfer.address_time - 8.0)
      return EXPECT_ERROR;
    if (!core_rst_n || core_fall_time > transfer.address_time - 40.0 || core_rise_time > transfer.address_time - 40.0)
      return EXPECT_ANY;
    return EXPECT_OKAY;
  endfunction

  function automatic int expected_status(ahb_transfer transfer);
    if (!core_rst_n && core_fall_time < transfer.address_time - 12.0)
      return 1;
    if (core_rst_n && core_rise_time < transfer.address_time - 24.0 && core_fall_time < transfer.address_time - 24.0)
      return 0;
    return -1;
  endfunction

  function automatic void log_event(int kind, ahb_transfer transfer, bit [31:0] data);
    bus_event item = new();
    item.kind = kind;
    item.address = transfer.address;
    item.size = transfer.size;
    item.data = data;
    item.address_edge = core_edge_at(transfer.address_time);
    item.response_edge = core_edge_at(transfer.response_time);
    item.stream = (transfer.address - STATE_BASE) / STATE_BYTES;
    scoreboard.events.push_back(item);
  endfunction

  function automatic void finish_transfer(ahb_transfer transfer);
    int wanted = transfer.expect_kind;
    region_t region = region_of(transfer.address);
    bit [31:0] mask = lane_mask(lanes_of(transfer.address, transfer.size));
    string what = $sformatf("%s of %0d bytes at 0x%h", transfer.write ? "write" : "read", 1 << transfer.size, transfer.address);

    if (region inside {REGION_TEMPLATE, REGION_HEADER}) begin
      scoreboard.window_from.push_back(core_edge_at(transfer.address_time));
      scoreboard.window_to.push_back(core_edge_at(transfer.response_time));
    end
    if (wanted == EXPECT_AUTO)
      wanted = expected_response(transfer);
    if (wanted == EXPECT_OKAY && transfer.error)
      fail($sformatf("%s got ERROR", what));
    if (wanted == EXPECT_ERROR && !transfer.error)
      fail($sformatf("%s got OKAY, expected ERROR", what));
    // A refused transfer needs nothing from the core, so its ERROR is taken to start in the
    // first cycle of the data phase, like the fabric registers' zero-wait response.
    if (refused(transfer.address, transfer.size) && transfer.error && transfer.error_cycle != 1)
      fail($sformatf("%s: the refusal took %0d wait states", what, transfer.error_cycle - 1));
    if (!needs_core(transfer.address) && !refused(transfer.address, transfer.size) && transfer.data_cycles != 1)
      fail($sformatf("%s: a fabric register took %0d wait states", what, transfer.data_cycles - 1));
    if (transfer.error)
      return;

    if (!transfer.write) begin
      case (region)
        REGION_ID:
          if ((transfer.rdata & mask) != (ID_VALUE & mask))
            fail($sformatf("%s returned 0x%h, ID is 0x%h", what, transfer.rdata, ID_VALUE));
        REGION_STATUS: begin
          int status = expected_status(transfer);
          bit [31:0] wanted_word = 32'(status == 1);
          if (status < 0)
            wanted_word[0] = transfer.rdata[0];
          if ((transfer.rdata & mask) != (wanted_word & mask))
            fail($sformatf("%s returned 0x%h, STATUS should be 0x%h", what, transfer.rdata, wanted_word));
        end
        // Narrow reads are compared on their own lanes only.
        REGION_TEMPLATE, REGION_HEADER:
          if (transfer.check_data && bus_image.word_known(transfer.address, transfer.size)
              && (transfer.rdata & mask) != bus_image.read(transfer.address, transfer.size))
            fail($sformatf("%s returned 0x%h, stored 0x%h", what, transfer.rdata & mask, bus_image.read(transfer.address, transfer.size)));
        REGION_STATE:
          if (transfer.logged)
            log_event(EVENT_STATE_READ, transfer, transfer.rdata & mask);
        REGION_FRAME_COUNT:
          if (transfer.logged)
            log_event(EVENT_COUNT_READ, transfer, transfer.rdata & mask);
        default: ;
      endcase
    end else begin
      case (region)
        REGION_TEMPLATE, REGION_HEADER:
          if (transfer.logged) begin
            bus_image.write(transfer.address, transfer.size, transfer.wdata);
            log_event(EVENT_MEMORY_WRITE, transfer, transfer.wdata);
          end
        REGION_STATE:
          if (transfer.logged)
            log_event(EVENT_STATE_WRITE, transfer, transfer.wdata);
        default: ;
      endcase
    end
  endfunction

  function automatic void ahb_step();
    bit readyout;
    bit response;
    bit ours;
    bit active;
    bit bus_ready;
    logic [31:0] rdata;

    if (!ahb_checks) begin
      drive_idle();
      return;
    end
    if ($isunknown({ahb_hreadyout, ahb_hresp}))
      fail("ahb_hreadyout or ahb_hresp is unknown");
    readyout = ahb_hreadyout === 1'b1;
    response = ahb_hresp === 1'b1;
    rdata = ahb_hrdata;

    // Fabric reset: the bus restarts too, so transfers on it are abandoned. Until the
    // reset has acted, the write data of the cut transfer stays on the bus. The first
    // transfer after it is sampled on the fourth edge after the pin rises, the first cycle
    // after a reset that ends three cycles after the pin.
    if (!ahb_rst_n || ahb_high_edges < 3) begin
      if (bus_ready_last && transfer_present(address_phase)) begin
        data_phase = address_phase;
        address_phase = null;
        if (data_phase.write && data_phase.trans[1])
          ahb_hwdata <= data_phase.wdata;
      end
      abandon(address_phase);
      abandon(data_phase);
      address_phase = null;
      bus_ready_last = 1'b0;
      if (ahb_in_reset() && (!readyout || response || rdata !== '0))
        fail("the AHB slave is not idle in fabric reset");
      if (!ahb_rst_n && ahb_low_edges < 3) begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        bus_from_us = 1'b0;
        bus_other_ready = 1'b1;
      end else begin
        data_phase = null;
        bus_ready_last = 1'b1;
        drive_idle();
      end
      return;
    end

    if (bus_ready_last) begin
      data_phase = address_phase;
      address_phase = null;
    end
    ours = 1'b0;
    if (data_phase != null)
      ours = data_phase.select;
    active = 1'b0;
    if (ours)
      active = data_phase.trans[1];

    if (active) begin
      data_phase.data_cycles++;
      if (!readyout && response) begin
        if (data_phase.error_cycle != 0)
          fail("the first ERROR cycle repeats");
        data_phase.error_cycle = data_phase.data_cycles;
      end else if (readyout && response) begin
        if (data_phase.error_cycle == 0 || data_phase.error_cycle != data_phase.data_cycles - 1)
          fail("ERROR response without its first cycle");
      end else if (data_phase.error_cycle != 0) begin
        fail("the second ERROR cycle is missing");
      end
      if (!(readyout && !data_phase.write) && rdata !== '0)
        fail($sformatf("ahb_hrdata is 0x%h outside the last cycle of a read", rdata));
      if (data_phase.data_cycles > ahb_wait_limit) begin
        fail($sformatf("no response to the transfer at 0x%h after %0d cycles", data_phase.address, ahb_wait_limit));
        data_phase.aborted = 1'b1;
        data_phase = null;
        active = 1'b0;
        ours = 1'b0;
      end
    end else begin
      // The slave is taken to hold ahb_hreadyout high and ahb_hresp low whenever it has no
      // data phase of its own, also behind another slave's transfer.
      if (!readyout || response)
        fail("ahb_hreadyout is low or ahb_hresp high outside a data phase of this slave");
      if (rdata !== '0)
        fail($sformatf("ahb_hrdata is 0x%h outside a read", rdata));
      if (data_phase != null)
        data_phase.data_cycles++;
    end

    if (ours)
      bus_ready = readyout;
    else if (data_phase != null)
      bus_ready = data_phase.data_cycles > data_phase.other_wait;
    else
      bus_ready = 1'b1;

    if (transfer_present(data_phase) && bus_ready) begin
      data_phase.response_time = $realtime + real'(ahb_half_ps) / 1000.0;
      data_phase.error = active && response;
      data_phase.rdata = rdata;
      if (active)
        finish_transfer(data_phase);
      data_phase.done = 1'b1;
    end

    // drive the bus for the next edge
    ahb_hwdata <= random_word();
    if (data_phase != null)
      if (data_phase.write)
        ahb_hwdata <= data_phase.wdata;
    if (!transfer_present(address_phase) && ahb_queue.size() > 0)
      address_phase = ahb_queue.pop_front();
    if (address_phase != null) begin
      ahb_hsel <= address_phase.select;
      ahb_htrans <= address_phase.trans;
      ahb_haddr <= address_phase.address;
      ahb_hwrite <= address_phase.write;
      ahb_hsize <= address_phase.size;
      if (bus_ready)
        address_phase.address_time = $realtime + real'(ahb_half_ps) / 1000.0;
    end else begin
      ahb_hsel <= random_below(2);
      ahb_htrans <= 2'b00;
      ahb_haddr <= 16'(random_word());
      ahb_hwrite <= random_below(2);
      ahb_hsize <= 3'(random_below(3));
    end
    bus_from_us = ours;
    bus_other_ready = ours ? 1'b1 : bus_ready;
    bus_ready_last = bus_ready;
  endfunction

  always @(negedge ahb_clk)
    ahb_step();

  function automatic ahb_transfer ahb_post(bit write, bit [15:0] address, bit [2:0] size, bit [31:0] data = '0);
    ahb_transfer transfer = make_transfer(write, address, size, data);
    ahb_queue.push_back(transfer);
    return transfer;
  endfunction

  task automatic ahb_wait(ahb_transfer transfer);
    while (!transfer.done && !transfer.aborted)
      @(posedge ahb_clk);
  endtask

  task automatic ahb_wait_all();
    while (ahb_queue.size() > 0 || transfer_present(address_phase) || transfer_present(data_phase))
      @(posedge ahb_clk);
  endtask

  task automatic ahb_write(bit [15:0] address, bit [2:0] size, bit [31:0] data);
    ahb_transfer transfer = ahb_post(1'b1, address, size, data);
    ahb_wait(transfer);
  endtask

  task automatic ahb_read(bit [15:0] address, bit [2:0] size, output bit [31:0] data);
    ahb_transfer transfer = ahb_post(1'b0, address, size);
    ahb_wait(transfer);
    data = transfer.rdata;
  endtask

  // Wait until every request has its frame
  task automatic drain(int limit = 3000);
    int waited = 0;
    pacer_mode = PACER_IDLE;
    ahb_wait_all();
    while ((scoreboard.frames.size() < scoreboard.requests.size() || frame_open()) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    core_cycles(4);
    if (waited >= limit)
      fail($sformatf("%0d of %0d frames arrived", scoreboard.frames.size(), scoreboard.requests.size()));
  endtask

  // STIMULUS
  function automatic byte unsigned template_pattern(int unsigned address);
    int unsigned value = (address + seed * 977) * 32'h9E37_79B1;
    return 8'(value >> 19);
  endfunction

  function automatic bit [31:0] template_word(bit [15:0] address);
    return {template_pattern(address + 3), template_pattern(address + 2), template_pattern(address + 1), template_pattern(address)};
  endfunction

  task automatic load_template(int first_line, int lines);
    for (int line = first_line; line < first_line + lines; line++)
      for (int word = 0; word < 16; word++) begin
        bit [15:0] address = 16'((line % 512) * 64 + 4 * word);
        void'(ahb_post(1'b1, address, 3'd2, template_word(address)));
      end
    ahb_wait_all();
  endtask

  typedef struct {
    int stream;
    int ip_offset;
    int payload_length;
    int fragment_size;
    int start_line;
  } stream_setup_t;

  stream_setup_t stream_setups[$];

  function automatic void add_stream(int stream, int ip_offset, int payload_length, int fragment_size, int start_line);
    stream_setups.push_back('{stream, ip_offset, payload_length, fragment_size, start_line});
  endfunction

  // Load the header and state of every stream added so far
  task automatic configure_streams();
    bit [15:0] addresses[$];
    bit [31:0] values[$];
    foreach (stream_setups[index])
      generator.stream_words(stream_setups[index].stream, stream_setups[index].ip_offset, stream_setups[index].payload_length,
                          stream_setups[index].fragment_size, stream_setups[index].start_line, addresses, values);
    stream_setups.delete();
    foreach (addresses[index])
      void'(ahb_post(1'b1, addresses[index], 3'd2, values[index]));
    ahb_wait_all();
  endtask

  task automatic pacer_random(int streams[$], int load_pct = 100, int repeat_pct = 30);
    pacer_streams = streams;
    pacer_last_stream = streams[0];
    pacer_load_pct = load_pct;
    pacer_repeat_pct = repeat_pct;
    pacer_mode = PACER_RANDOM;
  endtask

  task automatic pacer_push(int stream, int gap = 0);
    pacer_list.push_back('{stream: stream, gap: gap});
    pacer_mode = PACER_LIST;
  endtask

  task automatic pacer_wait_list(int limit = 2000);
    int waited = 0;
    while (pacer_list.size() > 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail("the pacer list was not taken");
  endtask

  // Two consecutive requests, checked to be taken on consecutive edges
  task automatic pacer_pair(int first, int second);
    int taken = scoreboard.requests.size();
    pacer_push(first);
    pacer_push(second);
    pacer_wait_list();
    if (scoreboard.requests.size() != taken + 2 || scoreboard.requests[taken + 1].accepted != scoreboard.requests[taken].accepted + 1)
      fail("a pair of requests was not taken on consecutive edges");
  endtask

  // TESTS
  task automatic test_workload();
    int mixed[$];
    realtime traffic_start;
    realtime traffic_end;

    load_template(500, 12);
    load_template(0, 28);
    add_stream(0, 14, 50, 24, 2);       // 64-byte frames, padded and unpadded
    add_stream(1, 18, 48, 24, 3);       // 66
    add_stream(2, 22, 52, 24, 4);       // 70, 70, 64
    add_stream(3, 14, 1462, 1464, 500); // 1,500 bytes across the end of the store
    add_stream(4, 18, 1000, 488, 0);    // 530, 530, 66
    add_stream(5, 14, 59, 64, 5);       // 97
    add_stream(6, 22, 300, 96, 8);      // 142, 142, 142, 64
    add_stream(7, 14, 30, 32, 6);       // 68
    add_stream(8, 14, 27, 32, 7);       // 65
    add_stream(9, 18, 25, 32, 9);       // 67
    configure_streams();
    core_cycles(20);
    check_phase();

    traffic_start = $realtime;
    rate_on = 1'b1;
    pacer_random('{0}, 100, 0);
    core_cycles(24);
    ready_check = 1'b1;
    core_cycles(300);
    ready_check = 1'b0;
    mixed = '{0, 0, 1, 2, 3, 4, 4, 5, 6, 7, 8, 9};
    pacer_random(mixed, 100, 30);
    core_cycles(3200);
    drain();
    traffic_end = $realtime;
    rate_on = 1'b0;
    check_phase();

    if (rate_first < 0)
      fail("no beat was sent");
    else begin
      real rate = 100.0 * real'(rate_valid) / real'(rate_last - rate_first + 1);
      $display("FIGURE beat_rate_pct %0.3f", rate);
      if (rate_valid != rate_last - rate_first + 1)
        fail($sformatf("%0d idle beats between the first and the last frame", rate_last - rate_first + 1 - rate_valid));
    end
    $display("FIGURE frames %0d", frames_total);
    $display("FIGURE traffic_start_ns %0.1f", traffic_start);
    $display("FIGURE traffic_end_ns %0.1f", traffic_end);
  endtask

  // One fragment of a chosen length and offset from a variable stream
  task automatic set_fragment(int stream, int length, int offset);
    void'(ahb_post(1'b1, 16'(STATE_BASE + 16 * stream), 3'd2, {16'(length), 16'(offset)}));
    ahb_wait_all();
  endtask

  task automatic test_latency();
    int variable[3] = '{2, 3, 4};
    load_template(0, 24);
    add_stream(1, 14, 30, 32, 9);       // 68-byte frames
    add_stream(2, 14, 600, 256, 0);     // lengths set before each request
    add_stream(3, 18, 600, 256, 0);
    add_stream(4, 22, 600, 256, 0);
    add_stream(5, 14, 1462, 1464, 0);   // 1,500
    add_stream(6, 14, 0, 8, 0);         // no payload, padded to 64
    add_stream(7, 14, 24, 24, 10);      // 64
    add_stream(8, 14, 27, 32, 10);      // 65
    add_stream(9, 14, 29, 32, 10);      // 67
    add_stream(10, 18, 24, 32, 10);     // 66
    add_stream(11, 18, 26, 32, 10);     // 68
    configure_streams();
    check_phase();

    // isolated frames of every length from 64 to 127 bytes, at byte 0
    for (int length = 26; length < 90; length++) begin
      int stream = variable[length % 3];
      int header = 34 + 4 * (length % 3);
      int payload = length + 34 - header;
      set_fragment(stream, payload < 1 ? 1 : payload, (length * 37) % 256);
      pacer_push(stream);
      pacer_wait_list();
      core_cycles(2);
    end
    drain();
    check_phase();

    // the same lengths at byte 32, behind a 68-byte frame taken one cycle before
    for (int length = 26; length < 90; length++) begin
      set_fragment(2, length, (length * 53) % 256);
      pacer_pair(1, 2);
      core_cycles(22);
    end
    drain();
    check_phase();

    // short frames behind each other at byte 32
    pacer_pair(1, 7);
    for (int count = 0; count < 6; count++)
      pacer_push(7);
    pacer_wait_list();
    core_cycles(30);
    foreach (variable[index]) begin
      for (int count = 0; count < 3; count++)
        pacer_push(8 + index);
      pacer_push(11);
      pacer_push(10);
    end
    pacer_wait_list();
    core_cycles(30);

    // frames behind a 1,500-byte frame, and padded frames without payload
    pacer_pair(5, 7);
    pacer_push(5, 0);
    pacer_push(1, 0);
    pacer_push(6, 0);
    pacer_push(7, 0);
    pacer_wait_list();
    core_cycles(60);
    pacer_push(6, 0);
    pacer_wait_list();
    core_cycles(30);

    // isolated 64-byte frames at spacings around the latency
    for (int gap = 10; gap < 22; gap++)
      pacer_push(7, gap);
    pacer_wait_list();
    drain();
    check_phase();

    // A state outside the defined ones gives frames of any content, and the next valid state
    // gives correct frames again.
    add_stream(12, 18, 50, 24, 10);
    configure_streams();
    void'(ahb_post(1'b1, 16'(STATE_BASE + 16 * 12 + 6), 3'd1, {16'd20, 16'd0}));
    ahb_wait_all();
    repeat (3)
      pacer_push(12, 2);
    pacer_wait_list();
    core_cycles(20);
    void'(ahb_post(1'b1, 16'(STATE_BASE + 16 * 12), 3'd2, {16'd50, 16'd0}));
    void'(ahb_post(1'b1, 16'(STATE_BASE + 16 * 12 + 6), 3'd1, {16'd24, 16'd0}));
    ahb_wait_all();
    for (int count = 0; count < 4; count++) begin
      pacer_push(12, count);
      pacer_push(7, 0);
    end
    pacer_wait_list();
    drain();
    check_phase();
    if (scoreboard.undefined_frames != 3)
      fail($sformatf("%0d frames of an undefined state, expected 3", scoreboard.undefined_frames));

    if (scoreboard.latency_samples == 0) begin
      fail("no frame was sent without contention");
    end else begin
      $display("FIGURE latency_cycles %0d", scoreboard.latency_max);
      if (scoreboard.latency_min != scoreboard.latency_max)
        fail($sformatf("the latency varies from %0d to %0d cycles", scoreboard.latency_min, scoreboard.latency_max));
      if (scoreboard.latency_max != LATENCY)
        fail($sformatf("the latency is %0d cycles, the specification gives %0d", scoreboard.latency_max, LATENCY));
    end
  endtask

  // A random state access of the stream under traffic
  function automatic ahb_transfer state_access(int stream);
    bit [15:0] base = 16'(STATE_BASE + 16 * stream);
    int choice = random_below(12);
    int sizes[4] = '{32, 40, 64, 96};
    bit [15:0] identification = 16'(random_word());
    case (choice)
      0: return ahb_post(1'b1, base + 4, 3'd2, {16'(sizes[random_below(4)]), identification});
      1: return ahb_post(1'b1, base + 4, 3'd1, {16'h0, identification});
      2: return ahb_post(1'b1, base + 4, 3'd0, {24'h0, identification[7:0]});
      3: return ahb_post(1'b1, base + 5, 3'd0, {16'h0, identification[15:8], 8'h0});
      4: return ahb_post(1'b1, base + 6, 3'd1, {16'(sizes[random_below(4)]), 16'h0});
      5: return ahb_post(1'b1, base + 0, 3'd2, {16'd200, 16'd0});
      6: return ahb_post(1'b1, base + 14, 3'd1, {identification, 16'h0});
      7: return ahb_post(1'b1, base + 8, 3'd0, {24'h0, 8'(1 + random_below(3))});
      8: return ahb_post(1'b0, base + 0, 3'd2);
      9: return ahb_post(1'b0, base + 4, 3'd2);
      10: return ahb_post(1'b0, base + 2, 3'd1);
      default: return ahb_post(1'b0, base + 4 + random_below(4), 3'd0);
    endcase
  endfunction

  // State accesses that keep the frames of the directed stream at 64 bytes
  function automatic ahb_transfer forwarding_access(int stream, int kind);
    bit [15:0] base = 16'(STATE_BASE + 16 * stream);
    bit [15:0] identification = 16'(random_word());
    int remaining = 24 * (1 + random_below(3));
    case (kind)
      0: return ahb_post(1'b1, base + 4, 3'd1, {16'h0, identification});
      1: return ahb_post(1'b1, base + 6, 3'd1, {16'(8 * (1 + random_below(3))), 16'h0});
      2: return ahb_post(1'b1, base + 0, 3'd2, {16'(remaining), 16'(72 - remaining)});
      3: return ahb_post(1'b1, base + 5, 3'd0, {16'h0, identification[15:8], 8'h0});
      4: return ahb_post(1'b1, base + 4, 3'd2, {16'(8 * (1 + random_below(3))), identification});
      5: return ahb_post(1'b1, base + 14, 3'd1, {identification, 16'h0});
      6: return ahb_post(1'b0, base + 4, 3'd2);
      default: return ahb_post(1'b1, base + 8, 3'd0, {24'h0, 8'(8 + random_below(2))});
    endcase
  endfunction

  task automatic test_same_stream();
    int variable_streams[3] = '{3, 4, 5};
    load_template(0, 14);
    add_stream(3, 18, 200, 64, 1);
    add_stream(4, 14, 40, 40, 6);
    add_stream(5, 22, 100, 48, 7);
    configure_streams();
    check_phase();

    // back-to-back requests of one stream, then the stream every second, third and fourth request
    for (int period = 1; period <= 4; period++) begin
      pacer_mode = PACER_LIST;
      for (int slot = 0; slot < 320; slot++)
        pacer_push(slot % period == 0 ? 3 : 4 + (slot % 2));
      for (int access = 0; access < 12 && pacer_list.size() > 20; access++) begin
        ahb_cycles(1 + random_below(8));
        ahb_wait(state_access(3));
      end
      pacer_wait_list();
      drain();

      // The read-back settles where the last writes fell.
      for (int word = 0; word < 4; word++)
        void'(ahb_post(1'b0, 16'(STATE_BASE + 16 * 3 + 4 * word), 3'd2));
      ahb_wait_all();
      check_phase();
    end

    // read back every state word of the three streams with no traffic
    foreach (variable_streams[index])
      for (int word = 0; word < 4; word++)
        void'(ahb_post(1'b0, 16'(STATE_BASE + 16 * variable_streams[index] + 4 * word), 3'd2));
    ahb_wait_all();
    check_phase();

    // Frames of 64 bytes keep pacer_ready high but for the state slots, so stream 6 is taken
    // exactly every period cycles and each state write spans several pairs at that distance.
    add_stream(6, 14, 72, 24, 8);
    add_stream(7, 18, 40, 16, 10);
    add_stream(8, 22, 32, 16, 11);
    configure_streams();
    check_phase();
    for (int period = 1; period <= 3; period++) begin
      for (int slot = 0; slot < 320; slot++)
        pacer_push(6 + slot % period);
      core_cycles(8);
      for (int kind = 0; kind < 8; kind++) begin
        ahb_cycles(1 + random_below(4));
        ahb_wait(forwarding_access(6, kind));
      end
      if (pacer_list.size() == 0)
        fail("testbench: the state accesses outlasted the requests");
      pacer_wait_list();
      drain();
      for (int word = 0; word < 4; word++)
        void'(ahb_post(1'b0, 16'(STATE_BASE + 16 * 6 + 4 * word), 3'd2));
      ahb_wait_all();
      check_phase();
    end

    for (int distance = 1; distance <= 3; distance++) begin
      $display("FIGURE same_stream_distance_%0d_pairs %0d", distance, scoreboard.distance_pairs[distance]);
      $display("FIGURE same_stream_distance_%0d_written %0d", distance, scoreboard.distance_written[distance]);
      if (scoreboard.distance_pairs[distance] == 0)
        fail($sformatf("no two requests of one stream were taken at distance %0d", distance));
      if (scoreboard.distance_written[distance] == 0)
        fail($sformatf("no state write fell between two requests of its stream taken at distance %0d", distance));
    end
  endtask

  function automatic bit [31:0] ahb_pattern(bit [15:0] address);
    return (32'(address) + seed * 32'h0101_0101) * 32'h2545_F491 ^ 32'h5A5A_0000;
  endfunction

  task automatic expect_transfer(bit write, bit [15:0] address, bit [2:0] size, int expect_kind, bit [31:0] data = 32'hDEAD_BEEF,
                                 bit [1:0] trans = 2'b10, bit select = 1'b1);
    ahb_transfer transfer = make_transfer(write, address, size, data);
    transfer.expect_kind = expect_kind;
    transfer.trans = trans;
    transfer.select = select;
    ahb_queue.push_back(transfer);
    ahb_wait(transfer);
  endtask

  // Unmapped addresses, then misaligned transfers
  bit refused_writes[16] = '{1, 0, 1, 0, 1, 0, 0, 1, 1, 1, 1, 1, 1, 0, 0, 0};
  bit [15:0] refused_addresses[16] = '{16'hA800, 16'hB000, 16'hC000, 16'hEFFC, 16'hF00C, 16'hF010, 16'hF100, 16'hFFFC,
                                       16'h0102, 16'h0205, 16'h8003, 16'h8011, 16'hA001, 16'hA00F, 16'hF001, 16'hF002};
  int refused_sizes[16] = '{2, 2, 0, 2, 2, 1, 2, 2, 2, 1, 2, 1, 2, 1, 1, 2};

  bit register_writes[18] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 0, 0};
  bit [15:0] register_addresses[18] = '{16'hF000, 16'hF000, 16'hF001, 16'hF002, 16'hF003, 16'hF002, 16'hF000, 16'hF004,
                                        16'hF007, 16'hF008, 16'hF009, 16'hF000, 16'hF001, 16'hF004, 16'hF008, 16'hF00A,
                                        16'hF000, 16'hF008};
  int register_sizes[18] = '{2, 0, 0, 0, 0, 1, 1, 2, 0, 2, 0, 2, 0, 2, 2, 1, 2, 2};

  // READ DATA HELD IN TEST MODE
  // Two words of one macro: template macro k holds bytes 8 (k mod 8) to 8 (k mod 8) + 7 of
  // the even (k < 8) or odd lines, header macro 2p + q bytes 32q to 32q + 31 of streams 64p
  // to 64p + 63.
  function automatic void macro_words(int macro, output bit [15:0] first, output bit [15:0] second);
    if (macro < 16) begin
      int parity = macro / 8;
      int offset = 8 * (macro % 8) + 4 * ((macro / 3) % 2);
      first = 16'(64 * (2 * (7 * macro + 3) + parity) + offset);
      second = 16'(64 * (2 * (7 * macro + 90) + parity) + offset);
    end else begin
      int group = (macro - 16) / 2;
      int half = (macro - 16) % 2;
      int offset = 32 * half + 4 * (macro % 8);
      first = 16'(HEADER_BASE + 64 * (64 * group + 5 + macro) + offset);
      second = 16'(HEADER_BASE + 64 * (64 * group + 60 - macro % 16) + offset);
    end
  endfunction

  // Both clocks keep running, and test_mode changes while core_clk is low, clear of the
  // falling edge at which the output checks sample.
  task automatic set_test_mode(bit on);
    @(negedge core_clk);
    #(0.1);
    test_mode = on;
    core_cycles(4);
    ahb_cycles(2);
  endtask

  // With the core idle, a read in test mode returns the word that its macro read last
  task automatic check_scan_hold();
    for (int macro = 0; macro < 20; macro++) begin
      bit [15:0] first;
      bit [15:0] second;
      bit [2:0] size = 3'(2 - macro % 3);
      bit [15:0] address;
      bit [31:0] mask;
      bit [31:0] wanted;
      ahb_transfer held;

      macro_words(macro, first, second);
      address = second + (size == 3'd1 ? 16'd2 : size == 3'd0 ? 16'(macro % 4) : 16'd0);
      mask = lane_mask(lanes_of(address, size));
      wanted = bus_image.read(first, 3'd2) & mask;
      if (!bus_image.word_known(first, 3'd2) || !bus_image.word_known(address, size) || wanted == bus_image.read(address, size))
        fail($sformatf("testbench: words 0x%h and 0x%h do not tell the held word from the new one", first, address));

      ahb_wait(ahb_post(1'b0, first, 3'd2));
      set_test_mode(1'b1);
      held = ahb_post(1'b0, address, size);
      held.check_data = 1'b0;
      ahb_wait(held);
      if (!held.error && (held.rdata & mask) != wanted)
        fail($sformatf("read of %0d bytes at 0x%h in test mode returned 0x%h, expected 0x%h held from 0x%h (macro %0d)", 1 << size,
                       address, held.rdata & mask, wanted, first, macro));
      set_test_mode(1'b0);
      ahb_wait(ahb_post(1'b0, address, size));
    end
  endtask

  // State reads of one stream, compared on their lanes with the stored state of expected_stream
  task automatic read_state(int stream, int expected_stream, int offsets[4], int sizes[4], string when);
    for (int index = 0; index < 4; index++) begin
      bit [2:0] size = 3'(sizes[index]);
      bit [15:0] address = 16'(STATE_BASE + 16 * stream + offsets[index]);
      bit [31:0] mask = lane_mask(lanes_of(address, size));
      bit [31:0] wanted = frame_model.read(16'(STATE_BASE + 16 * expected_stream + offsets[index]), size);
      ahb_transfer transfer = ahb_post(1'b0, address, size);
      transfer.logged = 1'b0;
      ahb_wait(transfer);
      if (!transfer.error && (transfer.rdata & mask) != wanted)
        fail($sformatf("state read of %0d bytes at 0x%h %s returned 0x%h, expected 0x%h of stream %0d", 1 << size, address, when,
                       transfer.rdata & mask, wanted, expected_stream));
    end
  endtask

  // Both state macros are read together, so with the core idle a state read in test mode
  // returns the state of the stream read last before test_mode rose.
  task automatic check_state_hold();
    int held_streams[2] = '{19, 83};
    int read_streams[2] = '{106, 42};
    int offsets[2][4] = '{'{0, 12, 6, 9}, '{4, 8, 2, 14}};
    int sizes[2][4] = '{'{2, 2, 1, 0}, '{2, 2, 0, 1}};
    for (int pair = 0; pair < 2; pair++) begin
      int held = held_streams[pair];
      int other = read_streams[pair];
      for (int index = 0; index < 4; index++) begin
        bit [15:0] offset = 16'(offsets[pair][index]);
        bit [2:0] size = 3'(sizes[pair][index]);
        bit [31:0] mask = lane_mask(lanes_of(offset, size));
        for (int lane = 0; lane < 4; lane++)
          if (mask[8*lane] && frame_model.get_byte(16'(STATE_BASE + 16 * held + 4 * (offset / 4) + lane))
                              == frame_model.get_byte(16'(STATE_BASE + 16 * other + 4 * (offset / 4) + lane)))
            fail($sformatf("testbench: streams %0d and %0d share state byte %0d", held, other, 4 * (offset / 4) + lane));
      end

      read_state(held, held, offsets[pair], sizes[pair], "before test mode");
      set_test_mode(1'b1);
      read_state(other, held, offsets[pair], sizes[pair], "in test mode");
      set_test_mode(1'b0);
      read_state(other, other, offsets[pair], sizes[pair], "after test mode");
    end
  endtask

  task automatic test_ahb();
    bit [31:0] data;
    ahb_transfer transfer;

    // registers, read, written and read again
    foreach (register_addresses[index])
      void'(ahb_post(register_writes[index], register_addresses[index], 3'(register_sizes[index]), 32'hFFFF_0000 ^ index));
    ahb_wait_all();

    // every word of every memory, with byte and halfword writes on all lanes
    for (int address = 0; address < STATE_END; address += 4) begin
      bit [31:0] value = ahb_pattern(16'(address));
      case (address % 256)
        64:
          for (int lane = 0; lane < 4; lane++)
            void'(ahb_post(1'b1, 16'(address + lane), 3'd0, value & (32'hFF << (8 * lane)) | (random_word() & ~(32'hFF << (8 * lane)))));
        128: begin
          void'(ahb_post(1'b1, 16'(address), 3'd1, {16'(random_word()), value[15:0]}));
          void'(ahb_post(1'b1, 16'(address + 2), 3'd1, {value[31:16], 16'(random_word())}));
        end
        default:
          void'(ahb_post(1'b1, 16'(address), 3'd2, value));
      endcase
      if (address % 1024 == 0)
        ahb_wait_all();
    end
    ahb_wait_all();
    check_phase();

    // refused transfers change nothing
    foreach (refused_writes[index]) begin
      bit [2:0] size = 3'(refused_sizes[index]);
      expect_transfer(refused_writes[index], refused_addresses[index], size, EXPECT_ERROR);
    end
    for (int size = 3; size < 8; size++)
      for (int write = 0; write < 2; write++)
        expect_transfer(write[0], write ? 16'h0300 : 16'hF000, 3'(size), EXPECT_ERROR);

    // IDLE and BUSY transfers and transfers to another slave change nothing
    expect_transfer(1'b1, 16'h0400, 3'd2, EXPECT_OKAY, 32'h0BAD_0BAD, 2'b00);
    expect_transfer(1'b1, 16'h8404, 3'd2, EXPECT_OKAY, 32'h0BAD_0BAD, 2'b01);
    expect_transfer(1'b1, 16'hA040, 3'd2, EXPECT_OKAY, 32'h0BAD_0BAD, 2'b10, 1'b0);
    for (int wait_states = 0; wait_states < 4; wait_states++) begin
      transfer = make_transfer(1'b1, 16'h0500, 3'd2, 32'h0BAD_0BAD);
      transfer.select = 1'b0;
      transfer.other_wait = wait_states;
      ahb_queue.push_back(transfer);
      void'(ahb_post(1'b0, 16'(16'h8500 + 4 * wait_states), 3'd2));
      void'(ahb_post(1'b0, ID_ADDRESS, 3'd2));
    end
    ahb_wait_all();

    // a burst with SEQ and BUSY beats, taken as single transfers
    for (int beat = 0; beat < 4; beat++) begin
      transfer = make_transfer(1'b1, 16'(16'h0600 + 4 * beat), 3'd2, ahb_pattern(16'(16'h0600 + 4 * beat)) ^ 32'hFFFF_0000);
      transfer.trans = beat == 0 ? 2'b10 : 2'b11;
      ahb_queue.push_back(transfer);
      if (beat == 1)
        expect_transfer(1'b1, 16'h0608, 3'd2, EXPECT_OKAY, 32'h0BAD_0BAD, 2'b01);
    end
    ahb_wait_all();
    for (int beat = 0; beat < 4; beat++) begin
      transfer = make_transfer(1'b0, 16'(16'h0600 + 4 * beat), 3'd2, 0);
      transfer.trans = beat == 0 ? 2'b10 : 2'b11;
      ahb_queue.push_back(transfer);
    end
    ahb_wait_all();

    // read back every word, some on narrow lanes
    for (int address = 0; address < STATE_END; address += 4) begin
      case (address % 256)
        16:
          for (int lane = 0; lane < 4; lane++)
            void'(ahb_post(1'b0, 16'(address + lane), 3'd0));
        48: begin
          void'(ahb_post(1'b0, 16'(address), 3'd1));
          void'(ahb_post(1'b0, 16'(address + 2), 3'd1));
        end
        default:
          void'(ahb_post(1'b0, 16'(address), 3'd2));
      endcase
      if (address % 1024 == 0)
        ahb_wait_all();
    end
    ahb_wait_all();
    ahb_read(FRAME_COUNT_ADDRESS, 3'd2, data);
    check_phase();

    // store reads in test mode, with no traffic
    check_scan_hold();
    check_state_hold();
    check_phase();
  endtask

  task automatic test_config_traffic();
    bit [31:0] data;
    load_template(0, 24);
    add_stream(0, 14, 1480, 1480, 0);   // 1,518 bytes
    add_stream(1, 18, 200, 64, 4);
    add_stream(2, 22, 26, 32, 20);      // 72
    add_stream(3, 14, 24, 24, 10);      // 64
    configure_streams();
    check_phase();

    // A light load keeps the queue short, so that few writes fall between a request and its frame.
    pacer_random('{0, 0, 1, 2, 3}, 12, 20);
    core_cycles(40);
    for (int access = 0; access < 70; access++) begin
      int stream = random_below(4);
      int header_words = (14 + 4 * (stream % 3) + 20) / 4;
      bit [15:0] line_word = 16'(4 * random_below(24 * 16));
      bit [15:0] header_word = 16'(HEADER_BASE + 64 * stream + 4 * random_below(header_words));
      ahb_transfer transfer;
      case (random_below(12))
        0, 1, 2: transfer = ahb_post(1'b1, line_word, 3'd2, random_word());
        3: transfer = ahb_post(1'b1, line_word + 16'(random_below(4)), 3'd0, random_word());
        4: transfer = ahb_post(1'b1, line_word + 16'(2 * random_below(2)), 3'd1, random_word());
        5, 6: transfer = ahb_post(1'b1, header_word, 3'd2, random_word());
        7: transfer = ahb_post(1'b1, header_word + 16'(random_below(4)), 3'd0, random_word());
        8: transfer = ahb_post(1'b0, line_word, 3'd2);
        9: transfer = ahb_post(1'b0, header_word + 16'(2 * random_below(2)), 3'd1);
        default: transfer = ahb_post(1'b0, FRAME_COUNT_ADDRESS, 3'd2);
      endcase
      if (random_below(3) != 0)
        ahb_wait(transfer);
    end
    ahb_wait_all();
    drain();
    check_phase();
    ahb_read(FRAME_COUNT_ADDRESS, 3'd2, data);
    check_phase();
    $display("FIGURE held_frames %0d", scoreboard.held_frames);

    // Template lines 4 to 8, header words and state of stream 1 written while it is requested
    pacer_random('{1, 1, 1, 2, 3}, 40, 30);
    core_cycles(40);
    for (int access = 0; access < 48; access++) begin
      bit [15:0] line_word = 16'(64 * (4 + random_below(5)) + 4 * random_below(16));
      bit [15:0] header_word = 16'(HEADER_BASE + 64 + 4 * random_below(10));
      ahb_transfer transfer;
      case (random_below(12))
        0, 1: transfer = ahb_post(1'b1, line_word, 3'd2, random_word());
        2: transfer = ahb_post(1'b1, line_word + 16'(random_below(4)), 3'd0, random_word());
        3, 4: transfer = ahb_post(1'b1, header_word, 3'd2, random_word());
        5: transfer = ahb_post(1'b1, header_word + 16'(2 * random_below(2)), 3'd1, random_word());
        6: transfer = ahb_post(1'b1, 16'(STATE_BASE + 16 + 8), 3'd0, {24'h0, 8'(4 + random_below(2))});   // start_line
        7, 8, 9: transfer = state_access(1);
        10: transfer = ahb_post(1'b0, line_word, 3'd2);
        default: transfer = ahb_post(1'b0, header_word, 3'd2);
      endcase
      if (random_below(3) != 0)
        ahb_wait(transfer);
    end
    ahb_wait_all();
    drain();
    for (int word = 0; word < 4; word++)
      void'(ahb_post(1'b0, 16'(STATE_BASE + 16 + 4 * word), 3'd2));
    ahb_wait_all();
    check_phase();
  endtask

  // RESET SWEEPS
  localparam int TRAFFIC_FIRST = 1;           // streams 1 to 3 carry traffic
  localparam int FRESH_STREAM = 4;            // requested in the first cycle after a core reset
  localparam int HEADER_TARGET = 126;
  localparam int STATE_TARGET = 127;

  task automatic setup_reset_test();
    load_template(0, 24);
    load_template(400, 1);
    add_stream(0, 14, 24, 24, 0);       // never requested: its header and state are sentinels
    add_stream(1, 14, 24, 24, 2);       // 64
    add_stream(2, 14, 1480, 1480, 0);   // 1,518
    add_stream(3, 18, 200, 64, 4);
    add_stream(FRESH_STREAM, 14, 30, 32, 5);
    add_stream(HEADER_TARGET, 22, 24, 24, 0);
    add_stream(STATE_TARGET, 14, 24, 24, 0);
    configure_streams();
    for (int word = 0; word < 16; word++)
      void'(ahb_post(1'b1, 16'(HEADER_BASE + 64 * HEADER_TARGET + 4 * word), 3'd2, random_word()));
    ahb_wait_all();
    check_phase();
  endtask

  function automatic bit [15:0] target_address(int step, output bit [2:0] size);
    int kind = step % 6;
    size = kind < 3 ? 3'd2 : kind == 3 ? 3'd0 : 3'd1;
    case (kind % 3)
      0: return 16'(400 * 64 + 4 * random_below(16)) + (kind == 3 ? 16'(random_below(4)) : 16'd0);
      1: return 16'(HEADER_BASE + 64 * HEADER_TARGET + 4 * random_below(16)) + (kind == 4 ? 16'(2 * random_below(2)) : 16'd0);
      default: return 16'(STATE_BASE + 16 * STATE_TARGET + 4 * random_below(4)) + (kind == 5 ? 16'(2 * random_below(2)) : 16'd0);
    endcase
  endfunction

  function automatic bit [31:0] stored_value(bit [15:0] address, bit [2:0] size);
    if (region_of(address) == REGION_STATE)
      return frame_model.read(address, size);
    return bus_image.read(address, size);
  endfunction

  function automatic void store_value(bit [15:0] address, bit [2:0] size, bit [31:0] value);
    bus_image.write(address, size, value);
    frame_model.write(address, size, value);
  endfunction

  // Read a word that no request changes and compare it with what is stored
  task automatic check_word(bit [15:0] address);
    ahb_transfer transfer = ahb_post(1'b0, address, 3'd2);
    transfer.logged = 1'b0;
    transfer.check_data = 1'b0;
    ahb_wait(transfer);
    if (!transfer.error && transfer.rdata != stored_value(address, 3'd2))
      fail($sformatf("word 0x%h reads 0x%h, stored 0x%h", address, transfer.rdata, stored_value(address, 3'd2)));
  endtask

  task automatic check_sentinels();
    check_word(16'h0000);
    check_word(HEADER_BASE);
    check_word(STATE_BASE);
  endtask

  // After a core reset: states of the traffic streams are checked, and rewritten where
  // requests near the reset may or may not have written them back.
  task automatic settle_streams(bit check_all);
    for (int stream = TRAFFIC_FIRST; stream < FRESH_STREAM; stream++) begin
      bit [63:0] seen;
      bit found = 1'b0;
      if (!scoreboard.uncertain[stream] && !check_all)
        continue;
      for (int word = 0; word < 2; word++) begin
        ahb_transfer transfer = ahb_post(1'b0, 16'(STATE_BASE + 16 * stream + 4 * word), 3'd2);
        transfer.logged = 1'b0;
        ahb_wait(transfer);
        seen[32*word +: 32] = transfer.rdata;
      end
      if (scoreboard.uncertain[stream]) begin
        for (int index = 0; index < scoreboard.possible_states[stream].size(); index++)
          if (scoreboard.possible_states[stream][index][63:0] == seen)
            found = 1'b1;
      end else begin
        found = frame_model.state[stream][63:0] == seen;
      end
      if (!found)
        fail($sformatf("stream %0d reads state 0x%h after the core reset, expected 0x%h%s", stream, seen,
                       frame_model.state[stream][63:0], scoreboard.uncertain[stream] ? " or an earlier state" : ""));
      if (scoreboard.uncertain[stream]) begin
        void'(ahb_post(1'b1, 16'(STATE_BASE + 16 * stream), 3'd2, {frame_model.state[stream][95:80], 16'd0}));
        void'(ahb_post(1'b1, 16'(STATE_BASE + 16 * stream + 4), 3'd2, {frame_model.state[stream][63:48], 16'(random_word())}));
        scoreboard.uncertain[stream] = 1'b0;
      end
    end
    ahb_wait_all();
  endtask

  // Wait until the fabric sees the core out of reset
  task automatic wait_core_status();
    bit [31:0] data;
    for (int poll = 0; poll < 60; poll++) begin
      ahb_read(STATUS_ADDRESS, 3'd2, data);
      if (data[0] == 1'b0)
        return;
    end
    fail("STATUS.core_reset stays high after the core reset");
  endtask

  // One transfer to a target word with a reset placed offset_ns after its address phase
  task automatic reset_step(int step, bit write, real offset_ns, bit core, bit fabric, bit heavy);
    bit [2:0] size;
    bit [15:0] address = target_address(step, size);
    bit [31:0] mask = lane_mask(lanes_of(address, size));
    bit [31:0] old = stored_value(address, size);
    bit [31:0] value = (old ^ (random_word() | 32'h0101_0101)) & mask;
    bit [31:0] seen;
    realtime fall;
    ahb_transfer transfer = make_transfer(write, address, size, value);
    ahb_transfer first_access;
    ahb_transfer readback;

    transfer.expect_kind = EXPECT_ANY;
    transfer.logged = 1'b0;
    transfer.check_data = 1'b0;
    ahb_queue.push_back(transfer);
    while (transfer.address_time < 0.0 && !transfer.aborted)
      @(posedge ahb_clk);
    wait_until(transfer.address_time + offset_ns + 0.213);

    // reset at its minimum length
    fall = $realtime;
    if (fabric)
      junk_in_reset = 1'b1;
    if (core) begin
      set_core_reset(1'b1);
      pacer_list.delete();
      pacer_mode = PACER_IDLE;
    end
    if (fabric)
      set_ahb_reset(1'b1);
    if (core) begin
      core_cycles(5);
      check_phase(1'b1, core_fall_edge);
      pacer_push(FRESH_STREAM);
    end
    if (core && !fabric) begin
      wait_until(fall + 14.0);
      void'(ahb_post(1'b0, STATUS_ADDRESS, 3'd2));
    end
    wait_until(fall + RESET_MINIMUM_NS);
    if (core)
      set_core_reset(1'b0);
    if (fabric)
      set_ahb_reset(1'b0);

    // an access in the first cycle after the reset ends
    first_access = ahb_post(1'b0, 16'h0000, 3'd2);
    first_access.expect_kind = core ? EXPECT_ANY : EXPECT_OKAY;
    ahb_cycles(4);
    junk_in_reset = 1'b0;
    ahb_wait(transfer);
    ahb_wait_all();
    if (core) begin
      pacer_wait_list();
      wait_core_status();
    end

    // the target holds the old or the new bytes, and the new ones after OKAY
    readback = ahb_post(1'b0, address, size);
    readback.logged = 1'b0;
    readback.check_data = 1'b0;
    ahb_wait(readback);
    seen = readback.rdata & mask;
    if (write) begin
      if (transfer.done && !transfer.error && seen != value)
        fail($sformatf("write 0x%h at 0x%h ended OKAY, reads 0x%h", value, address, seen));
      else if (seen != value && seen != old)
        fail($sformatf("write 0x%h at 0x%h cut by a reset %0.1f ns after its address phase, reads 0x%h, old 0x%h", value, address,
                       offset_ns, seen, old));
      store_value(address, size, seen);
    end else begin
      if (transfer.done && !transfer.error && (transfer.rdata & mask) != old)
        fail($sformatf("read at 0x%h cut by a reset returned 0x%h OKAY, stored 0x%h", address, transfer.rdata & mask, old));
      if (seen != old)
        fail($sformatf("0x%h reads 0x%h after a read cut by a reset, stored 0x%h", address, seen, old));
    end
    if (step % 3 == 0 || fabric)
      check_sentinels();
    if (core) begin
      settle_streams(step % 4 == 0);
      void'(ahb_post(1'b0, FRAME_COUNT_ADDRESS, 3'd2));
      ahb_wait_all();
    end
    pacer_random(heavy ? '{1, 2, 3} : '{1, 3}, heavy ? 100 : 30, 20);
  endtask

  task automatic test_reset(bit core, bit fabric);
    real step_ns = (fabric ? ahb_period_ns / 2.0 : core_period_ns) * (core && fabric ? 2.0 : 1.0);
    int writes = int'(30.0 / step_ns);
    int reads = writes / 2;
    setup_reset_test();
    pacer_random('{1, 2, 3}, 100, 20);
    core_cycles(100);

    // Three resets in full traffic, then swept over a write and a read transfer: one core
    // cycle a step for the core reset, half a fabric cycle for the fabric reset.
    for (int step = 0; step < 3 + writes + reads; step++) begin
      bit heavy = step < 3;
      bit write = step < 3 + writes;
      real offset = heavy ? 3.0 + 5.0 * step : write ? step_ns * (step - 3) : 2.0 * step_ns * (step - 3 - writes);
      reset_step(step, write, offset, core, fabric, heavy);
      if (heavy)
        core_cycles(60 + random_below(60));
      else if (step == 3)
        pacer_random('{1, 3}, 30, 20);
    end
    drain();
    check_phase();
    settle_streams(1'b1);
    check_sentinels();
    check_phase();
  endtask

  // MEMORY BIST
  bit bist_done_seen = 1'b0;
  longint bist_done_edge = 0;
  logic [21:0] bist_fail_seen = '0;

  logic bist_done_now = 1'b0;
  logic [21:0] bist_fail_now = '0;

  bit bist_started = 1'b0;            // a start edge since the core reset
  bit bist_finished = 1'b0;           // done has risen since that start
  longint bist_start_edge = 0;
  bit bist_early_reported = 1'b0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      bist_started = 1'b0;
      bist_finished = 1'b0;
      bist_early_reported = 1'b0;
    end
    if (core_checks && !core_in_reset()) begin
      bist_done_now = test_mbist_done;
      bist_fail_now = test_mbist_fail;
      if (test_mbist_done === 1'b1 && !bist_done_seen) begin
        bist_done_seen = 1'b1;
        bist_done_edge = core_edge;
        bist_fail_seen = test_mbist_fail;
      end

      // done and fail stay low until a start, and done holds until the next one
      if (core_rst_n && test_mbist_mode && !bist_started && !bist_early_reported
          && (test_mbist_done !== 1'b0 || test_mbist_fail !== '0)) begin
        bist_early_reported = 1'b1;
        fail($sformatf("test_mbist_done is %b and test_mbist_fail 0x%h with no start since the core reset", test_mbist_done,
                       test_mbist_fail));
      end
      if (bist_finished && test_mbist_done !== 1'b1) begin
        bist_finished = 1'b0;
        fail("test_mbist_done fell with no new start");
      end
      if (bist_started && test_mbist_done === 1'b1 && core_edge > bist_start_edge + 8)
        bist_finished = 1'b1;
    end
  end

  task automatic set_bist_mode(bit on, int settle = 12);
    realtime fall;
    set_core_reset(1'b1);
    fall = $realtime;
    #(5.0);
    test_mbist_mode = on;
    wait_until(fall + RESET_MINIMUM_NS);
    set_core_reset(1'b0);
    core_cycles(settle);
  endtask

  task automatic run_bist(logic [21:0] wanted, output longint cycles, input int lead = 3);
    realtime start;
    core_cycles(lead);
    #(0.137);
    test_mbist_start = 1'b1;
    start = $realtime;
    bist_started = 1'b1;
    bist_finished = 1'b0;
    bist_start_edge = core_edge;
    core_cycles(8);
    if (bist_done_now !== 1'b0 || bist_fail_now !== '0)
      fail("test_mbist_done or a fail flag stays high after the start");
    bist_done_seen = 1'b0;
    for (int waited = 0; waited < 40000 && !bist_done_seen; waited++)
      @(posedge core_clk);
    cycles = bist_done_edge - core_edge_at(start);
    if (!bist_done_seen)
      fail("test_mbist_done does not rise within 40,000 cycles");
    else if (bist_fail_seen !== wanted)
      fail($sformatf("test_mbist_fail is 0x%h, expected 0x%h", bist_fail_seen, wanted));
    core_cycles(4);
    if (bist_done_now !== 1'b1 || bist_fail_now !== wanted)
      fail("test_mbist_done or test_mbist_fail does not hold after the test");
    #(0.411);
    test_mbist_start = 1'b0;
    core_cycles(6);
  endtask

  // Every run takes as long as the first
  task automatic run_bist_again(longint cycles, string when, int lead = 3);
    longint again;
    run_bist('0, again, lead);
    if (again != cycles)
      fail($sformatf("a BIST run %s took %0d cycles, the first %0d", when, again, cycles));
  endtask

  task automatic test_mbist();
    longint cycles;
    bit [31:0] data;

    // no request and no core access in BIST mode
    set_bist_mode(1'b1);
    pacer_push(1);
    ahb_read(ID_ADDRESS, 3'd2, data);
    ahb_read(STATUS_ADDRESS, 3'd2, data);
    expect_transfer(1'b0, 16'h0040, 3'd2, EXPECT_ERROR);
    expect_transfer(1'b1, 16'h8040, 3'd2, EXPECT_ERROR);
    expect_transfer(1'b1, 16'hA040, 3'd1, EXPECT_ERROR);
    expect_transfer(1'b0, FRAME_COUNT_ADDRESS, 3'd2, EXPECT_ERROR);

    run_bist('0, cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
    run_bist_again(cycles, "after a finished one", 40);
    if (scoreboard.requests.size() != 0)
      fail("a request was taken in BIST mode");

    // core resets in BIST mode, with a late and an early start
    set_bist_mode(1'b1, 0);
    core_cycles(100);
    run_bist_again(cycles, "100 cycles after a core reset");
    set_bist_mode(1'b1, 0);
    run_bist_again(cycles, "5 cycles after a core reset", 5);

    // back to functional traffic
    pacer_list.delete();
    pacer_mode = PACER_IDLE;
    set_bist_mode(1'b0);
    frame_model.forget();
    bus_image.forget();
    load_template(0, 4);
    add_stream(1, 14, 100, 48, 0);
    add_stream(2, 22, 60, 64, 1);
    configure_streams();
    check_phase();
    pacer_random('{1, 2}, 100, 30);
    core_cycles(200);
    drain();
    check_phase();

    // into BIST mode again after a finished run
    pacer_mode = PACER_IDLE;
    set_bist_mode(1'b1, 0);
    core_cycles(60);
    run_bist_again(cycles, "after functional traffic");
  endtask

  task automatic test_stuck();
    longint cycles;
    set_bist_mode(1'b1);
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro < 16) begin
        sram_fault_pkg::stuck_instance = $sformatf("g_template[%0d].u_collar.u_macro", macro);
        sram_fault_pkg::stuck_bit = (5 * macro + 3) % 64;
      end else if (macro < 20) begin
        sram_fault_pkg::stuck_instance = $sformatf("g_header[%0d].u_collar.u_macro", macro - 16);
        sram_fault_pkg::stuck_bit = (67 * (macro - 16) + 11) % 256;
      end else begin
        sram_fault_pkg::stuck_instance = $sformatf("g_state[%0d].u_collar.u_macro", macro - 20);
        sram_fault_pkg::stuck_bit = (29 * macro) % 64;
      end
      sram_fault_pkg::stuck_value = macro % 2;
      run_bist(22'(1) << macro, cycles);
      $display("stuck %s bit %0d at %0d: fail 0x%06h", sram_fault_pkg::stuck_instance, sram_fault_pkg::stuck_bit,
               sram_fault_pkg::stuck_value, bist_fail_seen);
    end
    sram_fault_pkg::stuck_instance = "";
    run_bist('0, cycles);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("ahb_period_ns=%f", ahb_period_ns));
    void'($value$plusargs("ahb_phase_ns=%f", ahb_phase_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      case (test_name)
        "ahb": watchdog_us = 1500.0;
        "stuck": watchdog_us = 400.0;
        default: watchdog_us = 150.0;
      endcase
    core_half_ps = longint'(core_period_ns * 500.0 + 0.5);
    ahb_half_ps = longint'(ahb_period_ns * 500.0 + 0.5);
    ahb_phase_ps = longint'(ahb_phase_ns * 1000.0 + 0.5);
    generator.state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    frame_model = new();
    bus_image = new();
    scoreboard = new(frame_model, verbose);
    open_frame = null;
    address_phase = null;
    data_phase = null;
    fork
      run_core_clock();
      run_ahb_clock();
    join_none

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
        finish_bench();
      end
    join_none

    reset_all(test_name.substr(0, 4) == "reset" ? RESET_MINIMUM_NS : 40.0);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "same_stream": test_same_stream();
      "ahb": test_ahb();
      "config_traffic": test_config_traffic();
      "reset_core", "reset_ahb", "reset_both": test_reset(test_name != "reset_ahb", test_name != "reset_core");
      "mbist": test_mbist();
      "stuck": test_stuck();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(10);
    finish_bench();
  end

endmodule
