`default_nettype none

module cdc_pulse #(
  parameter WIDTH = 1
) (
  input wire source_clk,
  input wire source_reset,
  input wire [WIDTH-1:0] source_pulse,
  input wire target_clk,
  input wire target_reset,
  output wire [WIDTH-1:0] target_pulse
);

  // events that arrive while a transfer is in flight are merged into the next one
  reg [WIDTH-1:0] pending;
  wire busy;
  wire launch = |pending & ~busy;
  wire target_request;
  wire [WIDTH-1:0] target_data;

  always @(posedge source_clk) begin
    if (source_reset)
      pending <= {WIDTH{1'b0}};
    else if (launch)
      pending <= source_pulse;
    else
      pending <= pending | source_pulse;
  end

  cdc_handshake #(
    .REQUEST_WIDTH(WIDTH),
    .RESPONSE_WIDTH(1)
  ) u_handshake (
    .source_clk(source_clk),
    .source_reset(source_reset),
    .source_request(launch),
    .source_data(pending),
    .source_busy(busy),
    .source_done(),
    .source_response(),
    .target_clk(target_clk),
    .target_reset(target_reset),
    .target_request(target_request),
    .target_data(target_data),
    .target_acknowledge(target_request),
    .target_response(1'b0)
  );

  assign target_pulse = target_data & {WIDTH{target_request}};
endmodule

`default_nettype wire
