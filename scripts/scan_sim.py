#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

PERIOD_NS = 10
CHECKED_SHIFTS = 100
KIT_CELLS = "platforms/asap7/verilog/stdcell"
KIT_FILES = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101",
             "SIMPLE_RVT_TT_201020"]
FLAVORS = ["L", "SL"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out"}


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.cells = {}
        self.loads = {}
        self.driver = {}
        text = open(path).read()
        match = re.search(r"\bmodule\s+(\S+)\s*\(", text)
        if not match:
            raise ValueError(f"{path}: no module")
        self.top = match.group(1)
        body = text[text.index(";", match.end()) + 1:]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if statement:
                self.parse(statement)

    def parse(self, statement):
        declaration = re.match(r"^(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in names.split(","):
                name = plain(name)
                width = int(high) - int(low) + 1 if high is not None else 0
                if kind == "input":
                    self.inputs.append(name)
                    self.widths[name] = width
                elif kind == "output":
                    self.outputs.append(name)
                    self.widths[name] = width
            return
        if statement.startswith("endmodule"):
            return
        alias = re.match(r"^assign\s+(\\?\S+)\s*=\s*(\\?\S+)$", statement)
        if alias:
            # a plain assign acts as a buffer
            target, source = (net.replace(" ", "") for net in alias.groups())
            self.cells[f"assign {target}"] = ("BUF_assign", {"A": source, "Y": target})
            self.driver[target] = (f"assign {target}", "Y")
            self.loads.setdefault(source, []).append((f"assign {target}", "A"))
            return
        if statement.startswith("assign"):
            raise ValueError(f"unparsed assign: {statement[:120]}")
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not instance:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        cell, name, pins = instance.groups()
        name = plain(name)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            net = net.strip()
            if not net or net.startswith("{"):
                continue
            net = net.replace(" ", "")
            connections[pin] = net
            if pin in OUTPUT_PINS:
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))
        self.cells[name] = (cell, connections)

    def kind(self, name):
        cell = self.cells[name][0]
        if cell.startswith(("BUF", "HB")):
            return "buffer"
        # repair also uses the clock inverter CKINVDC on data nets
        if cell.startswith(("INV", "CKINVDC")):
            return "inverter"
        if cell.startswith("SDFH"):
            return "scan"
        if cell.startswith("ICG"):
            return "gate"
        return "other"

    def scan_loads(self, net, inversions=0, seen=None):
        # scan inputs and outputs reached through buffers and inverters
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        reached = []
        match = re.match(r"^scan_out\[(\d+)\]$", net)
        if match:
            reached.append(("out", int(match.group(1)), inversions))
        for name, pin in self.loads.get(net, []):
            kind = self.kind(name)
            if kind == "scan" and pin == "SI":
                reached.append(("flop", name, inversions))
            elif kind in ("buffer", "inverter") and pin == "A":
                output = self.cells[name][1].get("Y")
                if output:
                    reached += self.scan_loads(output, inversions + (kind == "inverter"), seen)
        return reached

    def clock_root(self, name):
        net = self.cells[name][1].get("CLK")
        for _ in range(200):
            if net is None:
                return "unconnected"
            if net in self.inputs:
                return net
            if net not in self.driver:
                return f"undriven net {net}"
            source, _ = self.driver[net]
            kind = self.kind(source)
            pins = self.cells[source][1]
            if kind in ("buffer", "inverter"):
                net = pins.get("A")
            elif kind == "gate":
                net = pins.get("CLK")
            else:
                return f"cell {source}"
        return "too deep"


