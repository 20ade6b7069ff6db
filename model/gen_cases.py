#!/usr/bin/env python3
import contextlib
import pathlib
import random
import types

import lze_model
import lzma_paths as lp
import prices
from gen_logp import bit_price
from lze_model import FREE_LAG, STEPPED_LAG, WINDOW, Node, Trace, encode_stream, literal_prices
from beat import Beat
from matchfinder import beats_from_bytes, match_length
from range_coder import Decision, StreamCoder

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
WORKLOAD_SIZE = 8192
SETTLED_LEAD = 10
SETTLED_LAG = 3
LETTERS = "etaoinshrdlucmfwypvbgk"
NOISE = "ABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789"


def text_data(rng, size, vocab_size=300, phrase_count=80, phrase_rate=0.5, noise=0.02, max_words=6):
    # words of a small vocabulary, repeated phrases and stray characters
    vocab = ["".join(rng.choice(LETTERS) for _ in range(rng.randint(2, 9))) for _ in range(vocab_size)]
    weights = [1.0 / (k + 1) for k in range(vocab_size)]
    phrases = [" ".join(rng.choices(vocab, weights, k=rng.randint(2, max_words))) for _ in range(phrase_count)]
    pieces = []
    count = 0
    while count < size:
        if rng.random() < phrase_rate:
            piece = rng.choice(phrases)
        else:
            piece = rng.choices(vocab, weights)[0]
        piece = "".join(c if rng.random() > noise else rng.choice(NOISE) for c in piece)
        piece += rng.choice("    ,.\n")
        pieces.append(piece)
        count += len(piece)
    return "".join(pieces).encode()[:size]


def chunk_data(rng, size):
    # a few short chunks repeated in random order with stray bytes
    chunks = ["".join(rng.choice("abcdefgh") for _ in range(rng.randint(2, 6))) for _ in range(3)]
    out = ""
    while len(out) < size:
        out += rng.choice(chunks) if rng.random() < 0.7 else rng.choice("xyz#")
    return out[:size].encode()


def run(data, lag=FREE_LAG):
    beats = data if isinstance(data, list) else beats_from_bytes(data)
    trace = Trace()
    result = encode_stream(beats, keep_decisions=True, trace=trace, lag=lag)
    result.beats = beats
    result.trace = trace
    return result


def placed(result):
    # decisions with their start position
    pos = 0
    for window in result.decisions:
        for decision in window:
            yield pos, decision
            pos += decision.length


def has_literal_pairs(result):
    items = [d for _, d in placed(result)]
    pairs = list(zip(items, items[1:]))
    kinds = [(a.kind, b.kind) for a, b in pairs]
    same_context = any(a.kind == b.kind == "lit" and a.prev >> 6 == b.prev >> 6 for a, b in pairs)
    return same_context and ("match", "match") in kinds and ("rep", "rep") in kinds


def is_abcabc(result):
    pos, last = list(placed(result))[-1]
    return last.kind == "match" and last.length == result.beats[pos].cand0_len and pos + last.length == result.positions


def has_rep1_full(result):
    for pos, d in placed(result):
        if d.kind != "rep" or d.rep_index != 1:
            continue
        beat = result.beats[pos]
        lengths = [beat.rep0_len, beat.rep1_len, beat.cand0_len, beat.cand1_len]
        end = pos + d.length
        r0_start = rep_before(result.beats, pos)
        if d.length == lengths[d.q] and end < result.positions and r0_start != d.dist:
            return True
    return False


def rep_before(beats, pos):
    r0 = 0
    for beat in beats[:pos]:
        if beat.cand0_len >= 2 and beat.cand0_dist != r0:
            r0 = beat.cand0_dist
    return r0


def ends_in_match(result):
    return list(placed(result))[-1][1].kind == "match"


def ends_in_short_rep(result):
    # a short rep of length 1 at the last position, offered only because
    # the stream ends there
    pos, last = list(placed(result))[-1]
    beat = result.beats[pos]
    r0_end = rep_before(result.beats, pos + 1)
    lengths = [beat.rep0_len, beat.rep1_len, beat.cand0_len, beat.cand1_len]
    return last.kind == "shortrep" and lengths[last.q] == 1 and r0_end != last.dist


def has_literal_takeover(result):
    return any(new.kind == "lit" and old.kind == "match" for _, _, new, old in result.trace.replaced)


def order_tie(first_q):
    # two distances tie for a node on the path and q = first_q keeps it
    # against q = first_q + 1
    def predicate(result):
        chosen = {id(d) for _, d in placed(result)}
        return any(id(kept) in chosen and kept.dist != offered.dist and kept.q == first_q
                   and offered.q == first_q + 1 for _, _, kept, offered in result.trace.ties)
    return predicate


def has_short_rep_of_two(result):
    # short rep with Ls >= 2 where the next node's R0 differs from rep 0
    for pos, d in placed(result):
        if d.kind != "shortrep" or pos + 1 >= result.positions:
            continue
        beat = result.beats[pos]
        lengths = [beat.rep0_len, beat.rep1_len, beat.cand0_len, beat.cand1_len]
        if lengths[d.q] >= 2 and rep_before(result.beats, pos + 1) != d.dist:
            return True
    return False


def uses_rep_lengths(result):
    return any(d.kind == "rep" and d.q == 1 for _, d in placed(result)) and any(d.q == 0 for _, d in placed(result))


def decision_kinds(decision, state):
    length_range = "low" if decision.length < 10 else "mid" if decision.length < 18 else "high"
    if decision.kind == "lit":
        return {"matched" if state >= 7 else "plain"} | ({"matched high"} if state >= 10 else set())
    if decision.kind == "rep":
        return {f"rep{decision.rep_index}", "rep len " + length_range}
    if decision.kind == "match":
        slot = lp.dist_slot(decision.dist)
        where = "special" if 4 <= slot < lp.END_POS_MODEL_INDEX else "far" if slot > 14 else "near"
        return {where, f"slot {slot}", "len " + length_range}
    return {"shortrep"}


