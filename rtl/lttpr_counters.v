`default_nettype none

module lttpr_counters (
  input wire clk,
  input wire reset,
  input wire [23:0] lane_event_corrected,
  input wire [15:0] lane_event_failed,
  input wire [7:0] lane_event_lock_loss,
  input wire [7:0] lane_event_fill_alarm,
  input wire [7:0] pattern_error,
  input wire [7:0] deskew_timeout,
  input wire [1:0] link_up,
  input wire clear,
  input wire read,
  input wire [6:0] read_index,
  output reg read_done,
  output reg [15:0] read_data,
  output reg [6:0] irq_event
);

  // partition events, registered on arrival
  reg [23:0] corrected;
  reg [15:0] failed;
  reg [7:0] lock_loss;
  reg [7:0] fill_alarm;

  always @(posedge clk) begin
    if (reset) begin
      corrected <= 24'd0;
      failed <= 16'd0;
      lock_loss <= 8'd0;
      fill_alarm <= 8'd0;
    end else begin
      corrected <= lane_event_corrected;
      failed <= lane_event_failed;
      lock_loss <= lane_event_lock_loss;
      fill_alarm <= lane_event_fill_alarm;
    end
  end

  // increments, counter 5 n + k for lane n, 40 and 41 for the deskew time-outs
  wire [3*42-1:0] increment;
  wire [16*42-1:0] count;

  genvar lane;
  genvar index;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane_increment
      assign increment[3*(5*lane)+:3] = corrected[3*lane+:3];
      assign increment[3*(5*lane+1)+:3] = {1'b0, failed[2*lane+:2]};
      assign increment[3*(5*lane+2)+:3] = {2'b00, lock_loss[lane]};
      assign increment[3*(5*lane+3)+:3] = {2'b00, fill_alarm[lane]};
      assign increment[3*(5*lane+4)+:3] = {2'b00, pattern_error[lane]};
    end

    for (index = 0; index < 2; index = index + 1) begin : g_link_increment
      wire [3:0] timeout = deskew_timeout[4*index+:4];
      assign increment[3*(40+index)+:3] = {2'b00, timeout[0]} + {2'b00, timeout[1]} + {2'b00, timeout[2]} + {2'b00, timeout[3]};
    end

    for (index = 0; index < 42; index = index + 1) begin : g_counter
      reg [15:0] value;
      wire [16:0] sum = {1'b0, value} + {14'd0, increment[3*index+:3]};

      always @(posedge clk) begin
        if (reset | clear)
          value <= 16'd0;
        else if (increment[3*index+:3] != 3'd0)
          value <= sum[16] ? 16'hFFFF : sum[15:0];
      end

      assign count[16*index+:16] = value;
    end
  endgenerate

  // snapshot for a read, taken before any increment of the same cycle lands
  wire [79:0] lane_count = count[80*read_index[5:3]+:80];
  wire [15:0] selected = read_index[6] ? count[640+16*read_index[0]+:16] : lane_count[16*read_index[2:0]+:16];

  always @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
      read_data <= 16'd0;
    end else begin
      read_done <= read;
      if (read)
        read_data <= selected;
    end
  end

  // interrupt events: link up and down, failed codeword, fill alarm, deskew time-out
  reg [1:0] link_up_last;

  always @(posedge clk) begin
    if (reset) begin
      link_up_last <= 2'b00;
      irq_event <= 7'd0;
    end else begin
      link_up_last <= link_up;
      irq_event[1:0] <= link_up & ~link_up_last;
      irq_event[3:2] <= ~link_up & link_up_last;
      irq_event[4] <= |failed;
      irq_event[5] <= |fill_alarm;
      irq_event[6] <= |deskew_timeout;
    end
  end
endmodule

`default_nettype wire
