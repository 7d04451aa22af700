`timescale 1ns/1ps
module fakeregfile_64x64 (
  input wire wclk,
  input wire wen_in,
  input wire [5:0] waddr_in,
  input wire [63:0] wdata_in,
  input wire [63:0] wmask_in,
  input wire rclk,
  input wire ren_in,
  input wire [5:0] raddr_in,
  output reg [63:0] rdata_out
);
  reg [63:0] memory [0:63];

  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);

  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

  // clock edges only with an access
  always @(posedge wclk)
    if (!wen_in)
      $error("write clock edge without a write");

  always @(posedge rclk)
    if (!ren_in)
      $error("read clock edge without a read");
endmodule
