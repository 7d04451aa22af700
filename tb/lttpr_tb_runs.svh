// common steps
function automatic void note(input string message);
  $display("[%0d ns] %s", int'($realtime), message);
endfunction

function automatic void forget_link(input int link);
  for (int lane = 4 * link; lane < 4 * link + 4; lane++) begin
    ck_tracking[lane] = 1'b0;
    ck_prbs_valid[lane] = 1'b0;
    ck_seen_cb[lane] = 1'b0;
    ck_follow[lane] = 1'b0;
  end
endfunction

task automatic start_run();
  repeat (2) @(posedge pclk);
  #(1.0);
  presetn = 1'b1;
  #(12.0);
  core_rst_n = 1'b1;
  core_started = 1'b1;
  repeat (4) @(posedge pclk);
  expect_read(12'h000, ID_VALUE);
endtask

// Frames already in the pipeline when a link goes down can still leave after it is up again, so tracking starts
// afresh once a latency has passed after link up. A training generator changes to the forwarded framing when the
// first forwarded frame start reaches it, a latency after link up, so tracking starts later there.
task automatic bring_up(input logic [1:0] links, input int limit = 12000);
  int waited;
  bit ready;
  waited = 0;
  while ((links & ~status_link_up) != 2'b00 && waited <= limit) begin
    @(posedge core_clk);
    waited++;
  end
  wait_cycles(((links[0] && run_train_gen[0]) || (links[1] && run_train_gen[1])) ? 400 : 250);
  for (int link = 0; link < 2; link++)
    if (links[link])
      forget_link(link);
  forever begin
    ready = 1'b1;
    for (int link = 0; link < 2; link++)
      if (links[link]) begin
        if (!status_link_up[link])
          ready = 1'b0;
        for (int lane = 4 * link; lane < 4 * link + 4; lane++)
          if (!ck_tracking[lane])
            ready = 1'b0;
      end
    if (ready)
      break;
    @(posedge core_clk);
    waited++;
    if (waited > limit) begin
      for (int link = 0; link < 2; link++)
        if (links[link])
          report_error($sformatf("link %s not sending after %0d cycles: link up %0b, lane lock %04b",
                                 link_name(link), limit, status_link_up[link], status_lane_lock[4 * link +: 4]));
      return;
    end
  end
  for (int link = 0; link < 2; link++)
    if (links[link]) begin
      check_level[link] = 2;
      if (!run_train_gen[link])
        for (int lane = 4 * link; lane < 4 * link + 4; lane++)
          if (ck_source[lane] != expected_source(lane))
            report_error($sformatf("tx lane %0d sends rx lane %0d, the remap selects rx lane %0d", lane,
                                   ck_source[lane], expected_source(lane)));
      if (run_train_gen[link])
        note($sformatf("link %s up and its training stream checked after %0d cycles", link_name(link), waited));
      else
        note($sformatf("link %s up and checked from frame %0d after %0d cycles", link_name(link), ck_next[4 * link],
                       waited));
    end
endtask

function automatic int next_free_frame(input int link);
  int index;
  index = 0;
  for (int lane = 4 * link; lane < 4 * link + 4; lane++)
    if (tx_frame[lane] > index)
      index = tx_frame[lane];
  return index + 2;
endfunction

task automatic wait_sent(input int link, input int index);
  bit done;
  forever begin
    done = 1'b1;
    for (int lane = 4 * link; lane < 4 * link + 4; lane++)
      if (tx_frame[lane] <= index)
        done = 1'b0;
    if (done)
      break;
    @(posedge core_clk);
  end
endtask

task automatic wait_checked(input int link, input int index);
  int waited;
  bit done;
  waited = 0;
  forever begin
    done = 1'b1;
    for (int lane = 4 * link; lane < 4 * link + 4; lane++)
      if (!ck_tracking[lane] || ck_next[lane] <= index)
        done = 1'b0;
    if (done)
      break;
    @(posedge core_clk);
    waited++;
    if (waited > 4000 + 200 * (index - ck_next[4 * link])) begin
      report_error($sformatf("link %s never sends frame %0d", link_name(link), index));
      break;
    end
  end
endtask

task automatic wait_cycles(input int cycles);
  repeat (cycles) @(posedge core_clk);
endtask

task automatic wait_pclk(input int cycles);
  repeat (cycles) @(posedge pclk);
endtask

// records an error pattern and what the lane's counters must show for it
function automatic void inject_frame(input int lane, input int index, input logic [3167:0] pattern);
  logic [3167:0] decoded;
  int corrected;
  int failed;
  int link;
  link = lane / 4;
  frame_error[frame_key(lane, index)] = pattern;
  if (run_fec[link]) begin
    line_code::fec_decode(line_code::data_frame(content_seed, lane, index) ^ pattern, decoded, corrected, failed);
    expect_count[lane][0] += corrected;
    expect_count[lane][1] += failed;
  end
endfunction

task automatic inject_correctable(input int link, input int frames, input int cb_flips, output int last);
  int first;
  first = next_free_frame(link);
  for (int index = first; index < first + frames; index++)
    for (int lane = 4 * link; lane < 4 * link + 4; lane++) begin
      inject_frame(lane, index, line_code::correctable_pattern(index % 16 == 0, index % 16 == 15));
      for (int number = 0; number < cb_count(link, index); number++)
        if (cb_flips > 0 && line_code::random_below(2) == 0)
          cb_error[cb_key(lane, index, number)] = line_code::cb_pattern(1 + line_code::random_below(cb_flips));
    end
  last = first + frames - 1;
endtask

// every frame gets errors, which are counted once it is known whether the frame was decoded
task automatic inject_uncounted(input int link, input int frames, output int first, output int last);
  logic [3167:0] pattern;
  first = next_free_frame(link);
  for (int index = first; index < first + frames; index++)
    for (int lane = 4 * link; lane < 4 * link + 4; lane++) begin
      do
        pattern = line_code::correctable_pattern(0, 0);
      while (pattern == '0);
      frame_error[frame_key(lane, index)] = pattern;
    end
  last = first + frames - 1;
endtask

// counter increments of the frames from..to-1 among first..last, which the link decoded
function automatic void count_decoded(input int link, input int first, input int last, input int from, input int to);
  logic [3167:0] decoded;
  int corrected;
  int failed;
  for (int index = first; index <= last; index++)
    if (index >= from && index < to)
      for (int lane = 4 * link; lane < 4 * link + 4; lane++) begin
        line_code::fec_decode(line_code::data_frame(content_seed, lane, index) ^ frame_error[frame_key(lane, index)],
                              decoded, corrected, failed);
        expect_count[lane][0] += corrected;
        expect_count[lane][1] += failed;
      end
endfunction

// Writes LINK_CONTROL with FEC_ENABLE_x or TRAIN_GEN_x of a running link changed, and waits until all four lanes
// show the new value. The checker takes each frame as showing the old or the new value until then.
task automatic change_while_up(input int link, input int kind, input logic [31:0] data, input int deadline_cycles);
  int field;
  int waited;
  field = (kind == SWITCH_FEC) ? 4 + link : 8 + link;
  if (data[field] == model_link_control[field] || !link_enabled[link])
    report_error($sformatf("bench: LINK_CONTROL %08h changes no field of running link %s", data, link_name(link)));
  switch_kind[link] = kind;
  switch_value[link] = data[field];
  switch_bit[link] = -1;
  switch_index[link] = -1;
  switch_late[link] = 1'b0;
  switch_deadline[link] = 1.0e12;
  for (int lane = 4 * link; lane < 4 * link + 4; lane++) begin
    switch_done[lane] = 1'b0;
    ck_prbs_valid[lane] = 1'b0;
  end
  switch_written[link] = $realtime;
  write_link_control(data);
  switch_deadline[link] = $realtime + deadline_cycles * core_period;
  waited = 0;
  while (switch_kind[link] != SWITCH_NONE && waited < deadline_cycles + 1000) begin
    @(posedge core_clk);
    waited++;
  end
  if (switch_kind[link] != SWITCH_NONE) begin
    report_error($sformatf("%s = %0d never takes effect in all four lanes of link %s", switch_name(link),
                           switch_value[link], link_name(link)));
    switch_kind[link] = SWITCH_NONE;
    for (int lane = 4 * link; lane < 4 * link + 4; lane++) begin
      ck_prbs_valid[lane] = 1'b0;
      ck_seen_cb[lane] = 1'b0;
    end
  end
endtask

function automatic void report_latency();
  int worst;
  worst = (worst_latency[0] > worst_latency[1]) ? worst_latency[0] : worst_latency[1];
  $display("FIGURE latency_cycles %0d", worst);
  if (worst > LATENCY_LIMIT)
    report_error($sformatf("latency is %0d cycles, over the limit of %0d", worst, LATENCY_LIMIT));
endfunction

// lowest transmit rate over the measured window
function automatic int throughput();
  int lowest;
  int value;
  lowest = -1;
  for (int lane = 0; lane < 8; lane++)
    if (ck_measure_started[lane] && ck_last_fs_bit[lane] > ck_first_fs_bit[lane]) begin
      value = int'((1000 * ck_data_bits_at_last[lane]) / (ck_last_fs_bit[lane] - ck_first_fs_bit[lane]));
      if (lowest < 0 || value < lowest)
        lowest = value;
    end
  return lowest;
endfunction

task automatic finish_run();
  longint frames;
  frames = 0;
  for (int lane = 0; lane < 8; lane++)
    frames += ck_frames[lane];
  note($sformatf("%0d frames checked, CBs dropped %0d/%0d and added %0d/%0d (link A/B)", frames, cb_drops[0], cb_drops[1],
                 cb_adds[0], cb_adds[1]));
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL: %0d errors", errors);
  $finish;
endtask

// per-run clocks, skew and plan, set before the clocks start
function automatic void set_skew(input int lane, input int bits);
  tx_reset_lane(lane, bits);
endfunction

function automatic void random_skew(input int link, input int blocks);
  for (int lane = 4 * link; lane < 4 * link + 4; lane++)
    set_skew(lane, line_code::random_below(blocks * 132 + 1));
endfunction

// late lane and skews of the recovery sweep
int sweep_phase;
int sweep_late;
int sweep_skew;

// a variant of the deskew runs' phases and slip amounts, for sweeps
int variant;

function automatic void configure_run();
  int base;
  if (!$value$plusargs("variant=%d", variant))
    variant = 0;
  case (test_name)
    "workload": begin
      random_skew(0, 6);
      random_skew(1, 6);
      watchdog_ns = 30000.0;
    end
    "idle": begin
      random_skew(0, 4);
      random_skew(1, 4);
      watchdog_ns = 20000.0;
    end
    "ppm": begin
      rx_period[0] = core_period * 0.9997;
      rx_period[1] = core_period * 1.0003;
      for (int lane = 0; lane < 4; lane++)
        set_skew(lane, 57);
      // link B's lanes are placed so that its first add comes early in the run
      set_skew(4, 1452 + 33);
      set_skew(5, 33);
      set_skew(6, 722);
      set_skew(7, 1022);
      for (int index = 0; index < 4000; index++)
        cb_override[frame_key(1, index)] = 0;
      watchdog_ns = 120000.0;
    end
    "cbcorrupt": begin
      rx_period[0] = core_period * 1.0003;
      rx_period[1] = core_period * 0.9997;
      for (int lane = 0; lane < 4; lane++)
        set_skew(lane, 90);
      set_skew(4, 300);
      set_skew(5, 33);
      set_skew(6, 33 + 1452);
      set_skew(7, 900);
      watchdog_ns = 120000.0;
    end
    "errors": begin
      random_skew(0, 8);
      random_skew(1, 8);
      watchdog_ns = 40000.0;
    end
    "skew": begin
      // link A from lane 0, link B a little over half a frame later and with the order reversed
      base = line_code::random_below(132);
      set_skew(0, base);
      set_skew(1, base + 1452);
      set_skew(2, base + 697);
      set_skew(3, base + 1146);
      base = 13 * 132 + line_code::random_below(132);
      set_skew(7, base);
      set_skew(4, base + 1452);
      set_skew(5, base + 301);
      set_skew(6, base + 1222);
      watchdog_ns = 60000.0;
    end
    "train": begin
      random_skew(0, 6);
      random_skew(1, 6);
      train_first[1] = 0;
      watchdog_ns = 40000.0;
    end
    "enable": begin
      random_skew(0, 6);
      random_skew(1, 6);
      watchdog_ns = 40000.0;
    end
    "resets": begin
      random_skew(0, 5);
      random_skew(1, 5);
      watchdog_ns = 100000.0;
    end
    "apb": begin
      random_skew(0, 4);
      random_skew(1, 4);
      watchdog_ns = 230000.0;
    end
    "overflow": begin
      for (int lane = 0; lane < 4; lane++)
        set_skew(lane, (lane == LATE_LANE) ? 57 + LATE_BITS : 57);
      random_skew(1, 4);
      for (int index = 0; index < 4000; index++)
        cb_override[frame_key(0, index)] = 0;
      watchdog_ns = 200000.0;
    end
    "recovery": begin
      if (!$value$plusargs("phase=%d", sweep_phase))
        sweep_phase = 0;
      if (!$value$plusargs("late=%d", sweep_late))
        sweep_late = LATE_LANE;
      if (!$value$plusargs("skew=%d", sweep_skew))
        sweep_skew = 1452;
      for (int lane = 0; lane < 4; lane++)
        set_skew(lane, (lane == sweep_late) ? sweep_phase + sweep_skew : sweep_phase);
      random_skew(1, 4);
      for (int index = 0; index < 4000; index++)
        cb_override[frame_key(0, index)] = 0;
      watchdog_ns = 60000.0;
    end
    "rxstart": begin
      random_skew(0, 4);
      random_skew(1, 4);
      absent_lane = line_code::random_below(8);
      rx_absent[absent_lane] = 1'b1;
      judged[absent_lane / 4] = 1'b0;
      watchdog_ns = 30000.0;
    end
    "cbslot": configure_cbslot();
    "rxstop": begin
      for (int lane = 0; lane < 4; lane++)
        set_skew(lane, 57);
      random_skew(1, 4);
      watchdog_ns = 40000.0;
    end
    "skiphold": configure_skiphold();
    "skewlimit": configure_skewlimit();
    "slip": configure_slip();
    "cbweak": configure_cbweak();
    "fsweak": configure_fsweak();
    "cbdrop": configure_cbdrop();
    "fsdrop": configure_fsdrop();
    "holdweak": configure_holdweak();
    "weakrun": configure_weakrun();
    "traindown": configure_traindown();
    default: begin
      report_error($sformatf("no run named %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
  endcase
endfunction

task automatic perform_run();
  note($sformatf("run %s, core clock %0.4f ns, rx clocks %0.5f and %0.5f ns", test_name, core_period, rx_period[0],
                 rx_period[1]));
  case (test_name)
    "workload": run_workload();
    "idle": run_idle();
    "ppm": run_ppm(1'b0);
    "cbcorrupt": run_ppm(1'b1);
    "errors": run_errors();
    "skew": run_skew();
    "train": run_train();
    "enable": run_enable();
    "resets": run_resets();
    "apb": begin
      run_apb();
      run_meet();
    end
    "overflow": run_overflow();
    "recovery": run_recovery();
    "rxstart": run_rxstart();
    "cbslot": run_cbslot();
    "rxstop": run_rxstop();
    "skiphold": run_skiphold();
    "skewlimit": run_skewlimit();
    "slip": run_slip();
    "cbweak": run_cbweak();
    "fsweak": run_fsweak();
    "cbdrop": run_cbdrop();
    "fsdrop": run_fsdrop();
    "holdweak": run_holdweak();
    "weakrun": run_weakrun();
    "traindown": run_traindown();
    default: ;
  endcase
endtask

// sustained traffic on both links, the activity for power
task automatic run_workload();
  int first;
  int last [0:1];
  logic [31:0] status;
  real traffic_from;

  start_run();
  write_remap(32'h0000_4EE4);
  write_link_control(32'h0000_0033);
  bring_up(2'b11);
  clear_counters();
  traffic_from = $realtime;
  measure[0] = 1'b1;
  measure[1] = 1'b1;

  // an upstream retimer may have added or dropped CBs, so some boundaries carry none, two or three
  first = (next_free_frame(0) > next_free_frame(1)) ? next_free_frame(0) : next_free_frame(1);
  cb_override[frame_key(0, first + 2)] = 3;
  cb_override[frame_key(1, first + 3)] = 2;
  cb_override[frame_key(1, first + 6)] = 1;
  cb_override[frame_key(0, first + 15 - first % 16)] = 0;

  for (int round = 0; round < 4; round++) begin
    for (int link = 0; link < 2; link++)
      inject_correctable(link, 6, 12, last[link]);
    wait_sent(0, last[0]);
  end
  wait_checked(0, last[0]);
  wait_checked(1, last[1]);

  check_counters(0, 7, 5'b01111);
  read_irq_status(status);
  if (status[5:0] != 6'b000011)
    report_error($sformatf("IRQ_STATUS is %08h after clean traffic, expected link up events only", status));

  wait_cycles(200);
  for (int link = 0; link < 2; link++)
    measure[link] = 1'b0;
  report_latency();
  $display("FIGURE tx_words_per_kcycle %0d", throughput());
  $display("FIGURE traffic_from_ns %0d", int'(traffic_from));
  $display("FIGURE traffic_to_ns %0d", int'($realtime));
endtask

// both links disabled, with counter reads and configuration writes
task automatic run_idle();
  logic [31:0] data;
  int value;
  real idle_from;

  start_run();
  idle_from = $realtime;
  expect_read(12'h004, LINK_CONTROL_RESET);
  expect_read(12'h008, REMAP_RESET);
  expect_read(12'h00C, 32'd0);
  for (int round = 0; round < 8; round++) begin
    wait_cycles(400);
    for (int lane = round % 2; lane < 8; lane += 3) begin
      read_counter(lane, round % 5, value);
      if (value != 0)
        report_error($sformatf("COUNT_%0d_%0d is %0d with both links idle", lane, round % 5, value));
    end
    data = $urandom & 32'h0000_FFFF;
    write_remap(data);
    expect_read(12'h008, model_remap);
    data = ($urandom & 32'h0000_3330);
    write_link_control(data);
    expect_read(12'h004, model_link_control);
  end
  expect_read(12'h00C, 32'd0);
  $display("FIGURE idle_from_ns %0d", int'(idle_from));
  $display("FIGURE idle_to_ns %0d", int'($realtime));
endtask

// rx clocks 300 ppm fast on one link and slow on the other. The cbcorrupt run also corrupts the CBs of one lane in
// each link and puts errors at both ends of the frames around every CB.
task automatic run_ppm(input bit corrupt);
  int last [0:1];
  int first;
  int fast;
  int slow;
  int waited;
  int targeted [0:1];

  fast = corrupt ? 1 : 0;
  slow = 1 - fast;
  start_run();
  write_link_control(32'h0000_0033);
  bring_up(2'b11);
  clear_counters();
  for (int link = 0; link < 2; link++)
    measure[link] = 1'b1;
  // Every third corrupted CB of lane 2 is nearer to the FS code than to its own, so that lane alone sees a frame
  // start where the other three see a CB. Lane 1 of link A and lanes 4 and 6 of link B get such a CB at the same
  // slot, so two lanes of each link see a CB there and two a frame start, which still counts as a CB.
  if (corrupt)
    for (int index = 0; index < 1000; index++)
      if (cb_count(0, index) > 0) begin
        cb_error[cb_key(2, index, 0)] = line_code::cb_pattern((index % 48 == 47) ? 72 : 10 + line_code::random_below(31));
        cb_error[cb_key(5, index, 0)] = line_code::cb_pattern(10 + line_code::random_below(31));
        if (index % 48 == 47) begin
          cb_error[cb_key(1, index, 0)] = line_code::cb_pattern(72);
          cb_error[cb_key(4, index, 0)] = line_code::cb_pattern(72);
          cb_error[cb_key(6, index, 0)] = line_code::cb_pattern(72);
        end
      end

  waited = 0;
  for (int link = 0; link < 2; link++) begin
    targeted[link] = -1;
    last[link] = 0;
  end
  window_add[slow] = -1;
  while ((cb_drops[fast] == 0 || cb_adds[slow] == 0) && waited < 90) begin
    if (!corrupt && cb_adds[slow] > 0 && window_add[slow] < 0)
      plan_cb_window(slow);
    for (int link = 0; link < 2; link++) begin
      if (corrupt) begin
        // the two frames on either side of the next CB, which a drop makes back to back
        first = next_free_frame(link);
        first = first + (15 - first % 16);
        if (first == targeted[link])
          continue;
        targeted[link] = first;
        for (int lane = 4 * link; lane < 4 * link + 4; lane++) begin
          inject_frame(lane, first, line_code::correctable_pattern(0, 1));
          inject_frame(lane, first + 1, line_code::correctable_pattern(1, 0));
        end
        last[link] = first + 1;
      end else begin
        inject_correctable(link, 2, 0, last[link]);
      end
    end
    wait_cycles(1000);
    waited++;
  end
  if (cb_drops[fast] == 0)
    report_error($sformatf("link %s at +300 ppm dropped no CB", link_name(fast)));
  if (cb_adds[slow] == 0)
    report_error($sformatf("link %s at -300 ppm added no CB", link_name(slow)));
  wait_checked(0, last[0]);
  wait_checked(1, last[1]);
  if (!corrupt && cb_adds[slow] > 0 && window_add[slow] < 0)
    plan_cb_window(slow);
  if (!corrupt && window_add[slow] >= 0)
    check_cb_window(slow);
  check_counters(0, 7, 5'b01111);
  report_latency();
endtask

// The slow link's source sends no CBs in this run, so its first add falls due at the slot where it is made. The
// next one falls due one block of drift later, 1 / (24 x 300 ppm) = 138.9 frames on. The fill is sampled on the
// core clock at slot times that step through fractions of a cycle, and one cycle of phase is 21 frames of drift
// at 300 ppm, so the slot where it falls due is known only to about 20 frames. The source therefore puts a CB at
// every boundary from 24 frames before to 16 frames after that point. The add then falls due at a CB slot and must
// wait for the first boundary after them, since no CB is added at a CB slot or right after a CB. The 40 frames of
// waiting add about 0.3 block of drift, well inside the one block that would empty the buffer.
int window_add [0:1];
int window_due [0:1];

function automatic void plan_cb_window(input int link);
  window_add[link] = last_add_index[link];
  window_due[link] = window_add[link] - 1 + int'($floor(core_period / (24.0 * (rx_period[link] - core_period)) + 0.5));
  if (window_due[link] - 24 <= next_free_frame(link)) begin
    report_error($sformatf("bench: CB window at frame %0d is already sent", window_due[link] - 24));
    return;
  end
  for (int index = window_due[link] - 24; index <= window_due[link] + 16; index++)
    cb_override[frame_key(link, index)] = 1;
  note($sformatf("link %s: first add before frame %0d, source CBs after frames %0d to %0d", link_name(link),
                 window_add[link], window_due[link] - 24, window_due[link] + 16));
endfunction

task automatic check_cb_window(input int link);
  int eligible;
  int coincidences;
  eligible = window_due[link] + 18;
  wait_sent(link, eligible + 4);
  wait_checked(link, eligible + 4);
  coincidences = 0;
  if (last_add_index[link] == window_add[link])
    report_error($sformatf("link %s adds no CB by frame %0d, after its add before frame %0d", link_name(link),
                           eligible + 4, window_add[link]));
  else if (last_add_index[link] < window_due[link] - 23)
    report_error($sformatf("link %s adds a CB before frame %0d, ahead of the CBs after frames %0d to %0d",
                           link_name(link), last_add_index[link], window_due[link] - 24, window_due[link] + 16));
  else if (last_add_index[link] > eligible)
    report_error($sformatf("link %s adds a CB before frame %0d, not at the first boundary after the CBs (frame %0d)",
                           link_name(link), last_add_index[link], eligible));
  else
    coincidences++;
  note($sformatf("link %s: %0d add at a CB slot, made before frame %0d", link_name(link), coincidences,
                 last_add_index[link]));
  if (coincidences == 0)
    report_error($sformatf("link %s saw no add fall due at a CB slot", link_name(link)));
endtask

// uncorrectable codewords, counters, and lock loss and relock in one lane of each link
task automatic run_errors();
  int first [0:1];
  int last [0:1];
  logic [31:0] status;
  logic [3167:0] pattern;
  int position;
  int value;

  start_run();
  write_link_control(32'h0000_0033);
  write_irq_enable(32'h0000_0010);
  bring_up(2'b11);
  clear_counters();
  clear_irq(32'h0000_007F);

  // link A sends the reference cases, link B frames with three or more errors per codeword
  first[0] = next_free_frame(0);
  for (int lane = 0; lane < 4; lane++) begin
    case_frame[lane] = first[0];
    case_line[lane] = 16 * lane;
    case_count[lane] = 16;
    for (int line = 16 * lane; line < 16 * lane + 16; line++) begin
      expect_count[lane][0] += int'(line_code::case_events[line][2:0]);
      expect_count[lane][1] += int'(line_code::case_events[line][5:4]);
    end
  end
  last[0] = first[0] + 15;
  first[1] = next_free_frame(1);
  for (int index = first[1]; index < first[1] + 12; index++)
    for (int lane = 4; lane < 8; lane++)
      inject_frame(lane, index, line_code::uncorrectable_pattern(index + lane));
  last[1] = first[1] + 11;
  wait_checked(0, last[0]);
  wait_checked(1, last[1]);
  check_counters(0, 7, 5'b01111);
  note("reference cases and uncorrectable frames passed");

  read_irq_status(status);
  if (!status[4])
    report_error("IRQ_STATUS shows no failed codeword");
  clear_irq(32'h0000_0010);
  read_irq_status(status);
  write_irq_enable(32'h0000_000F);
  clear_irq(32'h0000_007F);

  // lane 1 misses four frame starts in a row and loses frame lock, lane 2 misses three and keeps it, lane 6 sees
  // ten invalid headers
  first[0] = next_free_frame(0);
  for (int index = first[0]; index < first[0] + 4; index++)
    for (int lane = 1; lane <= 2; lane++) begin
      if (lane == 2 && index == first[0] + 3)
        continue;
      pattern = '0;
      for (int t = 0; t < 40; t++) begin
        do
          position = 4 + line_code::random_below(128);
        while (pattern[position]);
        pattern[position] = 1'b1;
      end
      frame_error[frame_key(lane, index)] = pattern;
    end
  first[1] = next_free_frame(1);
  pattern = '0;
  for (int block = 3; block < 13; block++)
    pattern[132 * block] = 1'b1;
  frame_error[frame_key(6, first[1])] = pattern;
  check_level[0] = 1;
  check_level[1] = 1;
  for (int lane = 0; lane < 8; lane++)
    expect_count[lane][2] = 0;
  expect_count[1][2] = 1;
  expect_count[6][2] = 1;

  fork
    begin
      wait (status_lane_lock[1] == 1'b0);
      note("lane 1 lost frame lock");
      wait (status_link_up[0] == 1'b0);
      forget_link(0);
    end
    begin
      wait (status_lane_lock[6] == 1'b0);
      note("lane 6 lost lock");
      wait (status_link_up[1] == 1'b0);
      forget_link(1);
    end
  join
  bring_up(2'b11);
  inject_correctable(0, 3, 8, last[0]);
  inject_correctable(1, 3, 8, last[1]);
  wait_checked(0, last[0]);
  wait_checked(1, last[1]);
  check_counters(0, 7, 5'b00100);
  read_irq_status(status);
  if (status[3:0] != 4'b1111)
    report_error($sformatf("IRQ_STATUS is %08h after both links went down and up again", status));

  // Link B loses its recovered clock for 150 ns, longer than any lane's fill, so its frames run short and end in
  // zero blocks. The stream resumes where it stopped, so the skew between its lanes stays as it was.
  write_irq_enable(32'h0000_0020);
  clear_irq(32'h0000_007F);
  check_level[1] = 1;
  rx_hold[1] = 1'b1;
  #(150.0);
  rx_hold[1] = 1'b0;
  wait_cycles(400);
  bring_up(2'b10);
  inject_correctable(1, 3, 8, last[1]);
  wait_checked(1, last[1]);
  for (int lane = 4; lane < 8; lane++) begin
    read_counter(lane, 3, value);
    if (value == 0)
      report_error($sformatf("COUNT_%0d_3 shows no fill alarm after the buffer ran empty", lane));
  end
  // The link down event comes in the cycle in which the fill alarm starts its crossing to pclk.
  read_irq_status(status);
  if (!status[5])
    report_error("IRQ_STATUS shows no fill alarm after the buffer ran empty");
  if (status[3:0] != 4'b1010)
    report_error($sformatf("IRQ_STATUS is %08h after link B went down and up again", status));
  note("link B recovered after its buffers ran empty");

  // new deskews of link B while it sends
  send_and_check(1, 2);
  lose_frame_lock_in_turn();
endtask

// skew at the limit, with the enable swept over a whole frame
task automatic run_skew();
  int target;
  int waited;
  int value [0:1];
  logic [31:0] status;

  start_run();
  for (int iteration = 0; iteration < 8; iteration++) begin
    target = (3 * iteration) % 24;
    waited = 0;
    while (tx_block[0] != target && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    write_link_control(32'h0000_0033);
    bring_up(2'b11);
    wait_checked(0, ck_next[0] + 1);
    wait_checked(1, ck_next[4] + 1);
    write_link_control(32'h0000_0030);
    wait_cycles(60);
  end
  note($sformatf("link A enabled at frame blocks 0 to 21 in steps of 3, link B half a frame later"));
  reg_read(12'h200, status);
  value[0] = int'(status[15:0]);
  reg_read(12'h204, status);
  value[1] = int'(status[15:0]);
  note($sformatf("deskew time-outs: link A %0d, link B %0d", value[0], value[1]));
  read_irq_status(status);
  if (status[6] != (value[0] + value[1] > 0))
    report_error($sformatf("IRQ_STATUS deskew time-out bit %0b with %0d time-outs", status[6], value[0] + value[1]));
endtask

// training patterns, pattern errors, and crossbar maps
function automatic void inject_pattern_errors(input int link, input int first, input int frames);
  logic [3167:0] pattern;
  int block;
  int count;
  for (int index = first; index < first + frames; index++)
    for (int lane = 4 * link; lane < 4 * link + 4; lane++) begin
      pattern = '0;
      count = line_code::random_below(3);
      for (int t = 0; t < count; t++) begin
        block = 2 + line_code::random_below(21);
        if (pattern[132 * block +: 132] == '0) begin
          pattern[132 * block + 4 + line_code::random_below(97)] = 1'b1;
          if (run_train_check[link])
            expect_count[lane][4]++;
        end
      end
      frame_error[frame_key(lane, index)] = pattern;
    end
endfunction

task automatic run_train();
  int first;
  int last [0:1];

  start_run();

  // link A idle while link B trains
  write_link_control(32'h0000_2212);
  bring_up(2'b10);
  clear_counters();
  first = next_free_frame(1);
  inject_pattern_errors(1, first, 4);
  wait_sent(1, first + 5);
  wait_cycles(400);
  check_counters(0, 7, 5'b10000);
  note("link B training, pattern errors counted");

  // link A receives training as well and forwards it, checked without correction
  first = next_free_frame(0);
  train_first[0] = first;
  wait_sent(0, first);
  write_link_control(32'h0000_3203);
  bring_up(2'b01);
  for (int link = 0; link < 2; link++) begin
    first = next_free_frame(link);
    inject_pattern_errors(link, first, 4);
    last[link] = first + 3;
  end
  wait_checked(0, last[0]);
  wait_sent(1, last[1] + 1);
  wait_cycles(400);
  check_counters(0, 7, 5'b10000);
  note("both links training");

  // both sources turn to traffic with parity, and link A turns FEC on at a frame without a disable
  for (int link = 0; link < 2; link++)
    train_last[link] = next_free_frame(link);
  wait_checked(0, train_last[0] + 1);
  inject_uncounted(0, 10, first, last[0]);
  wait_sent(0, first);
  change_while_up(0, SWITCH_FEC, 32'h0000_3213, 400);
  wait_checked(0, last[0]);
  count_decoded(0, first, last[0], run_fec[0] ? switch_index[0] : last[0] + 1, last[0] + 1);
  check_counters(0, 3, 5'b00011);
  note("FEC_ENABLE_A set while link A ran");

  // Link B's generator is turned off and on again while the link runs. The forwarded stream carries CBs at
  // boundaries where the generator's own framing has none, two in a row among them, and the training stream must
  // keep them.
  wait_sent(1, train_last[1] + 2);
  wait_cycles(300);
  change_while_up(1, SWITCH_TRAIN, 32'h0000_3013, 260);
  if (!run_train_gen[1])
    wait_checked(1, ck_next[4] + 2);
  first = next_free_frame(1);
  for (int index = first; index < first + 12; index++)
    cb_override[frame_key(1, index)] = (index == first + 1 || index == first + 2 || index == first + 7) ? 1 :
                                       (index == first + 4) ? 2 : 0;
  change_while_up(1, SWITCH_TRAIN, 32'h0000_3213, 260);
  wait_sent(1, first + 12);
  wait_cycles(400);
  change_while_up(1, SWITCH_TRAIN, 32'h0000_3013, 260);
  if (!run_train_gen[1])
    wait_checked(1, ck_next[4] + 2);
  note("TRAIN_GEN_B cleared, set and cleared again while link B ran");

  // back to data, two crossbar maps on each link
  write_link_control(32'h0000_0030);
  wait_sent(0, train_last[0]);
  wait_sent(1, train_last[1]);
  for (int map = 0; map < 2; map++) begin
    write_remap((map == 0) ? 32'h0000_391B : 32'h0000_00A5);
    write_link_control(32'h0000_0033);
    bring_up(2'b11);
    for (int link = 0; link < 2; link++)
      inject_correctable(link, 3, 8, last[link]);
    wait_checked(0, last[0]);
    wait_checked(1, last[1]);
    note($sformatf("remap %04h checked", model_remap[15:0]));
    write_link_control(32'h0000_0030);
    wait_cycles(60);
  end
  check_counters(0, 7, 5'b00011);
endtask

// disable and enable in mid-traffic, and configuration writes while enabled
task automatic run_enable();
  int last [0:1];
  int first;
  int stopped_frame;
  int alarms [0:3];
  int value;
  logic [31:0] timeouts;

  start_run();
  write_remap(32'h0000_1BE4);
  write_link_control(32'h0000_0033);
  bring_up(2'b11);
  clear_counters();
  for (int link = 0; link < 2; link++)
    inject_correctable(link, 4, 8, last[link]);
  wait_checked(0, last[0]);
  wait_checked(1, last[1]);

  // A map written while both links run reads back at once and waits for the next enable. The same write turns
  // FEC off on link B, which takes effect at a frame.
  write_remap(32'h0000_00C6);
  inject_correctable(0, 3, 8, last[0]);
  inject_uncounted(1, 8, first, last[1]);
  wait_sent(1, first);
  change_while_up(1, SWITCH_FEC, 32'h0000_0013, 400);
  expect_read(12'h008, 32'h0000_00C6);
  expect_read(12'h004, 32'h0000_0013);
  wait_checked(0, last[0]);
  wait_checked(1, last[1]);
  count_decoded(1, first, last[1], first, run_fec[1] ? last[1] + 1 : switch_index[1]);
  note("map written while enabled and kept until the next enable, FEC turned off on link B at a frame");

  // link A off and on again in one write that also changes its configuration
  write_link_control(32'h0000_0012);
  wait_cycles(300);
  write_link_control(32'h0000_0003);
  bring_up(2'b01);
  inject_correctable(0, 3, 8, last[0]);
  wait_checked(0, last[0]);
  note("link A back with FEC off and the new map");

  // link B off and straight on again, while its disable sequence may still run
  write_link_control(32'h0000_0001);
  write_link_control(32'h0000_0003);
  bring_up(2'b10);
  inject_correctable(1, 3, 8, last[1]);
  wait_checked(1, last[1]);
  inject_correctable(0, 2, 8, last[0]);
  wait_checked(0, last[0]);
  note("link B back with FEC off and lane 4 on every output");
  check_counters(0, 7, 5'b00011);

  // Link A loses its recovered clock in mid-traffic at a random phase, and is disabled and enabled again before
  // the clock returns. It must show no lock and send zeros until the clock runs, then come back with none of the
  // frames received before the stop.
  inject_correctable(0, 2, 8, last[0]);
  wait_checked(0, last[0]);
  wait_cycles(line_code::random_below(160));
  #(0.001 * line_code::random_below(1000));
  check_level[0] = 0;
  rx_hold[0] = 1'b1;
  #(2.0 * rx_period[0]);
  stopped_frame = 0;
  for (int lane = 0; lane < 4; lane++)
    if (tx_frame[lane] > stopped_frame)
      stopped_frame = tx_frame[lane];
  wait_cycles(100 + line_code::random_below(200));
  write_link_control(32'h0000_0002);
  wait_cycles(60);
  for (int lane = 0; lane < 4; lane++)
    read_counter(lane, 3, alarms[lane]);
  reg_read(12'h200, timeouts);
  write_link_control(32'h0000_0013);
  rx_stopped[0] = 1'b1;
  stale_limit[0] = stopped_frame;
  for (int round = 0; round < 4; round++) begin
    wait_cycles(150);
    expect_read(12'h00C, 32'd0, 32'h0001_0F0F);
  end
  for (int lane = 0; lane < 4; lane++) begin
    read_counter(lane, 3, value);
    if (value != alarms[lane])
      report_error($sformatf("COUNT_%0d_3 counts %0d fill alarms after an enable with the rx clock stopped", lane,
                             value - alarms[lane]));
  end
  expect_read(12'h200, timeouts);
  #(0.001 * line_code::random_below(1000));
  rx_hold[0] = 1'b0;
  bring_up(2'b01);
  inject_correctable(0, 3, 8, last[0]);
  wait_checked(0, last[0]);
  check_counters(0, 3, 5'b00011);
  note($sformatf("link A back after an enable with its rx clock stopped in frame %0d", stopped_frame));

  // presetn asserted in each cycle of an enable sequence: the sequence ends early or is followed by the disable,
  // neither link comes up, and the next enable works
  write_link_control(32'h0000_0030);
  wait_cycles(60);
  for (int delay = 3; delay < 22; delay++)
    enable_met_by_presetn(delay);
  expect_read(12'h004, LINK_CONTROL_RESET);
  write_link_control(32'h0000_0033);
  bring_up(2'b11);
  for (int link = 0; link < 2; link++)
    inject_correctable(link, 2, 8, last[link]);
  wait_checked(0, last[0]);
  wait_checked(1, last[1]);
  note("presetn in each cycle of an enable sequence, then both links enabled");
endtask

// The write reaches the link control about 3 core cycles after its access phase begins, so these delays put
// presetn from just before the enable sequence to just after it. The link control sees presetn only after the next
// pclk edge, so only a few of the delays end the sequence, and the others disable the link after it.
task automatic enable_met_by_presetn(input int delay);
  @(posedge pclk);
  // the raw write below starts an enable sequence, so neither link is quiet until presetn disables it again
  quiet[0] = 1'b0;
  quiet[1] = 1'b0;
  fork
    apb_transfer(1'b1, 12'h004, 32'h0000_0033, 4'hF, 400);
    begin
      wait (apb_penable);
      repeat (delay) @(posedge core_clk);
      #(0.3);
      apb_ready_before_reset = apb_pready;
      presetn = 1'b0;
      apb_reset_effects();
      for (int link = 0; link < 2; link++) begin
        quiet[link] = 1'b1;
        quiet_from[link] = core_cycle + 100;
      end
      #(25.0);
      presetn = 1'b1;
    end
  join
  apb_ready_before_reset = 1'b0;
  wait_pclk(4);
endtask

// each reset alone in mid-traffic, and in every cycle of a pending handshake
localparam int APB_RESET_WAITS = 8;
localparam int REFRESH_WAITS = 4;

function automatic void check_waits(input string what, input int limit);
  if (apb_waits > limit)
    report_error($sformatf("%s takes %0d wait states, more than %0d", what, apb_waits, limit));
endfunction

function automatic void core_reset_effects();
  for (int lane = 0; lane < 8; lane++)
    for (int k = 0; k < 5; k++)
      expect_count[lane][k] = 0;
  for (int link = 0; link < 2; link++) begin
    forget_link(link);
    check_level[link] = (check_level[link] > 1) ? 1 : check_level[link];
    measure[link] = 1'b0;
    if (link_enabled[link])
      take_configuration(link);
  end
endfunction

function automatic void apb_reset_effects();
  logic [31:0] old;
  old = model_link_control;
  model_link_control = LINK_CONTROL_RESET;
  model_remap = REMAP_RESET;
  model_irq_enable = 32'd0;
  link_enable_changed(old, 100);
endfunction

task automatic handshake_trial(input bit apb_reset, input int cycle, input bit write, output bit was_pending);
  logic [31:0] value;
  real reset_at;
  real done_at;
  real released_at;
  bit pending;
  bit error;

  value = {16'd0, 16'($urandom)};
  reset_at = 0.0;
  done_at = 0.0;
  @(posedge pclk);
  fork
    begin
      if (write)
        apb_transfer(1'b1, 12'h008, value, 4'hF, 400);
      else
        apb_transfer(1'b0, counter_address(cycle % 8, cycle % 5), 32'd0, 4'd0, 400);
      done_at = $realtime;
      error = apb_error;
    end
    begin
      repeat (cycle) @(posedge pclk);
      #(2.0);
      reset_at = $realtime;
      apb_ready_before_reset = apb_pready;
      if (apb_reset) begin
        presetn = 1'b0;
        apb_reset_effects();
        #(25.0);
        presetn = 1'b1;
      end else begin
        core_rst_n = 1'b0;
        core_reset_effects();
        #(40.0);
        core_rst_n = 1'b1;
      end
      released_at = $realtime;
    end
  join

  // A transfer whose pready is already high when the reset asserts has finished its handshake and completes at
  // the next edge, whatever the reset does.
  pending = done_at > reset_at && !apb_ready_before_reset;
  apb_ready_before_reset = 1'b0;
  was_pending = pending;
  if (pending) begin
    if (apb_reset && !error)
      report_error($sformatf("access pending at presetn (cycle %0d) completes without pslverr", cycle));
    if (!apb_reset && !error && done_at > reset_at + 3.0 * pclk_period)
      report_error($sformatf("access pending at core reset (cycle %0d) completes without pslverr", cycle));
  end
  if (write && !error && !apb_reset)
    model_remap = value;

  // an access in the first cycle after the reset or the pending access ends
  if (done_at < released_at)
    @(posedge pclk);
  if (apb_reset) begin
    apb_transfer(1'b0, 12'h008, 32'd0, 4'd0, 400);
    if (apb_error || apb_data != model_remap)
      report_error($sformatf("first read after presetn (cycle %0d) gives %08h, error %0b, expected %08h", cycle,
                             apb_data, apb_error, model_remap));
    check_waits("first read after presetn", APB_RESET_WAITS);
  end else begin
    apb_transfer(1'b0, counter_address(3, 0), 32'd0, 4'd0, 400);
    if (apb_error || apb_data != 32'd0)
      report_error($sformatf("first counter read after a 40 ns core reset gives %08h, error %0b", apb_data,
                             apb_error));
    check_waits("first counter read after core reset", 8 + REFRESH_WAITS);
    apb_transfer(1'b0, 12'h008, 32'd0, 4'd0, 400);
    check_waits("REMAP read after the first access after core reset", REFRESH_WAITS);
    wait_pclk(8);
    expect_read(12'h008, model_remap);
    expect_read(counter_address(3, 0), 32'd0);
  end
endtask

// A reset asserted at a chosen phase of the other domain's clock while an access waits on its handshake: the
// core reset against pclk, presetn against core_clk. The access must end within a bound, with pslverr unless it
// ends before the reset can have reached the pclk side, and an access in the first cycle after the reset ends must
// complete normally.
task automatic phase_trial(input bit apb_reset, input real phase, input real width, input int number,
                           output bit was_pending);
  logic [11:0] address;
  logic [31:0] value;
  real reset_at;
  real done_at;
  real released_at;
  bit write;
  bit error;
  int lane;

  write = number % 3 == 2;
  lane = number % 8;
  value = {16'd0, 16'($urandom)};
  address = write ? 12'h008 : counter_address(lane, number % 5);
  reset_at = 0.0;
  done_at = 0.0;
  error = 1'b0;
  @(posedge pclk);
  fork
    begin
      apb_transfer(write, address, value, 4'hF, 40);
      done_at = $realtime;
      error = apb_error;
    end
    begin
      @(posedge pclk);
      if (apb_reset) begin
        @(posedge core_clk);
        #(phase + 2.0 * (number % 4));
      end else begin
        #(phase);
      end
      reset_at = $realtime;
      apb_ready_before_reset = apb_pready;
      if (apb_reset) begin
        presetn = 1'b0;
        apb_reset_effects();
        #(width);
        presetn = 1'b1;
      end else begin
        core_rst_n = 1'b0;
        core_reset_effects();
        #(width);
        core_rst_n = 1'b1;
      end
      released_at = $realtime;
    end
  join

  // An acknowledge already on its way can complete the access in the two to three pclk cycles that the core reset
  // takes to reach the pclk side, so only a later completion must carry pslverr.
  was_pending = done_at > reset_at && !apb_ready_before_reset;
  apb_ready_before_reset = 1'b0;
  if (was_pending) begin
    if (!error && (apb_reset || done_at > reset_at + 3.0 * pclk_period))
      report_error($sformatf("%s pending at %s (phase %0.2f ns, %0.1f ns pulse) completes without pslverr",
                             write ? "write" : "counter read", apb_reset ? "presetn" : "core reset", phase, width));
    if (done_at > released_at + 12.0 * pclk_period)
      report_error($sformatf("%s pending at %s (phase %0.2f ns, %0.1f ns pulse) completes %0.1f ns after the reset",
                             write ? "write" : "counter read", apb_reset ? "presetn" : "core reset", phase, width,
                             done_at - released_at));
  end
  if (write && !error && !apb_reset)
    model_remap = value;

  // the first cycle after the reset, or after the access if that ends later
  if (done_at < released_at)
    @(posedge pclk);
  // Only a pulse shorter than four pclk cycles can leave the core in reset through the first access.
  if (!apb_reset) begin
    apb_transfer(1'b0, counter_address(lane, 0), 32'd0, 4'd0, 20);
    if ((!apb_error || width >= 4.0 * pclk_period) && (apb_error || apb_data != 32'd0))
      report_error($sformatf("first counter read after a core reset (phase %0.2f ns, %0.1f ns pulse) gives %08h, %s",
                             phase, width, apb_data, apb_error ? "pslverr" : "no error"));
    check_waits("first counter read after core reset", 8 + REFRESH_WAITS);
  end
  apb_transfer(1'b0, 12'h008, 32'd0, 4'd0, 20);
  if (apb_error || apb_data != model_remap)
    report_error($sformatf("REMAP read after %s (phase %0.2f ns, %0.1f ns pulse) gives %08h, error %0b, expected %08h",
                           apb_reset ? "presetn" : "a core reset", phase, width, apb_data, apb_error, model_remap));
  check_waits("REMAP read after a reset", apb_reset ? APB_RESET_WAITS : REFRESH_WAITS);
endtask

task automatic run_resets();
  int last [0:1];
  int pending_trials;
  bit pending;
  int value;
  int kept;
  int trials;
  int waited;
  real widths [0:3];

  start_run();
  write_link_control(32'h0000_0033);
  bring_up(2'b11);
  clear_counters();
  for (int link = 0; link < 2; link++)
    inject_correctable(link, 3, 8, last[link]);
  wait_checked(0, last[0]);
  wait_checked(1, last[1]);
  check_counters(0, 0, 5'b00001);

  // core reset alone in mid-traffic
  wait_cycles(37);
  #(0.3);
  core_rst_n = 1'b0;
  core_reset_effects();
  wait_pclk(4);
  expect_read(12'h00C, 32'h0100_0000);
  expect_read(12'h004, 32'h0000_0033);
  expect_slverr(1'b0, counter_address(2, 0));
  expect_slverr(1'b1, 12'h008, 32'h0000_1234);
  expect_slverr(1'b1, 12'h018, 32'h0000_0001);
  expect_read(12'h008, model_remap);
  #(3.0);
  core_rst_n = 1'b1;
  @(posedge pclk);
  apb_transfer(1'b0, counter_address(0, 0), 32'd0, 4'd0);
  if (apb_error || apb_data != 32'd0)
    report_error($sformatf("counter read in the first cycle after core reset gives %08h, error %0b", apb_data,
                           apb_error));
  check_waits("counter read in the first cycle after core reset", 8 + REFRESH_WAITS);
  bring_up(2'b11);
  check_counters(0, 7, 5'b01111);
  for (int link = 0; link < 2; link++)
    inject_correctable(link, 3, 8, last[link]);
  wait_checked(0, last[0]);
  wait_checked(1, last[1]);
  check_counters(0, 7, 5'b00011);
  note("core reset alone in mid-traffic");

  // apb reset alone in mid-traffic, which disables both links and leaves the counters as they were
  read_counter(0, 0, kept);
  wait_cycles(53);
  #(0.7);
  presetn = 1'b0;
  apb_reset_effects();
  wait_cycles(300);
  #(1.1);
  presetn = 1'b1;
  @(posedge pclk);
  apb_transfer(1'b0, 12'h000, 32'd0, 4'd0);
  if (apb_error || apb_data != ID_VALUE)
    report_error($sformatf("ID read in the first cycle after presetn gives %08h, error %0b", apb_data, apb_error));
  check_waits("ID read in the first cycle after presetn", APB_RESET_WAITS);
  expect_read(12'h004, LINK_CONTROL_RESET);
  expect_read(12'h008, REMAP_RESET);
  read_counter(0, 0, value);
  if (value != kept)
    report_error($sformatf("COUNT_0_0 is %0d after presetn, %0d before", value, kept));
  write_link_control(32'h0000_0033);
  bring_up(2'b11);
  note("apb reset alone in mid-traffic");

  // resets in each cycle of a pending handshake, with both links idle
  write_link_control(32'h0000_0030);
  wait_cycles(60);
  pending_trials = 0;
  for (int apb_reset = 0; apb_reset < 2; apb_reset++)
    for (int cycle = 1; cycle <= 10; cycle++)
      for (int write = 0; write < 2; write++) begin
        handshake_trial(apb_reset != 0, cycle, write != 0, pending);
        pending_trials += pending;
      end
  note($sformatf("resets in every cycle of a handshake, %0d of 40 with the access pending", pending_trials));

  // core reset in every phase of pclk, in steps of 10/11 ns, with pulses down to 1 ns
  widths = '{1.0, 2.5, 9.0, 40.0};
  pending_trials = 0;
  trials = 0;
  for (int step = 0; step < 11; step++)
    for (int width = 0; width < 4; width++) begin
      phase_trial(1'b0, 10.0 * step / 11.0, widths[width], trials, pending);
      pending_trials += pending;
      trials++;
    end
  if (pending_trials < trials / 2)
    report_error($sformatf("only %0d of %0d core resets met a pending access", pending_trials, trials));
  note($sformatf("core reset in 11 phases of pclk with 4 pulse widths, %0d of %0d with the access pending",
                 pending_trials, trials));

  // presetn in every phase of core_clk, in steps of 0.1 ns, while both links run
  widths = '{0.6, 1.0, 2.5, 25.0};
  pending_trials = 0;
  write_link_control(32'h0000_0033);
  bring_up(2'b11);
  for (int step = 0; step < 10; step++) begin
    phase_trial(1'b1, 0.1 * step, widths[step % 4], step, pending);
    pending_trials += pending;
    wait_cycles(150);
    expect_read(12'h004, LINK_CONTROL_RESET);
    expect_read(12'h00C, 32'd0, 32'h0003_FFFF);
    write_link_control(32'h0000_0033);
    waited = 0;
    while (status_link_up != 2'b11 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (status_link_up != 2'b11)
      report_error($sformatf("links not up %0d cycles after the enable that followed presetn", waited));
    wait_cycles(200);
  end
  bring_up(2'b11);
  if (pending_trials < 5)
    report_error($sformatf("only %0d of 10 presetn pulses met a pending access", pending_trials));
  clear_counters();
  for (int link = 0; link < 2; link++)
    inject_correctable(link, 3, 8, last[link]);
  wait_checked(0, last[0]);
  wait_checked(1, last[1]);
  check_counters(0, 7, 5'b00011);
  note($sformatf("presetn in 10 phases of core_clk while both links ran, %0d of 10 with the access pending",
                 pending_trials));

  // a second core reset while the configuration is sent to the core again after the first
  for (int gap = 0; gap < 8; gap++) begin
    @(posedge pclk);
    #(2.0);
    core_rst_n = 1'b0;
    core_reset_effects();
    #(40.0);
    core_rst_n = 1'b1;
    repeat (gap) @(posedge pclk);
    #(2.0);
    core_rst_n = 1'b0;
    #(40.0);
    core_rst_n = 1'b1;
    wait_pclk(12);
    expect_read(12'h008, model_remap);
    expect_read(counter_address(3, 0), 32'd0);
  end
  note("core reset during the configuration refresh after a core reset");
endtask

// error responses, idle counter reads and configuration writes, and interrupts
task automatic run_apb();
  logic [31:0] status;
  logic [11:0] unlisted [0:10];
  logic [11:0] read_only [0:5];
  int value;

  start_run();

  // defaults and accesses without wait states
  expect_read(12'h004, LINK_CONTROL_RESET);
  expect_read(12'h008, REMAP_RESET);
  expect_read(12'h00C, 32'd0);
  expect_read(12'h010, 32'd0);
  expect_read(12'h014, 32'd0);
  for (int address = 0; address < 6; address++) begin
    apb_read(12'(4 * address));
    if (apb_waits != 0)
      report_error($sformatf("read of %03h has %0d wait states", 4 * address, apb_waits));
  end
  write_irq_enable(32'hFFFF_FFFF);
  expect_read(12'h014, IRQ_MASK);
  write_irq_enable(32'd0);

  // counters with both links idle
  for (int lane = 0; lane < 8; lane++)
    for (int k = 0; k < 5; k++) begin
      read_counter(lane, k, value);
      if (value != 0)
        report_error($sformatf("COUNT_%0d_%0d is %0d after reset", lane, k, value));
    end
  expect_read(12'h200, 32'd0);
  expect_read(12'h204, 32'd0);
  clear_counters();

  // configuration writes with both links idle: field masks, strobes, ignored address bits
  write_link_control(32'hFFFF_FFFC);
  expect_read(12'h004, 32'h0000_3330);
  write_link_control(32'h0000_0000);
  write_link_control(32'h0000_1234, 4'b0010);
  expect_read(12'h004, 32'h0000_1200);
  write_remap(32'hFFFF_FFFF);
  expect_read(12'h008, 32'h0000_FFFF);
  write_remap(32'h0000_5A00, 4'b0010);
  expect_read(12'h008, 32'h0000_5AFF);
  apb_write(12'h00B, 32'h0000_E4E4);
  if (apb_error)
    report_error("write to REMAP with paddr[1:0] set gets pslverr");
  model_remap = 32'h0000_E4E4;
  expect_read(12'h00A, 32'h0000_E4E4);
  write_link_control(32'h0000_0030);
  expect_read(12'h006, 32'h0000_0030);

  // error responses
  unlisted = '{12'h01C, 12'h020, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h1F8, 12'h1FC, 12'h208, 12'h400, 12'hFFC};
  for (int i = 0; i < 11; i++) begin
    expect_slverr(1'b0, unlisted[i]);
    expect_slverr(1'b1, unlisted[i]);
  end
  read_only = '{12'h000, 12'h00C, 12'h100, 12'h1F0, 12'h200, 12'h204};
  for (int i = 0; i < 6; i++)
    expect_slverr(1'b1, read_only[i], 32'h0000_FFFF);
  expect_slverr(1'b0, 12'h018);
  expect_read(12'h000, ID_VALUE);
  expect_read(12'h00C, 32'd0);
  expect_read(12'h004, 32'h0000_0030);
  expect_read(12'h008, 32'h0000_E4E4);
  note("error responses");

  // with the core in reset, accesses that cross to the core fail and change nothing
  core_rst_n = 1'b0;
  core_reset_effects();
  wait_pclk(4);
  expect_read(12'h00C, 32'h0100_0000);
  expect_slverr(1'b0, counter_address(5, 1));
  expect_slverr(1'b0, 12'h200);
  expect_slverr(1'b1, 12'h004, 32'h0000_0033);
  expect_slverr(1'b1, 12'h008, 32'h0000_0000);
  expect_slverr(1'b1, 12'h018, 32'h0000_0001);
  write_irq_enable(32'h0000_0003);
  expect_read(12'h004, 32'h0000_0030);
  expect_read(12'h008, 32'h0000_E4E4);
  expect_read(12'h014, 32'h0000_0003);
  core_rst_n = 1'b1;
  wait_pclk(6);
  expect_read(12'h00C, 32'd0);
  note("accesses with the core in reset");

  // interrupts from link A coming up
  write_link_control(32'h0000_0031);
  bring_up(2'b01);
  wait_pclk(4);
  expect_read(12'h00C, 32'h0001_0F0F, 32'h0103_FFFF);
  read_irq_status(status);
  if (status[5:0] != 6'b000001)
    report_error($sformatf("IRQ_STATUS is %08h after link A came up", status));
  if (!irq)
    report_error("irq low with link A up enabled and set");
  apb_write(12'h010, 32'h0000_0001, 4'b0000);
  expect_read(12'h010, 32'h0000_0001, 32'h0000_0001);
  clear_irq(32'h0000_0001);
  expect_read(12'h010, 32'h0000_0000, 32'h0000_003F);
  wait_pclk(2);
  if (irq)
    report_error("irq high after the link up bit was cleared");
  write_irq_enable(32'h0000_0000);
  wait_pclk(2);
  if (irq)
    report_error("irq high with every interrupt disabled");
  write_link_control(32'h0000_0030);
  wait_cycles(100);
  clear_irq(32'h0000_007F);
  read_irq_status(status);
  if (status[5:0] != 6'd0)
    report_error($sformatf("IRQ_STATUS is %08h after clearing every bit", status));
  note("interrupts");
endtask

// Link A's recovered clock runs fast, far beyond the compensation range, and its source sends no CBs, so each skew
// buffer of the link gains one block every 6.6 / 0.02 = 330 cycles at 2% until it overflows. Lanes 0 to 2 have no
// skew between them, and lane 3 receives 110 bits later. Each buffer of lanes 0 to 2 holds at most the unskewed
// occupancy and one block when the drift starts, and at least 31 blocks at the alarm. Lane 3's next block comes more
// than three cycles after their alarm, so its reset stops it and it counts no alarm.
localparam real OVERFLOW_SPEED = 1.02;
localparam real REPEAT_SPEED = 1.05;
localparam int UNSKEWED_FILL = 5;
localparam int OVERFLOW_FILL = 31;
localparam int BUFFER_BLOCKS = 32;
localparam int LATE_LANE = 3;
localparam int LATE_BITS = 110;
localparam int RESTART_CYCLES = 19;
localparam int RECOVERY_LIMIT = 2300 - 2;
localparam logic [31:0] LOCK_BITS_A = 32'h0001_0F0F;

// Every fall and rise of status_link_up is counted, and the cycles from a fall to the next rise kept. While a
// recovery is watched, the link's lanes must send zeros from the end of the restart's reset until it is up.
int link_falls [0:1];
int link_rises [0:1];
longint fell_at [0:1];
int recovery_cycles [0:1];
bit was_up [0:1] = '{1'b0, 1'b0};
bit recovery_watch [0:1] = '{1'b0, 1'b0};
longint monitor_cycle = 0;

always @(posedge core_clk) begin
  monitor_cycle++;
  for (int link = 0; link < 2; link++) begin
    if (was_up[link] && !status_link_up[link]) begin
      link_falls[link]++;
      fell_at[link] = monitor_cycle;
    end
    if (!was_up[link] && status_link_up[link]) begin
      link_rises[link]++;
      recovery_cycles[link] = int'(monitor_cycle - fell_at[link]);
    end
    was_up[link] = status_link_up[link];
    if (recovery_watch[link] && !status_link_up[link] && !run_train_gen[link] && core_rst_n &&
        monitor_cycle > fell_at[link] + RESTART_CYCLES)
      for (int lane = 4 * link; lane < 4 * link + 4; lane++)
        if (tx_word[lane] != 20'd0 && recovery_watch[link]) begin
          report_error($sformatf("tx lane %0d sends %05h %0d cycles into a recovery, before link %s is up", lane,
                                 tx_word[lane], monitor_cycle - fell_at[link], link_name(link)));
          recovery_watch[link] = 1'b0;
        end
  end
end

// Runs link A's rx clock fast until the link goes down, and back at the nominal rate from that cycle. Every frame
// sent before the alarm is compared.
task automatic overflow_link_a(input real speed, input int earliest, output int waited);
  int latest;
  real block_cycles;
  check_level[0] = 1;
  recovery_watch[0] = 1'b1;
  rx_period[0] = core_period / speed;
  block_cycles = 6.6 / (speed - 1.0);
  // 20 cycles for the alarm's way through the synchronizer and the link control
  latest = int'($floor(BUFFER_BLOCKS * block_cycles)) + 20;
  waited = 0;
  while (status_link_up[0] && waited <= latest) begin
    @(posedge core_clk);
    waited++;
  end
  rx_period[0] = core_period;
  forget_link(0);
  check_level[0] = 0;
  if (status_link_up[0])
    report_error($sformatf("link A still up %0d cycles after its rx clock ran %0.0f%% fast", waited,
                           100.0 * (speed - 1.0)));
  else if (waited < earliest)
    report_error($sformatf("link A goes down %0d cycles after its rx clock ran fast, before its buffers can be full",
                           waited));
  else
    note($sformatf("link A down %0d cycles after its rx clock ran %0.0f%% fast", waited, 100.0 * (speed - 1.0)));
endtask

// waits for link A to come up again after the fall, within the bound of a recovery
task automatic await_recovery();
  while (!status_link_up[0] && monitor_cycle <= fell_at[0] + RECOVERY_LIMIT + 1)
    @(posedge core_clk);
  if (!status_link_up[0])
    report_error($sformatf("link A not up %0d cycles after it went down at an overflow", RECOVERY_LIMIT + 1));
  else if (recovery_cycles[0] > RECOVERY_LIMIT)
    report_error($sformatf("link A up %0d cycles after it went down at an overflow, over the %0d allowed",
                           recovery_cycles[0], RECOVERY_LIMIT));
  else
    note($sformatf("link A up again %0d cycles after it went down", recovery_cycles[0]));
endtask

// one fall and one rise of link A since the counts given, and link B's as given
function automatic void check_edges(input string what, input int falls [0:1], input int rises [0:1],
                                    input int b_edges);
  if (link_falls[0] - falls[0] != 1 || link_rises[0] - rises[0] != 1)
    report_error($sformatf("%s: link A went down %0d times and came up %0d times, expected once each", what,
                           link_falls[0] - falls[0], link_rises[0] - rises[0]));
  if (link_falls[1] - falls[1] != b_edges || link_rises[1] - rises[1] != b_edges)
    report_error($sformatf("%s: link B went down %0d times and came up %0d times, expected %0d", what,
                           link_falls[1] - falls[1], link_rises[1] - rises[1], b_edges));
endfunction

// IRQ_STATUS bits 5:0 against those expected, bit 6 (deskew time-out) aside
task automatic expect_irq(input string what, input logic [5:0] bits);
  logic [31:0] status;
  read_irq_status(status);
  if (status[5:0] != bits)
    report_error($sformatf("IRQ_STATUS is %08h %s, expected bits %06b", status, what, bits));
endtask

// waits until IRQ_STATUS shows link A down and the fill alarm, and lets any later crossing land
task automatic await_down_bits();
  logic [31:0] status;
  int polls;
  polls = 0;
  do begin
    read_irq_status(status);
    polls++;
  end while ((status & 32'h24) != 32'h24 && polls < 20);
  if ((status & 32'h24) != 32'h24)
    report_error($sformatf("IRQ_STATUS is %08h after link A went down at an overflow", status));
  wait_pclk(8);
endtask

// clears the down and fill alarm bits once set, so that a second fall or alarm would set them again
task automatic take_down_bits();
  await_down_bits();
  clear_irq(32'h0000_0024);
endtask

// alarms of lanes 0 to 2, none of lane 3, and no lock loss
task automatic check_alarm_counts(input string what);
  int value;
  for (int lane = 0; lane < 4; lane++) begin
    read_counter(lane, 3, value);
    if (value != ((lane == LATE_LANE) ? 0 : 1))
      report_error($sformatf("COUNT_%0d_3 is %0d %s, expected %0d", lane, value, what, (lane == LATE_LANE) ? 0 : 1));
  end
endtask

task automatic send_and_check(input int link, input int frames);
  int last;
  inject_correctable(link, frames, 8, last);
  wait_checked(link, last);
endtask

// one recovery after an overflow of link A, with the late lane a given skew behind the others
task automatic run_recovery();
  int last;
  int waited;
  int falls [0:1];
  int rises [0:1];
  start_run();
  write_link_control(32'h0000_0031);
  bring_up(2'b01);
  send_and_check(0, 2);
  clear_counters();
  clear_irq(32'h0000_007F);
  falls = link_falls;
  rises = link_rises;
  overflow_link_a(OVERFLOW_SPEED, 0, waited);
  wait_cycles(40);
  await_recovery();
  bring_up(2'b01);
  inject_correctable(0, 3, 8, last);
  wait_checked(0, last);
  check_edges("after an overflow", falls, rises, 0);
  $display("FIGURE recovery %0d phase %0d late %0d skew %0d", recovery_cycles[0], sweep_phase, sweep_late,
           sweep_skew);
endtask

task automatic run_overflow();
  int last;
  int waited;
  int value;
  int falls [0:1];
  int rises [0:1];
  longint written;
  logic [31:0] status;

  start_run();
  write_link_control(32'h0000_0031);
  bring_up(2'b01);
  send_and_check(0, 2);
  clear_counters();
  clear_irq(32'h0000_007F);

  // recovery with no register written
  falls = link_falls;
  rises = link_rises;
  overflow_link_a(OVERFLOW_SPEED,
                  int'($ceil((OVERFLOW_FILL - UNSKEWED_FILL - 1) * 6.6 / (OVERFLOW_SPEED - 1.0))), waited);
  wait_cycles(40);
  expect_read(12'h00C, 32'd0, LOCK_BITS_A);
  take_down_bits();
  await_recovery();
  bring_up(2'b01);
  inject_correctable(0, 3, 8, last);
  wait_checked(0, last);
  check_edges("after an overflow", falls, rises, 0);
  expect_irq("after an overflow, with the down and fill alarm bits cleared during the recovery", 6'b000001);
  check_alarm_counts("after an overflow");
  check_counters(0, 3, 5'b00111);
  note("link A restarted after an overflow and sends without a register write");

  // A map written while the link runs, another one during the recovery, and FEC off with the pattern checker on in
  // a write that keeps ENABLE_A set. The restart keeps the running map, FEC is off from the first frame after it,
  // and every data block is a pattern error.
  clear_counters();
  clear_irq(32'h0000_007F);
  falls = link_falls;
  rises = link_rises;
  write_remap(32'h0000_E41B);
  overflow_link_a(REPEAT_SPEED, 0, waited);
  write_remap(32'h0000_E4C6);
  write_link_control(32'h0000_1021);
  run_fec[0] = 1'b0;
  if (status_link_up[0])
    report_error("bench: link A up again before the writes during its recovery completed");
  await_recovery();
  bring_up(2'b01);
  inject_correctable(0, 3, 8, last);
  wait_checked(0, last);
  check_edges("after a second overflow", falls, rises, 0);
  expect_irq("after a second overflow", 6'b100101);
  check_alarm_counts("after a second overflow");
  check_counters(0, 3, 5'b00111);
  for (int lane = 0; lane < 4; lane++) begin
    read_counter(lane, 4, value);
    if (value == 0)
      report_error($sformatf("COUNT_%0d_4 counts no pattern error on data with TRAIN_CHECK_A set in a recovery",
                             lane));
  end
  note("second overflow with REMAP, FEC_ENABLE_A and TRAIN_CHECK_A written during the recovery");

  // software disable and enable, which takes the new map
  write_link_control(32'h0000_0030);
  wait_cycles(60);
  write_link_control(32'h0000_0031);
  bring_up(2'b01);
  send_and_check(0, 3);
  note("link A sends again after a disable and enable");

  // Link B runs while link A recovers. TRAIN_GEN_A is written during the recovery and applies at once, so link A
  // sends its own training framing before it is up. Lane 6 of link B loses block lock and lane 5 has a failed
  // codeword while link A is down.
  write_link_control(32'h0000_0033);
  bring_up(2'b10);
  clear_counters();
  clear_irq(32'h0000_007F);
  write_irq_enable(32'h0000_0019);
  falls = link_falls;
  rises = link_rises;
  overflow_link_a(REPEAT_SPEED, 0, waited);
  other_link_events();
  recovery_watch[0] = 1'b0;
  write_link_control(32'h0000_0133);
  run_train_gen[0] = 1'b1;
  written = monitor_cycle;
  training_while_down();
  await_recovery();
  wait (link_rises[1] > rises[1]);
  if (fell_at[1] > fell_at[0] + recovery_cycles[0])
    report_error("bench: link B went down after link A's recovery");
  bring_up(2'b11);
  send_and_check(1, 3);
  check_edges("after an overflow of link A and a lock loss of link B", falls, rises, 1);
  expect_irq("after an overflow of link A and a lock loss of link B", 6'b111111);
  check_alarm_counts("after an overflow with link B running");
  check_counters(0, 7, 5'b00100);
  check_counters(5, 5, 5'b00011);
  write_irq_enable(32'd0);
  write_link_control(32'h0000_0131);
  note("link A recovered with TRAIN_GEN_A written during the recovery, while link B lost lock and recovered");

  // a disable later in the recovery, then an enable before the link was up
  clear_counters();
  clear_irq(32'h0000_007F);
  falls = link_falls;
  rises = link_rises;
  overflow_link_a(REPEAT_SPEED, 0, waited);
  take_down_bits();
  write_link_control(32'h0000_0030);
  if (link_rises[0] != rises[0])
    report_error("bench: link A up again before the disable during its recovery");
  note($sformatf("disable completed %0d cycles into link A's recovery", monitor_cycle - fell_at[0]));
  wait_cycles(200);
  expect_irq("after a disable during a recovery", 6'b000000);
  write_link_control(32'h0000_0031);
  bring_up(2'b01);
  send_and_check(0, 3);
  check_edges("after a disable and an enable during a recovery", falls, rises, 0);
  expect_irq("after a disable and an enable during a recovery", 6'b000001);
  note("link A disabled during its recovery and enabled again");

  // a core reset during the recovery clears the counters and keeps the interrupt bits
  clear_counters();
  clear_irq(32'h0000_007F);
  falls = link_falls;
  rises = link_rises;
  overflow_link_a(REPEAT_SPEED, 0, waited);
  wait_cycles(60);
  #(0.3);
  core_rst_n = 1'b0;
  core_reset_effects();
  #(40.0);
  core_rst_n = 1'b1;
  wait_pclk(8);
  expect_irq("after a core reset during a recovery", 6'b100100);
  read_counter(0, 3, value);
  if (value != 0)
    report_error($sformatf("COUNT_0_3 is %0d after a core reset during a recovery", value));
  bring_up(2'b01);
  send_and_check(0, 3);
  check_counters(0, 3, 5'b01111);
  check_edges("after a core reset during a recovery", falls, rises, 0);
  expect_irq("after a core reset during a recovery", 6'b100101);
  note("core reset during link A's recovery");

  // Lane 1's rx clock is lost while the buffers of the other lanes are a few blocks short of full. Lane 1 runs
  // empty and takes the link down, and the other lanes then overflow while they hold. The overflow restarts the
  // link, which comes up once, through the restart. The drift of the last overflow gives the time at which the
  // buffers are near full.
  clear_counters();
  clear_irq(32'h0000_007F);
  falls = link_falls;
  rises = link_rises;
  check_level[0] = 1;
  recovery_watch[0] = 1'b0;
  rx_period[0] = core_period / REPEAT_SPEED;
  wait_cycles(waited - NEAR_FULL_BLOCKS * int'(6.6 / (REPEAT_SPEED - 1.0)));
  overflow_while_down();
  bring_up(2'b01);
  send_and_check(0, 3);
  check_edges("after an overflow while down after an underflow", falls, rises, 0);
  // lane 1's last frame ran short and may hold a failed codeword
  read_irq_status(status);
  if (status[5] != 1'b1 || status[3:0] != 4'b0101)
    report_error($sformatf("IRQ_STATUS is %08h after an overflow while down after an underflow", status));

  // With the core clock as slow as pclk, a disable written at the fall reaches the core inside the restart.
  write_link_control(32'h0000_0030);
  wait_cycles(60);
  set_clocks(10.0 * core_period);
  write_link_control(32'h0000_0031);
  bring_up(2'b01);
  clear_irq(32'h0000_007F);
  falls = link_falls;
  rises = link_rises;
  overflow_link_a(REPEAT_SPEED, 0, waited);
  @(posedge pclk);
  write_link_control(32'h0000_0030);
  if (monitor_cycle - fell_at[0] >= RESTART_CYCLES)
    report_error($sformatf("bench: the disable completed %0d cycles after the fall, after the restart",
                           monitor_cycle - fell_at[0]));
  note($sformatf("disable completed %0d cycles into link A's restart", monitor_cycle - fell_at[0]));
  wait_cycles(RECOVERY_LIMIT);
  if (link_rises[0] != rises[0])
    report_error("link A comes up after a disable during its restart");
  expect_irq("after a disable during a restart", 6'b100100);
  set_clocks(core_period / 10.0);
  write_link_control(32'h0000_0031);
  bring_up(2'b01);
  send_and_check(0, 3);
  check_edges("after a disable during a restart and an enable", falls, rises, 0);
  note("link A disabled during its restart and enabled again");

  // presetn once the down and fill alarm bits are set, with REMAP and IRQ_ENABLE away from their defaults
  clear_counters();
  clear_irq(32'h0000_007F);
  write_irq_enable(32'h0000_0024);
  falls = link_falls;
  rises = link_rises;
  overflow_link_a(REPEAT_SPEED, 0, waited);
  await_down_bits();
  presetn_during_recovery(falls, rises);
  check_alarm_counts("after presetn during a recovery");
endtask

// The registers return to their defaults, which disables link A, and IRQ_STATUS clears. The link must stay down
// past the bound of the recovery that presetn ended, with no bit set again.
task automatic presetn_during_recovery(input int falls [0:1], input int rises [0:1]);
  logic [31:0] status;
  longint asserted;
  #(0.3);
  presetn = 1'b0;
  apb_reset_effects();
  asserted = monitor_cycle;
  #(25.0);
  presetn = 1'b1;
  expect_read(12'h004, LINK_CONTROL_RESET);
  expect_read(12'h008, REMAP_RESET);
  expect_read(12'h014, 32'd0);
  read_irq_status(status);
  if (status != 32'd0)
    report_error($sformatf("IRQ_STATUS is %08h after presetn during a recovery", status));
  while (monitor_cycle <= fell_at[0] + RECOVERY_LIMIT + 1)
    @(posedge core_clk);
  if (link_falls[0] - falls[0] != 1 || link_rises[0] != rises[0])
    report_error($sformatf("link A went down %0d times and came up %0d times with presetn during its recovery",
                           link_falls[0] - falls[0], link_rises[0] - rises[0]));
  expect_read(12'h00C, 32'd0, LOCK_BITS_A);
  read_irq_status(status);
  if (status != 32'd0)
    report_error($sformatf("IRQ_STATUS is %08h %0d cycles after presetn during a recovery", status,
                           monitor_cycle - asserted));
  note($sformatf("presetn %0d cycles into link A's recovery, link A still down %0d cycles after it went down",
                 asserted - fell_at[0], monitor_cycle - fell_at[0]));
endtask

localparam int NEAR_FULL_BLOCKS = 8;

task automatic overflow_while_down();
  int waited;
  int value;
  bit restarted;
  rx_absent[1] = 1'b1;
  waited = 0;
  while (status_link_up[0] && waited < 1000) begin
    @(posedge core_clk);
    waited++;
  end
  rx_period[0] = core_period;
  forget_link(0);
  check_level[0] = 0;
  if (status_link_up[0])
    report_error("link A stays up after the rx clock of lane 1 was lost");
  restarted = 1'b0;
  for (waited = 0; waited < 400 && !restarted && !status_link_up[0]; waited++) begin
    @(posedge core_clk);
    restarted = (status_lane_lock[3:0] | 4'b0010) == 4'b0010;
  end
  rx_absent[1] = 1'b0;
  if (!restarted)
    report_error($sformatf("link A keeps frame lock %04b %0d cycles after going down with near full buffers",
                           status_lane_lock[3:0], waited));
  read_counter(0, 3, value);
  if (value == 0)
    report_error("bench: lane 0 did not overflow while link A was down");
  note($sformatf("link A restarted %0d cycles after an underflow took it down, %0d alarms of lane 0", waited,
                 value));
endtask

// lane 6 sees ten invalid headers and lane 5 a failed codeword, in link B's next frame
function automatic void other_link_events();
  int first;
  logic [3167:0] pattern;
  first = next_free_frame(1);
  pattern = '0;
  for (int block = 3; block < 13; block++)
    pattern[132 * block] = 1'b1;
  frame_error[frame_key(6, first)] = pattern;
  inject_frame(5, first, failing_pattern(5, first));
  check_level[1] = 1;
  expect_count[6][2] = 1;
endfunction

// link A's training framing within a frame of the write, the same on all four lanes, while the link is down
task automatic training_while_down();
  int waited;
  bit sending;
  waited = 0;
  sending = 1'b0;
  while (!status_link_up[0] && waited < 400) begin
    @(posedge core_clk);
    waited++;
    if (tx_word[0] != 20'd0)
      sending = 1'b1;
    for (int lane = 1; lane < 4; lane++)
      if (sending && tx_word[lane] != tx_word[0])
        report_error($sformatf("link A's tx lanes 0 and %0d differ while it sends its own training framing", lane));
  end
  if (!sending)
    report_error($sformatf("link A sends no training %0d cycles after TRAIN_GEN_A was set during its recovery%s",
                           waited, status_link_up[0] ? ", when it came up" : ""));
endtask

// One lane's rx clock is absent from power-up through a first enable, a disable and a second enable, and starts only
// after the second enable has released the lane. Later it is lost in mid-traffic and stays absent through a core
// reset and the enable that follows it. Each time the clock starts, the lane must lock on new frames only, and its
// link must come up and carry data as after any enable.
// A reset pin that is low from time zero clears no flop in simulation, so a lane without rx edges may show any lock
// or fill, and its rx reset may be released. Its link is judged only from the disable on, and the lane gets two rx
// edges while that disable holds its pin low, which clear its synchronizers as the pin does in silicon. They come
// while the disable sequence runs, after the lane has taken the dropped rx gate enable. The rx flops keep their
// power-up values unless the rx gate passes those two edges.
task automatic pass_absent_edges();
  wait (line_clk[absent_lane] == 1'b0);
  rx_absent[absent_lane] = 1'b0;
  repeat (2) begin
    wait (rx_clk[absent_lane] == 1'b0);
    wait (rx_clk[absent_lane] == 1'b1);
  end
  rx_absent[absent_lane] = 1'b1;
endtask

task automatic start_absent_clock(input int link);
  #(0.001 * line_code::random_below(1000));
  stale_limit[link] = lost_frame[absent_lane];
  rx_absent[absent_lane] = 1'b0;
  note($sformatf("rx clock of lane %0d starts after frame %0d", absent_lane, stale_limit[link]));
endtask

task automatic run_rxstart();
  int link;
  int last [0:1];

  link = absent_lane / 4;
  start_run();
  write_link_control(32'h0000_0033);
  bring_up(2'b01 << (1 - link));
  fork
    write_link_control(32'h0000_0033 & ~(32'd1 << link));
    begin
      wait (apb_penable);
      wait_cycles(16);
      pass_absent_edges();
    end
  join
  wait_cycles(60);
  judged[link] = 1'b1;
  forget_link(link);
  wait_cycles(20);
  write_link_control(32'h0000_0033);
  rx_stopped[link] = 1'b1;
  wait_cycles(40 + line_code::random_below(400));
  start_absent_clock(link);
  bring_up(2'b01 << link);
  clear_counters();
  for (int index = 0; index < 2; index++)
    inject_correctable(index, 3, 8, last[index]);
  wait_checked(0, last[0]);
  wait_checked(1, last[1]);
  check_counters(0, 7, 5'b01111);
  note($sformatf("link %s up after power-up with the rx clock of lane %0d absent", link_name(link), absent_lane));

  // Clock lost in mid-traffic and still absent through a core reset and the enable that follows it. The reset cuts
  // the frames in progress at any bit, so neither link's frames are compared until it is up again.
  wait_cycles(line_code::random_below(160));
  check_level[link] = 0;
  rx_absent[absent_lane] = 1'b1;
  wait_cycles(50 + line_code::random_below(200));
  check_level[1 - link] = 0;
  #(0.3);
  core_rst_n = 1'b0;
  core_reset_effects();
  #(40.0);
  core_rst_n = 1'b1;
  rx_stopped[link] = 1'b1;
  wait_cycles(300 + line_code::random_below(300));
  start_absent_clock(link);
  bring_up(2'b11);
  for (int index = 0; index < 2; index++)
    inject_correctable(index, 3, 8, last[index]);
  wait_checked(0, last[0]);
  wait_checked(1, last[1]);
  check_counters(0, 7, 5'b01111);
  note($sformatf("link %s up after a core reset with the rx clock of lane %0d absent", link_name(link),
                 absent_lane));
endtask