def next_state(decision, state):
    if decision.kind == "lit":
        return lp.next_state_literal(state)
    if decision.kind == "match":
        return lp.next_state_match(state)
    if decision.kind == "rep":
        return lp.next_state_rep(state)
    return lp.next_state_shortrep(state)


def stepped_kinds(result):
    # decision kinds from window 1 on, where the models have moved
    state = 0
    kinds = set()
    for index, window in enumerate(result.decisions):
        for decision in window:
            if index > 0:
                kinds |= decision_kinds(decision, state)
            state = next_state(decision, state)
    return kinds


def stepped_with(*wanted):
    return lambda result: set(wanted) <= stepped_kinds(result)


def far_data(rng, size):
    # random bytes, then short copies from 128 to 255 back among stray bytes
    out = bytearray(rng.randrange(256) for _ in range(130))
    while len(out) < size:
        back = rng.randint(128, min(255, len(out) - 1))
        start = len(out) - back - 1
        out += out[start:start + rng.randint(3, 12)]
        out += bytes(rng.randrange(256) for _ in range(rng.randint(0, 3)))
    return bytes(out[:size])


@contextlib.contextmanager
def altered(owner, name, replacement):
    kept = getattr(owner, name)
    setattr(owner, name, replacement)
    try:
        yield
    finally:
        setattr(owner, name, kept)


def plain_price_altered(position, change):
    # the plain literal price of one window position, changed in every window
    def gather(window, tables):
        plain, matched = literal_prices(window, tables)
        if position < len(plain):
            plain[position] = change(plain[position], matched[position])
        return plain, matched
    return gather


def neighbour_slot(d):
    # the second slot bit taken one place too low where the top bit is odd
    if d < 4:
        return d
    top = d.bit_length() - 1
    return 2 * top + ((d >> ((top & ~1) - 1)) & 1)


def match_price_neighbour_slot(tables, s, d, length):
    c = min(length - 2, 3)
    return tables.match_bits[s] + tables.match_len[length] + tables.slot_price[c][neighbour_slot(d)] + tables.footer(d)


def sensitive(result, *alterations):
    # the stepped bytes change under each alteration of the pricing
    for owner, name, replacement in alterations:
        with altered(owner, name, replacement):
            if encode_stream(result.beats, lag=STEPPED_LAG).output == result.output:
                return False
    return True


def changes(result, *alterations, lag=STEPPED_LAG):
    # the bytes change with all alterations applied together
    with contextlib.ExitStack() as stack:
        for owner, name, replacement in alterations:
            stack.enter_context(altered(owner, name, replacement))
        return encode_stream(result.beats, lag=lag).output != result.output


def tables_changed(change):
    # every rebuilt table set with some entries replaced
    build = prices.PriceTables.__init__

    def rebuild(tables, models):
        build(tables, models)
        change(tables)
    return (prices.PriceTables, "__init__", rebuild)


def special_set(value):
    def change(tables):
        tables.special[39] = value
    return tables_changed(change)


def rep2_as_short_rep(tables):
    tables.rep_bits[2][6] = tables.shortrep_bits[6]


def rep_len_high(tables):
    tables.rep_len[20] = tables.rep_len[64]


def matched_second_bit(tables, literal, prev, mbyte):
    # bit 5 flipped in the level 1 price of a literal 0x40 to 0x7F against a match byte below 0x40
    path = lp.literal_path(literal, prev, mbyte)
    total = sum(bit_price(tables.lit_probs[index], bit) for index, bit in path)
    if mbyte >> 6 == 0 and literal >> 6 == 1:
        price = bit_price(tables.lit_probs[path[1][0]], 1)
        total += (price ^ 32) - price
    return total


def rep_states_high():
    # a rep leaves state 12 or 15 in place of 8 or 11, and states above 11 read the prices of state 11
    states = types.SimpleNamespace(**{key: getattr(lp, key) for key in dir(lp) if not key.startswith("__")})
    states.next_state_rep = lambda s: 12 if s < 7 else 15

    def widen(tables):
        for table in [tables.lit_bits, tables.match_bits, tables.shortrep_bits] + tables.rep_bits:
            table.extend([table[11]] * 4)
    return [(lze_model, "lp", states), tables_changed(widen)]


def rep0_state5_head(tables, models):
    # rep 0 of state 5 priced with isMatch and isRep alone
    tables.rep_bits[0][5] = prices.path_price(models.other, lp.state_path("rep", 5, 0)[:2])


def rebuilt_with(change):
    build = prices.PriceTables.__init__

    def rebuild(tables, models):
        build(tables, models)
        change(tables, models)
    return (prices.PriceTables, "__init__", rebuild)


class StateBitsFrom:
    # price tables whose state bits of one state are read from another
    def __init__(self, tables, state, source):
        self.__dict__.update(tables.__dict__)
        for name in ["lit_bits", "match_bits", "shortrep_bits"]:
            row = list(getattr(tables, name))
            row[state] = row[source]
            setattr(self, name, row)
        self.rep_bits = [list(row) for row in tables.rep_bits]
        for row in self.rep_bits:
            row[state] = row[source]

    match_price = prices.PriceTables.match_price
    rep_price = prices.PriceTables.rep_price
    footer = prices.PriceTables.footer


def short_rep_end_as_state_11():
    # a node entered by a short rep from below state 7 prices its arcs with the bits of state 11
    offer = lze_model.offer_arcs

    def offer_altered(window, i, node, tables, plain_price, matched_price):
        if node.arc is not None and node.arc.kind == "shortrep" and node.state == 9:
            tables = StateBitsFrom(tables, 9, 11)
        return offer(window, i, node, tables, plain_price, matched_price)
    return (lze_model, "offer_arcs", offer_altered)


