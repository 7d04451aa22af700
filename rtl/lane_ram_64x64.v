`default_nettype none

module lane_ram_64x64 (
  input wire write_clk,
  input wire read_clk,
  input wire scan_en,
  input wire write_enable,
  input wire [5:0] write_address,
  input wire [63:0] write_data,
  input wire read_enable,
  input wire [5:0] read_address,
  output wire [63:0] read_data
);

  // per-access clock gates
  wire write_gated_clk;
  wire read_gated_clk;

  clock_gate u_write_gate (
    .clk(write_clk),
    .enable(write_enable),
    .scan_en(scan_en),
    .gated_clk(write_gated_clk)
  );

  clock_gate u_read_gate (
    .clk(read_clk),
    .enable(read_enable),
    .scan_en(scan_en),
    .gated_clk(read_gated_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk(write_gated_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(read_gated_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

endmodule

`default_nettype wire
