#!/usr/bin/env python3
import argparse
import glob
import itertools
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import logic  # noqa: E402

FLAVOURS = {'LVT': 'L', 'SLVT': 'SL'}
GROUPS = ['SEQ', 'INVBUF', 'AO', 'OA', 'SIMPLE']
MIN_INPUTS = 5
DRIVE = re.compile(r'x(\d+(?:p\d+)?|p\d+)(?:f|DC)?_ASAP7_75t_(L|SL)$')


def drive_of(name):
    match = DRIVE.search(name)
    if not match:
        return None
    text = match.group(1)
    return float(('0' + text if text.startswith('p') else text).replace('p', '.'))


def flavour_of(cell):
    match = re.search(r'_(LVT|SLVT)_', cell.library)
    if not match:
        raise liberty.LibertyError(f'library {cell.library} names no Vt')
    vt = match.group(1)
    if not cell.name.endswith('_ASAP7_75t_' + FLAVOURS[vt]):
        raise liberty.LibertyError(f'{cell.name} does not end in the suffix of {cell.library}')
    return vt


def lef_widths(paths):
    widths = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ['MACRO']:
                    name = words[1]
                elif words[:1] == ['SIZE'] and name:
                    widths[name] = float(words[1])
    return widths


def same_function(first, second):
    if first.inputs != second.inputs or sorted(first.outputs) != sorted(second.outputs):
        return False
    if first.sequential or second.sequential:
        return first.sequential == second.sequential and first.outputs == second.outputs
    return all(first.truth_table(pin) == second.truth_table(pin, first.inputs) for pin in first.outputs)


def classify_cell(cell):
    """Reasons for which the cell is banned, and the compound's structure if it is one."""
    reasons = []
    structure = None
    if not cell.sequential and len(cell.outputs) == 1 and all(cell.outputs.values()):
        pin, function = next(iter(cell.outputs.items()))
        table = liberty.truth_table(function, cell.inputs)
        count = len(cell.inputs)
        support = logic.depends_on(table, count)
        found = logic.classify(table, count)
        if found and len(support) == count:
            inverted, implicants = found
            if logic.is_and_or(implicants) and count >= MIN_INPUTS:
                tree = logic.read_once(implicants)
                kind = 'AND-OR' if tree and tree[0] == 'or' else 'OR-AND' if tree else 'AND-OR'
                text = logic.tree_text(tree, cell.inputs) if tree else 'not read-once'
                reasons.append(f'{kind} compound, {count} inputs, {"!" if inverted else ""}{text}')
                structure = {'inverted': inverted, 'tree': tree, 'output': pin}
    if cell.vt == 'SLVT' and drive_of(cell.name) == 1.0:
        reasons.append('x1 drive SLVT')
    return reasons, structure


def build_index(cells):
    # every allowed single-output combinational cell, under each order of its inputs
    index = {}
    for cell in cells:
        if cell.banned or cell.sequential or len(cell.outputs) != 1 or not 1 <= len(cell.inputs) <= 5:
            continue
        pin = next(iter(cell.outputs))
        if not cell.outputs[pin]:
            continue
        for order in itertools.permutations(cell.inputs):
            table = cell.truth_table(pin, list(order))
            index.setdefault((len(order), table), []).append((cell, order))
    return index


def variants(node, limit=4000):
    if node[0] == 'var':
        return [node]
    choices = [variants(child, limit) for child in node[1]]
    result = []
    for children in itertools.product(*choices):
        children = list(children)
        result.append((node[0], children))
        for size in range(2, len(children)):
            for group in itertools.combinations(range(len(children)), size):
                nested = (node[0], [children[i] for i in group])
                rest = [children[i] for i in range(len(children)) if i not in group]
                result.append((node[0], [nested] + rest))
        if len(result) > limit:
            break
    return result


def internal_paths(node, path=()):
    found = []
    if node[0] != 'var':
        if path:
            found.append(path)
        for number, child in enumerate(node[1]):
            found.extend(internal_paths(child, path + (number,)))
    return found


