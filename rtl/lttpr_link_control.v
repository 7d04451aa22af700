`default_nettype none

module lttpr_link_control #(
  parameter MIN_FILL = 2,
  parameter HOLD_LIMIT = 75,
  parameter SETTLE_CYCLES = 8,
  parameter OVERFLOW_FILL = 16
) (
  input wire clk,
  input wire reset,
  input wire [3:0] lane_deskew_held,
  input wire [3:0] lane_comp_slot,
  input wire [3:0] lane_comp_slot_cb,
  input wire [3:0] lane_comp_next_cb,
  input wire [23:0] lane_fill_level,
  input wire [3:0] lane_block_lock,
  input wire [3:0] lane_frame_lock,
  input wire [3:0] lane_lock_loss,
  input wire [3:0] lane_fill_alarm,
  output reg [3:0] deskew_release,
  output reg [3:0] deskew_skip,
  output reg [7:0] comp_command,
  output reg [3:0] deskew_timeout,
  output reg [3:0] status_block_lock,
  output reg [3:0] status_frame_lock,
  output reg link_up,
  output reg status_link_up,
  output reg restart
);

  localparam [1:0] PASS = 2'd0;
  localparam [1:0] DROP = 2'd1;
  localparam [1:0] ADD = 2'd2;
  localparam [1:0] PASS_CB = 2'd3;

  // partition outputs, registered on arrival
  reg [3:0] held;
  reg [3:0] slot;
  reg [3:0] slot_cb;
  reg [3:0] next_cb;
  reg [23:0] fill;
  reg [3:0] lock_loss;
  reg [3:0] fill_alarm;

  always @(posedge clk) begin
    if (reset) begin
      held <= 4'b0000;
      slot <= 4'b0000;
      slot_cb <= 4'b0000;
      next_cb <= 4'b0000;
      fill <= 24'd0;
      lock_loss <= 4'b0000;
      fill_alarm <= 4'b0000;
      status_block_lock <= 4'b0000;
      status_frame_lock <= 4'b0000;
    end else begin
      held <= lane_deskew_held;
      slot <= lane_comp_slot;
      slot_cb <= lane_comp_slot_cb;
      next_cb <= lane_comp_next_cb;
      fill <= lane_fill_level;
      lock_loss <= lane_lock_loss;
      fill_alarm <= lane_fill_alarm;
      status_block_lock <= lane_block_lock;
      status_frame_lock <= lane_frame_lock;
    end
  end

  // a lane just pulsed counts as not held until its answer has come back
  wire [3:0] settled;
  wire [3:0] held_settled = held & settled;
  wire release_link = ~link_up & (&held_settled) & (&status_frame_lock) & ~(|lock_loss);
  // Lanes in step raise comp_slot together. A lane whose slot block is not a boundary block stays at the slot alone.
  wire out_of_step = (|slot) & ~(&slot);
  wire slot_empty;
  wire relock = link_up & ((|lock_loss) | out_of_step | slot_empty);
  wire [3:0] timed_out;

  // A fill alarm from a lane that reports more than OVERFLOW_FILL blocks is an overflow. The buffers then hold a
  // stream with blocks missing, so the link is restarted with its lanes reset rather than deskewed again, also
  // while it is down for another cause.
  wire [3:0] overflowed;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      reg [3:0] settle;
      reg [6:0] hold_time;

      assign settled[lane] = (settle == 4'd0);
      assign overflowed[lane] = fill_alarm[lane] & (fill[6*lane+:6] > OVERFLOW_FILL);
      assign timed_out[lane] = ~link_up & ~release_link & held_settled[lane] & (hold_time == HOLD_LIMIT);

      always @(posedge clk) begin
        if (reset) begin
          settle <= 4'd0;
          hold_time <= 7'd0;
        end else begin
          if (release_link | relock | timed_out[lane])
            settle <= SETTLE_CYCLES;
          else if (!settled[lane])
            settle <= settle - 4'd1;

          if (link_up | release_link | timed_out[lane] | ~held_settled[lane])
            hold_time <= 7'd0;
          else
            hold_time <= hold_time + 7'd1;
        end
      end
    end
  endgenerate

  // deskew
  always @(posedge clk) begin
    if (reset) begin
      link_up <= 1'b0;
      deskew_release <= 4'b0000;
      deskew_skip <= 4'b0000;
      deskew_timeout <= 4'b0000;
      restart <= 1'b0;
    end else begin
      if (release_link)
        link_up <= 1'b1;
      else if (relock)
        link_up <= 1'b0;
      deskew_release <= {4{release_link}};
      deskew_skip <= timed_out | {4{relock}};
      deskew_timeout <= timed_out;
      restart <= |overflowed;
    end
  end

  // port copy of link_up
  // The floorplan places it nearer the status pins, while link_up stays beside the logic that reads it. It takes
  // link_up's next value from link_up rather than from itself, so that synthesis keeps it as a register of its own.
  always @(posedge clk) begin
    if (reset)
      status_link_up <= 1'b0;
    else
      status_link_up <= release_link | (link_up & ~relock);
  end

  // compensation
  reg slot_seen;
  wire slot_active = |slot;
  wire slot_start = slot_active & ~slot_seen & link_up;
  wire slot_is_cb = (slot_cb[0] & slot_cb[1]) | (slot_cb[0] & slot_cb[2]) | (slot_cb[0] & slot_cb[3])
                  | (slot_cb[1] & slot_cb[2]) | (slot_cb[1] & slot_cb[3]) | (slot_cb[2] & slot_cb[3]);
  wire next_is_cb = (next_cb[0] & next_cb[1]) | (next_cb[0] & next_cb[2]) | (next_cb[0] & next_cb[3])
                  | (next_cb[1] & next_cb[2]) | (next_cb[1] & next_cb[3]) | (next_cb[2] & next_cb[3]);
  wire [5:0] fill_low_01 = (fill[11:6] < fill[5:0]) ? fill[11:6] : fill[5:0];
  wire [5:0] fill_low_23 = (fill[23:18] < fill[17:12]) ? fill[23:18] : fill[17:12];
  wire [5:0] fill_lowest = (fill_low_23 < fill_low_01) ? fill_low_23 : fill_low_01;
  reg [1:0] decision;
  reg cb_before;

  // A lane reports fill 0 when its slot block had not arrived as it announced the slot, so the slot's content is
  // unknown there. The link deskews again rather than act on it.
  assign slot_empty = slot_start & (fill_lowest == 6'd0);

  // Only the last CB of a run is dropped. Every lane then sends the block behind it as a frame start, so that no
  // lane's own copy decides the kind of a block time.
  always @(*) begin
    if (slot_is_cb && !next_is_cb && fill_lowest > MIN_FILL + 1)
      decision = DROP;
    else if (!slot_is_cb && !cb_before && fill_lowest < MIN_FILL && fill_lowest != 6'd0)
      decision = ADD;
    else if (slot_is_cb)
      decision = PASS_CB;
    else
      decision = PASS;
  end

  always @(posedge clk) begin
    if (reset) begin
      slot_seen <= 1'b0;
      comp_command <= 8'd0;
    end else begin
      slot_seen <= slot_active;
      if (slot_start)
        comp_command <= {4{decision}};
      else if (!slot_active)
        comp_command <= 8'd0;
    end
  end

  // A slot that repeats at once shows comp_slot low for a single cycle. A pass as a CB or an add has then sent a CB
  // in the block time before it, so no add is made there.
  always @(posedge clk) begin
    if (reset)
      cb_before <= 1'b0;
    else if (slot_seen & ~slot_active)
      cb_before <= comp_command[1];
    else if (~slot_active)
      cb_before <= 1'b0;
  end
endmodule

`default_nettype wire
