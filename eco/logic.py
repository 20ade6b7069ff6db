import itertools


def bit(index, position, count):
    return (index >> (count - 1 - position)) & 1


def depends_on(table, count):
    support = []
    for position in range(count):
        for index in range(len(table)):
            if not bit(index, position, count) and table[index] != table[index | (1 << (count - 1 - position))]:
                support.append(position)
                break
    return support


def positive_unate(table, count):
    for index in range(len(table)):
        for position in range(count):
            if not bit(index, position, count) and table[index] > table[index | (1 << (count - 1 - position))]:
                return False
    return True


def prime_implicants(table, count):
    # minimal true points of a monotone function, as sets of input positions
    true_sets = [frozenset(p for p in range(count) if bit(index, p, count))
                 for index in range(len(table)) if table[index]]
    return minimal(true_sets)


def minimal(sets):
    sets = sorted(set(sets), key=len)
    kept = []
    for candidate in sets:
        if not any(other <= candidate for other in kept):
            kept.append(candidate)
    return kept


def dual(implicants, variables):
    # minimal hitting sets, the prime implicants of the dual function
    hitting = []
    for size in range(1, len(variables) + 1):
        for subset in itertools.combinations(sorted(variables), size):
            chosen = frozenset(subset)
            if all(chosen & term for term in implicants) and not any(h <= chosen for h in hitting):
                hitting.append(chosen)
    return hitting


def components(implicants):
    groups = []
    for term in implicants:
        merged = set(term)
        rest = []
        for group in groups:
            if group & merged:
                merged |= group
            else:
                rest.append(group)
        groups = rest + [merged]
    return groups


def read_once(implicants):
    """Tree of ('var', p), ('and', [...]), ('or', [...]) for a monotone function, or None."""
    variables = set().union(*implicants)
    if len(implicants) == 1 and len(implicants[0]) == 1:
        return ('var', next(iter(implicants[0])))
    groups = components(implicants)
    if len(groups) > 1:
        children = []
        for group in sorted(groups, key=min):
            child = read_once([t for t in implicants if t <= group])
            if child is None:
                return None
            children.append(child)
        return ('or', children)
    clauses = dual(implicants, variables)
    groups = components(clauses)
    if len(groups) > 1:
        children = []
        for group in sorted(groups, key=min):
            child = read_once(dual([c for c in clauses if c <= group], group))
            if child is None:
                return None
            children.append(child)
        return ('and', children)
    return None


def classify(table, count):
    """Monotone structure of a single-output function: (inverted, implicants) or None."""
    for inverted in (False, True):
        values = tuple(1 - v for v in table) if inverted else table
        if positive_unate(values, count):
            return inverted, prime_implicants(values, count)
    return None


def is_and_or(implicants):
    # two levels at least: more than one product, and some product of two or more inputs
    return len(implicants) > 1 and any(len(term) > 1 for term in implicants)


def tree_text(tree, names):
    if tree[0] == 'var':
        return names[tree[1]]
    joiner = ' & ' if tree[0] == 'and' else ' | '
    return '(' + joiner.join(tree_text(child, names) for child in tree[1]) + ')'


def tree_table(tree, leaves):
    """Truth table of a tree over the given leaf keys, in that order."""
    count = len(leaves)
    position = {leaf: index for index, leaf in enumerate(leaves)}

    def value(node, index):
        if node[0] in ('var', 'cut'):
            return bit(index, position[node[1]], count)
        parts = [value(child, index) for child in node[1]]
        return int(all(parts)) if node[0] == 'and' else int(any(parts))

    return tuple(value(tree, index) for index in range(1 << count))
