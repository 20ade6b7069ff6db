OM_IS_MATCH = 0
OM_IS_REP = 12
OM_IS_REP_G0 = 24
OM_IS_REP_G1 = 36
OM_IS_REP_G2 = 48
OM_IS_REP0_LONG = 60
OM_SLOT = 72
OM_SPECIAL = 328
OM_ALIGN = 442
OM_LEN = 458
OM_REP_LEN = 732
OM_TOTAL = 1006

LC_CHOICE = 0
LC_CHOICE2 = 1
LC_LOW = 2
LC_MID = 10
LC_HIGH = 18

LIT_SIZE = 0x300
PROB_INIT = 1024
MATCH_LEN_MIN = 2
END_POS_MODEL_INDEX = 14
ALIGN_BITS = 4


def lit_context(prev):
    return prev >> 6


def next_state_literal(s):
    if s < 4:
        return 0
    if s < 10:
        return s - 3
    return s - 6


def next_state_match(s):
    return 7 if s < 7 else 10


def next_state_rep(s):
    return 8 if s < 7 else 11


def next_state_shortrep(s):
    return 9 if s < 7 else 11


def dist_slot(d):
    if d < 4:
        return d
    top = d.bit_length() - 1
    return 2 * top + ((d >> (top - 1)) & 1)


def slot_base(slot):
    footer_bits = (slot >> 1) - 1
    return (2 | (slot & 1)) << footer_bits, footer_bits


# paths are (index, bit) pairs in coding order. literal paths index the
# 4 x 768 literal model and all others the other model.

def literal_path(literal, prev, match_byte=None):
    base = LIT_SIZE * lit_context(prev)
    path = []
    symbol = literal | 0x100
    if match_byte is None:
        while symbol < 0x10000:
            path.append((base + (symbol >> 8), (symbol >> 7) & 1))
            symbol <<= 1
        return path
    offs = 0x100
    mbyte = match_byte
    while symbol < 0x10000:
        mbyte <<= 1
        path.append((base + offs + (mbyte & offs) + (symbol >> 8), (symbol >> 7) & 1))
        symbol <<= 1
        offs &= ~(mbyte ^ symbol)
    return path


def tree_path(base, bits, value):
    path = []
    m = 1
    for i in range(bits - 1, -1, -1):
        bit = (value >> i) & 1
        path.append((base + m, bit))
        m = (m << 1) | bit
    return path


def reverse_tree_path(base, bits, value):
    path = []
    m = 1
    for _ in range(bits):
        bit = value & 1
        value >>= 1
        path.append((base + m, bit))
        m = (m << 1) | bit
    return path


def length_path(coder, length):
    value = length - MATCH_LEN_MIN
    if value < 8:
        return [(coder + LC_CHOICE, 0)] + tree_path(coder + LC_LOW, 3, value)
    if value < 16:
        return [(coder + LC_CHOICE, 1), (coder + LC_CHOICE2, 0)] + tree_path(coder + LC_MID, 3, value - 8)
    return [(coder + LC_CHOICE, 1), (coder + LC_CHOICE2, 1)] + tree_path(coder + LC_HIGH, 8, value - 16)


def slot_path(length_class, slot):
    return tree_path(OM_SLOT + 64 * length_class, 6, slot)


def special_path(d):
    slot = dist_slot(d)
    base, footer_bits = slot_base(slot)
    return reverse_tree_path(OM_SPECIAL + base - slot - 1, footer_bits, d - base)


def align_path(value):
    return reverse_tree_path(OM_ALIGN, ALIGN_BITS, value)


def direct_bits(d):
    # value and count of the direct bits of a slot >= 14 distance
    slot = dist_slot(d)
    base, footer_bits = slot_base(slot)
    count = footer_bits - ALIGN_BITS
    return (d - base) >> ALIGN_BITS, count


def state_path(kind, s, rep_index=0):
    if kind == "lit":
        return [(OM_IS_MATCH + s, 0)]
    if kind == "match":
        return [(OM_IS_MATCH + s, 1), (OM_IS_REP + s, 0)]
    head = [(OM_IS_MATCH + s, 1), (OM_IS_REP + s, 1)]
    if kind == "shortrep":
        return head + [(OM_IS_REP_G0 + s, 0), (OM_IS_REP0_LONG + s, 0)]
    if rep_index == 0:
        return head + [(OM_IS_REP_G0 + s, 0), (OM_IS_REP0_LONG + s, 1)]
    if rep_index == 1:
        return head + [(OM_IS_REP_G0 + s, 1), (OM_IS_REP_G1 + s, 0)]
    return head + [(OM_IS_REP_G0 + s, 1), (OM_IS_REP_G1 + s, 1), (OM_IS_REP_G2 + s, rep_index - 2)]
