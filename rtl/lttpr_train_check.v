`default_nettype none

module lttpr_train_check (
  input wire clk,
  input wire reset,
  input wire enable,
  input wire [79:0] lane_data,
  input wire [3:0] lane_block_start,
  input wire [11:0] lane_block_offset,
  output reg [3:0] pattern_error
);

  localparam [3:0] DATA_HEADER = 4'b1100;
  localparam [3:0] CONTROL_HEADER = 4'b0011;

  genvar lane;
  genvar bit_index;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire [19:0] word = lane_data[20*lane+19:20*lane];
      wire block_start = lane_block_start[lane];
      wire [2:0] offset = lane_block_offset[3*lane+2:3*lane];

      // block state
      reg current_valid;
      reg current_data;
      reg current_checked;
      reg current_error;
      reg seeded;
      reg [30:0] history;

      // header of a block starting in this word
      reg [3:0] header;

      always @(*) begin
        case (offset)
          3'd1: header = word[7:4];
          3'd2: header = word[11:8];
          3'd3: header = word[15:12];
          3'd4: header = word[19:16];
          default: header = word[3:0];
        endcase
      end

      wire next_data = (header == DATA_HEADER);
      wire next_control = (header == CONTROL_HEADER);

      // payload bits of data blocks in this word, in line order, with the header removed
      wire tail_taken = current_valid & current_data;
      wire head_taken = block_start & next_data;
      wire [2:0] tail_count = ~tail_taken ? 3'd0 : block_start ? offset : 3'd5;
      wire [2:0] head_count = head_taken ? 3'd4 - offset : 3'd0;
      wire [2:0] total_count = tail_count + head_count;
      reg [19:0] payload;

      always @(*) begin
        if (!block_start)
          payload = word;
        else if (!tail_taken)
          payload = word >> {offset + 3'd1, 2'b00};
        else
          payload = (word & ~(20'hFFFFF << {offset, 2'b00})) | ((word >> {offset + 3'd1, 2'b00}) << {offset, 2'b00});
      end

      // checking the recurrence on the received bits, seeded with the last 31 bits of the
      // previous data block, flags exactly the blocks that differ from the prediction
      wire [50:0] extended = {payload, history};
      wire [19:0] violation;

      for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1) begin : g_recurrence
        assign violation[bit_index] = extended[31+bit_index] ^ extended[3+bit_index] ^ extended[bit_index];
      end

      wire [19:0] tail_mask = ~(20'hFFFFF << {tail_count, 2'b00});
      wire [19:0] total_mask = ~(20'hFFFFF << {total_count, 2'b00});
      wire tail_violation = |(violation & tail_mask);
      wire head_violation = |(violation & total_mask & ~tail_mask);
      wire next_checked = seeded | tail_taken;

      reg [30:0] history_next;

      always @(*) begin
        case (total_count)
          3'd1: history_next = extended[34:4];
          3'd2: history_next = extended[38:8];
          3'd3: history_next = extended[42:12];
          3'd4: history_next = extended[46:16];
          3'd5: history_next = extended[50:20];
          default: history_next = history;
        endcase
      end

      always @(posedge clk) begin
        if (reset | ~enable) begin
          current_valid <= 1'b0;
          current_data <= 1'b0;
          current_checked <= 1'b0;
          current_error <= 1'b0;
          seeded <= 1'b0;
          history <= 31'd0;
          pattern_error[lane] <= 1'b0;
        end else begin
          history <= history_next;
          pattern_error[lane] <= block_start & current_checked & current_data & (current_error | tail_violation);
          if (block_start) begin
            current_valid <= 1'b1;
            current_data <= next_data;
            current_checked <= next_checked;
            current_error <= head_violation;
            if (!next_data && !next_control)
              seeded <= 1'b0;
            else if (tail_taken)
              seeded <= 1'b1;
          end else begin
            current_error <= current_error | tail_violation;
          end
        end
      end
    end
  endgenerate
endmodule

`default_nettype wire
