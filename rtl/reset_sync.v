module reset_sync (
  input wire clk,
  input wire reset_n_in,
  input wire scan_mode,
  output wire reset
);
  reg stage1;
  reg stage2;

  always @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan mode holds every synchronous reset inactive so that shift is not disturbed
  assign reset = ~stage2 & ~scan_mode;
endmodule
