#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from pathlib import Path

platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
rtl_dir = Path(os.environ.get("RTL_DIR", "rtl"))
lane_netlist = os.environ.get("LANE_NETLIST", "")
out_dir = Path(os.environ["OUT_DIR"])
out_dir.mkdir(parents=True, exist_ok=True)


def run(command, log, timeout):
    with open(out_dir / log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode:
        sys.exit(f"reset_sim: {command[0]} failed, see {out_dir / log}")
    return (out_dir / log).read_text()


# sources
sources = sorted(rtl_dir.glob("*.v"))
if not sources:
    sys.exit(f"reset_sim: no RTL in {rtl_dir}")
sources += [Path("tb/cells/ICGx1_ASAP7_75t_L.v"), *sorted(Path("tb/macro").glob("*.v"))]

# synthesized partition in place of its RTL
# The netlist holds its own copies of the shared wrappers, which are renamed so that the top keeps the RTL ones.
if lane_netlist:
    lane_rtl = {"lttpr_lane"} | {path.stem for path in sources if re.match(r"(lane|gf256)_", path.stem)}
    sources = [path for path in sources if path.stem not in lane_rtl]
    netlist = Path(lane_netlist).read_text()
    shared = {path.stem for path in sources} & set(re.findall(r"^module (\w+)", netlist, re.M))
    for name in shared:
        netlist = re.sub(rf"(?<![\w$\\]){name}(?=[\s(])", f"{name}_netlist", netlist)
    (out_dir / "lane_netlist.v").write_text(netlist)

    libraries = sorted(str(path) for family in ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"] for vt in ["LVT", "RVT", "SLVT"]
                       for path in (platform / "lib/NLDM").glob(f"asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*"))
    if len(libraries) != 15:
        sys.exit(f"reset_sim: found {len(libraries)} of 15 Liberty files in {platform}")
    script = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries)
    run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {out_dir / 'cells.v'}"], "cells.log", 600)
    sources += [out_dir / "lane_netlist.v", out_dir / "cells.v"]

# outputs that must be known
lane_outputs = ["tx_data", "deskew_held", "comp_slot", "comp_slot_cb", "comp_next_cb", "fill_level", "event_block_start",
                "event_block_offset", "event_corrected", "event_failed", "event_lock_loss", "event_fill_alarm",
                "status_block_lock", "status_frame_lock"]
watched = ["apb_pready", "apb_pslverr", "apb_prdata", "irq", "status_link_up", "status_lane_lock", "scan_out"]
watched += [f"tx_data_{lane}" for lane in range(8)]
watched += [f"u_lane_{lane}.{name}" for lane in range(8) for name in lane_outputs]
checks = "\n".join(f'      if (^dut.{name} === 1\'bx) unknown("{name}");' for name in watched)

# testbench
# Three cases share one testbench. In "reset", both resets are held for 200 ns with every clock running, every
# watched output is checked at each core_clk edge from their release on, and both links are then enabled, so that
# the lanes leave the disable sequence and run on received words. In "rxlate" the rx clocks start one lane after
# another only once the resets are released, and every rx gate must be known from the tenth edge of its lane's clock
# while both links stay disabled. In "abort" presetn asserts in successive core cycles after a write that enables
# link A, and no lane of a link whose enable sequence the disable has met may leave reset.
# In every case a lane's gated rx clock must have no edge later than 9 core_clk cycles plus 4 rx_clk cycles after
# its link's disable sequence starts, or after the core reset is released, until the link is enabled again.
rx_gate_bound_ns = 9 * 1.0 + 4 * 1.0
lanes = "\n".join(f"    .rx_clk_{lane}(rx_clk[{lane}]), .rx_data_{lane}(rx_words[{20 * lane + 19}:{20 * lane}]), .tx_data_{lane}(),"
                  for lane in range(8))
