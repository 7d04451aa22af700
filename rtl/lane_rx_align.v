`default_nettype none

module lane_rx_align (
  input wire clk,
  input wire reset,
  input wire [19:0] rx_data,
  output reg block_valid,
  output reg [131:0] block_data,
  output wire commit,
  output wire commit_frame_start,
  output wire commit_comp,
  output reg block_lock,
  output reg frame_lock,
  output reg lock_loss_toggle
);

  localparam [127:0] FS_CODE = 128'h0F1E2D3C4B5A69788796A5B4C3D2E1F0;
  localparam [3:0] DATA_HEADER = 4'b1100;
  localparam [3:0] CONTROL_HEADER = 4'b0011;

  // input register and word history
  reg [19:0] rx_word;
  reg [139:0] history;
  wire [159:0] window = {rx_word, history};

  always @(posedge clk) begin
    if (reset) begin
      rx_word <= 20'd0;
      history <= 140'd0;
    end else begin
      rx_word <= rx_data;
      history <= window[159:20];
    end
  end

  // block boundary tracking
  // remaining counts the bits of the current block still to come, starting with rx_word
  reg [7:0] remaining;
  reg block_ends;
  reg [4:0] end_bit;
  reg slip;
  wire [7:0] remaining_step = block_ends ? remaining + 8'd112 : remaining - 8'd20;
  wire [7:0] remaining_next = remaining_step + {7'd0, slip};

  always @(posedge clk) begin
    if (reset) begin
      remaining <= 8'd132;
      block_ends <= 1'b0;
      end_bit <= 5'd0;
    end else begin
      remaining <= remaining_next;
      block_ends <= (remaining_next <= 8'd20);
      end_bit <= remaining_next[4:0] - 5'd1;
    end
  end

  // block select
  function [3:0] byte_weight;
    input [7:0] bits;
    reg [1:0] pair0;
    reg [1:0] pair1;
    reg [1:0] pair2;
    reg [1:0] pair3;
    reg [2:0] half0;
    reg [2:0] half1;
    begin
      pair0 = {1'b0, bits[0]} + {1'b0, bits[1]};
      pair1 = {1'b0, bits[2]} + {1'b0, bits[3]};
      pair2 = {1'b0, bits[4]} + {1'b0, bits[5]};
      pair3 = {1'b0, bits[6]} + {1'b0, bits[7]};
      half0 = {1'b0, pair0} + {1'b0, pair1};
      half1 = {1'b0, pair2} + {1'b0, pair3};
      byte_weight = {1'b0, half0} + {1'b0, half1};
    end
  endfunction

  wire [131:0] block_window = window[{3'd0, end_bit} + 8'd9 +: 132];

  always @(posedge clk) begin
    if (reset) begin
      block_valid <= 1'b0;
      block_data <= 132'd0;
    end else begin
      block_valid <= block_ends;
      if (block_ends)
        block_data <= block_window;
    end
  end

  // block lock
  wire header_valid = (block_data[3:0] == DATA_HEADER) || (block_data[3:0] == CONTROL_HEADER);
  reg [4:0] good_count;
  reg [3:0] bad_count;
  reg block_lock_lost;

  always @(*) begin
    slip = 1'b0;
    block_lock_lost = 1'b0;
    if (block_valid && !header_valid) begin
      if (!block_lock)
        slip = 1'b1;
      else if (bad_count == 4'd7) begin
        slip = 1'b1;
        block_lock_lost = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      block_lock <= 1'b0;
      good_count <= 5'd0;
      bad_count <= 4'd0;
    end else begin
      if (block_valid) begin
        if (!block_lock) begin
          if (!header_valid)
            good_count <= 5'd0;
          else if (good_count == 5'd15) begin
            good_count <= 5'd0;
            block_lock <= 1'b1;
            bad_count <= 4'd0;
          end else
            good_count <= good_count + 5'd1;
        end else begin
          if (header_valid)
            bad_count <= 4'd0;
          else if (block_lock_lost) begin
            bad_count <= 4'd0;
            block_lock <= 1'b0;
          end else
            bad_count <= bad_count + 4'd1;
        end
      end
    end
  end

  // distance to the frame-start code, split over two cycles
  reg [23:0] quarter_counts;
  reg distance_valid;
  reg distance_locked;
  reg distance_control;
  reg distance_data;
  wire [127:0] fs_difference = block_data[131:4] ^ FS_CODE;
  reg [63:0] byte_counts;
  reg [39:0] eighth_counts;
  reg [23:0] quarter_sums;
  integer sum_index;

  always @(*) begin
    for (sum_index = 0; sum_index < 16; sum_index = sum_index + 1)
      byte_counts[4 * sum_index +: 4] = byte_weight(fs_difference[8 * sum_index +: 8]);
    for (sum_index = 0; sum_index < 8; sum_index = sum_index + 1)
      eighth_counts[5 * sum_index +: 5] = {1'b0, byte_counts[8 * sum_index +: 4]} + {1'b0, byte_counts[8 * sum_index + 4 +: 4]};
    for (sum_index = 0; sum_index < 4; sum_index = sum_index + 1)
      quarter_sums[6 * sum_index +: 6] = {1'b0, eighth_counts[10 * sum_index +: 5]} + {1'b0, eighth_counts[10 * sum_index + 5 +: 5]};
  end

  always @(posedge clk) begin
    if (reset) begin
      quarter_counts <= 24'd0;
      distance_valid <= 1'b0;
      distance_locked <= 1'b0;
      distance_control <= 1'b0;
      distance_data <= 1'b0;
    end else begin
      quarter_counts <= quarter_sums;
      distance_valid <= block_valid;
      distance_locked <= block_lock && !block_lock_lost;
      distance_control <= (block_data[3:0] == CONTROL_HEADER);
      distance_data <= (block_data[3:0] == DATA_HEADER);
    end
  end

  wire [6:0] half_low = {1'b0, quarter_counts[5:0]} + {1'b0, quarter_counts[11:6]};
  wire [6:0] half_high = {1'b0, quarter_counts[17:12]} + {1'b0, quarter_counts[23:18]};
  wire [7:0] distance = {1'b0, half_low} + {1'b0, half_high};

  // frame lock and boundary classification
  reg [4:0] position;
  reg [2:0] miss_count;
  wire boundary = (position == 5'd0);
  wire nearer_fs = (distance < 8'd64);
  wire miss = (distance >= 8'd33) && (distance <= 8'd95);
  wire acquire = !frame_lock && distance_control && (distance <= 8'd8);

  // A CB corrupted past the nearer-code rule is taken for a weak frame start. A recognized frame start or any
  // control block right behind it is then a boundary block. Both blocks keep their frame start tags, and the read
  // side takes a frame start followed by another one for a CB.
  reg weak_start;
  wire after_weak = frame_lock && (position == 5'd1) && weak_start;
  wire restart = after_weak && (distance <= 8'd32);
  wire late_boundary = after_weak && !restart && distance_control;

  // A frame start corrupted past the nearer-code rule is taken for a CB. A data block in the slot behind it is then
  // block 1 of the frame. Its payload is at a miss distance from both codes, while a frame start or CB whose header
  // took a symbol error keeps its own distance, so it is still classified.
  reg after_cb;
  wire late_start = frame_lock && boundary && after_cb && distance_data && miss;

  wire classify = (boundary && !late_start) || late_boundary;
  wire miss_limit = frame_lock && classify && miss && (miss_count == 3'd3);
  wire keep_frame = distance_valid && distance_locked && (acquire || (frame_lock && !miss_limit));

  assign commit = keep_frame;
  assign commit_frame_start = acquire || restart || (classify && nearer_fs);
  assign commit_comp = !acquire && classify && !nearer_fs;

  always @(posedge clk) begin
    if (reset) begin
      frame_lock <= 1'b0;
      position <= 5'd0;
      miss_count <= 3'd0;
      weak_start <= 1'b0;
      after_cb <= 1'b0;
    end else if (distance_valid) begin
      weak_start <= keep_frame && classify && nearer_fs && miss && !acquire;
      after_cb <= keep_frame && classify && !nearer_fs && !acquire;
      if (!keep_frame) begin
        frame_lock <= 1'b0;
        position <= 5'd0;
        miss_count <= 3'd0;
      end else begin
        frame_lock <= 1'b1;
        if (acquire || restart) begin
          position <= 5'd1;
          miss_count <= 3'd0;
        end else if (late_start)
          position <= 5'd2;
        else if (classify) begin
          position <= nearer_fs ? 5'd1 : 5'd0;
          miss_count <= miss ? miss_count + 3'd1 : 3'd0;
        end else
          position <= (position == 5'd23) ? 5'd0 : position + 5'd1;
      end
    end
  end

  // one toggle per loss, so that a block lock loss does not count twice
  always @(posedge clk) begin
    if (reset)
      lock_loss_toggle <= 1'b0;
    else if (block_lock_lost || (miss_limit && distance_valid && distance_locked))
      lock_loss_toggle <= ~lock_loss_toggle;
  end

endmodule

`default_nettype wire
