// Transmit fragmentation engine of one 400GbE tester port.
module fragment_engine
  import fragment_engine_pkg::*;
(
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

endmodule
