#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

ORIENT_FACING = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
SIDES = [
    (re.compile(r"^(pt_in_|pt_clk$|pt_rst_n$)"), "west"),
    (re.compile(r"^pt_out_"), "east"),
    (re.compile(r"^cand_"), "north"),
    (re.compile(r"^(byte_|reg_|clk$|rst_n$|scan_)"), "south"),
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")


class Failures:
    def __init__(self):
        self.items = []

    def fail(self, text):
        self.items.append(text)
        print(f"FAIL {text}")


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "xmin": math.inf}
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "RECT" and pin:
                    entry = masters[name]["pins"][pin]
                    entry["xmin"] = min(entry["xmin"], float(words[1]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def def_statements(path):
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                    continue
                yield None, words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                yield section, statement
                statement = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [],
              "special_layers": set(), "wire_layers": set(), "units": None, "die": None}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                       int(words[11]), int(words[12])))
        elif section == "COMPONENTS":
            component = {"master": words[2], "status": None, "at": None, "orient": None, "halo": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["status"] = word
                    component["at"] = (int(words[index + 2]), int(words[index + 3]))
                    component["orient"] = words[index + 5]
                elif word == "HALO":
                    component["halo"] = tuple(int(w) for w in words[index + 1:index + 5])
            design["components"][words[1]] = component
        elif section == "PINS":
            pin = {"net": None, "layer": None, "at": None, "direction": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[index + 1]
                elif word in ("PLACED", "FIXED"):
                    pin["at"] = (int(words[index + 2]), int(words[index + 3]))
            design["pins"][words[1]] = pin
        elif section == "NETS":
            terms = []
            index = 2
            while index < len(words) and words[index] == "(":
                terms.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][words[1]] = terms
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                    design["wire_layers"].add(words[position + 1])
        elif section == "SPECIALNETS":
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words):
                    design["special_layers"].add(words[position + 1])
        elif section == "BLOCKAGES":
            if "PLACEMENT" in words:
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["blockages"].append({"soft": "SOFT" in words, "rect": tuple(numbers[:4])})
    if design["units"] is None or design["die"] is None or not design["components"]:
        raise ValueError(f"{path}: no units, die area or components")
    return design


def layer_rank(name):
    if name not in LAYER_ORDER:
        raise ValueError(f"unknown layer {name}")
    return LAYER_ORDER.index(name)


def box_of(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + round(width * units), y + round(height * units))


