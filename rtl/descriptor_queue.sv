// Fragment descriptor queue with separate heads for the header and template paths.
module descriptor_queue
  import fragment_engine_pkg::*;
#(
  parameter int DESCRIPTOR_QUEUE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset,

  // STATE UNIT (E3)
  input  logic        push_valid,
  input  descriptor_t push_descriptor,

  // HEADER HEAD
  output logic        header_valid,
  output descriptor_t header_descriptor,
  input  logic        header_take,

  // TEMPLATE HEAD
  output logic        template_valid,
  output descriptor_t template_descriptor,
  input  logic        template_take,

  // CREDITS TO REQUEST INPUT
  output logic        credit_return
);

  localparam int INDEX_WIDTH = $clog2(DESCRIPTOR_QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(DESCRIPTOR_QUEUE_DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DESCRIPTOR_QUEUE_DEPTH - 1);

  descriptor_t entries [DESCRIPTOR_QUEUE_DEPTH];

  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] header_index;      // next entry for the header head
  logic [INDEX_WIDTH-1:0] template_index;
  logic [COUNT_WIDTH-1:0] header_pending;    // written, not yet loaded into the header head
  logic [COUNT_WIDTH-1:0] template_pending;
  logic [COUNT_WIDTH-1:0] header_taken;      // taken by the header head, not yet freed
  logic [COUNT_WIDTH-1:0] template_taken;
  logic                   header_taking;
  logic                   template_taking;
  logic                   header_load;
  logic                   template_load;
  logic                   header_stored;
  logic                   template_stored;
  logic                   free;
  logic [COUNT_WIDTH-1:0] header_pending_more;
  logic [COUNT_WIDTH-1:0] header_pending_less;
  logic [COUNT_WIDTH-1:0] template_pending_more;
  logic [COUNT_WIDTH-1:0] template_pending_less;
  logic [COUNT_WIDTH-1:0] header_taken_more;
  logic [COUNT_WIDTH-1:0] header_taken_less;
  logic [COUNT_WIDTH-1:0] template_taken_more;
  logic [COUNT_WIDTH-1:0] template_taken_less;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push_valid) begin
      entries[write_index] <= push_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
    end else if (push_valid) begin
      write_index <= (write_index == LAST_INDEX) ? '0 : write_index + INDEX_WIDTH'(1);
    end
  end

  // HEADER HEAD
  // A push into an empty head goes straight to the head register, so a
  // descriptor written at E3 is shown after E4. The take inputs arrive late
  // in the cycle, so both counts are prepared and the take only selects.
  assign header_pending_more = header_pending + COUNT_WIDTH'(push_valid);
  assign header_pending_less = header_pending_more - COUNT_WIDTH'(1);

  assign header_taking = header_valid & header_take;
  assign header_stored = header_pending != '0;
  assign header_load = (~header_valid | header_take) & (header_stored | push_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid <= 1'b0;
      header_index <= '0;
      header_pending <= '0;
    end else begin
      if (~header_valid | header_take) begin
        header_valid <= header_stored | push_valid;
      end
      if (header_load) begin
        header_index <= (header_index == LAST_INDEX) ? '0 : header_index + INDEX_WIDTH'(1);
      end
      header_pending <= header_load ? header_pending_less : header_pending_more;
    end
  end

  always_ff @(posedge clk) begin
    if (header_load) begin
      header_descriptor <= header_stored ? entries[header_index] : push_descriptor;
    end
  end

  // TEMPLATE HEAD
  assign template_pending_more = template_pending + COUNT_WIDTH'(push_valid);
  assign template_pending_less = template_pending_more - COUNT_WIDTH'(1);

  assign template_taking = template_valid & template_take;
  assign template_stored = template_pending != '0;
  assign template_load = (~template_valid | template_take) & (template_stored | push_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      template_valid <= 1'b0;
      template_index <= '0;
      template_pending <= '0;
    end else begin
      if (~template_valid | template_take) begin
        template_valid <= template_stored | push_valid;
      end
      if (template_load) begin
        template_index <= (template_index == LAST_INDEX) ? '0 : template_index + INDEX_WIDTH'(1);
      end
      template_pending <= template_load ? template_pending_less : template_pending_more;
    end
  end

  always_ff @(posedge clk) begin
    if (template_load) begin
      template_descriptor <= template_stored ? entries[template_index] : push_descriptor;
    end
  end

  // FREEING AND CREDITS
  // An entry is freed once both heads have taken it. Each head takes at
  // most one a cycle, so at most one entry is freed a cycle.
  assign free = (header_taken != '0) & (template_taken != '0);

  assign header_taken_less = header_taken - COUNT_WIDTH'(free);
  assign header_taken_more = header_taken_less + COUNT_WIDTH'(1);
  assign template_taken_less = template_taken - COUNT_WIDTH'(free);
  assign template_taken_more = template_taken_less + COUNT_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      header_taken <= '0;
      template_taken <= '0;
      credit_return <= 1'b0;
    end else begin
      header_taken <= header_taking ? header_taken_more : header_taken_less;
      template_taken <= template_taking ? template_taken_more : template_taken_less;
      credit_return <= free;
    end
  end

endmodule
