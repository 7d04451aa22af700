`default_nettype none

module lane_ram_128x64 (
  input wire clk,
  input wire scan_en,
  input wire write_enable,
  input wire [6:0] write_address,
  input wire [63:0] write_data,
  input wire read_enable,
  input wire [6:0] read_address,
  output wire [63:0] read_data
);
  wire write_clock;
  wire read_clock;

  // the macro charges energy on every clock edge, so both clocks run only for an access
  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .scan_en(scan_en),
    .gated_clk(write_clock)
  );

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .scan_en(scan_en),
    .gated_clk(read_clock)
  );

  fakeregfile_128x64 u_macro (
    .wclk(write_clock),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(read_clock),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );
endmodule

`default_nettype wire
