`default_nettype none

module gf256_inverse (
  input wire clk,
  input wire reset,
  input wire [7:0] value,
  output reg [7:0] inverse
);
  // 1/x = x^16 / x^17, where x^17 lies in the subfield GF(16) and its low four bits identify it. zero maps to zero.
  function [7:0] subfield_inverse;
    input [3:0] key;
    begin
      case (key)
        4'd0: subfield_inverse = 8'h00;
        4'd1: subfield_inverse = 8'h01;
        4'd2: subfield_inverse = 8'h44;
        4'd3: subfield_inverse = 8'h4F;
        4'd4: subfield_inverse = 8'h92;
        4'd5: subfield_inverse = 8'h4E;
        4'd6: subfield_inverse = 8'hD7;
        4'd7: subfield_inverse = 8'hD6;
        4'd8: subfield_inverse = 8'h0B;
        4'd9: subfield_inverse = 8'hDC;
        4'd10: subfield_inverse = 8'hDD;
        4'd11: subfield_inverse = 8'h98;
        4'd12: subfield_inverse = 8'h99;
        4'd13: subfield_inverse = 8'h0A;
        4'd14: subfield_inverse = 8'h45;
        default: subfield_inverse = 8'h93;
      endcase
    end
  endfunction

  wire [7:0] power16;
  wire [7:0] power17;
  wire [7:0] quotient;
  reg [7:0] stage_power16;
  reg [3:0] stage_key;

  gf256_square #(.COUNT(4)) u_power16 (.value(value), .square(power16));
  gf256_multiply u_power17 (.a(value), .b(power16), .product(power17));
  gf256_multiply u_quotient (.a(stage_power16), .b(subfield_inverse(stage_key)), .product(quotient));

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
