// Transmit fragmentation engine of one 400GbE tester port.
module fragment_engine
  import fragment_engine_pkg::*;
#(
  parameter int DESCRIPTOR_QUEUE_DEPTH = 8     // 8 to 32; 8 comes nearest 50,000 logic cells
) (
  // CORE CLOCK AND RESET
  input  logic         core_clk,
  input  logic         core_rst_n,

  // PACER (WEST)
  input  logic         pacer_valid,
  input  logic [6:0]   pacer_stream,
  output logic         pacer_ready,

  // MAC (EAST)
  output logic         mac_valid,
  output logic [511:0] mac_data,
  output logic [1:0]   mac_start,
  output logic         mac_end,
  output logic [5:0]   mac_end_byte,

  // AHB-LITE SLAVE (NORTH)
  input  logic         ahb_clk,
  input  logic         ahb_rst_n,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // TEST (SOUTH)
  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic [15:0]  test_scan_in,
  output logic [15:0]  test_scan_out,
  input  logic         test_mbist_mode,
  input  logic         test_mbist_start,
  output logic         test_mbist_done,
  output logic [21:0]  test_mbist_fail
);


  // RESETS
  logic core_reset;
  logic ahb_reset;

  reset_synchronizer u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  reset_synchronizer u_ahb_reset_sync (
    .clk   (ahb_clk),
    .rst_n (ahb_rst_n),
    .reset (ahb_reset)
  );

  // REQUEST PATH
  logic         credit_return;
  logic         state_slot_request;
  logic [6:0]   state_slot_stream;
  logic         request_valid;
  logic         request_access;
  logic [6:0]   request_stream;
  logic         state_access_write;
  logic [15:0]  state_access_byte_enable;
  logic [127:0] state_access_write_data;
  logic         state_access_done;
  logic [127:0] state_access_read_data;
  logic         state_read_enable;
  logic [6:0]   state_read_word;
  logic [127:0] state_read_data;
  logic         state_write_enable;
  logic [6:0]   state_write_word;
  logic [127:0] state_write_data;
  logic         descriptor_valid;
  descriptor_t  descriptor;

  request_input #(
    .DESCRIPTOR_QUEUE_DEPTH (DESCRIPTOR_QUEUE_DEPTH)
  ) u_request_input (
    .clk             (core_clk),
    .reset           (core_reset),
    .test_mbist_mode (test_mbist_mode),
    .pacer_valid     (pacer_valid),
    .pacer_stream    (pacer_stream),
    .pacer_ready     (pacer_ready),
    .credit_return   (credit_return),
    .slot_request    (state_slot_request),
    .slot_stream     (state_slot_stream),
    .request_valid   (request_valid),
    .request_access  (request_access),
    .request_stream  (request_stream)
  );

  stream_state_unit u_stream_state_unit (
    .clk                (core_clk),
    .reset              (core_reset),
    .request_valid      (request_valid),
    .request_access     (request_access),
    .request_stream     (request_stream),
    .access_write       (state_access_write),
    .access_byte_enable (state_access_byte_enable),
    .access_write_data  (state_access_write_data),
    .access_done        (state_access_done),
    .access_read_data   (state_access_read_data),
    .state_read_enable  (state_read_enable),
    .state_read_word    (state_read_word),
    .state_read_data    (state_read_data),
    .state_write_enable (state_write_enable),
    .state_write_word   (state_write_word),
    .state_write_data   (state_write_data),
    .descriptor_valid   (descriptor_valid),
    .descriptor         (descriptor)
  );

  // DESCRIPTOR QUEUE
  logic        header_valid;
  descriptor_t header_descriptor;
  logic        header_take;
  logic        template_valid;
  descriptor_t template_descriptor;
  logic        template_take;

  descriptor_queue #(
    .DESCRIPTOR_QUEUE_DEPTH (DESCRIPTOR_QUEUE_DEPTH)
  ) u_descriptor_queue (
    .clk                 (core_clk),
    .reset               (core_reset),
    .push_valid          (descriptor_valid),
    .push_descriptor     (descriptor),
    .header_valid        (header_valid),
    .header_descriptor   (header_descriptor),
    .header_take         (header_take),
    .template_valid      (template_valid),
    .template_descriptor (template_descriptor),
    .template_take       (template_take),
    .credit_return       (credit_return)
  );

  // BEAT SCHEDULE AND TEMPLATE READ
  logic                frame_start;
  logic                frame_start_half;
  logic                slot_request;
  logic                slot_grant;
  logic [1:0]          template_read;
  logic [1:0][7:0]     template_word;
  logic                beat_valid;
  logic [1:0]          beat_start;
  logic [6:0]          payload_rotate;
  logic [6:0]          payload_first;
  logic [6:0]          payload_last;
  logic                crc_data;
  logic                crc_first;
  logic                crc_last;
  logic                crc_upper;
  logic [5:0]          crc_last_count;
  logic                crc_second;
  logic                fcs_present;
  logic signed [6:0]   fcs_position;

  template_reader u_template_reader (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .template_valid      (template_valid),
    .template_descriptor (template_descriptor),
    .template_take       (template_take),
    .header_valid        (header_valid),
    .frame_start         (frame_start),
    .frame_start_half    (frame_start_half),
    .slot_request        (slot_request),
    .slot_grant          (slot_grant),
    .template_read       (template_read),
    .template_word       (template_word),
    .beat_valid          (beat_valid),
    .beat_start          (beat_start),
    .payload_rotate      (payload_rotate),
    .payload_first       (payload_first),
    .payload_last        (payload_last),
    .crc_data            (crc_data),
    .crc_first           (crc_first),
    .crc_last            (crc_last),
    .crc_upper           (crc_upper),
    .crc_last_count      (crc_last_count),
    .crc_second          (crc_second),
    .fcs_present         (fcs_present),
    .fcs_position        (fcs_position)
  );

  // HEADER
  logic [1:0]        header_read;
  logic [5:0]        header_word;
  logic [3:0][255:0] header_data;
  logic [511:0]      header_bytes;
  logic [63:0]       header_mask;

  header_builder u_header_builder (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .test_scan_en      (test_scan_en),
    .header_descriptor (header_descriptor),
    .header_take       (header_take),
    .frame_start       (frame_start),
    .frame_start_half  (frame_start_half),
    .beat_valid        (beat_valid),
    .header_read       (header_read),
    .header_word       (header_word),
    .header_data       (header_data),
    .header_bytes      (header_bytes),
    .header_mask       (header_mask)
  );

  // PAYLOAD, PACKING, CRC AND FCS
  logic [15:0][63:0] template_data;
  logic [511:0]      payload;
  logic [511:0]      packed_data;
  logic [31:0]       fcs_value;
  logic              frame_sent;

  byte_rotator u_byte_rotator (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .test_scan_en   (test_scan_en),
    .beat_valid     (beat_valid),
    .payload_rotate (payload_rotate),
    .template_data  (template_data),
    .payload        (payload)
  );

  frame_packer u_frame_packer (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .test_scan_en  (test_scan_en),
    .beat_valid    (beat_valid),
    .payload_first (payload_first),
    .payload_last  (payload_last),
    .header_bytes  (header_bytes),
    .header_mask   (header_mask),
    .payload       (payload),
    .packed_data   (packed_data)
  );

  crc32_unit u_crc32_unit (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .test_scan_en   (test_scan_en),
    .beat_valid     (beat_valid),
    .crc_data       (crc_data),
    .crc_first      (crc_first),
    .crc_last       (crc_last),
    .crc_upper      (crc_upper),
    .crc_last_count (crc_last_count),
    .crc_second     (crc_second),
    .packed_data    (packed_data),
    .fcs_value      (fcs_value)
  );

  fcs_inserter u_fcs_inserter (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .test_scan_en (test_scan_en),
    .beat_valid   (beat_valid),
    .beat_start   (beat_start),
    .fcs_present  (fcs_present),
    .fcs_position (fcs_position),
    .packed_data  (packed_data),
    .fcs_value    (fcs_value),
    .mac_valid    (mac_valid),
    .mac_data     (mac_data),
    .mac_start    (mac_start),
    .mac_end      (mac_end),
    .mac_end_byte (mac_end_byte),
    .frame_sent   (frame_sent)
  );

  // AHB SLAVE AND CONFIGURATION BRIDGE
  logic          access_start;
  logic [15:0]   access_address;
  logic          access_write;
  logic [1:0]    access_size;
  logic [31:0]   access_write_data;
  logic          access_done;
  logic          access_error;
  logic [31:0]   access_read_data;
  logic          core_in_reset;
  logic [15:0]   template_config_valid;
  logic          template_config_write;
  logic [7:0]    template_config_word;
  logic [63:0]   template_config_wdata;
  logic [3:0]    header_config_valid;
  logic          header_config_write;
  logic [5:0]    header_config_word;
  logic [255:0]  header_config_wdata;

  ahb_slave u_ahb_slave (
    .clk               (ahb_clk),
    .reset             (ahb_reset),
    .hsel              (ahb_hsel),
    .haddr             (ahb_haddr),
    .htrans            (ahb_htrans),
    .hwrite            (ahb_hwrite),
    .hsize             (ahb_hsize),
    .hwdata            (ahb_hwdata),
    .hready            (ahb_hready),
    .hreadyout         (ahb_hreadyout),
    .hresp             (ahb_hresp),
    .hrdata            (ahb_hrdata),
    .core_in_reset     (core_in_reset),
    .access_start      (access_start),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_size       (access_size),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  config_bridge u_config_bridge (
    .ahb_clk                  (ahb_clk),
    .ahb_reset                (ahb_reset),
    .test_mbist_mode          (test_mbist_mode),
    .access_start             (access_start),
    .access_address           (access_address),
    .access_write             (access_write),
    .access_size              (access_size),
    .access_write_data        (access_write_data),
    .access_done              (access_done),
    .access_error             (access_error),
    .access_read_data         (access_read_data),
    .core_in_reset            (core_in_reset),
    .core_clk                 (core_clk),
    .core_reset               (core_reset),
    .slot_request             (slot_request),
    .slot_grant               (slot_grant),
    .template_config_valid    (template_config_valid),
    .template_config_write    (template_config_write),
    .template_config_word     (template_config_word),
    .template_config_wdata    (template_config_wdata),
    .template_read_data       (template_data),
    .header_config_valid      (header_config_valid),
    .header_config_write      (header_config_write),
    .header_config_word       (header_config_word),
    .header_config_wdata      (header_config_wdata),
    .header_read_data         (header_data),
    .state_slot_request       (state_slot_request),
    .state_slot_stream        (state_slot_stream),
    .state_access_write       (state_access_write),
    .state_access_byte_enable (state_access_byte_enable),
    .state_access_write_data  (state_access_write_data),
    .state_access_done        (state_access_done),
    .state_access_read_data   (state_access_read_data),
    .frame_sent               (frame_sent)
  );

  // MEMORY BIST
  logic       bist_clear;
  logic       bist_enable;
  logic       bist_write;
  logic [7:0] bist_address;
  logic [1:0] bist_pattern;

  mbist_controller u_mbist_controller (
    .clk              (core_clk),
    .reset            (core_reset),
    .test_mbist_mode  (test_mbist_mode),
    .test_mbist_start (test_mbist_start),
    .bist_clear       (bist_clear),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_pattern     (bist_pattern),
    .test_mbist_done  (test_mbist_done)
  );

  // TEMPLATE STORE
  // Macro k holds bytes 8 (k mod 8) to 8 (k mod 8) + 7 of the even lines
  // (k < 8) or the odd lines (k >= 8).
  for (genvar k = 0; k < TEMPLATE_MACROS; k++) begin : g_template
    template_ram u_collar (
      .clk             (core_clk),
      .reset           (core_reset),
      .test_mode       (test_mode),
      .test_scan_en    (test_scan_en),
      .test_mbist_mode (test_mbist_mode),
      .read_enable     (template_read[k / 8]),
      .read_word       (template_word[k / 8]),
      .config_valid    (template_config_valid[k]),
      .config_write    (template_config_write),
      .config_word     (template_config_word),
      .config_wdata    (template_config_wdata),
      .bist_clear      (bist_clear),
      .bist_enable     (bist_enable),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_pattern    (bist_pattern),
      .read_data       (template_data[k]),
      .bist_fail       (test_mbist_fail[k])
    );
  end

  // STREAM HEADERS
  // Macro 2p + q holds bytes 32q to 32q + 31 of streams 64p to 64p + 63.
  for (genvar k = 0; k < HEADER_MACROS; k++) begin : g_header
    header_ram u_collar (
      .clk             (core_clk),
      .reset           (core_reset),
      .test_mode       (test_mode),
      .test_scan_en    (test_scan_en),
      .test_mbist_mode (test_mbist_mode),
      .read_enable     (header_read[k / 2]),
      .read_word       (header_word),
      .config_valid    (header_config_valid[k]),
      .config_write    (header_config_write),
      .config_word     (header_config_word),
      .config_wdata    (header_config_wdata),
      .bist_clear      (bist_clear),
      .bist_enable     (bist_enable),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_pattern    (bist_pattern),
      .read_data       (header_data[k]),
      .bist_fail       (test_mbist_fail[TEMPLATE_MACROS + k])
    );
  end

  // STREAM STATE
  // Macro 0 holds state bits 63:0 and macro 1 bits 127:64.
  for (genvar k = 0; k < STATE_MACROS; k++) begin : g_state
    state_ram u_collar (
      .clk             (core_clk),
      .reset           (core_reset),
      .test_mode       (test_mode),
      .test_scan_en    (test_scan_en),
      .test_mbist_mode (test_mbist_mode),
      .read_enable     (state_read_enable),
      .read_word       (state_read_word),
      .write_enable    (state_write_enable),
      .write_word      (state_write_word),
      .write_data      (state_write_data[64*k +: 64]),
      .bist_clear      (bist_clear),
      .bist_enable     (bist_enable),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_pattern    (bist_pattern),
      .read_data       (state_read_data[64*k +: 64]),
      .bist_fail       (test_mbist_fail[TEMPLATE_MACROS + HEADER_MACROS + k])
    );
  end

  // SCAN
  // The chains are stitched after synthesis, which replaces this tie-off.
  assign test_scan_out = '0;

endmodule
