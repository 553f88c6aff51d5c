// Header reader, IPv4 patch and checksum, and header placement in the beat.
module header_builder
  import fragment_engine_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_reset,
  input  logic                test_scan_en,

  // DESCRIPTOR QUEUE HEAD
  input  descriptor_t         header_descriptor,
  output logic                header_take,

  // BEAT SCHEDULE
  input  logic                frame_start,
  input  logic                frame_start_half,
  input  logic                beat_valid,         // E8

  // HEADER STORE READ (E5) AND DATA (E8)
  output logic [1:0]          header_read,
  output logic [5:0]          header_word,
  input  logic [3:0][255:0]   header_data,

  // HEADER BYTES IN BEAT POSITION (E10)
  output logic [511:0]        header_bytes,
  output logic [63:0]         header_mask
);

  // Headers longer than 42 bytes are not defined, so only 42 bytes are kept.
  localparam int HEADER_BYTES = 42;
  localparam int TAIL_BYTES = HEADER_BYTES - 32;
  localparam int IP_OFFSETS [3] = '{14, 18, 22};

  assign header_take = frame_start;

  // ONES' COMPLEMENT ARITHMETIC
  // Carries out of bit 15 wrap round into bit 0.
  function automatic logic [31:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {sum, carry[14:0], carry[15]};
  endfunction

  function automatic logic [15:0] add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] plain;
    logic [15:0] plus_one;
    plain = {1'b0, a} + {1'b0, b};
    plus_one = a + b + 16'd1;
    return plain[16] ? plus_one : plain[15:0];
  endfunction

  // HEADER READ AND FIELDS (E5)
  logic        start_e5;
  logic        half_e5;
  logic        pair_e5;
  logic [5:0]  length_e5;
  logic [2:0]  ip_select_e5;                      // IPv4 header at byte 14, 18 or 22
  logic [15:0] total_length_e5;
  logic [15:0] identification_e5;
  logic [13:0] fragment_e5;                       // more-fragments flag and fragment offset

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      header_read <= 2'b00;
      start_e5 <= 1'b0;
    end else begin
      header_read[0] <= frame_start & ~header_descriptor.stream[6];
      header_read[1] <= frame_start & header_descriptor.stream[6];
      start_e5 <= frame_start;
    end
  end

  always_ff @(posedge core_clk) begin
    header_word <= header_descriptor.stream[5:0];
    half_e5 <= frame_start_half;
    pair_e5 <= header_descriptor.stream[6];
    length_e5 <= header_descriptor.header_length;
    ip_select_e5[0] <= (header_descriptor.ip_offset != 5'd18) & (header_descriptor.ip_offset != 5'd22);
    ip_select_e5[1] <= header_descriptor.ip_offset == 5'd18;
    ip_select_e5[2] <= header_descriptor.ip_offset == 5'd22;
    total_length_e5 <= 16'd20 + header_descriptor.payload_length;
    identification_e5 <= header_descriptor.identification;
    fragment_e5 <= {header_descriptor.more_fragments, header_descriptor.fragment_offset};
  end

  // PATCH SUM (E6)
  logic [31:0] patch_terms;
  logic        start_e6;
  logic        half_e6;
  logic        pair_e6;
  logic [5:0]  length_e6;
  logic [2:0]  ip_select_e6;
  logic [15:0] total_length_e6;
  logic [15:0] identification_e6;
  logic [13:0] fragment_e6;
  logic [15:0] patch_sum_e6;

  assign patch_terms = compress(total_length_e5, identification_e5, {2'b00, fragment_e5});

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      start_e6 <= 1'b0;
    end else begin
      start_e6 <= start_e5;
    end
  end

  always_ff @(posedge core_clk) begin
    half_e6 <= half_e5;
    pair_e6 <= pair_e5;
    length_e6 <= length_e5;
    ip_select_e6 <= ip_select_e5;
    total_length_e6 <= total_length_e5;
    identification_e6 <= identification_e5;
    fragment_e6 <= fragment_e5;
    patch_sum_e6 <= add(patch_terms[31:16], patch_terms[15:0]);
  end

  // FIELD DELAY (E7, E8)
  logic        start_e7;
  logic        half_e7;
  logic        pair_e7;
  logic [5:0]  length_e7;
  logic [2:0]  ip_select_e7;
  logic [15:0] total_length_e7;
  logic [15:0] identification_e7;
  logic [13:0] fragment_e7;
  logic [15:0] patch_sum_e7;
  logic        start_e8;
  logic        half_e8;
  logic        pair_e8;
  logic [5:0]  length_e8;
  logic [2:0]  ip_select_e8;
  logic [15:0] total_length_e8;
  logic [15:0] identification_e8;
  logic [13:0] fragment_e8;
  logic [15:0] patch_sum_e8;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      start_e7 <= 1'b0;
      start_e8 <= 1'b0;
    end else begin
      start_e7 <= start_e6;
      start_e8 <= start_e7;
    end
  end

  always_ff @(posedge core_clk) begin
    half_e7 <= half_e6;
    pair_e7 <= pair_e6;
    length_e7 <= length_e6;
    ip_select_e7 <= ip_select_e6;
    total_length_e7 <= total_length_e6;
    identification_e7 <= identification_e6;
    fragment_e7 <= fragment_e6;
    patch_sum_e7 <= patch_sum_e6;
    half_e8 <= half_e7;
    pair_e8 <= pair_e7;
    length_e8 <= length_e7;
    ip_select_e8 <= ip_select_e7;
    total_length_e8 <= total_length_e7;
    identification_e8 <= identification_e7;
    fragment_e8 <= fragment_e7;
    patch_sum_e8 <= patch_sum_e7;
  end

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

  // STORED HEADER AND IPV4 FIELDS (E9)
  logic [63:0][7:0]           stored;
  logic [19:0][7:0]           ip_header;
  logic [HEADER_BYTES-1:0][7:0] patched;

  assign stored = pair_e8 ? {header_data[3], header_data[2]} : {header_data[1], header_data[0]};

  always_comb begin
    ip_header = '0;
    for (int k = 0; k < 3; k++) begin
      if (ip_select_e8[k]) begin
        ip_header = ip_header | stored[IP_OFFSETS[k] +: 20];
      end
    end
  end

  always_comb begin
    patched = stored[HEADER_BYTES-1:0];
    for (int k = 0; k < 3; k++) begin
      if (ip_select_e8[k]) begin
        patched[IP_OFFSETS[k] + 2] = total_length_e8[15:8];
        patched[IP_OFFSETS[k] + 3] = total_length_e8[7:0];
        patched[IP_OFFSETS[k] + 4] = identification_e8[15:8];
        patched[IP_OFFSETS[k] + 5] = identification_e8[7:0];
        patched[IP_OFFSETS[k] + 6] = {stored[IP_OFFSETS[k] + 6][7:6], fragment_e8[13:8]};
        patched[IP_OFFSETS[k] + 7] = fragment_e8[7:0];
      end
    end
  end

  // CHECKSUM TERMS (E9)
  // Eight terms are reduced to two: the stored words 0, 4, 6, 7, 8 and 9,
  // the stored flag bits of word 3, and the sum of the patched fields.
  logic [31:0] level1_a;
  logic [31:0] level1_b;
  logic [31:0] level2_a;
  logic [31:0] level2_b;
  logic [31:0] level3;
  logic [31:0] level4;

  assign level1_a = compress(patch_sum_e8, {ip_header[0], ip_header[1]}, {ip_header[6][7:6], 14'd0});
  assign level1_b = compress({ip_header[8], ip_header[9]}, {ip_header[12], ip_header[13]}, {ip_header[14], ip_header[15]});
  assign level2_a = compress(level1_a[31:16], level1_a[15:0], level1_b[31:16]);
  assign level2_b = compress(level1_b[15:0], {ip_header[16], ip_header[17]}, {ip_header[18], ip_header[19]});
  assign level3 = compress(level2_a[31:16], level2_a[15:0], level2_b[31:16]);
  assign level4 = compress(level3[31:16], level3[15:0], level2_b[15:0]);

  // PATCH REGISTERS (E9)
  logic                         start_e9;
  logic                         half_e9;
  logic [5:0]                   length_e9;
  logic [2:0]                   ip_select_e9;
  logic [HEADER_BYTES-1:0][7:0] patched_e9;
  logic [31:0]                  sum_terms_e9;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      start_e9 <= 1'b0;
      half_e9 <= 1'b0;
    end else begin
      start_e9 <= start_e8;
      half_e9 <= half_e8;
    end
  end

  always_ff @(posedge datapath_clk) begin
    length_e9 <= length_e8;
    ip_select_e9 <= ip_select_e8;
    patched_e9 <= patched;
    sum_terms_e9 <= level4;
  end

  // CHECKSUM AND COMPLETE HEADER (E10)
  logic [15:0]                  checksum;
  logic [HEADER_BYTES-1:0][7:0] complete;

  assign checksum = ~add(sum_terms_e9[31:16], sum_terms_e9[15:0]);

  always_comb begin
    complete = patched_e9;
    for (int k = 0; k < 3; k++) begin
      if (ip_select_e9[k]) begin
        complete[IP_OFFSETS[k] + 10] = checksum[15:8];
        complete[IP_OFFSETS[k] + 11] = checksum[7:0];
      end
    end
  end

  // PLACEMENT (E10)
  // A header that starts at byte 32 ends in the next beat, so its last
  // bytes are held for one cycle. They share that beat with the next
  // frame's header at byte 32.
  logic [63:0][7:0]           placed_bytes;
  logic [63:0]                placed_mask;
  logic [TAIL_BYTES-1:0][7:0] tail_bytes;
  logic [TAIL_BYTES-1:0]      tail_mask;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      placed_bytes[p] = 8'd0;
      placed_mask[p] = 1'b0;
      if (p < TAIL_BYTES) begin
        placed_bytes[p] = tail_bytes[p];
        placed_mask[p] = tail_mask[p];
      end
      if (half_e9 & (p >= 32) & (p < 32 + HEADER_BYTES)) begin
        placed_bytes[p] = complete[p - 32];
        placed_mask[p] = start_e9 & (6'(p - 32) < length_e9);
      end
      if (~half_e9 & (p < HEADER_BYTES)) begin
        if (start_e9) begin
          placed_bytes[p] = complete[p];
          placed_mask[p] = 6'(p) < length_e9;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tail_mask <= '0;
    end else begin
      for (int p = 0; p < TAIL_BYTES; p++) begin
        tail_mask[p] <= start_e9 & half_e9 & (6'(p + 32) < length_e9);
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    tail_bytes <= complete[HEADER_BYTES-1:32];
    header_bytes <= placed_bytes;
    header_mask <= placed_mask;
  end

endmodule
