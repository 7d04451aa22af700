`default_nettype none

module lttpr_train_gen (
  input wire clk,
  input wire reset,
  input wire enable,
  output reg [19:0] train_data
);

  localparam [127:0] FRAME_START = 128'h0F1E2D3C4B5A69788796A5B4C3D2E1F0;
  localparam [3:0] DATA_HEADER = 4'b1100;
  localparam [3:0] CONTROL_HEADER = 4'b0011;

  // prbs-31 advanced by one payload of 128 bits
  reg [30:0] prbs_state;
  wire [158:0] prbs_sequence;

  assign prbs_sequence[30:0] = prbs_state;

  genvar bit_index;
  generate
    for (bit_index = 31; bit_index < 159; bit_index = bit_index + 1) begin : g_prbs
      assign prbs_sequence[bit_index] = prbs_sequence[bit_index-28] ^ prbs_sequence[bit_index-31];
    end
  endgenerate

  // block sequence: frame start, 23 data blocks, and a cb after every 16th frame
  reg [4:0] block_index;
  reg [3:0] frame_index;
  reg in_cb;
  wire frame_start = ~in_cb & (block_index == 5'd0);
  wire last_block = (block_index == 5'd23);
  wire [131:0] block = in_cb ? {~FRAME_START, CONTROL_HEADER}
                     : frame_start ? {FRAME_START, CONTROL_HEADER}
                     : {prbs_sequence[158:31], DATA_HEADER};

  // gearbox, fill counted in 4-bit units
  reg [127:0] buffer;
  reg [5:0] fill;
  wire take_block = (fill < 6'd5);
  wire [147:0] merged = {20'd0, buffer} | ({16'd0, block} << {fill[2:0], 2'b00});

  // the generator is held in reset while its link does not send the pattern
  wire idle = reset | ~enable;

  always @(posedge clk) begin
    if (idle) begin
      buffer <= 128'd0;
      fill <= 6'd0;
      train_data <= 20'd0;
    end else begin
      if (take_block) begin
        train_data <= merged[19:0];
        buffer <= merged[147:20];
        fill <= fill + 6'd28;
      end else begin
        train_data <= buffer[19:0];
        buffer <= {20'd0, buffer[127:20]};
        fill <= fill - 6'd5;
      end
    end
  end

  always @(posedge clk) begin
    if (idle) begin
      prbs_state <= {31{1'b1}};
      block_index <= 5'd0;
      frame_index <= 4'd0;
      in_cb <= 1'b0;
    end else if (take_block) begin
      if (!in_cb && !frame_start)
        prbs_state <= prbs_sequence[158:128];

      if (in_cb) begin
        in_cb <= 1'b0;
        frame_index <= 4'd0;
      end else if (last_block) begin
        block_index <= 5'd0;
        if (frame_index == 4'd15)
          in_cb <= 1'b1;
        else
          frame_index <= frame_index + 4'd1;
      end else begin
        block_index <= block_index + 5'd1;
      end
    end
  end
endmodule

`default_nettype wire