def slot_one_neighbour():
    # the second slot macro read one slot off (slot ^ 1): candidate 1 matches, and R1 matches
    # until R0 first moves in the window, since R1 takes its price from that macro at the window start
    offer = lze_model.offer_arcs

    def offer_altered(window, i, node, tables, plain_price, matched_price):
        arcs = offer(window, i, node, tables, plain_price, matched_price)
        moved = any(beat.cand0_len >= 2 and beat.cand0_dist != window.r0[j] for j, beat in enumerate(window.beats[:i]))
        for index, (end, price, entry) in enumerate(arcs):
            arc = entry.arc
            if arc.kind == "match" and (arc.q == 3 or (arc.q == 1 and not moved)):
                c = min(arc.length - 2, 3)
                slot = lp.dist_slot(arc.dist)
                arcs[index] = (end, price + tables.slot_price[c][slot ^ 1] - tables.slot_price[c][slot], entry)
        return arcs
    return (lze_model, "offer_arcs", offer_altered)


def rep_missed(lane, index, held=True):
    # lane q no longer finds rep k of a node entered by a match or rep (held), or of a node entered
    # otherwise; the arc is priced as the next rep that holds the distance, else as a match
    offer = lze_model.offer_arcs

    def offer_altered(window, i, node, tables, plain_price, matched_price):
        arcs = offer(window, i, node, tables, plain_price, matched_price)
        if (node.arc is not None and node.arc.kind in ("match", "rep")) != held:
            return arcs
        s = node.state
        reps = node.reps
        for position, (end, price, entry) in enumerate(arcs):
            arc = entry.arc
            if arc.kind != "rep" or arc.q != lane or arc.rep_index != index:
                continue
            k = next((k for k in range(index + 1, 4) if reps[k] == arc.dist), None)
            if k is None:
                price = tables.match_price(s, arc.dist, arc.length)
                changed = Node(state=lp.next_state_match(s), reps=(arc.dist,) + reps[:3], flag=entry.flag,
                               arc=Decision("match", arc.length, dist=arc.dist, q=lane))
            else:
                price = tables.rep_price(s, k, arc.length)
                changed = Node(state=lp.next_state_rep(s), reps=(arc.dist,) + reps[:k] + reps[k + 1:],
                               flag=entry.flag, arc=Decision("rep", arc.length, dist=arc.dist, rep_index=k, q=lane))
            arcs[position] = (end, price, changed)
        return arcs
    return (lze_model, "offer_arcs", offer_altered)


def search(name, predicate, make, seed, tries=20000, lag=FREE_LAG):
    rng = random.Random(seed)
    for _ in range(tries):
        data = make(rng)
        if predicate(run(data, lag)):
            return data
    raise SystemExit(f"{name}: no stream found with the wanted parse")


def directed_streams():
    window_chunks = lambda rng: chunk_data(rng, rng.randint(12, WINDOW))
    cases = {}
    cases["r1_literal_pairs"] = [search("r1_literal_pairs", has_literal_pairs, window_chunks, 11)]
    cases["r4_abcabc"] = [b"abcabc"]
    assert is_abcabc(run(b"abcabc"))
    cases["r4_rep1_full"] = [search("r4_rep1_full", has_rep1_full, window_chunks, 12)]
    cases["r4_end_match"] = [search("r4_end_match", ends_in_match, window_chunks, 13)]
    cases["r5_literal_takeover"] = [search("r5_literal_takeover", has_literal_takeover, window_chunks, 14)]
    cases["end_short_rep"] = [search("end_short_rep", ends_in_short_rep, window_chunks, 16)]
    cases["order_tie"] = [search(f"order_tie q{q}", order_tie(q), window_chunks, 18 + q) for q in range(3)]
    cases["short_rep_two"] = [search("short_rep_two", has_short_rep_of_two, window_chunks, 21)]
    cases["single_literal"] = [b"Z"]
    cases["all_same"] = [b"a" * WINDOW]
    full = lambda rng: chunk_data(rng, 320)
    cases["r2_r3_full_buffer"] = [search("r2_r3_full_buffer", uses_rep_lengths, full, 15, tries=50)]
    cases["r8_two_streams"] = [b"two streams, two streams, one after the other", b"and then the other one, one"]
    return cases


def stepped_streams():
    # multi-window streams that the testbench offers one window at a time
    text = lambda rng: text_data(rng, 5 * WINDOW, vocab_size=30, phrase_count=8)
    chunks = lambda rng: chunk_data(rng, 6 * WINDOW)
    far = lambda rng: far_data(rng, 8 * WINDOW)
    mixed = lambda rng: text_data(rng, 3 * WINDOW, vocab_size=12, phrase_count=4) + random_data(rng, 2 * WINDOW, 0)
    alphabet = lambda size: lambda rng: bytes(rng.choice(b"abcdef"[:size]) for _ in range(5 * WINDOW))
    matched_early = (lze_model, "literal_prices", plain_price_altered(5, lambda plain, matched: matched))
    matched_fourth = (lze_model, "literal_prices", plain_price_altered(4, lambda plain, matched: matched))
    raised_late = (lze_model, "literal_prices", plain_price_altered(29, lambda plain, matched: plain | 32))
    slot_low = (prices.PriceTables, "match_price", match_price_neighbour_slot)
    lag = STEPPED_LAG
    return [
        search("stepped text", stepped_with("plain", "matched", "matched high", "rep0", "rep1", "rep2", "rep3",
                                            "shortrep", "special", "near"), text, 31, lag=lag),
        search("stepped chunks", stepped_with("matched high", "rep0", "rep1", "shortrep", "len mid", "len high",
                                              "rep len mid", "rep len high"), chunks, 32, lag=lag),
        search("stepped far", stepped_with("slot 14", "slot 15", "matched"), far, 33, lag=lag),
        search("stepped mixed", stepped_with("plain", "matched", "special"), mixed, 34, lag=lag),
        random_data(random.Random(35), 4 * WINDOW, 0),
        search("stepped alphabet early", lambda result: sensitive(result, matched_early, slot_low), alphabet(4),
               36, lag=lag),
        search("stepped alphabet late", lambda result: sensitive(result, raised_late), alphabet(6), 37, lag=lag),
        search("stepped alphabet fourth", lambda result: sensitive(result, matched_fourth), alphabet(5), 38, lag=lag),
    ]