def netlist_area(path, masters):
    area = 0.0
    count = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+)\s+\S+\s*\(", line)
            if match and match.group(1) in masters:
                width, height = masters[match.group(1)]["size"]
                area += width * height
                count += 1
    if not count:
        raise ValueError(f"{path}: no cells of the libraries")
    return area, count


def check_utilization(design, masters, settings, netlist, failures):
    units = design["units"]
    margin = round(float(settings["CORE_MARGIN"]) * units)
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    used = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            failures.fail(f"utilization: no LEF for {component['master']} ({name})")
            continue
        if component["status"] is None:
            failures.fail(f"placement: {name} is not placed")
        used += master["size"][0] * master["size"][1]
    target = float(settings["CORE_UTILIZATION"])
    start_area, cells = netlist_area(netlist, masters)
    start = 100.0 * start_area / core_area
    placed = 100.0 * used / core_area
    ceiling = float(settings["UTIL_PLACED_MAX"])
    print(f"utilization at the start {start:.2f}% ({cells} synthesized cells), placed {placed:.1f}%, "
          f"of {core_area:.0f} um2")
    if abs(start - target) > float(settings["UTIL_TOLERANCE"]):
        failures.fail(f"utilization: the synthesized cells fill {start:.2f}% of the core, "
                      f"off the start target {target:.0f}%")
    if placed > ceiling:
        failures.fail(f"utilization: {placed:.1f}% after placement, over {ceiling:.0f}%")
    return core


def macro_token(name):
    match = re.search(r"(?:^|[./])(u_(?:win_lo|win_hi|lit[0-5]|oth[01]|slot[01]))(?:[./]|$)", name)
    return match.group(1) if match else None


def check_macros(design, masters, settings, core, legal, failures):
    units = design["units"]
    halo = round(float(settings["MACRO_HALO"]) * units)
    channel = round(float(settings["MACRO_PIN_CHANNEL"]) * units)
    grid = round(0.001 * units) or 1
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    boxes = {}
    found = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or not master["class"].startswith("BLOCK"):
            continue
        token = macro_token(name)
        if token is None:
            failures.fail(f"macro {name}: not one of the planned memories")
            continue
        found[token] = name
        box = box_of(component, masters, units)
        boxes[name] = box
        if component["status"] not in ("FIXED", "FIRM"):
            failures.fail(f"macro {token}: status {component['status']}, not fixed")
        if component["at"][0] % grid or component["at"][1] % grid:
            failures.fail(f"macro {token}: {component['at']} is off the manufacturing grid")
        if component["halo"] is None or min(component["halo"]) < halo:
            failures.fail(f"macro {token}: halo {component['halo']} below {halo} on some side")
        facing = ORIENT_FACING.get(component["orient"])
        centre_x = (box[0] + box[2]) / 2
        wanted = "east" if centre_x < middle_x else "west"
        if facing != wanted:
            failures.fail(f"macro {token}: orientation {component['orient']} puts its pins {facing}, "
                          f"away from the logic ({wanted})")
            continue
        if facing == "east":
            edge_box = (box[2] + halo, box[1], box[2] + halo + channel, box[3])
        else:
            edge_box = (box[0] - halo - channel, box[1], box[0] - halo, box[3])
        if not any(b["soft"] and b["rect"][0] <= edge_box[0] and b["rect"][2] >= edge_box[2]
                   and b["rect"][1] <= edge_box[1] and b["rect"][3] >= edge_box[3]
                   for b in design["blockages"]):
            failures.fail(f"macro {token}: no soft keep-out of {channel / units} um before its pins")
    missing = {"u_win_lo", "u_win_hi", "u_oth0", "u_oth1", "u_slot0", "u_slot1"} | \
        {f"u_lit{k}" for k in range(6)}
    for token in sorted(missing - set(found)):
        failures.fail(f"macro {token}: missing")
    if set(found) != missing:
        return

    def box(token):
        return boxes[found[token]]

    west = [box(f"u_lit{k}") for k in range(3)]
    east = [box(f"u_lit{k}") for k in range(3, 6)]
    if len({b[0] for b in west}) != 1 or max(b[2] for b in west) > middle_x:
        failures.fail("macro placement: u_lit0..2 are not one column on the west side")
    if len({b[0] for b in east}) != 1 or min(b[0] for b in east) < middle_x:
        failures.fail("macro placement: u_lit3..5 are not one column on the east side")
    for token in ("u_win_lo", "u_win_hi", "u_slot0", "u_slot1"):
        if box(token)[1] < middle_y:
            failures.fail(f"macro placement: {token} is not in the north half")
    for token in ("u_oth0", "u_oth1"):
        if box(token)[3] > middle_y:
            failures.fail(f"macro placement: {token} is not in the south half")
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                failures.fail(f"macro placement: {names[first]} overlaps {names[second]}")
    keep_outs = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    intruders = 0
    for name, component in design["components"].items():
        if name in boxes or component["at"] is None:
            continue
        master = masters[component["master"]]
        x, y = component["at"]
        x1 = x + master["size"][0] * units
        y1 = y + master["size"][1] * units
        if any(x < k[2] and k[0] < x1 and y < k[3] and k[1] < y1 for k in keep_outs):
            intruders += 1
    # global placement leaves cells in the halos and over the macros, which detailed placement then moves out
    if not legal:
        print(f"keep-out: not judged, since the placement is not legalized ({intruders} cells inside a macro's halo)")
    elif intruders:
        failures.fail(f"keep-out: {intruders} cells inside a macro's halo")


def check_stages(design, masters, settings, core, failures):
    units = design["units"]
    width = float(settings["PT_REGION_WIDTH"]) * units
    for prefix, edge in ((settings["PT_WEST_CELLS"], "west"), (settings["PT_EAST_CELLS"], "east")):
        members = [(name, c) for name, c in design["components"].items()
                   if name.startswith(prefix) and c["at"] is not None]
        if not members:
            failures.fail(f"pass-through: no placed cell starts with {prefix}")
            continue
        outside = []
        for name, component in members:
            x0 = component["at"][0]
            x1 = x0 + masters[component["master"]]["size"][0] * units
            if (edge == "west" and x1 > core[0] + width) or (edge == "east" and x0 < core[2] - width):
                outside.append(name)
        print(f"pass-through {edge}: {len(members)} cells, {len(outside)} outside the edge strip")
        if outside:
            failures.fail(f"pass-through: {len(outside)} cells of {prefix} lie over "
                          f"{width / units} um from the {edge} core edge, first {outside[0]}")


def pin_side(at, die):
    distances = {"west": at[0] - die[0], "east": die[2] - at[0], "south": at[1] - die[1], "north": die[3] - at[1]}
    return min(distances, key=distances.get)


def bus_bits(pins, names):
    bits = []
    for name in names:
        indexed = []
        for pin in pins:
            match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)
            if match:
                indexed.append((int(match.group(1)), pin))
        if name in pins:
            bits.append(name)
        bits.extend(pin for _, pin in sorted(indexed))
    return bits


