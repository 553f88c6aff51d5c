// Pacer handshake and request register, with ready from the descriptor queue's credits.
module request_input
  import fragment_engine_pkg::*;
#(
  parameter int DESCRIPTOR_QUEUE_DEPTH = 16
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_mbist_mode,

  // PACER
  input  logic       pacer_valid,
  input  logic [6:0] pacer_stream,
  output logic       pacer_ready,

  // QUEUE CREDITS
  input  logic       credit_return,

  // STATE ACCESS SLOT
  input  logic       slot_request,       // one-cycle pulse from the bridge
  input  logic [6:0] slot_stream,

  // REQUEST REGISTER (E0)
  output logic       request_valid,
  output logic       request_access,
  output logic [6:0] request_stream
);

  localparam int COUNT_WIDTH = $clog2(DESCRIPTOR_QUEUE_DEPTH + 1);

  logic [COUNT_WIDTH-1:0] reserved;      // accepted requests whose queue entry is not yet freed
  logic [COUNT_WIDTH-1:0] reserved_idle;
  logic [COUNT_WIDTH-1:0] reserved_taken;
  logic [COUNT_WIDTH-1:0] reserved_next;
  logic                   room_idle;
  logic                   room_taken;
  logic                   room_next;
  logic                   accept;
  logic                   slot_pending;
  logic                   slot_pending_next;

  assign accept = pacer_valid & pacer_ready;

  // CREDIT COUNT
  // Both outcomes of the handshake are prepared ahead, so the late pacer
  // input only drives the final select.
  assign reserved_idle = reserved - COUNT_WIDTH'(credit_return);
  assign reserved_taken = reserved_idle + COUNT_WIDTH'(1);
  assign room_idle = reserved_idle < COUNT_WIDTH'(DESCRIPTOR_QUEUE_DEPTH);
  assign room_taken = reserved_taken < COUNT_WIDTH'(DESCRIPTOR_QUEUE_DEPTH);
  assign reserved_next = accept ? reserved_taken : reserved_idle;
  assign room_next = accept ? room_taken : room_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  // STATE ACCESS SLOT
  // The slot is taken in the cycle after the request is seen, with ready
  // already forced low for that cycle.
  assign slot_pending_next = slot_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_pending <= 1'b0;
    end else begin
      slot_pending <= slot_pending_next;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (reset) begin
      pacer_ready <= 1'b0;
    end else begin
      pacer_ready <= room_next & ~slot_pending_next & ~test_mbist_mode;
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_access <= 1'b0;
    end else begin
      request_valid <= accept;
      request_access <= slot_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_pending) begin
      request_stream <= slot_stream;
    end else begin
      request_stream <= pacer_stream;
    end
  end

endmodule
