// Beat scheduler of the frame datapath and reader of the template store.
module template_reader
  import fragment_engine_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_reset,

  // DESCRIPTOR QUEUE HEADS
  input  logic                template_valid,
  input  descriptor_t         template_descriptor,
  output logic                template_take,
  input  logic                header_valid,
  output logic                frame_start,        // first beat formed in this cycle, header head taken
  output logic                frame_start_half,   // that frame starts at byte 32

  // CONFIGURATION SLOT
  input  logic                slot_request,
  output logic                slot_grant,

  // TEMPLATE STORE READ (E5)
  output logic [1:0]          template_read,
  output logic [1:0][7:0]     template_word,

  // BEAT CONTROL (E8)
  output logic                beat_valid,
  output logic [1:0]          beat_start,
  output logic [6:0]          payload_rotate,     // byte rotation of the two banks' 128-byte ring
  output logic [6:0]          payload_first,      // first payload byte of the beat
  output logic [6:0]          payload_last,       // byte after the last payload byte
  output logic                crc_data,           // the frame at byte 0 has data bytes in the beat
  output logic                crc_first,          // that frame starts at byte 0
  output logic                crc_last,           // its data ends in the beat
  output logic                crc_upper,          // its data reaches byte 32
  output logic [5:0]          crc_last_count,     // data bytes in the last beat, minus one
  output logic                crc_second,         // a frame starts at byte 32
  output logic                fcs_present,
  output logic signed [6:0]   fcs_position        // byte of the first FCS byte, -3 to 63
);

  localparam int SLOT_CYCLES = 6;
  localparam logic signed [17:0] BEAT = 18'sd64;
  localparam logic signed [17:0] HALF = 18'sd32;

  // HEAD FIELDS
  // Lengths are byte offsets from the first byte of the frame. The data
  // length is header and payload, padded to 60 bytes.
  logic signed [17:0] head_header_end;
  logic signed [17:0] head_payload_end;
  logic signed [17:0] head_data_end;
  logic               head_long;                  // a frame started at byte 0 spills into the next beat
  logic [14:0]        head_base;                  // template address of frame byte 0 for a start at byte 0
  logic [8:0]         head_line;
  logic [8:0]         head_line_second;           // the same for a start at byte 32
  logic [5:0]         head_rotate;
  logic [5:0]         head_rotate_second;

  assign head_header_end = 18'(template_descriptor.header_length);
  assign head_payload_end = head_header_end + 18'(template_descriptor.payload_length);
  assign head_long = head_payload_end > 18'sd60;
  assign head_data_end = head_long ? head_payload_end : 18'sd60;

  assign head_base = template_descriptor.payload_address - 15'(template_descriptor.header_length);
  assign head_line = head_base[14:6];
  assign head_rotate = head_base[5:0];
  assign head_line_second = head_base[5] ? head_base[14:6] : head_base[14:6] - 9'd1;
  assign head_rotate_second = {~head_base[5], head_base[4:0]};

  // CURRENT FRAME
  // Offsets of the frame in progress, seen from byte 0 of this cycle's beat.
  logic               current_active;             // the frame has bytes in this cycle's beat
  logic signed [17:0] current_header_end;
  logic signed [17:0] current_payload_end;
  logic signed [17:0] current_data_end;
  logic [8:0]         current_line;
  logic [5:0]         current_rotate;
  logic               current_ends_low;           // its last byte is below byte 32

  assign current_ends_low = current_data_end <= 18'sd28;

  // SCHEDULE
  logic [2:0] hold_count;
  logic       slot_busy;
  logic       heads_ready;
  logic       start_low;
  logic       start_high;
  logic       grant_now;
  logic       beat_now;

  assign slot_busy = slot_request | (hold_count != 3'd0);
  assign heads_ready = template_valid & header_valid & ~slot_busy;
  assign start_low = heads_ready & ~current_active;
  assign start_high = heads_ready & current_active & current_ends_low;
  assign grant_now = slot_request & (hold_count == 3'd0) & ~current_active;
  assign beat_now = current_active | start_low;

  assign frame_start = start_low | start_high;
  assign frame_start_half = start_high;
  assign template_take = frame_start;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slot_grant <= 1'b0;
      hold_count <= 3'd0;
    end else begin
      slot_grant <= grant_now;
      if (grant_now) begin
        hold_count <= 3'(SLOT_CYCLES);
      end else if (hold_count != 3'd0) begin
        hold_count <= hold_count - 3'd1;
      end
    end
  end

  // NEXT BEAT OF THE FRAME IN PROGRESS
  logic signed [17:0] next_header_end;
  logic signed [17:0] next_payload_end;
  logic signed [17:0] next_data_end;
  logic [8:0]         next_line;
  logic [5:0]         next_rotate;
  logic               next_active;

  always_comb begin
    if (start_high) begin
      next_header_end = head_header_end - HALF;
      next_payload_end = head_payload_end - HALF;
      next_data_end = head_data_end - HALF;
      next_line = head_line_second + 9'd1;
      next_rotate = head_rotate_second;
      next_active = 1'b1;
    end else if (start_low) begin
      next_header_end = head_header_end - BEAT;
      next_payload_end = head_payload_end - BEAT;
      next_data_end = head_data_end - BEAT;
      next_line = head_line + 9'd1;
      next_rotate = head_rotate;
      next_active = head_long;
    end else begin
      next_header_end = current_header_end - BEAT;
      next_payload_end = current_payload_end - BEAT;
      next_data_end = current_data_end - BEAT;
      next_line = current_line + 9'd1;
      next_rotate = current_rotate;
      next_active = current_active & (current_data_end >= 18'sd61);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      current_active <= 1'b0;
    end else begin
      current_active <= next_active;
    end
  end

  always_ff @(posedge core_clk) begin
    current_header_end <= next_header_end;
    current_payload_end <= next_payload_end;
    current_data_end <= next_data_end;
    current_line <= next_line;
    current_rotate <= next_rotate;
  end

  // TEMPLATE READ (E5)
  // Every beat reads line L into one bank and line L + 1 into the other, so
  // the even bank's word is (L + 1) / 2 and the odd bank's L / 2.
  logic [8:0] read_line;

  assign read_line = start_low ? head_line : current_line;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      template_read <= 2'b00;
    end else begin
      template_read <= {2{beat_now}};
    end
  end

  always_ff @(posedge core_clk) begin
    template_word[0] <= read_line[8:1] + 8'(read_line[0]);
    template_word[1] <= read_line[8:1];
  end

  // BEAT REGISTERS (E5)
  // The frame at byte 0 of the beat is the new frame for a start at byte 0
  // and the frame in progress otherwise.
  logic               beat_valid_e5;
  logic [1:0]         beat_start_e5;
  logic signed [17:0] header_end_e5;
  logic signed [17:0] payload_end_e5;
  logic signed [17:0] data_end_e5;
  logic [6:0]         rotate_e5;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_valid_e5 <= 1'b0;
      beat_start_e5 <= 2'b00;
    end else begin
      beat_valid_e5 <= beat_now;
      beat_start_e5 <= {start_high, start_low};
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_low) begin
      header_end_e5 <= head_header_end;
      payload_end_e5 <= head_payload_end;
      data_end_e5 <= head_data_end;
      rotate_e5 <= {read_line[0], head_rotate};
    end else begin
      header_end_e5 <= current_header_end;
      payload_end_e5 <= current_payload_end;
      data_end_e5 <= current_data_end;
      rotate_e5 <= {read_line[0], current_rotate};
    end
  end

  // BEAT CONTROL (E6)
  // Offsets become byte positions clipped to the beat. A beat that is not
  // valid gets an empty payload range and no CRC or FCS work.
  logic [6:0]        payload_first_e6;
  logic [6:0]        payload_last_e6;
  logic              crc_data_e6;
  logic              crc_last_e6;
  logic              crc_upper_e6;
  logic [5:0]        crc_last_count_e6;
  logic              fcs_present_e6;
  logic signed [6:0] fcs_position_e6;
  logic              beat_valid_e6;
  logic [1:0]        beat_start_e6;
  logic [6:0]        rotate_e6;

  function automatic logic [6:0] beat_position(input logic signed [17:0] offset);
    if (offset < 18'sd0) begin
      return 7'd0;
    end
    if (offset > BEAT) begin
      return 7'd64;
    end
    return offset[6:0];
  endfunction

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_valid_e6 <= 1'b0;
      beat_start_e6 <= 2'b00;
      crc_data_e6 <= 1'b0;
      crc_last_e6 <= 1'b0;
      crc_upper_e6 <= 1'b0;
      fcs_present_e6 <= 1'b0;
    end else begin
      beat_valid_e6 <= beat_valid_e5;
      beat_start_e6 <= beat_start_e5;
      crc_data_e6 <= beat_valid_e5 & (data_end_e5 > 18'sd0);
      crc_last_e6 <= beat_valid_e5 & (data_end_e5 > 18'sd0) & (data_end_e5 <= BEAT);
      crc_upper_e6 <= beat_valid_e5 & (data_end_e5 > HALF);
      fcs_present_e6 <= beat_valid_e5 & (data_end_e5 >= -18'sd3) & (data_end_e5 < BEAT);
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid_e5) begin
      payload_first_e6 <= beat_position(header_end_e5);
      payload_last_e6 <= beat_position(payload_end_e5);
    end else begin
      payload_first_e6 <= 7'd0;
      payload_last_e6 <= 7'd0;
    end
    crc_last_count_e6 <= 6'(data_end_e5 - 18'sd1);
    fcs_position_e6 <= data_end_e5[6:0];
    rotate_e6 <= rotate_e5;
  end

  // BEAT CONTROL (E7, E8)
  logic [6:0]        payload_first_e7;
  logic [6:0]        payload_last_e7;
  logic              crc_data_e7;
  logic              crc_last_e7;
  logic              crc_upper_e7;
  logic [5:0]        crc_last_count_e7;
  logic              fcs_present_e7;
  logic signed [6:0] fcs_position_e7;
  logic              beat_valid_e7;
  logic [1:0]        beat_start_e7;
  logic [6:0]        rotate_e7;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_valid_e7 <= 1'b0;
      beat_start_e7 <= 2'b00;
      crc_data_e7 <= 1'b0;
      crc_last_e7 <= 1'b0;
      crc_upper_e7 <= 1'b0;
      fcs_present_e7 <= 1'b0;
      beat_valid <= 1'b0;
      beat_start <= 2'b00;
      crc_data <= 1'b0;
      crc_first <= 1'b0;
      crc_last <= 1'b0;
      crc_upper <= 1'b0;
      crc_second <= 1'b0;
      fcs_present <= 1'b0;
    end else begin
      beat_valid_e7 <= beat_valid_e6;
      beat_start_e7 <= beat_start_e6;
      crc_data_e7 <= crc_data_e6;
      crc_last_e7 <= crc_last_e6;
      crc_upper_e7 <= crc_upper_e6;
      fcs_present_e7 <= fcs_present_e6;
      beat_valid <= beat_valid_e7;
      beat_start <= beat_start_e7;
      crc_data <= crc_data_e7;
      crc_first <= beat_start_e7[0];
      crc_last <= crc_last_e7;
      crc_upper <= crc_upper_e7;
      crc_second <= beat_start_e7[1];
      fcs_present <= fcs_present_e7;
    end
  end

  always_ff @(posedge core_clk) begin
    payload_first_e7 <= payload_first_e6;
    payload_last_e7 <= payload_last_e6;
    crc_last_count_e7 <= crc_last_count_e6;
    fcs_position_e7 <= fcs_position_e6;
    rotate_e7 <= rotate_e6;
    payload_first <= payload_first_e7;
    payload_last <= payload_last_e7;
    crc_last_count <= crc_last_count_e7;
    fcs_position <= fcs_position_e7;
    payload_rotate <= rotate_e7;
  end

endmodule