def piece(node, path, cuts):
    """Piece rooted at path: cut nodes below it become leaves."""
    if node[0] == 'var':
        return ('var', ('in', node[1])), [('in', node[1])]
    children = []
    leaves = []
    for number, child in enumerate(node[1]):
        child_path = path + (number,)
        if child_path in cuts:
            children.append(('cut', ('cut', child_path)))
            leaves.append(('cut', child_path))
        else:
            sub, sub_leaves = piece(child, child_path, cuts)
            children.append(sub)
            leaves.extend(sub_leaves)
    return (node[0], children), leaves


def node_at(tree, path):
    for number in path:
        tree = tree[1][number]
    return tree


def match_piece(index, shape, leaves, inverted):
    if len(leaves) > 5:
        return []
    table = logic.tree_table(shape, leaves)
    if inverted:
        table = tuple(1 - v for v in table)
    return index.get((len(leaves), table), [])


DECOMPOSED = {}


def decompose(structure, index, inverter_found):
    key = (structure['inverted'], repr(structure['tree']))
    if key not in DECOMPOSED:
        DECOMPOSED[key] = search(structure, index, inverter_found)
    return DECOMPOSED[key]


def leaf_paths(node, path=()):
    if node[0] == 'var':
        return {node[1]: path}
    found = {}
    for number, child in enumerate(node[1]):
        found.update(leaf_paths(child, path + (number,)))
    return found


def search(structure, index, inverter_found):
    """Decompositions of the fewest cells, one for each set of input depths, smallest first."""
    fewest = None
    found = {}
    for tree in variants(structure['tree']):
        paths = internal_paths(tree)
        leaves_at = leaf_paths(tree)
        for size in range(0, len(paths) + 1):
            if fewest is not None and size + 1 > fewest:
                break
            for cuts in itertools.combinations(paths, size):
                cuts = set(cuts)
                pieces = []
                ok = True
                extra = 0
                for path in [()] + sorted(cuts, key=len, reverse=True):
                    shape, leaves = piece(node_at(tree, path), path, cuts)
                    if path == ():
                        matches = match_piece(index, shape, leaves, structure['inverted'])
                        if not matches and structure['inverted'] and inverter_found:
                            matches = match_piece(index, shape, leaves, False)
                            extra = 1 if matches else 0
                    else:
                        matches = match_piece(index, shape, leaves, False)
                    if not matches:
                        ok = False
                        break
                    pieces.append({'path': path, 'leaves': leaves, 'matches': matches})
                if not ok:
                    continue
                cells = len(pieces) + extra
                if fewest is not None and cells > fewest:
                    continue
                if fewest is None or cells < fewest:
                    fewest = cells
                    found = {}
                # cells between an input and the output
                depths = tuple(1 + extra + sum(1 for cut in cuts if leaves_at[position][:len(cut)] == cut)
                               for position in sorted(leaves_at))
                area = sum(min(c.area for c, _ in p['matches']) for p in pieces)
                if depths not in found or area < found[depths]['area']:
                    found[depths] = {'cells': cells, 'area': area, 'pieces': pieces, 'inverter': bool(extra),
                                     'tree': tree, 'depths': depths}
    solutions = sorted(found.values(), key=lambda s: (s['area'], s['depths']))
    kept = []
    for solution in solutions:
        if not any(all(a <= b for a, b in zip(other['depths'], solution['depths'])) for other in kept):
            kept.append(solution)
    return kept


def leaf_name(leaf, inputs, names):
    kind, key = leaf
    return inputs[key] if kind == 'in' else names[key]


def family(cell):
    return re.sub(r'x(\d+(p\d+)?|p\d+)(f|DC)?_ASAP7_75t_(L|SL)$', '', cell.name)


def choose(matches, vt, drive, dont_use):
    """Same Vt first, then the drive nearest the one given, larger before smaller."""
    def key(item):
        cell, _ = item
        cell_drive = drive_of(cell.name) or 1.0
        barred = any(re.fullmatch(p.replace('*', '.*'), cell.name) for p in dont_use)
        return (barred, cell.vt != vt, abs(math.log(cell_drive / drive)), -cell_drive, cell.area)
    return min(matches, key=key)


