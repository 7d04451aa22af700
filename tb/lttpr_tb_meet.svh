// requests that meet on one counter, interrupt bit or link sequence

// Moves the pclk edges so that one rises at the given time, by lengthening one low phase. The time must lie at
// least two pclk cycles ahead.
task automatic pclk_edge_at(input real target);
  real natural;
  @(posedge pclk);
  natural = $realtime + pclk_period;
  if (target < natural)
    report_error($sformatf("bench: pclk edge wanted at %0.2f ns, the next one is at %0.2f ns", target, natural));
  pclk_stretch = (target - natural) - pclk_period * $floor((target - natural) / pclk_period);
  while ($realtime < target - 0.01)
    @(posedge pclk);
endtask

// waits for the next frame start at a transmit lane that follows a frame, not a CB
task automatic next_frame_start(input int lane);
  longint seen;
  forever begin
    seen = ck_frame_bit[lane];
    while (ck_frame_bit[lane] == seen)
      @(posedge core_clk);
    if (ck_tracking[lane] && ck_cbs_before[lane] == 0)
      break;
  end
endtask

// A read or a clear of COUNT_lane_0 whose transfer leaves its setup phase at a chosen offset, in core cycles, from
// the frame start just seen at the transmit lane, followed at once by a second read. Every frame of the lane holds
// one corrected symbol, so one increment falls between two frame starts.
task automatic aimed_counter_access(input int lane, input bit clear, input int offset, output int first,
                                    output int second);
  pclk_edge_at(ck_frame_time[lane] + (offset - 0.2) * core_period - pclk_period);
  if (clear)
    apb_write(12'h018, 32'd1);
  else
    apb_read(counter_address(lane, 0));
  if (apb_error)
    report_error($sformatf("aimed %s gets pslverr", clear ? "COUNTER_CLEAR" : "counter read"));
  first = int'(apb_data[15:0]);
  apb_read(counter_address(lane, 0));
  second = int'(apb_data[15:0]);
  if (clear && second > 1)
    report_error($sformatf("COUNT_%0d_0 is %0d after a clear at offset %0d, with one increment due", lane, second,
                           offset));
  if (!clear && (second < first || second > first + 1))
    report_error($sformatf("COUNT_%0d_0 reads %0d then %0d at offset %0d, with one increment due", lane, first,
                           second, offset));
endtask

// first offset at which a read holds the frame's increment, for each phase
int increment_offset [0:4];

