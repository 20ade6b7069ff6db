import gzip
import itertools
import re


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.area = None
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.tables = {}

    def truth_table(self, output, order=None):
        key = (output, tuple(order or self.inputs))
        if key not in self.tables:
            self.tables[key] = truth_table(self.outputs[output], list(key[1]))
        return self.tables[key]


CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
STATE = re.compile(r'^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"\s*;')
AREA = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)\s*;')
LIBRARY = re.compile(r'^\s*library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')


def read_liberty(path):
    opener = gzip.open if path.endswith('.gz') else open
    cells = []
    library = None
    depth = 0
    cell = None
    pin = None
    pin_depth = None
    with opener(path, 'rt') as stream:
        for number, line in enumerate(stream, 1):
            text = line.split('/*')[0] if '*/' not in line else re.sub(r'/\*.*?\*/', '', line)
            if depth == 0:
                match = LIBRARY.match(text)
                if match:
                    library = match.group(1)
            elif depth == 1:
                match = CELL.match(text)
                if match:
                    cell = Cell(match.group(1), library)
                    cells.append(cell)
            elif cell is not None and depth == 2:
                match = PIN.match(text)
                if match:
                    pin = [match.group(1), None, None]
                    pin_depth = depth + 1
                elif STATE.match(text):
                    cell.sequential = True
                else:
                    match = AREA.match(text)
                    if match:
                        cell.area = float(match.group(1))
            elif pin is not None and depth == pin_depth:
                match = DIRECTION.match(text)
                if match:
                    pin[1] = match.group(1)
                match = FUNCTION.match(text)
                if match:
                    pin[2] = match.group(1)
            depth += text.count('{') - text.count('}')
            if depth < 0:
                raise LibertyError(f'{path}:{number}: unbalanced braces')
            if pin is not None and depth < pin_depth:
                name, direction, function = pin
                if direction == 'input':
                    cell.inputs.append(name)
                elif direction == 'output':
                    cell.outputs[name] = function
                elif direction is None:
                    raise LibertyError(f'{path}:{number}: pin {cell.name}/{name} has no direction')
                pin = None
            if cell is not None and depth < 2:
                cell = None
    if depth != 0:
        raise LibertyError(f'{path}: unbalanced braces at the end')
    if library is None or not cells:
        raise LibertyError(f'{path}: no library or no cells')
    return cells


# liberty boolean expressions: ! and ' bind tightest, then ^, then & * and juxtaposition, then | +
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise LibertyError(f'cannot read function "{text}" at {position}')
        name, constant, symbol = match.groups()
        position = match.end()
        if name:
            tokens.append(('name', name))
        elif constant:
            tokens.append(('const', int(constant)))
        elif symbol in '!\'^&*|+()':
            tokens.append(('op', symbol))
        elif symbol.strip():
            raise LibertyError(f'unknown symbol "{symbol}" in function "{text}"')
    return tokens


def parse_function(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in (('op', '|'), ('op', '+')):
            take()
            node = ('or', [node, parse_and()])
        return node

    def starts_factor(token):
        return token is not None and (token[0] in ('name', 'const') or token in (('op', '!'), ('op', '(')))

    def parse_and():
        node = parse_xor()
        while True:
            token = peek()
            if token in (('op', '&'), ('op', '*')):
                take()
                node = ('and', [node, parse_xor()])
            elif starts_factor(token):
                node = ('and', [node, parse_xor()])
            else:
                return node

    def parse_xor():
        node = parse_unary()
        while peek() == ('op', '^'):
            take()
            node = ('xor', [node, parse_unary()])
        return node

    def parse_unary():
        token = take() if peek() is not None else None
        if token is None:
            raise LibertyError(f'function "{text}" ends early')
        if token == ('op', '!'):
            node = ('not', [parse_unary()])
        elif token == ('op', '('):
            node = parse_or()
            if take() != ('op', ')'):
                raise LibertyError(f'unbalanced parentheses in "{text}"')
        elif token[0] == 'name':
            node = ('var', token[1])
        elif token[0] == 'const':
            node = ('const', token[1])
        else:
            raise LibertyError(f'unexpected "{token[1]}" in "{text}"')
        while peek() == ('op', "'"):
            take()
            node = ('not', [node])
        return node

    tree = parse_or()
    if position != len(tokens):
        raise LibertyError(f'trailing tokens in function "{text}"')
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'var':
        if tree[1] not in values:
            raise LibertyError(f'function names {tree[1]}, which is no input')
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - evaluate(tree[1][0], values)
    parts = [evaluate(child, values) for child in tree[1]]
    if kind == 'and':
        return int(all(parts))
    if kind == 'or':
        return int(any(parts))
    if kind == 'xor':
        return parts[0] ^ parts[1]
    raise LibertyError(f'unknown node {kind}')


def truth_table(function, inputs):
    tree = parse_function(function)
    table = []
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        table.append(evaluate(tree, dict(zip(inputs, bits))))
    return tuple(table)
