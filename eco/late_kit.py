#!/usr/bin/env python3
import argparse
import os
import re
import sys

# capacitance scale of the late kit, by routing layer
SCALE = {'M1': 1.10, 'M2': 1.10, 'M3': 1.10, 'M4': 1.06, 'M5': 1.06, 'M6': 1.06, 'M7': 1.06}
# the estimate's wire values blend the layers each kind routes on: signals on M2 to M7
# take the larger factor, clocks (M4 to M7) the smaller
WIRE_SCALE = {'signal': 1.10, 'clock': 1.06}


class FormatError(Exception):
    pass


def scale_layer_rc(source):
    layer_rule = re.compile(r'^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$')
    via_rule = re.compile(r'^set_layer_rc -via (\S+) -resistance (\S+)\s*$')
    wire_rule = re.compile(r'^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)\s*$')
    lines = []
    seen = set()
    wires = set()
    for line_number, line in enumerate(open(source), 1):
        text = line.rstrip('\n')
        if not text.strip() or text.lstrip().startswith('#'):
            lines.append(text)
            continue
        match = layer_rule.match(text)
        if match:
            layer, resistance, capacitance = match.groups()
            if layer in seen:
                raise FormatError(f'{source}:{line_number}: {layer} given twice')
            seen.add(layer)
            factor = SCALE.get(layer, 1.0)
            value = float(capacitance) * factor
            lines.append(f'set_layer_rc -layer {layer} -resistance {resistance} -capacitance {value:.6E}')
            print(f'late_kit: {layer} capacitance {capacitance} -> {value:.6E} (x{factor:.2f})')
            continue
        match = wire_rule.match(text)
        if match:
            kind, resistance, capacitance = match.groups()
            wires.add(kind)
            value = float(capacitance) * WIRE_SCALE[kind]
            lines.append(f'set_wire_rc -{kind} -resistance {resistance} -capacitance {value:.6E}')
            print(f'late_kit: {kind} wire capacitance {capacitance} -> {value:.6E} (x{WIRE_SCALE[kind]:.2f})')
            continue
        if via_rule.match(text):
            lines.append(text)
            continue
        raise FormatError(f'{source}:{line_number}: unexpected line "{text}"')
    missing = sorted(set(SCALE) - seen)
    if missing:
        raise FormatError(f'{source}: no set_layer_rc for {" ".join(missing)}')
    if wires != set(WIRE_SCALE):
        raise FormatError(f'{source}: set_wire_rc for {sorted(wires)}, expected signal and clock')
    return lines


def routing_widths(tech_lef):
    widths = {}
    layer = None
    routing = False
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ['LAYER'] and len(words) == 2:
            layer, routing = words[1], False
        elif words[:2] == ['TYPE', 'ROUTING']:
            routing = True
        elif words[:1] == ['WIDTH'] and routing and layer not in widths:
            widths[layer] = float(words[1].rstrip(';'))
        elif words[:1] == ['END'] and len(words) == 2 and words[1] == layer:
            layer = None
    return widths


def scale_rules(source, tech_lef):
    """Scale the coupling and fringe columns of every capacitance table of M1 to M7."""
    header = re.compile(r'^Metal (\d+) (OVER|UNDER|DIAGUNDER|OVERUNDER|RESOVER)(?: (\d+))?(?: UNDER (\d+))?\s*$')
    width_line = re.compile(r'^WIDTH Table (\d+) entries:\s*(.*)$')
    dist_line = re.compile(r'^DIST count (\d+) width (\S+)\s*$')
    widths = routing_widths(tech_lef)
    lines = open(source).read().split('\n')
    if not lines[0].startswith('Extraction Rules for OpenRCX'):
        raise FormatError(f'{source}: first line is not the OpenRCX title')
    layer_count = None
    out = []
    metal = kind = None
    scaled = {}
    position = 0
    while position < len(lines):
        text = lines[position]
        position += 1
        stripped = text.strip()
        if position == 1 or not stripped or stripped in ('DIAGMODEL ON', 'DensityModel 0', 'END DensityModel 0') \
                or stripped.startswith('DensityRate '):
            out.append(text)
            continue
        if stripped.startswith('LayerCount '):
            layer_count = int(stripped.split()[1])
            out.append(text)
            continue
        match = header.match(stripped)
        if match:
            metal, kind = int(match.group(1)), match.group(2)
            if layer_count is None or not 1 <= metal <= layer_count:
                raise FormatError(f'{source}:{position}: Metal {metal} outside LayerCount')
            out.append(text)
            continue
        match = width_line.match(stripped)
        if match:
            entries = [float(w) for w in match.group(2).split()]
            if len(entries) != int(match.group(1)):
                raise FormatError(f'{source}:{position}: width table count does not match')
            name = f'M{metal}'
            if entries and name in widths and abs(min(entries) - widths[name]) > 1e-9:
                raise FormatError(f'{source}:{position}: Metal {metal} width {min(entries)} is not the '
                                  f'LEF width of {name} ({widths[name]}), so the layer numbers do not match')
            out.append(text)
            continue
        match = dist_line.match(stripped)
        if match:
            if metal is None:
                raise FormatError(f'{source}:{position}: DIST table outside a Metal section')
            count = int(match.group(1))
            out.append(text)
            factor = SCALE.get(f'M{metal}', 1.0)
            for _ in range(count):
                row = lines[position].split()
                position += 1
                if len(row) != 4:
                    raise FormatError(f'{source}:{position}: expected 4 numbers, read "{" ".join(row)}"')
                values = [float(v) for v in row]
                # resistance tables key on two spacings and hold no capacitance
                if kind == 'RESOVER':
                    out.append(lines[position - 1])
                    continue
                if factor != 1.0:
                    row = [row[0], f'{values[1] * factor:.6g}', f'{values[2] * factor:.6g}', row[3]]
                    scaled[f'M{metal}'] = scaled.get(f'M{metal}', 0) + 1
                out.append(' '.join(row))
            if lines[position].strip() != 'END DIST':
                raise FormatError(f'{source}:{position + 1}: table of {count} rows does not end there')
            out.append(lines[position])
            position += 1
            continue
        raise FormatError(f'{source}:{position}: unexpected line "{stripped}"')
    if layer_count is None:
        raise FormatError(f'{source}: no LayerCount')
    missing = sorted(set(SCALE) - set(scaled))
    if missing:
        raise FormatError(f'{source}: no capacitance rows for {" ".join(missing)}')
    for layer in sorted(scaled):
        print(f'late_kit: {layer} rules, {scaled[layer]} rows scaled x{SCALE[layer]:.2f}')
    return out


def main():
    parser = argparse.ArgumentParser()
    platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7')
    parser.add_argument('--platform', default=platform)
    parser.add_argument('--out', default='build/eco')
    args = parser.parse_args()
    try:
        layer_rc = scale_layer_rc(os.path.join(args.platform, 'setRC.tcl'))
        rules = scale_rules(os.path.join(args.platform, 'rcx_patterns.rules'),
                            os.path.join(args.platform, 'lef/asap7_tech_1x_201209.lef'))
    except (OSError, ValueError, IndexError, FormatError) as error:
        print(f'late_kit: {error}', file=sys.stderr)
        return 1
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'setRC.tcl'), 'w') as stream:
        stream.write('# written by eco/late_kit.py from the platform setRC.tcl\n')
        stream.write('\n'.join(layer_rc) + '\n')
    with open(os.path.join(args.out, 'rcx_patterns.rules'), 'w') as stream:
        stream.write('\n'.join(rules))
    return 0


if __name__ == '__main__':
    sys.exit(main())
