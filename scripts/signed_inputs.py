#!/usr/bin/env python3
import hashlib
import json
import sys

problems = []
for report in sys.argv[1:]:
    try:
        with open(report) as stream:
            run = json.load(stream)
    except (OSError, ValueError) as error:
        problems.append(f"{report}: {error}")
        continue
    if run.get("verdict") not in ("PASS", "OPEN"):
        problems.append(f"{report}: the verdict is {run.get('verdict')}, not PASS or OPEN")
    inputs = run.get("inputs") or {}
    if not inputs:
        problems.append(f"{report}: no inputs are listed")
    for path, digest in sorted(inputs.items()):
        try:
            with open(path, "rb") as stream:
                now = hashlib.sha256(stream.read()).hexdigest()
        except OSError as error:
            problems.append(f"{report}: {error}")
            continue
        if now != digest:
            problems.append(f"{report}: {path} has changed since it was signed off")
    print(f"signed_inputs: {report} {run.get('verdict')}, {len(inputs)} inputs")

for problem in problems:
    print(f"signed_inputs: {problem}")
sys.exit(1 if problems else 0)
