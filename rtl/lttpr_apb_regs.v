`default_nettype none

module lttpr_apb_regs (
  input wire clk,
  input wire reset,
  input wire core_in_reset,
  input wire apb_psel,
  input wire apb_penable,
  input wire apb_pwrite,
  input wire [11:0] apb_paddr,
  input wire [31:0] apb_pwdata,
  input wire [3:0] apb_pstrb,
  output reg [31:0] apb_prdata,
  output reg apb_pready,
  output reg apb_pslverr,
  output reg irq,
  input wire [17:0] link_status,
  input wire [6:0] irq_event,
  output wire request_valid,
  output wire [25:0] request_data,
  input wire request_busy,
  input wire request_done,
  input wire [15:0] response_data
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] RESPOND = 3'd1;
  localparam [2:0] WAIT = 3'd2;
  localparam [2:0] REFRESH = 3'd3;
  localparam [2:0] HOLD = 3'd4;

  localparam [1:0] COMMAND_CONFIG = 2'd1;
  localparam [1:0] COMMAND_CLEAR = 2'd2;
  localparam [1:0] COMMAND_READ = 2'd3;

  // registers, with link_control packed as {check, gen, fec, enable}
  reg [7:0] link_control;
  reg [15:0] remap;
  reg [6:0] irq_status;
  reg [6:0] irq_enable;

  // address decode
  wire [9:0] word = apb_paddr[11:2];
  wire select_id = (word == 10'h000);
  wire select_link_control = (word == 10'h001);
  wire select_remap = (word == 10'h002);
  wire select_link_status = (word == 10'h003);
  wire select_irq_status = (word == 10'h004);
  wire select_irq_enable = (word == 10'h005);
  wire select_counter_clear = (word == 10'h006);
  wire select_lane_counter = (word[9:6] == 4'h1) & (word[2:0] <= 3'd4);
  wire select_timeout = (word[9:1] == 9'h040);
  wire select_counter = select_lane_counter | select_timeout;

  wire local_read = select_id | select_link_control | select_remap | select_link_status | select_irq_status | select_irq_enable;
  wire local_write = select_irq_status | select_irq_enable;
  wire crossing_write = select_link_control | select_remap | select_counter_clear;
  wire crossing = apb_pwrite ? crossing_write : select_counter;
  wire access_valid = apb_pwrite ? (local_write | crossing_write) : (local_read | select_counter);

  // new configuration with the write merged in by byte
  wire write_low = apb_pwrite & apb_pstrb[0];
  wire write_high = apb_pwrite & apb_pstrb[1];
  wire [7:0] link_control_next;
  wire [15:0] remap_next;

  assign link_control_next[1:0] = (select_link_control & write_low) ? apb_pwdata[1:0] : link_control[1:0];
  assign link_control_next[3:2] = (select_link_control & write_low) ? apb_pwdata[5:4] : link_control[3:2];
  assign link_control_next[5:4] = (select_link_control & write_high) ? apb_pwdata[9:8] : link_control[5:4];
  assign link_control_next[7:6] = (select_link_control & write_high) ? apb_pwdata[13:12] : link_control[7:6];
  assign remap_next[7:0] = (select_remap & write_low) ? apb_pwdata[7:0] : remap[7:0];
  assign remap_next[15:8] = (select_remap & write_high) ? apb_pwdata[15:8] : remap[15:8];

  // read data
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (select_id)
      read_value = 32'h4C54_5052;
    if (select_link_control)
      read_value = {18'd0, link_control[7:6], 2'd0, link_control[5:4], 2'd0, link_control[3:2], 2'd0, link_control[1:0]};
    if (select_remap)
      read_value = {16'd0, remap};
    if (select_link_status)
      read_value = {7'd0, core_in_reset, 6'd0, link_status};
    if (select_irq_status)
      read_value = {25'd0, irq_status};
    if (select_irq_enable)
      read_value = {25'd0, irq_enable};
  end

  // transfer control
  reg [2:0] state;
  reg [1:0] hold_count;
  reg refresh_pending;
  reg stale_access;

  wire idle = (state == IDLE) & ~request_busy;
  wire start_refresh = idle & refresh_pending & ~core_in_reset;
  wire start = idle & ~start_refresh & apb_psel;
  wire start_stale = start & apb_penable & stale_access;
  wire start_error = start & (start_stale | ~access_valid);
  wire start_local = start & ~start_error & ~crossing;
  wire start_crossing = start & ~start_error & crossing;
  wire launch_crossing = (start_crossing | (state == HOLD)) & ~core_in_reset;

  assign request_valid = launch_crossing | start_refresh;
  assign request_data[25:24] = start_refresh ? COMMAND_CONFIG
                             : ~apb_pwrite ? COMMAND_READ
                             : select_counter_clear ? COMMAND_CLEAR
                             : COMMAND_CONFIG;
  assign request_data[23:0] = start_refresh ? {remap, link_control}
                            : ~apb_pwrite ? {17'd0, select_timeout, select_timeout ? {5'd0, word[0]} : {word[5:3], word[2:0]}}
                            : select_counter_clear ? {23'd0, write_low & apb_pwdata[0]}
                            : {remap_next, link_control_next};

  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      hold_count <= 2'd0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      link_control <= 8'h0C;
      remap <= 16'hE4E4;
      refresh_pending <= 1'b1;
    end else begin
      if (core_in_reset)
        refresh_pending <= 1'b1;

      case (state)
        IDLE: begin
          if (start_refresh) begin
            state <= REFRESH;
          end else if (start_error) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (start_local) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_prdata <= apb_pwrite ? 32'd0 : read_value;
          end else if (launch_crossing) begin
            state <= WAIT;
          end else if (start_crossing) begin
            state <= HOLD;
            hold_count <= 2'd0;
          end
        end
        HOLD: begin
          hold_count <= hold_count + 2'd1;
          if (!core_in_reset) begin
            state <= WAIT;
          end else if (hold_count == 2'd3) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        RESPOND: begin
          state <= IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata <= 32'd0;
        end
        WAIT: begin
          if (core_in_reset) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (request_done) begin
            state <= RESPOND;
            apb_pready <= 1'b1;
            apb_prdata <= apb_pwrite ? 32'd0 : {16'd0, response_data};
            if (apb_pwrite & ~select_counter_clear) begin
              link_control <= link_control_next;
              remap <= remap_next;
              refresh_pending <= 1'b0;
            end
          end
        end
        REFRESH: begin
          if (core_in_reset)
            state <= IDLE;
          else if (request_done) begin
            state <= IDLE;
            refresh_pending <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // a crossing access left in flight by presetn is still held by the master once the
  // domain is released, so this flag survives presetn and the access is answered with an error
  always @(posedge clk) begin
    if (core_in_reset)
      stale_access <= 1'b0;
    else if (start_crossing & ~reset)
      stale_access <= 1'b1;
    else if (~apb_psel | ~apb_penable | (~reset & ((state == RESPOND) | start_stale)))
      stale_access <= 1'b0;
  end

  // interrupts, where a new event wins over a clear in the same cycle
  wire [6:0] irq_clear = (start_local & select_irq_status & write_low) ? apb_pwdata[6:0] : 7'd0;

  always @(posedge clk) begin
    if (reset) begin
      irq_status <= 7'd0;
      irq_enable <= 7'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      if (start_local & select_irq_enable & write_low)
        irq_enable <= apb_pwdata[6:0];
      irq <= |(irq_status & irq_enable);
    end
  end
endmodule

`default_nettype wire
