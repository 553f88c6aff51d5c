// Shared sizes, address map and the fragment descriptor of the fragment engine.
package fragment_engine_pkg;

  // SIZES
  localparam int STREAMS = 128;
  localparam int BEAT_BYTES = 64;
  localparam int TEMPLATE_MACROS = 16;
  localparam int HEADER_MACROS = 4;
  localparam int STATE_MACROS = 2;
  localparam int MACROS = TEMPLATE_MACROS + HEADER_MACROS + STATE_MACROS;
  localparam int LATENCY_CYCLES = 15;       // request accept edge to first-beat launch edge

  // AHB ADDRESS MAP
  localparam logic [15:0] TEMPLATE_BASE = 16'h0000;  // 32 KB, 0x0000-0x7FFF
  localparam logic [15:0] HEADER_BASE = 16'h8000;    // 8 KB, 0x8000-0x9FFF
  localparam logic [15:0] STATE_BASE = 16'hA000;     // 2 KB, 0xA000-0xA7FF
  localparam logic [15:0] ID_ADDR = 16'hF000;
  localparam logic [15:0] STATUS_ADDR = 16'hF004;
  localparam logic [15:0] FRAME_COUNT_ADDR = 16'hF008;
  localparam logic [31:0] ID_VALUE = 32'h4645_0100;

  // STREAM STATE FIELDS (bit positions in the 128-bit word)
  localparam int NEXT_OFFSET_LSB = 0;        // [15:0]
  localparam int REMAINING_LSB = 16;         // [31:16]
  localparam int IDENTIFICATION_LSB = 32;    // [47:32]
  localparam int FRAGMENT_SIZE_LSB = 48;     // [63:48]
  localparam int START_LINE_LSB = 64;        // [72:64], [79:73] stored only
  localparam int PAYLOAD_LENGTH_LSB = 80;    // [95:80]
  localparam int HEADER_LENGTH_LSB = 96;     // [101:96], [103:102] stored only
  localparam int IP_OFFSET_LSB = 104;        // [108:104], [111:109] stored only
                                             // [127:112] stored only

  // FRAGMENT DESCRIPTOR
  typedef struct packed {
    logic [6:0]  stream;
    logic [14:0] payload_address;   // template byte address of the first payload byte
    logic [15:0] payload_length;    // payload bytes in this fragment
    logic [5:0]  header_length;
    logic [4:0]  ip_offset;
    logic [15:0] identification;
    logic [12:0] fragment_offset;   // in units of 8 bytes
    logic        more_fragments;
  } descriptor_t;

endpackage