def alphabet_data(alphabets, shortest, longest):
    def make(rng):
        alphabet = rng.choice(alphabets)
        return bytes(rng.choice(alphabet) for _ in range(rng.randint(shortest, longest)))
    return make


def distance_data(rng, size=2 * WINDOW, back=40):
    # random bytes with short copies from 40 back (distance 39) and stray letters
    out = bytearray(rng.randrange(256) for _ in range(back))
    while len(out) < size:
        if rng.random() < 0.5:
            for _ in range(rng.randint(2, 5)):
                if len(out) < size:
                    out.append(out[len(out) - back])
        else:
            out.append(rng.choice(b"abcd") if rng.random() < 0.5 else rng.randrange(256))
    return bytes(out)


def period_data(rng):
    # a short period broken by one stray byte about every 20 positions, so rep 0 runs of 18 to 22
    size = rng.choice([3 * WINDOW, 4 * WINDOW])
    period = rng.randint(3, 10)
    out = bytearray(rng.choice(b"abcdefgh") for _ in range(period))
    gap = rng.choice([(19, 22), (20, 21), (18, 23), (20, 20)])
    next_break = period + rng.randint(*gap)
    while len(out) < size:
        if len(out) == next_break:
            out.append(rng.choice(b"abcdefghxyz"))
            next_break = len(out) + rng.randint(*gap)
        else:
            out.append(out[len(out) - period])
    return bytes(out)


def price_window_streams():
    # one-window streams whose bytes depend on single entries of the initial prices
    matched = (prices.PriceTables, "matched_lit", matched_second_bit)
    rep2 = tables_changed(rep2_as_short_rep)
    return [
        search("price window matched", lambda result: changes(result, matched),
               alphabet_data([b"ab ", b"ab1", b"abc 1", b"a b", b"xy0", b"ab", b"abc"], 12, WINDOW), 305, tries=1),
        search("price window rep 2", lambda result: changes(result, rep2),
               alphabet_data([b"abcd", b"ab c", b"abc", b"abcde"], 24, WINDOW), 1220, tries=1),
        search("price window rep 0 state 5", lambda result: changes(result, rebuilt_with(rep0_state5_head)),
               alphabet_data([b"abcd", b"ab c", b"abc", b"abcde", b"ab"], 16, WINDOW), 62, tries=1),
    ]


def sparse_streams():
    # one-window streams with candidates left out, each of whose bytes depend on one lane finding one rep
    letters = sparse_beats(alphabet_data([b"abcd", b"ab c", b"abc", b"abcde", b"ab"], 16, WINDOW))
    picks = [(17, 0, 1, True), (163, 0, 1, True), (313, 0, 1, True), (1189, 0, 2, True), (3804, 0, 3, True),
             (171, 1, 2, True), (1014, 1, 3, True), (424, 3, 2, True), (1791, 3, 3, True), (139, 0, 1, False),
             (616, 1, 2, False), (2043, 1, 3, False), (2588, 3, 2, False), (2683, 3, 3, False)]
    streams = []
    for seed, lane, index, held in picks:
        missed = rep_missed(lane, index, held)
        streams.append(search(f"sparse lane {lane} rep {index}", lambda result: changes(result, missed), letters,
                              seed, tries=1))
    return streams


def r0_room_cut():
    # the R0 lane takes the horizon with bit 1 inverted when it cuts an arc to the window's end,
    # so where H has bit 1 set its arcs to nodes H-1 and H are lost
    offer = lze_model.offer_arcs

    def offer_altered(window, i, node, tables, plain_price, matched_price):
        arcs = offer(window, i, node, tables, plain_price, matched_price)
        room = ((window.horizon ^ 2) - i) % 64
        return [(end, price, entry) for end, price, entry in arcs
                if entry.arc.kind not in ("match", "rep") or entry.arc.q != 0 or entry.arc.length <= room]
    return (lze_model, "offer_arcs", offer_altered)


def room_streams():
    # one-window streams with candidates left out whose bytes depend on an R0 arc to the last nodes
    letters = sparse_beats(alphabet_data([b"abcd", b"ab c", b"abc", b"abcde", b"ab"], 4, WINDOW))
    cut = r0_room_cut()
    return [search("room R0 lane", lambda result: changes(result, cut), letters, seed, tries=1)
            for seed in (129, 174)]


def copies_and_runs(rng):
    # letters with copies from four distances and runs of the previous byte
    size = rng.randint(40, 96)
    distances = rng.sample(range(3, 24), 4)
    out = bytearray(rng.choice(b"abcdefghijklmnop") for _ in range(24))
    while len(out) < size:
        draw = rng.random()
        if draw < 0.45:
            d = rng.choice(distances)
            for _ in range(rng.randint(2, 6)):
                out.append(out[len(out) - d - 1])
        elif draw < 0.7:
            for _ in range(rng.randint(1, 4)):
                out.append(out[-1])
        else:
            out.append(rng.choice(b"abcdefghijklmnopqrstuvwxyz"))
    return bytes(out[:size])