def check_pins(design, settings, failures):
    die = design["die"]
    top = layer_rank(settings["MAX_ROUTING_LAYER"])
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        if pin["at"] is None:
            failures.fail(f"pin {name}: not placed")
            continue
        side = pin_side(pin["at"], die)
        wanted = next((s for pattern, s in SIDES if pattern.search(name)), None)
        if wanted is None:
            failures.fail(f"pin {name}: no side planned")
        elif side != wanted:
            failures.fail(f"pin {name}: on the {side} edge, planned {wanted}")
        if pin["layer"] is None or layer_rank(pin["layer"]) > top:
            failures.fail(f"pin {name}: layer {pin['layer']} above {settings['MAX_ROUTING_LAYER']}")
    inputs = bus_bits(design["pins"], ["pt_in_data", "pt_in_side", "pt_in_valid"])
    outputs = bus_bits(design["pins"], ["pt_out_data", "pt_out_side", "pt_out_valid"])
    if len(inputs) != 545 or len(outputs) != 545:
        failures.fail(f"pins: {len(inputs)} pass-through inputs and {len(outputs)} outputs, not 545 each")
        return
    for bits in (inputs, outputs):
        heights = [design["pins"][b]["at"][1] for b in bits if design["pins"][b]["at"]]
        if len(heights) != len(bits) or any(b <= a for a, b in zip(heights, heights[1:])):
            failures.fail(f"pins: {bits[0].rsplit('_', 1)[0]} bits do not rise south to north in order")
    mismatched = [a for a, b in zip(inputs, outputs)
                  if design["pins"][a]["at"] and design["pins"][b]["at"]
                  and design["pins"][a]["at"][1] != design["pins"][b]["at"][1]]
    if mismatched:
        failures.fail(f"pins: {len(mismatched)} pass-through bits have unlike heights west and east, "
                      f"first {mismatched[0]}")


def check_layers(design, settings, failures):
    top = settings["MAX_ROUTING_LAYER"]
    if layer_rank(top) > layer_rank("M7"):
        failures.fail(f"routing: signal layers reach {top}, above M7")
    above = sorted(layer for layer in design["wire_layers"] if layer_rank(layer) > layer_rank(top))
    if above:
        failures.fail(f"routing: signal wires on {', '.join(above)}")
    supply_top = settings.get("PDN_PIN_LAYER", "M9")
    above = sorted(layer for layer in design["special_layers"]
                   if not layer.startswith("V") and layer_rank(layer) > layer_rank(supply_top))
    if above:
        failures.fail(f"routing: supply wires on {', '.join(above)}")


