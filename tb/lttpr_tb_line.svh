// link plan, shared by the four lanes of a link
int cb_override [longint];
int train_first [0:1];
int train_last [0:1];
int case_frame [0:7];
int case_line [0:7];
int case_count [0:7];

// a configuration bit written while the link is up, followed until all four lanes show it
localparam int SWITCH_NONE = 0;
localparam int SWITCH_FEC = 1;
localparam int SWITCH_TRAIN = 2;
int switch_kind [0:1];
bit switch_value [0:1];
real switch_written [0:1];
real switch_deadline [0:1];
longint switch_bit [0:1];
int switch_index [0:1];
bit switch_late [0:1];
bit switch_done [0:7];

// frames up to stale_limit were received before the link's last enable
int stale_limit [0:1];

// rx clock stopped through an enable: zeros and no lock until the link is up again
bit rx_stopped [0:1];

// words that reached each lane since its rx clock was last absent, and the latest frame whose start it lost
int rx_words_received [0:7];
int lost_frame [0:7];
int absent_lane;

// whether the link's outputs are judged at all
bit judged [0:1];

// frame after the latest CB added by the link
int last_add_index [0:1];

// injected errors, keyed by lane and frame index
logic [3167:0] frame_error [longint];
logic [131:0] cb_error [longint];