def held_rep3(result):
    # window 1 starts with four reps other than 0 and a rep 0 to 2 of 3 or more, then a match at
    # distance 0, so rep 3 of the node the rep reaches is read from node 0 and differs from 0
    reps = (0, 0, 0, 0)
    for decision in result.decisions[0]:
        if decision.kind == "match":
            reps = (decision.dist,) + reps[:3]
        elif decision.kind == "rep":
            k = decision.rep_index
            reps = (reps[k],) + reps[:k] + reps[k + 1:]
    window = result.decisions[1]
    first, second = window[0], window[1]
    return (0 not in reps and first.kind == "rep" and first.rep_index < 3 and first.length >= 3
            and second.kind == "match" and second.dist == 0)


def stepped_held_streams():
    make = sparse_beats(copies_and_runs, keeps=(0.5, 0.7, 0.9, 1.0))
    return [search("stepped held rep 3", held_rep3, make, 45, tries=1, lag=STEPPED_LAG)]


def stepped_price_streams():
    # stepped streams whose bytes depend on single entries of the rebuilt prices
    text = lambda rng: text_data(rng, rng.randint(40, 2 * WINDOW), vocab_size=rng.randint(4, 20), phrase_count=4)
    lag = STEPPED_LAG
    return [
        search("stepped distance 39", lambda result: changes(result, special_set(0)) and changes(result, special_set(511)),
               distance_data, 49, tries=1, lag=lag),
        search("stepped rep states", lambda result: changes(result, *rep_states_high()), text, 266, tries=1, lag=lag),
        search("stepped rep length 20", lambda result: changes(result, tables_changed(rep_len_high)), period_data, 1121,
               tries=1, lag=lag),
        search("stepped short rep state", lambda result: changes(result, short_rep_end_as_state_11()), distance_data,
               186, tries=1, lag=lag),
        search("stepped slot neighbour", lambda result: changes(result, slot_one_neighbour()), text, 22, tries=1,
               lag=lag),
    ]


def broken_period_data(rng, size=2 * WINDOW):
    # a period of 2 to 10 letters broken by a stray byte every 3 to 12 positions
    period = rng.randint(2, 10)
    out = bytearray(rng.choice(b"abcdefgh") for _ in range(period))
    gap = rng.choice([(3, 6), (4, 8), (5, 10), (6, 12)])
    next_break = period + rng.randint(*gap)
    while len(out) < size:
        if len(out) == next_break:
            out.append(rng.choice(b"abcdefghxyz"))
            next_break = len(out) + rng.randint(*gap)
        else:
            out.append(out[len(out) - period])
    return bytes(out)


def window_one_only(beats, data, offers):
    # window 1 keeps only the candidates given here, so the lanes offer the R0 and R1 runs and these alone
    for beat in beats[WINDOW:]:
        beat.cand0_len = beat.cand0_dist = beat.cand1_len = beat.cand1_dist = 0
    for pos, (field, dist) in offers.items():
        setattr(beats[pos], field + "_dist", dist)
        setattr(beats[pos], field + "_len", match_length(data, pos, dist))
    return retrack(beats, data)


def rep_tie_beats(rng):
    # Window 0 codes a match at 3, one at 1 and a rep 0 of 21, so rep 1 is 3 and the rep high tree
    # has moved. In window 1 distance 3 runs 27 from position 35 (its beat moves R0 there) and
    # distance 1 three from 61, so rep 1 of 26 then rep 1 of 3 ties with rep 1 of 27 then rep 1 of 2.
    letters = list(b"abcdghijklmnopqrstuvwxyz")
    rng.shuffle(letters)
    a, b, c, d, e, f, first, third = letters[:8]
    out = bytearray([a, b, c, d])
    for _ in range(3):
        out.append(out[len(out) - 4])
    out.append(e)
    for _ in range(2):
        out.append(out[len(out) - 2])
    out.append(f)
    while len(out) < WINDOW:
        out.append(out[len(out) - 2])
    out += bytes([first, out[31], third])
    while len(out) < 62:
        out.append(out[len(out) - 4])
    out.append(out[60])
    out.append(out[61])
    data = bytes(out)
    return window_one_only(beats_from_bytes(data), data, {35: ("cand0", 3)})


def match_tie_beats(rng, start=43, far=10):
    # Window 0 codes a match of 21 at 3, which moves the match high tree. In window 1 candidate 1
    # offers a copy of 20 from 11 back at position 43 alone, and 3 runs three from 61, so a match of
    # 18 then rep 1 of 3 ties with a match of 19 then rep 1 of 2.
    first = list(b"abcdefghijkl")
    second = list(b"mnopqrstuvwxyz")
    rng.shuffle(first)
    rng.shuffle(second)
    out = bytearray(first[:4])
    for _ in range(21):
        out.append(out[len(out) - 4])
    out += bytes(first[4:4 + WINDOW - len(out)])
    block = second[:far + 1]
    for pos in (start + 18, start + 19):
        block[(pos - WINDOW) % (far + 1)] = block[(pos - 4 - WINDOW) % (far + 1)]
    out += bytes(block)
    while len(out) < start + 20:
        out.append(out[len(out) - far - 1])
    out.append(out[len(out) - 4])
    data = bytes(out)
    return window_one_only(beats_from_bytes(data), data, {start: ("cand1", far)})


def rep_len_26_high(tables):
    tables.rep_len[26] = tables.rep_len[64]


def match_len_18_high(tables):
    tables.match_len[18] = tables.match_len[64]


def short_rep_5_as_11(tables):
    tables.shortrep_bits[5] = tables.shortrep_bits[11]


