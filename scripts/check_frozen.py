#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import sys

LAYER_ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7",
               "M8", "V8", "M9", "V9", "Pad"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"FIXED", "PLACED", "COVER"}
LISTED = 20


class Unreadable(Exception):
    pass


def tokens_of(line):
    return line.replace("(", " ( ").replace(")", " ) ").split()


def read_lef(paths):
    blocks = set()
    vias = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        macro = None
        via = None
        pin_seen = False
        with handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if macro is None and via is None:
                    if words[0] == "MACRO" and len(words) > 1:
                        macro = words[1]
                        pin_seen = False
                    elif words[0] == "VIA" and len(words) > 1:
                        via = words[1]
                        vias[via] = []
                elif macro is not None:
                    if words[0] in ("PIN", "OBS"):
                        pin_seen = True
                    elif words[0] == "CLASS" and not pin_seen and len(words) > 1 and words[1] == "BLOCK":
                        blocks.add(macro)
                    elif words[:2] == ["END", macro]:
                        macro = None
                else:
                    if words[0] == "LAYER" and len(words) > 1:
                        vias[via].append(words[1])
                    elif words[0] == "LAYERS":
                        vias[via].extend(word for word in words[1:] if word != ";")
                    elif words[:2] == ["END", via]:
                        via = None
    return blocks, vias


def read_point(tokens, position, previous, path, number):
    # a point is ( x y ) or ( x y extension ), and * repeats the coordinate before it
    if tokens[position] != "(":
        raise Unreadable(f"{path}:{number}: expected '(' at '{tokens[position]}'")
    try:
        close = tokens.index(")", position)
    except ValueError:
        raise Unreadable(f"{path}:{number}: unclosed point")
    values = tokens[position + 1:close]
    if len(values) not in (2, 3):
        raise Unreadable(f"{path}:{number}: bad point ( {' '.join(values)} )")
    point = []
    for index, value in enumerate(values):
        if value == "*" and index < 2 and previous is not None:
            point.append(previous[index])
            continue
        try:
            point.append(int(value))
        except ValueError:
            raise Unreadable(f"{path}:{number}: bad coordinate '{value}'")
    return tuple(point), close + 1


def read_placement(tokens, position, path, number):
    point, position = read_point(tokens, position, None, path, number)
    if position >= len(tokens) or tokens[position] not in ORIENTS:
        raise Unreadable(f"{path}:{number}: no orientation after {point}")
    return point, tokens[position], position + 1


def skip_attribute(tokens, position):
    while position < len(tokens) and tokens[position] not in ("+", ";"):
        position += 1
    return position


def parse_macro(tokens, path, number):
    name, master = tokens[1], tokens[2]
    status, location, orient = "UNPLACED", None, None
    position = 3
    while position < len(tokens) and tokens[position] != ";":
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise Unreadable(f"{path}:{number}: unexpected '{tokens[position]}' in component {name}")
        keyword = tokens[position + 1]
        position += 2
        if keyword in PLACEMENTS:
            status = keyword
            location, orient, position = read_placement(tokens, position, path, number)
        elif keyword == "UNPLACED":
            status = keyword
        else:
            position = skip_attribute(tokens, position)
    return name, {"master": master, "status": status, "location": location, "orient": orient}


def via_definition(tokens, path, number):
    layers = []
    position = 2
    while position < len(tokens) and tokens[position] != ";":
        if tokens[position] == "+" and position + 1 < len(tokens):
            keyword = tokens[position + 1]
            if keyword == "LAYERS":
                layers.extend(tokens[position + 2:position + 5])
            elif keyword in ("RECT", "POLYGON"):
                layers.append(tokens[position + 2])
        position += 1
    if not layers:
        raise Unreadable(f"{path}:{number}: via {tokens[1]} names no layer")
    return layers


class SupplyNet:
    def __init__(self, name):
        self.name = name
        self.use = None
        self.shapes = []


