`default_nettype none

module lane_control (
  input wire core_clk,
  input wire core_rst_n,
  input wire rx_clk,
  input wire scan_en,
  input wire scan_mode,
  output wire core_reset,
  output wire rx_reset,
  output wire buffer_reset,
  output wire rx_gated_clk,
  input wire config_fec_enable,
  input wire config_rx_clock_enable,
  input wire deskew_release,
  input wire deskew_skip,
  input wire [1:0] comp_command,
  output reg fec_enable,
  output reg release_pulse,
  output reg skip_pulse,
  output reg [1:0] command,
  input wire rx_block_lock,
  input wire rx_frame_lock,
  input wire rx_lock_loss_toggle,
  input wire rx_overflow_toggle,
  input wire underflow,
  input wire [2:0] corrected_count,
  input wire [1:0] failed_count,
  output reg status_block_lock,
  output reg status_frame_lock,
  output wire core_frame_lock,
  output reg event_lock_loss,
  output reg event_fill_alarm,
  output reg [2:0] event_corrected,
  output reg [1:0] event_failed
);

  // resets
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .reset(core_reset)
  );

  // The rx reset passes four stages. While the last two release it, the rx gate is held open, so that the rx
  // registers see the reset on at least one edge even if rx_clk was stopped all through the reset.
  wire rx_reset_early;

  reset_sync u_rx_reset_early (
    .clk(rx_clk),
    .reset_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .reset(rx_reset_early)
  );

  reset_sync u_rx_reset_sync (
    .clk(rx_clk),
    .reset_n_in(~rx_reset_early),
    .scan_mode(scan_mode),
    .reset(rx_reset)
  );

  // The core side of the skew buffer and the rx status wait for the rx side to leave reset. With rx_clk stopped
  // the rx flops keep their old pointer and lock state until the clock returns.
  reset_sync u_buffer_reset_sync (
    .clk(core_clk),
    .reset_n_in(~rx_reset),
    .scan_mode(scan_mode),
    .reset(buffer_reset)
  );

  // input registers
  always @(posedge core_clk) begin
    if (core_reset) begin
      fec_enable <= 1'b0;
      release_pulse <= 1'b0;
      skip_pulse <= 1'b0;
      command <= 2'd0;
    end else begin
      fec_enable <= config_fec_enable;
      release_pulse <= deskew_release;
      skip_pulse <= deskew_skip;
      command <= comp_command;
    end
  end

  // rx clock gate
  // The enable is taken in reset as well, since the link control raises it before it releases the lane and drops
  // it only after the lane has been in reset for eight cycles. A disabled lane's rx clock then stops.
  reg rx_clock_enable;
  wire rx_clock_enable_sync;
  reg rx_gate_open;

  always @(posedge core_clk) begin
    rx_clock_enable <= config_rx_clock_enable;
  end

  cdc_sync u_rx_enable_sync (
    .clk(rx_clk),
    .reset(1'b0),
    .data_in(rx_clock_enable),
    .data_out(rx_clock_enable_sync)
  );

  always @(posedge rx_clk) begin
    rx_gate_open <= rx_clock_enable_sync | (rx_reset & ~rx_reset_early);
  end

  clock_gate u_rx_gate (
    .clk(rx_clk),
    .enable(rx_gate_open),
    .scan_en(scan_en),
    .gated_clk(rx_gated_clk)
  );

  // status from the rx domain
  wire [3:0] rx_status;

  cdc_sync #(
    .WIDTH(4)
  ) u_status_sync (
    .clk(core_clk),
    .reset(buffer_reset),
    .data_in({rx_overflow_toggle, rx_lock_loss_toggle, rx_frame_lock, rx_block_lock}),
    .data_out(rx_status)
  );

  // The read side takes frame lock straight from the synchronizer, one register ahead of the write pointer's
  // decode register. A frame start committed as lock returns then never reaches the read side before the lock does,
  // even when the two synchronizers resolve a cycle apart.
  assign core_frame_lock = rx_status[1];

  reg lock_loss_seen;
  reg overflow_seen;

  always @(posedge core_clk) begin
    if (buffer_reset) begin
      lock_loss_seen <= 1'b0;
      overflow_seen <= 1'b0;
      status_block_lock <= 1'b0;
      status_frame_lock <= 1'b0;
      event_lock_loss <= 1'b0;
      event_fill_alarm <= 1'b0;
      event_corrected <= 3'd0;
      event_failed <= 2'd0;
    end else begin
      lock_loss_seen <= rx_status[2];
      overflow_seen <= rx_status[3];
      status_block_lock <= rx_status[0];
      status_frame_lock <= rx_status[1];
      event_lock_loss <= rx_status[2] ^ lock_loss_seen;
      event_fill_alarm <= underflow || (rx_status[3] ^ overflow_seen);
      event_corrected <= corrected_count;
      event_failed <= failed_count;
    end
  end

endmodule

`default_nettype wire