def realize(solution, cell, drive, inverters, dont_use):
    """Cells and nets of one decomposition, inner nets n0, n1 and so on."""
    names = {}
    pieces = []
    for number, item in enumerate(reversed(solution['pieces'])):
        if item['path'] != ():
            names[item['path']] = f'n{number}'
    for item in reversed(solution['pieces']):
        target_drive = drive if item['path'] == () else 1.0
        chosen, order = choose(item['matches'], cell.vt, target_drive, dont_use)
        pins = {pin: leaf_name(leaf, cell.inputs, names) for pin, leaf in zip(order, item['leaves'])}
        output = names.get(item['path'], cell.structure['output'])
        pieces.append({'cell': chosen.name, 'family': family(chosen), 'output': output,
                       'out_pin': next(iter(chosen.outputs)), 'pins': pins,
                       'choices': sorted({c.name for c, _ in item['matches']})})
    if solution['inverter']:
        inverter = choose([(c, tuple(c.inputs)) for c in inverters], cell.vt, drive, dont_use)[0]
        pieces[-1]['output'] = 'n_inv'
        pieces.append({'cell': inverter.name, 'family': 'INV', 'output': cell.structure['output'],
                       'out_pin': next(iter(inverter.outputs)),
                       'pins': {inverter.inputs[0]: 'n_inv'}, 'choices': [inverter.name]})
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib-dir', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                          'platforms/asap7/lib/NLDM'))
    parser.add_argument('--lef-dir', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                          'platforms/asap7/lef'))
    parser.add_argument('--out', default='build/eco')
    parser.add_argument('--dont-use', default='*x1p*_ASAP7* *xp*_ASAP7*')
    args = parser.parse_args()

    # liberty of the flavours in use, slow corner
    cells = []
    for vt in FLAVOURS:
        for group in GROUPS:
            paths = glob.glob(os.path.join(args.lib_dir, f'asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*'))
            if len(paths) != 1:
                print(f'ban_list: expected one {group} {vt} SS library, found {len(paths)}', file=sys.stderr)
                return 1
            cells.extend(liberty.read_liberty(paths[0]))
    by_name = {}
    for cell in cells:
        cell.vt = flavour_of(cell)
        if cell.name in by_name:
            print(f'ban_list: {cell.name} is in two libraries', file=sys.stderr)
            return 1
        by_name[cell.name] = cell
    widths = lef_widths(sorted(glob.glob(os.path.join(args.lef_dir, 'asap7sc7p5t_28_*L_1x_*.lef'))))

    # classification
    for cell in cells:
        cell.reasons, cell.structure = classify_cell(cell)
        cell.banned = bool(cell.reasons)
    index = build_index(cells)
    dont_use = args.dont_use.split()
    inverters = [c for c in cells if not c.banned and family(c) == 'INV']

    plan = {}
    lines = []
    rules = []
    for cell in sorted((c for c in cells if c.banned), key=lambda c: c.name):
        entry = {'reasons': cell.reasons, 'vt': cell.vt, 'drive': drive_of(cell.name),
                 'width': widths.get(cell.name), 'area': cell.area}
        if cell.structure:
            twins = [c for c in cells if c is not cell and same_function(c, cell)]
            entry['same_function'] = {c.name: ('banned' if c.banned else 'allowed') for c in twins}
            if any(not c.banned for c in twins):
                print(f'ban_list: {cell.name} has an allowed twin, which the rule forbids', file=sys.stderr)
                return 1
            if cell.structure['tree'] is None:
                print(f'ban_list: {cell.name} is not read-once and has no decomposition', file=sys.stderr)
                return 1
            solutions = decompose(cell.structure, index, bool(inverters))
            if not solutions:
                print(f'ban_list: no decomposition of {cell.name} into allowed cells', file=sys.stderr)
                return 1
            entry['kind'] = 'remap'
            entry['alternatives'] = []
            for solution in solutions:
                pieces = realize(solution, cell, entry['drive'] or 1.0, inverters, dont_use)
                depths = dict(zip(cell.inputs, solution['depths']))
                entry['alternatives'].append({'pieces': pieces, 'depths': depths,
                                              'area': sum(by_name[p['cell']].area for p in pieces)})
                rule = ' ; '.join(f"{p['output']} = {p['family']}({', '.join(p['pins'][k] for k in sorted(p['pins']))})"
                                  for p in pieces)
                levels = ' '.join(f'{pin}:{depth}' for pin, depth in depths.items())
                rules.append(f'{cell.name}\t{rule}\t{levels}')
                if len(entry['alternatives']) == 1:
                    replacement = rule
        else:
            base = cell.name[:-len('_ASAP7_75t_SL')]
            twin = by_name.get(base + '_ASAP7_75t_L')
            stronger = by_name.get(re.sub(r'x1(f?)$', r'x2\1', base) + '_ASAP7_75t_SL')
            options = {}
            if twin and not twin.banned and same_function(twin, cell):
                options['lvt'] = twin.name
            if stronger and not stronger.banned and same_function(stronger, cell):
                options['slvt_x2'] = stronger.name
                options['slvt_x2_fits'] = widths.get(stronger.name) == widths.get(cell.name)
            if 'lvt' not in options:
                print(f'ban_list: {cell.name} has no allowed LVT twin', file=sys.stderr)
                return 1
            entry['kind'] = 'swap'
            entry.update(options)
            replacement = options['lvt']
            if 'slvt_x2' in options:
                fit = 'same width' if options['slvt_x2_fits'] else 'wider'
                replacement += f", {options['slvt_x2']} ({fit})"
        plan[cell.name] = entry
        lines.append(f"{cell.name}\t{'; '.join(cell.reasons)}\t{replacement}")

    # outputs
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'banned_cells.txt'), 'w') as stream:
        stream.write('# written by eco/ban_list.py: cell, reason, allowed replacements\n')
        stream.write('\n'.join(lines) + '\n')
    with open(os.path.join(args.out, 'decomposition.txt'), 'w') as stream:
        stream.write('# written by eco/ban_list.py: banned compound, allowed cells that compute it, cells from each input\n')
        stream.write('\n'.join(rules) + '\n')
    with open(os.path.join(args.out, 'ban_list.json'), 'w') as stream:
        json.dump(plan, stream, indent=1, sort_keys=True)
    with open(os.path.join(args.out, 'swap_plan.tcl'), 'w') as stream:
        stream.write('# written by eco/ban_list.py from build/eco/ban_list.json\n')
        for name, entry in plan.items():
            if entry['kind'] == 'swap':
                stream.write(f"dict set swap_plan {name} [list swap {entry['lvt']} {entry.get('slvt_x2', '')}]\n")
            else:
                # each alternative: input depths, then pieces of cell, output pin, output net and input nets
                alternatives = []
                for alternative in entry['alternatives']:
                    depths = ' '.join(f'{k} {v}' for k, v in alternative['depths'].items())
                    pieces = ' '.join('{' + f"{p['cell']} {p['out_pin']} {p['output']} {{" +
                                      ' '.join(f'{k} {v}' for k, v in sorted(p['pins'].items())) + '}}'
                                      for p in alternative['pieces'])
                    alternatives.append(f'{{{{{depths}}} {{{pieces}}}}}')
                stream.write(f"dict set swap_plan {name} [list remap {{{' '.join(alternatives)}}}]\n")

    compound = sum(1 for e in plan.values() if e['kind'] == 'remap')
    both = sum(1 for e in plan.values() if e['kind'] == 'remap' and len(e['reasons']) > 1)
    swaps = sum(1 for e in plan.values() if e['kind'] == 'swap')
    print(f'ban_list: {len(plan)} banned of {len(cells)} cells: {compound} compound '
          f'({both} of them also x1 SLVT), {swaps} x1 SLVT')
    return 0


if __name__ == '__main__':
    sys.exit(main())
