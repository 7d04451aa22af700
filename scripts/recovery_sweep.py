#!/usr/bin/env python3
import glob
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

threads = int(os.environ.get("THREADS", "2"))
out_dir = Path(os.environ["OUT_DIR"])
out_dir.mkdir(parents=True, exist_ok=True)
tb_dir = Path(os.environ["TB_DIR"])
design_file = os.environ.get("DESIGN", "designs/lttpr.json")
limit_cycles = 2300

# the lanes' bit offset within a block, the late lane of link A, and its skew in bits up to the accepted 11 blocks
phases = range(0, 132, 11)
late_lanes = range(4)
skews = [660, 1386, 1452]


def run(command, log, timeout):
    with open(out_dir / log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    if result.returncode and command[0] == "verilator":
        sys.exit(f"recovery_sweep: verilator failed, see {out_dir / log}")
    return (out_dir / log).read_text()


design = json.loads(Path(design_file).read_text())
period = f"+period_ns={design['clocks'][0]['period_ns']}"

# bench
sources = [path for pattern in design["files"] for path in sorted(glob.glob(pattern))]
sources += ["tb/cells/ICGx1_ASAP7_75t_L.v", *sorted(glob.glob("tb/macro/*.v"))]
run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads),
     "--top-module", "lttpr_tb", f"-I{tb_dir}", "--Mdir", str(out_dir / "obj"), "-o", "bench", *sources,
     str(tb_dir / "lttpr_tb.sv")], "build.log", 3600)


# runs
def sweep_run(point):
    phase, late, skew = point
    name = f"phase{phase}_late{late}_skew{skew}"
    text = run([str(out_dir / "obj/bench"), "+test=recovery", f"+phase={phase}", f"+late={late}", f"+skew={skew}",
                period], f"{name}.log", 600)
    if text is None:
        return point, None, f"{name}: ran past 600 s"
    figure = re.search(rf"^FIGURE recovery (\d+) phase {phase} late {late} skew {skew}$", text, re.M)
    passed = re.search(r"^BENCH PASS$", text, re.M) and not re.search(r"BENCH FAIL", text)
    if not figure:
        return point, None, f"{name}: no recovery figure, see {out_dir / (name + '.log')}"
    cycles = int(figure.group(1))
    if not passed:
        return point, cycles, f"{name}: the run fails, see {out_dir / (name + '.log')}"
    if cycles > limit_cycles:
        return point, cycles, f"{name}: up {cycles} cycles after going down, over {limit_cycles}"
    return point, cycles, None


points = [(phase, late, skew) for skew in skews for late in late_lanes for phase in phases]
with ThreadPoolExecutor(max_workers=threads) as pool:
    results = list(pool.map(sweep_run, points))

# report
report = [f"recovery sweep of {design_file} with the bench in {tb_dir}, {len(points)} runs, limit {limit_cycles} cycles"]
failures = [message for _, _, message in results if message]
for skew in skews:
    cycles = [value for (_, _, point_skew), value, _ in results if point_skew == skew and value is not None]
    if cycles:
        report.append(f"skew {skew} bits: {len(cycles)} runs with a recovery, {min(cycles)} to {max(cycles)} cycles")
    else:
        report.append(f"skew {skew} bits: no run gave a recovery")
report += failures
(out_dir / "recovery_sweep.rpt").write_text("\n".join(report) + "\n")
print("\n".join(report))
measured = [value for _, value, _ in results if value is not None]
if measured:
    print(f"FIGURE recovery_max_cycles {max(measured)}")
sys.exit(1 if failures or len(measured) != len(points) else 0)
