// AHB-Lite slave with address decode and the fabric registers.
module ahb_slave
  import fragment_engine_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // AHB-LITE
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // STATUS
  input  logic        core_in_reset,

  // CORE ACCESS (BRIDGE)
  output logic        access_start,       // first data-phase cycle, write data on the bus
  output logic [15:0] access_address,
  output logic        access_write,
  output logic [1:0]  access_size,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    ERROR_FIRST
  } phase_t;

  phase_t      phase;
  logic        transfer;
  logic        size_error;
  logic        align_error;
  logic        template_region;
  logic        header_region;
  logic        state_region;
  logic        register_region;
  logic        decode_error;
  logic        fabric_register;
  logic [31:0] register_value;
  logic [15:0] address;
  logic        write;
  logic [1:0]  size;

  // ADDRESS DECODE
  assign transfer = hsel & hready & htrans[1];

  assign size_error = hsize[2] | (hsize[1:0] == 2'd3);
  assign align_error = ((hsize[1:0] == 2'd1) & haddr[0])
                     | ((hsize[1:0] == 2'd2) & (haddr[1:0] != 2'd0));

  assign template_region = haddr[15] == TEMPLATE_BASE[15];
  assign header_region = haddr[15:13] == HEADER_BASE[15:13];
  assign state_region = haddr[15:11] == STATE_BASE[15:11];
  assign register_region = (haddr[15:4] == ID_ADDR[15:4]) & (haddr[3:2] <= FRAME_COUNT_ADDR[3:2]);
  assign decode_error = size_error | align_error
                      | ~(template_region | header_region | state_region | register_region);

  assign fabric_register = register_region & (haddr[3:2] != FRAME_COUNT_ADDR[3:2]);
  assign register_value = (haddr[3:2] == STATUS_ADDR[3:2]) ? {31'd0, core_in_reset} : ID_VALUE;

  // RESPONSE
  // Every output is a register. The first error cycle has hreadyout low,
  // and the second is taken by IDLE with hresp still high, where the next
  // transfer may already be accepted.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      access_start <= 1'b0;
    end else begin
      access_start <= 1'b0;
      hrdata <= '0;
      case (phase)
        CORE: begin
          if (access_done & access_error) begin
            phase <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (access_done) begin
            phase <= IDLE;
            hreadyout <= 1'b1;
            if (~write) begin
              hrdata <= access_read_data;
            end
          end
        end
        ERROR_FIRST: begin
          phase <= IDLE;
          hreadyout <= 1'b1;
        end
        default: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (transfer & decode_error) begin
            phase <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (transfer & fabric_register) begin
            if (~hwrite) begin
              hrdata <= register_value;
            end
          end else if (transfer) begin
            phase <= CORE;
            hreadyout <= 1'b0;
            access_start <= 1'b1;
          end
        end
      endcase
    end
  end

  // ACCESS REGISTERS
  always_ff @(posedge clk) begin
    if (transfer) begin
      address <= haddr;
      write <= hwrite;
      size <= hsize[1:0];
    end
  end

  assign access_address = address;
  assign access_write = write;
  assign access_size = size;
  assign access_write_data = hwdata;

endmodule
