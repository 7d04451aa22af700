`default_nettype none

module lane_skew_read (
  input wire clk,
  input wire reset,
  input wire deskew_release,
  input wire deskew_skip,
  input wire [1:0] comp_command,
  input wire frame_lock,
  input wire [5:0] fill,
  input wire [4:0] head_index,
  input wire head_frame_start,
  input wire head_comp,
  input wire [3:0] head_header,
  input wire next_frame_start,
  input wire next_comp,
  input wire [3:0] next_header,
  input wire third_comp,
  input wire [63:0] read_data,
  output reg [1:0] pop_count,
  output wire flush,
  output wire read_enable,
  output wire [5:0] read_address,
  output reg block_tick,
  output reg block_valid,
  output reg [131:0] block_data,
  output reg block_frame_start,
  output reg block_comp,
  output reg deskew_held,
  output reg comp_slot,
  output reg comp_slot_cb,
  output reg comp_next_cb,
  output reg [5:0] fill_level,
  output reg fill_alarm
);

  // hold at the frame start once the block behind it has arrived
  localparam [5:0] HOLD_FILL = 6'd2;

  localparam [1:0] HUNT = 2'd0;
  localparam [1:0] HOLD = 2'd1;
  localparam [1:0] SEND = 2'd2;

  localparam [1:0] COMMAND_DROP = 2'd1;
  localparam [1:0] COMMAND_ADD = 2'd2;
  localparam [1:0] COMMAND_PASS_CB = 2'd3;

  // block time cadence, gaps 7 7 6 7 6
  reg [5:0] phase;
  wire tick = (phase == 6'd0) || (phase == 6'd7) || (phase == 6'd14) || (phase == 6'd20) || (phase == 6'd27);
  wire tick_ahead = (phase == 6'd6) || (phase == 6'd13) || (phase == 6'd19) || (phase == 6'd26) || (phase == 6'd32);

  always @(posedge clk) begin
    if (reset)
      phase <= 6'd0;
    else if (phase == 6'd32)
      phase <= 6'd0;
    else
      phase <= phase + 6'd1;
  end

  // read head
  reg [1:0] state;
  reg [4:0] position;
  reg short_frame;
  reg released;
  reg skip_armed;
  reg skip_deferred;

  // Without frame lock every block that the read side can see was written before the lock was lost, so all of
  // them are discarded.
  assign flush = !frame_lock;
  wire [5:0] fill_seen = frame_lock ? fill : 6'd0;
  wire head_available = (fill_seen != 6'd0);
  wire next_available = (fill_seen > 6'd1);

  // Frame lock tags a CB corrupted into a weak frame start as a frame start, and the clean frame start or CB right
  // behind it as a boundary block too, while a true frame start is followed by a data block. Such a head is taken
  // for the CB that it is, so the lane neither hunts nor holds at it.
  wire head_weak = next_available && (next_frame_start || next_comp);
  wire hold_ready = (fill_seen >= HOLD_FILL) && !head_weak;
  wire head_data = head_available && !head_frame_start && !head_comp;
  wire boundary = (position == 5'd0);
  wire drop = (comp_command == COMMAND_DROP);
  wire add = (comp_command == COMMAND_ADD);
  wire release_taken = released || (deskew_release && deskew_held);

  // boundary slot candidate
  wire drop_first = drop && head_available;
  wire candidate_available = drop ? next_available : head_available;
  wire candidate_frame_start = drop ? next_frame_start : head_frame_start;
  wire candidate_comp = drop ? next_comp : head_comp;
  wire candidate_boundary = candidate_available && (candidate_frame_start || candidate_comp);

  // the link's majority gives the kind of the slot's block, and a drop is made only where the block after it is a
  // frame start
  wire treat_comp = (comp_command == COMMAND_PASS_CB);
  wire [3:0] candidate_header = drop ? next_header : head_header;

  reg [1:0] state_next;
  reg [4:0] position_next;
  reg short_next;
  reg released_next;
  reg skip_armed_next;
  reg skip_deferred_next;
  reg held_next;
  reg alarm;
  reg issue_valid;
  reg issue_frame_start;
  reg issue_comp;
  reg issue_read;
  reg issue_offset;
  reg [3:0] issue_header;

  always @(*) begin
    state_next = state;
    position_next = position;
    short_next = short_frame;
    released_next = released;
    skip_armed_next = skip_armed;
    skip_deferred_next = skip_deferred;
    held_next = deskew_held;
    alarm = 1'b0;
    pop_count = 2'd0;
    issue_valid = 1'b0;
    issue_frame_start = 1'b0;
    issue_comp = 1'b0;
    issue_read = 1'b0;
    issue_offset = 1'b0;
    issue_header = head_header;

    case (state)
      HUNT: begin
        skip_armed_next = 1'b0;
        skip_deferred_next = 1'b0;
        if (head_available) begin
          if (head_frame_start && !head_weak) begin
            state_next = HOLD;
            held_next = hold_ready;
          end else
            pop_count = 2'd1;
        end
      end

      HOLD: begin
        if (!frame_lock) begin
          held_next = 1'b0;
          released_next = 1'b0;
          state_next = HUNT;
        end else if (release_taken) begin
          held_next = 1'b0;
          if (deskew_skip)
            skip_armed_next = 1'b1;
          if (tick) begin
            pop_count = 2'd1;
            issue_valid = 1'b1;
            issue_frame_start = 1'b1;
            issue_read = 1'b1;
            state_next = SEND;
            position_next = 5'd1;
            short_next = 1'b0;
            released_next = 1'b0;
          end else
            released_next = 1'b1;
        end else if (deskew_skip || head_weak) begin
          // discard the held frame start, or a weak one, and hunt for the next one
          pop_count = 2'd1;
          held_next = 1'b0;
          state_next = HUNT;
        end else if (hold_ready)
          held_next = 1'b1;
      end

      SEND: begin
        if (tick) begin
          skip_armed_next = skip_armed || skip_deferred || deskew_skip;
          skip_deferred_next = 1'b0;
          if (!boundary) begin
            // frame body
            // A frame start or CB at the head here came early, so it is discarded with the rest of the frame.
            issue_valid = 1'b1;
            if (!short_frame && head_data) begin
              pop_count = 2'd1;
              issue_read = 1'b1;
            end else begin
              alarm = !short_frame;
              short_next = 1'b1;
              pop_count = {1'b0, head_available};
            end
            if (position == 5'd23) begin
              position_next = 5'd0;
              short_next = 1'b0;
            end else
              position_next = position + 5'd1;
          end else if (add) begin
            issue_valid = 1'b1;
            issue_comp = 1'b1;
          end else if (candidate_boundary && treat_comp) begin
            pop_count = {1'b0, drop_first} + 2'd1;
            issue_valid = 1'b1;
            issue_comp = 1'b1;
          end else if (candidate_boundary && !treat_comp && !skip_armed) begin
            pop_count = {1'b0, drop_first} + 2'd1;
            issue_valid = 1'b1;
            issue_frame_start = 1'b1;
            issue_read = 1'b1;
            issue_offset = drop;
            issue_header = candidate_header;
            position_next = 5'd1;
          end else if (candidate_boundary && skip_armed && !drop && head_frame_start) begin
            // stop at the slot's frame start after a skip, sending a zero block time
            state_next = HOLD;
            held_next = hold_ready;
            skip_armed_next = 1'b0;
            skip_deferred_next = 1'b0;
          end else begin
            // idle block time, or hunt for the next frame start after a skip
            pop_count = {1'b0, drop_first};
            if (skip_armed) begin
              state_next = HUNT;
              skip_armed_next = 1'b0;
              skip_deferred_next = 1'b0;
            end
          end
        end else begin
          if (deskew_skip) begin
            if (comp_slot)
              skip_deferred_next = 1'b1;
            else
              skip_armed_next = 1'b1;
          end
          // late or stray data blocks, and every block of a short frame, are discarded between block times
          if ((boundary && head_data) || (short_frame && head_available))
            pop_count = 2'd1;
        end
      end

      default: begin
        state_next = HUNT;
      end
    endcase
  end

  // slot announcement for the link control
  // comp_slot is low in the slot's own block time, so back-to-back slots show the link control a falling edge
  wire [5:0] fill_after = fill_seen - {4'd0, pop_count};
  wire slot_next = (state_next == SEND) && (position_next == 5'd0) && !tick_ahead;
  // A tick that pops two blocks makes a drop, which starts a frame, so a slot follows no more than one pop.
  wire slot_comp_next = pop_count[0] ? next_comp : head_comp;
  wire after_comp_next = pop_count[0] ? third_comp : next_comp;

  always @(posedge clk) begin
    if (reset) begin
      state <= HUNT;
      position <= 5'd0;
      short_frame <= 1'b0;
      released <= 1'b0;
      skip_armed <= 1'b0;
      skip_deferred <= 1'b0;
      deskew_held <= 1'b0;
      comp_slot <= 1'b0;
      comp_slot_cb <= 1'b0;
      comp_next_cb <= 1'b0;
      fill_level <= 6'd0;
      fill_alarm <= 1'b0;
    end else begin
      state <= state_next;
      position <= position_next;
      short_frame <= short_next;
      released <= released_next;
      skip_armed <= skip_armed_next;
      skip_deferred <= skip_deferred_next;
      deskew_held <= held_next;
      comp_slot <= slot_next;
      comp_slot_cb <= slot_next && (fill_after != 6'd0) && slot_comp_next;
      comp_next_cb <= slot_next && (fill_after > 6'd1) && after_comp_next;
      fill_alarm <= alarm;
      if (tick)
        fill_level <= fill_after;
    end
  end

  // payload read, two entries in consecutive cycles
  reg first_tick;
  reg first_valid;
  reg first_frame_start;
  reg first_comp;
  reg first_read;
  reg [3:0] first_header;
  reg [4:0] first_index;
  reg second_tick;
  reg second_valid;
  reg second_frame_start;
  reg second_comp;
  reg second_read;
  reg [3:0] second_header;
  wire [4:0] issue_index = head_index + {4'd0, issue_offset};

  assign read_enable = issue_read || first_read;
  assign read_address = first_read ? {first_index, 1'b1} : {issue_index, 1'b0};

  always @(posedge clk) begin
    if (reset) begin
      first_tick <= 1'b0;
      first_valid <= 1'b0;
      first_frame_start <= 1'b0;
      first_comp <= 1'b0;
      first_read <= 1'b0;
      first_header <= 4'd0;
      first_index <= 5'd0;
      second_tick <= 1'b0;
      second_valid <= 1'b0;
      second_frame_start <= 1'b0;
      second_comp <= 1'b0;
      second_read <= 1'b0;
      second_header <= 4'd0;
    end else begin
      first_tick <= tick;
      first_valid <= tick && issue_valid;
      first_frame_start <= tick && issue_frame_start;
      first_comp <= tick && issue_comp;
      first_read <= tick && issue_read;
      first_header <= issue_header;
      first_index <= issue_index;
      second_tick <= first_tick;
      second_valid <= first_valid;
      second_frame_start <= first_frame_start;
      second_comp <= first_comp;
      second_read <= first_read;
      second_header <= first_header;
    end
  end

  // block stream register, loaded straight from the macro output
  always @(posedge clk) begin
    if (reset) begin
      block_tick <= 1'b0;
      block_valid <= 1'b0;
      block_frame_start <= 1'b0;
      block_comp <= 1'b0;
      block_data <= 132'd0;
    end else begin
      block_tick <= second_tick;
      block_valid <= second_valid;
      block_frame_start <= second_frame_start;
      block_comp <= second_comp;
      if (first_tick)
        block_data[67:4] <= first_read ? read_data : 64'd0;
      if (second_tick) begin
        block_data[131:68] <= second_read ? read_data : 64'd0;
        block_data[3:0] <= second_read ? second_header : 4'd0;
      end
    end
  end

endmodule

`default_nettype wire