def read_report(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "clock", "length", "first", "last"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            index = int(fields[0])
            chains[index] = {"clock": fields[1], "length": int(fields[2]),
                             "first": plain(fields[3]), "last": plain(fields[4])}
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


def trace(netlist, index, expected):
    problems = []
    flops = []
    inversions = 0
    net = f"scan_in[{index}]"
    while True:
        reached = netlist.scan_loads(net)
        where = f"after {flops[-1]}" if flops else "from scan_in"
        if not reached:
            problems.append(f"broken {where}: no scan input or output follows")
            break
        if len(reached) > 1:
            problems.append(f"forks {where} into {len(reached)} scan inputs or outputs")
            break
        kind, target, extra = reached[0]
        inversions += extra
        if kind == "out":
            if target != index:
                problems.append(f"ends on scan_out[{target}]")
            break
        if target in flops:
            problems.append(f"loops back to {target}")
            break
        flops.append(target)
        inversions += 1
        net = netlist.cells[target][1].get("QN")
        if net is None:
            problems.append(f"broken after {target}: QN unconnected")
            break
    if len(flops) != expected["length"]:
        problems.append(f"traced length {len(flops)}, report gives {expected['length']}")
    if flops and flops[0] != expected["first"]:
        problems.append(f"first flop {flops[0]}, report gives {expected['first']}")
    if flops and flops[-1] != expected["last"]:
        problems.append(f"last flop {flops[-1]}, report gives {expected['last']}")
    clocks = {}
    for flop in flops:
        clocks.setdefault(netlist.clock_root(flop), []).append(flop)
    for clock, members in sorted(clocks.items()):
        if clock != expected["clock"]:
            problems.append(f"mixed clocks: {len(members)} flops on {clock} (first {members[0]}), "
                            f"chain is on {expected['clock']}")
    return flops, inversions % 2, problems


def write_cells(work):
    # the kit's RVT models, renamed for each flavor the netlist uses
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_CELLS)
    paths = []
    for flavor in FLAVORS:
        parts = [os.path.join(kit, f"asap7sc7p5t_{name}.v") for name in KIT_FILES] + [os.path.join(kit, "empty.v")]
        text = "".join(open(part).read() for part in parts)
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
        text = re.sub(r"\b(_udp_def_)?altos_", rf"\1altos_{flavor}_", text)
        # a flop output delay keeps zero-delay clock buffers and gates from racing the data
        text = re.sub(r"buf \((QN|Q), (int_fwire_\w+)\);", r"buf #(0.1) (\1, \2);", text)
        path = os.path.join(work, f"cells_{flavor}.v")
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    return paths