function automatic longint frame_key(input int lane, input int index);
  return (longint'(lane) << 32) | longint'(index);
endfunction

function automatic longint cb_key(input int lane, input int index, input int number);
  return (longint'(lane) << 40) | (longint'(index) << 8) | longint'(number);
endfunction

function automatic int cb_count(input int link, input int index);
  if (cb_override.exists(frame_key(link, index)))
    return cb_override[frame_key(link, index)];
  return (index % 16 == 15) ? 1 : 0;
endfunction

// transmitter model
logic [263:0] tx_reservoir [0:7];
int tx_reservoir_bits [0:7];
int tx_lead_words [0:7];
int tx_frame [0:7];
int tx_block [0:7];
int tx_cb_left [0:7];
int tx_cb_number [0:7];
logic [3167:0] tx_frame_bits [0:7];
logic [30:0] tx_prbs [0:7];
logic [19:0] rx_word [0:7];
bit fs_sent [0:7];

logic [3167:0] sent_frame [0:7][0:RING-1];
int sent_index [0:7][0:RING-1];
int sent_case [0:7][0:RING-1];
real arrival_time [0:7][0:RING-1];
int arrival_index [0:7][0:RING-1];

function automatic void tx_reset_lane(input int lane, input int delay_bits);
  tx_reservoir[lane] = '0;
  tx_reservoir_bits[lane] = delay_bits % 20;
  tx_lead_words[lane] = delay_bits / 20;
  tx_frame[lane] = 0;
  tx_block[lane] = 0;
  tx_cb_left[lane] = 0;
  tx_cb_number[lane] = 0;
  tx_frame_bits[lane] = '0;
  rx_word[lane] = '0;
  tx_prbs[lane] = '1;
  // each lane's pattern starts at its own place so that a frame names its lane
  for (int i = 0; i < lane + 1; i++)
    void'(line_code::prbs_payload(tx_prbs[lane]));
  for (int slot = 0; slot < RING; slot++) begin
    sent_index[lane][slot] = -1;
    sent_case[lane][slot] = -1;
    arrival_index[lane][slot] = -1;
    arrival_time[lane][slot] = 0.0;
  end
endfunction

function automatic void tx_start_frame(input int lane);
  int link;
  int index;
  int slot;
  int line;
  logic [3167:0] frame;
  link = lane / 4;
  index = tx_frame[lane];
  slot = index % RING;
  line = -1;
  if (index >= case_frame[lane] && index < case_frame[lane] + case_count[lane]) begin
    line = case_line[lane] + index - case_frame[lane];
    frame = line_code::case_received[line];
  end else if (index >= train_first[link] && index < train_last[link]) begin
    frame = line_code::training_frame(tx_prbs[lane]);
  end else begin
    frame = line_code::data_frame(content_seed, lane, index);
  end
  if (frame_error.exists(frame_key(lane, index)))
    frame = frame ^ frame_error[frame_key(lane, index)];
  tx_frame_bits[lane] = frame;
  sent_frame[lane][slot] = frame;
  sent_index[lane][slot] = index;
  sent_case[lane][slot] = line;
endfunction

function automatic logic [131:0] tx_next_block(input int lane, output bit frame_start, output int frame_end);
  logic [131:0] block;
  int link;
  link = lane / 4;
  frame_start = 1'b0;
  frame_end = -1;
  if (tx_block[lane] < 24) begin
    if (tx_block[lane] == 0) begin
      tx_start_frame(lane);
      frame_start = 1'b1;
    end
    block = tx_frame_bits[lane][132 * tx_block[lane] +: 132];
    tx_block[lane]++;
    if (tx_block[lane] == 24) begin
      frame_end = tx_frame[lane];
      tx_cb_left[lane] = cb_count(link, tx_frame[lane]);
      tx_cb_number[lane] = 0;
      if (tx_cb_left[lane] == 0) begin
        tx_frame[lane]++;
        tx_block[lane] = 0;
      end
    end
  end else begin
    block = CB_BLOCK;
    if (cb_error.exists(cb_key(lane, tx_frame[lane], tx_cb_number[lane])))
      block = block ^ cb_error[cb_key(lane, tx_frame[lane], tx_cb_number[lane])];
    tx_cb_number[lane]++;
    tx_cb_left[lane]--;
    if (tx_cb_left[lane] == 0) begin
      tx_frame[lane]++;
      tx_block[lane] = 0;
    end
  end
  return block;
endfunction

// words sent on each line, the word that holds the last bit of the latest frame, and a slip to apply
longint line_words [0:7] = '{default: 0};
longint frame_end_word [0:7] = '{default: -1};
int frame_end_index [0:7] = '{default: -1};
int slip_bits [0:7] = '{default: 0};

function automatic void tx_append_block(input int lane);
  logic [131:0] block;
  bit frame_start;
  int frame_end;
  int slot;
  block = tx_next_block(lane, frame_start, frame_end);
  if (frame_end >= 0) begin
    frame_end_word[lane] = line_words[lane] + longint'((tx_reservoir_bits[lane] + 131) / 20);
    frame_end_index[lane] = frame_end;
  end
  // the block's first bit is in this word, which the receiver captures at the next edge
  if (frame_start) begin
    if (rx_absent[lane])
      lost_frame[lane] = tx_frame[lane];
    else
      fs_sent[lane] = 1'b1;
    slot = tx_frame[lane] % RING;
    arrival_time[lane][slot] = $realtime + rx_period[lane / 4];
    arrival_index[lane][slot] = tx_frame[lane];
  end
  tx_reservoir[lane] = tx_reservoir[lane] | (264'(block) << tx_reservoir_bits[lane]);
  tx_reservoir_bits[lane] += 132;
endfunction

for (genvar lane = 0; lane < 8; lane++) begin : g_transmitter
  always @(posedge line_clk[lane]) begin
    rx_words_received[lane] = rx_absent[lane] ? 0 : rx_words_received[lane] + 1;
    if (tx_lead_words[lane] > 0) begin
      tx_lead_words[lane]--;
      rx_word[lane] <= 20'd0;
    end else begin
      // A slip repeats the line's next bit that many times, or drops that many bits, so the rest of the stream
      // arrives later or earlier.
      if (slip_bits[lane] > 0) begin
        tx_reservoir[lane] = (tx_reservoir[lane] << slip_bits[lane]) |
                             ({264{tx_reservoir[lane][0]}} >> (264 - slip_bits[lane]));
        tx_reservoir_bits[lane] += slip_bits[lane];
      end else if (slip_bits[lane] < 0) begin
        while (tx_reservoir_bits[lane] < -slip_bits[lane])
          tx_append_block(lane);
        tx_reservoir[lane] = tx_reservoir[lane] >> -slip_bits[lane];
        tx_reservoir_bits[lane] += slip_bits[lane];
      end
      slip_bits[lane] = 0;
      while (tx_reservoir_bits[lane] < 20)
        tx_append_block(lane);
      rx_word[lane] <= tx_reservoir[lane][19:0];
      tx_reservoir[lane] = tx_reservoir[lane] >> 20;
      tx_reservoir_bits[lane] -= 20;
    end
    line_words[lane]++;
  end
end

// receiver and checker of each transmit lane
logic [19:0] tx_word [0:7];
longint core_cycle;
real launch_time [0:1023];

logic [2559:0] ck_buffer [0:7];
int ck_buffer_bits [0:7];
longint ck_buffer_start [0:7];
int ck_valid_count [0:7];
logic [131:0] ck_candidate [0:7][0:15];
longint ck_candidate_bit [0:7][0:15];
bit ck_block_lock [0:7];
int ck_invalid_count [0:7];
bit ck_frame_lock [0:7];
int ck_position [0:7];
int ck_misses [0:7];
logic [3167:0] ck_frame [0:7];
longint ck_frame_bit [0:7];
real ck_frame_time [0:7];
bit ck_frame_clean [0:7];
int ck_cbs [0:7];
int ck_cbs_before [0:7];
bit ck_tracking [0:7];
int ck_next [0:7];
int ck_source [0:7];
longint ck_frames [0:7];
bit ck_prbs_valid [0:7];
logic [127:0] ck_prbs_last [0:7];
int ck_frames_since_cb [0:7];
bit ck_seen_cb [0:7];
bit ck_reference_armed [0:7];
bit ck_follow [0:7];
int ck_reference_block [0:7];
bit ck_measure_started [0:7];
longint ck_first_fs_bit [0:7];
longint ck_last_fs_bit [0:7];
longint ck_data_bits [0:7];
longint ck_data_bits_at_last [0:7];

function automatic void ck_reset_lane(input int lane);
  ck_buffer[lane] = '0;
  ck_buffer_bits[lane] = 0;
  ck_buffer_start[lane] = 0;
  ck_valid_count[lane] = 0;
  ck_block_lock[lane] = 1'b0;
  ck_invalid_count[lane] = 0;
  ck_frame_lock[lane] = 1'b0;
  ck_position[lane] = 0;
  ck_misses[lane] = 0;
  ck_frame[lane] = '0;
  ck_frame_bit[lane] = 0;
  ck_frame_time[lane] = 0.0;
  ck_frame_clean[lane] = 1'b0;
  ck_cbs[lane] = 0;
  ck_cbs_before[lane] = 0;
  ck_tracking[lane] = 1'b0;
  ck_next[lane] = 0;
  ck_source[lane] = 0;
  ck_frames[lane] = 0;
  ck_prbs_valid[lane] = 1'b0;
  ck_prbs_last[lane] = '0;
  ck_frames_since_cb[lane] = 0;
  ck_seen_cb[lane] = 1'b0;
  ck_reference_armed[lane] = 1'b0;
  ck_reference_block[lane] = 0;
  ck_follow[lane] = 1'b0;
  switch_done[lane] = 1'b0;
  ck_measure_started[lane] = 1'b0;
  ck_first_fs_bit[lane] = 0;
  ck_last_fs_bit[lane] = 0;
  ck_data_bits[lane] = 0;
  ck_data_bits_at_last[lane] = 0;
  for (int i = 0; i < 16; i++) begin
    ck_candidate[lane][i] = '0;
    ck_candidate_bit[lane][i] = 0;
  end
endfunction

function automatic int expected_source(input int lane);
  int link;
  int output_lane;
  link = lane / 4;
  output_lane = lane % 4;
  return 4 * link + int'(run_remap[link][2 * output_lane +: 2]);
endfunction

// a lane left unjudged carries blocks that no receiver can frame, and only its frames' timing is checked
bit ck_unjudged [0:7] = '{default: 1'b0};

// A block inside a frame without a data header is flagged at any check level while a run sets this, because a
// training link that goes down leaves no level at which its frames are judged.
bit frame_body_checked [0:1] = '{default: 1'b0};