def stepped_tie_streams():
    # two-window stepped streams whose bytes depend on single entries of the tables rebuilt after window 0
    lag = STEPPED_LAG
    return [
        search("stepped rep length 26", lambda result: changes(result, tables_changed(rep_len_26_high)),
               rep_tie_beats, 0, tries=1, lag=lag),
        search("stepped match length 18", lambda result: changes(result, tables_changed(match_len_18_high)),
               match_tie_beats, 0, tries=1, lag=lag),
        search("stepped short rep state 5", lambda result: changes(result, tables_changed(short_rep_5_as_11)),
               broken_period_data, 123, tries=1, lag=lag),
    ]


def literal_lead(size):
    # each byte coded in the other's context, so every model bit it codes takes one value
    return bytes(b"a "[i % 2] for i in range(size))


def retrack(beats, data):
    # R0 and R1 fields again after candidates were dropped
    r0 = 0
    r1 = 0
    for pos, beat in enumerate(beats):
        src = pos - r0 - 1
        beat.rep0_byte = data[src] if src >= 0 else 0
        beat.rep0_len = match_length(data, pos, r0)
        beat.rep1_len = match_length(data, pos, r1)
        if beat.cand0_len >= 2 and beat.cand0_dist != r0:
            r1 = r0
            r0 = beat.cand0_dist
    return beats


def settled_beats(data, lead):
    # no candidate in the lead, so it is coded as literals whatever the prices
    beats = beats_from_bytes(data)
    for beat in beats[:lead]:
        beat.cand0_len = beat.cand0_dist = beat.cand1_len = beat.cand1_dist = 0
    retrack(beats, data)
    assert all(b.rep0_len == b.rep1_len == b.cand0_len == b.cand1_len == 0 for b in beats[:lead])
    return beats


def sparse_beats(make, keeps=(0.3, 0.5, 0.7)):
    # a match finder that offers each candidate only at some positions, so that the R0 and R1
    # lanes often offer a distance that no candidate repeats
    def sparse(rng):
        data = make(rng)
        keep = rng.choice(keeps)
        beats = beats_from_bytes(data)
        for beat in beats:
            if rng.random() >= keep:
                beat.cand0_len = beat.cand0_dist = 0
            if rng.random() >= keep:
                beat.cand1_len = beat.cand1_dist = 0
        return retrack(beats, data)
    return sparse


def settled_window(beats):
    # first window whose models stay unchanged up to the last window
    result = encode_stream(beats, keep_decisions=True)
    coder = StreamCoder(bytes(b.literal for b in beats))
    models = []
    for window in result.decisions[:-1]:
        for decision in window:
            coder.code(decision)
        models.append((list(coder.models.lit), list(coder.models.other)))
    first = len(models) - 1
    while first > 0 and models[first - 1] == models[-1]:
        first -= 1
    return first


def settled_stream(tail, lead_windows=SETTLED_LEAD):
    # once the models stand still, a rebuild reads the same values in whatever order it meets the coder, so the
    # last window is priced alike for every lag up to SETTLED_LAG
    lead = lead_windows * WINDOW
    beats = settled_beats(literal_lead(lead) + tail, lead)
    assert len(tail) == WINDOW and settled_window(beats) <= lead_windows - SETTLED_LAG
    outputs = {encode_stream(beats, lag=lag).output for lag in range(1, SETTLED_LAG + 1)}
    assert len(outputs) == 1
    return beats


def settled_streams():
    # the lead, then one window of text, chunks, near copies or a small alphabet, three of each
    rng = random.Random(5)
    tails = []
    for index in range(12):
        kind = index % 4
        if kind == 0:
            tails.append(text_data(rng, WINDOW, vocab_size=6, phrase_count=3))
        elif kind == 1:
            tails.append(chunk_data(rng, WINDOW))
        elif kind == 2:
            tails.append(distance_data(rng, WINDOW, back=rng.randint(4, 20)))
        else:
            tails.append(random_data(rng, WINDOW, 3))
    return [settled_stream(tail) for tail in tails]


def distinct_bytes(rng, size):
    # random bytes, none equal to the one before, so the R0 and R1 lengths stay 0
    out = bytearray()
    while len(out) < size:
        value = rng.randrange(256)
        if not out or value != out[-1]:
            out.append(value)
    return out


def tie_beats(data, ties):
    # candidates only at the tie positions, candidate 0 first
    beats = []
    for pos, value in enumerate(data):
        beat = Beat(literal=value, first=int(pos == 0), last=int(pos == len(data) - 1))
        if pos in ties:
            beat.cand0_dist, beat.cand1_dist = ties[pos]
            beat.cand0_len = match_length(data, pos, beat.cand0_dist)
            beat.cand1_len = match_length(data, pos, beat.cand1_dist)
        beats.append(beat)
    return retrack(beats, data)


def special_tie_beats(rng, pair):
    # three windows of literals, then window 3 copies 32 bytes that lie both 76 and 96 back (slot 12)
    data = distinct_bytes(rng, 3 * WINDOW)
    for pos in range(20, 52):
        data[pos] = data[pos - 20]
    data += data[20:52]
    return tie_beats(bytes(data), {3 * WINDOW: pair})


def align_tie_beats(rng, copies=8, lead=5, source=24):
    # five windows of literals, then windows that each copy the same 32 bytes of period 8 from the
    # next pair of distances 7 and 15 mod 16 in one slot, 32 further back each window
    data = distinct_bytes(rng, lead * WINDOW)
    for pos in range(source, source + 33):
        data[pos] = data[pos - 8]
    block = bytes(data[source:source + WINDOW])
    ties = {}
    for _ in range(copies):
        near = len(data) - source - 1
        ties[len(data)] = (near, near + 8)
        data += block
    return tie_beats(bytes(data), ties)


def footer_set(index, value, table="special"):
    def change(tables):
        getattr(tables, table)[index] = value
    return tables_changed(change)