def write_bench(work, netlist, domains, chains):
    width = max(chains) + 1
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;"]
    connections = []
    for name in netlist.inputs:
        size = netlist.widths[name]
        range_text = f"[{size - 1}:0] " if size else ""
        if name in domains or name == "scan_in":
            lines.append(f"  logic {range_text}{name} = '0;")
        elif name.endswith("rst_n") or name == "scan_en":
            lines.append(f"  logic {range_text}{name} = '1;")
        else:
            lines.append(f"  logic {range_text}{name} = '0;")
        connections.append(name)
    for name in netlist.outputs:
        size = netlist.widths[name]
        range_text = f"[{size - 1}:0] " if size else ""
        lines.append(f"  wire {range_text}{name};")
        connections.append(name)
    lines += ["", f"  {netlist.top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in connections))
    lines += ["  );", ""]

    half = PERIOD_NS // 2
    lines.append("  initial begin")
    for clock, (indices, shifts) in domains.items():
        mask = sum(1 << index for index in indices)
        lines += [
            f"    // {clock}: chains {' '.join(str(index) for index in indices)}",
            f"    for (int shift = 0; shift < {shifts}; shift++) begin",
            f"      scan_in = (scan_in & ~{width}'h{mask:x}) | ($urandom() & {width}'h{mask:x});",
            f"      #{half} {clock} = 1;",
            f"      #{half - 1};",
            f"      $display(\"shift {clock} %0d %b %b\", shift, scan_in, scan_out);",
            f"      #1 {clock} = 0;",
            "    end",
        ]
    lines += ["    $display(\"scan_tb done\");", "    $finish;", "  end", "endmodule", ""]
    path = os.path.join(work, "scan_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def read_log(path, domains, width):
    shifts = {clock: [] for clock in domains}
    done = False
    for line in open(path, errors="replace"):
        if line.startswith("shift "):
            fields = line.split()
            if len(fields) != 5 or fields[1] not in shifts or len(fields[3]) != width or len(fields[4]) != width:
                raise ValueError(f"unparsed line: {line.strip()}")
            number = int(fields[2])
            if number != len(shifts[fields[1]]):
                raise ValueError(f"shift {number} of {fields[1]} out of order")
            # bit 0 is printed last
            shifts[fields[1]].append((fields[3][::-1], fields[4][::-1]))
        elif line.strip() == "scan_tb done":
            done = True
    for clock, (_, count) in domains.items():
        if len(shifts[clock]) != count:
            raise ValueError(f"{clock}: {len(shifts[clock])} shifts in the log, {count} expected")
    if not done:
        raise ValueError("the bench did not finish")
    return shifts


def observed_delay(inputs, outputs, length, inversion):
    def matches(delay, flip, start):
        for shift in range(start, len(outputs)):
            source = inputs[shift - delay + 1]
            if source not in "01" or outputs[shift] != str(int(source) ^ flip):
                return False
        return True

    if matches(length, inversion, length - 1):
        return None
    for delay in range(1, len(outputs) - CHECKED_SHIFTS // 2):
        for flip in (inversion, 1 - inversion):
            if matches(delay, flip, max(delay, length) - 1):
                return delay, flip
    return "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="scan chain report of the flow")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command, given a file list, the top and a log")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    failures = []
    lines = []

    # structure
    start = time.monotonic()
    try:
        netlist = Netlist(args.netlist)
        chains = read_report(args.chains)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1
    width = netlist.widths.get("scan_in", 0)
    if width != len(chains) or sorted(chains) != list(range(width)):
        failures.append(f"report lists chains {sorted(chains)}, netlist has {width} scan ports")
    expected = {}
    chained = set()
    for index, chain in sorted(chains.items()):
        flops, inversion, problems = trace(netlist, index, chain)
        chained.update(flops)
        if problems:
            inversion = chain["length"] % 2
        expected[index] = inversion
        for problem in problems:
            failures.append(f"chain {index}: {problem}")
    scan_flops = {name for name in netlist.cells if netlist.kind(name) == "scan"}
    unchained = sorted(scan_flops - chained)
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    lines.append(f"traced {len(chains)} chains, {len(chained)} of {len(scan_flops)} scan flops, "
                 f"in {time.monotonic() - start:.0f} s")

    # shift every chain of one clock while the other clocks stand still
    domains = {}
    for index, chain in sorted(chains.items()):
        indices, shifts = domains.get(chain["clock"], ([], 0))
        domains[chain["clock"]] = (indices + [index], max(shifts, chain["length"] + CHECKED_SHIFTS))
    for clock in domains:
        if clock not in netlist.inputs:
            print(f"FAIL clock {clock} of the report is no input of {netlist.top}")
            return 1
    try:
        cells = write_cells(args.work)
    except OSError as error:
        print(f"FAIL cannot read the kit's cell models: {error}")
        return 1
    bench = write_bench(args.work, netlist, domains, chains)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([os.path.abspath(path) for path in cells + models_for(netlist)]
                               + [os.path.abspath(args.netlist), os.path.abspath(bench)]) + "\n")
    log = os.path.join(args.work, "sim.log")
    start = time.monotonic()
    status = subprocess.call(shlex.split(args.simulate) + [file_list, "scan_tb", log])
    seconds = time.monotonic() - start
    lines.append(f"simulation exit {status} in {seconds:.0f} s, log {log}")
    try:
        shifts = read_log(log, domains, width)
    except (OSError, ValueError) as error:
        failures.append(f"simulation gave no usable log: {error}")
        shifts = None
    if status != 0:
        failures.append(f"simulation exit {status}")
    if shifts:
        for index, chain in sorted(chains.items()):
            records = shifts[chain["clock"]]
            inputs = "".join(record[0][index] for record in records)
            outputs = "".join(record[1][index] for record in records)
            length = chain["length"]
            found = observed_delay(inputs, outputs, length, expected[index])
            polarity = "inverted" if expected[index] else "true"
            if found is None:
                lines.append(f"chain {index} {chain['clock']}: pattern {polarity} after {length} shifts, "
                             f"{len(outputs) - length + 1} bits checked")
            elif found == "none":
                unknown = sum(1 for bit in outputs[length - 1:] if bit not in "01")
                failures.append(f"chain {index}: scan_out never shows the pattern "
                                f"({unknown} unknown bits from shift {length - 1})")
            else:
                delay, flip = found
                failures.append(f"chain {index}: pattern {'inverted' if flip else 'true'} after {delay} shifts, "
                                f"expected {polarity} after {length}")

    report = lines + [f"FAIL {failure}" for failure in failures]
    report.append(f"scan_sim: {'FAIL' if failures else 'pass'}, {len(chains)} chains, {len(failures)} failures")
    with open(os.path.join(args.work, "scan_sim.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


def models_for(netlist):
    used = {cell for cell, _ in netlist.cells.values()}
    return [os.path.join("models", f"{name}.sv") for name in sorted(used) if name.startswith("fakeregfile_")]


if __name__ == "__main__":
    sys.exit(main())
