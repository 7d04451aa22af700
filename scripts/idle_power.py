#!/usr/bin/env python3
import glob
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
inputs = {name: Path(os.environ[name]) for name in ["TOP_NETLIST", "TOP_SPEF", "LANE_NETLIST", "LANE_SPEF"]}
threads = int(os.environ.get("THREADS", "4"))
out_dir = Path(os.environ["OUT_DIR"])
out_dir.mkdir(parents=True, exist_ok=True)
limit_pct = 15.0
share_limit_pct = 90.0
windows = {"workload": "traffic_from_ns", "idle": "idle_from_ns"}
seconds = {}

for name, path in [*inputs.items(), ("tech", Path("build/tech/longlife.sdc"))]:
    if not path.is_file():
        sys.exit(f"idle_power: {name} {path} does not exist")


def run(command, log, timeout, **settings):
    start = time.time()
    with open(out_dir / log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, **settings})
        except subprocess.TimeoutExpired:
            sys.exit(f"idle_power: {command[0]} ran past {timeout} s, see {out_dir / log}")
    if result.returncode:
        sys.exit(f"idle_power: {command[0]} failed, see {out_dir / log}")
    seconds[log] = time.time() - start
    return (out_dir / log).read_text()


# bench runs
design_file = os.environ.get("DESIGN", "designs/lttpr.json")
design = json.loads(Path(design_file).read_text())
bench = design["bench"]
plusargs = {run: f"+test={run}" for run in windows}
for name, argument in plusargs.items():
    if argument not in bench["plusargs"]:
        sys.exit(f"idle_power: {design_file} has no bench run {argument}")
period = f"+period_ns={design['clocks'][0]['period_ns']}"
includes = [f"-I{path}" for path in bench["inc"]]
verilator = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads)]

# windows from the RTL
# The bench is deterministic, so each run on the netlists reaches its window at the time the RTL run reports.
rtl = [path for pattern in design["files"] for path in sorted(glob.glob(pattern))]
rtl += ["tb/cells/ICGx1_ASAP7_75t_L.v", *sorted(glob.glob("tb/macro/*.v"))]
run([*verilator, "--top-module", bench["top"], *includes, "--Mdir", str(out_dir / "rtl"), "-o", "bench", *rtl,
     *bench["files"]], "rtl_build.log", 1800)
reference = {}
for name, argument in plusargs.items():
    text = run([str(out_dir / "rtl/bench"), argument, period], f"rtl_{name}.log", 600)
    if not re.search(r"^BENCH PASS$", text, re.M):
        sys.exit(f"idle_power: the {name} run fails on the RTL, see {out_dir / f'rtl_{name}.log'}")
    reference[name] = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    if windows[name] not in reference[name]:
        sys.exit(f"idle_power: the {name} run prints no FIGURE {windows[name]}")

# cell models
libraries = sorted(str(path) for family in ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"] for vt in ["LVT", "RVT", "SLVT"]
                   for path in (platform / "lib/NLDM").glob(f"asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*"))
if len(libraries) != 15:
    sys.exit(f"idle_power: found {len(libraries)} of 15 Liberty files in {platform}")
script = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries)
run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {out_dir / 'cells.v'}"], "cells.log", 600)

# Taps, fill and decaps have no Liberty, and the netlists instantiate them without connections.
physical = set()
for netlist in [inputs["TOP_NETLIST"], inputs["LANE_NETLIST"]]:
    text = netlist.read_text()
    physical |= set(re.findall(r"^\s*(\w+) \S+ \(\);$", text, re.M)) - set(re.findall(r"^\s*(\w+) \S+ \(\.", text, re.M))
(out_dir / "physical.v").write_text("".join(f"module {name};\nendmodule\n" for name in sorted(physical)))

# bench on the netlists
# The bench stands inside a wrapper that starts the dump at the window. Only the design is traced.
(out_dir / "power_window.sv").write_text(f"""`timescale 1ns/1ps
module power_window;
  {bench["top"]} bench ();
  real from_ns;
  string file;

  initial
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("vcd=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
    end
endmodule
""")
(out_dir / "trace.vlt").write_text("""`verilator_config
tracing_off -scope "power_window" -levels 1
tracing_off -scope "power_window.bench" -levels 1
""")
# The netlists are compiled without C++ optimization, which halves the build and leaves runs of a few minutes.
gates = [str(inputs["TOP_NETLIST"]), str(inputs["LANE_NETLIST"]), str(out_dir / "cells.v"), str(out_dir / "physical.v"),
         *sorted(glob.glob("tb/cells/*.v")), *sorted(glob.glob("tb/macro/*.v"))]
