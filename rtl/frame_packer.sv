// Merge of header, payload and zero padding into one beat.
module frame_packer (
  input  logic                core_clk,
  input  logic                core_reset,
  input  logic                test_scan_en,

  // BEAT CONTROL (E8)
  input  logic                beat_valid,
  input  logic [6:0]          payload_first,
  input  logic [6:0]          payload_last,

  // HEADER AND PAYLOAD (E10)
  input  logic [511:0]        header_bytes,
  input  logic [63:0]         header_mask,
  input  logic [511:0]        payload,

  // PACKED BEAT (E11)
  output logic [511:0]        packed_data
);

  // DATAPATH CLOCK
  logic valid_e9;
  logic valid_e10;
  logic datapath_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_e9 <= 1'b0;
      valid_e10 <= 1'b0;
    end else begin
      valid_e9 <= beat_valid;
      valid_e10 <= valid_e9;
    end
  end

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (beat_valid | valid_e9 | valid_e10),
    .test_enable (test_scan_en),
    .gated_clk   (datapath_clk)
  );

  // PAYLOAD RANGE (E9, E10)
  logic [6:0]  payload_first_e9;
  logic [6:0]  payload_last_e9;
  logic [63:0] payload_mask_e10;

  always_ff @(posedge datapath_clk) begin
    payload_first_e9 <= payload_first;
    payload_last_e9 <= payload_last;
  end

  always_ff @(posedge datapath_clk) begin
    for (int p = 0; p < 64; p++) begin
      payload_mask_e10[p] <= (7'(p) >= payload_first_e9) & (7'(p) < payload_last_e9);
    end
  end

  // BEAT (E11)
  // Bytes outside the header and payload stay zero: padding, the FCS bytes
  // that are filled in later, and bytes of no frame.
  logic [63:0][7:0] header_lanes;
  logic [63:0][7:0] payload_lanes;
  logic [63:0][7:0] packed_lanes;

  assign header_lanes = header_bytes;
  assign payload_lanes = payload;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      if (header_mask[p]) begin
        packed_lanes[p] = header_lanes[p];
      end else if (payload_mask_e10[p]) begin
        packed_lanes[p] = payload_lanes[p];
      end else begin
        packed_lanes[p] = 8'd0;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    packed_data <= packed_lanes;
  end

endmodule
