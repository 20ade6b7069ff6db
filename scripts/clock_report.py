#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

from check_floorplan import Failures, box_of, def_statements, read_lef

CLOCKS = ("clk", "pt_clk", "reg_clk")
CORNERS = ("SS", "FF")
THREADS = 4
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")
NUMBER = r"-?\d+(?:\.\d+)?"
# the kit's liberty warnings, and fill and taps, which have no timing views
EXPECTED_WARNING = re.compile(r"^Warning (1212: .* timing group from output port\.|"
                              r"198: .* module (FILLER|TAPCELL)\w* not found\. Creating black box)")
SKEW_LINE = re.compile(rf"^\s*{NUMBER} (source latency|target latency|clock uncertainty|CRPR)\b")


def read_components(path):
    units = die = None
    components = {}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "COMPONENTS":
            component = {"master": words[2], "at": None, "orient": None, "halo": (0, 0, 0, 0)}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["at"] = (int(words[index + 2]), int(words[index + 3]))
                    component["orient"] = words[index + 5]
                elif word == "HALO":
                    component["halo"] = tuple(int(w) for w in words[index + 1:index + 5])
            components[words[1]] = component
        elif components:
            # pins, nets and routes follow the components and are not needed
            break
    if units is None or die is None or not components:
        raise ValueError("no units, die area or components")
    return units, die, components


