// Stream state read, fragment computation with forwarding, and state write-back.
module stream_state_unit
  import fragment_engine_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // REQUEST REGISTER (E0)
  input  logic         request_valid,
  input  logic         request_access,
  input  logic [6:0]   request_stream,

  // STATE ACCESS (BRIDGE, HELD FOR THE WHOLE ACCESS)
  input  logic         access_write,
  input  logic [15:0]  access_byte_enable,
  input  logic [127:0] access_write_data,
  output logic         access_done,         // E3
  output logic [127:0] access_read_data,

  // STATE COLLARS
  output logic         state_read_enable,
  output logic [6:0]   state_read_word,
  input  logic [127:0] state_read_data,     // E2
  output logic         state_write_enable,
  output logic [6:0]   state_write_word,
  output logic [127:0] state_write_data,

  // DESCRIPTOR QUEUE
  output logic         descriptor_valid,
  output descriptor_t  descriptor
);

  // PIPELINE CONTROL
  logic         e1_request;
  logic         e1_access;
  logic [6:0]   e1_stream;
  logic         e2_request;
  logic         e2_access;
  logic [6:0]   e2_stream;
  logic         e3_busy;                    // request or access in the output register
  logic         e3_write;
  logic [6:0]   e3_stream;
  logic [127:0] e3_state;
  logic         e4_busy;
  logic [6:0]   e4_stream;
  logic [127:0] e4_state;
  logic [127:0] e5_state;

  // FORWARDING SELECTS (ONE-HOT, REGISTERED AT E2)
  logic         use_e3;
  logic         use_e4;
  logic         use_e5;
  logic         use_memory;
  logic         match_e2;
  logic         match_e3;
  logic         match_e4;
  logic [15:0]  merge_byte;

  // COMPUTE STAGE
  logic [127:0] current;
  logic [127:0] merged;
  logic [127:0] next_state;
  logic [15:0]  next_offset;
  logic [15:0]  remaining;
  logic [15:0]  identification;
  logic [15:0]  fragment_size;
  logic [8:0]   start_line;
  logic [15:0]  payload_length;
  logic         last_fragment;
  logic [15:0]  advanced_offset;
  logic [15:0]  reduced_remaining;
  logic [15:0]  next_identification;
  descriptor_t  fragment;

  // STATE READ (E0.5 REGISTER IS IN THE COLLAR)
  assign state_read_enable = request_valid | request_access;
  assign state_read_word = request_stream;

  // E1 AND E2
  always_ff @(posedge clk) begin
    if (reset) begin
      e1_request <= 1'b0;
      e1_access <= 1'b0;
      e2_request <= 1'b0;
      e2_access <= 1'b0;
    end else begin
      e1_request <= request_valid;
      e1_access <= request_access;
      e2_request <= e1_request;
      e2_access <= e1_access;
    end
  end

  always_ff @(posedge clk) begin
    e1_stream <= request_stream;
    e2_stream <= e1_stream;
  end

  // FORWARDING MATCHES
  // The macros are written at E4, so the three entries ahead of a request
  // may hold newer state than its read. The matches are taken one stage
  // early against the entries that will sit in E3, E4 and E5 during the
  // compute cycle, and the newest match wins.
  assign match_e2 = (e2_request | e2_access) & (e1_stream == e2_stream);
  assign match_e3 = e3_busy & (e1_stream == e3_stream);
  assign match_e4 = e4_busy & (e1_stream == e4_stream);

  always_ff @(posedge clk) begin
    if (reset) begin
      use_e3 <= 1'b0;
      use_e4 <= 1'b0;
      use_e5 <= 1'b0;
      use_memory <= 1'b1;
    end else begin
      use_e3 <= match_e2;
      use_e4 <= ~match_e2 & match_e3;
      use_e5 <= ~match_e2 & ~match_e3 & match_e4;
      use_memory <= ~match_e2 & ~match_e3 & ~match_e4;
    end
  end

  always_ff @(posedge clk) begin
    merge_byte <= access_byte_enable & {16{e1_access & access_write}};
  end

  assign current = ({128{use_e3}} & e3_state)
                 | ({128{use_e4}} & e4_state)
                 | ({128{use_e5}} & e5_state)
                 | ({128{use_memory}} & state_read_data);

  // ACCESS MERGE
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      merged[8*i +: 8] = merge_byte[i] ? access_write_data[8*i +: 8] : current[8*i +: 8];
    end
  end

  // FRAGMENT
  assign next_offset = current[NEXT_OFFSET_LSB +: 16];
  assign remaining = current[REMAINING_LSB +: 16];
  assign identification = current[IDENTIFICATION_LSB +: 16];
  assign fragment_size = current[FRAGMENT_SIZE_LSB +: 16];
  assign start_line = current[START_LINE_LSB +: 9];
  assign payload_length = current[PAYLOAD_LENGTH_LSB +: 16];

  assign last_fragment = remaining <= fragment_size;
  assign advanced_offset = next_offset + fragment_size;
  assign reduced_remaining = remaining - fragment_size;
  assign next_identification = identification + 16'd1;

  assign fragment.stream = e2_stream;
  assign fragment.payload_address = {start_line, 6'd0} + next_offset[14:0];
  assign fragment.payload_length = last_fragment ? remaining : fragment_size;
  assign fragment.header_length = current[HEADER_LENGTH_LSB +: 6];
  assign fragment.ip_offset = current[IP_OFFSET_LSB +: 5];
  assign fragment.identification = identification;
  assign fragment.fragment_offset = next_offset[15:3];
  assign fragment.more_fragments = ~last_fragment;

  // NEXT STATE
  always_comb begin
    next_state = current;
    if (e2_access) begin
      next_state = merged;
    end else if (last_fragment) begin
      next_state[NEXT_OFFSET_LSB +: 16] = 16'd0;
      next_state[REMAINING_LSB +: 16] = payload_length;
      next_state[IDENTIFICATION_LSB +: 16] = next_identification;
    end else begin
      next_state[NEXT_OFFSET_LSB +: 16] = advanced_offset;
      next_state[REMAINING_LSB +: 16] = reduced_remaining;
    end
  end

  // E3 OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      e3_busy <= 1'b0;
      e3_write <= 1'b0;
      descriptor_valid <= 1'b0;
      access_done <= 1'b0;
    end else begin
      e3_busy <= e2_request | e2_access;
      e3_write <= e2_request | (e2_access & access_write);
      descriptor_valid <= e2_request;
      access_done <= e2_access;
    end
  end

  always_ff @(posedge clk) begin
    e3_stream <= e2_stream;
    e3_state <= next_state;
    descriptor <= fragment;
  end

  assign access_read_data = e3_state;

  // STATE WRITE (E3.5 REGISTER IS IN THE COLLAR)
  assign state_write_enable = e3_write;
  assign state_write_word = e3_stream;
  assign state_write_data = e3_state;

  // WRITE-BACK PIPELINE FOR FORWARDING
  always_ff @(posedge clk) begin
    if (reset) begin
      e4_busy <= 1'b0;
    end else begin
      e4_busy <= e3_busy;
    end
  end

  always_ff @(posedge clk) begin
    e4_stream <= e3_stream;
    e4_state <= e3_state;
    e5_state <= e4_state;
  end

endmodule
