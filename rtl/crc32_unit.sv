// CRC-32 over 512-bit beats that hold up to two frames.
module crc32_unit (
  input  logic                core_clk,
  input  logic                core_reset,
  input  logic                test_scan_en,

  // BEAT CONTROL (E8)
  input  logic                beat_valid,
  input  logic                crc_data,
  input  logic                crc_first,
  input  logic                crc_last,
  input  logic                crc_upper,
  input  logic [5:0]          crc_last_count,
  input  logic                crc_second,

  // PACKED BEAT (E11)
  input  logic [511:0]        packed_data,

  // FCS OF THE LAST FRAME WHOSE DATA ENDED (E14)
  output logic [31:0]         fcs_value
);

  // The CRC register is the reflected IEEE 802.3 register before the final
  // inversion. Every beat is taken as 64 bytes with the bytes of other
  // frames and the bytes after the data set to zero. A frame starting at
  // byte 32 begins from INITIAL advanced by 32 zero bytes. A last beat with
  // n data bytes leaves the register advanced by 64 - n zero bytes too many,
  // which is undone after the loop by multiplying with Z^(n - 64), Z being
  // the zero-byte step. Z is invertible, and every constant below is worked
  // out at elaboration from the bitwise definition.
  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;
  localparam logic [31:0] INITIAL = 32'hFFFF_FFFF;

  // CONSTANT MATRICES
  function automatic logic [31:0] step_bits(input logic [31:0] value, input int count);
    logic [31:0] result;
    logic        low;
    result = value;
    for (int i = 0; i < count; i++) begin
      result = (result >> 1) ^ (result[0] ? POLYNOMIAL : 32'd0);
    end
    for (int i = 0; i < -count; i++) begin
      low = result[31];
      result = ((result ^ (low ? POLYNOMIAL : 32'd0)) << 1) | 32'(low);
    end
    return result;
  endfunction

  // Row i of Z^bytes: bit j set where bit j of the input reaches bit i.
  function automatic logic [31:0][31:0] power_rows(input int bytes);
    logic [31:0][31:0] rows;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      column = step_bits(32'd1 << j, 8 * bytes);
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  // Row i of the 64-byte data term: bit k set where data bit k reaches bit i.
  function automatic logic [31:0][511:0] data_rows();
    logic [31:0][511:0] rows;
    logic [7:0][31:0]   column;
    for (int b = 0; b < 8; b++) begin
      column[b] = 32'd1 << b;
    end
    for (int j = 63; j >= 0; j--) begin
      for (int b = 0; b < 8; b++) begin
        column[b] = step_bits(column[b], 8);
        for (int i = 0; i < 32; i++) begin
          rows[i][8 * j + b] = column[b][i];
        end
      end
    end
    return rows;
  endfunction

  function automatic logic [31:0] multiply(input logic [31:0][31:0] rows, input logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^(rows[i] & value);
    end
    return result;
  endfunction

  localparam logic [31:0][511:0] DATA_ROWS = data_rows();
  localparam logic [31:0][31:0]  BEAT_ROWS = power_rows(64);
  localparam logic [31:0]        INITIAL_FULL = step_bits(INITIAL, 512);
  localparam logic [31:0]        INITIAL_HALF = step_bits(INITIAL, 256);
  localparam logic [31:0][31:0]  CORRECT0_ROWS = power_rows(-63);
  localparam logic [31:0][31:0]  CORRECT1_ROWS = power_rows(-62);
  localparam logic [31:0][31:0]  CORRECT2_ROWS = power_rows(-61);
  localparam logic [31:0][31:0]  CORRECT3_ROWS = power_rows(-60);
  localparam logic [31:0][31:0]  CORRECT4_ROWS = power_rows(4);
  localparam logic [31:0][31:0]  CORRECT8_ROWS = power_rows(8);
  localparam logic [31:0][31:0]  CORRECT12_ROWS = power_rows(12);
  localparam logic [31:0][31:0]  CORRECT16_ROWS = power_rows(16);
  localparam logic [31:0][31:0]  CORRECT32_ROWS = power_rows(32);
  localparam logic [31:0][31:0]  CORRECT48_ROWS = power_rows(48);

  // CONTROL DELAY (E9 TO E11)
  logic       valid_e9;
  logic       valid_e10;
  logic       valid_e11;
  logic       valid_e12;
  logic       valid_e13;
  logic [2:0] first_delay;
  logic [2:0] last_delay;
  logic [2:0] upper_delay;
  logic [2:0] second_delay;
  logic [5:0] count_e9;
  logic [5:0] count_e10;
  logic [5:0] count_e11;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_e9 <= 1'b0;
      valid_e10 <= 1'b0;
      valid_e11 <= 1'b0;
      valid_e12 <= 1'b0;
      valid_e13 <= 1'b0;
      first_delay <= '0;
      last_delay <= '0;
      upper_delay <= '0;
      second_delay <= '0;
    end else begin
      valid_e9 <= beat_valid;
      valid_e10 <= valid_e9;
      valid_e11 <= valid_e10;
      valid_e12 <= valid_e11;
      valid_e13 <= valid_e12;
      first_delay <= {first_delay[1:0], crc_data & crc_first};
      last_delay <= {last_delay[1:0], crc_data & crc_last};
      upper_delay <= {upper_delay[1:0], crc_data & crc_upper};
      second_delay <= {second_delay[1:0], crc_second};
    end
  end

  always_ff @(posedge core_clk) begin
    count_e9 <= crc_last_count;
    count_e10 <= count_e9;
    count_e11 <= count_e10;
  end

  // DATAPATH CLOCK
  logic datapath_clk;

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (valid_e11 | valid_e12 | valid_e13),
    .test_enable (test_scan_en),
    .gated_clk   (datapath_clk)
  );

  // DATA TERMS AND RUNNING VALUE (E12)
  // The term of each half of the beat goes to the frame that owns its data.
  logic [31:0] lower_term;
  logic [31:0] upper_term;
  logic [31:0] first_term;
  logic [31:0] second_term;
  logic [31:0] running;
  logic [31:0] running_advanced;
  logic [31:0] first_value;
  logic        first_e11;
  logic        upper_e11;
  logic        second_e11;
  logic        last_e12;
  logic [5:0]  count_e12;
  logic [31:0] last_value_e12;

  assign first_e11 = first_delay[2];
  assign upper_e11 = upper_delay[2];
  assign second_e11 = second_delay[2];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      lower_term[i] = ^(packed_data[255:0] & DATA_ROWS[i][255:0]);
      upper_term[i] = ^(packed_data[511:256] & DATA_ROWS[i][511:256]);
    end
  end

  assign first_term = (first_e11 ? INITIAL_FULL : 32'd0) ^ lower_term ^ (upper_e11 ? upper_term : 32'd0);
  assign second_term = INITIAL_HALF ^ upper_term;
  assign running_advanced = multiply(BEAT_ROWS, running);
  assign first_value = (first_e11 ? 32'd0 : running_advanced) ^ first_term;

  always_ff @(posedge datapath_clk) begin
    running <= second_e11 ? second_term : first_value;
    last_value_e12 <= first_value;
    count_e12 <= count_e11;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      last_e12 <= 1'b0;
    end else begin
      last_e12 <= last_delay[2];
    end
  end

  // LENGTH CORRECTION (E13)
  // Z^(n - 64) = Z^(c[1:0] - 63) Z^(4 c[3:2]) Z^(16 c[5:4]), c = n - 1.
  logic [31:0] correct_low;
  logic [31:0] correct_middle;
  logic [31:0] middle_e13;
  logic [1:0]  count_e13;
  logic        last_e13;

  always_comb begin
    case (count_e12[1:0])
      2'd0: correct_low = multiply(CORRECT0_ROWS, last_value_e12);
      2'd1: correct_low = multiply(CORRECT1_ROWS, last_value_e12);
      2'd2: correct_low = multiply(CORRECT2_ROWS, last_value_e12);
      default: correct_low = multiply(CORRECT3_ROWS, last_value_e12);
    endcase
    case (count_e12[3:2])
      2'd0: correct_middle = correct_low;
      2'd1: correct_middle = multiply(CORRECT4_ROWS, correct_low);
      2'd2: correct_middle = multiply(CORRECT8_ROWS, correct_low);
      default: correct_middle = multiply(CORRECT12_ROWS, correct_low);
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    middle_e13 <= correct_middle;
    count_e13 <= count_e12[5:4];
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      last_e13 <= 1'b0;
    end else begin
      last_e13 <= last_e12;
    end
  end

  // FCS (E14)
  // The value is held until the next frame's data ends, which also serves
  // FCS bytes that spill into the following beat.
  logic [31:0] correct_high;

  always_comb begin
    case (count_e13)
      2'd0: correct_high = middle_e13;
      2'd1: correct_high = multiply(CORRECT16_ROWS, middle_e13);
      2'd2: correct_high = multiply(CORRECT32_ROWS, middle_e13);
      default: correct_high = multiply(CORRECT48_ROWS, middle_e13);
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    if (last_e13) begin
      fcs_value <= ~correct_high;
    end
  end

endmodule
