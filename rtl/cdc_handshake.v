`default_nettype none

module cdc_handshake #(
  parameter REQUEST_WIDTH = 1,
  parameter RESPONSE_WIDTH = 1
) (
  input wire source_clk,
  input wire source_reset,
  input wire source_request,
  input wire [REQUEST_WIDTH-1:0] source_data,
  output reg source_busy,
  output wire source_done,
  output wire [RESPONSE_WIDTH-1:0] source_response,
  input wire target_clk,
  input wire target_reset,
  output wire target_request,
  output wire [REQUEST_WIDTH-1:0] target_data,
  input wire target_acknowledge,
  input wire [RESPONSE_WIDTH-1:0] target_response
);

  reg request_toggle;
  reg [REQUEST_WIDTH-1:0] request_hold;
  reg request_seen;
  reg acknowledge_toggle;
  reg [RESPONSE_WIDTH-1:0] response_hold;
  wire request_synced;
  wire acknowledge_synced;

  // source end

  cdc_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(source_clk),
    .reset(source_reset),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_synced)
  );

  assign source_done = source_busy & (acknowledge_synced == request_toggle);

  always @(posedge source_clk) begin
    if (source_reset) begin
      request_toggle <= 1'b0;
      request_hold <= {REQUEST_WIDTH{1'b0}};
      source_busy <= 1'b0;
    end else if (source_request & ~source_busy) begin
      request_toggle <= ~request_toggle;
      request_hold <= source_data;
      source_busy <= 1'b1;
    end else if (source_done) begin
      source_busy <= 1'b0;
    end
  end

  // target end

  cdc_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(target_clk),
    .reset(target_reset),
    .data_in(request_toggle),
    .data_out(request_synced)
  );

  assign target_request = request_synced ^ request_seen;

  always @(posedge target_clk) begin
    if (target_reset) begin
      request_seen <= 1'b0;
      acknowledge_toggle <= 1'b0;
      response_hold <= {RESPONSE_WIDTH{1'b0}};
    end else begin
      request_seen <= request_synced;
      if (target_acknowledge) begin
        acknowledge_toggle <= request_synced;
        response_hold <= target_response;
      end
    end
  end

  // both held stable from their toggle until the far end has seen it
  assign target_data = request_hold;
  assign source_response = response_hold;
endmodule

`default_nettype wire