function automatic void ck_error(input int lane, input string message);
  if (!ck_unjudged[lane])
    report_error($sformatf("tx lane %0d: %s", lane, message));
endfunction

function automatic void ck_lose_tracking(input int lane, input string why);
  if (ck_tracking[lane] && check_level[lane / 4] >= 2)
    ck_error(lane, why);
  ck_tracking[lane] = 1'b0;
  ck_prbs_valid[lane] = 1'b0;
endfunction

// training stream checks: framing, cb spacing, pattern, and the reference stream from the generator's start
function automatic void ck_training_block(input int lane, input logic [131:0] block, input int kind);
  int link;
  int found;
  logic [127:0] predicted;
  link = lane / 4;
  if (ck_reference_armed[lane]) begin
    if (block != line_code::train_reference[ck_reference_block[lane]]) begin
      found = -1;
      for (int line = 0; line < reference_count && found < 0; line++)
        if (block == line_code::train_reference[line] && block[3:0] == DATA_HEADER)
          found = line;
      ck_error(lane, $sformatf("training stream differs from the generator's reference stream at block %0d%s",
                               ck_reference_block[lane],
                               (found >= 0) ? $sformatf(", where it sends reference block %0d", found) : ""));
      ck_reference_armed[lane] = 1'b0;
    end else begin
      ck_reference_block[lane]++;
      if (ck_reference_block[lane] == 409)
        ck_reference_armed[lane] = 1'b0;
    end
  end
  if (kind == 0) begin
    if (block != FS_BLOCK && check_level[link] >= 2)
      ck_error(lane, "training frame start not clean");
  end else if (kind == 1) begin
    if (block != CB_BLOCK && check_level[link] >= 2)
      ck_error(lane, "training CB not clean");
  end else begin
    if (block[3:0] != DATA_HEADER && check_level[link] >= 2)
      ck_error(lane, "training data block header");
    if (ck_prbs_valid[lane]) begin
      predicted = line_code::prbs_predict(ck_prbs_last[lane]);
      if (block[131:4] != predicted && check_level[link] >= 2)
        ck_error(lane, "training payload differs from the PRBS-31 prediction");
    end
    ck_prbs_last[lane] = block[131:4];
    ck_prbs_valid[lane] = 1'b1;
  end
endfunction

function automatic bit pattern_checked(input int link);
  return run_train_gen[link] && switch_kind[link] != SWITCH_TRAIN;
endfunction

// CB spacing of the generator's own framing; a stream that follows the forwarded framing is checked by
// ck_follow_frame instead
function automatic void ck_training_frame_start(input int lane);
  int link;
  link = lane / 4;
  if (ck_follow[lane])
    return;
  if (ck_cbs_before[lane] > 1 && check_level[link] >= 2)
    ck_error(lane, "training stream has CBs in a row");
  if (ck_cbs_before[lane] == 1) begin
    if (ck_seen_cb[lane] && ck_frames_since_cb[lane] != 16 && check_level[link] >= 2)
      ck_error(lane, $sformatf("training CB after %0d frames", ck_frames_since_cb[lane]));
    ck_seen_cb[lane] = 1'b1;
    ck_frames_since_cb[lane] = 0;
  end else if (ck_seen_cb[lane] && ck_frames_since_cb[lane] >= 16 && check_level[link] >= 2) begin
    ck_error(lane, "training CB missing after the 16th frame");
  end
  ck_frames_since_cb[lane]++;
