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
design = json.loads(Path(os.environ.get("DESIGN", "designs/lttpr.json")).read_text())
period = f"+period_ns={design['clocks'][0]['period_ns']}"

# deskew and compensation runs kept outside the sign-off bench's twelve
tests = ["cbslot", "rxstop", "skiphold", "skewlimit", "slip", "cbweak", "fsweak", "cbdrop", "fsdrop", "holdweak",
         "weakrun", "traindown"]

# bench, with the partition-port monitor of skiphold
sources = [path for pattern in design["files"] for path in sorted(glob.glob(pattern))]
sources += ["tb/cells/ICGx1_ASAP7_75t_L.v", *sorted(glob.glob("tb/macro/*.v"))]
with open(out_dir / "build.log", "w") as log:
    built = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "-j", str(threads), "-DPARTITION_PROBES", "--top-module", "lttpr_tb", "-Itb",
                            "--Mdir", str(out_dir / "obj"), "-o", "bench", *sources, "tb/lttpr_tb.sv"],
                           stdout=log, stderr=subprocess.STDOUT)
if built.returncode:
    sys.exit(f"protocol_runs: verilator failed, see {out_dir / 'build.log'}")


def run(test):
    log = out_dir / f"{test}.log"
    with open(log, "w") as stream:
        try:
            subprocess.run([str(out_dir / "obj/bench"), f"+test={test}", period], stdout=stream,
                           stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            return f"{test}: ran past 600 s"
    text = log.read_text()
    if re.search(r"BENCH FAIL|%Error", text) or not re.search(r"^BENCH PASS$", text, re.M):
        return f"{test}: fails, see {log}"
    return None


with ThreadPoolExecutor(max_workers=threads) as pool:
    failures = [message for message in pool.map(run, tests) if message]
print("\n".join(failures or [f"{len(tests)} of {len(tests)} runs pass"]))
sys.exit(1 if failures else 0)
