#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

failures = []


def fail(view, message):
    failures.append(f"FAIL {view}: {message}")


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)][::-1]


# ports of the top module, from its header and declarations
def netlist_ports(path, top):
    header = re.compile(rf"^module\s+{re.escape(top)}\s*\((.*)$")
    name_line = re.compile(r"^\s*([A-Za-z_][\w$]*)\s*(,|\);)\s*$")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;\s*$")
    wire = re.compile(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?\S+\s*;\s*$")
    names, ports = [], {}
    state = "before"
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            if state == "before":
                match = header.match(line)
                if match:
                    state = "header"
                    line = match.group(1)
                    if not line.strip():
                        continue
                else:
                    continue
            if state == "header":
                match = name_line.match(line)
                if not match:
                    fail("netlist", f"line {number}: unparsed port list line: {line.strip()}")
                    return ports
                names.append(match.group(1))
                if match.group(2) == ");":
                    state = "declarations"
                continue
            if not line.strip() or wire.match(line):
                continue
            match = declaration.match(line)
            if not match:
                break
            kind, high, low, name = match.groups()
            width = None if high is None else (int(high), int(low))
            for bit in bits(name, width):
                ports[bit] = kind
            if name not in names:
                fail("netlist", f"line {number}: {name} is declared but not in the port list")
    if state == "before":
        fail("netlist", f"no module {top}")
    elif state == "header":
        fail("netlist", f"port list of {top} does not end")
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    for name in names:
        if name not in declared:
            fail("netlist", f"{name} is in the port list but has no direction")
    return ports


def lef_pins(path, top):
    statement = re.compile(r"^\s*[A-Z_]+\b.*;\s*$")
    opening = re.compile(r"^\s*(MACRO|PIN)\s+(\S+)\s*$")
    closing = re.compile(r"^\s*END(?:\s+(\S+))?\s*$")
    keyword = re.compile(r"^\s*(PORT|OBS|UNITS)\s*$")
    pins = []
    macro, pin, direction, use = None, None, None, None
    found = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.split("#", 1)[0]
            if not text.strip() or keyword.match(text):
                continue
            match = opening.match(text)
            if match:
                if match.group(1) == "MACRO":
                    macro = match.group(2)
                    found = found or macro == top
                else:
                    pin, direction, use = match.group(2), None, "SIGNAL"
                continue
            match = closing.match(text)
            if match:
                if pin is not None and match.group(1) == pin:
                    if macro == top and use not in ("POWER", "GROUND"):
                        pins.append((pin, direction))
                    pin = None
                elif match.group(1) == macro:
                    macro = None
                continue
            if statement.match(text):
                words = text.split()
                if pin is not None and words[0] == "DIRECTION":
                    direction = words[1].lower()
                elif pin is not None and words[0] == "USE":
                    use = words[1]
                continue
            fail("LEF", f"line {number}: unparsed line: {line.strip()}")
    if not found:
        fail("LEF", f"no MACRO {top}")
    return pins


def liberty_pins(path, top, view):
    group_open = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
    simple = re.compile(r"^\s*(\w+)\s*:\s*(.+?)\s*;\s*$")
    complex_line = re.compile(r"^\s*\w+\s*\(.*\)\s*;\s*$")
    continued = re.compile(r"^\s*\w+\s*\(.*\\\s*$")
    value_line = re.compile(r'^\s*"[^"]*"\s*(,\s*\\|\);)\s*$')
    comment = re.compile(r"^\s*/\*.*\*/\s*$")
    pins = []
    stack = []
    open_values = False
    found = False
    with open(path) as liberty:
        for number, line in enumerate(liberty, 1):
            if open_values:
                if value_line.match(line):
                    open_values = line.rstrip().endswith("\\")
                    continue
                fail(view, f"line {number}: unparsed line in a value list: {line.strip()}")
                open_values = False
                continue
            if not line.strip() or comment.match(line):
                continue
            match = group_open.match(line)
            if match:
                stack.append([match.group(1), match.group(2), None])
                if match.group(1) == "cell" and match.group(2) == top:
                    found = True
                continue
            if line.strip() == "}":
                if not stack:
                    fail(view, f"line {number}: closing brace with no group open")
                    continue
                kind, name, direction = stack.pop()
                in_top = any(item[0] == "cell" and item[1] == top for item in stack)
                if kind == "pin" and in_top:
                    if direction is None and stack[-1][0] == "bus":
                        direction = stack[-1][2]
                    pins.append((name, direction))
                continue
            match = simple.match(line)
            if match:
                if match.group(1) == "direction" and stack:
                    stack[-1][2] = match.group(2)
                continue
            if complex_line.match(line):
                continue
            if continued.match(line):
                open_values = True
                continue
            fail(view, f"line {number}: unparsed line: {line.strip()}")
    if stack:
        fail(view, f"{len(stack)} groups not closed")
    if not found:
        fail(view, f"no cell {top}")
    return pins


def pin_file(path):
    header = ["name", "direction", "clock", "edge", "layer", "x_um", "y_um"]
    number_field = re.compile(r"^-?\d+(\.\d+)?$")
    pins = []
    with open(path, newline="") as table:
        rows = csv.reader(table)
        if next(rows, None) != header:
            fail("pin file", f"header is not {','.join(header)}")
            return pins
        for row in rows:
            line = rows.line_num
            if (len(row) != len(header) or row[1] not in ("input", "output", "inout")
                    or row[3] not in ("N", "E", "S", "W") or not re.match(r"^M\d$", row[4])
                    or not all(number_field.match(value) for value in row[5:7])):
                fail("pin file", f"line {line}: unparsed row: {','.join(row)}")
                continue
            pins.append((row[0], row[1]))
    return pins


def compare(view, ports, pins):
    counts = collections.Counter(name for name, _ in pins)
    directions = {}
    for name, direction in pins:
        directions.setdefault(name, direction)
    for name, direction in ports.items():
        if counts[name] == 0:
            fail(view, f"{name}: missing")
        elif counts[name] > 1:
            fail(view, f"{name}: appears {counts[name]} times")
        elif directions[name] != direction:
            fail(view, f"{name}: {directions[name]}, netlist {direction}")
    for name in sorted(set(counts) - set(ports)):
        fail(view, f"{name}: not a port of the netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--top", required=True)
    # each model MODEL is the file TOP_MODEL.lib: a corner (SS) or a mode and corner (shift_SS)
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    def path(name):
        return os.path.join(args.folder, name)

    top = args.top
    files = [f"{top}.gds", f"{top}.v", f"{top}.spef", "func.sdc", "shift.sdc", f"{top}.lef",
             f"{top}_pins.csv"] + [f"{top}_{model}.lib" for model in args.models]
    present = set()
    for name in files:
        if not os.path.isfile(path(name)):
            fail("views", f"{name} is missing")
        elif os.path.getsize(path(name)) == 0:
            fail("views", f"{name} is empty")
        else:
            present.add(name)

    headers = {f"{top}.gds": b"\x00\x06\x00\x02", f"{top}.spef": b"*SPEF"}
    for name, start in headers.items():
        if name in present:
            with open(path(name), "rb") as handle:
                if not handle.read(len(start)) == start:
                    fail("views", f"{name} does not start as its format does")

    ports = netlist_ports(path(f"{top}.v"), top) if f"{top}.v" in present else {}
    if f"{top}.v" in present and not ports:
        fail("netlist", "no ports read")
    if ports:
        if f"{top}.lef" in present:
            compare("LEF", ports, lef_pins(path(f"{top}.lef"), top))
        for model in args.models:
            name = f"{top}_{model}.lib"
            if name in present:
                compare(f"Liberty {model}", ports, liberty_pins(path(name), top, f"Liberty {model}"))
        if f"{top}_pins.csv" in present:
            compare("pin file", ports, pin_file(path(f"{top}_pins.csv")))

    for line in failures:
        print(line)
    if failures:
        print(f"check_handoff: {len(failures)} failures")
        return 1
    print(f"check_handoff: pass, {len(ports)} ports alike in the netlist, LEF, "
          f"{len(args.models)} Liberty models and the pin file")
    return 0


if __name__ == "__main__":
    sys.exit(main())
