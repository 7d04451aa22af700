`timescale 1ns/1fs

`include "lttpr_tb_fec.svh"

module lttpr_tb;

  localparam int RING = 64;
  localparam logic [3:0] DATA_HEADER = line_code::DATA_HEADER;
  localparam logic [3:0] CONTROL_HEADER = line_code::CONTROL_HEADER;
  localparam logic [131:0] FS_BLOCK = line_code::FS_BLOCK;
  localparam logic [131:0] CB_BLOCK = line_code::CB_BLOCK;
  localparam logic [7:0] FRAME_MARKER = line_code::FRAME_MARKER;
  localparam logic [31:0] ID_VALUE = 32'h4C54_5052;
  localparam logic [31:0] LINK_CONTROL_RESET = 32'h0000_0030;
  localparam logic [31:0] LINK_CONTROL_MASK = 32'h0000_3333;
  localparam logic [31:0] REMAP_RESET = 32'h0000_E4E4;
  localparam logic [31:0] IRQ_MASK = 32'h0000_007F;
  localparam int LATENCY_LIMIT = 220;

  // clocks and resets
  real core_period = 1.0;
  real pclk_period = 10.0;
  real pclk_phase = 3.3;
  real pclk_stretch = 0.0;
  real rx_period [0:1];
  real rx_phase [0:1];
  real rx_lane_phase [0:7] = '{default: 0.0};
  bit rx_hold [0:1];
  logic [7:0] rx_absent = 8'd0;
  real watchdog_ns = 20000.0;
  bit clocks_go = 1'b0;
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic [7:0] rx_clk = 8'd0;
  logic [7:0] line_clk = 8'd0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;

  // apb
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [3:0] apb_pstrb = 4'd0;
  logic [2:0] apb_pprot = 3'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;

  wire [1:0] status_link_up;
  wire [7:0] status_lane_lock;
  wire [34:0] scan_out;

  // run state
  string test_name = "";
  int errors = 0;
  logic [31:0] content_seed = 32'h5EED_0001;
  bit core_started = 1'b0;

  // Loops that call the checker or compare whole frames use a variable bound, because Verilator would otherwise
  // unroll them and copy the checker into every iteration.
  int lane_count = 8;
  int candidate_count = 16;
  int slot_count = RING;
  int reference_count = 409;

  // what the test expects of each link
  int check_level [0:1];
  bit measure [0:1];
  bit quiet [0:1];
  longint quiet_from [0:1];
  int down_cycles [0:1];
  int lock_gap_cycles [0:1];
  int align_index [0:1][0:RING-1];
  longint align_bit [0:1][0:RING-1];
  int worst_latency [0:1];
  int cb_drops [0:1];
  int cb_adds [0:1];
  int core_reset_edges;

  // register model
  logic [31:0] model_link_control;
  logic [31:0] model_remap;
  logic [31:0] model_irq_enable;
  bit link_enabled [0:1];
  bit run_fec [0:1];
  bit run_train_gen [0:1];
  bit run_train_check [0:1];
  logic [7:0] run_remap [0:1];
  int expect_count [0:7][0:4];

  function automatic void report_error(input string message);
    errors++;
    if (errors <= 16)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors == 40) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  `include "lttpr_tb_line.svh"
  `include "lttpr_tb_apb.svh"
  `include "lttpr_tb_runs.svh"
  `include "lttpr_tb_meet.svh"
  `include "lttpr_tb_deskew.svh"

  lttpr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk_0(rx_clk[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_clk_4(rx_clk[4]),
    .rx_clk_5(rx_clk[5]),
    .rx_clk_6(rx_clk[6]),
    .rx_clk_7(rx_clk[7]),
    .rx_data_0(rx_word[0]),
    .rx_data_1(rx_word[1]),
    .rx_data_2(rx_word[2]),
    .rx_data_3(rx_word[3]),
    .rx_data_4(rx_word[4]),
    .rx_data_5(rx_word[5]),
    .rx_data_6(rx_word[6]),
    .rx_data_7(rx_word[7]),
    .tx_data_0(tx_word[0]),
    .tx_data_1(tx_word[1]),
    .tx_data_2(tx_word[2]),
    .tx_data_3(tx_word[3]),
    .tx_data_4(tx_word[4]),
    .tx_data_5(tx_word[5]),
    .tx_data_6(tx_word[6]),
    .tx_data_7(tx_word[7]),
    .status_link_up(status_link_up),
    .status_lane_lock(status_lane_lock),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(35'd0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    wait (clocks_go);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_go);
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0 + pclk_stretch);
      pclk_stretch = 0.0;
    end
  end

  // The four lanes of a link share one recovered clock frequency, which a run can stop, and each lane can run at its
  // own phase. A run can also leave one lane's clock absent, as from a SerDes without signal. The line keeps its own
  // clock then, so that lane's words are lost.
  for (genvar lane = 0; lane < 8; lane++) begin : g_rx_clock
    initial begin
      wait (clocks_go);
      #(rx_phase[lane / 4] + rx_lane_phase[lane]);
      forever begin
        line_clk[lane] = !rx_hold[lane / 4];
        rx_clk[lane] = line_clk[lane] && !rx_absent[lane];
        #(rx_period[lane / 4] / 2.0);
        line_clk[lane] = 1'b0;
        rx_clk[lane] = 1'b0;
        #(rx_period[lane / 4] / 2.0);
      end
    end
  end

  initial begin
    wait (clocks_go);
    #(watchdog_ns * core_period);
    $display("ERROR watchdog: run %s still going at %0.1f ns", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // bench state
  function automatic void bench_setup();
    for (int lane = 0; lane < 8; lane++) begin
      tx_reset_lane(lane, 0);
      ck_reset_lane(lane);
      rx_words_received[lane] = 0;
      lost_frame[lane] = -1;
      rx_absent[lane] = 1'b0;
      case_frame[lane] = -1;
      case_line[lane] = 0;
      case_count[lane] = 0;
      for (int k = 0; k < 5; k++)
        expect_count[lane][k] = 0;
    end
    for (int link = 0; link < 2; link++) begin
      rx_period[link] = core_period;
      rx_phase[link] = 0.25 + 0.4 * link;
      rx_hold[link] = 1'b0;
      judged[link] = 1'b1;
      train_first[link] = 32'h7FFF_FFFF;
      train_last[link] = 32'h7FFF_FFFF;
      check_level[link] = 0;
      measure[link] = 1'b0;
      quiet[link] = 1'b1;
      quiet_from[link] = 24;
      down_cycles[link] = 0;
      lock_gap_cycles[link] = 0;
      worst_latency[link] = 0;
      cb_drops[link] = 0;
      cb_adds[link] = 0;
      last_add_index[link] = -1;
      switch_kind[link] = SWITCH_NONE;
      stale_limit[link] = -1;
      rx_stopped[link] = 1'b0;
      link_enabled[link] = 1'b0;
      for (int slot = 0; slot < RING; slot++) begin
        align_index[link][slot] = -1;
        align_bit[link][slot] = 0;
      end
    end
    for (int i = 0; i < 1024; i++)
      launch_time[i] = 0.0;
    absent_lane = 0;
    core_cycle = 0;
    core_reset_edges = 0;
    apb_waits = 0;
    apb_error = 1'b0;
    apb_ready_before_reset = 1'b0;
    apb_data = 32'd0;
    model_link_control = LINK_CONTROL_RESET;
    model_remap = REMAP_RESET;
    model_irq_enable = 32'd0;
    for (int link = 0; link < 2; link++)
      take_configuration(link);
  endfunction

  initial begin
    bench_setup();
    line_code::gf_setup();
    errors += line_code::check_reference_cases(content_seed);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    for (int link = 0; link < 2; link++)
      rx_period[link] = core_period;
    content_seed = $urandom;
    configure_run();
    clocks_go = 1'b1;
    perform_run();
    finish_run();
  end

endmodule
