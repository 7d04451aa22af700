`default_nettype none

module lttpr_train_gen (
  input wire clk,
  input wire reset,
  input wire enable,
  input wire link_up,
  input wire lane_block_start,
  input wire [2:0] lane_block_offset,
  input wire [1:0] lane_block_kind,
  output reg [19:0] train_data,
  output reg [4:0] train_select
);

  localparam [127:0] FRAME_START = 128'h0F1E2D3C4B5A69788796A5B4C3D2E1F0;
  localparam [3:0] DATA_HEADER = 4'b1100;
  localparam [3:0] CONTROL_HEADER = 4'b0011;

  localparam [1:0] KIND_IDLE = 2'd0;
  localparam [1:0] KIND_COMP = 2'd1;
  localparam [1:0] KIND_DATA = 2'd2;
  localparam [1:0] KIND_START = 2'd3;

  // framing of the forwarded stream, registered in step with the crossbar input register
  reg event_start;
  reg [2:0] event_offset;
  reg [1:0] event_kind;

  always @(posedge clk) begin
    if (reset) begin
      event_start <= 1'b0;
      event_offset <= 3'd0;
      event_kind <= KIND_IDLE;
    end else begin
      event_start <= lane_block_start;
      event_offset <= lane_block_offset;
      event_kind <= lane_block_kind;
    end
  end

  wire forwarded_start = event_start & (event_kind == KIND_START);

  // While the link is up the generator takes its block times and kinds from the forwarded stream, from its first
  // frame start on. Before that, and while the link is down, it frames its own stream.
  reg following;

  always @(posedge clk) begin
    if (reset | ~link_up)
      following <= 1'b0;
    else if (forwarded_start)
      following <= 1'b1;
  end

  wire follow = link_up & (following | forwarded_start);

  // switch between forwarded data and the pattern, at a forwarded frame start while the link is up
  reg sending;
  wire switch = (enable != sending) & (~link_up | forwarded_start);
  wire [2:0] switch_offset = link_up ? event_offset : 3'd0;
  wire [4:0] before_switch = ~(5'b11111 << switch_offset);
  wire active = sending | switch;

  always @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      train_select <= 5'b00000;
    end else if (switch) begin
      sending <= enable;
      train_select <= enable ? ~before_switch : before_switch;
    end else begin
      train_select <= {5{sending}};
    end
  end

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

  // own block sequence: frame start, 23 data blocks, and a cb after every 16th frame
  reg [4:0] block_index;
  reg [3:0] frame_index;
  reg in_cb;
  wire last_block = (block_index == 5'd23);
  // in_cb stays set through forwarded frames, so the own CB waits for the end of the frame in flight
  wire [1:0] own_kind = (block_index != 5'd0) ? KIND_DATA : in_cb ? KIND_COMP : KIND_START;
  wire [1:0] kind = follow ? event_kind : own_kind;
  reg [131:0] block;

  always @(*) begin
    case (kind)
      KIND_COMP: block = {~FRAME_START, CONTROL_HEADER};
      KIND_START: block = {FRAME_START, CONTROL_HEADER};
      KIND_DATA: block = {prbs_sequence[158:31], DATA_HEADER};
      default: block = 132'd0;
    endcase
  end

  // gearbox, fill counted in 4-bit units
  // A forwarded block start places the block at its own offset and ends the block before it there, which at the
  // first forwarded frame start cuts the generator's own block short.
  reg [127:0] buffer;
  reg [5:0] fill;
  wire short = (fill < 6'd5);
  wire take_block = follow ? event_start : short;
  wire [2:0] shift = follow ? event_offset : fill[2:0];
  wire [19:0] tail = buffer[19:0] & ~(20'hFFFFF << {shift, 2'b00});
  wire [147:0] merged = {128'd0, tail} | ({16'd0, block} << {shift, 2'b00});

  // the generator is held in reset while its link sends forwarded data, so that every pattern starts afresh
  wire idle = reset | ~active;

  always @(posedge clk) begin
    if (idle) begin
      buffer <= 128'd0;
      fill <= 6'd0;
      train_data <= 20'd0;
    end else if (take_block) begin
      train_data <= merged[19:0];
      buffer <= merged[147:20];
      fill <= {3'd0, shift} + 6'd28;
    end else begin
      train_data <= buffer[19:0];
      buffer <= {20'd0, buffer[127:20]};
      fill <= short ? 6'd0 : fill - 6'd5;
    end
  end

  // the own sequence also counts the forwarded blocks, so that it carries on in frame when the link goes down
  always @(posedge clk) begin
    if (idle) begin
      prbs_state <= {31{1'b1}};
      block_index <= 5'd0;
      frame_index <= 4'd0;
      in_cb <= 1'b0;
    end else if (take_block) begin
      case (kind)
        KIND_DATA: begin
          prbs_state <= prbs_sequence[158:128];
          if (last_block) begin
            block_index <= 5'd0;
            if (frame_index == 4'd15)
              in_cb <= 1'b1;
            else
              frame_index <= frame_index + 4'd1;
          end else begin
            block_index <= block_index + 5'd1;
          end
        end
        KIND_START: begin
          block_index <= 5'd1;
        end
        KIND_COMP: begin
          in_cb <= 1'b0;
          frame_index <= 4'd0;
        end
        default: begin
        end
      endcase
    end
  end
endmodule

`default_nettype wire