gate_monitors = "\n".join(f"""
  always @(posedge rx_clk[{lane}]) begin
    rx_edges[{lane}] = rx_edges[{lane}] + 1;
    #0.25;
    if (gate_watch && rx_edges[{lane}] >= 10) begin
      if (^{{dut.u_lane_{lane}.u_control.rx_gate_open, dut.u_lane_{lane}.u_control.rx_gated_clk}} === 1'bx) begin
        $display("error: rx gate of lane {lane} unknown at rx edge %0d (%0t ps)", rx_edges[{lane}], $time);
        failures = failures + 1;
      end else if ((dut.u_lane_{lane}.u_control.rx_gate_open || dut.u_lane_{lane}.u_control.rx_gated_clk) &&
                   $realtime > stopped_at[{lane // 4}] + {rx_gate_bound_ns}) begin
        $display("error: rx gate of lane {lane} open at rx edge %0d (%0t ps) with its link disabled", rx_edges[{lane}],
                 $time);
        failures = failures + 1;
      end
    end
  end

  always @(posedge dut.u_lane_{lane}.u_control.rx_gated_clk)
    if (dut.u_lane_{lane}.u_control.rx_gated_clk === 1'b1 && link_stopped[{lane // 4}]) begin
      if ($realtime - stopped_at[{lane // 4}] > latest_gated_edge)
        latest_gated_edge = $realtime - stopped_at[{lane // 4}];
      if ($realtime > stopped_at[{lane // 4}] + {rx_gate_bound_ns}) begin
        $display("error: gated rx clock of lane {lane} has an edge at %0t ps, %0.1f ns after its link stopped", $time,
                 $realtime - stopped_at[{lane // 4}]);
        failures = failures + 1;
      end
    end""" for lane in range(8))
