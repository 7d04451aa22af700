// bounds from the deskew and compensation protocol, with a frame of 24 block times rounded up to whole cycles
localparam real BLOCK_CYCLES = 6.6;
localparam int FRAME_CYCLES = 159;
localparam real SLOW_RX = 1.0006;

// Deskew row of the recovery bound with a minimum fill of 2 blocks: the frame start and that fill, a time-out and the
// next frame start, and 11 blocks of skew, then the release, and ten cycles for the rx pipeline and synchronizers.
localparam int DESKEW_LIMIT = int'($ceil((3 + 24 + 11) * BLOCK_CYCLES)) + 2 + 10;
localparam int ENABLE_LIMIT = 2300;

// An unskewed lane holds at most 6 blocks, so with its rx clock stopped it finds its buffer empty at a slot and its
// link goes down within 10 block times.
localparam int EMPTY_LIMIT = int'(10 * BLOCK_CYCLES);
localparam int STOP_CYCLES = 1000;

// payload bit flips that put a block at a given distance from the frame-start code
function automatic logic [131:0] distance_pattern(input logic [131:0] block, input int distance);
  logic [131:0] pattern;
  logic [131:0] moved;
  int position;
  pattern = '0;
  moved = block;
  while (line_code::fs_distance(moved) != distance) begin
    position = 4 + line_code::random_below(128);
    if (!pattern[position] && ((moved[position] == FS_BLOCK[position]) == (line_code::fs_distance(moved) < distance)))
      pattern[position] = 1'b1;
    moved = block ^ pattern;
  end
  return pattern;
endfunction

// Both links' rx clocks run 600 ppm slower than the core, so the lowest fill falls by one block in 69 frames and the
// links add CBs. Link A's source sends one CB after every second or third frame, link B's runs of one to three.
function automatic void configure_cbslot();
  // phases at which a slot falls due while the lowest fill is 0, early in the run
  rx_phase[0] = 0.60 + 0.07 * variant;
  rx_phase[1] = 0.35 + 0.07 * variant;
  for (int link = 0; link < 2; link++)
    rx_period[link] = core_period * SLOW_RX;
  for (int lane = 0; lane < 4; lane++)
    set_skew(lane, 57 + 3 * lane);
  for (int lane = 4; lane < 8; lane++)
    set_skew(lane, 121 + 5 * (lane - 4));
  for (int index = 0; index < 4000; index++) begin
    cb_override[frame_key(0, index)] = (index % 5 == 1 || index % 5 == 3) ? 1 : 0;
    cb_override[frame_key(1, index)] = (index % 4 == 1) ? 3 : (index % 4 == 3) ? 2 : 0;
  end
  watchdog_ns = 40000.0;
endfunction

