`default_nettype none

module lane_tx_pack #(
  parameter FEC_BYTES = 4
) (
  input wire clk,
  input wire reset,
  input wire block_tick,
  input wire block_valid,
  input wire block_comp,
  output reg fetch,
  input wire entry_valid,
  input wire [63:0] entry_data,
  input wire entry_last,
  output reg [19:0] tx_data,
  output reg block_start,
  output reg [2:0] block_offset
);
  localparam KIND_IDLE = 2'd0;
  localparam KIND_COMP = 2'd1;
  localparam KIND_FRAME = 2'd2;
  localparam [131:0] COMP_BLOCK = {~128'h0F1E2D3C4B5A69788796A5B4C3D2E1F0, 4'b0011};
  localparam LAST_ENTRY = 49;

  // a fetched entry reaches the nibble buffer LEAD cycles later, so a second sequencer runs that far ahead of the
  // output and fetches entries as its words need them. OUTPUT_DELAY is the least delay from the first block
  // time that has a frame's first chien results in place before its first entry is read.
  localparam LEAD = 6;
  localparam OUTPUT_DELAY = FEC_BYTES == 3 ? 173 : FEC_BYTES == 6 ? 169 : 171;

  // block kinds, one per block time
  reg [63:0] tag_kind;
  reg [4:0] tag_write;

  always @(posedge clk) begin
    if (reset) begin
      tag_kind <= 64'd0;
      tag_write <= 5'd0;
    end else if (block_tick) begin
      tag_kind[2*tag_write +: 2] <= ~block_valid ? KIND_IDLE : block_comp ? KIND_COMP : KIND_FRAME;
      tag_write <= tag_write + 5'd1;
    end
  end

  // start after the first block time
  reg [7:0] start_count;

  always @(posedge clk) begin
    if (reset)
      start_count <= 8'd0;
    else if ((start_count != 8'd0 || block_tick) && start_count != 8'hFF)
      start_count <= start_count + 8'd1;
  end

  // sequencers: 0 leads the output by LEAD cycles, 1 drives it
  reg [1:0] running;
  reg [3:0] current_kind;
  reg [11:0] current_index;
  reg [9:0] tag_read;
  reg [3:0] next_kind;
  reg [9:0] tag_following;
  reg [5:0] current_count;
  reg [5:0] frame_count;
  reg [11:0] stepped_index;
  reg [5:0] remaining;
  integer sequencer;
  integer lookahead;

  always @(*) begin
    for (lookahead = 0; lookahead < 2; lookahead = lookahead + 1) begin
      tag_following[5*lookahead +: 5] = tag_read[5*(lookahead) +: 5] + 5'd1;
      remaining = 6'd33 - current_index[6*(lookahead) +: 6];
      current_count[3*lookahead +: 3] = current_index[6*(lookahead) +: 6] >= 6'd28 ? remaining[2:0] : 3'd5;
      frame_count[3*lookahead +: 3] = 3'd0;
      if (current_kind[2*(lookahead) +: 2] == KIND_FRAME)
        frame_count[3*lookahead +: 3] = current_count[3*lookahead +: 3];
      if (next_kind[2*(lookahead) +: 2] == KIND_FRAME)
        frame_count[3*lookahead +: 3] = frame_count[3*lookahead +: 3] + 3'd5 - current_count[3*lookahead +: 3];
      stepped_index[6*lookahead +: 6] = current_index[6*(lookahead) +: 6] + 6'd5;
    end
  end

  always @(posedge clk) begin
    for (sequencer = 0; sequencer < 2; sequencer = sequencer + 1) begin
      if (reset) begin
        running[sequencer] <= 1'b0;
        current_kind[2*(sequencer) +: 2] <= KIND_IDLE;
        current_index[6*(sequencer) +: 6] <= 6'd0;
        tag_read[5*(sequencer) +: 5] <= 5'd0;
        next_kind[2*(sequencer) +: 2] <= KIND_IDLE;
      end else if (~running[sequencer]) begin
        if (start_count == (sequencer == 0 ? OUTPUT_DELAY - LEAD - 1 : OUTPUT_DELAY - 1)) begin
          running[sequencer] <= 1'b1;
          current_kind[2*(sequencer) +: 2] <= tag_kind[2*tag_read[5*(sequencer) +: 5] +: 2];
          next_kind[2*(sequencer) +: 2] <= tag_kind[2*tag_following[5*sequencer +: 5] +: 2];
          current_index[6*(sequencer) +: 6] <= 6'd0;
          tag_read[5*(sequencer) +: 5] <= tag_following[5*sequencer +: 5];
        end
      end else if (stepped_index[6*sequencer +: 6] >= 6'd33) begin
        current_kind[2*(sequencer) +: 2] <= next_kind[2*(sequencer) +: 2];
        next_kind[2*(sequencer) +: 2] <= tag_kind[2*tag_following[5*sequencer +: 5] +: 2];
        current_index[6*(sequencer) +: 6] <= stepped_index[6*sequencer +: 6] - 6'd33;
        tag_read[5*(sequencer) +: 5] <= tag_following[5*sequencer +: 5];
      end else begin
        current_index[6*(sequencer) +: 6] <= stepped_index[6*sequencer +: 6];
      end
    end
  end

  // entry requests from the leading sequencer
  reg [4:0] credit;
  reg [5:0] fetch_entry;

  wire [4:0] entry_size = fetch_entry == LAST_ENTRY ? 5'd8 : 5'd16;
  wire [4:0] demand = {2'd0, frame_count[2:0]};
  wire fetch_needed = running[0] && credit < demand;

  always @(posedge clk) begin
    if (reset) begin
      credit <= 5'd0;
      fetch_entry <= 6'd0;
      fetch <= 1'b0;
    end else begin
      fetch <= fetch_needed;
      if (fetch_needed) begin
        credit <= credit + entry_size - demand;
        fetch_entry <= fetch_entry == LAST_ENTRY ? 6'd0 : fetch_entry + 6'd1;
      end else if (running[0]) begin
        credit <= credit - demand;
      end
    end
  end

  // frame nibble buffer, written in halves of an entry
  reg [127:0] nibble_buffer;
  reg [1:0] write_half;
  reg [4:0] read_nibble;

  wire [1:0] upper_half = write_half + 2'd1;

  always @(posedge clk) begin
    if (reset) begin
      nibble_buffer <= 128'd0;
      write_half <= 2'd0;
    end else if (entry_valid) begin
      nibble_buffer[32*write_half +: 32] <= entry_data[31:0];
      if (~entry_last)
        nibble_buffer[32*upper_half +: 32] <= entry_data[63:32];
      write_half <= write_half + (entry_last ? 2'd1 : 2'd2);
    end
  end

  // output word
  wire [5:0] remaining_output = 6'd33 - current_index[11:6];
  reg [19:0] word;
  reg [2:0] skip;
  reg [4:0] source;
  reg [1:0] kind;
  reg [5:0] index;
  integer position;

  always @(*) begin
    skip = 3'd0;
    if (current_kind[3:2] != KIND_FRAME && next_kind[3:2] == KIND_FRAME)
      skip = current_count[5:3];
    word = 20'd0;
    for (position = 0; position < 5; position = position + 1) begin
      if (position < current_count[5:3]) begin
        kind = current_kind[3:2];
        index = current_index[11:6] + position[5:0];
      end else begin
        kind = next_kind[3:2];
        index = position[5:0] - {3'd0, current_count[5:3]};
      end
      source = read_nibble + position[4:0] - {2'd0, skip};
      if (kind == KIND_FRAME)
        word[4*position +: 4] = nibble_buffer[4*source +: 4];
      else if (kind == KIND_COMP)
        word[4*position +: 4] = COMP_BLOCK[4*index +: 4];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      read_nibble <= 5'd0;
      tx_data <= 20'd0;
      block_start <= 1'b0;
      block_offset <= 3'd0;
    end else if (running[1]) begin
      read_nibble <= read_nibble + {2'd0, frame_count[5:3]};
      tx_data <= word;
      block_start <= current_index[11:6] == 6'd0 || current_index[11:6] >= 6'd29;
      block_offset <= current_index[11:6] == 6'd0 ? 3'd0 : remaining_output[2:0];
    end
  end
endmodule

`default_nettype wire
