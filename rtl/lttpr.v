`default_nettype none

module lttpr (
  input wire core_clk,
  input wire core_rst_n,
  input wire rx_clk_0,
  input wire rx_clk_1,
  input wire rx_clk_2,
  input wire rx_clk_3,
  input wire rx_clk_4,
  input wire rx_clk_5,
  input wire rx_clk_6,
  input wire rx_clk_7,
  input wire [19:0] rx_data_0,
  input wire [19:0] rx_data_1,
  input wire [19:0] rx_data_2,
  input wire [19:0] rx_data_3,
  input wire [19:0] rx_data_4,
  input wire [19:0] rx_data_5,
  input wire [19:0] rx_data_6,
  input wire [19:0] rx_data_7,
  output wire [19:0] tx_data_0,
  output wire [19:0] tx_data_1,
  output wire [19:0] tx_data_2,
  output wire [19:0] tx_data_3,
  output wire [19:0] tx_data_4,
  output wire [19:0] tx_data_5,
  output wire [19:0] tx_data_6,
  output wire [19:0] tx_data_7,
  output wire [1:0] status_link_up,
  output wire [7:0] status_lane_lock,
  input wire pclk,
  input wire presetn,
  input wire apb_psel,
  input wire apb_penable,
  input wire apb_pwrite,
  input wire [11:0] apb_paddr,
  input wire [31:0] apb_pwdata,
  input wire [3:0] apb_pstrb,
  input wire [2:0] apb_pprot,
  output wire [31:0] apb_prdata,
  output wire apb_pready,
  output wire apb_pslverr,
  output wire irq,
  input wire scan_en,
  input wire scan_mode,
  input wire [34:0] scan_in,
  output wire [34:0] scan_out
);

  // resets
  // Each reset is carried into the other domain through two-stage synchronizers on assertion and release, and
  // its own domain stays in reset until the other has applied it.
  wire core_reset_in;
  wire apb_reset_in;
  wire core_reset;
  wire apb_reset;
  wire core_reset_pclk;
  wire apb_reset_core;

  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .reset(core_reset_in)
  );

  reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_n_in(presetn),
    .scan_mode(scan_mode),
    .reset(apb_reset_in)
  );

  cdc_reset u_core_reset_pclk (
    .source_clk(core_clk),
    .source_reset(core_reset_in),
    .held_reset(core_reset),
    .target_clk(pclk),
    .target_reset(apb_reset_in),
    .scan_mode(scan_mode),
    .carried_reset(core_reset_pclk)
  );

  cdc_reset u_apb_reset_core (
    .source_clk(pclk),
    .source_reset(apb_reset_in),
    .held_reset(apb_reset),
    .target_clk(core_clk),
    .target_reset(core_reset_in),
    .scan_mode(scan_mode),
    .carried_reset(apb_reset_core)
  );

  wire handshake_core_reset = core_reset | apb_reset_core;
  wire handshake_pclk_reset = apb_reset | core_reset_pclk;

  // partition signals, lane n at bit n of each group
  wire [7:0] lane_clk;
  wire [7:0] lane_rst_n;
  wire [7:0] lane_fec_enable;
  wire [7:0] lane_rx_clock_enable;
  wire [7:0] lane_deskew_release;
  wire [7:0] lane_deskew_skip;
  wire [15:0] lane_comp_command;
  wire [159:0] lane_tx_data;
  wire [7:0] lane_block_start;
  wire [23:0] lane_block_offset;
  wire [15:0] lane_block_kind;
  wire [7:0] lane_deskew_held;
  wire [7:0] lane_comp_slot;
  wire [7:0] lane_comp_slot_cb;
  wire [7:0] lane_comp_next_cb;
  wire [47:0] lane_fill_level;
  wire [7:0] lane_block_lock;
  wire [7:0] lane_frame_lock;
  wire [23:0] lane_event_corrected;
  wire [15:0] lane_event_failed;
  wire [7:0] lane_event_lock_loss;
  wire [7:0] lane_event_fill_alarm;

  lttpr_lane u_lane_0 (
    .rx_clk(rx_clk_0),
    .rx_data(rx_data_0),
    .core_clk(lane_clk[0]),
    .core_rst_n(lane_rst_n[0]),
    .config_fec_enable(lane_fec_enable[0]),
    .config_rx_clock_enable(lane_rx_clock_enable[0]),
    .deskew_release(lane_deskew_release[0]),
    .deskew_skip(lane_deskew_skip[0]),
    .comp_command(lane_comp_command[1:0]),
    .tx_data(lane_tx_data[19:0]),
    .event_block_start(lane_block_start[0]),
    .event_block_offset(lane_block_offset[2:0]),
    .event_block_kind(lane_block_kind[1:0]),
    .deskew_held(lane_deskew_held[0]),
    .comp_slot(lane_comp_slot[0]),
    .comp_slot_cb(lane_comp_slot_cb[0]),
    .comp_next_cb(lane_comp_next_cb[0]),
    .fill_level(lane_fill_level[5:0]),
    .status_block_lock(lane_block_lock[0]),
    .status_frame_lock(lane_frame_lock[0]),
    .event_corrected(lane_event_corrected[2:0]),
    .event_failed(lane_event_failed[1:0]),
    .event_lock_loss(lane_event_lock_loss[0]),
    .event_fill_alarm(lane_event_fill_alarm[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  lttpr_lane u_lane_1 (
    .rx_clk(rx_clk_1),
    .rx_data(rx_data_1),
    .core_clk(lane_clk[1]),
    .core_rst_n(lane_rst_n[1]),
    .config_fec_enable(lane_fec_enable[1]),
    .config_rx_clock_enable(lane_rx_clock_enable[1]),
    .deskew_release(lane_deskew_release[1]),
    .deskew_skip(lane_deskew_skip[1]),
    .comp_command(lane_comp_command[3:2]),
    .tx_data(lane_tx_data[39:20]),
    .event_block_start(lane_block_start[1]),
    .event_block_offset(lane_block_offset[5:3]),
    .event_block_kind(lane_block_kind[3:2]),
    .deskew_held(lane_deskew_held[1]),
    .comp_slot(lane_comp_slot[1]),
    .comp_slot_cb(lane_comp_slot_cb[1]),
    .comp_next_cb(lane_comp_next_cb[1]),
    .fill_level(lane_fill_level[11:6]),
    .status_block_lock(lane_block_lock[1]),
    .status_frame_lock(lane_frame_lock[1]),
    .event_corrected(lane_event_corrected[5:3]),
    .event_failed(lane_event_failed[3:2]),
    .event_lock_loss(lane_event_lock_loss[1]),
    .event_fill_alarm(lane_event_fill_alarm[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  lttpr_lane u_lane_2 (
    .rx_clk(rx_clk_2),
    .rx_data(rx_data_2),
    .core_clk(lane_clk[2]),
    .core_rst_n(lane_rst_n[2]),
    .config_fec_enable(lane_fec_enable[2]),
    .config_rx_clock_enable(lane_rx_clock_enable[2]),
    .deskew_release(lane_deskew_release[2]),
    .deskew_skip(lane_deskew_skip[2]),
    .comp_command(lane_comp_command[5:4]),
    .tx_data(lane_tx_data[59:40]),
    .event_block_start(lane_block_start[2]),
    .event_block_offset(lane_block_offset[8:6]),
    .event_block_kind(lane_block_kind[5:4]),
    .deskew_held(lane_deskew_held[2]),
    .comp_slot(lane_comp_slot[2]),
    .comp_slot_cb(lane_comp_slot_cb[2]),
    .comp_next_cb(lane_comp_next_cb[2]),
    .fill_level(lane_fill_level[17:12]),
    .status_block_lock(lane_block_lock[2]),
    .status_frame_lock(lane_frame_lock[2]),
    .event_corrected(lane_event_corrected[8:6]),
    .event_failed(lane_event_failed[5:4]),
    .event_lock_loss(lane_event_lock_loss[2]),
    .event_fill_alarm(lane_event_fill_alarm[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  lttpr_lane u_lane_3 (
    .rx_clk(rx_clk_3),
    .rx_data(rx_data_3),
    .core_clk(lane_clk[3]),
    .core_rst_n(lane_rst_n[3]),
    .config_fec_enable(lane_fec_enable[3]),
    .config_rx_clock_enable(lane_rx_clock_enable[3]),
    .deskew_release(lane_deskew_release[3]),
    .deskew_skip(lane_deskew_skip[3]),
    .comp_command(lane_comp_command[7:6]),
    .tx_data(lane_tx_data[79:60]),
    .event_block_start(lane_block_start[3]),
    .event_block_offset(lane_block_offset[11:9]),
    .event_block_kind(lane_block_kind[7:6]),
    .deskew_held(lane_deskew_held[3]),
    .comp_slot(lane_comp_slot[3]),
    .comp_slot_cb(lane_comp_slot_cb[3]),
    .comp_next_cb(lane_comp_next_cb[3]),
    .fill_level(lane_fill_level[23:18]),
    .status_block_lock(lane_block_lock[3]),
    .status_frame_lock(lane_frame_lock[3]),
    .event_corrected(lane_event_corrected[11:9]),
    .event_failed(lane_event_failed[7:6]),
    .event_lock_loss(lane_event_lock_loss[3]),
    .event_fill_alarm(lane_event_fill_alarm[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  lttpr_lane u_lane_4 (
    .rx_clk(rx_clk_4),
    .rx_data(rx_data_4),
    .core_clk(lane_clk[4]),
    .core_rst_n(lane_rst_n[4]),
    .config_fec_enable(lane_fec_enable[4]),
    .config_rx_clock_enable(lane_rx_clock_enable[4]),
    .deskew_release(lane_deskew_release[4]),
    .deskew_skip(lane_deskew_skip[4]),
    .comp_command(lane_comp_command[9:8]),
    .tx_data(lane_tx_data[99:80]),
    .event_block_start(lane_block_start[4]),
    .event_block_offset(lane_block_offset[14:12]),
    .event_block_kind(lane_block_kind[9:8]),
    .deskew_held(lane_deskew_held[4]),
    .comp_slot(lane_comp_slot[4]),
    .comp_slot_cb(lane_comp_slot_cb[4]),
    .comp_next_cb(lane_comp_next_cb[4]),
    .fill_level(lane_fill_level[29:24]),
    .status_block_lock(lane_block_lock[4]),
    .status_frame_lock(lane_frame_lock[4]),
    .event_corrected(lane_event_corrected[14:12]),
    .event_failed(lane_event_failed[9:8]),
    .event_lock_loss(lane_event_lock_loss[4]),
    .event_fill_alarm(lane_event_fill_alarm[4]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  lttpr_lane u_lane_5 (
    .rx_clk(rx_clk_5),
    .rx_data(rx_data_5),
    .core_clk(lane_clk[5]),
    .core_rst_n(lane_rst_n[5]),
    .config_fec_enable(lane_fec_enable[5]),
    .config_rx_clock_enable(lane_rx_clock_enable[5]),
    .deskew_release(lane_deskew_release[5]),
    .deskew_skip(lane_deskew_skip[5]),
    .comp_command(lane_comp_command[11:10]),
    .tx_data(lane_tx_data[119:100]),
    .event_block_start(lane_block_start[5]),
    .event_block_offset(lane_block_offset[17:15]),
    .event_block_kind(lane_block_kind[11:10]),
    .deskew_held(lane_deskew_held[5]),
    .comp_slot(lane_comp_slot[5]),
    .comp_slot_cb(lane_comp_slot_cb[5]),
    .comp_next_cb(lane_comp_next_cb[5]),
    .fill_level(lane_fill_level[35:30]),
    .status_block_lock(lane_block_lock[5]),
    .status_frame_lock(lane_frame_lock[5]),
    .event_corrected(lane_event_corrected[17:15]),
    .event_failed(lane_event_failed[11:10]),
    .event_lock_loss(lane_event_lock_loss[5]),
    .event_fill_alarm(lane_event_fill_alarm[5]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  lttpr_lane u_lane_6 (
    .rx_clk(rx_clk_6),
    .rx_data(rx_data_6),
    .core_clk(lane_clk[6]),
    .core_rst_n(lane_rst_n[6]),
    .config_fec_enable(lane_fec_enable[6]),
    .config_rx_clock_enable(lane_rx_clock_enable[6]),
    .deskew_release(lane_deskew_release[6]),
    .deskew_skip(lane_deskew_skip[6]),
    .comp_command(lane_comp_command[13:12]),
    .tx_data(lane_tx_data[139:120]),
    .event_block_start(lane_block_start[6]),
    .event_block_offset(lane_block_offset[20:18]),
    .event_block_kind(lane_block_kind[13:12]),
    .deskew_held(lane_deskew_held[6]),
    .comp_slot(lane_comp_slot[6]),
    .comp_slot_cb(lane_comp_slot_cb[6]),
    .comp_next_cb(lane_comp_next_cb[6]),
    .fill_level(lane_fill_level[41:36]),
    .status_block_lock(lane_block_lock[6]),
    .status_frame_lock(lane_frame_lock[6]),
    .event_corrected(lane_event_corrected[20:18]),
    .event_failed(lane_event_failed[13:12]),
    .event_lock_loss(lane_event_lock_loss[6]),
    .event_fill_alarm(lane_event_fill_alarm[6]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  lttpr_lane u_lane_7 (
    .rx_clk(rx_clk_7),
    .rx_data(rx_data_7),
    .core_clk(lane_clk[7]),
    .core_rst_n(lane_rst_n[7]),
    .config_fec_enable(lane_fec_enable[7]),
    .config_rx_clock_enable(lane_rx_clock_enable[7]),
    .deskew_release(lane_deskew_release[7]),
    .deskew_skip(lane_deskew_skip[7]),
    .comp_command(lane_comp_command[15:14]),
    .tx_data(lane_tx_data[159:140]),
    .event_block_start(lane_block_start[7]),
    .event_block_offset(lane_block_offset[23:21]),
    .event_block_kind(lane_block_kind[15:14]),
    .deskew_held(lane_deskew_held[7]),
    .comp_slot(lane_comp_slot[7]),
    .comp_slot_cb(lane_comp_slot_cb[7]),
    .comp_next_cb(lane_comp_next_cb[7]),
    .fill_level(lane_fill_level[47:42]),
    .status_block_lock(lane_block_lock[7]),
    .status_frame_lock(lane_frame_lock[7]),
    .event_corrected(lane_event_corrected[23:21]),
    .event_failed(lane_event_failed[15:14]),
    .event_lock_loss(lane_event_lock_loss[7]),
    .event_fill_alarm(lane_event_fill_alarm[7]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // top chains are stitched in the flow
  assign scan_out[34:32] = 3'b000;

  // clock gates and link sequencing
  wire config_write;
  wire [23:0] config_data;
  wire [1:0] link_clk;
  wire [1:0] link_reset;
  wire [1:0] train_gen_enable;
  wire [1:0] train_check_enable;
  wire [15:0] remap_select;
  wire [1:0] link_restart;

  lttpr_clock_control u_clock_control (
    .clk(core_clk),
    .reset(core_reset),
    .config_reset(handshake_core_reset),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .config_write(config_write),
    .config_data(config_data),
    .link_restart(link_restart),
    .lane_clk(lane_clk),
    .lane_rst_n(lane_rst_n),
    .lane_fec_enable(lane_fec_enable),
    .lane_rx_clock_enable(lane_rx_clock_enable),
    .link_clk(link_clk),
    .link_reset(link_reset),
    .train_gen_enable(train_gen_enable),
    .train_check_enable(train_check_enable),
    .remap_select(remap_select)
  );

  // link control
  // A lane whose skew buffer ran empty or overflowed is no longer in step with the other three, so its fill alarm
  // makes the link deskew again, as a lock loss does. An overflow also restarts the link through its enable sequence.
  wire [7:0] deskew_timeout;
  wire [7:0] status_block_lock;
  wire [1:0] link_up;
  wire [7:0] lane_out_of_step = lane_event_lock_loss | lane_event_fill_alarm;

  lttpr_link_control u_link_control_a (
    .clk(core_clk),
    .reset(link_reset[0]),
    .lane_deskew_held(lane_deskew_held[3:0]),
    .lane_comp_slot(lane_comp_slot[3:0]),
    .lane_comp_slot_cb(lane_comp_slot_cb[3:0]),
    .lane_comp_next_cb(lane_comp_next_cb[3:0]),
    .lane_fill_level(lane_fill_level[23:0]),
    .lane_block_lock(lane_block_lock[3:0]),
    .lane_frame_lock(lane_frame_lock[3:0]),
    .lane_lock_loss(lane_out_of_step[3:0]),
    .lane_fill_alarm(lane_event_fill_alarm[3:0]),
    .deskew_release(lane_deskew_release[3:0]),
    .deskew_skip(lane_deskew_skip[3:0]),
    .comp_command(lane_comp_command[7:0]),
    .deskew_timeout(deskew_timeout[3:0]),
    .status_block_lock(status_block_lock[3:0]),
    .status_frame_lock(status_lane_lock[3:0]),
    .link_up(link_up[0]),
    .status_link_up(status_link_up[0]),
    .restart(link_restart[0])
  );

  lttpr_link_control u_link_control_b (
    .clk(core_clk),
    .reset(link_reset[1]),
    .lane_deskew_held(lane_deskew_held[7:4]),
    .lane_comp_slot(lane_comp_slot[7:4]),
    .lane_comp_slot_cb(lane_comp_slot_cb[7:4]),
    .lane_comp_next_cb(lane_comp_next_cb[7:4]),
    .lane_fill_level(lane_fill_level[47:24]),
    .lane_block_lock(lane_block_lock[7:4]),
    .lane_frame_lock(lane_frame_lock[7:4]),
    .lane_lock_loss(lane_out_of_step[7:4]),
    .lane_fill_alarm(lane_event_fill_alarm[7:4]),
    .deskew_release(lane_deskew_release[7:4]),
    .deskew_skip(lane_deskew_skip[7:4]),
    .comp_command(lane_comp_command[15:8]),
    .deskew_timeout(deskew_timeout[7:4]),
    .status_block_lock(status_block_lock[7:4]),
    .status_frame_lock(status_lane_lock[7:4]),
    .link_up(link_up[1]),
    .status_link_up(status_link_up[1]),
    .restart(link_restart[1])
  );

  // remap, training pattern and checker per link
  wire [159:0] check_data;
  wire [7:0] check_block_start;
  wire [23:0] check_block_offset;
  wire [39:0] train_data;
  wire [9:0] train_select;
  wire [159:0] tx_data;
  wire [7:0] pattern_error;

  lttpr_train_gen u_train_gen_a (
    .clk(link_clk[0]),
    .reset(link_reset[0]),
    .enable(train_gen_enable[0]),
    .link_up(link_up[0]),
    .lane_block_start(lane_block_start[0]),
    .lane_block_offset(lane_block_offset[2:0]),
    .lane_block_kind(lane_block_kind[1:0]),
    .train_data(train_data[19:0]),
    .train_select(train_select[4:0])
  );

  lttpr_remap u_remap_a (
    .clk(link_clk[0]),
    .reset(link_reset[0]),
    .remap_select(remap_select[7:0]),
    .train_select(train_select[4:0]),
    .train_data(train_data[19:0]),
    .lane_tx_data(lane_tx_data[79:0]),
    .lane_block_start(lane_block_start[3:0]),
    .lane_block_offset(lane_block_offset[11:0]),
    .check_data(check_data[79:0]),
    .check_block_start(check_block_start[3:0]),
    .check_block_offset(check_block_offset[11:0]),
    .tx_data(tx_data[79:0])
  );

  lttpr_train_check u_train_check_a (
    .clk(link_clk[0]),
    .reset(link_reset[0]),
    .enable(train_check_enable[0]),
    .lane_data(check_data[79:0]),
    .lane_block_start(check_block_start[3:0]),
    .lane_block_offset(check_block_offset[11:0]),
    .pattern_error(pattern_error[3:0])
  );

  lttpr_train_gen u_train_gen_b (
    .clk(link_clk[1]),
    .reset(link_reset[1]),
    .enable(train_gen_enable[1]),
    .link_up(link_up[1]),
    .lane_block_start(lane_block_start[4]),
    .lane_block_offset(lane_block_offset[14:12]),
    .lane_block_kind(lane_block_kind[9:8]),
    .train_data(train_data[39:20]),
    .train_select(train_select[9:5])
  );

  lttpr_remap u_remap_b (
    .clk(link_clk[1]),
    .reset(link_reset[1]),
    .remap_select(remap_select[15:8]),
    .train_select(train_select[9:5]),
    .train_data(train_data[39:20]),
    .lane_tx_data(lane_tx_data[159:80]),
    .lane_block_start(lane_block_start[7:4]),
    .lane_block_offset(lane_block_offset[23:12]),
    .check_data(check_data[159:80]),
    .check_block_start(check_block_start[7:4]),
    .check_block_offset(check_block_offset[23:12]),
    .tx_data(tx_data[159:80])
  );

  lttpr_train_check u_train_check_b (
    .clk(link_clk[1]),
    .reset(link_reset[1]),
    .enable(train_check_enable[1]),
    .lane_data(check_data[159:80]),
    .lane_block_start(check_block_start[7:4]),
    .lane_block_offset(check_block_offset[23:12]),
    .pattern_error(pattern_error[7:4])
  );

  assign tx_data_0 = tx_data[19:0];
  assign tx_data_1 = tx_data[39:20];
  assign tx_data_2 = tx_data[59:40];
  assign tx_data_3 = tx_data[79:60];
  assign tx_data_4 = tx_data[99:80];
  assign tx_data_5 = tx_data[119:100];
  assign tx_data_6 = tx_data[139:120];
  assign tx_data_7 = tx_data[159:140];

  // counters and events for the interrupt
  wire command_valid;
  wire [25:0] command_data;
  wire command_read = command_valid & (command_data[25:24] == 2'd3);
  wire command_clear = command_valid & (command_data[25:24] == 2'd2) & command_data[0];
  wire command_read_done;
  wire [15:0] command_read_data;
  wire [6:0] irq_event_core;

  assign config_write = command_valid & (command_data[25:24] == 2'd1);
  assign config_data = command_data[23:0];

  lttpr_counters u_counters (
    .clk(core_clk),
    .reset(core_reset),
    .lane_event_corrected(lane_event_corrected),
    .lane_event_failed(lane_event_failed),
    .lane_event_lock_loss(lane_event_lock_loss),
    .lane_event_fill_alarm(lane_event_fill_alarm),
    .pattern_error(pattern_error),
    .deskew_timeout(deskew_timeout),
    .link_up(link_up),
    .clear(command_clear),
    .read(command_read),
    .read_index(command_data[6:0]),
    .read_done(command_read_done),
    .read_data(command_read_data),
    .irq_event(irq_event_core)
  );

  // crossings between pclk and the core
  wire request_valid;
  wire [25:0] request_data;
  wire request_busy;
  wire request_done;
  wire [15:0] response_data;
  wire command_acknowledge = (command_valid & ~command_read) | command_read_done;

  cdc_handshake #(
    .REQUEST_WIDTH(26),
    .RESPONSE_WIDTH(16)
  ) u_command_handshake (
    .source_clk(pclk),
    .source_reset(handshake_pclk_reset),
    .source_request(request_valid),
    .source_data(request_data),
    .source_busy(request_busy),
    .source_done(request_done),
    .source_response(response_data),
    .target_clk(core_clk),
    .target_reset(handshake_core_reset),
    .target_request(command_valid),
    .target_data(command_data),
    .target_acknowledge(command_acknowledge),
    .target_response(command_read_data)
  );

  wire [6:0] irq_event;

  cdc_pulse #(
    .WIDTH(7)
  ) u_irq_event_pulse (
    .source_clk(core_clk),
    .source_reset(handshake_core_reset),
    .source_pulse(irq_event_core),
    .target_clk(pclk),
    .target_reset(handshake_pclk_reset),
    .target_pulse(irq_event)
  );

  wire [17:0] link_status_pclk;

  cdc_sync #(
    .WIDTH(18)
  ) u_link_status_sync (
    .clk(pclk),
    .reset(apb_reset),
    .data_in({status_link_up, status_lane_lock, status_block_lock}),
    .data_out(link_status_pclk)
  );

  // register file
  lttpr_apb_regs u_apb_regs (
    .clk(pclk),
    .reset(apb_reset),
    .core_in_reset(core_reset_pclk),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .link_status(link_status_pclk),
    .irq_event(irq_event),
    .request_valid(request_valid),
    .request_data(request_data),
    .request_busy(request_busy),
    .request_done(request_done),
    .response_data(response_data)
  );
endmodule

`default_nettype wire
