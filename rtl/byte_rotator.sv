// Payload realignment of two template lines into one beat.
module byte_rotator (
  input  logic                core_clk,
  input  logic                core_reset,
  input  logic                test_scan_en,

  // TEMPLATE DATA AND ROTATION (E8)
  input  logic                beat_valid,
  input  logic [6:0]          payload_rotate,
  input  logic [15:0][63:0]   template_data,

  // ALIGNED PAYLOAD (E10)
  output logic [511:0]        payload
);

  // DATAPATH CLOCK
  logic valid_e9;
  logic datapath_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_e9 <= 1'b0;
    end else begin
      valid_e9 <= beat_valid;
    end
  end

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (beat_valid | valid_e9),
    .test_enable (test_scan_en),
    .gated_clk   (datapath_clk)
  );

  // COARSE SHIFT (E9)
  // Output byte p is ring byte (p + rotate) mod 128, where the ring is the
  // even bank's line followed by the odd bank's. Only the first shift wraps.
  // Each later shift keeps the bytes that the remaining shifts can reach.
  logic [127:0][7:0] ring;
  logic [126:0][7:0] shift64;
  logic [94:0][7:0]  shift32;
  logic [78:0][7:0]  shift16;
  logic [70:0][7:0]  shift8;
  logic [70:0][7:0]  coarse_e9;
  logic [2:0]        fine_rotate_e9;

  assign ring = template_data;

  always_comb begin
    for (int q = 0; q < 127; q++) begin
      shift64[q] = payload_rotate[6] ? ring[(q + 64) % 128] : ring[q];
    end
    for (int q = 0; q < 95; q++) begin
      shift32[q] = payload_rotate[5] ? shift64[q + 32] : shift64[q];
    end
    for (int q = 0; q < 79; q++) begin
      shift16[q] = payload_rotate[4] ? shift32[q + 16] : shift32[q];
    end
    for (int q = 0; q < 71; q++) begin
      shift8[q] = payload_rotate[3] ? shift16[q + 8] : shift16[q];
    end
  end

  always_ff @(posedge datapath_clk) begin
    coarse_e9 <= shift8;
    fine_rotate_e9 <= payload_rotate[2:0];
  end

  // FINE SHIFT (E10)
  logic [66:0][7:0] shift4;
  logic [64:0][7:0] shift2;
  logic [63:0][7:0] shift1;

  always_comb begin
    for (int q = 0; q < 67; q++) begin
      shift4[q] = fine_rotate_e9[2] ? coarse_e9[q + 4] : coarse_e9[q];
    end
    for (int q = 0; q < 65; q++) begin
      shift2[q] = fine_rotate_e9[1] ? shift4[q + 2] : shift4[q];
    end
    for (int q = 0; q < 64; q++) begin
      shift1[q] = fine_rotate_e9[0] ? shift2[q + 1] : shift2[q];
    end
  end

  always_ff @(posedge datapath_clk) begin
    payload <= shift1;
  end

endmodule
