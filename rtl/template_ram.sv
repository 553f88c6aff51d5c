// Collar of one template store macro (fakeram_256x64).
module template_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic        test_mbist_mode,

  // FUNCTIONAL READ (TEMPLATE READER)
  input  logic        read_enable,
  input  logic [7:0]  read_word,

  // CONFIGURATION (BRIDGE)
  input  logic        config_valid,
  input  logic        config_write,
  input  logic [7:0]  config_word,
  input  logic [63:0] config_wdata,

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

  // REQUEST REGISTERS
  logic        read_enable_q;
  logic [7:0]  read_word_q;
  logic        config_valid_q;
  logic        config_write_q;
  logic [7:0]  config_word_q;
  logic [63:0] config_wdata_q;
  logic        bist_clear_q;
  logic        bist_enable_q;
  logic        bist_write_q;
  logic [7:0]  bist_address_q;
  logic [1:0]  bist_pattern_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable_q <= 1'b0;
      config_valid_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
      config_valid_q <= config_valid;
      bist_clear_q <= bist_clear;
      bist_enable_q <= bist_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_word_q <= read_word;
    config_write_q <= config_write;
    config_word_q <= config_word;
    config_wdata_q <= config_wdata;
    bist_write_q <= bist_write;
    bist_address_q <= bist_address;
    bist_pattern_q <= bist_pattern;
  end

  // BIST MULTIPLEXER
  logic        select_next;
  logic        write_next;
  logic [7:0]  address_next;
  logic [63:0] wdata_next;

  always_comb begin
    if (test_mbist_mode) begin
      select_next = bist_enable_q;
      write_next = bist_write_q;
      address_next = bist_address_q;
      wdata_next = {32{bist_pattern_q}};
    end else if (config_valid_q) begin
      select_next = 1'b1;
      write_next = config_write_q;
      address_next = config_word_q;
      wdata_next = config_wdata_q;
    end else begin
      select_next = read_enable_q;
      write_next = 1'b0;
      address_next = read_word_q;
      wdata_next = config_wdata_q;
    end
  end

  // MACRO INPUT REGISTERS
  // Falling-edge registers meet the macro hold time by half a cycle. They
  // have no reset because the request registers ahead of them are cleared.
  logic        macro_select;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  always_ff @(negedge clk) begin
    macro_select <= select_next;
    macro_write <= write_next;
    macro_address <= address_next;
    macro_wdata <= wdata_next;
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_select),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // READ-DATA REGISTER
  // The gate opens only in the cycle after a read and during shift. It stays
  // closed in a capture cycle, so no unknown macro output enters a chain.
  logic        read_issued;
  logic        read_clk;
  logic [63:0] read_data_q;

  always_ff @(posedge clk) begin
    read_issued <= macro_select & ~macro_write;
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
