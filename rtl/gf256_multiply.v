`default_nettype none

module gf256_multiply (
  input wire [7:0] a,
  input wire [7:0] b,
  output wire [7:0] product
);
  // product bit i is the parity of the partial products a[j] b[k] whose reduced x^(j+k) holds bit i
  function [63:0] term_mask;
    input integer bit_index;
    integer j;
    integer k;
    integer i;
    reg [14:0] power;
    begin
      term_mask = 64'd0;
      for (j = 0; j < 8; j = j + 1) begin
        for (k = 0; k < 8; k = k + 1) begin
          power = 15'd1 << (j + k);
          for (i = 14; i >= 8; i = i - 1)
            if (power[i])
              power = power ^ (15'h011D << (i - 8));
          term_mask[8*j+k] = power[bit_index];
        end
      end
    end
  endfunction

  wire [63:0] terms;

  genvar j;
  genvar k;
  genvar i;
  generate
    for (j = 0; j < 8; j = j + 1) begin : row
      for (k = 0; k < 8; k = k + 1) begin : column
        assign terms[8*j+k] = a[j] & b[k];
      end
    end

    for (i = 0; i < 8; i = i + 1) begin : result
      localparam [63:0] MASK = term_mask(i);
      assign product[i] = ^(terms & MASK);
    end
  endgenerate
endmodule

`default_nettype wire