task automatic run_cbslot();
  start_run();
  write_link_control(32'h0000_0033);
  bring_up(2'b11);
  for (int link = 0; link < 2; link++)
    same_frame_checked[link] = 1'b1;
  wait_cycles(28000);
  for (int link = 0; link < 2; link++)
    if (cb_adds[link] == 0)
      report_error($sformatf("link %s adds no CB with its rx clocks 600 ppm slow", link_name(link)));
  wait_checked(0, ck_next[0] + 1);
  wait_checked(1, ck_next[4] + 1);
  report_latency();
endtask

// Link A's four rx clocks stop a few words after the last bit of a frame, with no lane skew. The link must go down
// once its buffers run empty, stay down while the clocks are stopped, and come up again once they run.
task automatic stop_after_frame(input int link, input int words, output int frame);
  int lane;
  lane = 4 * link;
  frame = next_free_frame(link);
  while (cb_count(link, frame) != 0)
    frame++;
  while (frame_end_index[lane] != frame)
    @(posedge core_clk);
  // the word with the frame's last bit is received at the edge after the one that sends it
  forever begin
    @(posedge line_clk[lane]);
    #(rx_period[link] / 4.0);
    if (line_words[lane] >= frame_end_word[lane] + 2 + words)
      break;
  end
  rx_hold[link] = 1'b1;
endtask

task automatic run_rxstop();
  int frame;
  int rises;
  longint stopped_at;
  longint fell_at;
  int down_after;
  logic [31:0] status;

  start_run();
  write_link_control(32'h0000_0031);
  bring_up(2'b01);
  for (int words = 1; words <= 9; words++) begin
    clear_irq(32'h0000_007F);
    check_level[0] = 1;
    stop_after_frame(0, words, frame);
    stopped_at = monitor_cycle;
    fell_at = -1;
    rises = link_rises[0];
    while (monitor_cycle < stopped_at + STOP_CYCLES) begin
      @(posedge core_clk);
      if (fell_at < 0 && !status_link_up[0])
        fell_at = monitor_cycle;
    end
    forget_link(0);
    down_after = (fell_at < 0) ? -1 : int'(fell_at - stopped_at);
    if (fell_at < 0) begin
      report_error($sformatf("link A still up %0d cycles after its rx clocks stopped %0d words after frame %0d",
                             STOP_CYCLES, words, frame));
    end else begin
      if (down_after > EMPTY_LIMIT)
        report_error($sformatf("link A down %0d cycles after its rx clocks stopped %0d words after frame %0d, over %0d",
                               down_after, words, frame, EMPTY_LIMIT));
      if (link_rises[0] != rises || status_link_up[0])
        report_error($sformatf("link A comes up while its rx clocks are stopped %0d words after frame %0d", words,
                               frame));
      read_irq_status(status);
      if (!status[2])
        report_error($sformatf("IRQ_STATUS is %08h with link A's rx clocks stopped, without the link A down bit",
                               status));
    end
    #(0.001 * line_code::random_below(1000));
    rx_hold[0] = 1'b0;
    stopped_at = monitor_cycle;
    while (!status_link_up[0] && monitor_cycle <= stopped_at + DESKEW_LIMIT)
      @(posedge core_clk);
    if (!status_link_up[0])
      report_error($sformatf("link A not up %0d cycles after its rx clocks run again", DESKEW_LIMIT));
    bring_up(2'b01);
    note($sformatf("link A with its rx clocks stopped %0d words after frame %0d, down after %0d cycles", words, frame,
                   down_after));
  end
endtask

// New deskews of link B while it sends, each from a frame-lock loss of one lane after four missed frame starts.
// The other lanes are told to skip while they send. Each must hold at the frame start of its next boundary slot,
// by the end of that slot's block time, which is one frame after the end of its last slot, with at most one block
// added to its fill.
bit skip_watch = 1'b0;
int skip_cause = -1;
int skip_count = 0;
bit skip_was_up = 1'b0;
longint slot_end [0:3];
bit slot_was [0:3];
bit held_was [0:3];
bit skip_pending [0:3];
bit skip_at_slot [0:3];
bit skip_sending [0:3];
longint hold_deadline [0:3];
int fill_before [0:3];
longint held_at [0:3];
longint release_at = -1;

// The skip monitor reads partition ports inside dut, which the sign-off bench may not, so it is built only by
// make protocol-runs.
`ifdef PARTITION_PROBES
always @(posedge core_clk) begin
  logic [3:0] skip;
  logic [3:0] held;
  logic [3:0] slot;
  logic [5:0] fill [0:3];
  bit released;
  skip = {dut.u_lane_7.deskew_skip, dut.u_lane_6.deskew_skip, dut.u_lane_5.deskew_skip, dut.u_lane_4.deskew_skip};
  held = {dut.u_lane_7.deskew_held, dut.u_lane_6.deskew_held, dut.u_lane_5.deskew_held, dut.u_lane_4.deskew_held};
  slot = {dut.u_lane_7.comp_slot, dut.u_lane_6.comp_slot, dut.u_lane_5.comp_slot, dut.u_lane_4.comp_slot};
  fill[0] = dut.u_lane_4.fill_level;
  fill[1] = dut.u_lane_5.fill_level;
  fill[2] = dut.u_lane_6.fill_level;
  fill[3] = dut.u_lane_7.fill_level;
  released = dut.u_lane_4.deskew_release;
  for (int i = 0; i < 4; i++) begin
    // a skip while comp_slot is high takes effect after that slot
    if (slot_was[i] && !slot[i]) begin
      slot_end[i] = monitor_cycle;
      if (skip_pending[i] && skip_at_slot[i]) begin
        hold_deadline[i] = monitor_cycle + FRAME_CYCLES + 1;
        skip_at_slot[i] = 1'b0;
      end
    end
    if (skip_watch && skip[i] && skip_was_up && i != skip_cause - 4) begin
      skip_count++;
      skip_pending[i] = 1'b1;
      skip_sending[i] = 1'b1;
      skip_at_slot[i] = slot[i];
      hold_deadline[i] = slot_end[i] + FRAME_CYCLES + 1;
      fill_before[i] = int'(fill[i]);
      held_at[i] = -1;
    end
    if (skip_pending[i] && held[i] && !held_was[i]) begin
      skip_pending[i] = 1'b0;
      held_at[i] = monitor_cycle;
      if (monitor_cycle > hold_deadline[i])
        report_error($sformatf("lane %0d told to skip holds %0d cycles after its last slot, after its stop slot (%0d)",
                               4 + i, monitor_cycle - hold_deadline[i] + FRAME_CYCLES + 1, FRAME_CYCLES + 1));
      else
        note($sformatf("lane %0d told to skip holds %0d cycles after its last slot", 4 + i,
                       monitor_cycle - hold_deadline[i] + FRAME_CYCLES + 1));
    end else if (skip_pending[i] && !skip_at_slot[i] && monitor_cycle > hold_deadline[i] + FRAME_CYCLES) begin
      skip_pending[i] = 1'b0;
      report_error($sformatf("lane %0d told to skip while sending does not hold", 4 + i));
    end
    if (held_at[i] >= 0 && monitor_cycle == held_at[i] + 1) begin
      if (int'(fill[i]) > fill_before[i] + 1)
        report_error($sformatf("lane %0d holds at fill %0d after a skip at fill %0d", 4 + i, fill[i], fill_before[i]));
      held_at[i] = -1;
    end
    slot_was[i] = slot[i];
    held_was[i] = held[i];
  end
  if (skip_watch && released)
    release_at = monitor_cycle;
  if (release_at >= 0 && monitor_cycle == release_at + 14) begin
    for (int i = 0; i < 4; i++)
      if (skip_sending[i]) begin
        if (int'(fill[i]) > fill_before[i] + 1)
          report_error($sformatf("lane %0d has fill %0d after the release, %0d before it was told to skip", 4 + i,
                                 fill[i], fill_before[i]));
        skip_sending[i] = 1'b0;
      end
    release_at = -1;
  end
  skip_was_up = status_link_up[1];
end
`endif

function automatic void configure_skiphold();
  random_skew(0, 4);
  for (int lane = 4; lane < 8; lane++)
    set_skew(lane, 40 + 11 * lane);
  for (int index = 0; index < 4000; index++)
    cb_override[frame_key(1, index)] = 0;
  watchdog_ns = 30000.0;
endfunction

// each of link B's lanes in turn misses four frame starts and loses frame lock while the link sends
task automatic lose_frame_lock_in_turn();
  int first;
  int lane;
  logic [3167:0] pattern;

  skip_watch = 1'b1;
  for (int round = 0; round < 4; round++) begin
    lane = 4 + (2 + round) % 4;
    skip_cause = lane;
    skip_count = 0;
    first = next_free_frame(1);
    // a CB between the missed frame starts would end the run of misses
    for (int index = first; index < first + 5; index++)
      cb_override[frame_key(1, index)] = 0;
    for (int index = first; index < first + 4; index++) begin
      pattern = '0;
      pattern[131:0] = distance_pattern(FS_BLOCK, 40);
      frame_error[frame_key(lane, index)] = pattern;
    end
    check_level[1] = 1;
    wait (!status_link_up[1]);
    forget_link(1);
    bring_up(2'b10);
    send_and_check(1, 2);
`ifdef PARTITION_PROBES
    if (skip_count == 0)
      report_error($sformatf("no lane of link B told to skip while sending after lane %0d lost frame lock", lane));
`endif
    note($sformatf("link B deskewed again after lane %0d lost frame lock", lane));
  end
  skip_watch = 1'b0;
endtask

task automatic run_skiphold();
`ifndef PARTITION_PROBES
  $error("skiphold needs the bench built with PARTITION_PROBES");
`endif

  start_run();
  write_link_control(32'h0000_0032);
  bring_up(2'b10);
  send_and_check(1, 2);
  lose_frame_lock_in_turn();
endtask

// Link B with lane 5 received 1,452 bits after lane 7, lanes 4 and 6 between, and each lane at its own rx clock
// phase, enabled at moments spread over a frame. Every enable must bring the link up within the recovery bound,
// and within the deskew row once all four lanes have frame lock.
function automatic void configure_skewlimit();
  int base;
  random_skew(0, 4);
  base = 67 + 5 * variant;
  set_skew(7, base);
  set_skew(4, base + 517);
  set_skew(6, base + 1039);
  set_skew(5, base + 1452);
  rx_lane_phase[4] = 0.21 * core_period;
  rx_lane_phase[5] = (0.87 + 0.03 * variant) * core_period;
  rx_lane_phase[6] = 0.45 * core_period;
  rx_lane_phase[7] = 0.02 * core_period;
  watchdog_ns = 60000.0;
endfunction

task automatic run_skewlimit();
  int target;
  int waited;
  longint enabled_at;
  longint locked_at;
  logic [31:0] timeouts;

  start_run();
  for (int enable = 0; enable < 12; enable++) begin
    target = (7 * enable + 6 + variant) % 24;
    waited = 0;
    while (tx_block[7] != target && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    write_link_control(32'h0000_0032);
    enabled_at = monitor_cycle;
    locked_at = -1;
    while (!status_link_up[1] && monitor_cycle < enabled_at + ENABLE_LIMIT) begin
      @(posedge core_clk);
      if (status_lane_lock[7:4] != 4'hF)
        locked_at = -1;
      else if (locked_at < 0)
        locked_at = monitor_cycle;
    end
    if (!status_link_up[1]) begin
      report_error($sformatf("link B enabled at block %0d not up after %0d cycles, lane lock %04b for %0d cycles",
                             target, ENABLE_LIMIT, status_lane_lock[7:4],
                             (locked_at < 0) ? 0 : monitor_cycle - locked_at));
    end else begin
      if (monitor_cycle - locked_at > DESKEW_LIMIT)
        report_error($sformatf("link B enabled at block %0d up %0d cycles after its lanes had frame lock, over %0d",
                               target, monitor_cycle - locked_at, DESKEW_LIMIT));
      note($sformatf("link B enabled at block %0d up after %0d cycles, %0d after frame lock", target,
                     monitor_cycle - enabled_at, monitor_cycle - locked_at));
      bring_up(2'b10);
      wait_checked(1, ck_next[4] + 2);
    end
    write_link_control(32'h0000_0030);
    wait_cycles(60);
  end
  reg_read(12'h204, timeouts);
  note($sformatf("deskew time-outs of link B: %0d", timeouts[15:0]));
endtask

// Slips of lane 6 by whole bits while link B is up. After each the link must come up again with its four lanes
// sending the same frame in every block time.
int slip_amount [0:11] = '{1, -1, 1, -1, 37, -37, 66, -67, 101, -100, 131, -131};

function automatic void configure_slip();
  random_skew(0, 4);
  for (int lane = 4; lane < 8; lane++)
    set_skew(lane, 57);
  watchdog_ns = 60000.0;
endfunction

task automatic run_slip();
  int target;
  int waited;
  longint slipped_at;

  start_run();
  write_link_control(32'h0000_0032);
  bring_up(2'b10);
  same_frame_checked[1] = 1'b1;
  for (int trial = 0; trial < 12; trial++) begin
    target = (18 + 3 * trial + variant) % 24;
    waited = 0;
    while (tx_block[6] != target && waited < 400) begin
      @(posedge line_clk[6]);
      waited++;
    end
    #(0.001 * ((137 * trial + 142 + 71 * variant) % 1000));
    check_level[1] = 0;
    slip_bits[6] = slip_amount[trial];
    slipped_at = monitor_cycle;
    while (status_link_up[1] && monitor_cycle < slipped_at + 1000)
      @(posedge core_clk);
    forget_link(1);
    bring_up(2'b10);
    send_and_check(1, 3);
    note($sformatf("lane 6 slipped %0d bits at block %0d, link B up again", slip_amount[trial], target));
  end
endtask

// A CB of a run corrupted into a weak frame start on one lane of each link, with another CB after it. The link
// passes the slot as a CB, and the lanes stay in step.
int weak_distance [0:7] = '{33, 47, 63, 40, 56, 35, 61, 50};

function automatic void configure_cbweak();
  random_skew(0, 3);
  random_skew(1, 3);
  watchdog_ns = 30000.0;
endfunction

task automatic run_cbweak();
  int index [0:1];
  int count;
  int number;

  start_run();
  write_link_control(32'h0000_0033);
  bring_up(2'b11);
  for (int link = 0; link < 2; link++)
    same_frame_checked[link] = 1'b1;
  for (int trial = 0; trial < 8; trial++) begin
    count = 2 + trial % 2;
    number = (trial / 2) % (count - 1);
    for (int link = 0; link < 2; link++) begin
      index[link] = next_free_frame(link);
      cb_override[frame_key(link, index[link])] = count;
      cb_error[cb_key(4 * link + 2, index[link], number)] = distance_pattern(CB_BLOCK, weak_distance[trial]);
    end
    wait_checked(0, index[0] + 2);
    wait_checked(1, index[1] + 2);
    note($sformatf("CB %0d of %0d at distance %0d on lanes 2 and 6", number, count, weak_distance[trial]));
  end
endtask

// Lane 6's copy of every third frame start is corrupted to a distance of 96 to 127, nearer to the CB code, while the
// other lanes' copies are clean. The link passes those slots as frame starts, raises no fill alarm and stays up.
// Tx lane 6 then carries those blocks as received, which its receiver takes for CBs, so only the timing of its
// frames is judged.
function automatic void configure_fsweak();
  random_skew(0, 4);
  random_skew(1, 3);
  watchdog_ns = 30000.0;
endfunction

task automatic run_fsweak();
  int first;
  int value;
  logic [31:0] status;
  logic [3167:0] pattern;

  start_run();
  write_link_control(32'h0000_0032);
  bring_up(2'b10);
  same_frame_checked[1] = 1'b1;
  clear_counters();
  clear_irq(32'h0000_007F);
  ck_unjudged[6] = 1'b1;
  first = next_free_frame(1);
  for (int k = 0; k < 16; k++) begin
    pattern = '0;
    pattern[131:0] = distance_pattern(FS_BLOCK, 96 + (31 * k) % 32);
    frame_error[frame_key(6, first + 3 * k)] = pattern;
  end
  wait_sent(1, first + 3 * 16);
  wait_checked(1, first + 3 * 16 + 10);
  for (int lane = 4; lane < 8; lane++) begin
    read_counter(lane, 3, value);
    if (value != 0)
      report_error($sformatf("COUNT_%0d_3 is %0d after frame starts of lane 6 read as CBs", lane, value));
  end
  read_irq_status(status);
  if (status[5] || status[3])
    report_error($sformatf("IRQ_STATUS is %08h after frame starts of lane 6 read as CBs", status));
endtask

// Link A's rx clocks run 600 ppm fast, so the lowest fill climbs to the drop threshold. Its source sends no CB until
// the lowest fill is above the band at every block time, and then runs of two or three CBs after every frame, with
// lane 2's copy of the second CB of each run corrupted into a weak frame start. A CB of the first run must be
// dropped, and the four lanes must stay in step with the link up.
// Near the threshold the lowest fill differs from one block time to the next, and a drop that falls at the last CB
// of a run passes even a lane that takes the weak CB for a frame start. The runs therefore start only once the fill
// is steady, so that the drop falls at the first slot of a run.
localparam int STEADY_CYCLES = 200;

function automatic void configure_cbdrop();
  rx_period[0] = core_period / SLOW_RX;
  rx_phase[0] = 0.25 + 0.07 * variant;
  for (int lane = 0; lane < 4; lane++)
    set_skew(lane, 45 + 97 * lane);
  for (int index = 0; index < 4000; index++)
    cb_override[frame_key(0, index)] = 0;
  watchdog_ns = 60000.0;
endfunction

function automatic int lowest_fill_a();
  int lowest;
  lowest = 0;
`ifdef PARTITION_PROBES
  lowest = int'(dut.u_lane_0.fill_level);
  if (int'(dut.u_lane_1.fill_level) < lowest)
    lowest = int'(dut.u_lane_1.fill_level);
  if (int'(dut.u_lane_2.fill_level) < lowest)
    lowest = int'(dut.u_lane_2.fill_level);
  if (int'(dut.u_lane_3.fill_level) < lowest)
    lowest = int'(dut.u_lane_3.fill_level);
`endif
  return lowest;
endfunction

task automatic run_cbdrop();
  int first;
  int drops;
  int steady;
  int waited;
  int value;
  logic [31:0] status;

`ifndef PARTITION_PROBES
  $error("cbdrop needs the bench built with PARTITION_PROBES");
`endif
  start_run();
  write_link_control(32'h0000_0031);
  bring_up(2'b01);
  same_frame_checked[0] = 1'b1;
  clear_counters();
  clear_irq(32'h0000_007F);

  // lowest fill above the band
  steady = 0;
  waited = 0;
  while (steady < STEADY_CYCLES && waited < 45000) begin
    @(posedge core_clk);
    waited++;
    steady = (lowest_fill_a() > 3) ? steady + 1 : 0;
  end
  if (steady < STEADY_CYCLES)
    report_error($sformatf("lowest fill of link A not above 3 for %0d cycles in %0d", STEADY_CYCLES, waited));
  else
    note($sformatf("lowest fill of link A above 3 after %0d cycles", waited));

  // runs of CBs with a weak second copy on lane 2
  first = next_free_frame(0);
  for (int index = first; index < first + 40; index++) begin
    cb_override[frame_key(0, index)] = 2 + index % 2;
    cb_error[cb_key(2, index, 1)] = distance_pattern(CB_BLOCK, weak_distance[index % 8]);
  end
  drops = cb_drops[0];
  while (cb_drops[0] == drops && ck_next[0] < first + 30 && status_link_up[0])
    @(posedge core_clk);
  if (cb_drops[0] == drops && status_link_up[0])
    report_error($sformatf("link A drops no CB between frames %0d and %0d", first, ck_next[0]));
  else if (cb_drops[0] != drops && ck_next[0] - 1 != first + 1)
    report_error($sformatf("link A drops its first CB before frame %0d, not at the first run before frame %0d",
                           ck_next[0] - 1, first + 1));
  else if (cb_drops[0] != drops)
    note($sformatf("link A drops a CB of the run before frame %0d", ck_next[0] - 1));
  wait_checked(0, ck_next[0] + 8);
  for (int lane = 0; lane < 4; lane++) begin
    read_counter(lane, 1, value);
    if (value != 0)
      report_error($sformatf("COUNT_%0d_1 is %0d after a drop at a run with a weak CB", lane, value));
    read_counter(lane, 3, value);
    if (value != 0)
      report_error($sformatf("COUNT_%0d_3 is %0d after a drop at a run with a weak CB", lane, value));
  end
  read_irq_status(status);
  if (status[2] || status[4] || status[5])
    report_error($sformatf("IRQ_STATUS is %08h after a drop at a run with a weak CB", status));
endtask

// Link A's rx clocks run 600 ppm fast and its source sends one CB before every third frame start. From a frame after
// link-up, lane 1's copy of each of those frame starts is corrupted to a distance of 64 to 127, so it reads as a CB.
// Once the lowest fill is above the band the CB is dropped, and every lane must send the frame start in step, with
// no new deskew. Tx lane 1 carries the corrupted blocks as received, so only the timing of its frames is judged.
function automatic void configure_fsdrop();
  rx_period[0] = core_period / SLOW_RX;
  rx_phase[0] = 0.25 + 0.07 * variant;
  for (int lane = 0; lane < 4; lane++)
    set_skew(lane, 380 - 101 * lane);
  for (int index = 0; index < 4000; index++)
    cb_override[frame_key(0, index)] = (index % 3 == 2) ? 1 : 0;
  watchdog_ns = 60000.0;
endfunction

task automatic run_fsdrop();
  int first;
  int drops;
  int falls;
  int value;
  logic [31:0] status;
  logic [3167:0] pattern;

  start_run();
  write_link_control(32'h0000_0031);
  bring_up(2'b01);
  same_frame_checked[0] = 1'b1;
  clear_counters();
  clear_irq(32'h0000_007F);
  ck_unjudged[1] = 1'b1;
  first = next_free_frame(0);
  for (int index = first; index < first + 240; index++)
    if (index % 3 == 0) begin
      pattern = '0;
      pattern[131:0] = distance_pattern(FS_BLOCK, 64 + (31 * index) % 64);
      frame_error[frame_key(1, index)] = pattern;
    end
  wait_sent(0, first);
  drops = cb_drops[0];
  falls = link_falls[0];
  while (cb_drops[0] == drops && ck_next[0] < first + 230 && status_link_up[0])
    @(posedge core_clk);
  if (cb_drops[0] == drops && status_link_up[0])
    report_error($sformatf("link A drops no CB between frames %0d and %0d", first, ck_next[0]));
  else if (cb_drops[0] != drops && (ck_next[0] - 1 < first || (ck_next[0] - 1) % 3 != 0))
    report_error($sformatf("link A drops the CB before frame %0d, whose frame start is clean on lane 1",
                           ck_next[0] - 1));
  else if (cb_drops[0] != drops)
    note($sformatf("link A drops the CB before frame %0d", ck_next[0] - 1));
  wait_checked(0, ck_next[0] + 9);
  if (link_falls[0] != falls)
    report_error($sformatf("link A deskews %0d times after a drop before a corrupted frame start",
                           link_falls[0] - falls));
  for (int lane = 0; lane < 4; lane++) begin
    read_counter(lane, 3, value);
    if (value != 0)
      report_error($sformatf("COUNT_%0d_3 is %0d after a drop before a corrupted frame start", lane, value));
  end
  read_irq_status(status);
  if (status[2] || status[5])
    report_error($sformatf("IRQ_STATUS is %08h after a drop before a corrupted frame start", status));
endtask

// Link B's source sends one CB after every frame, and lanes 4 to 6 are received six blocks ahead of lane 7. In each
// trial lane 6's copy of one CB is a weak frame start, and a new deskew makes lane 6 meet it followed by the true
// frame start, where it must hold. The link must then come up once and stay up with its lanes in step, and lane 6
// must raise no fill alarm.
// In the skip trial the link's rx clocks stop for 40 cycles near the end of a frame. Lane 7 runs empty and the link
// deskews, while lane 6 still holds the rest of the frame, the weak CB and the frame start, so it meets them at its
// next boundary slot after the skip. Lane 7 then holds the same frame start within the hold limit, so no lane times
// out. In the time-out trial lane 5 misses four boundary blocks in a row and loses frame lock. It cannot take the
// next frame start, so the held lanes time out and hunt, and lane 6 meets the weak CB while it hunts.
// The last two trials repeat these with the far end sending a run of two or three CBs at that boundary and lane 6's
// copy of the first one weak. Lane 6 then tags the weak CB as a frame start and the clean CB behind it as a CB, and
// must still hold at the true frame start.
// Lane 6 never gets more than three weak CBs in a row, since four boundary misses in a row would end its own frame
// lock.
localparam int PAUSE_BLOCK = 21;
localparam int PAUSE_CYCLES = 40;

function automatic void configure_holdweak();
  random_skew(0, 4);
  set_skew(4, 30);
  set_skew(5, 55);
  set_skew(6, 80);
  set_skew(7, 30 + 6 * 132 + 40);
  for (int index = 0; index < 4000; index++)
    cb_override[frame_key(1, index)] = 1;
  watchdog_ns = 40000.0;
endfunction

task automatic skip_at_weak_cb(input int run_length, output int frame);
  frame = next_free_frame(1);
  cb_override[frame_key(1, frame)] = run_length;
  cb_error[cb_key(6, frame, 0)] = distance_pattern(CB_BLOCK, 37);
  check_level[1] = 1;
  do
    @(posedge line_clk[7]);
  while (tx_frame[7] != frame || tx_block[7] != PAUSE_BLOCK);
  #(rx_period[1] / 4.0);
  rx_hold[1] = 1'b1;
  wait_cycles(PAUSE_CYCLES);
  rx_hold[1] = 1'b0;
endtask

task automatic timeout_at_weak_cb(input int run_length, output int frame);
  logic [3167:0] pattern;
  frame = next_free_frame(1);
  for (int index = frame; index < frame + 2; index++) begin
    pattern = '0;
    pattern[131:0] = distance_pattern(FS_BLOCK, 40);
    frame_error[frame_key(5, index)] = pattern;
    cb_error[cb_key(5, index, 0)] = distance_pattern(CB_BLOCK, 80);
  end
  pattern = '0;
  pattern[131:0] = distance_pattern(FS_BLOCK, 20);
  frame_error[frame_key(5, frame + 2)] = pattern;
  cb_override[frame_key(1, frame + 2)] = run_length;
  cb_error[cb_key(6, frame + 2, 0)] = distance_pattern(CB_BLOCK, 52);
  check_level[1] = 1;
  wait_sent(1, frame + 1);
endtask

task automatic hold_at_weak_cb(input bit timeout_path, input int run_length);
  int frame;
  int falls;
  int value;
  int cause;
  logic [31:0] timeouts;
  logic [31:0] timeouts_after;
  string path;
  string fault;

  path = timeout_path ? "after a time-out" : "after a skip";
  fault = (run_length == 1) ? "a weak CB on lane 6" :
          $sformatf("a weak first CB of a run of %0d on lane 6", run_length);
  cause = timeout_path ? 5 : 7;
  clear_counters();
  reg_read(12'h204, timeouts);
  falls = link_falls[1];
  if (timeout_path)
    timeout_at_weak_cb(run_length, frame);
  else
    skip_at_weak_cb(run_length, frame);
  while (status_link_up[1] && ck_next[4] < frame + 6)
    @(posedge core_clk);
  if (status_link_up[1]) begin
    report_error($sformatf("link B still up %s planned at frame %0d with %s", path, frame, fault));
    return;
  end
  forget_link(1);
  bring_up(2'b10);
  send_and_check(1, 6);
  if (link_falls[1] != falls + 1)
    report_error($sformatf("link B goes down %0d times %s with %s", link_falls[1] - falls, path, fault));
  for (int lane = 4; lane < 8; lane++)
    if (lane != cause)
      for (int k = 2; k < 4; k++) begin
        read_counter(lane, k, value);
        if (value != 0)
          report_error($sformatf("COUNT_%0d_%0d is %0d %s with %s", lane, k, value, path, fault));
      end
  reg_read(12'h204, timeouts_after);
  if (timeout_path && timeouts_after[15:0] == timeouts[15:0])
    report_error($sformatf("no lane of link B times out while lane 5 hunts past a frame start, with %s", fault));
  if (!timeout_path && timeouts_after[15:0] != timeouts[15:0])
    report_error($sformatf("%0d deskew time-outs of link B after a skip with %s, where the lanes hold together",
                           timeouts_after[15:0] - timeouts[15:0], fault));
  note($sformatf("link B up again %s with %s after frame %0d, %0d deskew time-outs", path, fault,
                 frame + (timeout_path ? 2 : 0), timeouts_after[15:0] - timeouts[15:0]));
endtask

task automatic run_holdweak();
  start_run();
  write_link_control(32'h0000_0032);
  bring_up(2'b10);
  same_frame_checked[1] = 1'b1;
  send_and_check(1, 2);
  hold_at_weak_cb(variant % 2 == 1, 1);
  hold_at_weak_cb(variant % 2 == 0, 1);
  hold_at_weak_cb(variant % 2 == 1, 2 + variant / 2 % 2);
  hold_at_weak_cb(variant % 2 == 0, 3 - variant / 2 % 2);
endtask

// lane frame lock of a link, while a run expects every lane to keep it
bit lock_watched [0:1] = '{default: 1'b0};

always @(posedge core_clk)
  for (int link = 0; link < 2; link++)
    if (lock_watched[link] && status_lane_lock[4 * link +: 4] != 4'hF) begin
      report_error($sformatf("link %s shows lane frame lock %04b", link_name(link), status_lane_lock[4 * link +: 4]));
      lock_watched[link] = 1'b0;
    end

// Link B's source sends one CB after every frame, and lane 6's copy of ten CBs in a row is a weak frame start while
// every frame start is clean. The clean frame start after each weak CB breaks the run of misses, so lane 6 must keep
// frame lock and the link must stay up with no lock loss counted.
function automatic void configure_weakrun();
  random_skew(0, 4);
  random_skew(1, 4);
  watchdog_ns = 20000.0;
endfunction

task automatic run_weakrun();
  int first;
  int falls;
  int value;
  logic [31:0] status;

  start_run();
  write_link_control(32'h0000_0032);
  bring_up(2'b10);
  same_frame_checked[1] = 1'b1;
  clear_counters();
  clear_irq(32'h0000_007F);
  falls = link_falls[1];
  first = next_free_frame(1);
  for (int index = first; index < first + 10; index++) begin
    cb_override[frame_key(1, index)] = 1;
    cb_error[cb_key(6, index, 0)] = distance_pattern(CB_BLOCK, weak_distance[(index - first) % 8]);
  end
  lock_watched[1] = 1'b1;
  wait_checked(1, first + 13);
  lock_watched[1] = 1'b0;
  if (link_falls[1] != falls)
    report_error($sformatf("link B goes down %0d times while lane 6 takes weak CBs", link_falls[1] - falls));
  for (int lane = 4; lane < 8; lane++) begin
    read_counter(lane, 2, value);
    if (value != 0)
      report_error($sformatf("COUNT_%0d_2 is %0d after ten weak CBs on lane 6", lane, value));
    read_counter(lane, 3, value);
    if (value != 0)
      report_error($sformatf("COUNT_%0d_3 is %0d after ten weak CBs on lane 6", lane, value));
  end
  read_irq_status(status);
  if (status[3] || status[5])
    report_error($sformatf("IRQ_STATUS is %08h after ten weak CBs on lane 6", status));
endtask

// Link A trains while its source sends no CBs, so the tx lanes carry no CB for more than 16 frames. Lane 3's rx
// clock is then lost at a block of a frame in flight, and the link goes down with the generator well inside that
// frame. The generator must finish the frame and send its own CB at the boundary after it, then the next one after
// the 16th frame, with no control block inside a frame.
// Lane 3 runs empty about four blocks after its clock stops, so a stop at block 4 takes the link down mid-frame.
localparam int TRAIN_STOP_BLOCK = 4;

function automatic void configure_traindown();
  rx_phase[0] = 0.25 + 0.07 * variant;
  random_skew(1, 4);
  for (int lane = 0; lane < 4; lane++)
    set_skew(lane, 57 + 150 * lane);
  for (int index = 0; index < 4000; index++)
    cb_override[frame_key(0, index)] = 0;
  watchdog_ns = 30000.0;
endfunction

// the CBs that each tx lane of link A sends before its next frame start
task automatic next_tx_frame(output int cbs [0:3]);
  longint start [0:3];
  int waited;
  bit moved;
  for (int lane = 0; lane < 4; lane++)
    start[lane] = ck_frame_bit[lane];
  waited = 0;
  moved = 1'b0;
  while (!moved && waited < 2 * FRAME_CYCLES) begin
    @(posedge core_clk);
    waited++;
    moved = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      if (ck_frame_bit[lane] == start[lane])
        moved = 1'b0;
  end
  for (int lane = 0; lane < 4; lane++)
    cbs[lane] = (ck_frame_bit[lane] == start[lane]) ? -1 : ck_cbs_before[lane];
endtask

task automatic run_traindown();
  longint frames;
  longint stopped_at;
  int down_block;
  int cbs [0:3];

  start_run();
  write_link_control(32'h0000_0111);
  bring_up(2'b01);
  frame_body_checked[0] = 1'b1;
  frames = ck_frames[0];
  while ((ck_frames_since_cb[0] < 18 || ck_frames[0] < frames + 17) && ck_frames[0] < frames + 40)
    @(posedge core_clk);
  if (ck_frames_since_cb[0] < 18)
    report_error($sformatf("tx lane 0 sent a CB %0d frames ago, while link A forwards none", ck_frames_since_cb[0]));

  // lose the rx clock of the latest lane a few blocks into a frame
  while (ck_position[0] != TRAIN_STOP_BLOCK)
    @(posedge core_clk);
  check_level[0] = 1;
  rx_absent[3] = 1'b1;
  stopped_at = monitor_cycle;
  while (status_link_up[0] && monitor_cycle < stopped_at + EMPTY_LIMIT)
    @(posedge core_clk);
  down_block = ck_position[0];
  if (status_link_up[0]) begin
    report_error($sformatf("link A still up %0d cycles after the rx clock of lane 3 stopped", EMPTY_LIMIT));
    return;
  end
  note($sformatf("link A down at block %0d of a tx frame, %0d frames after the last CB", down_block,
                 ck_frames_since_cb[0]));
  if (down_block < 3 || down_block > 21)
    report_error($sformatf("link A goes down at block %0d of a tx frame, too near a boundary to judge the frame",
                           down_block));

  // the frame in flight, a CB, then 16 frames of the generator's own framing and its next CB
  next_tx_frame(cbs);
  for (int lane = 0; lane < 4; lane++)
    if (cbs[lane] != 1)
      report_error($sformatf("tx lane %0d sends %0d CBs after the frame in flight as link A went down", lane,
                             cbs[lane]));
  for (int frame = 1; frame <= 16; frame++) begin
    next_tx_frame(cbs);
    for (int lane = 0; lane < 4; lane++)
      if (cbs[lane] != ((frame == 16) ? 1 : 0))
        report_error($sformatf("tx lane %0d sends %0d CBs after frame %0d of the generator's own framing", lane,
                               cbs[lane], frame));
  end
endtask