(out_dir / "reset_sim_tb.v").write_text(f"""`timescale 1ns/1ps
module reset_sim_tb;
  reg core_clk = 1'b0;
  reg pclk = 1'b0;
  reg [7:0] rx_clk = 8'd0;
  reg [7:0] rx_running = 8'hFF;
  reg [159:0] rx_words = 160'd0;
  reg core_rst_n = 1'b0;
  reg presetn = 1'b0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'd0;
  reg [31:0] apb_pwdata = 32'd0;
  reg checking = 1'b0;
  reg gate_watch = 1'b0;
  reg [8 * 8 - 1:0] case_name;
  integer seed = 3;
  integer waits;
  integer failures = 0;
  integer rx_edges [0:7];
  integer lane;
  integer delay;
  integer phase;
  real enable_written = 0.0;
  real clear_written = 0.0;

  lttpr dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .pclk(pclk), .presetn(presetn),
{lanes}
    .status_link_up(), .status_lane_lock(),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(4'hF), .apb_pprot(3'd0), .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .irq(), .scan_en(1'b0), .scan_mode(1'b0), .scan_in(35'd0), .scan_out()
  );

  // clocks
  always #0.5 core_clk = ~core_clk;
  real pclk_shift = 0.0;

  // A run can move pclk against core_clk by stretching one low phase.
  initial
    forever begin
      #5 pclk = ~pclk;
      if (!pclk && pclk_shift > 0.0) begin
        #(pclk_shift);
        pclk_shift = 0.0;
      end
    end

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : receive
      initial begin
        rx_edges[index] = 0;
        #(0.11 * index);
        forever #0.5 rx_clk[index] = rx_running[index] & ~rx_clk[index];
      end

      always @(posedge rx_clk[index])
        rx_words[20 * index +: 20] <= $random(seed);
    end
  endgenerate

  // unknown outputs
  task unknown(input [8 * 40 - 1:0] name);
    begin
      $display("unknown %0s at %0t ps", name, $time);
      failures = failures + 1;
    end
  endtask

  always @(posedge core_clk)
    if (checking) begin
{checks}
    end

  // link sequences as the link control runs them
  // A link counts as stopped from the edge that starts its disable sequence, or from the release of the core reset,
  // until the edge that starts its enable sequence.
  reg [1:0] link_stopped = 2'b00;
  real stopped_at [0:1];
  real latest_gated_edge = 0.0;
  reg [15:0] aborted_cycles = 16'd0;
  reg aborted = 1'b0;
  reg released = 1'b0;

  always @(negedge dut.u_clock_control.reset) begin
    link_stopped = 2'b11;
    stopped_at[0] = $realtime;
    stopped_at[1] = $realtime;
  end

  always @(posedge core_clk) begin
    if (dut.u_clock_control.reset !== 1'b0) begin
      link_stopped = 2'b00;
    end else begin
      if (dut.u_clock_control.g_link[0].stopping === 1'b1) begin
        link_stopped[0] = 1'b1;
        stopped_at[0] = $realtime;
      end
      if (dut.u_clock_control.g_link[1].stopping === 1'b1) begin
        link_stopped[1] = 1'b1;
        stopped_at[1] = $realtime;
      end
      if (dut.u_clock_control.g_link[0].starting === 1'b1)
        link_stopped[0] = 1'b0;
      if (dut.u_clock_control.g_link[1].starting === 1'b1)
        link_stopped[1] = 1'b0;
      if (dut.config_write === 1'b1 && dut.config_data[0] === 1'b1)
        enable_written = $realtime;
      if (dut.config_write === 1'b1 && dut.config_data[0] === 1'b0)
        clear_written = $realtime;
      if (dut.u_clock_control.g_link[0].state == 2'd1 && dut.u_clock_control.link_enable[0] === 1'b0) begin
        aborted = 1'b1;
        aborted_cycles[dut.u_clock_control.g_link[0].count] = 1'b1;
      end
    end
  end

  always @(posedge dut.lane_rst_n[0] or posedge dut.lane_rst_n[1] or posedge dut.lane_rst_n[2] or
           posedge dut.lane_rst_n[3])
    if (core_rst_n === 1'b1)
      released = 1'b1;

{gate_monitors}

  // apb write
  task apb_write(input [11:0] address, input [31:0] data);
    begin
      @(posedge pclk);
      apb_psel <= 1'b1;
      apb_pwrite <= 1'b1;
      apb_paddr <= address;
      apb_pwdata <= data;
      @(posedge pclk);
      apb_penable <= 1'b1;
      waits = 0;
      @(posedge pclk);
      while (dut.apb_pready !== 1'b1 && waits < 50) begin
        waits = waits + 1;
        @(posedge pclk);
      end
      if (waits == 50) begin
        $display("error: write of %h never completes", address);
        failures = failures + 1;
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "reset";
    if (case_name == "rxlate")
      rx_running = 8'h00;
    #200 core_rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    if (case_name == "reset") begin
      #100 apb_write(12'h004, 32'h0000_0033);
      #1500;
    end else if (case_name == "rxlate") begin
      gate_watch = 1'b1;
      for (lane = 0; lane < 8; lane = lane + 1)
        #4 rx_running[lane] = 1'b1;
      #400 gate_watch = 1'b0;
      apb_write(12'h004, 32'h0000_0033);
      #600;
    end else begin
      // A write reaches the link control 3 core cycles after its access phase begins, and presetn 2 to 3 cycles after
      // the next pclk edge, so a disable by presetn can meet only a few cycles of the enable sequence. The pin is
      // asserted in every cycle of the sequence, at two phases of pclk against core_clk, once the configuration
      // that follows the release of the resets has been sent.
      #100;
      for (phase = 0; phase < 2; phase = phase + 1) begin
        pclk_shift = 0.5;
        #50;
        for (delay = 3; delay < 22; delay = delay + 1) begin
          aborted = 1'b0;
          released = 1'b0;
          fork
            apb_write(12'h004, 32'h0000_0031);
            begin
              @(posedge apb_penable);
              repeat (delay) @(posedge core_clk);
              #0.3 presetn = 1'b0;
              #30 presetn = 1'b1;
            end
          join
          #100;
          $display("trial %0d/%0d: %0s", phase, delay, aborted ? "enable sequence ended by the disable" :
                   released ? "lanes released" : "no enable");
          if (aborted && released) begin
            $display("error: a lane of link A leaves reset after its enable sequence was ended (trial %0d/%0d)", phase,
                     delay);
            failures = failures + 1;
          end
        end
      end
      if (aborted_cycles == 16'd0) begin
        $display("error: no disable met the enable sequence");
        failures = failures + 1;
      end
      $display("cycles of the enable sequence met by a disable: %b", aborted_cycles);

      // A write that clears ENABLE_A right after the write that set it reaches the link control only after the
      // enable sequence.
      enable_written = 0.0;
      apb_write(12'h004, 32'h0000_0031);
      apb_write(12'h004, 32'h0000_0030);
      #100;
      $display("writes that set and clear ENABLE_A back to back reach the link control %0.0f core cycles apart",
               clear_written - enable_written);
    end
    $display("latest gated rx edge %0.3f ns after a link stopped, bound {rx_gate_bound_ns} ns", latest_gated_edge);
    $display("done at %0t ps with %0d unknown samples", $time, failures);
    $finish;
  end
endmodule
""")

