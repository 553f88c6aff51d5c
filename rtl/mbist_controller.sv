// March C- controller that tests all 22 macros at once.
module mbist_controller (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_mbist_mode,
  input  logic       test_mbist_start,

  // BROADCAST TO THE COLLARS
  output logic       bist_clear,
  output logic       bist_enable,
  output logic       bist_write,
  output logic [7:0] bist_address,
  output logic [1:0] bist_pattern,

  output logic       test_mbist_done
);

  // March C- elements, in order:
  //   0 up (w0), 1 up (r0, w1), 2 up (r1, w0),
  //   3 down (r0, w1), 4 down (r1, w0), 5 up (r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // The last read reaches a fail flag four edges after it leaves the
  // broadcast registers. Done waits six, which leaves room for a port register.
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  // START EDGE
  logic start_sync;
  logic start_seen;
  logic start_pulse;

  synchronizer u_start_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (test_mbist_start),
    .data_out (start_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start_sync;
    end
  end

  assign start_pulse = start_sync & ~start_seen & test_mbist_mode;

  // SEQUENCE STATE
  logic       running;
  logic       draining;
  logic [2:0] drain_count;
  logic       done;
  logic       checkerboard;      // background: 0 solid, 1 checkerboard
  logic [2:0] element;
  logic       second_operation;  // the write of a read-write element
  logic [7:0] address;

  // Operation decode
  logic       paired;
  logic       descending;
  logic       operation_write;
  logic       operation_value;
  logic       last_address;
  logic       element_done;
  logic       march_done;

  assign paired = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign operation_write = (element == 3'd0) || second_operation;
  assign operation_value = paired && (second_operation ^ ((element == 3'd2) || (element == 3'd4)));
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_done = last_address && (second_operation || !paired);
  assign march_done = element_done && (element == LAST_ELEMENT) && checkerboard;

  always_ff @(posedge clk) begin
    if (reset || !test_mbist_mode) begin
      running <= 1'b0;
      draining <= 1'b0;
      done <= 1'b0;
    end else if (start_pulse) begin
      running <= 1'b1;
      draining <= 1'b0;
      done <= 1'b0;
    end else if (running && march_done) begin
      running <= 1'b0;
      draining <= 1'b1;
    end else if (draining && drain_count == 3'd0) begin
      draining <= 1'b0;
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_pulse) begin
      checkerboard <= 1'b0;
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= 8'd0;
      drain_count <= DRAIN_CYCLES;
    end else if (running) begin
      if (paired && !second_operation) begin
        second_operation <= 1'b1;
      end else if (!element_done) begin
        second_operation <= 1'b0;
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else if (element == LAST_ELEMENT) begin
        second_operation <= 1'b0;
        checkerboard <= 1'b1;
        element <= 3'd0;
        address <= 8'd0;
      end else begin
        second_operation <= 1'b0;
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end
    end else if (draining) begin
      drain_count <= drain_count - 3'd1;
    end
  end

  // BROADCAST REGISTERS
  // Bit i of word w is the March value, inverted on the checkerboard where
  // i + w is odd. Even bits take pattern[0] and odd bits pattern[1].
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_clear <= 1'b0;
      bist_enable <= 1'b0;
    end else begin
      bist_clear <= start_pulse;
      bist_enable <= running;
    end
  end

  always_ff @(posedge clk) begin
    bist_write <= operation_write;
    bist_address <= address;
    bist_pattern[0] <= operation_value ^ (checkerboard & address[0]);
    bist_pattern[1] <= operation_value ^ (checkerboard & ~address[0]);
  end

  assign test_mbist_done = done & test_mbist_mode;

endmodule