def footer_tie_streams():
    # Every parse holds a wide margin but for a tie between two candidates of one slot whose footer
    # entries no earlier window has coded, so the bytes are alike for every lag.
    streams = [
        (special_tie_beats(random.Random(41), (75, 95)), footer_set(75, 1023)),
        (special_tie_beats(random.Random(41), (95, 75)), footer_set(75, 0)),
        (align_tie_beats(random.Random(42)), footer_set(7, 80, "align")),
    ]
    for beats, change in streams:
        result = run(beats)
        outputs = {encode_stream(beats, lag=lag).output for lag in range(1, SETTLED_LAG + 2)}
        assert outputs == {result.output} and changes(result, change, lag=FREE_LAG)
    return [beats for beats, _ in streams]


def slot_without_bit_7(d):
    # the slot of a distance from 128 to 255 taken from its next lower set bit, and slot 0 where there is none
    if d >> 7 != 1:
        return lp.dist_slot(d)
    top = (d & 0x7E).bit_length() - 1
    if top < 1:
        return 0
    return 2 * top + ((d >> (top - 1)) & 1)


def slot_macro_0_bit_7_lost():
    # the first slot macro addressed with slot_without_bit_7: candidate 0 matches, R0 matches, and R1 matches
    # once R0 has moved in the window, since R0 and R1 take their prices from that macro
    offer = lze_model.offer_arcs

    def offer_altered(window, i, node, tables, plain_price, matched_price):
        arcs = offer(window, i, node, tables, plain_price, matched_price)
        moved = any(beat.cand0_len >= 2 and beat.cand0_dist != window.r0[j] for j, beat in enumerate(window.beats[:i]))
        for index, (end, price, entry) in enumerate(arcs):
            arc = entry.arc
            if arc.kind == "match" and (arc.q in (0, 2) or (arc.q == 1 and moved)):
                c = min(arc.length - 2, 3)
                row = tables.slot_price[c]
                price += row[slot_without_bit_7(arc.dist)] - row[lp.dist_slot(arc.dist)]
                arcs[index] = (end, price, entry)
        return arcs
    return (lze_model, "offer_arcs", offer_altered)