// Finds for each of the five phases of a frame start within the word the first offset at which a read holds the
// frame's increment. One cycle earlier the read and the increment meet, and a clear there must lose the increment.
// Two cycles earlier a clear comes before it and the increment must be counted.
task automatic meet_counters(input int lane);
  int link;
  int low [0:4];
  int high [0:4];
  bit low_tried [0:4];
  bit high_tried [0:4];
  int step [0:4];
  int phase;
  int offset;
  int first;
  int second;
  int injected;
  int trials;
  bit done;

  link = lane / 4;
  for (int p = 0; p < 5; p++) begin
    low[p] = 40;
    high[p] = 96;
    low_tried[p] = 1'b0;
    high_tried[p] = 1'b0;
    step[p] = 0;
  end
  injected = next_free_frame(link);
  for (int index = injected; index < injected + 6; index++)
    frame_error[frame_key(lane, index)] = line_code::byte_error(0, line_code::pick_position(0, 2, '0),
                                                                line_code::nonzero_byte());
  wait_checked(link, injected);
  injected += 6;

  trials = 0;
  done = 1'b0;
  while (!done && trials < 150) begin
    while (injected < tx_frame[lane] + 4) begin
      frame_error[frame_key(lane, injected)] = line_code::byte_error(0, line_code::pick_position(0, 2, '0),
                                                                     line_code::nonzero_byte());
      injected++;
    end
    next_frame_start(lane);
    phase = int'(ck_frame_bit[lane] % 20) / 4;
    trials++;

    // binary search by reads, then the two ends if the search never tried them
    if (step[phase] == 0) begin
      if (high[phase] - low[phase] > 1)
        offset = (low[phase] + high[phase]) / 2;
      else if (!low_tried[phase])
        offset = low[phase];
      else if (!high_tried[phase])
        offset = high[phase];
      else
        step[phase] = 1;
      if (step[phase] == 0) begin
        aimed_counter_access(lane, 1'b0, offset, first, second);
        if (first == second) begin
          if (offset == low[phase])
            report_error($sformatf("a read at offset %0d already holds the increment (phase %0d)", offset, phase));
          high[phase] = offset;
          high_tried[phase] = 1'b1;
        end else begin
          if (offset == high[phase])
            report_error($sformatf("a read at offset %0d still lacks the increment (phase %0d)", offset, phase));
          low[phase] = offset;
          low_tried[phase] = 1'b1;
        end
        continue;
      end
    end

    if (step[phase] == 1) begin
      aimed_counter_access(lane, 1'b1, high[phase] - 1, first, second);
      if (second != 0)
        report_error($sformatf("a clear in the cycle of an increment keeps it (offset %0d, phase %0d)",
                               high[phase] - 1, phase));
      step[phase] = 2;
    end else if (step[phase] == 2) begin
      aimed_counter_access(lane, 1'b1, high[phase] - 2, first, second);
      if (second != 1)
        report_error($sformatf("a clear one cycle before an increment loses it (offset %0d, phase %0d)",
                               high[phase] - 2, phase));
      step[phase] = 3;
    end
    done = 1'b1;
    for (int p = 0; p < 5; p++)
      if (step[p] != 3)
        done = 1'b0;
  end
  if (!done)
    report_error($sformatf("counter trials unfinished after %0d frames", trials));
  note($sformatf("reads and clears against an increment in %0d frames, first offsets holding it %0d %0d %0d %0d %0d",
                 trials, high[0], high[1], high[2], high[3], high[4]));
  increment_offset = high;

  wait_checked(link, injected + 1);
  clear_counters();
endtask

// Interrupt status bits set by a new event while a write clears them: with IRQ_STATUS written every other pclk
// cycle, each event must still show on irq. An event that meets a clear keeps irq high for two samples.
bit irq_watch = 1'b0;
int irq_runs;
int irq_long_runs;
int irq_run_length;

always @(posedge pclk)
  if (irq_watch) begin
    if (irq) begin
      irq_run_length++;
    end else if (irq_run_length > 0) begin
      irq_runs++;
      if (irq_run_length > 1)
        irq_long_runs++;
      irq_run_length = 0;
    end
  end

// an error pattern that makes at least one codeword of the frame fail
function automatic logic [3167:0] failing_pattern(input int lane, input int index);
  logic [3167:0] pattern;
  logic [3167:0] decoded;
  int corrected;
  int failed;
  for (int kind = index; kind < index + 16; kind++) begin
    pattern = line_code::uncorrectable_pattern(kind);
    line_code::fec_decode(line_code::data_frame(content_seed, lane, index) ^ pattern, decoded, corrected, failed);
    if (failed > 0)
      return pattern;
  end
  report_error($sformatf("bench: no failing pattern found for frame %0d of lane %0d", index, lane));
  return pattern;
endfunction

task automatic meet_interrupt_clear(input int lane, input int frames);
  int link;
  int first;
  logic [31:0] status;

  link = lane / 4;
  write_irq_enable(32'h0000_0010);
  clear_irq(32'h0000_007F);
  first = next_free_frame(link);
  for (int index = first; index < first + frames; index++)
    inject_frame(lane, index, failing_pattern(lane, index));
  irq_runs = 0;
  irq_long_runs = 0;
  irq_run_length = 0;
  irq_watch = 1'b1;
  while (!(ck_tracking[lane] && ck_next[lane] > first + frames + 2))
    clear_irq(32'h0000_0010);
  wait_pclk(2);
  irq_watch = 1'b0;
  if (irq_runs != frames)
    report_error($sformatf("irq shows %0d of %0d failed-codeword events while IRQ_STATUS is cleared", irq_runs,
                           frames));
  if (irq_long_runs == 0)
    report_error("no failed-codeword event met a clear of IRQ_STATUS");
  note($sformatf("IRQ_STATUS cleared every other pclk cycle: %0d of %0d events seen, %0d of them met a clear",
                 irq_runs, frames, irq_long_runs));
  check_counters(lane, lane, 5'b00010);
  read_irq_status(status);
  write_irq_enable(32'd0);
endtask

// A failed codeword of the lane starts a crossing of its interrupt event to pclk. The write that disables the link is
// aimed so that its link down event comes about ten cycles later, while that crossing is still under way.
task automatic meet_interrupt_in_flight(input int lane);
  int link;
  int first;
  int phase;
  logic [31:0] status;

  link = lane / 4;
  write_irq_enable(32'h0000_0014);
  first = next_free_frame(link);
  for (int index = first; index < first + 4; index++)
    inject_frame(lane, index, failing_pattern(lane, index));
  wait_checked(link, first);
  clear_irq(32'h0000_007F);
  next_frame_start(lane);
  phase = int'(ck_frame_bit[lane] % 20) / 4;
  pclk_edge_at(ck_frame_time[lane] + (increment_offset[phase] + 5 - 0.2) * core_period - pclk_period);
  write_link_control(model_link_control & ~(32'd1 << link));
  wait_cycles(60);
  read_irq_status(status);
  if (status[4] != 1'b1 || status[2 + link] != 1'b1)
    report_error($sformatf("IRQ_STATUS is %08h after a failed codeword and, while it crossed, link %s down", status,
                           link_name(link)));
  clear_irq(32'h0000_007F);
  write_irq_enable(32'd0);
  note("link down event while a failed-codeword event crossed to pclk");
endtask

// A write lands inside the sequence that the write before it started, when the whole of both transfers fits in the
// 16 core cycles of a sequence.
task automatic write_link_control_twice(input logic [31:0] first, input logic [31:0] second);
  real started;
  @(posedge pclk);
  started = $realtime;
  write_link_control(first);
  write_link_control(second);
  if ($realtime - started >= 16.0 * core_period)
    report_error($sformatf("bench: LINK_CONTROL writes %08h and %08h take %0.1f ns, longer than a sequence", first,
                           second, $realtime - started));
endtask

task automatic set_clocks(input real period);
  wait_cycles(4);
  core_period = period;
  rx_period[0] = period;
  rx_period[1] = period;
  wait_cycles(4);
endtask

task automatic run_meet();
  int last [0:1];
  logic [31:0] status;

  start_run();
  write_link_control(32'h0000_0033);
  bring_up(2'b11);
  clear_counters();

  meet_counters(0);
  meet_interrupt_clear(1, 10);
  meet_interrupt_in_flight(1);

  // a clear and a read of the counters in back-to-back transfers
  last[1] = next_free_frame(1) + 1;
  for (int index = last[1] - 1; index <= last[1]; index++)
    inject_frame(4, index, line_code::byte_error(1, line_code::pick_position(1, 2, '0), line_code::nonzero_byte()));
  wait_checked(1, last[1] + 1);
  check_counters(4, 7, 5'b00001);
  clear_counters();
  apb_read(counter_address(4, 0));
  if (apb_error || apb_data != 32'd0)
    report_error($sformatf("counter read right after COUNTER_CLEAR gives %08h, error %0b", apb_data, apb_error));
  note("counter read in the transfer after COUNTER_CLEAR");

  // both links go down in the same cycle
  write_link_control(32'h0000_0033);
  bring_up(2'b01);
  write_irq_enable(32'h0000_000C);
  clear_irq(32'h0000_007F);
  write_link_control(32'h0000_0030);
  wait_cycles(60);
  read_irq_status(status);
  if (status[3:0] != 4'b1100)
    report_error($sformatf("IRQ_STATUS is %08h after both links were disabled in one write", status));
  clear_irq(32'h0000_007F);
  write_irq_enable(32'd0);
  note("link down events of both links in one cycle");

  // With the core clock as slow as pclk, two back-to-back writes reach the core inside one 16-cycle sequence. FEC
  // turned off inside the enable sequence applies from the first frame, so none of link A's errors is counted.
  set_clocks(10.0 * core_period);
  write_link_control_twice(32'h0000_0031, 32'h0000_0030);
  wait_cycles(600);
  note("disable inside an enable sequence");
  write_link_control_twice(32'h0000_0031, 32'h0000_0021);
  take_configuration(0);
  bring_up(2'b01);
  inject_correctable(0, 2, 0, last[0]);
  wait_checked(0, last[0]);
  check_counters(0, 3, 5'b00011);
  note("FEC_ENABLE_A cleared inside an enable sequence");
  write_link_control_twice(32'h0000_0020, 32'h0000_0031);
  bring_up(2'b01);
  inject_correctable(0, 2, 0, last[0]);
  wait_checked(0, last[0]);
  check_counters(0, 3, 5'b00011);
  note("enable with FEC_ENABLE_A inside a disable sequence");
  write_link_control(32'h0000_0030);
  wait_cycles(60);
  set_clocks(core_period / 10.0);
endtask
