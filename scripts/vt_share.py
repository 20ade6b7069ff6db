#!/usr/bin/env python3
"""Share of SLVT cells in a netlist, against the specification's cap."""
import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def count(path):
    counts = {"SL": 0, "L": 0, "R": 0, "macro": 0, "physical": 0}
    for line in open(path):
        match = CELL.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell = match.group(1)
        if cell.startswith(PHYSICAL):
            counts["physical"] += 1
        elif cell.endswith("_SL"):
            counts["SL"] += 1
        elif cell.endswith("_L"):
            counts["L"] += 1
        elif cell.endswith("_R"):
            counts["R"] += 1
        else:
            counts["macro"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-pct", type=float, default=25.0)
    args = parser.parse_args()

    counts = count(args.netlist)
    logic = counts["SL"] + counts["L"] + counts["R"]
    if logic == 0:
        print(f"FAIL vt_share: no standard cells found in {args.netlist}")
        return 1

    share = 100.0 * counts["SL"] / logic
    print(f"cells {logic} SLVT {counts['SL']} LVT {counts['L']} RVT {counts['R']} "
          f"macros {counts['macro']} fill and taps {counts['physical']}")
    if share > args.max_pct:
        print(f"FAIL vt_share: SLVT {share:.1f}% of cells, over {args.max_pct:.0f}%")
        return 1
    print(f"PASS vt_share: SLVT {share:.1f}% of cells, cap {args.max_pct:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