run([*verilator, "--trace", "--top-module", "power_window", *includes, "--Mdir", str(out_dir / "gates"), "-o", "bench",
     "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", str(out_dir / "trace.vlt"), *gates, *bench["files"],
     str(out_dir / "power_window.sv")], "gates_build.log", 7200)


def simulate(name):
    window = reference[name][windows[name]]
    text = run([str(out_dir / "gates/bench"), plusargs[name], period, f"+window_from_ns={window}",
                f"+vcd={out_dir / name}_raw.vcd"], f"gates_{name}.log", 7200)
    if not re.search(r"^BENCH PASS$", text, re.M):
        errors = re.findall(r"^(?:ERROR|BENCH FAIL).*", text, re.M)[:3]
        sys.exit(f"idle_power: the {name} run fails on the netlists ({'; '.join(errors) or 'no BENCH PASS'}), see "
                 f"{out_dir / f'gates_{name}.log'}")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    if figures != reference[name]:
        sys.exit(f"idle_power: the {name} run on the netlists prints {figures}, the RTL run {reference[name]}")

    # Verilator writes an escaped instance name (u_rx_align/_123_) as a plain scope, which read_vcd would
    # take for two levels, so the slash is escaped in the header.
    with open(out_dir / f"{name}_raw.vcd") as raw, open(out_dir / f"{name}.vcd", "w") as fixed:
        for line in raw:
            if line.lstrip().startswith("$scope module ") and "/" in line:
                line = re.sub(r"(\$scope module )(\S+)", lambda match: match[1] + match[2].replace("/", "\\/"), line)
            fixed.write(line)
            if line.startswith("$enddefinitions"):
                break
        while block := raw.read(1 << 24):
            fixed.write(block)
    (out_dir / f"{name}_raw.vcd").unlink()
    return figures


with ThreadPoolExecutor(2) as pool:
    list(pool.map(simulate, windows))

# power at the typical corner
power_tcl = r"""
set platform $::env(PLATFORM_DIR)
sta::set_thread_count $::env(SESSION_THREADS)
# The kit's RVT library has timing groups on output ports, and warns of each one.
suppress_msg 1212

foreach family {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT SLVT RVT} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design lttpr

# parasitics, the top's first so that each partition's port nets join the top's nets
read_spef $::env(TOP_SPEF)
for {set lane 0} {$lane < 8} {incr lane} {
  read_spef -path u_lane_$lane $::env(LANE_SPEF)
}

# Only the clocks and loads of the functional SDC matter here. Without a built tree at_mean_arrival leaves the
# port budgets on the ideal clocks, and skips its long search of the registers.
read_sdc constraints/lttpr_func.sdc
set_propagated_clock [all_clocks]

read_vcd -scope power_window/bench/dut $::env(VCD)
report_activity_annotation

set scene [sta::cmd_scene]
puts "design [sta::design_power $scene]"
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
  puts "macro [get_full_name $macro] [sta::instance_power $macro $scene]"
}
for {set lane 0} {$lane < 8} {incr lane} {
  puts "partition u_lane_$lane [sta::instance_power [get_cells u_lane_$lane] $scene]"
}

# power by unit, from the first part of each cell's name at either level
# Cells that belong to no unit are the spare cells, the clock tree, and the port, repair and hold buffers.
set units {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set name [string map {\\ {}} [get_full_name $cell]]
  set level top
  if {[regexp {^u_lane_[0-7]/(.*)$} $name -> name]} {
    set level partitions
  }
  if {[regexp {^(u_[^/]+)/} $name -> unit]} {
    regsub {_[ab]$} $unit {} unit
  } elseif {[string match spare_* $name]} {
    set unit "spare cells"
  } elseif {[regexp {^(clkbuf|clkload|clock_|u_lane_[0-7]_trunk)} $name]} {
    set unit "clock tree"
  } else {
    set unit "buffers"
  }
  set key "$level $unit"
  if {![dict exists $units $key]} {
    dict set units $key 0.0
  }
  dict set units $key [expr {[dict get $units $key] + [lindex [sta::instance_power $cell $scene] 3]}]
}
dict for {unit value} $units {
  puts "unit $unit $value"
}
report_power > $::env(REPORT)
"""
(out_dir / "power.tcl").write_text(power_tcl)