# simulation
run(["iverilog", "-g2005", "-o", str(out_dir / "reset_sim.vvp"), "-s", "reset_sim_tb", str(out_dir / "reset_sim_tb.v"),
     *map(str, sources)], "compile.log", 1800)
cases = {"reset": "both resets held 200 ns with every clock running, both links enabled at 300 ns",
         "rxlate": "rx clocks started one lane every 4 ns from the release, links disabled until 636 ns",
         "abort": "presetn asserted 3 to 21 core cycles after the access phase of a write that enables link A (trial "
                  "PHASE/DELAY), at two phases of pclk, then two writes that set and clear ENABLE_A"}
report = [f"four-state reset simulation of {rtl_dir}" + (f" with {lane_netlist}" if lane_netlist else ""),
          f"{len(watched)} outputs watched at every core_clk edge from the release of the resets"]
unknown_total = 0
failed = False
for case, setting in cases.items():
    log = run(["vvp", "-n", str(out_dir / "reset_sim.vvp"), f"+case={case}"], f"simulate_{case}.log", 3600)
    finish = re.search(r"^done at (\d+) ps", log, re.M)
    if not finish:
        sys.exit(f"reset_sim: case {case} did not finish, see {out_dir / f'simulate_{case}.log'}")
    first = {}
    for name, time in re.findall(r"^unknown (\S+) at (\d+) ps", log, re.M):
        first.setdefault(name, int(time))
    errors = re.findall(r"^error: .*", log, re.M)
    gated = re.search(r"^latest gated rx edge .*", log, re.M)
    report += ["", f"case {case}: {setting}, run to {int(finish.group(1)) / 1000:.0f} ns",
               f"{len(first)} outputs unknown, {len(errors)} errors"]
    report += [f"unknown from {time / 1000:.3f} ns: {name}" for name, time in sorted(first.items(), key=lambda item: item[1])]

    # errors of one kind differ only in their numbers, so each kind is shown once with its count
    kinds = {}
    for error in errors:
        kinds.setdefault(re.sub(r"\d+(\.\d+)?", "#", error), []).append(error)
    report += [f"{len(found)} x {found[0]}" for found in kinds.values()]
    report += [gated.group(0)] if gated else ["no line on the gated rx clocks"]
    outcomes = {}
    for outcome in re.findall(r"^trial \S+: (.*)", log, re.M):
        outcomes[outcome] = outcomes.get(outcome, 0) + 1
    report += [f"{count} trials: {outcome}" for outcome, count in outcomes.items()]
    met = re.search(r"^cycles of the enable sequence met by a disable: ([01]{16})", log, re.M)
    if met:
        cycles = [str(15 - position) for position, bit in enumerate(met.group(1)) if bit == "1"]
        report += [f"cycles of the enable sequence met by a disable: {', '.join(reversed(cycles)) or 'none'}"]
    report += re.findall(r"^writes .*", log, re.M)
    unknown_total += len(first)
    failed = failed or bool(first or errors or not gated)
(out_dir / "reset_sim.rpt").write_text("\n".join(report) + "\n")
print("\n".join(report))
print(f"FIGURE unknown_outputs {unknown_total}")
sys.exit(1 if failed else 0)
