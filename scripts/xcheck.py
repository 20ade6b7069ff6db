#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

BENCH = "tests/xcheck_tb.sv"
CONTROLS = ["cand_ready", "byte_valid", "byte_last", "byte_keep", "reg_ack", "pt_out_valid"]
DATA = ["byte_data", "reg_rdata", "pt_out_data", "pt_out_side"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command, given a file list, the top and a log")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design's FILE")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    design = json.load(open(args.design))
    files = list(design["files"])
    for item in args.replace:
        original, copy = item.split("=", 1)
        if original not in files:
            print(f"FAIL {original} is not a design file")
            return 1
        files[files.index(original)] = copy
    models = sorted(glob.glob("models/*.sv"))
    missing = [path for path in files + models + [BENCH] if not os.path.isfile(path)]
    if missing or not models:
        print(f"FAIL missing files: {' '.join(missing) or 'models/*.sv'}")
        return 1
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in models + files + [BENCH]) + "\n")

    log = os.path.join(args.work, "sim.log")
    start = time.monotonic()
    status = subprocess.call(shlex.split(args.simulate) + [file_list, "xcheck_tb", log])
    seconds = time.monotonic() - start

    failures = []
    results = {}
    done = False
    for line in open(log, errors="replace") if os.path.isfile(log) else []:
        match = re.match(r"^xcheck (\w+) samples (\d+) unknown (\d+)(?: first (\S+))?$", line.strip())
        if match:
            name, samples, unknown, first = match.groups()
            results[name] = (int(samples), int(unknown), first)
        elif line.startswith("xcheck done"):
            done = True
    lines = [f"simulation exit {status} in {seconds:.0f} s, log {log}"]
    if not done:
        failures.append("the bench did not finish")
    for name in CONTROLS + DATA:
        if name not in results:
            failures.append(f"{name}: no result in the log")
            continue
        samples, unknown, first = results[name]
        if unknown:
            failures.append(f"{name}: unknown in {unknown} of {samples} samples, first at {first} ns")
        elif samples == 0 and name in CONTROLS:
            failures.append(f"{name}: never sampled")
        elif samples == 0:
            lines.append(f"{name}: never valid, so not checked")
        else:
            lines.append(f"{name}: known in {samples} samples")
    if status != 0:
        failures.append(f"simulation exit {status}")

    report = lines + [f"FAIL {failure}" for failure in failures]
    report.append(f"xcheck: {'FAIL' if failures else 'pass'}, {len(failures)} failures")
    with open(os.path.join(args.work, "xcheck.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
