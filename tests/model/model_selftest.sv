module model_selftest;
  import fragment_model_pkg::*;

  int failures = 0;

  function automatic void expect_equal(string what, longint unsigned seen, longint unsigned wanted);
    if (seen !== wanted) begin
      failures++;
      $display("ERROR: %s is 0x%0h, expected 0x%0h", what, seen, wanted);
    end
  endfunction

  function automatic bytes_t text_bytes(string text);
    bytes_t result;
    for (int index = 0; index < text.len(); index++)
      result.push_back(text[index]);
    return result;
  endfunction

  function automatic bytes_t hex_bytes(string text);
    bytes_t result;
    for (int index = 0; index + 1 < text.len(); index += 2)
      result.push_back(8'(text.substr(index, index + 1).atohex()));
    return result;
  endfunction

  // Sum of the ten words of a patched IPv4 header, checksum included
  function automatic bit [15:0] header_sum(const ref bytes_t frame, input int unsigned ip_offset);
    bit [31:0] sum = '0;
    for (int word = 0; word < 10; word++)
      sum += {frame[ip_offset + 2*word], frame[ip_offset + 2*word + 1]};
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  fragment_model model;
  beat_packer packer;
  bytes_t data;
  bytes_t frame;
  bytes_t frames[$];
  bytes_t textbook;
  bit known;
  bit [127:0] state;
  bit [31:0] fcs;
  fragment_t fragment;
  beat_t beat;
  longint start;
  byte unsigned header[HEADER_BYTES];

  initial begin
    model = new();
    packer = new();

    // CRC-32 CHECK VALUES
    data = text_bytes("123456789");
    expect_equal("crc32(\"123456789\")", crc32(data), 32'hCBF4_3926);
    data = text_bytes("a");
    expect_equal("crc32(\"a\")", crc32(data), 32'hE8B7_BE43);
    data = text_bytes("abc");
    expect_equal("crc32(\"abc\")", crc32(data), 32'h3524_41C2);
    data.delete();
    expect_equal("crc32 of nothing", crc32(data), 32'h0000_0000);

    // Data followed by its FCS, least significant byte first, leaves the CRC residue
    data = text_bytes("123456789");
    fcs = crc32(data);
    for (int index = 0; index < 4; index++)
      data.push_back(fcs[8*index +: 8]);
    expect_equal("crc32 over data and FCS", crc32(data), 32'h2144_DF1C);

    // IPV4 CHECKSUM OF A TEXTBOOK HEADER
    textbook = hex_bytes("450000730000400040110000c0a80001c0a800c7");
    foreach (header[index])
      header[index] = 8'h00;
    foreach (textbook[index])
      header[index + 14] = textbook[index];
    expect_equal("checksum of the textbook header", ipv4_checksum(header, 14), 16'hB861);
    header[14 + 10] = 8'h12;
    header[14 + 11] = 8'h34;
    expect_equal("checksum ignores the stored checksum", ipv4_checksum(header, 14), 16'hB861);

    // ADDRESS DECODE AND LANES
    expect_equal("refused unmapped 0xF00C", refused(16'hF00C, 3'd2), 1);
    expect_equal("refused unmapped 0xA800", refused(16'hA800, 3'd2), 1);
    expect_equal("refused misaligned word", refused(16'h0002, 3'd2), 1);
    expect_equal("refused misaligned halfword", refused(16'h0001, 3'd1), 1);
    expect_equal("refused 64-bit", refused(16'h0000, 3'd3), 1);
    expect_equal("last state word", refused(16'hA7FC, 3'd2), 0);
    expect_equal("byte of ID", refused(16'hF001, 3'd0), 0);
    expect_equal("FRAME_COUNT needs the core", needs_core(16'hF008), 1);
    expect_equal("STATUS is fabric", needs_core(16'hF004), 0);
    expect_equal("lanes of byte 3", lanes_of(16'h0003, 3'd0), 4'b1000);
    expect_equal("lanes of upper halfword", lanes_of(16'h0006, 3'd1), 4'b1100);
    model.write(16'h0005, 3'd0, 32'h0000_AB00);
    model.write(16'h0004, 3'd0, 32'h0000_00CD);
    expect_equal("halfword read of two byte writes", model.read(16'h0004, 3'd1), 32'h0000_ABCD);
    model.write(16'hA000 + 16*5 + 8, 3'd2, 32'h8765_4321);
    expect_equal("state word 2 of stream 5", model.state[5][95:64], 32'h8765_4321);
    expect_equal("state merge", merge_state('0, 6, 4'b1100, 32'hBEEF_0000), 128'hBEEF_0000_0000_0000);

    // FRAGMENT SEQUENCE OF A 1,000-BYTE DATAGRAM IN 488-BYTE FRAGMENTS
    state = make_state(0, 1000, 16'h1234, 488, 3, 1000, 14);
    fragment = fragment_of(state);
    expect_equal("first length", fragment.length, 488);
    expect_equal("first address", fragment.payload_address, 192);
    expect_equal("first offset", fragment.fragment_offset, 0);
    expect_equal("first is not last", fragment.last, 0);
    state = next_state(state);
    expect_equal("second next_offset", state[15:0], 488);
    expect_equal("second remaining", state[31:16], 512);
    fragment = fragment_of(state);
    expect_equal("second offset", fragment.fragment_offset, 61);
    expect_equal("second address", fragment.payload_address, 680);
    state = next_state(state);
    fragment = fragment_of(state);
    expect_equal("third length", fragment.length, 24);
    expect_equal("third offset", fragment.fragment_offset, 122);
    expect_equal("third is last", fragment.last, 1);
    expect_equal("third frame length", frame_length(state), 64);
    state = next_state(state);
    expect_equal("restart next_offset", state[15:0], 0);
    expect_equal("restart remaining", state[31:16], 1000);
    expect_equal("restart identification", state[47:32], 16'h1235);
    expect_equal("restart keeps start_line", state[72:64], 3);
    expect_equal("restart header_length", state[101:96], 34);
    state = make_state(0, 5, 16'hFFFF, 8, 0, 5, 22);
    state = next_state(state);
    expect_equal("identification wraps", state[47:32], 16'h0000);

    // TEXTBOOK HEADER FROM A PATCHED STORED HEADER
    // Stored total length, identification, flags and checksum hold junk, DF is kept.
    for (int index = 0; index < 14; index++)
      model.put_byte(HEADER_BASE + 64*9 + index, 8'(8'h10 + index));
    foreach (textbook[index])
      model.put_byte(HEADER_BASE + 64*9 + 14 + index, textbook[index]);
    model.put_byte(HEADER_BASE + 64*9 + 14 + 2, 8'hEE);
    model.put_byte(HEADER_BASE + 64*9 + 14 + 4, 8'h99);
    model.put_byte(HEADER_BASE + 64*9 + 14 + 6, 8'h5F);
    model.put_byte(HEADER_BASE + 64*9 + 14 + 7, 8'h77);
    model.put_byte(HEADER_BASE + 64*9 + 14 + 10, 8'hAA);
    for (int index = 0; index < 95; index++)
      model.put_byte(TEMPLATE_BASE + 64*7 + index, 8'(3*index + 1));
    state = make_state(0, 95, 0, 96, 7, 95, 14);
    model.build_frame(9, state, frame, known);
    expect_equal("textbook frame is known", known, 1);
    expect_equal("textbook frame length", frame.size(), 133);
    foreach (textbook[index])
      expect_equal($sformatf("patched IPv4 byte %0d", index), frame[14 + index], index == 10 ? 8'hB8 : index == 11 ? 8'h61 : textbook[index]);
    expect_equal("first payload byte", frame[34], 8'h01);
    expect_equal("last payload byte", frame[128], 8'(3*94 + 1));
    data = frame;
    repeat (4)
      void'(data.pop_back());
    fcs = crc32(data);
    expect_equal("FCS little-endian", {frame[132], frame[131], frame[130], frame[129]}, fcs);
    expect_equal("frame residue", crc32(frame), 32'h2144_DF1C);

    // A middle fragment: MF set, offset 61, total length 508
    state = make_state(488, 512, 16'h1234, 488, 7, 1000, 14);
    for (int index = 0; index < 1000; index++)
      model.put_byte(TEMPLATE_BASE + 64*7 + index, 8'(index ^ 8'h5A));
    model.build_frame(9, state, frame, known);
    expect_equal("middle frame length", frame.size(), 34 + 488 + 4);
    expect_equal("total length high", frame[16], 8'h01);
    expect_equal("total length low", frame[17], 8'hFC);
    expect_equal("identification high", frame[18], 8'h12);
    expect_equal("identification low", frame[19], 8'h34);
    expect_equal("flags and offset high", frame[20], 8'h60);
    expect_equal("offset low", frame[21], 8'h3D);
    expect_equal("header sum", header_sum(frame, 14), 16'hFFFF);
    expect_equal("payload starts at offset 488", frame[34], 8'(488 ^ 8'h5A));

    // A short last fragment is padded with zeros to 60 bytes
    state = make_state(976, 24, 16'h1234, 488, 7, 1000, 14);
    model.build_frame(9, state, frame, known);
    expect_equal("padded frame length", frame.size(), 64);
    expect_equal("padding byte 58", frame[58], 0);
    expect_equal("padding byte 59", frame[59], 0);
    expect_equal("last payload before padding", frame[57], 8'(999 ^ 8'h5A));
    expect_equal("padded header sum", header_sum(frame, 14), 16'hFFFF);
    expect_equal("padded residue", crc32(frame), 32'h2144_DF1C);

    // Payload addresses wrap at 32 KB
    state = make_state(32, 64, 1, 64, 511, 128, 14);
    fragment = fragment_of(state);
    expect_equal("wrapped address", fragment.payload_address, 32736);
    model.put_byte(TEMPLATE_BASE + 16'h7FFF, 8'hC3);
    model.put_byte(TEMPLATE_BASE + 16'h0000, 8'h3C);
    model.build_frame(9, state, frame, known);
    expect_equal("byte before the wrap", frame[34 + 31], 8'hC3);
    expect_equal("byte after the wrap", frame[34 + 32], 8'h3C);

    // Header bytes of a stream that were never written make the frame unknown
    state = make_state(0, 20, 0, 24, 7, 20, 22);
    model.build_frame(10, state, frame, known);
    expect_equal("unknown header is flagged", known, 0);

    // POSITION RULE AND BEATS
    expect_equal("first frame alone", start_position(-1, 0), 960);
    frames.delete();
    repeat (3)
      frames.push_back(frame);
    frames[0] = {};
    for (int index = 0; index < 68; index++)
      frames[0].push_back(8'(index + 1));
    frames[1] = {};
    for (int index = 0; index < 64; index++)
      frames[1].push_back(8'(8'h80 + index));
    frames[2] = frames[1];
    start = packer.add(frames[0], 0);
    expect_equal("68-byte frame at byte 0", start, 960);
    start = packer.add(frames[1], 1);
    expect_equal("next at byte 32 of the end beat", start, 1056);
    start = packer.add(frames[2], 2);
    expect_equal("a 64-byte frame at byte 32 follows at byte 32", start, 1120);
    beat = packer.beat(14);
    expect_equal("beat 14 idle", beat.valid, 0);
    beat = packer.beat(15);
    expect_equal("beat 15 start", beat.start, 2'b01);
    expect_equal("beat 15 no end", beat.end_flag, 0);
    expect_equal("beat 15 byte 63", beat.data[511:504], 8'd64);
    beat = packer.beat(16);
    expect_equal("beat 16 start", beat.start, 2'b10);
    expect_equal("beat 16 end", beat.end_flag, 1);
    expect_equal("beat 16 end byte", beat.end_byte, 3);
    expect_equal("beat 16 byte 3", beat.data[31:24], 8'd68);
    expect_equal("beat 16 idle bytes", beat.data[255:32], 0);
    expect_equal("beat 16 byte 32", beat.data[263:256], 8'h80);
    beat = packer.beat(17);
    expect_equal("beat 17 end byte", beat.end_byte, 31);
    expect_equal("beat 17 start", beat.start, 2'b10);
    beat = packer.beat(18);
    expect_equal("beat 18 end byte", beat.end_byte, 31);
    expect_equal("beat 18 start", beat.start, 2'b00);

    // A frame after a 1,500-byte frame waits for it without a bubble
    expect_equal("after 1,500 bytes", start_position(64*25 + 1499, 11), 3104);
    expect_equal("uncontended after a gap", start_position(64*25 + 1499, 40), 64*55);
    expect_equal("aligned end", start_position(1023, 1), 1024);

    if (failures == 0)
      $display("MODEL SELFTEST PASS");
    else
      $fatal(1, "MODEL SELFTEST FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