def parse_route(tokens, position, net, layer, path, number, via_layers):
    # one path: layer width [+ SHAPE type] [+ STYLE n] then points, vias and masks
    try:
        width = int(tokens[position])
    except (IndexError, ValueError):
        raise Unreadable(f"{path}:{number}: bad width in a path of {net.name}")
    position += 1
    shape, style = "", ""
    while position + 1 < len(tokens) and tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "STYLE"):
        if tokens[position + 1] == "SHAPE":
            shape = tokens[position + 2]
        else:
            style = tokens[position + 2]
        position += 3
    previous = None
    mask = ""
    added = len(net.shapes)
    while position < len(tokens) and tokens[position] not in ("NEW", "+", ";"):
        word = tokens[position]
        if word == "(":
            point, position = read_point(tokens, position, previous, path, number)
            if previous is not None:
                if layer is None:
                    raise Unreadable(f"{path}:{number}: wire of {net.name} after a via that leaves no layer")
                ends = tuple(sorted((previous, point)))
                net.shapes.append(((layer,), (net.name, layer, width, shape, style, mask) + ends))
            previous = point
            mask = ""
        elif word == "MASK":
            mask = "MASK " + tokens[position + 1]
            position += 2
        else:
            if previous is None:
                raise Unreadable(f"{path}:{number}: via {word} before any point in {net.name}")
            if word not in via_layers:
                raise Unreadable(f"{path}:{number}: via {word} is defined neither in the DEF nor in a LEF")
            position += 1
            orient = ""
            if position < len(tokens) and tokens[position] in ORIENTS:
                orient = tokens[position]
                position += 1
            array = ()
            if position < len(tokens) and tokens[position] == "DO":
                array = tuple(tokens[position:position + 8])
                position += 8
            layers = via_layers[word]
            net.shapes.append((tuple(layers), (net.name, word, orient, shape, mask, previous) + array))
            metals = list(dict.fromkeys(name for name in layers if name.startswith("M") or name == "Pad"))
            if layer in metals and len(metals) == 2:
                layer = metals[1] if layer == metals[0] else metals[0]
            else:
                layer = None
            mask = ""
    if previous is None:
        raise Unreadable(f"{path}:{number}: path of {net.name} has no point")
    if len(net.shapes) == added:
        net.shapes.append(((layer,), (net.name, layer, width, shape, style, mask, previous)))
    return position


def parse_supply(tokens, path, number, via_layers):
    net = SupplyNet(tokens[1])
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        try:
            position = tokens.index(")", position) + 1
        except ValueError:
            raise Unreadable(f"{path}:{number}: unclosed connection in {net.name}")
    shape, mask = "", ""
    while position < len(tokens) and tokens[position] != ";":
        word = tokens[position]
        if word == "NEW" and position + 1 < len(tokens):
            layer = tokens[position + 1]
            position = parse_route(tokens, position + 2, net, layer, path, number, via_layers)
            continue
        if word != "+" or position + 1 >= len(tokens):
            raise Unreadable(f"{path}:{number}: unexpected '{word}' in special net {net.name}")
        keyword = tokens[position + 1]
        position += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if keyword == "SHIELD":
                position += 1
            if position < len(tokens) and tokens[position] != "+":
                layer = tokens[position]
                position = parse_route(tokens, position + 1, net, layer, path, number, via_layers)
        elif keyword == "SHAPE":
            shape = tokens[position]
            position += 1
        elif keyword == "MASK":
            mask = "MASK " + tokens[position]
            position += 1
        elif keyword in ("RECT", "POLYGON"):
            layer = tokens[position]
            position += 1
            points = []
            while position < len(tokens) and tokens[position] == "(":
                point, position = read_point(tokens, position, points[-1] if points else None, path, number)
                points.append(point)
            if keyword == "RECT":
                if len(points) != 2:
                    raise Unreadable(f"{path}:{number}: rectangle of {net.name} without two corners")
                points = [(min(points[0][0], points[1][0]), min(points[0][1], points[1][1])),
                          (max(points[0][0], points[1][0]), max(points[0][1], points[1][1]))]
            net.shapes.append(((layer,), (net.name, keyword, layer, shape, mask) + tuple(points)))
            shape, mask = "", ""
        elif keyword == "VIA":
            name = tokens[position]
            if name not in via_layers:
                raise Unreadable(f"{path}:{number}: via {name} is defined neither in the DEF nor in a LEF")
            position += 1
            orient = ""
            if tokens[position] in ORIENTS:
                orient = tokens[position]
                position += 1
            while position < len(tokens) and tokens[position] == "(":
                point, position = read_point(tokens, position, None, path, number)
                net.shapes.append((tuple(via_layers[name]), (net.name, name, orient, shape, mask, point)))
            shape, mask = "", ""
        elif keyword == "USE":
            net.use = tokens[position]
            position += 1
        else:
            position = skip_attribute(tokens, position)
    return net


SKIPPED = {"NETS", "PINS", "BLOCKAGES", "GROUPS", "REGIONS", "NONDEFAULTRULES", "SCANCHAINS", "FILLS", "STYLES",
           "PINPROPERTIES", "PROPERTYDEFINITIONS", "SLOTS", "VIARULES"}


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.vias = {}
        self.via_tokens = {}
        self.macros = {}
        self.supply = {}
        self.components = 0


