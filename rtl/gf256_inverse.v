`default_nettype none

module gf256_inverse (
  input wire clk,
  input wire reset,
  input wire [7:0] value,
  output reg [7:0] inverse
);
  // 1/x = x^16 / x^17, where x^17 lies in the subfield GF(16) and its low four bits identify it. zero maps to zero.
  // the subfield inverses are a packed constant rather than a case, which synthesis would turn into a ROM
  localparam [127:0] SUBFIELD_INVERSE = 128'h93450A9998DDDC0BD6D74E924F440100;

  wire [7:0] power16;
  wire [7:0] power17;
  wire [7:0] quotient;
  reg [7:0] stage_power16;
  reg [3:0] stage_key;

  gf256_square #(.COUNT(4)) u_power16 (.value(value), .square(power16));
  gf256_multiply u_power17 (.a(value), .b(power16), .product(power17));
  gf256_multiply u_quotient (.a(stage_power16), .b(SUBFIELD_INVERSE[8*stage_key +: 8]), .product(quotient));

  always @(posedge clk) begin
    if (reset) begin
      stage_power16 <= 8'h00;
      stage_key <= 4'd0;
      inverse <= 8'h00;
    end else begin
      stage_power16 <= power16;
      stage_key <= power17[3:0];
      inverse <= quotient;
    end
  end
endmodule

`default_nettype wire
