`default_nettype none

module gf256_square #(
  parameter COUNT = 1
) (
  input wire [7:0] value,
  output wire [7:0] square
);
  // value^(2^COUNT) is linear in value, so each bit is the parity of a constant selection
  function [7:0] bit_mask;
    input integer bit_index;
    integer j;
    integer step;
    integer i;
    reg [14:0] power;
    begin
      bit_mask = 8'd0;
      for (j = 0; j < 8; j = j + 1) begin
        power = 15'd1 << j;
        for (step = 0; step < COUNT; step = step + 1) begin
          power = {power[7], 1'b0, power[6], 1'b0, power[5], 1'b0, power[4], 1'b0,
                   power[3], 1'b0, power[2], 1'b0, power[1], 1'b0, power[0]};
          for (i = 14; i >= 8; i = i - 1)
            if (power[i])
              power = power ^ (15'h011D << (i - 8));
        end
        bit_mask[j] = power[bit_index];
      end
    end
  endfunction

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : result
      localparam [7:0] MASK = bit_mask(i);
      assign square[i] = ^(value & MASK);
    end
  endgenerate
endmodule

`default_nettype wire
