// apb4 master
int apb_waits;
bit apb_error;
bit apb_ready_before_reset;
logic [31:0] apb_data;

// Called at a pclk edge. Returns at the edge that completes the transfer, so that a caller can start the next
// transfer in the following cycle or leave the bus idle.
task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input int limit = 200);
  apb_psel <= 1'b1;
  apb_penable <= 1'b0;
  apb_pwrite <= write;
  apb_paddr <= address;
  apb_pwdata <= write ? data : $urandom;
  apb_pstrb <= write ? strobe : 4'd0;
  apb_pprot <= 3'($urandom);
  @(posedge pclk);
  apb_penable <= 1'b1;
  apb_waits = 0;
  forever begin
    @(posedge pclk);
    if (apb_pready && !presetn && !apb_ready_before_reset)
      report_error("pready high while presetn is asserted");
    if (apb_pready)
      break;
    apb_waits++;
    if (apb_waits > limit) begin
      report_error($sformatf("APB %s of %03h gets no pready", write ? "write" : "read", address));
      break;
    end
  end
  apb_error = apb_pslverr;
  apb_data = apb_prdata;
  if ((write || apb_error) && apb_data != 32'd0)
    report_error($sformatf("APB %s of %03h returns prdata %08h, not 0", write ? "write" : "error", address, apb_data));
  apb_psel <= 1'b0;
  apb_penable <= 1'b0;
  apb_pwrite <= 1'b0;
endtask

// Pready only ends a transfer. It is sampled at the falling edge, where the master's signals have settled, and
// only once the first resets have acted.
always @(negedge pclk)
  if (core_started && apb_pready && !(apb_psel && apb_penable))
    report_error("pready high outside the access phase of a transfer");

task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
  apb_transfer(1'b1, address, data, strobe);
endtask

task automatic apb_read(input logic [11:0] address);
  apb_transfer(1'b0, address, 32'd0, 4'd0);
endtask

function automatic string link_name(input int link);
  return (link == 0) ? "A" : "B";
endfunction

function automatic logic [31:0] strobed(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
  for (int b = 0; b < 4; b++)
    if (strobe[b])
      old[8 * b +: 8] = data[8 * b +: 8];
  return old;
endfunction

// a link takes its configuration from the registers when it is enabled
function automatic void take_configuration(input int link);
  run_fec[link] = model_link_control[4 + link];
  run_train_gen[link] = model_link_control[8 + link];
  run_train_check[link] = model_link_control[12 + link];
  run_remap[link] = model_remap[8 * link +: 8];
endfunction

function automatic void link_enable_changed(input logic [31:0] old, input int disable_margin);
  for (int link = 0; link < 2; link++) begin
    if (model_link_control[link] != old[link]) begin
      switch_kind[link] = SWITCH_NONE;
      for (int lane = 4 * link; lane < 4 * link + 4; lane++)
        ck_follow[lane] = 1'b0;
    end
    if (model_link_control[link] && !old[link]) begin
      take_configuration(link);
      link_enabled[link] = 1'b1;
      quiet[link] = 1'b0;
      check_level[link] = 0;
      measure[link] = 1'b0;
      for (int lane = 4 * link; lane < 4 * link + 4; lane++) begin
        ck_reference_armed[lane] = run_train_gen[link];
        ck_reference_block[lane] = 0;
        ck_tracking[lane] = 1'b0;
        ck_prbs_valid[lane] = 1'b0;
      end
    end
    if (!model_link_control[link] && old[link]) begin
      link_enabled[link] = 1'b0;
      quiet[link] = 1'b1;
      quiet_from[link] = core_cycle + disable_margin;
      check_level[link] = (check_level[link] > 1) ? 1 : check_level[link];
      measure[link] = 1'b0;
    end
  end
endfunction

task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
  apb_read(address);
  if (apb_error)
    report_error($sformatf("read of %03h gets pslverr", address));
  data = apb_data;
endtask

task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
  logic [31:0] data;
  reg_read(address, data);
  if ((data & mask) != (expected & mask))
    report_error($sformatf("read of %03h gives %08h, expected %08h (mask %08h)", address, data, expected, mask));
endtask

task automatic expect_slverr(input bit write, input logic [11:0] address, input logic [31:0] data = 32'hFFFF_FFFF);
  apb_transfer(write, address, data, 4'hF);
  if (!apb_error)
    report_error($sformatf("%s of %03h completes without pslverr", write ? "write" : "read", address));
endtask

// An enable or disable reaches the core before the transfer completes, so the checks on that link are relaxed
// beforehand.
function automatic void check_crossing_waits(input string what);
  if (apb_waits > 8)
    report_error($sformatf("%s took %0d wait states", what, apb_waits));
endfunction

task automatic write_link_control(input logic [31:0] data, input logic [3:0] strobe = 4'hF);
  logic [31:0] old;
  logic [31:0] next;
  next = strobed(model_link_control, data, strobe);
  for (int link = 0; link < 2; link++) begin
    if (model_link_control[link] && !next[link]) begin
      check_level[link] = (check_level[link] > 1) ? 1 : check_level[link];
      measure[link] = 1'b0;
    end
    if (!model_link_control[link] && next[link])
      quiet[link] = 1'b0;
  end
  apb_write(12'h004, data, strobe);
  check_crossing_waits("LINK_CONTROL write");
  if (apb_error) begin
    report_error($sformatf("LINK_CONTROL write %08h gets pslverr", data));
  end else begin
    old = model_link_control;
    model_link_control = strobed(model_link_control, data, strobe) & LINK_CONTROL_MASK;
    link_enable_changed(old, 24);
  end
endtask

task automatic write_remap(input logic [31:0] data, input logic [3:0] strobe = 4'hF);
  apb_write(12'h008, data, strobe);
  check_crossing_waits("REMAP write");
  if (apb_error)
    report_error($sformatf("REMAP write %08h gets pslverr", data));
  else
    model_remap = strobed(model_remap, data, strobe) & 32'h0000_FFFF;
endtask

task automatic write_irq_enable(input logic [31:0] data);
  apb_write(12'h014, data);
  if (apb_error)
    report_error("IRQ_ENABLE write gets pslverr");
  else
    model_irq_enable = data & IRQ_MASK;
  if (apb_waits != 0)
    report_error("IRQ_ENABLE write has wait states");
endtask

task automatic clear_counters();
  apb_write(12'h018, 32'd1);
  check_crossing_waits("COUNTER_CLEAR write");
  if (apb_error)
    report_error("COUNTER_CLEAR write gets pslverr");
  for (int lane = 0; lane < 8; lane++)
    for (int k = 0; k < 5; k++)
      expect_count[lane][k] = 0;
endtask

function automatic logic [11:0] counter_address(input int lane, input int k);
  return 12'h100 + 12'(32 * lane) + 12'(4 * k);
endfunction

task automatic read_counter(input int lane, input int k, output int value);
  logic [31:0] data;
  reg_read(counter_address(lane, k), data);
  check_crossing_waits("counter read");
  if (data[31:16] != 16'd0)
    report_error($sformatf("COUNT_%0d_%0d has upper bits set: %08h", lane, k, data));
  value = int'(data[15:0]);
endtask

// kinds is a mask over counters 0 to 4
task automatic check_counters(input int first_lane, input int last_lane, input logic [4:0] kinds);
  int value;
  for (int lane = first_lane; lane <= last_lane; lane++)
    for (int k = 0; k < 5; k++)
      if (kinds[k]) begin
        read_counter(lane, k, value);
        if (value != expect_count[lane][k])
          report_error($sformatf("COUNT_%0d_%0d is %0d, expected %0d", lane, k, value, expect_count[lane][k]));
      end
endtask

// irq and the read data are registered at the same edge from the same IRQ_STATUS, so they are compared in the cycle
// that returns the data. A cycle later, an event that set a bit at that edge would show in irq alone.
task automatic read_irq_status(output logic [31:0] data);
  reg_read(12'h010, data);
  if (apb_waits != 0)
    report_error("IRQ_STATUS read has wait states");
  if (irq != ((data & model_irq_enable) != 32'd0))
    report_error($sformatf("irq is %0b with IRQ_STATUS %08h and IRQ_ENABLE %08h", irq, data, model_irq_enable));
endtask

task automatic clear_irq(input logic [31:0] bits);
  apb_write(12'h010, bits);
  if (apb_error)
    report_error("IRQ_STATUS write gets pslverr");
endtask
