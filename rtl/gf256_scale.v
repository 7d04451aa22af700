`default_nettype none

module gf256_scale #(
  parameter EXPONENT = 0
) (
  input wire [7:0] value,
  output wire [7:0] scaled
);
  function [7:0] alpha_power;
    input integer exponent;
    integer count;
    integer i;
    reg [7:0] power;
    begin
      count = ((exponent % 255) + 255) % 255;
      power = 8'h01;
      for (i = 0; i < count; i = i + 1)
        power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
      alpha_power = power;
    end
  endfunction

  localparam [7:0] FACTOR = alpha_power(EXPONENT);

  gf256_multiply u_multiply (
    .a(value),
    .b(FACTOR),
    .product(scaled)
  );
endmodule

`default_nettype wire
