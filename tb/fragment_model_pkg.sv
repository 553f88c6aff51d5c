package fragment_model_pkg;

  // SIZES
  localparam int STREAMS = 128;
  localparam int BEAT_BYTES = 64;
  localparam int HALF_BEAT = 32;
  localparam int TEMPLATE_BYTES = 32768;
  localparam int HEADER_BYTES = 64;
  localparam int STATE_BYTES = 16;
  localparam int MACROS = 22;
  localparam int MINIMUM_FRAME = 64;
  localparam int PADDED_LENGTH = 60;        // header and payload are padded to this before the FCS
  localparam int LATENCY = 15;              // accept edge to launch edge of the first beat
  localparam int GAP_BEATS = 8;             // hold-back allowed for one template or header access
  localparam int SETTLED_CYCLES = 6;        // requests this far ahead of a core reset have written back
  localparam real RESET_MINIMUM_NS = 32.0;
  localparam int READY_AFTER_RESET = 8;     // pacer_ready is high by this edge after core_rst_n rises

  // ADDRESS MAP
  localparam bit [15:0] TEMPLATE_BASE = 16'h0000;
  localparam bit [15:0] HEADER_BASE = 16'h8000;
  localparam bit [15:0] STATE_BASE = 16'hA000;
  localparam bit [15:0] STATE_END = 16'hA800;
  localparam bit [15:0] ID_ADDRESS = 16'hF000;
  localparam bit [15:0] STATUS_ADDRESS = 16'hF004;
  localparam bit [15:0] FRAME_COUNT_ADDRESS = 16'hF008;
  localparam bit [31:0] ID_VALUE = 32'h4645_0100;

  typedef enum int {
    REGION_TEMPLATE,
    REGION_HEADER,
    REGION_STATE,
    REGION_ID,
    REGION_STATUS,
    REGION_FRAME_COUNT,
    REGION_UNMAPPED
  } region_t;

  typedef byte unsigned bytes_t[$];

  // ADDRESS DECODE
  function automatic region_t region_of(bit [15:0] address);
    if (address < HEADER_BASE)
      return REGION_TEMPLATE;
    if (address < STATE_BASE)
      return REGION_HEADER;
    if (address < STATE_END)
      return REGION_STATE;
    if (address[15:2] == ID_ADDRESS[15:2])
      return REGION_ID;
    if (address[15:2] == STATUS_ADDRESS[15:2])
      return REGION_STATUS;
    if (address[15:2] == FRAME_COUNT_ADDRESS[15:2])
      return REGION_FRAME_COUNT;
    return REGION_UNMAPPED;
  endfunction

  function automatic bit needs_core(bit [15:0] address);
    region_t region = region_of(address);
    return region inside {REGION_TEMPLATE, REGION_HEADER, REGION_STATE, REGION_FRAME_COUNT};
  endfunction

  function automatic bit is_memory(bit [15:0] address);
    region_t region = region_of(address);
    return region inside {REGION_TEMPLATE, REGION_HEADER, REGION_STATE};
  endfunction

  // Sizes above 32 bits, misaligned transfers and unmapped addresses are refused.
  function automatic bit refused(bit [15:0] address, bit [2:0] size);
    if (size > 3'd2)
      return 1'b1;
    if (size == 3'd1 && address[0])
      return 1'b1;
    if (size == 3'd2 && address[1:0] != 2'b00)
      return 1'b1;
    return region_of(address) == REGION_UNMAPPED;
  endfunction

  // Byte lanes of a transfer, little-endian
  function automatic bit [3:0] lanes_of(bit [15:0] address, bit [2:0] size);
    case (size)
      3'd0: return 4'b0001 << address[1:0];
      3'd1: return 4'b0011 << {address[1], 1'b0};
      default: return 4'b1111;
    endcase
  endfunction

  function automatic bit [31:0] lane_mask(bit [3:0] lanes);
    bit [31:0] mask = '0;
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane])
        mask[8*lane +: 8] = 8'hFF;
    return mask;
  endfunction

  // CRC-32 AND CHECKSUM
  function automatic bit [31:0] crc32_update(bit [31:0] crc, byte unsigned data);
    crc = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [31:0] crc32(const ref bytes_t data);
    bit [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[index])
      crc = crc32_update(crc, data[index]);
    return ~crc;
  endfunction

  function automatic bit [15:0] ipv4_checksum(const ref byte unsigned header[HEADER_BYTES], input int unsigned ip_offset);
    bit [31:0] sum = '0;
    for (int word = 0; word < 10; word++) begin
      if (word == 5)
        continue;
      sum += {header[(ip_offset + 2*word) % HEADER_BYTES], header[(ip_offset + 2*word + 1) % HEADER_BYTES]};
    end
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // STREAM STATE
  typedef struct {
    int unsigned length;            // payload bytes of this fragment
    bit          last;
    int unsigned payload_address;   // template byte address of the first payload byte
    int unsigned fragment_offset;   // in 8-byte units
    int unsigned identification;
    int unsigned header_length;
    int unsigned ip_offset;
  } fragment_t;

  function automatic bit [127:0] make_state(int unsigned next_offset, int unsigned remaining, int unsigned identification,
                                            int unsigned fragment_size, int unsigned start_line, int unsigned payload_length,
                                            int unsigned ip_offset, bit [127:0] spare = '0);
    bit [127:0] state = '0;
    state[127:109] = spare[127:109];
    state[103:102] = spare[103:102];
    state[79:73] = spare[79:73];
    state[15:0] = next_offset[15:0];
    state[31:16] = remaining[15:0];
    state[47:32] = identification[15:0];
    state[63:48] = fragment_size[15:0];
    state[72:64] = start_line[8:0];
    state[95:80] = payload_length[15:0];
    state[101:96] = 6'(ip_offset + 20);
    state[108:104] = ip_offset[4:0];
    return state;
  endfunction

  // States for which the frames are defined
  function automatic bit state_defined(bit [127:0] state);
    return state[63:48] != 0 && state[50:48] == 0 && state[108:104] inside {5'd14, 5'd18, 5'd22}
           && state[101:96] == state[108:104] + 6'd20 && state[31:16] <= state[95:80];
  endfunction

  function automatic fragment_t fragment_of(bit [127:0] state);
    fragment_t fragment;
    bit [15:0] next_offset = state[15:0];
    bit [15:0] remaining = state[31:16];
    bit [15:0] fragment_size = state[63:48];
    fragment.last = remaining <= fragment_size;
    fragment.length = fragment.last ? remaining : fragment_size;
    fragment.payload_address = (64 * int'(state[72:64]) + int'(next_offset)) % TEMPLATE_BYTES;
    fragment.fragment_offset = next_offset >> 3;
    fragment.identification = state[47:32];
    fragment.header_length = state[101:96];
    fragment.ip_offset = state[108:104];
    return fragment;
  endfunction

  function automatic bit [127:0] next_state(bit [127:0] state);
    fragment_t fragment = fragment_of(state);
    if (fragment.last) begin
      state[15:0] = '0;
      state[31:16] = state[95:80];
      state[47:32] = state[47:32] + 16'd1;
    end else begin
      state[15:0] = state[15:0] + 16'(fragment.length);
      state[31:16] = state[31:16] - 16'(fragment.length);
    end
    return state;
  endfunction

  function automatic int unsigned frame_length(bit [127:0] state);
    fragment_t fragment = fragment_of(state);
    int unsigned body = fragment.header_length + fragment.length;
    return (body < PADDED_LENGTH ? PADDED_LENGTH : body) + 4;
  endfunction

  // Replace the written lanes of a 128-bit state word
  function automatic bit [127:0] merge_state(bit [127:0] state, int unsigned byte_offset, bit [3:0] lanes, bit [31:0] data);
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane])
        state[8*((byte_offset & ~3) + lane) +: 8] = data[8*lane +: 8];
    return state;
  endfunction

  // BEAT PLACEMENT
  // A frame starts at the first half-beat boundary after the previous frame that is no
  // earlier than the beat launched LATENCY edges after its request was taken.
  function automatic longint start_position(longint previous_end, longint accept_edge);
    longint after_previous = HALF_BEAT * ((previous_end + HALF_BEAT) / HALF_BEAT);
    longint earliest = longint'(BEAT_BYTES) * (accept_edge + LATENCY);
    if (previous_end < 0)
      after_previous = 0;
    return after_previous > earliest ? after_previous : earliest;
  endfunction

  typedef struct {
    bit                valid;
    bit [511:0]        data;
    bit [1:0]          start;
    bit                end_flag;
    bit [5:0]          end_byte;
  } beat_t;

  // MEMORIES AND FRAMES
  class fragment_model;
    byte unsigned template_bytes[TEMPLATE_BYTES];
    bit template_known[TEMPLATE_BYTES];
    byte unsigned header_bytes[STREAMS*HEADER_BYTES];
    bit header_known[STREAMS*HEADER_BYTES];
    bit [127:0] state[STREAMS];

    function new();
      forget();
    endfunction

    function void forget();
      for (int index = 0; index < TEMPLATE_BYTES; index++) begin
        template_bytes[index] = 8'h00;
        template_known[index] = 1'b0;
      end
      for (int index = 0; index < STREAMS*HEADER_BYTES; index++) begin
        header_bytes[index] = 8'h00;
        header_known[index] = 1'b0;
      end
      for (int stream = 0; stream < STREAMS; stream++)
        state[stream] = '0;
    endfunction

    function void copy_from(fragment_model other);
      template_bytes = other.template_bytes;
      template_known = other.template_known;
      header_bytes = other.header_bytes;
      header_known = other.header_known;
      state = other.state;
    endfunction

    // One memory byte by its AHB address
    function void put_byte(bit [15:0] address, byte unsigned value);
      case (region_of(address))
        REGION_TEMPLATE: begin
          template_bytes[address - TEMPLATE_BASE] = value;
          template_known[address - TEMPLATE_BASE] = 1'b1;
        end
        REGION_HEADER: begin
          header_bytes[address - HEADER_BASE] = value;
          header_known[address - HEADER_BASE] = 1'b1;
        end
        REGION_STATE:
          state[(address - STATE_BASE) / STATE_BYTES][8*((address - STATE_BASE) % STATE_BYTES) +: 8] = value;
        default: ;
      endcase
    endfunction

    function byte unsigned get_byte(bit [15:0] address);
      case (region_of(address))
        REGION_TEMPLATE: return template_bytes[address - TEMPLATE_BASE];
        REGION_HEADER: return header_bytes[address - HEADER_BASE];
        REGION_STATE: return state[(address - STATE_BASE) / STATE_BYTES][8*((address - STATE_BASE) % STATE_BYTES) +: 8];
        default: return 8'h00;
      endcase
    endfunction

    function bit byte_known(bit [15:0] address);
      case (region_of(address))
        REGION_TEMPLATE: return template_known[address - TEMPLATE_BASE];
        REGION_HEADER: return header_known[address - HEADER_BASE];
        default: return 1'b1;
      endcase
    endfunction

    // A write as the bus gives it: data on the lanes of its bytes
    function void write(bit [15:0] address, bit [2:0] size, bit [31:0] data);
      bit [3:0] lanes = lanes_of(address, size);
      for (int lane = 0; lane < 4; lane++)
        if (lanes[lane])
          put_byte({address[15:2], 2'(lane)}, data[8*lane +: 8]);
    endfunction

    function bit [31:0] read(bit [15:0] address, bit [2:0] size);
      bit [3:0] lanes = lanes_of(address, size);
      bit [31:0] data = '0;
      for (int lane = 0; lane < 4; lane++)
        if (lanes[lane])
          data[8*lane +: 8] = get_byte({address[15:2], 2'(lane)});
      return data;
    endfunction

    function bit word_known(bit [15:0] address, bit [2:0] size);
      bit [3:0] lanes = lanes_of(address, size);
      for (int lane = 0; lane < 4; lane++)
        if (lanes[lane] && !byte_known({address[15:2], 2'(lane)}))
          return 1'b0;
      return 1'b1;
    endfunction

    // The whole frame for one state of one stream, FCS included
    function void build_frame(int unsigned stream, bit [127:0] stream_state, ref bytes_t frame, output bit known);
      fragment_t fragment = fragment_of(stream_state);
      byte unsigned header[HEADER_BYTES];
      int unsigned ip = fragment.ip_offset;
      bit [15:0] total_length = 16'(20 + fragment.length);
      bit [15:0] checksum;
      bit [31:0] fcs;
      known = 1'b1;
      frame.delete();

      // header patch
      for (int index = 0; index < HEADER_BYTES; index++)
        header[index] = header_bytes[stream*HEADER_BYTES + index];
      header[(ip + 2) % HEADER_BYTES] = total_length[15:8];
      header[(ip + 3) % HEADER_BYTES] = total_length[7:0];
      header[(ip + 4) % HEADER_BYTES] = 8'(fragment.identification >> 8);
      header[(ip + 5) % HEADER_BYTES] = 8'(fragment.identification);
      header[(ip + 6) % HEADER_BYTES] = (header[(ip + 6) % HEADER_BYTES] & 8'hC0) | (fragment.last ? 8'h00 : 8'h20)
                                        | 8'((fragment.fragment_offset >> 8) & 32'h1F);
      header[(ip + 7) % HEADER_BYTES] = 8'(fragment.fragment_offset);
      checksum = ipv4_checksum(header, ip);
      header[(ip + 10) % HEADER_BYTES] = checksum[15:8];
      header[(ip + 11) % HEADER_BYTES] = checksum[7:0];

      // header, payload and padding
      for (int index = 0; index < fragment.header_length; index++) begin
        frame.push_back(header[index]);
        if (!header_known[stream*HEADER_BYTES + index] && !(index >= ip && (index - ip) inside {2, 3, 4, 5, 7, 10, 11}))
          known = 1'b0;
      end
      for (int index = 0; index < fragment.length; index++) begin
        int unsigned address = (fragment.payload_address + index) % TEMPLATE_BYTES;
        frame.push_back(template_bytes[address]);
        if (!template_known[address])
          known = 1'b0;
      end
      while (frame.size() < PADDED_LENGTH)
        frame.push_back(8'h00);

      // frame check sequence
      fcs = crc32(frame);
      for (int index = 0; index < 4; index++)
        frame.push_back(fcs[8*index +: 8]);
    endfunction

    // A request: the frame for the stream's state, then the state moves on
    function void request(int unsigned stream, ref bytes_t frame, output bit known);
      build_frame(stream, state[stream], frame, known);
      state[stream] = next_state(state[stream]);
    endfunction
  endclass

  // Beats of a list of frames, placed by the position rule
  class beat_packer;
    longint previous_end = -1;
    bytes_t frames[$];
    longint starts[$];

    function longint add(bytes_t frame, longint accept_edge);
      longint start = start_position(previous_end, accept_edge);
      frames.push_back(frame);
      starts.push_back(start);
      previous_end = start + frame.size() - 1;
      return start;
    endfunction

    function beat_t beat(longint beat_edge);
      beat_t result = '{valid: 1'b0, data: '0, start: 2'b00, end_flag: 1'b0, end_byte: 6'd0};
      longint first = longint'(BEAT_BYTES) * beat_edge;
      longint last = first + BEAT_BYTES - 1;
      foreach (frames[index]) begin
        longint start = starts[index];
        longint finish = start + frames[index].size() - 1;
        if (finish < first || start > last)
          continue;
        result.valid = 1'b1;
        if (start >= first)
          result.start[(start - first) / HALF_BEAT] = 1'b1;
        if (finish <= last) begin
          result.end_flag = 1'b1;
          result.end_byte = 6'(finish - first);
        end
        for (longint position = (start > first ? start : first); position <= (finish < last ? finish : last); position++)
          result.data[8*(position - first) +: 8] = frames[index][position - start];
      end
      return result;
    endfunction
  endclass

endpackage