def power(name):
    text = run(["sta", "-no_init", "-no_splash", "-exit", str(out_dir / "power.tcl")], f"power_{name}.log", 3600,
               PLATFORM_DIR=str(platform), SESSION_THREADS=str(max(1, threads // 2)), VCD=str(out_dir / f"{name}.vcd"),
               REPORT=str(out_dir / f"power_{name}.rpt"), **{key: str(path) for key, path in inputs.items()})
    problems = []
    for line in text.splitlines():
        black_box = re.match(r"Warning 198: .* module (\S+) not found", line)
        if re.match(r"(Error|Warning)", line) and not (black_box and black_box[1] in physical) \
                and not line.startswith("Warning 1453"):
            problems.append(line)
    if len(problems) > 5:
        problems = problems[:5] + [f"and {len(problems) - 5} more like these"]
    design = re.search(r"^design (.*)$", text, re.M)
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not (design and annotated and unannotated):
        problems.append("no power or annotation summary")
        return {"problems": problems}
    values = [float(value) for value in design[1].split()]
    macros = sum(float(line.split()[-1]) for line in re.findall(r"^macro .*$", text, re.M))
    partitions = sum(float(line.split()[-1]) for line in re.findall(r"^partition .*$", text, re.M))
    units = {unit: float(value) * 1e3 for unit, value in re.findall(r"^unit (.+) (\S+)$", text, re.M)}
    return {"problems": problems, "total": values[3] * 1e3, "macros": macros * 1e3, "units": units,
            "cells": (values[3] - macros) * 1e3, "partitions": (partitions - macros) * 1e3,
            "stopped_clocks": text.count("Warning 1453"),
            "share": 100.0 * int(annotated[1]) / (int(annotated[1]) + int(unannotated[1]))}


with ThreadPoolExecutor(2) as pool:
    results = dict(zip(windows, pool.map(power, windows)))

# report
report = [f"standard-cell power of lttpr at TT: {inputs['TOP_NETLIST']} with {inputs['TOP_SPEF']}, and lttpr_lane in all "
          f"eight places from {inputs['LANE_NETLIST']} with {inputs['LANE_SPEF']}",
          "bench runs on the netlists with zero-delay cells, activity from a VCD of the window; the 16 SRAM macros "
          "are excluded",
          f"netlist build {seconds['gates_build.log'] / 60:.0f} min, runs {seconds['gates_workload.log']:.0f} s "
          f"(workload) and {seconds['gates_idle.log']:.0f} s (idle)",
          "",
          "run       window ns      cells mW  partitions mW  top mW  macros mW  annotated"]
failures = []
for name, result in results.items():
    failures += [f"{name}: {problem}" for problem in result["problems"]]
    if "cells" not in result:
        continue
    end = reference[name].get(windows[name].replace("from", "to"), "end")
    report.append(f"{name:8}  {reference[name][windows[name]]:>5} to {end:5}  {result['cells']:8.2f}  "
                  f"{result['partitions']:13.2f}  {result['cells'] - result['partitions']:6.2f}  {result['macros']:9.2f}  "
                  f"{result['share']:8.2f}%")
    if result["share"] < share_limit_pct:
        failures.append(f"{name}: activity covers {result['share']:.2f}% of pins, under {share_limit_pct:.0f}%")
if results["idle"].get("stopped_clocks"):
    report.append(f"{results['idle']['stopped_clocks']} clock pins are stopped in the idle window")
ratio = None
if "cells" in results["idle"] and "cells" in results["workload"]:
    ratio = 100.0 * results["idle"]["cells"] / results["workload"]["cells"]
    report.append(f"idle over workload {ratio:.2f}% (limit {limit_pct:.0f}%)")
    if ratio > limit_pct:
        failures.append(f"idle power is {ratio:.2f}% of the workload's, above {limit_pct:.0f}%")
if "units" in results["idle"] and "units" in results["workload"]:
    report += ["", "power by level and unit, mW (eight partitions together; SRAM macros included)",
               "level       unit                      workload      idle"]
    idle_units = results["idle"]["units"]
    for unit in sorted(idle_units, key=idle_units.get, reverse=True):
        level, name = unit.split(" ", 1)
        report.append(f"{level:10}  {name:24}  {results['workload']['units'].get(unit, 0.0):8.2f}  {idle_units[unit]:8.2f}")
report.append("")
report += [f"FAIL {failure}" for failure in failures] or ["idle power within the limit"]
(out_dir / "idle_power.rpt").write_text("\n".join(report) + "\n")
print("\n".join(report))
for name, result in results.items():
    if "cells" in result:
        print(f"FIGURE {name}_cell_power_mw {result['cells']:.2f}")
if ratio is not None:
    print(f"FIGURE idle_power_ratio_pct {ratio:.2f}")
sys.exit(1 if failures or ratio is None else 0)