def section_count(words, path, number):
    try:
        return int(words[1])
    except (IndexError, ValueError):
        raise Unreadable(f"{path}:{number}: no count on {words[0]}")


def read_statement(lines, words, path):
    statement = list(words)
    while statement[-1] != ";":
        number, line = next(lines, (None, None))
        if line is None:
            raise Unreadable(f"{path}: {statement[0]} not closed by ';'")
        statement.extend(tokens_of(line))
    return statement


def skip_section(lines, name, path):
    for number, line in lines:
        if line.startswith("END ") and line.split()[1:2] == [name]:
            return
    raise Unreadable(f"{path}: no END {name}, the file is cut short")


def read_components(lines, count, is_macro, path):
    # only macro statements are parsed in full, the other cells are counted
    macros = {}
    seen = 0
    statement = []
    start = 0
    for number, line in lines:
        if statement:
            statement.extend(tokens_of(line))
        else:
            words = line.split(None, 3)
            if not words or words[0] == "+":
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                if seen != count:
                    raise Unreadable(f"{path}:{number}: COMPONENTS declares {count}, holds {seen}")
                return macros
            if words[0] != "-" or len(words) < 3:
                raise Unreadable(f"{path}:{number}: unexpected '{words[0]}' in COMPONENTS")
            seen += 1
            if not is_macro(words[2]):
                continue
            statement = tokens_of(line)
            start = number
        if statement[-1] == ";":
            name, macro = parse_macro(statement, path, start)
            macros[name] = macro
            statement = []
    raise Unreadable(f"{path}: no END COMPONENTS, the file is cut short")


def read_section(lines, name, count, path):
    statements = []
    statement = []
    start = 0
    for number, line in lines:
        words = tokens_of(line)
        if not words:
            continue
        if not statement:
            if words[:2] == ["END", name]:
                if len(statements) != count:
                    raise Unreadable(f"{path}:{number}: {name} declares {count}, holds {len(statements)}")
                return statements
            if words[0] != "-" or len(words) < 2:
                raise Unreadable(f"{path}:{number}: unexpected '{words[0]}' in {name}")
            start = number
        statement.extend(words)
        if statement[-1] == ";":
            statements.append((statement, start))
            statement = []
    raise Unreadable(f"{path}: no END {name}, the file is cut short")


def read_def(path, is_macro, lef_vias):
    layout = Layout()
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    via_layers = dict(lef_vias)
    special = None
    ended = False
    components = False
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "COMPONENTS":
                layout.components = section_count(words, path, number)
                layout.macros = read_components(lines, layout.components, is_macro, path)
                components = True
            elif keyword == "VIAS":
                count = section_count(words, path, number)
                for statement, start in read_section(lines, keyword, count, path):
                    layout.vias[statement[1]] = via_definition(statement, path, start)
                    layout.via_tokens[statement[1]] = tuple(statement[2:])
            elif keyword == "SPECIALNETS":
                special = read_section(lines, keyword, section_count(words, path, number), path)
            elif keyword in SKIPPED:
                skip_section(lines, keyword, path)
            elif keyword == "UNITS":
                layout.units = " ".join(read_statement(lines, words, path)[1:-1])
            elif keyword == "DIEAREA":
                statement = read_statement(lines, tokens_of(line), path)
                points = []
                position = 1
                while statement[position] == "(":
                    point, position = read_point(statement, position, None, path, number)
                    points.append(point)
                if len(points) < 2 or statement[position] != ";":
                    raise Unreadable(f"{path}:{number}: bad DIEAREA")
                layout.die = tuple(points)
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
                break
    if not ended:
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    if layout.die is None:
        raise Unreadable(f"{path}: no DIEAREA")
    if not components:
        raise Unreadable(f"{path}: no COMPONENTS section")
    if special is None:
        raise Unreadable(f"{path}: no SPECIALNETS section")
    via_layers.update(layout.vias)
    for tokens, number in special:
        net = parse_supply(tokens, path, number, via_layers)
        if net.use in ("POWER", "GROUND"):
            layout.supply[net.name] = net
    if not layout.supply:
        raise Unreadable(f"{path}: no special net with USE POWER or USE GROUND")
    return layout


def in_scope(layers, top):
    for layer in layers:
        if layer not in LAYER_ORDER:
            raise Unreadable(f"unknown layer {layer}")
    return all(LAYER_ORDER.index(layer) <= top for layer in layers)


def supply_shapes(layout, top):
    shapes = collections.Counter()
    for net in layout.supply.values():
        for layers, key in net.shapes:
            if in_scope(layers, top):
                shapes[key] += 1
    return shapes