def check_scan(design, masters, settings, failures):
    limit = int(settings["SCAN_MAX_CHAIN"])
    components = design["components"]
    driver_of = {}
    loads_of = {}
    port_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin] = net
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver_of[net] = ("PIN", pin)
                continue
            master = masters.get(components.get(inst, {}).get("master"))
            if master is None:
                raise ValueError(f"net {net}: unknown instance {inst}")
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver_of[net] = (inst, pin)
            else:
                loads_of.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net

    def source(inst, pin, through_gates):
        net = net_of.get((inst, pin))
        for _ in range(1000):
            if net is None or net not in driver_of:
                return ("none", None)
            driver, driver_pin = driver_of[net]
            if driver == "PIN":
                return ("port", driver_pin)
            master = components[driver]["master"]
            if PASS_CELL.match(master):
                net = net_of.get((driver, "A"))
            elif through_gates and master.startswith("ICG"):
                net = net_of.get((driver, "CLK"))
            else:
                return ("cell", driver)
        return ("none", None)

    flops = [name for name, c in components.items() if c["master"].startswith("SDF")]
    plain = [name for name, c in components.items() if re.match(r"^(DFF|DHL|DLL)", c["master"])]
    if plain:
        failures.fail(f"scan: {len(plain)} flops without scan, first {plain[0]}")
    clock_of = {}
    for flop in flops:
        kind, clock = source(flop, "CLK", True)
        clock_of[flop] = clock if kind == "port" else f"{kind}:{clock}"
    successor = {}
    for flop in flops:
        kind, previous = source(flop, "SI", False)
        key = previous if kind in ("cell", "port") else None
        if key is None:
            failures.fail(f"scan: {flop} has no scan input")
            continue
        if key in successor:
            failures.fail(f"scan: {key} feeds the scan inputs of {successor[key]} and {flop}")
        successor[key] = flop
    inputs = bus_bits(design["pins"], ["scan_in"])
    outputs = bus_bits(design["pins"], ["scan_out"])
    if not inputs or len(inputs) != len(outputs):
        failures.fail(f"scan: {len(inputs)} scan inputs and {len(outputs)} scan outputs")
        return
    planned = {}
    for entry in settings.get("SCAN_CHAIN_CLOCKS", "").split():
        clock, indices = entry.split(":")
        for part in indices.split(","):
            first, _, last = part.partition("-")
            for index in range(int(first), int(last or first) + 1):
                planned[f"scan_in[{index}]"] = clock
    seen = set()
    for scan_in, scan_out in zip(inputs, outputs):
        chain = []
        current = successor.get(scan_in)
        while current is not None and current not in seen and len(chain) <= len(flops):
            seen.add(current)
            chain.append(current)
            current = successor.get(current)
        if not chain:
            failures.fail(f"scan: {scan_in} starts no chain")
            continue
        last = None
        net = port_net.get(scan_out)
        if net in driver_of:
            driver, _ = driver_of[net]
            while driver != "PIN" and PASS_CELL.match(components[driver]["master"]):
                net = net_of.get((driver, "A"))
                driver = driver_of.get(net, ("PIN", None))[0]
            last = driver
        if last != chain[-1]:
            failures.fail(f"scan: the chain from {scan_in} ends on {chain[-1]}, but {scan_out} reads {last}")
        clocks = sorted({clock_of[f] for f in chain})
        print(f"chain {scan_in}: {len(chain)} flops on {', '.join(clocks)}")
        if len(chain) > limit:
            failures.fail(f"scan: the chain from {scan_in} holds {len(chain)} flops, over {limit}")
        if len(clocks) > 1:
            failures.fail(f"scan: the chain from {scan_in} mixes clocks {', '.join(clocks)}")
        elif clocks[0] != planned.get(scan_in):
            failures.fail(f"scan: the chain from {scan_in} is on {clocks[0]}, "
                          f"the constraints time it on {planned.get(scan_in)}")
        kind, feeder = source(chain[-1], "D", False)
        if kind == "port" or (kind == "cell" and feeder in clock_of and clock_of[feeder] != clock_of[chain[-1]]):
            failures.fail(f"scan: the chain from {scan_in} ends on {chain[-1]}, "
                          f"fed by {kind} {feeder}: a synchronizer's first stage")
    left = [f for f in flops if f not in seen]
    if left:
        failures.fail(f"scan: {len(left)} scan flops on no chain, first {left[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--global-placement", action="store_true")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    needed = ["CORE_UTILIZATION", "UTIL_TOLERANCE", "UTIL_PLACED_MAX", "CORE_MARGIN", "MACRO_HALO", "MACRO_PIN_CHANNEL",
              "MAX_ROUTING_LAYER", "SCAN_MAX_CHAIN",
              "PT_WEST_CELLS", "PT_EAST_CELLS", "PT_REGION_WIDTH"]
    missing = [name for name in needed if name not in settings]
    if missing:
        sys.exit(f"check_floorplan: {arguments.config} lacks {', '.join(missing)}")
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = arguments.lef or [os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]
    for path in [arguments.def_path, arguments.netlist] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: missing {path}")
    masters = read_lef(lefs)
    design = read_def(arguments.def_path)

    failures = Failures()
    core = check_utilization(design, masters, settings, arguments.netlist, failures)
    check_macros(design, masters, settings, core, not arguments.global_placement, failures)
    check_stages(design, masters, settings, core, failures)
    check_pins(design, settings, failures)
    check_layers(design, settings, failures)
    check_scan(design, masters, settings, failures)
    if failures.items:
        print(f"check_floorplan: {len(failures.items)} failures in {arguments.def_path}")
        sys.exit(1)
    print(f"check_floorplan: {arguments.def_path} passes")


if __name__ == "__main__":
    main()
