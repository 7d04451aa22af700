`default_nettype none

module lttpr_lane #(
  parameter FEC_BYTES = 6
) (
  input wire rx_clk,
  input wire [19:0] rx_data,
  input wire core_clk,
  input wire core_rst_n,
  input wire config_fec_enable,
  input wire config_rx_clock_enable,
  input wire deskew_release,
  input wire deskew_skip,
  input wire [1:0] comp_command,
  output wire [19:0] tx_data,
  output wire event_block_start,
  output wire [2:0] event_block_offset,
  output wire [1:0] event_block_kind,
  output wire deskew_held,
  output wire comp_slot,
  output wire comp_slot_cb,
  output wire comp_next_cb,
  output wire [5:0] fill_level,
  output wire status_block_lock,
  output wire status_frame_lock,
  output wire [2:0] event_corrected,
  output wire [1:0] event_failed,
  output wire event_lock_loss,
  output wire event_fill_alarm,
  input wire scan_en,
  input wire scan_mode,
  input wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 4'd0;

  // clocks, resets and edge registers
  wire core_reset;
  wire rx_reset;
  wire buffer_reset;
  wire rx_gated_clk;
  wire fec_enable;
  wire release_pulse;
  wire skip_pulse;
  wire [1:0] command;
  wire rx_block_lock;
  wire rx_frame_lock;
  wire rx_lock_loss_toggle;
  wire rx_overflow_toggle;
  wire core_frame_lock;
  wire underflow;

  // decoder chain nets
  wire [6:0] fec_ram_write_address;
  wire [63:0] fec_ram_write_data;
  wire [6:0] fec_ram_read_address;
  wire [63:0] fec_ram_read_data;
  wire [63:0] fec_syndromes;
  wire [15:0] fec_chien_first;
  wire [15:0] fec_chien_second;
  wire [15:0] fec_forney_slope;
  wire [15:0] fec_forney_offset;
  wire [3:0] fec_locator_degree;
  wire [1:0] fec_decode_failed;
  wire [63:0] fec_frame_syndromes;
  wire [3:0] fec_root_valid;
  wire [31:0] fec_root_locator;
  wire [31:0] fec_root_value;
  wire [63:0] fec_entry_data;
  wire [63:0] fec_entry_mask;
  wire [5:0] fec_entry_index;
  wire [63:0] fec_tx_entry_data;
  wire [2:0] fec_corrected_count;
  wire [1:0] fec_failed_count;
  wire [19:0] pack_tx_data;
  wire [2:0] pack_block_offset;
  wire [1:0] pack_block_kind;
  wire fec_ram_write_enable;
  wire fec_ram_read_enable;
  wire fec_syndrome_done;
  wire fec_syndrome_slot;
  wire fec_locator_done;
  wire fec_locator_slot;
  wire fec_chien_done;
  wire fec_chien_slot;
  wire fec_fetch;
  wire fec_entry_valid;
  wire fec_entry_slot;
  wire fec_tx_entry_valid;
  wire fec_tx_entry_last;
  wire pack_block_start;

  lane_control u_control (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk(rx_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .core_reset(core_reset),
    .rx_reset(rx_reset),
    .buffer_reset(buffer_reset),
    .rx_gated_clk(rx_gated_clk),
    .config_fec_enable(config_fec_enable),
    .config_rx_clock_enable(config_rx_clock_enable),
    .deskew_release(deskew_release),
    .deskew_skip(deskew_skip),
    .comp_command(comp_command),
    .fec_enable(fec_enable),
    .release_pulse(release_pulse),
    .skip_pulse(skip_pulse),
    .command(command),
    .rx_block_lock(rx_block_lock),
    .rx_frame_lock(rx_frame_lock),
    .rx_lock_loss_toggle(rx_lock_loss_toggle),
    .rx_overflow_toggle(rx_overflow_toggle),
    .underflow(underflow),
    .corrected_count(fec_corrected_count),
    .failed_count(fec_failed_count),
    .status_block_lock(status_block_lock),
    .status_frame_lock(status_frame_lock),
    .core_frame_lock(core_frame_lock),
    .event_lock_loss(event_lock_loss),
    .event_fill_alarm(event_fill_alarm),
    .event_corrected(event_corrected),
    .event_failed(event_failed)
  );

  // receive alignment
  wire aligned_valid;
  wire [131:0] aligned_data;
  wire commit;
  wire commit_frame_start;
  wire commit_comp;

  lane_rx_align u_rx_align (
    .clk(rx_gated_clk),
    .reset(rx_reset),
    .rx_data(rx_data),
    .block_valid(aligned_valid),
    .block_data(aligned_data),
    .commit(commit),
    .commit_frame_start(commit_frame_start),
    .commit_comp(commit_comp),
    .block_lock(rx_block_lock),
    .frame_lock(rx_frame_lock),
    .lock_loss_toggle(rx_lock_loss_toggle)
  );

  // skew and rate buffer
  wire [1:0] pop_count;
  wire flush;
  wire skew_read_enable;
  wire [5:0] skew_read_address;
  wire [63:0] skew_read_data;
  wire [5:0] fill;
  wire [4:0] head_index;
  wire head_frame_start;
  wire head_comp;
  wire [3:0] head_header;
  wire next_frame_start;
  wire next_comp;
  wire [3:0] next_header;
  wire third_comp;

  lane_skew_buffer u_skew_buffer (
    .rx_clk(rx_gated_clk),
    .rx_reset(rx_reset),
    .core_clk(core_clk),
    .core_reset(buffer_reset),
    .scan_en(scan_en),
    .block_valid(aligned_valid),
    .block_data(aligned_data),
    .block_lock(rx_block_lock),
    .commit(commit),
    .commit_frame_start(commit_frame_start),
    .commit_comp(commit_comp),
    .overflow_toggle(rx_overflow_toggle),
    .pop_count(pop_count),
    .flush(flush),
    .read_enable(skew_read_enable),
    .read_address(skew_read_address),
    .read_data(skew_read_data),
    .fill(fill),
    .head_index(head_index),
    .head_frame_start(head_frame_start),
    .head_comp(head_comp),
    .head_header(head_header),
    .next_frame_start(next_frame_start),
    .next_comp(next_comp),
    .next_header(next_header),
    .third_comp(third_comp)
  );

  // deskew, compensation and block pacing
  wire block_tick;
  wire block_valid;
  wire [131:0] block_data;
  wire block_frame_start;
  wire block_comp;

  lane_skew_read u_skew_read (
    .clk(core_clk),
    .reset(core_reset),
    .deskew_release(release_pulse),
    .deskew_skip(skip_pulse),
    .comp_command(command),
    .frame_lock(core_frame_lock),
    .fill(fill),
    .head_index(head_index),
    .head_frame_start(head_frame_start),
    .head_comp(head_comp),
    .head_header(head_header),
    .next_frame_start(next_frame_start),
    .next_comp(next_comp),
    .next_header(next_header),
    .third_comp(third_comp),
    .read_data(skew_read_data),
    .pop_count(pop_count),
    .flush(flush),
    .read_enable(skew_read_enable),
    .read_address(skew_read_address),
    .block_tick(block_tick),
    .block_valid(block_valid),
    .block_data(block_data),
    .block_frame_start(block_frame_start),
    .block_comp(block_comp),
    .deskew_held(deskew_held),
    .comp_slot(comp_slot),
    .comp_slot_cb(comp_slot_cb),
    .comp_next_cb(comp_next_cb),
    .fill_level(fill_level),
    .fill_alarm(underflow)
  );

  // decoder chain
  lane_fec_syndrome #(
    .FEC_BYTES(FEC_BYTES)
  ) u_fec_syndrome (
    .clk(core_clk),
    .reset(core_reset),
    .fec_enable(fec_enable),
    .block_tick(block_tick),
    .block_valid(block_valid),
    .block_data(block_data),
    .block_frame_start(block_frame_start),
    .block_comp(block_comp),
    .ram_write_enable(fec_ram_write_enable),
    .ram_write_address(fec_ram_write_address),
    .ram_write_data(fec_ram_write_data),
    .syndrome_done(fec_syndrome_done),
    .syndrome_slot(fec_syndrome_slot),
    .syndromes(fec_syndromes)
  );

  lane_fec_solve u_fec_solve (
    .clk(core_clk),
    .reset(core_reset),
    .syndrome_done(fec_syndrome_done),
    .syndrome_slot(fec_syndrome_slot),
    .syndromes(fec_syndromes),
    .locator_done(fec_locator_done),
    .locator_slot(fec_locator_slot),
    .chien_first(fec_chien_first),
    .chien_second(fec_chien_second),
    .forney_slope(fec_forney_slope),
    .forney_offset(fec_forney_offset),
    .locator_degree(fec_locator_degree),
    .decode_failed(fec_decode_failed),
    .frame_syndromes(fec_frame_syndromes)
  );

  lane_fec_correct #(
    .FEC_BYTES(FEC_BYTES)
  ) u_fec_correct (
    .clk(core_clk),
    .reset(core_reset),
    .locator_done(fec_locator_done),
    .locator_slot(fec_locator_slot),
    .chien_first(fec_chien_first),
    .chien_second(fec_chien_second),
    .forney_slope(fec_forney_slope),
    .forney_offset(fec_forney_offset),
    .chien_done(fec_chien_done),
    .chien_slot(fec_chien_slot),
    .root_valid(fec_root_valid),
    .root_locator(fec_root_locator),
    .root_value(fec_root_value),
    .fetch(fec_fetch),
    .ram_read_enable(fec_ram_read_enable),
    .ram_read_address(fec_ram_read_address),
    .ram_read_data(fec_ram_read_data),
    .entry_valid(fec_entry_valid),
    .entry_data(fec_entry_data),
    .entry_mask(fec_entry_mask),
    .entry_slot(fec_entry_slot),
    .entry_index(fec_entry_index)
  );

  lane_fec_parity u_fec_parity (
    .clk(core_clk),
    .reset(core_reset),
    .locator_degree(fec_locator_degree),
    .decode_failed(fec_decode_failed),
    .frame_syndromes(fec_frame_syndromes),
    .chien_done(fec_chien_done),
    .chien_slot(fec_chien_slot),
    .root_valid(fec_root_valid),
    .root_locator(fec_root_locator),
    .root_value(fec_root_value),
    .entry_valid(fec_entry_valid),
    .entry_data(fec_entry_data),
    .entry_mask(fec_entry_mask),
    .entry_slot(fec_entry_slot),
    .entry_index(fec_entry_index),
    .tx_entry_valid(fec_tx_entry_valid),
    .tx_entry_data(fec_tx_entry_data),
    .tx_entry_last(fec_tx_entry_last),
    .corrected_count(fec_corrected_count),
    .failed_count(fec_failed_count)
  );

  lane_tx_pack #(
    .FEC_BYTES(FEC_BYTES)
  ) u_tx_pack (
    .clk(core_clk),
    .reset(core_reset),
    .block_tick(block_tick),
    .block_valid(block_valid),
    .block_frame_start(block_frame_start),
    .block_comp(block_comp),
    .fetch(fec_fetch),
    .entry_valid(fec_tx_entry_valid),
    .entry_data(fec_tx_entry_data),
    .entry_last(fec_tx_entry_last),
    .tx_data(pack_tx_data),
    .block_start(pack_block_start),
    .block_offset(pack_block_offset),
    .block_kind(pack_block_kind)
  );

  lane_ram_128x64 u_frame_ram (
    .clk(core_clk),
    .scan_en(scan_en),
    .write_enable(fec_ram_write_enable),
    .write_address(fec_ram_write_address),
    .write_data(fec_ram_write_data),
    .read_enable(fec_ram_read_enable),
    .read_address(fec_ram_read_address),
    .read_data(fec_ram_read_data)
  );

  assign tx_data = pack_tx_data;
  assign event_block_start = pack_block_start;
  assign event_block_offset = pack_block_offset;
  assign event_block_kind = pack_block_kind;

endmodule

`default_nettype wire