def describe_shape(key):
    text = []
    for item in key:
        if isinstance(item, tuple):
            text.append("( " + " ".join(str(value) for value in item) + " )")
        elif item != "":
            text.append(str(item))
    return " ".join(text)


def describe_place(macro):
    if macro["location"] is None:
        return macro["status"]
    x, y = macro["location"]
    return f"{macro['status']} ( {x} {y} ) {macro['orient']}"


class Report:
    def __init__(self):
        self.counts = collections.Counter()

    def fail(self, what, detail):
        self.counts[what] += 1
        if self.counts[what] <= LISTED:
            print(f"FAIL {what}: {detail}")

    def close(self):
        for what, count in sorted(self.counts.items()):
            if count > LISTED:
                print(f"FAIL {what}: {count - LISTED} more not listed ({count} in all)")
        return sum(self.counts.values())


def compare(start, final, top, report):
    if start.units != final.units:
        report.fail("units", f"{start.units} in the start, {final.units} in the final")
    if start.die != final.die:
        report.fail("die area", f"{describe_shape(start.die)} in the start, {describe_shape(final.die)} in the final")

    for name, macro in sorted(start.macros.items()):
        other = final.macros.get(name)
        if other is None:
            report.fail("macro missing", f"{name} ({macro['master']}) is not in the final")
            continue
        if other["master"] != macro["master"]:
            report.fail("macro master", f"{name} {macro['master']} in the start, {other['master']} in the final")
        if other["status"] != macro["status"]:
            report.fail("macro status", f"{name} {macro['status']} in the start, {other['status']} in the final")
        if other["location"] != macro["location"]:
            report.fail("macro moved", f"{name} from {describe_place(macro)} to {describe_place(other)}")
        if other["orient"] != macro["orient"]:
            report.fail("macro orientation", f"{name} {macro['orient']} in the start, {other['orient']} in the final")
    for name, macro in sorted(final.macros.items()):
        if name not in start.macros:
            report.fail("macro added", f"{name} ({macro['master']}) at {describe_place(macro)}")

    if sorted(start.supply) != sorted(final.supply):
        report.fail("supply nets", f"{' '.join(sorted(start.supply))} in the start, "
                                   f"{' '.join(sorted(final.supply))} in the final")
    start_shapes = supply_shapes(start, top)
    final_shapes = supply_shapes(final, top)
    for what, extra in (("supply shape removed", start_shapes - final_shapes),
                        ("supply shape added", final_shapes - start_shapes)):
        for key in sorted(extra, key=str):
            for _ in range(extra[key]):
                report.fail(what, describe_shape(key))

    # a via that keeps its name must keep its definition
    used = {key[1] for key in start_shapes if key[1] in start.vias}
    for name in sorted(used):
        if name in final.vias and final.via_tokens[name] != start.via_tokens[name]:
            report.fail("via definition", f"{name} differs between the start and the final")
    return sum(start_shapes.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--macro-masters", nargs="*", default=[])
    parser.add_argument("--top-layer", default="M7")
    arguments = parser.parse_args()

    try:
        if arguments.top_layer not in LAYER_ORDER:
            raise Unreadable(f"unknown top layer {arguments.top_layer}")
        top = LAYER_ORDER.index(arguments.top_layer)
        blocks, lef_vias = read_lef(arguments.lef)
        if not blocks and not arguments.macro_masters:
            raise Unreadable("no macro master: give a LEF with CLASS BLOCK macros or --macro-masters")
        known = {}

        def is_macro(master):
            if master not in known:
                known[master] = master in blocks or any(
                    fnmatch.fnmatchcase(master, pattern) for pattern in arguments.macro_masters)
            return known[master]

        start = read_def(arguments.start, is_macro, lef_vias)
        final = read_def(arguments.final, is_macro, lef_vias)
        if not start.macros:
            raise Unreadable(f"{arguments.start}: no macro among {start.components} components")
        report = Report()
        shapes = compare(start, final, top, report)
    except Unreadable as error:
        print(f"check_frozen: cannot check, {error}")
        sys.exit(2)
    except (IndexError, ValueError) as error:
        print(f"check_frozen: cannot check, a statement is cut short or malformed ({error})")
        sys.exit(2)

    failures = report.close()
    if failures:
        print(f"check_frozen: {failures} difference{'s' if failures > 1 else ''} of {arguments.final} "
              f"from {arguments.start}")
        sys.exit(1)
    print(f"check_frozen: {len(start.macros)} macros and {shapes} supply shapes on M1 to {arguments.top_layer} "
          f"unchanged")


if __name__ == "__main__":
    main()