def far_slot_beats(rng, far, near):
    # windows of literals, then a last window that copies 32 bytes found at distances far and near, offered as
    # candidates 0 and 1 at its first position
    start = (far // WINDOW + 1) * WINDOW
    source = start - near - 1
    while True:
        data = distinct_bytes(rng, start)
        for pos in range(source, source + WINDOW):
            data[pos] = data[pos - far + near]
        data += data[source:source + WINDOW]
        if all(data[pos] != data[pos - 1] for pos in range(1, len(data))):
            return tie_beats(bytes(data), {start: (far, near)})


def far_slot_streams():
    # No match is coded before the last window, so its slot trees, special and align prices are the initial ones
    # under any lag, and a copy from slot 12 or 13 costs 16 less than one from slot 14 or 15 (176 against 192).
    # Priced from a lower slot, the far copy would cost 160 and win.
    lost = slot_macro_0_bit_7_lost()
    streams = []
    for seed, far, near in ((51, 150, 100), (52, 230, 70)):
        beats = far_slot_beats(random.Random(seed), far, near)
        result = run(beats)
        outputs = {encode_stream(beats, lag=lag).output for lag in range(1, SETTLED_LAG + 2)}
        last = result.decisions[-1]
        assert len(last) == 1 and (last[0].kind, last[0].dist, last[0].length) == ("match", near, WINDOW)
        assert outputs == {result.output} and changes(result, lost, lag=FREE_LAG)
        streams.append(beats)
    return streams


def random_streams(seed, count, longest):
    rng = random.Random(seed)
    return [random_data(rng, rng.randint(1, longest), index % 4) for index in range(count)]


def random_data(rng, size, kind):
    if kind == 0:
        return bytes(rng.randrange(256) for _ in range(size))
    if kind == 1:
        return chunk_data(rng, size)
    if kind == 2:
        return text_data(rng, size, vocab_size=20, phrase_count=5)
    alphabet = bytes(rng.sample(range(256), rng.randint(1, 4)))
    return bytes(rng.choice(alphabet) for _ in range(size))


def write_case(name, streams, lag=FREE_LAG):
    beat_lines = []
    byte_lines = []
    info = []
    stream_info = []
    for item in streams:
        beats = item if isinstance(item, list) else beats_from_bytes(item)
        data = bytes(beat.literal for beat in beats)
        result = encode_stream(beats, lag=lag)
        beat_lines += [f"{beat.pack():032x}" for beat in beats]
        byte_lines += [f"{value:02x}" for value in result.output]
        flags = int(len(data) <= WINDOW) | (2 if lag == STEPPED_LAG else 0)
        stream_info += [len(data), len(result.output), flags, result.cycles]
    info = [len(beat_lines), len(streams), len(byte_lines)] + stream_info
    (CASES / f"{name}.beats.hex").write_text("\n".join(beat_lines) + "\n")
    (CASES / f"{name}.bytes.hex").write_text("\n".join(byte_lines) + "\n")
    (CASES / f"{name}.info.hex").write_text("\n".join(f"{word:08x}" for word in info) + "\n")
    return info


def held_pointer_forced(mask):
    # Reps 1 to 3 of a node are kept as pointers to the nodes whose rep 0 they are (33 to 35 for reps 1 to 3 of
    # node 0). An arc of 3 or more reaches its node through the held entry, which looks its reps up from the source
    # node's pointers and passes its rep 3 pointer on ORed with mask. Arcs of 2, literals and short reps carry the
    # source node's reps and pointers as they are
    offer = lze_model.offer_arcs
    rep0 = {}

    def offer_altered(window, i, node, tables, plain_price, matched_price):
        if i == 0:
            rep0.clear()
            rep0.update({33: node.reps[1], 34: node.reps[2], 35: node.reps[3]})
            node.pointers = (33, 34, 35)
        rep0[i] = node.reps[0]
        arcs = offer(window, i, node, tables, plain_price, matched_price)
        for _, _, entry in arcs:
            arc = entry.arc
            if arc.kind in ("lit", "shortrep"):
                entry.pointers = node.pointers
                continue
            k = arc.rep_index if arc.kind == "rep" else 3
            base = node.pointers
            pointers = (base[0] if k == 0 else i, base[1] if k <= 1 else base[0], base[1] if k == 3 else base[2])
            if arc.length >= 3:
                entry.reps = (arc.dist,) + tuple(rep0[p] for p in pointers)
                pointers = pointers[:2] + (pointers[2] | mask,)
            entry.pointers = pointers
        return arcs
    return (lze_model, "offer_arcs", offer_altered)


def held_pointer_streams():
    # a held rep 3 pointer to rep 2 of node 0 read as rep 3 of node 0
    make = sparse_beats(lambda rng: copies_and_runs(rng)[:2 * WINDOW], keeps=(0.5, 0.7, 0.9, 1.0))
    lag = STEPPED_LAG

    def odd_pointer_changes(result):
        return not changes(result, held_pointer_forced(0)) and changes(result, held_pointer_forced(1))
    return [search("stepped held pointer", odd_pointer_changes, make, 13, tries=1, lag=lag)]


def rep2_state1_cleared(tables):
    tables.rep_bits[2][1] &= ~16


def rep2_state1_streams():
    # a rep 2 from state 1 priced without its bit 4, which breaks a near tie
    window_chunks = lambda rng: chunk_data(rng, rng.randint(12, WINDOW))
    cleared = tables_changed(rep2_state1_cleared)
    return [search("rep 2 in state 1", lambda result: changes(result, cleared, lag=FREE_LAG), window_chunks, 5,
                   tries=200)]


def state_lane_stale(moves):
    # every rebuild prices some state bits from other probabilities, given as (read, used) pairs
    build = prices.PriceTables.__init__

    def rebuild(tables, models):
        other = list(models.other)
        for read, used in moves:
            other[read] = models.other[used]
        build(tables, types.SimpleNamespace(lit=models.lit, other=other))
    return (prices.PriceTables, "__init__", rebuild)


# A slot fetch store read one entry off gives the state 11 lane of a state beat the state 7 lane of the beat
# before it, and the state 3 lane the state 11 lane of the beat after it
STATE_11_FROM_7 = [(lp.OM_IS_MATCH + 11, lp.OM_IS_REP0_LONG + 7), (lp.OM_IS_REP_G0 + 11, lp.OM_IS_REP + 7),
                   (lp.OM_IS_REP_G2 + 11, lp.OM_IS_REP_G1 + 7)]
STATE_3_FROM_11 = [(lp.OM_IS_MATCH + 3, lp.OM_IS_MATCH + 11), (lp.OM_IS_REP_G0 + 3, lp.OM_IS_MATCH + 11),
                   (lp.OM_IS_REP_G2 + 3, lp.OM_IS_REP_G0 + 11)]


def stepped_state_lane_streams():
    # a stepped stream whose second window changes when state 11 reads its bits from state 7, with or without
    # state 3 reading its own from state 11
    text = lambda rng: text_data(rng, rng.randint(40, 2 * WINDOW), vocab_size=rng.randint(4, 20), phrase_count=4)
    wanted = lambda result: (changes(result, state_lane_stale(STATE_11_FROM_7))
                             and changes(result, state_lane_stale(STATE_11_FROM_7 + STATE_3_FROM_11)))
    return [search("stepped state lanes", wanted, text, 5, tries=200, lag=STEPPED_LAG)]


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    cases = {"workload": [text_data(random.Random(1), WORKLOAD_SIZE)]}
    cases.update(directed_streams())
    cases["random_small"] = random_streams(16, 20, 100)
    cases["random_window"] = random_streams(17, 60, WINDOW)
    lags = {name: FREE_LAG for name in cases}
    cases["price_window"] = price_window_streams()
    lags["price_window"] = FREE_LAG
    cases["sparse_candidates"] = sparse_streams()
    lags["sparse_candidates"] = FREE_LAG
    cases["lane_room"] = room_streams()
    lags["lane_room"] = FREE_LAG
    cases["stepped"] = stepped_streams()
    lags["stepped"] = STEPPED_LAG
    cases["stepped_prices"] = stepped_price_streams()
    lags["stepped_prices"] = STEPPED_LAG
    cases["settled_lead"] = settled_streams()
    lags["settled_lead"] = FREE_LAG
    cases["stepped_held"] = stepped_held_streams()
    lags["stepped_held"] = STEPPED_LAG
    cases["stepped_ties"] = stepped_tie_streams()
    lags["stepped_ties"] = STEPPED_LAG
    cases["footer_ties"] = footer_tie_streams()
    lags["footer_ties"] = FREE_LAG
    cases["far_slots"] = far_slot_streams()
    lags["far_slots"] = FREE_LAG
    cases["stepped_held_pointer"] = held_pointer_streams()
    lags["stepped_held_pointer"] = STEPPED_LAG
    cases["rep2_state1"] = rep2_state1_streams()
    lags["rep2_state1"] = FREE_LAG
    cases["stepped_lanes"] = stepped_state_lane_streams()
    lags["stepped_lanes"] = STEPPED_LAG
    for name, streams in cases.items():
        info = write_case(name, streams, lags[name])
        positions = sum(info[3::4])
        total = info[2]
        cycles = sum(info[6::4])
        print(f"{name:22s} streams {info[1]:3d} positions {positions:6d} bytes {total:5d} "
              f"ratio {positions / total:5.2f} cycles/byte {cycles / positions:5.2f}")


if __name__ == "__main__":
    main()
