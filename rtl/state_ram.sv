// Collar of one stream state register file (fakeregfile_128x64).
module state_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic        test_mbist_mode,

  // FUNCTIONAL READ (REQUEST REGISTER, E0)
  input  logic        read_enable,
  input  logic [6:0]  read_word,

  // FUNCTIONAL WRITE (STATE UNIT, E3)
  input  logic        write_enable,
  input  logic [6:0]  write_word,
  input  logic [63:0] write_data,

  // BIST OPERATION (CONTROLLER BROADCAST)
  input  logic        bist_clear,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [1:0]  bist_pattern,

  // OUTPUTS
  output logic [63:0] read_data,
  output logic        bist_fail
);

  // BIST REQUEST REGISTERS
  logic       bist_clear_q;
  logic       bist_enable_q;
  logic       bist_write_q;
  logic [7:0] bist_address_q;
  logic [1:0] bist_pattern_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_clear_q <= 1'b0;
      bist_enable_q <= 1'b0;
    end else begin
      bist_clear_q <= bist_clear;
      bist_enable_q <= bist_enable;
    end
  end

  always_ff @(posedge clk) begin
    bist_write_q <= bist_write;
    bist_address_q <= bist_address;
    bist_pattern_q <= bist_pattern;
  end

  // BIST MULTIPLEXER
  // The functional read and write come from registers beside the macro, so
  // they go to the falling-edge registers without a stage of their own.
  logic        bist_here;
  logic        read_next;
  logic [6:0]  read_address_next;
  logic        write_next;
  logic [6:0]  write_address_next;
  logic [63:0] wdata_next;

  assign bist_here = bist_enable_q & ~bist_address_q[7];

  always_comb begin
    if (test_mbist_mode) begin
      read_next = bist_here & ~bist_write_q;
      read_address_next = bist_address_q[6:0];
      write_next = bist_here & bist_write_q;
      write_address_next = bist_address_q[6:0];
      wdata_next = {32{bist_pattern_q}};
    end else begin
      read_next = read_enable;
      read_address_next = read_word;
      write_next = write_enable;
      write_address_next = write_word;
      wdata_next = write_data;
    end
  end

  // MACRO INPUT REGISTERS
  // Falling-edge registers meet the macro hold time by half a cycle. They
  // have no reset because the registers ahead of them are cleared.
  logic        macro_read;
  logic [6:0]  macro_read_address;
  logic        macro_write;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  always_ff @(negedge clk) begin
    macro_read <= read_next;
    macro_read_address <= read_address_next;
    macro_write <= write_next;
    macro_write_address <= write_address_next;
    macro_wdata <= wdata_next;
  end

  // Every write is a whole word, so the bit mask is tied high.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (macro_read_address),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // READ-DATA REGISTER
  // The gate opens only in the cycle after a read and during shift. It stays
  // closed in a capture cycle, so no unknown macro output enters a chain.
  logic        read_issued;
  logic        read_clk;
  logic [63:0] read_data_q;

  always_ff @(posedge clk) begin
    read_issued <= macro_read;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued & ~test_mode),
    .test_enable (test_scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= macro_rdata;
  end

  assign read_data = read_data_q;

  // BIST COMPARATOR
  logic [1:0] expected_issued;
  logic [1:0] expected_check;
  logic       check_valid;
  logic       mismatch;
  logic       fail_q;

  always_ff @(posedge clk) begin
    expected_issued <= bist_pattern_q;
    expected_check <= expected_issued;
    check_valid <= read_issued & test_mbist_mode;
  end

  assign mismatch = |(read_data_q ^ {32{expected_check}});

  always_ff @(posedge clk) begin
    if (reset || bist_clear_q) begin
      fail_q <= 1'b0;
    end else if (check_valid && mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q & test_mbist_mode;

endmodule
