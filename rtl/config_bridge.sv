// Configuration bridge from the fabric clock to the core's memories and registers.
module config_bridge
  import fragment_engine_pkg::*;
(
  // FABRIC SIDE
  input  logic           ahb_clk,
  input  logic           ahb_reset,
  input  logic           test_mbist_mode,
  input  logic           access_start,
  input  logic [15:0]    access_address,
  input  logic           access_write,
  input  logic [1:0]     access_size,
  input  logic [31:0]    access_write_data,
  output logic           access_done,
  output logic           access_error,
  output logic [31:0]    access_read_data,
  output logic           core_in_reset,

  // CORE SIDE
  input  logic           core_clk,
  input  logic           core_reset,

  // CONFIGURATION SLOT (TEMPLATE READER)
  output logic           slot_request,
  input  logic           slot_grant,

  // TEMPLATE COLLARS (MACRO K AT BITS 64K)
  output logic [15:0]    template_config_valid,
  output logic           template_config_write,
  output logic [7:0]     template_config_word,
  output logic [63:0]    template_config_wdata,
  input  logic [1023:0]  template_read_data,

  // HEADER COLLARS (MACRO K AT BITS 256K)
  output logic [3:0]     header_config_valid,
  output logic           header_config_write,
  output logic [5:0]     header_config_word,
  output logic [255:0]   header_config_wdata,
  input  logic [1023:0]  header_read_data,

  // STATE ACCESS (REQUEST SLOT)
  output logic           state_slot_request,
  output logic [6:0]     state_slot_stream,
  output logic           state_access_write,
  output logic [15:0]    state_access_byte_enable,
  output logic [127:0]   state_access_write_data,
  input  logic           state_access_done,
  input  logic [127:0]   state_access_read_data,

  // FRAME COUNT
  input  logic           frame_sent
);

  // FABRIC SIDE

  logic        fabric_request;
  logic        fabric_pending;
  logic        acknowledge_seen;
  logic        core_reset_seen;
  logic        core_unavailable;
  logic [15:0] held_address;
  logic [31:0] held_write_data;
  logic        held_write;
  logic [1:0]  held_size;
  logic        core_acknowledge;
  logic [31:0] read_return;

  // The acknowledge synchronizer resets high, so after a fabric reset no
  // access starts until the core is seen to have dropped its acknowledge.
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (ahb_clk),
    .reset    (ahb_reset),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_seen)
  );

  // The core-reset status runs through both resets, so it is never stale.
  synchronizer u_core_reset_sync (
    .clk      (ahb_clk),
    .reset    (1'b0),
    .data_in  (core_reset),
    .data_out (core_reset_seen)
  );

  assign core_in_reset = core_reset_seen;
  assign core_unavailable = core_reset_seen | test_mbist_mode;

  // HELD ACCESS REGISTERS
  // No reset here, so a fabric reset never changes a value that the core
  // may be sampling. They load only while the request is low.
  always_ff @(posedge ahb_clk) begin
    if (access_start) begin
      held_address <= access_address;
      held_write_data <= access_write_data;
      held_write <= access_write;
      held_size <= access_size;
    end
  end

  // HANDSHAKE
  always_ff @(posedge ahb_clk) begin
    if (ahb_reset) begin
      fabric_pending <= 1'b0;
      fabric_request <= 1'b0;
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      if (access_start & core_unavailable) begin
        access_done <= 1'b1;
        access_error <= 1'b1;
      end else if (access_start) begin
        fabric_pending <= 1'b1;
      end else if ((fabric_pending | fabric_request) & core_reset_seen) begin
        fabric_pending <= 1'b0;
        fabric_request <= 1'b0;
        access_done <= 1'b1;
        access_error <= 1'b1;
      end else if (fabric_pending & ~acknowledge_seen) begin
        fabric_pending <= 1'b0;
        fabric_request <= 1'b1;
      end else if (fabric_request & acknowledge_seen) begin
        fabric_request <= 1'b0;
        access_done <= 1'b1;
      end
    end
  end

  // The read return is held by the core while its acknowledge is high.
  assign access_read_data = read_return;

  // CORE SIDE

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SLOT,
    READ,
    STATE,
    DONE
  } step_t;

  step_t        step;
  logic         request_seen;
  logic [1:0]   wait_count;
  logic [15:0]  core_address;
  logic [31:0]  core_write_data;
  logic         core_write;
  logic [1:0]   core_size;
  logic [31:0]  frame_count;

  logic         template_access;
  logic         header_access;
  logic         state_access;
  logic [3:0]   byte_enable;
  logic [3:0]   template_macro;
  logic [1:0]   header_macro;
  logic [15:0]  template_select;
  logic [3:0]   header_select;
  logic [63:0]  template_word;
  logic [255:0] header_word;
  logic [7:0]   template_byte_enable;
  logic [31:0]  header_byte_enable;
  logic [63:0]  template_merged;
  logic [255:0] header_merged;
  logic [31:0]  template_lane;
  logic [31:0]  header_lane;
  logic [31:0]  state_lane;

  synchronizer u_request_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .data_in  (fabric_request),
    .data_out (request_seen)
  );

  // CORE COPY OF THE ACCESS
  // Taken once the synchronized request is seen. The held registers have
  // been stable for at least two core cycles by then.
  always_ff @(posedge core_clk) begin
    if ((step == IDLE) & request_seen) begin
      core_address <= held_address;
      core_write_data <= held_write_data;
      core_write <= held_write;
      core_size <= held_size;
    end
  end

  // DECODE
  assign template_access = ~core_address[15];
  assign header_access = core_address[15:13] == 3'b100;
  assign state_access = core_address[15:13] == 3'b101;

  always_comb begin
    case (core_size)
      2'd0: byte_enable = 4'b0001 << core_address[1:0];
      2'd1: byte_enable = core_address[1] ? 4'b1100 : 4'b0011;
      default: byte_enable = 4'b1111;
    endcase
  end

  assign template_macro = {core_address[6], core_address[5:3]};
  assign header_macro = {core_address[12], core_address[5]};

  // MACRO SELECTS
  // One-hot selects are registered in DECODE to keep the path from the
  // read-data registers to the write-back word short.
  always_ff @(posedge core_clk) begin
    if (step == DECODE) begin
      template_select <= 16'd1 << template_macro;
      header_select <= 4'd1 << header_macro;
    end
  end

  always_comb begin
    template_word = '0;
    for (int k = 0; k < 16; k++) begin
      template_word = template_word | ({64{template_select[k]}} & template_read_data[64*k +: 64]);
    end
  end

  always_comb begin
    header_word = '0;
    for (int k = 0; k < 4; k++) begin
      header_word = header_word | ({256{header_select[k]}} & header_read_data[256*k +: 256]);
    end
  end

  // READ-MODIFY-WRITE
  assign template_lane = template_word[32*core_address[2] +: 32];
  assign header_lane = header_word[32*core_address[4:2] +: 32];
  assign state_lane = state_access_read_data[32*core_address[3:2] +: 32];

  // Merge through a byte mask with fixed part-selects. One synthesis front
  // end sized the write mask of a variable-offset part-select to the select
  // itself, so every byte but byte 0 of the word was lost.
  assign template_byte_enable = 8'(byte_enable) << (4 * core_address[2]);
  assign header_byte_enable = 32'(byte_enable) << (4 * core_address[4:2]);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      template_merged[8*i +: 8] = template_byte_enable[i] ? core_write_data[8*(i%4) +: 8] : template_word[8*i +: 8];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      header_merged[8*i +: 8] = header_byte_enable[i] ? core_write_data[8*(i%4) +: 8] : header_word[8*i +: 8];
    end
  end

  // STATE ACCESS
  assign state_slot_stream = core_address[10:4];
  assign state_access_write = core_write;
  assign state_access_byte_enable = 16'(byte_enable) << (4 * core_address[3:2]);
  assign state_access_write_data = {4{core_write_data}};

  // ACCESS SEQUENCE
  // A template or header access waits for the slot, reads the word in the
  // grant cycle, then merges and writes it back inside the slot. The macro
  // is written two cycles after the acknowledge rises, well before the
  // fabric can see it. If the request drops before the end (fabric reset),
  // the acknowledge is raised at once and held until the access is finished,
  // so the fabric cannot start another one meanwhile.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      step <= IDLE;
      core_acknowledge <= 1'b0;
      slot_request <= 1'b0;
      state_slot_request <= 1'b0;
      template_config_valid <= '0;
      header_config_valid <= '0;
      wait_count <= '0;
    end else begin
      state_slot_request <= 1'b0;
      template_config_valid <= '0;
      header_config_valid <= '0;
      if (wait_count != '0) begin
        wait_count <= wait_count - 2'd1;
      end
      core_acknowledge <= ~request_seen & (step != IDLE);
      case (step)
        IDLE: begin
          if (request_seen) begin
            step <= DECODE;
          end
        end
        DECODE: begin
          if (template_access | header_access) begin
            step <= SLOT;
            slot_request <= 1'b1;
          end else if (state_access) begin
            step <= STATE;
            state_slot_request <= 1'b1;
          end else begin
            step <= DONE;
            core_acknowledge <= 1'b1;
          end
        end
        SLOT: begin
          if (slot_grant) begin
            step <= READ;
            slot_request <= 1'b0;
            wait_count <= 2'd3;
            template_config_valid <= {15'd0, template_access} << template_macro;
            header_config_valid <= {3'd0, header_access} << header_macro;
          end
        end
        READ: begin
          if (wait_count == '0) begin
            step <= DONE;
            core_acknowledge <= 1'b1;
            template_config_valid <= {16{core_write}} & ({15'd0, template_access} << template_macro);
            header_config_valid <= {4{core_write}} & ({3'd0, header_access} << header_macro);
          end
        end
        STATE: begin
          if (state_access_done) begin
            step <= DONE;
            core_acknowledge <= 1'b1;
          end
        end
        default: begin
          core_acknowledge <= request_seen;
          if (~request_seen) begin
            step <= IDLE;
          end
        end
      endcase
    end
  end

  // COLLAR WORD AND WRITE DATA
  always_ff @(posedge core_clk) begin
    if (step == DECODE) begin
      template_config_word <= core_address[14:7];
      header_config_word <= core_address[11:6];
    end
  end

  always_ff @(posedge core_clk) begin
    template_config_write <= step == READ;
    header_config_write <= step == READ;
  end

  always_ff @(posedge core_clk) begin
    if ((step == READ) & (wait_count == '0)) begin
      template_config_wdata <= template_merged;
      header_config_wdata <= header_merged;
    end
  end

  // READ RETURN
  always_ff @(posedge core_clk) begin
    if ((step == READ) & (wait_count == '0)) begin
      read_return <= template_access ? template_lane : header_lane;
    end else if ((step == STATE) & state_access_done) begin
      read_return <= state_lane;
    end else if ((step == DECODE) & ~(template_access | header_access | state_access)) begin
      read_return <= frame_count;
    end
  end

  // FRAME COUNTER
  // The upper half steps on a registered flag that the lower half is all
  // ones, which keeps the 32-bit carry out of one cycle.
  logic low_full;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frame_count <= '0;
      low_full <= 1'b0;
    end else if (frame_sent) begin
      frame_count[15:0] <= frame_count[15:0] + 16'd1;
      frame_count[31:16] <= frame_count[31:16] + 16'(low_full);
      low_full <= frame_count[15:0] == 16'hFFFE;
    end
  end

endmodule