def union_area(boxes):
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    ys = sorted({y for b in boxes for y in (b[1], b[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def utilization(path, masters, core_margin, failures):
    try:
        units, die, components = read_components(path)
    except (OSError, ValueError, IndexError) as error:
        failures.fail(f"utilization: {path} unreadable ({error})")
        return None
    margin = round(core_margin * units)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    cells = macros = 0.0
    keep_outs = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            failures.fail(f"utilization: no LEF for {component['master']} ({name}) in {path}")
            continue
        if component["at"] is None:
            failures.fail(f"utilization: {name} is not placed in {path}")
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
            box = box_of(component, masters, units)
            left, bottom, right, top = component["halo"]
            keep_outs.append((max(box[0] - left, core[0]), max(box[1] - bottom, core[1]),
                              min(box[2] + right, core[2]), min(box[3] + top, core[3])))
        elif not component["master"].startswith("FILLER"):
            cells += area
    free = core_area - union_area(keep_outs) / units ** 2
    return {"cells": cells, "macros": macros, "core": core_area,
            "utilization": 100.0 * (cells + macros) / core_area, "density": 100.0 * cells / free}


def run_sta(corner, arguments, platform, failures):
    log = os.path.join(arguments.work, f"clock_{corner}.log")
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_NETLIST=arguments.netlist, CLOCK_SPEF=arguments.spef,
                       CLOCK_SDC=arguments.sdc, DESIGN=arguments.top, PLATFORM_DIR=platform)
    command = ["sta", "-no_splash", "-threads", str(THREADS), "-exit", TCL]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
    except FileNotFoundError:
        failures.fail(f"{corner}: sta not found")
        return None
    except subprocess.TimeoutExpired:
        failures.fail(f"{corner}: sta timed out after {arguments.timeout} s, see {log}")
        return None
    text = open(log).read()
    if status != 0:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        failures.fail(f"{corner}: sta exited {status}, {errors[-1] if errors else 'no error line'}, see {log}")
        return None
    return text


def parse_skew(lines, corner, check, failures):
    figures = {}
    clock = None
    for line in lines:
        match = re.fullmatch(r"Clock (\S+)", line)
        if match:
            clock = match.group(1)
            continue
        match = re.fullmatch(rf"\s*({NUMBER}) {check} skew", line)
        if match and clock:
            figures[clock] = float(match.group(1))
        elif line == "No launch/capture paths found." and clock:
            figures[clock] = None
        elif not (SKEW_LINE.match(line) or re.fullmatch(r"-+|\s*", line)):
            failures.fail(f"{corner}: unparsed line in the {check} skew report: {line}")
    for name in CLOCKS:
        if name not in figures:
            failures.fail(f"{corner}: no {check} skew of {name} in the report")
    return figures


def parse_report(text, corner, failures):
    lines = text.splitlines()
    warnings = [line for line in lines if line.startswith("Warning") and not EXPECTED_WARNING.match(line)]
    for line in warnings:
        failures.fail(f"{corner}: {line}")
    if f"corner {corner}" not in lines:
        failures.fail(f"{corner}: no 'corner {corner}' line, the report is of another corner or cut short")
        return None
    clocks = {}
    for line in lines:
        if line.startswith("unclocked "):
            failures.fail(f"{corner}: no clock reaches {line.split(maxsplit=1)[1]}")
            continue
        if not line.startswith("clock "):
            continue
        words = line.split()
        try:
            values = dict(zip(words[2::2], words[3::2]))
            sinks = int(values["sinks"])
            clocks[words[1]] = {"sinks": sinks}
            if sinks:
                clocks[words[1]].update({key: float(values[key]) for key in ("latency_min", "latency_max", "skew")})
                clocks[words[1]]["macro_pins"] = int(values["macro_pins"])
        except (KeyError, ValueError, IndexError):
            failures.fail(f"{corner}: unparsed clock line: {line}")
    for name in CLOCKS:
        if name not in clocks:
            failures.fail(f"{corner}: no clock line for {name}")
        elif clocks[name]["sinks"] == 0:
            failures.fail(f"clock {name}: no register or macro sinks at {corner}")
            del clocks[name]

    markers = ["section skew setup", "section skew hold", "section end"]
    places = [lines.index(marker) if marker in lines else None for marker in markers]
    for marker, place in zip(markers, places):
        if place is None:
            failures.fail(f"{corner}: no '{marker}' in the report")
    if None in places:
        return clocks
    if places != sorted(places):
        failures.fail(f"{corner}: report sections out of order")
        return clocks
    setup = parse_skew(lines[places[0] + 1:places[1]], corner, "setup", failures)
    hold = parse_skew(lines[places[1] + 1:places[2]], corner, "hold", failures)
    for name, entry in clocks.items():
        entry["setup_skew"] = setup.get(name)
        entry["hold_skew"] = hold.get(name)
    return clocks


def shown(entry, key):
    if key not in entry:
        return "missing"
    return "none" if entry[key] is None else f"{entry[key]:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--routed", required=True, help="routed DEF")
    parser.add_argument("--netlist", help="routed netlist")
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--top", default="lze_engine")
    parser.add_argument("--core-margin", type=float, required=True, help="um")
    parser.add_argument("--util-max", type=float, required=True, help="percent, placed design")
    parser.add_argument("--skew-max", type=float, required=True, help="ps")
    parser.add_argument("--latency-max", type=float, required=True, help="ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="s per corner")
    parser.add_argument("--log", action="append", default=[], metavar="CORNER=FILE",
                        help="read a saved sta log of that corner instead of running sta")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms/asap7")
    lefs = [os.path.join(platform, "lef", name) for name in LEFS]
    if any("=" not in entry for entry in arguments.log):
        parser.error("--log takes CORNER=FILE")
    saved = dict(entry.split("=", 1) for entry in arguments.log)
    inputs = [arguments.placed, arguments.routed] + lefs + list(saved.values())
    if set(CORNERS) - set(saved):
        inputs += [TCL, arguments.netlist, arguments.spef, arguments.sdc]
    missing = [path for path in inputs if path is None or not os.path.isfile(path)]
    for path in missing:
        print(f"FAIL missing {path or 'a netlist, SPEF or SDC, which sta needs'}")
    unknown = sorted(set(saved) - set(CORNERS))
    if unknown:
        print(f"FAIL saved logs of {', '.join(unknown)}, which is no corner of {', '.join(CORNERS)}")
    if missing or unknown:
        print(f"clock_report: {len(missing)} missing inputs")
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    failures = Failures()

    # utilization, fill left out
    masters = read_lef(lefs)
    layouts = {}
    for name, path in (("placed", arguments.placed), ("routed", arguments.routed)):
        layouts[name] = utilization(path, masters, arguments.core_margin, failures)

    # clocks at each corner, one sta session each
    corners = {}
    for corner in CORNERS:
        if corner in saved:
            text = open(saved[corner]).read()
        else:
            text = run_sta(corner, arguments, platform, failures)
        if text is not None:
            corners[corner] = parse_report(text, corner, failures)

    print(f"{'layout':8} {'cells um2':>10} {'macros um2':>10} {'core um2':>10} {'utilization':>11} "
          f"{'outside macros':>14}")
    for name, figures in layouts.items():
        if figures:
            print(f"{name:8} {figures['cells']:10.1f} {figures['macros']:10.1f} {figures['core']:10.1f} "
                  f"{figures['utilization']:10.1f}% {figures['density']:13.1f}%")
    print()
    print(f"{'corner':6} {'clock':8} {'sinks':>6} {'macro':>6} {'latency min':>11} {'latency max':>11} "
          f"{'skew':>6} {'tool setup':>10} {'tool hold':>10}")
    for corner, clocks in corners.items():
        for name, entry in (clocks or {}).items():
            print(f"{corner:6} {name:8} {entry['sinks']:6d} {entry['macro_pins']:6d} {entry['latency_min']:11.1f} "
                  f"{entry['latency_max']:11.1f} {entry['skew']:6.1f} {shown(entry, 'setup_skew'):>10} "
                  f"{shown(entry, 'hold_skew'):>10}")
    print()

    # limits
    placed = layouts["placed"]
    if placed and placed["utilization"] > arguments.util_max:
        failures.fail(f"utilization: {placed['utilization']:.1f}% placed, over {arguments.util_max:g}%")
    for corner, clocks in corners.items():
        for name, entry in (clocks or {}).items():
            if entry["skew"] > arguments.skew_max:
                failures.fail(f"clock {name}: skew {entry['skew']:.1f} ps at {corner}, over {arguments.skew_max:g} ps")
            if entry["latency_max"] > arguments.latency_max:
                failures.fail(f"clock {name}: insertion delay {entry['latency_max']:.1f} ps at {corner}, "
                              f"over {arguments.latency_max:g} ps")
    if failures.items:
        print(f"clock_report: {len(failures.items)} failures")
        return 1
    print(f"clock_report: passes (utilization {placed['utilization']:.1f}% placed, skew and insertion delay "
          f"within {arguments.skew_max:g} and {arguments.latency_max:g} ps at {' and '.join(CORNERS)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
