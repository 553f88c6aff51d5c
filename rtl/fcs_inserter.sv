// FCS placement and the MAC output registers.
module fcs_inserter (
  input  logic                core_clk,
  input  logic                core_reset,
  input  logic                test_scan_en,

  // BEAT CONTROL (E8)
  input  logic                beat_valid,
  input  logic [1:0]          beat_start,
  input  logic                fcs_present,
  input  logic signed [6:0]   fcs_position,

  // PACKED BEAT (E11) AND FCS (E14)
  input  logic [511:0]        packed_data,
  input  logic [31:0]         fcs_value,

  // MAC (E15)
  output logic                mac_valid,
  output logic [511:0]        mac_data,
  output logic [1:0]          mac_start,
  output logic                mac_end,
  output logic [5:0]          mac_end_byte,
  output logic                frame_sent
);

  localparam int DELAY = 5;                       // E9 to E13

  // CONTROL DELAY (E9 TO E13)
  logic [DELAY-1:0]              valid_delay;
  logic [DELAY-1:0][1:0]         start_delay;
  logic [DELAY-1:0]              present_delay;
  logic [DELAY-1:0][6:0]         position_delay;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_delay <= '0;
      start_delay <= '0;
      present_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[DELAY-2:0], beat_valid};
      start_delay <= {start_delay[DELAY-2:0], beat_start};
      present_delay <= {present_delay[DELAY-2:0], fcs_present};
    end
  end

  always_ff @(posedge core_clk) begin
    position_delay <= {position_delay[DELAY-2:0], fcs_position};
  end

  // FCS BYTE SELECTION (E14)
  // Byte p of the beat takes FCS byte p - position when that lies in 0 to 3.
  // A position of -3 to -1 is the rest of an FCS that began in the beat
  // before.
  logic signed [6:0] position_e13;
  logic              present_e13;
  logic              valid_e14;
  logic [1:0]        start_e14;
  logic              end_e14;
  logic [5:0]        end_byte_e14;
  logic [63:0]       fcs_hit_e14;
  logic [63:0][1:0]  fcs_index_e14;
  logic signed [7:0] fcs_offset [64];

  assign position_e13 = position_delay[DELAY-1];
  assign present_e13 = present_delay[DELAY-1];

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      fcs_offset[p] = 8'(p) - 8'(position_e13);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_e14 <= 1'b0;
      start_e14 <= 2'b00;
      end_e14 <= 1'b0;
      fcs_hit_e14 <= '0;
    end else begin
      valid_e14 <= valid_delay[DELAY-1];
      start_e14 <= start_delay[DELAY-1];
      end_e14 <= present_e13 & (position_e13 <= 7'sd60);
      for (int p = 0; p < 64; p++) begin
        fcs_hit_e14[p] <= present_e13 & (fcs_offset[p] >= 8'sd0) & (fcs_offset[p] <= 8'sd3);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    end_byte_e14 <= 6'(position_e13 + 7'sd3);
    for (int p = 0; p < 64; p++) begin
      fcs_index_e14[p] <= fcs_offset[p][1:0];
    end
  end

  // DATA DELAY (E12 TO E14)
  logic             datapath_clk;
  logic [511:0]     data_e12;
  logic [511:0]     data_e13;
  logic [63:0][7:0] data_e14;

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (valid_delay[2] | valid_delay[3] | valid_delay[4]),
    .test_enable (test_scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    data_e12 <= packed_data;
    data_e13 <= data_e12;
    data_e14 <= data_e13;
  end

  // MAC OUTPUT REGISTERS (E15)
  // These registers are not gated. Every output but mac_valid is forced to
  // zero while no beat is valid and during reset.
  logic             keep;
  logic [63:0][7:0] beat_bytes;
  logic [3:0][7:0]  fcs_bytes;

  assign keep = valid_e14 & ~core_reset;
  assign fcs_bytes = fcs_value;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      if (~keep) begin
        beat_bytes[p] = 8'd0;
      end else if (fcs_hit_e14[p]) begin
        beat_bytes[p] = fcs_bytes[fcs_index_e14[p]];
      end else begin
        beat_bytes[p] = data_e14[p];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      mac_valid <= 1'b0;
    end else begin
      mac_valid <= valid_e14;
    end
  end

  always_ff @(posedge core_clk) begin
    mac_data <= beat_bytes;
    mac_start <= keep ? start_e14 : 2'b00;
    mac_end <= keep & end_e14;
    mac_end_byte <= (keep & end_e14) ? end_byte_e14 : 6'd0;
  end

  assign frame_sent = mac_end;

endmodule
