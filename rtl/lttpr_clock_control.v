`default_nettype none

module lttpr_clock_control (
  input wire clk,
  input wire reset,
  input wire config_reset,
  input wire core_rst_n,
  input wire scan_en,
  input wire config_write,
  input wire [23:0] config_data,
  input wire [1:0] link_restart,
  output wire [7:0] lane_clk,
  output wire [7:0] lane_rst_n,
  output reg [7:0] lane_fec_enable,
  output reg [7:0] lane_rx_clock_enable,
  output wire [1:0] link_clk,
  output wire [1:0] link_reset,
  output reg [1:0] train_gen_enable,
  output reg [1:0] train_check_enable,
  output reg [15:0] remap_select
);

  localparam DISABLED = 2'd0;
  localparam ENABLING = 2'd1;
  localparam RUNNING = 2'd2;
  localparam DISABLING = 2'd3;

  // configuration as last written, {remap, check, gen, fec, enable}
  reg [23:0] config_shadow;

  always @(posedge clk) begin
    if (config_reset)
      config_shadow <= 24'hE4E4_0C;
    else if (config_write)
      config_shadow <= config_data;
  end

  wire [1:0] link_enable = config_shadow[1:0];

  // enable and disable sequences
  reg [1:0] link_reset_held;
  reg [7:0] lane_release;
  reg [7:0] lane_gate_open;
  reg [1:0] link_gate_open;

  genvar link;
  generate
    for (link = 0; link < 2; link = link + 1) begin : g_link
      reg [1:0] state;
      reg [3:0] count;
      wire sequence_done = (count == 4'd15);

      always @(posedge clk) begin
        if (reset) begin
          state <= DISABLING;
          count <= 4'd0;
        end else begin
          case (state)
            DISABLED: begin
              if (link_enable[link]) begin
                state <= ENABLING;
                count <= 4'd0;
              end
            end
            ENABLING: begin
              count <= count + 4'd1;
              if (!link_enable[link]) begin
                state <= DISABLING;
                count <= 4'd0;
              end else if (sequence_done) begin
                state <= RUNNING;
              end
            end
            RUNNING: begin
              if (!link_enable[link]) begin
                state <= DISABLING;
                count <= 4'd0;
              end else if (link_restart[link]) begin
                state <= ENABLING;
                count <= 4'd0;
              end
            end
            default: begin
              count <= count + 4'd1;
              if (sequence_done)
                state <= DISABLED;
            end
          endcase
        end
      end

      wire starting = (state == DISABLED) & link_enable[link];
      wire stopping = ((state == RUNNING) | (state == ENABLING)) & ~link_enable[link];
      wire opening = (state == ENABLING) & sequence_done & link_enable[link];
      wire restarting = (state == RUNNING) & link_enable[link] & link_restart[link];
      wire closing = (state == DISABLING) & sequence_done;
      wire rx_closing = (state == DISABLING) & (count == 4'd7);

      // gates stay open through reset, so every synchronous reset behind them is applied
      always @(posedge clk) begin
        if (reset) begin
          link_reset_held[link] <= 1'b1;
          lane_release[4*link+3:4*link] <= 4'b0000;
          lane_gate_open[4*link+3:4*link] <= 4'b1111;
          lane_rx_clock_enable[4*link+3:4*link] <= 4'b1111;
          link_gate_open[link] <= 1'b1;
        end else begin
          if (opening) begin
            link_reset_held[link] <= 1'b0;
            lane_release[4*link+3:4*link] <= 4'b1111;
          end else if (stopping | restarting) begin
            link_reset_held[link] <= 1'b1;
            lane_release[4*link+3:4*link] <= 4'b0000;
          end

          if (starting) begin
            lane_gate_open[4*link+3:4*link] <= 4'b1111;
            lane_rx_clock_enable[4*link+3:4*link] <= 4'b1111;
            link_gate_open[link] <= 1'b1;
          end else if (closing) begin
            lane_gate_open[4*link+3:4*link] <= 4'b0000;
            link_gate_open[link] <= 1'b0;
          end

          // The rx gates are told to close halfway through the disable, while the partitions' clocks still run to
          // take the command.
          if (rx_closing)
            lane_rx_clock_enable[4*link+3:4*link] <= 4'b0000;
        end
      end

      // running configuration
      // The map is taken at the start of every enable. FEC and training follow the register while the link is
      // enabled, and the decoders and the training generator apply a change at a frame start.
      wire enabled = link_enable[link] & (state != DISABLING);

      always @(posedge clk) begin
        if (reset) begin
          lane_fec_enable[4*link+3:4*link] <= 4'b1111;
          train_gen_enable[link] <= 1'b0;
          train_check_enable[link] <= 1'b0;
        end else if (enabled) begin
          lane_fec_enable[4*link+3:4*link] <= {4{config_shadow[2+link]}};
          train_gen_enable[link] <= config_shadow[4+link];
          train_check_enable[link] <= config_shadow[6+link];
        end
      end

      always @(posedge clk) begin
        if (reset)
          remap_select[8*link+7:8*link] <= 8'hE4;
        else if (starting)
          remap_select[8*link+7:8*link] <= config_shadow[8*link+15:8*link+8];
      end

      clock_gate u_link_gate (
        .clk(clk),
        .enable(link_gate_open[link]),
        .scan_en(scan_en),
        .gated_clk(link_clk[link])
      );
    end
  endgenerate

  assign link_reset = link_reset_held | {2{reset}};

  // partition clocks and resets
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      clock_gate u_lane_gate (
        .clk(clk),
        .enable(lane_gate_open[lane]),
        .scan_en(scan_en),
        .gated_clk(lane_clk[lane])
      );

      // the pin asserts the lane reset at once and the flop releases it
      assign lane_rst_n[lane] = core_rst_n & lane_release[lane];
    end
  endgenerate
endmodule

`default_nettype wire
