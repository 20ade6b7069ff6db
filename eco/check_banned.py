#!/usr/bin/env python3
import argparse
import re
import sys

KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'supply0', 'supply1', 'tri'}
INSTANCE = re.compile(r'^(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(')


class NetlistError(Exception):
    pass


def read_banned(path):
    banned = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) < 2:
                raise NetlistError(f'{path}: unreadable line "{line.strip()}"')
            banned[fields[0]] = fields[1]
    if not banned:
        raise NetlistError(f'{path}: no banned cells')
    return banned


def verilog_instances(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    instances = []
    modules = 0
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first in KEYWORDS or first.startswith('endmodule'):
            modules += first == 'module'
            # endmodule carries the next module's header with it
            rest = statement[len('endmodule'):].strip() if first == 'endmodule' else ''
            if rest and rest.split()[0] == 'module':
                modules += 1
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f'{path}: unreadable statement "{statement[:80]}"')
        instances.append((match.group(2), match.group(1)))
    if modules == 0:
        raise NetlistError(f'{path}: no module')
    return instances


def def_instances(path):
    instances = []
    declared = None
    inside = False
    statement = ''
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not inside:
                if words[:1] == ['COMPONENTS']:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ['END', 'COMPONENTS']:
                inside = False
                break
            statement += ' ' + line.strip()
            if statement.rstrip().endswith(';'):
                fields = statement.split()
                if fields[0] != '-' or len(fields) < 3:
                    raise NetlistError(f'{path}: unreadable component "{statement.strip()[:80]}"')
                instances.append((fields[1], fields[2]))
                statement = ''
    if declared is None:
        raise NetlistError(f'{path}: no COMPONENTS section')
    if inside or statement.strip():
        raise NetlistError(f'{path}: COMPONENTS section does not end')
    if len(instances) != declared:
        raise NetlistError(f'{path}: {len(instances)} components read, {declared} declared')
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist', help='Verilog netlist or DEF')
    parser.add_argument('--banned', default='build/eco/banned_cells.txt')
    args = parser.parse_args()
    try:
        banned = read_banned(args.banned)
        if args.netlist.endswith('.def'):
            instances = def_instances(args.netlist)
        else:
            instances = verilog_instances(args.netlist)
    except (OSError, ValueError, NetlistError) as error:
        print(f'check_banned: cannot check: {error}', file=sys.stderr)
        return 2
    if not instances:
        print(f'check_banned: cannot check: no instances in {args.netlist}', file=sys.stderr)
        return 2

    found = [(name, master) for name, master in instances if master in banned]
    for name, master in found:
        print(f'FAIL {name}: {master} is banned ({banned[master]})')
    kinds = {}
    for _, master in found:
        kinds[master] = kinds.get(master, 0) + 1
    for master, count in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f'banned {master}: {count}')
    verdict = 'FAIL' if found else 'PASS'
    print(f'check_banned: {verdict}, {len(found)} banned of {len(instances)} instances in {args.netlist}')
    return 1 if found else 0


if __name__ == '__main__':
    sys.exit(main())