endfunction

function automatic bit expected_frame(input int source, input int index, input bit fec, output logic [3167:0] expected);
  int slot;
  int corrected;
  int failed;
  slot = index % RING;
  expected = '0;
  if (index < 0 || sent_index[source][slot] != index)
    return 1'b0;
  if (!fec)
    expected = sent_frame[source][slot];
  else if (sent_case[source][slot] >= 0)
    expected = line_code::case_expected[sent_case[source][slot]];
  else
    line_code::fec_decode(sent_frame[source][slot], expected, corrected, failed);
  return 1'b1;
endfunction

// names a frame by its marker, or, for frames forwarded without correction, by search among those sent
function automatic bit identify_frame(input int lane, output int index, output int source);
  int link;
  logic [3167:0] expected;
  link = lane / 4;
  index = -1;
  source = -1;
  if (ck_frame[lane][8 * 23 +: 8] == FRAME_MARKER && int'(ck_frame[lane][8 * 22 +: 8]) / 4 == link) begin
    index = int'(ck_frame[lane][8 * 18 +: 32]);
    source = int'(ck_frame[lane][8 * 22 +: 8]);
    if (expected_frame(source, index, run_fec[link], expected) && expected == ck_frame[lane])
      return 1'b1;
  end
  if (!run_fec[link])
    for (int s = 4 * link; s < 4 * link + 4; s++)
      for (int slot = 0; slot < slot_count; slot++)
        if (sent_index[s][slot] >= 0 && sent_case[s][slot] < 0 && sent_frame[s][slot] == ck_frame[lane]) begin
          index = sent_index[s][slot];
          source = s;
          return 1'b1;
        end

  // A failed codeword keeps the bytes changed at roots found before the failure, the marker's among them, so a frame
  // sent with injected errors is also looked for by its corrected content.
  if (run_fec[link])
    for (int s = 4 * link; s < 4 * link + 4; s++)
      for (int slot = 0; slot < slot_count; slot++)
        if (sent_index[s][slot] >= 0 && frame_error.exists(frame_key(s, sent_index[s][slot])) &&
            expected_frame(s, sent_index[s][slot], 1'b1, expected) && expected == ck_frame[lane]) begin
          index = sent_index[s][slot];
          source = s;
          return 1'b1;
        end
  return 1'b0;
endfunction

function automatic string switch_name(input int link);
  string field;
  if (switch_kind[link] == SWITCH_FEC)
    field = "FEC_ENABLE";
  else
    field = "TRAIN_GEN";
  return {field, "_", link_name(link)};
endfunction

// the new value applies from then on in all four lanes
function automatic void end_switch(input int link);
  if (switch_kind[link] == SWITCH_FEC) begin
    run_fec[link] = switch_value[link];
  end else begin
    run_train_gen[link] = switch_value[link];
    for (int lane = 4 * link; lane < 4 * link + 4; lane++) begin
      ck_follow[lane] = switch_value[link] && ck_next[lane] >= 0;
      ck_seen_cb[lane] = 1'b0;
      ck_prbs_last[lane] = ck_frame[lane][132 * 23 + 4 +: 128];
      ck_prbs_valid[lane] = switch_value[link];
    end
  end
  note($sformatf("%s = %0d in effect from the frame sent at %0.1f ns, %0d cycles after the write began", switch_name(link),
                 switch_value[link], launch_time[(switch_bit[link] / 20) % 1024],
                 int'((launch_time[(switch_bit[link] / 20) % 1024] - switch_written[link]) / core_period)));
  switch_kind[link] = SWITCH_NONE;
endfunction

// Each completed frame of a link during a change shows the old or the new value. The four lanes must change at the
// same frame (the same bit time, since they are aligned), once, and by the deadline.
function automatic void ck_switch_frame(input int lane, input bit is_new, input int index);
  int link;
  int switched;
  real sent_at;
  link = lane / 4;
  sent_at = launch_time[(ck_frame_bit[lane] / 20) % 1024];
  if (is_new) begin
    if (switch_done[lane])
      return;
    if (sent_at < switch_written[link])
      ck_error(lane, $sformatf("%s = %0d shows in a frame sent at %0.1f ns, before the write at %0.1f ns",
                               switch_name(link), switch_value[link], sent_at, switch_written[link]));
    if (switch_bit[link] < 0) begin
      switch_bit[link] = ck_frame_bit[lane];
      switch_index[link] = index;
    end else if (ck_frame_bit[lane] != switch_bit[link]) begin
      ck_error(lane, $sformatf("%s takes effect %0d bits after the other lanes of link %s", switch_name(link),
                               ck_frame_bit[lane] - switch_bit[link], link_name(link)));
    end
    switch_done[lane] = 1'b1;
    switched = 0;
    for (int other = 4 * link; other < 4 * link + 4; other++)
      switched += int'(switch_done[other]);
    if (switched == 4)
      end_switch(link);
  end else begin
    if (switch_done[lane])
      ck_error(lane, $sformatf("%s goes back to %0d after the change", switch_name(link), !switch_value[link]));
    else if (switch_bit[link] >= 0 && ck_frame_bit[lane] >= switch_bit[link])
      ck_error(lane, $sformatf("%s is still %0d in a frame %0d bits after the other lanes of link %s changed",
                               switch_name(link), !switch_value[link], ck_frame_bit[lane] - switch_bit[link],
                               link_name(link)));
    else if (sent_at > switch_deadline[link] && !switch_late[link]) begin
      switch_late[link] = 1'b1;
      ck_error(lane, $sformatf("%s = %0d written at %0.1f ns is not in effect in the frame sent at %0.1f ns",
                               switch_name(link), switch_value[link], switch_written[link], sent_at));
    end
  end
endfunction

// Counts a training frame as the forwarded frame whose block times it takes, and checks that the CBs before it
// are those of the forwarded stream. Without compensation the forwarded stream has the source's CBs.
function automatic void ck_follow_frame(input int lane);
  int link;
  int sent;
  link = lane / 4;
  sent = cb_count(link, ck_next[lane] - 1);
  if (check_level[link] >= 2 && ck_tracking[lane] && rx_period[link] == core_period && ck_cbs_before[lane] != sent)
    ck_error(lane, $sformatf("training stream has %0d CBs before frame %0d of the forwarded stream, which has %0d",
                             ck_cbs_before[lane], ck_next[lane], sent));
  ck_next[lane]++;
endfunction

// a training frame while a TRAIN_GEN change is followed: the same on all four lanes, and its pattern continues
// the frame before
function automatic void ck_pattern_frame(input int lane);
  int link;
  link = lane / 4;
  if (lane != 4 * link && ck_frame_bit[lane] == ck_frame_bit[4 * link] && ck_frame[lane] != ck_frame[4 * link])
    ck_error(lane, $sformatf("training frame differs from that of tx lane %0d", 4 * link));
  if (ck_prbs_valid[lane] && ck_frame[lane][132 + 4 +: 128] != line_code::prbs_predict(ck_prbs_last[lane]))
    ck_error(lane, "training payload does not continue the PRBS-31 pattern of the frame before");
  ck_prbs_last[lane] = ck_frame[lane][132 * 23 + 4 +: 128];
  ck_prbs_valid[lane] = 1'b1;
  if (ck_next[lane] >= 0)
    ck_follow_frame(lane);
  ck_tracking[lane] = 1'b1;
  ck_frames[lane]++;
endfunction

// The lanes of a link send the same frame in every block time. Each named frame is compared with the latest frame
// of the other lanes that started at the same bit.
bit same_frame_checked [0:1] = '{default: 1'b0};
longint same_frame_bit [0:7] = '{default: -1};
int same_frame_index [0:7] = '{default: -1};

function automatic void check_same_frame(input int lane, input int index);
  int link;
  link = lane / 4;
  same_frame_bit[lane] = ck_frame_bit[lane];
  same_frame_index[lane] = index;
  for (int other = 4 * link; other < 4 * link + 4; other++)
    if (other != lane && same_frame_bit[other] == ck_frame_bit[lane] && same_frame_index[other] != index) begin
      report_error($sformatf("tx lanes %0d and %0d send frames %0d and %0d in one block time", other, lane,
                             same_frame_index[other], index));
      break;
    end
endfunction

function automatic void ck_frame_done(input int lane);
  int link;
  int level;
  int index;
  int source;
  int found_index;
  int found_source;
  int slot;
  int difference;
  int sent;
  int latency;
  bit known;
  bit matched;
  bit complete;
  bit fec;
  bit other_fec;
  real latest;
  logic [3167:0] expected;
  logic [3167:0] other;
  link = lane / 4;
  level = check_level[link];

  if (switch_kind[link] == SWITCH_TRAIN && line_code::is_training_frame(ck_frame[lane])) begin
    ck_pattern_frame(lane);
    ck_switch_frame(lane, switch_value[link], -1);
    return;
  end

  // A training stream that follows the forwarded framing counts the forwarded frames. At link-up the downstream
  // receiver may lose frame lock once, so tracking starts only at a clean frame start.
  if (pattern_checked(link)) begin
    if (ck_follow[lane])
      ck_follow_frame(lane);
    else
      ck_next[lane] = -1;
    if (ck_frame[lane][131:0] == FS_BLOCK)
      ck_tracking[lane] = 1'b1;
    ck_frames[lane]++;
    return;
  end

  if (!ck_frame_clean[lane]) begin
    ck_lose_tracking(lane, $sformatf("frame after %0d holds empty block times", ck_next[lane] - 1));
    return;
  end

  // the next frame in sequence, else a frame named by its content
  matched = 1'b0;
  known = 1'b0;
  fec = (switch_kind[link] == SWITCH_FEC && switch_done[lane]) ? switch_value[link] : run_fec[link];
  if (ck_tracking[lane] && ck_next[lane] >= 0) begin
    index = ck_next[lane];
    source = ck_source[lane];
    known = expected_frame(source, index, fec, expected);
    matched = known && expected == ck_frame[lane];

    // while FEC_ENABLE changes, a frame that only one of the two settings gives shows which one applied
    other_fec = !fec;
    if (known && switch_kind[link] == SWITCH_FEC && expected_frame(source, index, other_fec, other) &&
        other != expected) begin
      if (matched && !switch_done[lane]) begin
        ck_switch_frame(lane, 1'b0, index);
      end else if (!matched && other == ck_frame[lane]) begin
        matched = 1'b1;
        ck_switch_frame(lane, other_fec == switch_value[link], index);
      end
    end
  end
  if (!matched && identify_frame(lane, found_index, found_source)) begin
    if (ck_tracking[lane] && ck_next[lane] >= 0 && level >= 2)
      ck_error(lane, $sformatf("frame sequence jumps from %0d to %0d", ck_next[lane] - 1, found_index));
    index = found_index;
    source = found_source;
    matched = 1'b1;
  end
  if (matched && same_frame_checked[link])
    check_same_frame(lane, index);
  if (!matched) begin
    if (ck_tracking[lane] && known) begin
      difference = line_code::first_difference(ck_frame[lane], expected);
      if (level >= 1)
        ck_error(lane, $sformatf("frame %0d of rx lane %0d differs first at byte %0d: %02h, expected %02h", index,
                                 source, difference, ck_frame[lane][8 * difference +: 8],
                                 expected[8 * difference +: 8]));
    end else if (level >= 1) begin
      ck_error(lane, "frame not recognised as one that was sent");
    end
    if (level < 1 || !known) begin
      ck_tracking[lane] = 1'b0;
      return;
    end
  end
  slot = index % RING;
  if (index <= stale_limit[link])
    ck_error(lane, $sformatf("frame %0d is sent, but link %s received only frames after %0d since its last enable",
                             index, link_name(link), stale_limit[link]));
  if (switch_kind[link] == SWITCH_TRAIN)
    ck_switch_frame(lane, !switch_value[link], index);
  if (source != expected_source(lane) && level >= 1)
    ck_error(lane, $sformatf("frame %0d comes from rx lane %0d, the remap selects rx lane %0d", index, source,
                             expected_source(lane)));

  // cbs between this frame and the one before, counted once per link; the link itself never puts two in a row
  if (ck_tracking[lane] && level >= 2) begin
    sent = cb_count(link, index - 1);
    if (ck_cbs_before[lane] > 1 && ck_cbs_before[lane] > sent)
      ck_error(lane, $sformatf("sends %0d CBs in a row before frame %0d, where the source sent %0d", ck_cbs_before[lane],
                               index, sent));
    if (lane % 4 == 0) begin
      if (ck_cbs_before[lane] < sent)
        cb_drops[link] += sent - ck_cbs_before[lane];
      if (ck_cbs_before[lane] > sent) begin
        cb_adds[link] += ck_cbs_before[lane] - sent;
        last_add_index[link] = index;
        note($sformatf("link %s adds a CB before frame %0d", link_name(link), index));
      end
    end
  end

  // the four lanes of a link send each frame in the same bit time
  if (level >= 1) begin
    if (align_index[link][slot] == index) begin
      if (align_bit[link][slot] != ck_frame_bit[lane])
        ck_error(lane, $sformatf("frame %0d starts %0d bits away from the other lanes of its link", index,
                                 ck_frame_bit[lane] - align_bit[link][slot]));
    end else begin
      align_index[link][slot] = index;
      align_bit[link][slot] = ck_frame_bit[lane];
    end
  end

  // latency from the last lane's receive word to the transmit word
  if (level >= 2) begin
    latest = 0.0;
    complete = 1'b1;
    for (int s = 4 * link; s < 4 * link + 4; s++) begin
      if (arrival_index[s][slot] != index)
        complete = 1'b0;
      else if (arrival_time[s][slot] > latest)
        latest = arrival_time[s][slot];
    end
    if (complete) begin
      latency = int'($ceil((launch_time[(ck_frame_bit[lane] / 20) % 1024] - latest) / core_period));
      if (latency > worst_latency[link])
        worst_latency[link] = latency;
    end
  end

  ck_tracking[lane] = 1'b1;
  ck_next[lane] = index + 1;
  ck_source[lane] = source;
  ck_frames[lane]++;
endfunction

function automatic void ck_start_frame(input int lane, input logic [131:0] block, input longint bit_number);
  int link;
  link = lane / 4;
  ck_cbs_before[lane] = ck_cbs[lane];
  ck_cbs[lane] = 0;
  ck_frame[lane] = '0;
  ck_frame[lane][131:0] = block;
  ck_frame_bit[lane] = bit_number;
  ck_frame_time[lane] = $realtime;
  ck_frame_clean[lane] = block != '0;
  ck_position[lane] = 1;
  if (measure[link]) begin
    if (!ck_measure_started[lane]) begin
      ck_measure_started[lane] = 1'b1;
      ck_first_fs_bit[lane] = bit_number;
      ck_data_bits[lane] = 132;
    end else begin
      ck_last_fs_bit[lane] = bit_number;
      ck_data_bits_at_last[lane] = ck_data_bits[lane] - 132;
    end
  end
  if (pattern_checked(link)) begin
    ck_training_frame_start(lane);
    ck_training_block(lane, block, 0);
  end
endfunction

function automatic void ck_locked_block(input int lane, input logic [131:0] block, input longint bit_number);
  int link;
  int distance;
  bit valid;
  bit miss;
  link = lane / 4;
  valid = line_code::header_valid(block[3:0]);
  if (measure[link] && ck_measure_started[lane] && valid)
    ck_data_bits[lane] += 132;

  // an invalid header inside a frame is judged by the frame comparison, since a failed codeword keeps it
  if (!valid) begin
    ck_invalid_count[lane]++;
    if (block == '0 && ck_frame_lock[lane] && check_level[link] >= 2 && ck_tracking[lane])
      ck_error(lane, "empty block time");
    if (ck_invalid_count[lane] >= 8) begin
      ck_lose_tracking(lane, "block lock lost");
      ck_block_lock[lane] = 1'b0;
      ck_frame_lock[lane] = 1'b0;
      ck_valid_count[lane] = 0;
      return;
    end
  end else begin
    ck_invalid_count[lane] = 0;
  end

  distance = line_code::fs_distance(block);
  if (!ck_frame_lock[lane]) begin
    if (block[3:0] == CONTROL_HEADER && distance <= 8) begin
      ck_frame_lock[lane] = 1'b1;
      ck_misses[lane] = 0;
      ck_cbs[lane] = 0;
      ck_seen_cb[lane] = 1'b0;
      ck_start_frame(lane, block, bit_number);
    end
    return;
  end

  if (ck_position[lane] == 24) begin
    miss = distance >= 33 && distance <= 95;
    if (miss) begin
      ck_misses[lane]++;
      if (check_level[link] >= 2 && ck_tracking[lane])
        ck_error(lane, $sformatf("boundary miss, distance %0d", distance));
    end else begin
      ck_misses[lane] = 0;
    end
    if (ck_misses[lane] >= 4) begin
      ck_lose_tracking(lane, "frame lock lost");
      ck_frame_lock[lane] = 1'b0;
      return;
    end
    if (distance < 64) begin
      ck_start_frame(lane, block, bit_number);
    end else begin
      if (block != CB_BLOCK && check_level[link] >= 2 && ck_tracking[lane])
        ck_error(lane, "CB not sent with the clean code");
      ck_cbs[lane]++;
      if (pattern_checked(link))
        ck_training_block(lane, block, 1);
    end
  end else begin
    if (frame_body_checked[link] && block[3:0] == CONTROL_HEADER)
      ck_error(lane, $sformatf("control block at distance %0d as block %0d of a frame", distance, ck_position[lane]));
    else if (frame_body_checked[link] && !valid)
      ck_error(lane, $sformatf("invalid header %04b as block %0d of a frame", block[3:0], ck_position[lane]));
    ck_frame[lane][132 * ck_position[lane] +: 132] = block;
    if (block == '0)
      ck_frame_clean[lane] = 1'b0;
    if (pattern_checked(link))
      ck_training_block(lane, block, 2);
    ck_position[lane]++;
    if (ck_position[lane] == 24)
      ck_frame_done(lane);
  end
endfunction

function automatic void ck_consume(input int lane, input int bits);
  ck_buffer[lane] = ck_buffer[lane] >> bits;
  ck_buffer_bits[lane] -= bits;
  ck_buffer_start[lane] += bits;
endfunction

// hunt one bit position at a time as the specification says, then replay the sixteen blocks that gave lock
function automatic void ck_word(input int lane, input logic [19:0] word);
  logic [131:0] block;
  ck_buffer[lane] = ck_buffer[lane] | (2560'(word) << ck_buffer_bits[lane]);
  ck_buffer_bits[lane] += 20;
  while (ck_buffer_bits[lane] >= 132) begin
    block = ck_buffer[lane][131:0];
    if (ck_block_lock[lane]) begin
      ck_locked_block(lane, block, ck_buffer_start[lane]);
      ck_consume(lane, 132);
    end else if (block == '0) begin
      // no header can start in the first 129 bits of a zero block
      ck_valid_count[lane] = 0;
      ck_consume(lane, 129);
    end else if (line_code::header_valid(block[3:0])) begin
      ck_candidate[lane][ck_valid_count[lane]] = block;
      ck_candidate_bit[lane][ck_valid_count[lane]] = ck_buffer_start[lane];
      ck_valid_count[lane]++;
      ck_consume(lane, 132);
      if (ck_valid_count[lane] == 16) begin
        ck_block_lock[lane] = 1'b1;
        ck_invalid_count[lane] = 0;
        ck_valid_count[lane] = 0;
        for (int i = 0; i < candidate_count; i++)
          if (ck_block_lock[lane])
            ck_locked_block(lane, ck_candidate[lane][i], ck_candidate_bit[lane][i]);
      end
    end else begin
      // an abandoned candidate is retried one bit after its first block, so that no frame start is skipped
      for (int i = ck_valid_count[lane] - 1; i >= 0; i--) begin
        ck_buffer[lane] = (ck_buffer[lane] << 132) | 2560'(ck_candidate[lane][i]);
        ck_buffer_bits[lane] += 132;
        ck_buffer_start[lane] -= 132;
      end
      ck_valid_count[lane] = 0;
      ck_consume(lane, 1);
    end
  end
endfunction

// per-cycle sampling of the transmit lanes and the status outputs
always @(posedge core_clk) begin
  bit zero_needed;
  bit same_needed;
  launch_time[core_cycle % 1024] = $realtime - core_period;
  core_cycle++;
  if (!core_rst_n && core_started)
    core_reset_edges++;
  else
    core_reset_edges = 0;

  for (int lane = 0; lane < lane_count; lane++)
    ck_word(lane, tx_word[lane]);

  for (int link = 0; link < 2; link++) begin
    if (status_link_up[link] || !core_rst_n)
      down_cycles[link] = 0;
    else
      down_cycles[link]++;
    if (!judged[link])
      continue;

    zero_needed = (quiet[link] && core_cycle >= quiet_from[link]) || core_reset_edges >= 2 ||
                  (link_enabled[link] && !run_train_gen[link] && down_cycles[link] >= 400);
    if (zero_needed)
      for (int lane = 4 * link; lane < 4 * link + 4; lane++)
        if (tx_word[lane] != 20'd0)
          report_error($sformatf("tx lane %0d sends %05h where zeros are due", lane, tx_word[lane]));

    if ((quiet[link] && core_cycle >= quiet_from[link]) || core_reset_edges >= 4) begin
      if (status_link_up[link] || status_lane_lock[4 * link +: 4] != 4'd0)
        report_error($sformatf("link %s shows lock or link up while disabled or in reset", link_name(link)));
      for (int lane = 4 * link; lane < 4 * link + 4; lane++)
        fs_sent[lane] = 1'b0;
    end

    // a lane can lock only on a frame start sent after its link was enabled or the core reset
    for (int lane = 4 * link; lane < 4 * link + 4; lane++)
      if (core_started && status_lane_lock[lane] && !fs_sent[lane])
        report_error($sformatf("lane %0d shows frame lock before a frame start was sent to it", lane));

    same_needed = pattern_checked(link) && link_enabled[link] && check_level[link] >= 2;
    if (same_needed)
      for (int lane = 4 * link + 1; lane < 4 * link + 4; lane++)
        if (tx_word[lane] != tx_word[4 * link])
          report_error($sformatf("training streams of tx lanes %0d and %0d differ", 4 * link, lane));

    if (check_level[link] >= 2 && !status_link_up[link])
      report_error($sformatf("link %s goes down unexpectedly", link_name(link)));

    // from link-up the generator follows the forwarded framing, so its own stream is compared up to then
    if (status_link_up[link])
      for (int lane = 4 * link; lane < 4 * link + 4; lane++)
        ck_reference_armed[lane] = 1'b0;

    // An enable with the rx clock stopped, or absent on some lanes: zeros until the link is up again, no lock while
    // the clock is stopped, and no lock on a lane before its clock has brought the 16 blocks that block lock needs.
    if (rx_stopped[link] && status_link_up[link] && !rx_hold[link] && rx_absent[4 * link +: 4] == 4'd0)
      rx_stopped[link] = 1'b0;
    // each failure is reported once, and ends the check
    if (rx_stopped[link]) begin
      for (int lane = 4 * link; lane < 4 * link + 4; lane++)
        if (tx_word[lane] != 20'd0 && rx_stopped[link]) begin
          report_error($sformatf("tx lane %0d sends %05h after an enable with its rx clock stopped", lane,
                                 tx_word[lane]));
          rx_stopped[link] = 1'b0;
        end
      if (rx_stopped[link] && rx_hold[link] && (status_link_up[link] || status_lane_lock[4 * link +: 4] != 4'd0)) begin
        report_error($sformatf("link %s shows link up %0b and lane lock %04b with its rx clock stopped",
                               link_name(link), status_link_up[link], status_lane_lock[4 * link +: 4]));
        rx_stopped[link] = 1'b0;
      end
      for (int lane = 4 * link; lane < 4 * link + 4; lane++)
        if (rx_stopped[link] && status_lane_lock[lane] && rx_words_received[lane] < 16 * 132 / 20) begin
          report_error($sformatf("lane %0d shows frame lock %0d words after its rx clock started", lane,
                                 rx_words_received[lane]));
          rx_stopped[link] = 1'b0;
        end
    end

    if (status_link_up[link] && status_lane_lock[4 * link +: 4] != 4'hF)
      lock_gap_cycles[link]++;
    else
      lock_gap_cycles[link] = 0;
    if (lock_gap_cycles[link] == 16)
      report_error($sformatf("link %s stays up with a lane out of frame lock", link_name(link)));
  end
end
