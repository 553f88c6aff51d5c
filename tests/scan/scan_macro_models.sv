// Memory macros for the scan test, whose read data is always unknown.
`timescale 1ns/1ps

module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  assign rd_out = 'x;
endmodule

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  assign rd_out = 'x;
endmodule

module fakeregfile_128x64 (
  output logic [63:0]  rdata_out,
  input  logic [6:0]   raddr_in,
  input  logic         ren_in,
  input  logic         rclk,
  input  logic [6:0]   waddr_in,
  input  logic [63:0]  wdata_in,
  input  logic [63:0]  wmask_in,
  input  logic         wen_in,
  input  logic         wclk
);
  assign rdata_out = 'x;
endmodule
