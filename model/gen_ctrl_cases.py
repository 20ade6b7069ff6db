#!/usr/bin/env python3
import contextlib
import copy
import random

import lze_model
import lzma_paths as lp
from beat import Beat
import prices
import range_coder
from gen_cases import (SETTLED_LAG, altered, changes, chunk_data, distinct_bytes, far_data, rebuilt_with, retrack, run,
                       search, settled_beats, settled_window, sparse_beats, tables_changed, tie_beats, write_case)
from gen_logp import bit_price
from lze_model import FREE_LAG, STEPPED_LAG, WINDOW, encode_stream, literal_prices
from matchfinder import beats_from_bytes, match_length
from prices import PriceTables
from range_coder import Models, StreamCoder

CACHE_RUN_STREAMS = 4
FAR_SIZE = 10 * WINDOW
GATHER_POSITION = 19
MATCHED_POSITION = 18
OVERLAP_STREAMS = 3
PAIR_LEAD = 18
LOW_PAIR = b"a "
HIGH_PAIR = b"\xc3\xa9"
LOW_ALPHABETS = [b"a 0", b"a 01", b"a 0.", b"aa 0 1", b"a 0123", b" 0a", b"0 a,"]
HIGH_ALPHABETS = [b"\xc3\xa9\xc3\xa8", b"\xc3\xa9\xc3\xc2", b"\xc3\xa9\xe2\xc3 ", b"\xc3\xa9\xd0\xc3\xc3",
                  b"\xc3\xc3\xa9a"]
FOOTER_TARGET = 100
FOOTER_PHASES = (90, 200, 200, 170, 170)
REP_LEADS = (36, 39)
REP_UNIT = b"abcXabcY"
FETCH_DEPTH = 2
TRAINED = 256
TIE_FAR = 63
TIE_NEAR = 15
TIE_STRAY = 11
TIE_REPS = 4
FAR_LEAD_WINDOWS = 1027
FAR_LEAD_NEAR = 4000
FAR_LEAD_PAIR = b"\x28\xa8"
FAR_R0_RUN = (6, 20)
FAR_MOVE = (27, 4)
FAR_R1_RUN = 20
FAR_R1_NEAR = 3001
HELD_REP_SEED = 11
INIT_RACE_ALPHABETS = [b"ab", b"abc", b"abcd", b"aab", b"abcdefg", b"a b c"]
INIT_RACE_TAIL = 7
INIT_RACE_REACH = 8
TREE_ROUTE = list(range(lp.OM_SPECIAL // 8, lp.OM_SPECIAL // 8 + 16)) + [
    57, 58, 59, 60, 61, 63, 64, 67, 68, 75, 76, 77, 78, 91, 92, 93, 94, 95, 96, 97, 98, 101, 102, 103, 109, 110,
    111, 112]


def longest_cache_run(data):
    # the most bytes that one cache flush of the coder sends (cache byte plus pending 0xFF bytes)
    longest = 0
    shift_low = range_coder.RangeEncoder.shift_low

    def watched(coder):
        nonlocal longest
        if coder.low < 0xFF000000 or coder.low >= 1 << 32:
            longest = max(longest, coder.cache_size)
        shift_low(coder)

    with altered(range_coder.RangeEncoder, "shift_low", watched):
        run(data)
    return longest


def cache_run_streams(seed):
    # one-window streams of random bytes whose coder flushes a cache byte with two or more pending bytes
    rng = random.Random(seed)
    found = []
    carried = False
    for _ in range(200000):
        data = bytes(rng.randrange(256) for _ in range(rng.randint(24, WINDOW)))
        if longest_cache_run(data) < 3:
            continue
        output = run(data).output
        carry = b"\x00\x00" in output[1:-5]
        if carry and carried:
            continue
        carried |= carry
        found.append(data)
        if len(found) == CACHE_RUN_STREAMS:
            if not carried:
                found.pop()
                continue
            return found
    raise SystemExit("cache_runs: too few streams with long cache runs")


def gather_replaced(position):
    # the literal prices of one window position replaced by those of the window's last position
    def gather(window, tables):
        plain, matched = literal_prices(window, tables)
        last = len(plain) - 1
        if position < last:
            plain[position] = plain[last]
            matched[position] = matched[last]
        return plain, matched
    return gather


def matched_bit_cleared(position, mask):
    # bits of the matched literal price of one window position cleared, in every window
    def gather(window, tables):
        plain, matched = literal_prices(window, tables)
        if position < len(matched):
            matched[position] &= ~mask
        return plain, matched
    return gather


def gather_streams(seed, gather=gather_replaced(GATHER_POSITION), name="stepped_gather"):
    # two-window stepped streams of a small alphabet whose bytes change under the given literal prices
    rng = random.Random(seed)
    for _ in range(20000):
        size = rng.randint(3, 6)
        data = bytes(rng.choice(b"abcdefgh"[:size]) for _ in range(2 * WINDOW))
        result = run(data, STEPPED_LAG)
        with altered(lze_model, "literal_prices", gather):
            if encode_stream(result.beats, lag=STEPPED_LAG).output != result.output:
                return [data]
    raise SystemExit(f"{name}: no stream found")


def overlap_lead(rng):
    # window 0 of literals below 0x40 with no byte repeated, so no rep arc and one literal context
    out = bytearray()
    while len(out) < WINDOW - 1:
        value = rng.randrange(0x40)
        if not out or value != out[-1]:
            out.append(value)
    return bytes(out)


def tables_after(beats, decisions, count):
    # price tables rebuilt from the models after the first count decisions
    coder = StreamCoder(bytes(beat.literal for beat in beats))
    for decision in decisions[:count]:
        coder.code(decision)
    return PriceTables(coder.models)


def second_window_priced(beats, tables):
    # the stream's bytes with window 1 priced from the given tables
    parse = lze_model.parse_window
    calls = 0

    def parse_with(window, start, window_tables, trace=None):
        nonlocal calls
        calls += 1
        return parse(window, start, tables if calls == 2 else window_tables, trace)

    with altered(lze_model, "parse_window", parse_with):
        return encode_stream(beats, lag=FREE_LAG).output


def overlap_streams(seed):
    # two-window streams: window 0 holds literals in context 0 only, window 1 letters in contexts 1 to 3, so window 1
    # reads no literal model word that window 0 codes. The bytes change when window 1 is priced from tables rebuilt
    # after any of the first 31 literals of window 0 instead of the initial ones
    rng = random.Random(seed)
    found = []
    for _ in range(20000):
        letters = rng.randint(3, 6)
        data = overlap_lead(rng) + bytes(rng.choice(b"abcdefgh"[:letters]) for _ in range(WINDOW + 1))
        beats = settled_beats(data, WINDOW)
        result = encode_stream(beats, keep_decisions=True, lag=FREE_LAG)
        window0 = result.decisions[0]
        if any(decision.kind != "lit" for decision in window0):
            continue
        if all(second_window_priced(beats, tables_after(beats, window0, count)) != result.output
               for count in range(1, WINDOW)):
            found.append(beats)
            if len(found) == OVERLAP_STREAMS:
                return found
    raise SystemExit("refresh_overlap: too few streams found")


class RepBitsFlipped:
    # price tables with one bit of one rep price inverted
    def __init__(self, tables, index, state, mask):
        self.__dict__.update(tables.__dict__)
        self.rep_bits = [list(row) for row in tables.rep_bits]
        self.rep_bits[index][state] ^= mask

    match_price = PriceTables.match_price
    rep_price = PriceTables.rep_price
    footer = PriceTables.footer


def short_rep_end_rep3_flipped():
    # a node entered by a short rep prices rep 3 with bit 3 of its state bits inverted
    offer = lze_model.offer_arcs

    def offer_altered(window, i, node, tables, plain_price, matched_price):
        if node.arc is not None and node.arc.kind == "shortrep":
            tables = RepBitsFlipped(tables, 3, node.state, 8)
        return offer(window, i, node, tables, plain_price, matched_price)
    return (lze_model, "offer_arcs", offer_altered)


def rep3_after_short_rep(rng):
    # window 0 of copies and letters; window 1 copies at four distances, a byte at rep 0 and a copy at the oldest
    # distance, which candidate 1 offers there and at some other positions
    letters = b"abcdefghijklmnopqrstuvwxyz"[:rng.choice([6, 10, 26])]
    out = bytearray(rng.choice(letters) for _ in range(rng.randint(4, 10)))
    while len(out) < WINDOW + rng.randint(0, 8):
        if rng.random() < 0.5:
            back = rng.randint(0, min(len(out) - 1, 10))
            for _ in range(rng.randint(2, 5)):
                out.append(out[len(out) - back - 1])
        else:
            out.append(rng.choice(letters))
    distances = rng.sample(range(0, 10), 4)
    for back in distances:
        for _ in range(rng.randint(2, 4)):
            out.append(out[len(out) - back - 1])
        if rng.random() < 0.3:
            out.append(rng.choice(letters))
    out.append(out[len(out) - distances[-1] - 1])
    mark = len(out)
    for _ in range(rng.randint(2, 5)):
        out.append(out[len(out) - distances[0] - 1])
    while len(out) < 2 * WINDOW:
        out.append(rng.choice(letters))
    data = bytes(out[:2 * WINDOW])
    beats = beats_from_bytes(data)
    for pos, beat in enumerate(beats):
        if pos == mark or rng.random() < 0.3:
            back = distances[0] if pos == mark else rng.choice(distances)
            if match_length(data, pos, back) >= 2 and beat.cand0_dist != back:
                beat.cand1_dist = back
                beat.cand1_len = match_length(data, pos, back)
    return retrack(beats, data)


def rep3_streams():
    flipped = short_rep_end_rep3_flipped()
    return [search("stepped rep 3 after short rep", lambda result: changes(result, flipped), rep3_after_short_rep,
                   1222, tries=1, lag=STEPPED_LAG)]


def pair_lead(size, pair=LOW_PAIR):
    # each byte of the pair twice: each second byte is a short rep, each first a literal against the other byte
    unit = bytes([pair[0], pair[0], pair[1], pair[1]])
    return (unit * (size // 4 + 1))[:size]


def pair_beats(data, lead):
    beats = beats_from_bytes(data)
    for beat in beats[:lead]:
        beat.cand0_len = beat.cand0_dist = beat.cand1_len = beat.cand1_dist = 0
    return retrack(beats, data)


def matched_low_second_bit(tables, literal, prev, mbyte):
    # bit 6 cleared in the level 1 price of a literal below 0x40 against a match byte below 0x40
    path = lp.literal_path(literal, prev, mbyte)
    total = sum(bit_price(tables.lit_probs[index], bit) for index, bit in path)
    if mbyte >> 6 == 0 and literal >> 6 == 0:
        total -= bit_price(tables.lit_probs[path[1][0]], 0) & 64
    return total


def matched_high_second_bit(tables, literal, prev, mbyte):
    # bit 5 cleared in the level 1 price of a literal from 0xC0 up against a match byte from 0xC0 up
    path = lp.literal_path(literal, prev, mbyte)
    total = sum(bit_price(tables.lit_probs[index], bit) for index, bit in path)
    if mbyte >> 6 == 3 and literal >> 6 == 3:
        total -= bit_price(tables.lit_probs[path[1][0]], 1) & 32
    return total


def pair_settled_streams(seed, pair=LOW_PAIR, alphabets=LOW_ALPHABETS, cleared=matched_low_second_bit,
                         name="settled_pairs"):
    # the pair lead trains the level 1 matched node that each byte reaches in the other's context towards its own
    # bit 6 until the models stand still, then one window of the given alphabets whose bytes change under the
    # cleared price
    rng = random.Random(seed)
    lead = PAIR_LEAD * WINDOW
    cleared = (PriceTables, "matched_lit", cleared)
    for _ in range(200):
        alphabet = rng.choice(alphabets)
        beats = pair_beats(pair_lead(lead, pair) + bytes(rng.choice(alphabet) for _ in range(WINDOW)), lead)
        result = encode_stream(beats, keep_decisions=True)
        result.beats = beats
        kinds = [decision.kind for window in result.decisions[:PAIR_LEAD] for decision in window]
        assert kinds == ["lit", "shortrep"] * (lead // 2)
        assert settled_window(beats) <= PAIR_LEAD - SETTLED_LAG
        if len({encode_stream(beats, lag=lag).output for lag in range(1, SETTLED_LAG + 1)}) != 1:
            continue
        if changes(result, cleared, lag=FREE_LAG):
            return [beats]
    raise SystemExit(f"{name}: no stream found")


def footer_phases(target):
    # distances of the target's slot that leave its reverse footer path at bit j - 1, deepest first
    slot = lp.dist_slot(target)
    base, bits = lp.slot_base(slot)
    value = target - base
    phases = []
    for j in range(bits, 0, -1):
        wanted = (value & ((1 << (j - 1)) - 1)) | ((((value >> (j - 1)) & 1) ^ 1) << (j - 1))
        phases.append([base + w for w in range(1 << bits) if w & ((1 << j) - 1) == wanted])
    return phases


def footer_lead(rng, target=FOOTER_TARGET, counts=FOOTER_PHASES, near_events=84):
    # copies of two bytes: near ones with a literal after each, then the phases of footer_phases back to back.
    # A distance that is still a rep is skipped, and when a phase has none left a copy from 64 to 95 back evicts one
    data = bytearray(rng.randrange(256) for _ in range(4))
    starts = {}
    reps = [0, 0, 0, 0]
    plan = [([1, 2, 3], near_events)] + list(zip(footer_phases(target), counts))
    last = None
    for index, (members, count) in enumerate(plan):
        used = 0
        while used < count:
            pos = len(data)

            def usable(d):
                return d not in reps and (last is None or data[pos - d - 1] != data[pos - last - 1])
            choice = [d for d in members if index == 0 or usable(d)]
            if choice:
                d = rng.choice(choice)
                used += 1
            else:
                d = rng.choice([e for e in range(64, 96) if usable(e)])
            data += data[pos - d - 1:pos - d + 1]
            starts[pos] = d
            reps = [d] + [r for r in reps if r != d][:3]
            if index == 0:
                taken = {data[len(data) - r - 1] for r in reps}
                data.append(rng.choice([b for b in range(256) if b not in taken]))
            else:
                last = d
    return data, starts


def offered_beats(data, starts):
    # beats whose only candidates are the given copies, at their own lengths
    beats = [Beat(literal=value) for value in data]
    for pos, d in starts.items():
        beats[pos].cand0_dist = d
        beats[pos].cand0_len = match_length(data, pos, d)
    beats[0].first = 1
    beats[-1].last = 1
    return retrack(beats, data)


def r1_footer_cleared():
    # matches of the R1 lane priced with bit 9 of the footer cleared
    offer = lze_model.offer_arcs

    def offer_altered(window, i, node, tables, plain_price, matched_price):
        arcs = offer(window, i, node, tables, plain_price, matched_price)
        for index, (end, price, entry) in enumerate(arcs):
            if entry.arc.kind == "match" and entry.arc.q == 1:
                arcs[index] = (end, price - (tables.footer(entry.arc.dist) & 512), entry)
        return arcs
    return (lze_model, "offer_arcs", offer_altered)


def footer_streams(seed):
    # the lead trains every node of the target's footer path against it, so its special price reaches 512 and more.
    # The last window offers the target as candidate 0, then another distance, so that R1 holds the target where
    # the bytes repeat it, and its bytes change under r1_footer_cleared
    lead, starts = footer_lead(random.Random(seed))
    coder = StreamCoder(bytes(lead))
    for window in encode_stream(offered_beats(lead, starts), keep_decisions=True).decisions:
        for decision in window:
            coder.code(decision)
    assert PriceTables(coder.models).special[FOOTER_TARGET] >= 512
    end = (len(lead) // WINDOW + 2) * WINDOW
    rng = random.Random(seed)
    cleared = r1_footer_cleared()
    for _ in range(200):
        data = bytearray(lead)
        offered = dict(starts)
        data += bytes(rng.randrange(256) for _ in range(end - WINDOW + rng.randint(0, 6) - len(data)))
        for back in (FOOTER_TARGET, rng.randint(4, 60)):
            offered[len(data)] = back
            data += data[len(data) - back - 1:len(data) - back + 1]
            data += bytes(rng.randrange(256) for _ in range(rng.randint(0, 4)))
        for _ in range(rng.randint(2, 6)):
            data.append(data[len(data) - FOOTER_TARGET - 1])
        data += bytes(rng.randrange(256) for _ in range(end - len(data)))
        beats = offered_beats(bytes(data[:end]), offered)
        parses = [encode_stream(beats, keep_decisions=True, lag=lag).decisions[:-1] for lag in (1, 2, 3)]
        if any([(d.kind, d.length, d.dist) for window in parse for d in window] !=
               [(d.kind, d.length, d.dist) for window in parses[0] for d in window] for parse in parses[1:]):
            continue
        result = run(beats, STEPPED_LAG)
        if changes(result, cleared):
            return [beats]
    raise SystemExit("trained_footer: no stream found")


def byte_runs(seed, size=10 * WINDOW):
    # runs of 2 to 9 equal letters, each broken by one stray byte, so that reps and short reps follow each other
    # in state 11
    rng = random.Random(seed)
    data = bytearray()
    while len(data) < size:
        data += bytes([rng.choice(b"ab")]) * rng.randint(2, 9) + bytes([rng.choice(b"xyz")])
    return [bytes(data[:size])]


def rep_lead_beats(data, lead):
    # the lead repeats abcX abcY: after the first copy of abc, each abc is a rep 0 of length 3 at position state 0
    # and each X or Y a literal against the other one. Only the first copy keeps its candidates
    beats = beats_from_bytes(data)
    for pos, beat in enumerate(beats[:lead]):
        if pos != 4:
            beat.cand0_len = beat.cand0_dist = beat.cand1_len = beat.cand1_dist = 0
    return retrack(beats, data)


def tree_word_stale(beat):
    # the tree tables of the last window rebuilt with the macro 0 lanes of one tree beat read from the beat
    # FETCH_DEPTH reads earlier, which the fetch store still holds when that beat is taken before its macro 0 word
    # has come. The first beats meet the words of the previous rebuild's last beats
    def stale(tables, models):
        moved = list(models.other)
        for lane in range(4):
            moved[8 * TREE_ROUTE[beat] + lane] = models.other[8 * TREE_ROUTE[beat - FETCH_DEPTH] + lane]
        read = Models()
        read.lit = models.lit
        read.other = moved
        tree = PriceTables(read)
        out = copy.copy(tables)
        for name in ("special", "align", "match_len", "rep_len"):
            setattr(out, name, getattr(tree, name))
        return out
    return stale


def last_window_altered(beats, alter, lag=FREE_LAG):
    # the stream's bytes with the tables of its last window altered
    parse = lze_model.parse_window
    build = PriceTables.__init__
    windows = (len(beats) + WINDOW - 1) // WINDOW
    calls = 0

    def rebuild(tables, models):
        build(tables, models)
        tables.models = models

    def parse_with(window, start, tables, trace=None):
        nonlocal calls
        calls += 1
        if calls == windows:
            tables = alter(tables, tables.models)
        return parse(window, start, tables, trace)

    with altered(PriceTables, "__init__", rebuild), altered(lze_model, "parse_window", parse_with):
        return encode_stream(beats, lag=lag).output


def trained_tree_beats(beats):
    # tree beats with a macro 0 lane that the lead has moved by TRAINED or more from its initial value
    coder = StreamCoder(bytes(b.literal for b in beats))
    for decision in [d for window in encode_stream(beats, keep_decisions=True).decisions[:-1] for d in window]:
        coder.code(decision)
    return [n for n, address in enumerate(TREE_ROUTE)
            if any(abs(coder.models.other[8 * address + lane] - lp.PROB_INIT) >= TRAINED for lane in range(4))]


def rep_settled_stream(rng, lead_windows):
    # the rep lead until the models stand still, then one window of pieces of the lead, whose bytes change when its
    # tree tables read any beat that holds a trained macro 0 word stale
    lead = lead_windows * WINDOW
    head = (REP_UNIT * (lead // len(REP_UNIT) + 1))[:lead]
    pieces = [b"abc", b"ab", b"bc", b"a", b"c", b"X", b"Y", b"Z", b"q", b"abcX", b"abcY"]
    for _ in range(200):
        tail = bytearray()
        while len(tail) < WINDOW:
            tail += rng.choice(pieces)
        beats = rep_lead_beats(head + bytes(tail[:WINDOW]), lead)
        result = encode_stream(beats, keep_decisions=True)
        kinds = [(d.kind, d.length) for window in result.decisions[:lead_windows] for d in window]
        assert kinds == [("lit", 1)] * 4 + [("match", 3)] + [("lit", 1), ("rep", 3)] * ((lead - 7) // 4) + [("lit", 1)]
        assert settled_window(beats) <= lead_windows - SETTLED_LAG
        if len({encode_stream(beats, lag=lag).output for lag in range(1, SETTLED_LAG + 2)}) != 1:
            continue
        trained = trained_tree_beats(beats)
        assert trained
        if all(last_window_altered(beats, tree_word_stale(beat)) != result.output for beat in trained):
            return beats
    raise SystemExit("settled_reps: no stream found")


def rep_settled_streams(seed):
    # one stream per lead length, so that each last window's rebuild meets the coder at another point
    rng = random.Random(seed)
    return [rep_settled_stream(rng, lead_windows) for lead_windows in REP_LEADS]


def lead_fixed(beats):
    # lags 1 to 3 give the same decisions in every window but the last
    parses = [[(d.kind, d.length, d.dist) for window in encode_stream(beats, keep_decisions=True, lag=lag).decisions[:-1]
               for d in window] for lag in (1, 2, 3)]
    return parses[0] == parses[1] == parses[2]


def footer_tail_tie(rng, pair=(124, 112), lead=4):
    # four windows of literals, then a window that copies 32 bytes lying both 125 and 113 back (slot 13),
    # offered as candidates 0 and 1 at its first position
    far, near = pair
    data = distinct_bytes(rng, lead * WINDOW)
    source = lead * WINDOW - far - 1
    for pos in range(source + far - near, source + far - near + WINDOW):
        data[pos] = data[pos - far + near]
    data += data[source:source + WINDOW]
    return tie_beats(bytes(data), {lead * WINDOW: pair})


def special_112_from_align(tables):
    # align entry 15 is the last footer price that a rebuild drives on bus 1
    tables.special[112] = tables.align[15]


def rep_tail_tie(rng, reps=TIE_REPS, stray=TIE_STRAY, far=TIE_FAR, near=TIE_NEAR):
    # Windows of stray bytes and one block, whose copies 32 back are reps of 21 that train the rep length coder's
    # high tree on lengths 18 to 25 alone. The next window copies 4 bytes from far back and then 4 from near back,
    # so that the last window starts with reps (near, far). The last window copies 30 bytes from far back and its
    # last three from near back, so rep 1 of 29 then rep 1 of 3 ties with rep 1 of 30 then rep 1 of 2, since no
    # window codes a length that tells them apart.
    block = bytearray(rng.sample(range(256), WINDOW - stray))

    # the byte where the two runs of the last window meet
    block[WINDOW - 3 - stray] = block[WINDOW - 3 - stray - near - 1]
    data = bytearray()
    starts = {}

    def stray_byte():
        return rng.choice([b for b in range(256) if b not in block and b not in data[-WINDOW:]])

    def copy(back, count):
        starts[len(data)] = back
        for _ in range(count):
            data.append(data[len(data) - back - 1])

    for window in range(reps + 2):
        for _ in range(stray):
            data.append(stray_byte())
        if window == 1:
            starts[len(data)] = WINDOW - 1
        data += block
    base = len(data)
    copy(far, 4)
    while len(data) < base + WINDOW // 2:
        data.append(stray_byte())
    copy(near, 4)
    while len(data) < base + WINDOW:
        data.append(stray_byte())
    copy(far, WINDOW - 2)
    for _ in range(2):
        data.append(data[len(data) - near - 1])
    return offered_beats(bytes(data), starts)


def rep_len_29_from_65(tables, models):
    # the high-tree leaf after length 64 is the last length price that a rebuild drives on bus 1
    tables.rep_len[29] = prices.path_price(models.other, lp.length_path(lp.OM_REP_LEN, 65))


def tail_tie_streams():
    # the last window of each holds a tie that one table entry decides, with the lead coded alike under any lag
    streams = [
        (footer_tail_tie(random.Random(47)), tables_changed(special_112_from_align)),
        (rep_tail_tie(random.Random(48)), rebuilt_with(rep_len_29_from_65)),
    ]
    for beats, change in streams:
        result = run(beats, STEPPED_LAG)
        assert lead_fixed(beats) and changes(result, change)
    return [beats for beats, _ in streams]


STALL_LEAD = 10
STALL_STREAMS = 6
STALL_HITS = 2
STALL_PIECES = [b" i", b" h", b" a", b"ih", b" ih", b" hi", b" ai", b" e", b" d", b"i", b" "]
STALL_TARGETS = ((2, 4), (2, 5), (3, 4), (3, 5), (13, 5), (14, 5), (24, 5), (25, 5))


def word_swapped(position, level):
    # the bit of one level of one last-window literal priced from the same lane of the other of its context's
    # words 5 and 11, which both sit in literal macro 5
    def change(tables, path):
        index, bit = path[level]
        word = index % lp.LIT_SIZE >> 2
        if word not in (5, 11):
            return 0
        other = index + (24 if word == 5 else -24)
        return bit_price(tables.lit_probs[other], bit) - bit_price(tables.lit_probs[index], bit)

    def gather(window, tables):
        plain, matched = literal_prices(window, tables)
        if window.is_last and position < len(plain):
            beat = window.beats[position]
            prev = window.beats[position - 1].literal if position else window.prev
            plain[position] += change(tables, lp.literal_path(beat.literal, prev))
            matched[position] += change(tables, lp.literal_path(beat.literal, prev, beat.rep0_byte))
        return plain, matched
    return gather


def stall_settled_streams(seed):
    # the lead of a and space trains one lane of each of words 5 and 11 of context 0 (nodes 22 and 44, on the path
    # of a), then one window of pieces of h, i, d, e, a and spaces whose bytes change under at least STALL_HITS of
    # the STALL_TARGETS, each alone. Only a literal from 0x40 to 0x7F in context 0 reads either word
    rng = random.Random(seed)
    lead = STALL_LEAD * WINDOW
    found = []
    for _ in range(5000):
        tail = bytearray()
        while len(tail) < WINDOW:
            tail += rng.choice(STALL_PIECES)
        data = bytes(b"a "[i % 2] for i in range(lead)) + bytes(tail[:WINDOW])
        beats = settled_beats(data, lead)
        output = encode_stream(beats).output
        hits = 0
        for position, level in STALL_TARGETS:
            if data[lead + position - 1] >> 6 != 0 or data[lead + position] >> 6 != 1:
                continue
            with altered(lze_model, "literal_prices", word_swapped(position, level)):
                hits += encode_stream(beats).output != output
        if hits < STALL_HITS or settled_window(beats) > STALL_LEAD - SETTLED_LAG:
            continue
        if len({encode_stream(beats, lag=lag).output for lag in range(1, SETTLED_LAG + 1)}) == 1:
            found.append(beats)
            if len(found) == STALL_STREAMS:
                return found
    raise SystemExit("settled_stalls: too few streams found")


MACRO3_PAIR = b"\xfc\x3c"
MACRO3_PIECES = [bytes.fromhex(piece) for piece in "3cfd 3dfd 3dfc 3cfc fd3d fc3d 3d fd fc 3c".split()]
MACRO3_SEEDS = (353, 5233, 1082)
MACRO3_HITS = 8
MACRO3_SHARE = 0.4
MACRO3_TRAINED = {(0, 15), (0, 63), (0, 254), (3, 39), (3, 158)}


def level7_untrained(position):
    # the level 7 bit of one last-window literal priced from an untrained lane
    def change(tables, path):
        index, bit = path[7]
        return bit_price(lp.PROB_INIT, bit) - bit_price(tables.lit_probs[index], bit)

    def gather(window, tables):
        plain, matched = literal_prices(window, tables)
        if window.is_last and position < len(plain):
            beat = window.beats[position]
            prev = window.beats[position - 1].literal if position else window.prev
            plain[position] += change(tables, lp.literal_path(beat.literal, prev))
            matched[position] += change(tables, lp.literal_path(beat.literal, prev, beat.rep0_byte))
        return plain, matched
    return gather


def macro3_trained(beats, lead):
    # (context, node) of every literal macro 3 lane that the lead moves from its initial value
    coder = StreamCoder(bytes(beat.literal for beat in beats))
    for window in encode_stream(beats, keep_decisions=True).decisions[:lead // WINDOW]:
        for decision in window:
            coder.code(decision)
    return {(index // lp.LIT_SIZE, index % lp.LIT_SIZE) for index, value in enumerate(coder.models.lit)
            if value != lp.PROB_INIT and (index % lp.LIT_SIZE >> 2) % 6 == 3}


def stall_macro3_stream(seed):
    # The lead alternates 0xFC in context 0 and 0x3C in context 3, whose bits are coded from literal macro 3 five
    # times a pair, and trains their level 7 nodes 254 and 158 (lane 2) towards 0. A waiting level 7 read keeps its
    # lane and is sent to a later word of its position, a first macro 3 word of a later position or row 0, and no
    # lane 2 of those is trained. The last window holds pieces of 0x3C, 0x3D, 0xFC and 0xFD, and its bytes change
    # under level7_untrained at MACRO3_HITS or more, and at least MACRO3_SHARE, of the positions that reach one of
    # those nodes, each alone
    rng = random.Random(seed)
    lead = STALL_LEAD * WINDOW
    for _ in range(20):
        tail = bytearray()
        while len(tail) < WINDOW:
            tail += rng.choice(MACRO3_PIECES)
        data = bytes(MACRO3_PAIR[i % 2] for i in range(lead)) + bytes(tail[:WINDOW])
        beats = settled_beats(data, lead)
        output = encode_stream(beats).output
        targets = [p for p in range(WINDOW)
                   if (data[lead + p - 1] >> 6, data[lead + p] >> 1) in ((0, 0x7E), (3, 0x1E))]
        hits = 0
        for position in targets:
            with altered(lze_model, "literal_prices", level7_untrained(position)):
                hits += encode_stream(beats).output != output
        if hits < max(MACRO3_HITS, MACRO3_SHARE * len(targets)):
            continue
        assert macro3_trained(beats, lead) == MACRO3_TRAINED
        assert settled_window(beats) <= STALL_LEAD - SETTLED_LAG
        assert len({encode_stream(beats, lag=lag).output for lag in range(1, SETTLED_LAG + 1)}) == 1
        return beats
    raise SystemExit("settled_stalls: no macro 3 stream found")


def length_tie_window(rng, length):
    # one window of letters with a copy of length bytes at one distance whose last byte also starts a copy of three
    # at another, so that the copy and the next one can trade their shared byte
    while True:
        letters = bytes(rng.sample(b"abcdefghijklmnopqrstuvwxyz", rng.randint(4, 12)))
        out = bytearray(rng.choice(letters) for _ in range(rng.randint(3, WINDOW - length - 3)))
        distance = rng.randrange(len(out))
        start = len(out)
        for _ in range(length):
            out.append(out[len(out) - distance - 1])
        last = len(out) - 1
        others = [other for other in range(last - 1) if other != distance and out[last - other - 1] == out[last]
                  and out[last - other - 2] != out[last - 1]]
        if not others:
            continue
        other = rng.choice(others)
        for _ in range(2):
            out.append(out[len(out) - other - 1])
        if match_length(bytes(out), start, distance) == length:
            return bytes(out)


def match_len_19_moved(step):
    def change(tables):
        tables.match_len[19] += step
    return tables_changed(change)


def length_19_streams():
    # one-window streams whose parse moves when match length 19 is priced one above or one below its value
    streams = []
    for seed, length, step in ((1, 20, 1), (2, 19, -1)):
        moved = match_len_19_moved(step)
        streams.append(search(f"match length 19 {step:+d}", lambda result: changes(result, moved, lag=FREE_LAG),
                              lambda rng: length_tie_window(rng, length), seed, tries=5000))
    return streams


def slot_tie_beats(rng, pair):
    # windows of literals, then a last window that copies 32 bytes found at both distances of the pair, offered as
    # candidates 0 and 1 in that order at its first position
    far = max(pair)
    near = min(pair)
    start = (far // WINDOW + 1) * WINDOW
    source = start - near - 1
    while True:
        data = distinct_bytes(rng, start)
        for pos in range(source, source + WINDOW):
            data[pos] = data[pos - far + near]
        data += data[source:source + WINDOW]
        if all(data[pos] != data[pos - 1] for pos in range(1, len(data))):
            return tie_beats(bytes(data), {start: pair})


def special_35_from(source):
    def change(tables):
        tables.special[35] = source(tables)
    return tables_changed(change)


MATCH_LENGTH_LEAD = ((14, 2, 3, 4), (22, 4), (24, 2), (26,), (28,))
MATCH_LENGTH_TIES = ((29, True), (27, True), (25, True), (23, True), (15, True), (24, False), (26, False), (28, False),
                     (30, False))
REP_LENGTH_UNLOADED = (16, 18, 22, 24, 30)
REP_LENGTH_LEAD = ((16, 4), (16, 6), (22,), (22,), (24,), (26,), (8,))
REP_LENGTH_PAIRS = (27, 25, 23, 17)
LENGTH_LEAD_PADS = 2
LENGTH_TIE_TRIES = 150
LENGTH_LAGS = (1, 2, 3, 4)


class PlannedStream:
    # bytes built a window at a time from planned copies and fresh bytes. A fresh byte repeats no byte at any
    # distance used so far, so that the lanes find only the planned copies
    def __init__(self, rng):
        self.rng = rng
        self.data = bytearray()
        self.offers = {}
        self.used = {0, 1, 2, 3}

    def branch(self):
        other = copy.copy(self)
        other.data = bytearray(self.data)
        other.offers = dict(self.offers)
        other.used = set(self.used)
        return other

    def fresh(self):
        pos = len(self.data)
        taken = {self.data[pos - d - 1] for d in self.used if pos >= d + 1}
        return self.rng.choice([value for value in range(256) if value not in taken])

    def extend(self, size, copies=None, planted=None, offers=()):
        # copies maps a position to its distance, planted a position to the earlier one whose byte it repeats
        copies = copies or {}
        planted = planted or {}
        self.used.update(copies.values())
        for pos in range(len(self.data), len(self.data) + size):
            if pos in copies:
                self.data.append(self.data[pos - copies[pos] - 1])
            elif pos in planted:
                self.data.append(self.data[planted[pos]])
            else:
                self.data.append(self.fresh())
        self.offers.update(offers)

    def beats(self):
        return offered_beats(bytes(self.data), self.offers)


def reps_after(decisions):
    reps = (0, 0, 0, 0)
    for window in decisions:
        for decision in window:
            if decision.kind == "match":
                reps = (decision.dist,) + reps[:3]
            elif decision.kind == "rep":
                index = decision.rep_index
                reps = (decision.dist,) + reps[:index] + reps[index + 1:]
    return reps


def end_tables(stream):
    # the stepped parse of the stream so far and the tables after its last window
    beats = stream.beats()
    result = run(beats, STEPPED_LAG)
    coder = StreamCoder(bytes(beat.literal for beat in beats))
    for window in result.decisions:
        for decision in window:
            coder.code(decision)
    return PriceTables(coder.models), result


def free_near(stream):
    # the lowest distance that is no rep where the stream so far ends
    reps = reps_after(end_tables(stream)[1].decisions) if stream.data else (0, 0, 0, 0)
    return min(d for d in range(1, 9) if d not in reps)


def entry_changed(table, length, source):
    def change(tables):
        getattr(tables, table)[length] = source(tables)
    return tables_changed(change)


def length_faults(table, length, pair):
    # the entry left at 0, as an entry never loaded reads in the testbench, and for a pair each entry loaded with
    # the other's price, as a write from the other bus gives
    faults = [entry_changed(table, length, lambda tables: 0)]
    if pair:
        faults += [entry_changed(table, length, lambda tables: getattr(tables, table)[length - 1]),
                   entry_changed(table, length - 1, lambda tables: getattr(tables, table)[length])]
    return faults


def non_literals(window):
    return [(decision.kind, decision.length, decision.dist) for decision in window if decision.kind != "lit"]


def shared_copies(stream, length, near, far, extra, prefix, pad_matches):
    # A pad window, then a window with a copy of length + 1 at near and a copy of extra + 1 at far that starts at
    # the near copy's last byte but one. Length at near then extra at far competes with length - 1 then extra + 1.
    # The pad holds the far copy's source and, with pad_matches, matches of 2 at near and far before it
    out = stream.branch()
    start = len(out.data) + WINDOW
    first = start + prefix
    last = first + length - 1
    source = last - far - 1
    period = first - near - 1
    opening = start - WINDOW + 1
    low = opening + 6 if pad_matches else start - WINDOW
    if source < low or source + extra >= period or last + extra >= start + WINDOW or opening + 3 < far + 1:
        return None
    copies = {pos: near for pos in range(first, last + 2)}
    copies.update({pos: far for pos in range(last + 2, last + extra + 1)})
    offers = [(first, near), (last, far), (last + 1, far)]
    if pad_matches:
        copies.update({opening: near, opening + 1: near, opening + 3: far, opening + 4: far})
        offers += [(opening, near), (opening + 3, far)]
    planted = {period + (last - first) % (near + 1): source, period + (last + 1 - first) % (near + 1): source + 1}
    out.extend(2 * WINDOW, copies, planted, offers)
    data = bytes(out.data)
    if match_length(data, first, near) != length + 1 or match_length(data, last, far) != extra + 1:
        return None
    if pad_matches and (match_length(data, opening, near) != 2 or match_length(data, opening + 3, far) != 2):
        return None
    return out


def match_length_margin(tables, length, far, extra):
    slot = lp.dist_slot(far)
    price = tables.match_len
    row = tables.slot_price
    return (price[length] - price[length - 1] + price[extra] + row[min(extra - 2, 3)][slot]
            - price[extra + 1] - row[min(extra - 1, 3)][slot])


def rep_length_margin(tables, length, far, extra):
    price = tables.rep_len
    return price[length] - price[length - 1] + price[extra] - price[extra + 1]


def length_tie(stream, earlier, length, pair, table):
    # The first layout whose window codes length - 1 at near and extra + 1 at far, whose bytes are the same under
    # lags 1 to 4 and change under every fault of length_faults at each of these lags. With one pad between ties,
    # lags 3 and 4 price the window from the tables before the previous tie (earlier), so the margin must suit
    # both. The match ties leave the pad to literals, the rep ties code their near and far distances there as
    # matches, so that they are reps 1 and 0 at the window
    tables, result = end_tables(stream)
    older = end_tables(earlier)[0] if earlier else tables
    reps = reps_after(result.decisions)
    near = min(d for d in range(1, 9) if d not in reps)
    rep = table == "rep_len"
    margin = rep_length_margin if rep else match_length_margin

    def budget(prices):
        return prices[length] - prices[length - 1] if pair else prices[length]

    shapes = []
    for prefix in range(WINDOW - length - 1):
        for extra in range(2, WINDOW - length - prefix + 1):
            for far in range(length + prefix, length + prefix + WINDOW):
                margins = [margin(each, length, far, extra) for each in (tables, older)]
                if far not in reps and all(0 <= value < budget(getattr(each, table))
                                           for value, each in zip(margins, (tables, older))):
                    shapes.append((max(margins), prefix, extra, far))
    stream.rng.shuffle(shapes)
    shapes.sort(key=lambda shape: shape[0])
    faults = length_faults(table, length, pair)
    kind = "rep" if rep else "match"
    tries = 0
    for _, prefix, extra, far in shapes:
        out = shared_copies(stream, length, near, far, extra, prefix, rep)
        if out is None:
            continue
        tries += 1
        if tries > LENGTH_TIE_TRIES:
            break
        beats = out.beats()
        result = run(beats, STEPPED_LAG)
        pad, tie = result.decisions[-2:]
        if non_literals(pad) != ([("match", 2, near), ("match", 2, far)] if rep else []):
            continue
        if non_literals(tie) != [(kind, length - 1, near), (kind, extra + 1, far)]:
            continue
        if any(encode_stream(beats, lag=lag).output != result.output for lag in LENGTH_LAGS[1:]):
            continue
        if all(changes(result, fault, lag=lag) for fault in faults for lag in LENGTH_LAGS):
            return out, faults
    raise SystemExit(f"entry_ties: no window for {table} {length}")


def match_length_lead(stream, lengths):
    # a copy of the first length at a distance below 9, then copies of the others from 8 to 40 back
    out = stream.branch()
    near = free_near(stream)
    start = len(out.data)
    pos = start + near + 2
    copies = {}
    offers = []
    for index, count in enumerate(lengths):
        dist = out.rng.randint(8, 40) if index else near
        copies.update({at: dist for at in range(pos, pos + count)})
        offers.append((pos, dist))
        pos += count + 1
    assert pos <= start + WINDOW + 1
    out.extend(WINDOW, copies, offers=offers)
    return out


def rep_length_lead(stream, lengths):
    # a match of 2 at a distance below 9, then reps of the given lengths at it, each after a fresh byte
    out = stream.branch()
    near = free_near(stream)
    start = len(out.data)
    pos = max(start + 1, near + 2)
    copies = {}
    offers = []
    for count in (2,) + tuple(lengths):
        copies.update({at: near for at in range(pos, pos + count)})
        offers.append((pos, near))
        pos += count + 1
    assert pos <= start + WINDOW + 1
    out.extend(WINDOW, copies, offers=offers)
    return out


def match_length_stream(seed):
    # Lead windows that code matches of 14, 22, 24, 26 and 28, so that the even entry of each pair is the cheaper
    # one, and two windows of literals, then one tie per entry, each after a pad of literals. A pad codes no match
    # price that a tie reads, and every tie suits the tables of lags 1 to 4
    stream = PlannedStream(random.Random(seed))
    for lengths in MATCH_LENGTH_LEAD:
        stream = match_length_lead(stream, lengths)
    stream.extend(LENGTH_LEAD_PADS * WINDOW)
    faults = []
    earlier = None
    for length, pair in MATCH_LENGTH_TIES:
        (stream, caught), earlier = length_tie(stream, earlier, length, pair, "match_len"), stream
        faults += caught
    return stream.beats(), faults


def rep_length_stream(seed):
    # One window of literals, the ties of entries checked only for an unloaded value while the tables are near
    # their initial values, lead windows that code reps of 16 and 22 twice, of 24 and 26 once and of 4, 6 and 8,
    # two windows of literals, then the ties of the pairs
    stream = PlannedStream(random.Random(seed))
    stream.extend(WINDOW)
    faults = []
    earlier = None
    for length in REP_LENGTH_UNLOADED:
        (stream, caught), earlier = length_tie(stream, earlier, length, False, "rep_len"), stream
        faults += caught
    for lengths in REP_LENGTH_LEAD:
        stream = rep_length_lead(stream, lengths)
    stream.extend(LENGTH_LEAD_PADS * WINDOW)
    earlier = None
    for length in REP_LENGTH_PAIRS:
        (stream, caught), earlier = length_tie(stream, earlier, length, True, "rep_len"), stream
        faults += caught
    return stream.beats(), faults


def length_entry_streams():
    streams = []
    for beats, faults in (match_length_stream(1), rep_length_stream(1)):
        result = run(beats, STEPPED_LAG)
        assert all(encode_stream(beats, lag=lag).output == result.output for lag in LENGTH_LAGS)
        assert all(changes(result, fault, lag=lag) for fault in faults for lag in LENGTH_LAGS)
        streams.append(beats)
    return streams


def entry_tie_streams():
    # Ties that one table entry decides. No window before the special ties codes a match, so distances 35 and 43
    # (slot 10) cost the same in every table and candidate 0 wins by order. Special entry 111 is the last footer
    # price that a rebuild drives on bus 0
    streams = length_19_streams()
    for pair, change in (((35, 43), special_35_from(lambda tables: tables.special[111])),
                         ((43, 35), special_35_from(lambda tables: 0))):
        beats = slot_tie_beats(random.Random(61), pair)
        result = run(beats, STEPPED_LAG)
        outputs = {encode_stream(beats, lag=lag).output for lag in range(1, SETTLED_LAG + 2)}
        last = result.decisions[-1]
        assert len(last) == 1 and (last[0].kind, last[0].dist, last[0].length) == ("match", pair[0], WINDOW)
        assert lead_fixed(beats) and outputs == {result.output} and changes(result, change)
        streams.append(beats)
    return streams + length_entry_streams()


def slot_without_bit_15(d):
    # the slot of a distance from 32,768 to 65,535 taken from its next lower set bit, and slot 0 where there is none
    if d >> 15 != 1:
        return lp.dist_slot(d)
    top = (d & 0x7FFE).bit_length() - 1
    if top < 1:
        return 0
    return 2 * top + ((d >> (top - 1)) & 1)


def slot_sources(window, i):
    # where the R0, R1, candidate 0 and candidate 1 lanes take their slot from at window position i. The candidate
    # lanes read the slots of R0 and R1 at the window start, and each move of R0 hands R0's slot to R1 and gives R0
    # the slot of candidate 0
    moves = sum(beat.cand0_len >= 2 and beat.cand0_dist != window.r0[j] for j, beat in enumerate(window.beats[:i]))
    held = ["start_r1", "start_r0"] + ["cand0"] * moves
    return [held[-1], held[-2], "cand0", "cand1"]


def bit_15_lost(*sources):
    # matches priced with slot_without_bit_15 where their slot comes from one of the given sources
    offer = lze_model.offer_arcs

    def offer_altered(window, i, node, tables, plain_price, matched_price):
        arcs = offer(window, i, node, tables, plain_price, matched_price)
        lanes = slot_sources(window, i)
        for index, (end, price, entry) in enumerate(arcs):
            arc = entry.arc
            if arc.kind == "match" and lanes[arc.q] in sources:
                row = tables.slot_price[min(arc.length - 2, 3)]
                arcs[index] = (end, price + row[slot_without_bit_15(arc.dist)] - row[lp.dist_slot(arc.dist)], entry)
        return arcs
    return (lze_model, "offer_arcs", offer_altered)


def far_tail(rng, data, block, source, pair):
    # Three windows after the far one, each with a far copy (slot 30) that a near one (slot 22 or 23) of the same
    # length beats, and stray bytes between the copies, none of which repeats the byte at a distance that the tail
    # uses. In the first, candidate 0 copies the block from position 0 and candidate 1 from source, so R0 becomes
    # the far distance, which no node takes. In the second, the R0 lane copies the pair from the far distance and
    # candidate 1 from before source, and a copy of 3 from candidate 0 then moves R0, so that R1 holds the far
    # distance at the start of the third. There the R1 lane and candidate 1 copy the pair to the end of the stream.
    # A lane whose distance is not R0 at the end of its copy can use it only one byte short, so each candidate 1
    # copy but the last runs one byte further than the far one
    first = len(data)
    second = first + WINDOW
    third = second + WINDOW
    far = first - 1
    near = first - source - 1
    run_start, run_end = FAR_R0_RUN
    r0_near = second + run_end - source
    move_at, move = FAR_MOVE
    distances = {0, 1, FAR_LEAD_NEAR, far, near, r0_near, move, FAR_R1_NEAR}

    def stray(end):
        while len(data) < end:
            pos = len(data)
            taken = set(pair) | set(block) | {data[pos - d - 1] for d in distances}
            data.append(rng.choice([value for value in range(256) if value not in taken]))

    def copy(distance, end):
        while len(data) < end:
            data.append(data[len(data) - distance - 1])

    copy(far, second)
    copy(near, second + 1)
    stray(second + run_start)
    copy(r0_near, second + run_end + 2)
    stray(second + move_at)
    copy(move, second + move_at + 3)
    stray(third + FAR_R1_RUN)
    copy(FAR_R1_NEAR, third + WINDOW)
    return {first: (far, near), second + run_start: (0, r0_near), second + move_at: (move, 0),
            third + FAR_R1_RUN: (0, FAR_R1_NEAR)}


def far_lead_beats(rng, windows=FAR_LEAD_WINDOWS, near=FAR_LEAD_NEAR, pair=FAR_LEAD_PAIR):
    # A block at position 0, again near + 1 before the far window, which copies it, and the pair alternating
    # between them, offered as candidate 1 at distance 1 only. The block opens with the first byte of the pair, so
    # that the rep of the window before the far one reaches its end. The far window offers the near copy as
    # candidate 0 and the far one as candidate 1 at its first position, and the far_tail windows follow
    block = bytearray(pair[:1])
    while len(block) < WINDOW:
        value = rng.randrange(256)
        if value not in pair and (not block or value != block[-1]):
            block.append(value)
    start = (windows - 1) * WINDOW
    data = bytearray(pair * (windows * WINDOW // 2))
    data[:WINDOW] = block
    data[start - near - 1:start - near - 1 + WINDOW] = block
    data[start:] = block
    offers = far_tail(rng, data, block, start - near - 1, pair)
    beats = tie_beats(bytes(data), {start: (near, start - 1)})
    for pos in range(start):
        length = match_length(data, pos, 1)
        if length >= 2:
            beats[pos].cand1_dist = 1
            beats[pos].cand1_len = length
    for pos, (first, second) in offers.items():
        if first:
            beats[pos].cand0_dist = first
            beats[pos].cand0_len = match_length(data, pos, first)
        if second:
            beats[pos].cand1_dist = second
            beats[pos].cand1_len = match_length(data, pos, second)
    return retrack(beats, bytes(data))


def far_lead_streams():
    # The lead codes one match at distance 1, and then the pair as reps of it, so that no slot tree moves after
    # window 1, and the models stand still long before the far window. In the far window and each tail window the
    # near copy wins over the far one (slot 30, four more direct bits) under any lag. Priced from a lower slot, the
    # far copy would win. The candidate 1 copy of the far window runs one byte into the tail, so that it reaches
    # the window end
    beats = far_lead_beats(random.Random(53))
    result = run(beats)
    lead = FAR_LEAD_WINDOWS * WINDOW
    start = lead - WINDOW
    far = beats[lead].cand0_dist
    run_length = FAR_R0_RUN[1] - FAR_R0_RUN[0] + 1
    r0_copy = beats[lead + WINDOW + FAR_R0_RUN[0]]
    r1_copy = beats[lead + 2 * WINDOW + FAR_R1_RUN]
    assert beats[start].cand1_dist >> 15 == 1 and far >> 15 == 1
    assert (beats[start].cand1_len, beats[lead].cand0_len, beats[lead].cand1_len) == (WINDOW + 1, WINDOW, WINDOW + 1)
    assert (r0_copy.rep0_len, r0_copy.cand1_len) == (run_length, run_length + 1)
    assert r1_copy.rep1_len == r1_copy.cand1_len == WINDOW - FAR_R1_RUN

    # the lead and the far window
    assert [d.dist for window in result.decisions[:FAR_LEAD_WINDOWS - 1] for d in window if d.kind == "match"] == [1]
    assert settled_window(beats[:lead]) <= FAR_LEAD_WINDOWS - 1 - SETTLED_LAG
    parsed = [[(d.kind, d.dist, d.length) for d in window] for window in result.decisions[FAR_LEAD_WINDOWS - 1:]]
    assert parsed[0] == [("match", FAR_LEAD_NEAR, WINDOW)]

    # the tail
    assert parsed[1] == [("match", beats[lead].cand1_dist, WINDOW)]
    assert ("match", r0_copy.cand1_dist, run_length) in parsed[2]
    assert parsed[3][-1] == ("match", FAR_R1_NEAR, WINDOW - FAR_R1_RUN)
    assert all(dist != far for window in parsed for _, dist, _ in window)

    assert {encode_stream(beats, lag=lag).output for lag in range(1, SETTLED_LAG + 2)} == {result.output}

    # each source of a far slot alone
    for source in ("cand1", "cand0", "start_r0", "start_r1"):
        assert changes(result, bit_15_lost(source), lag=FREE_LAG)
    return [beats]


def r0_lane_rep_11_flipped():
    # reps of length 11 from the R0 lane priced with bit 3 of the rep length price inverted
    offer = lze_model.offer_arcs

    def offer_altered(window, i, node, tables, plain_price, matched_price):
        arcs = offer(window, i, node, tables, plain_price, matched_price)
        for index, (end, price, entry) in enumerate(arcs):
            arc = entry.arc
            if arc.kind == "rep" and arc.q == 0 and arc.length == 11:
                arcs[index] = (end, price + (tables.rep_len[11] ^ 8) - tables.rep_len[11], entry)
        return arcs
    return (lze_model, "offer_arcs", offer_altered)


def rep3_state5_flipped(tables):
    tables.rep_bits[3][5] ^= 32


def broken_runs(rng, size):
    # a period of 2 to 8 broken by one stray byte every 9 to 13 positions, so that rep 0 runs last about 11
    period = rng.randint(2, 8)
    out = bytearray(rng.choice(b"abcdefgh") for _ in range(period))
    gap = rng.choice([(10, 12), (11, 11), (9, 13), (11, 12), (10, 11)])
    next_break = period + rng.randint(*gap)
    while len(out) < size:
        if len(out) == next_break:
            out.append(rng.choice(b"abcdefghxyz"))
            next_break = len(out) + rng.randint(*gap)
        else:
            out.append(out[len(out) - period])
    return bytes(out)


def rep_price_streams():
    # two-window stepped streams whose second window changes with one bit of a rep price
    keeps = (0.3, 0.5, 0.7, 1.0)
    runs = sparse_beats(lambda rng: broken_runs(rng, rng.randint(WINDOW + 8, 2 * WINDOW)), keeps=keeps)
    chunks = sparse_beats(lambda rng: chunk_data(rng, rng.randint(WINDOW + 8, 2 * WINDOW)), keeps=keeps)
    rep_11 = r0_lane_rep_11_flipped()
    rep3 = tables_changed(rep3_state5_flipped)
    return [
        search("stepped R0 lane rep 11", lambda result: changes(result, rep_11), runs, 699, tries=1, lag=STEPPED_LAG),
        search("stepped rep 3 state 5", lambda result: changes(result, rep3), chunks, 1931, tries=1, lag=STEPPED_LAG),
    ]


def candidate_1_beats(data, offers):
    # candidate 1 only at the offered positions and no candidate 0, so R0 and R1 stay 0
    beats = []
    for pos, value in enumerate(data):
        beat = Beat(literal=value, first=int(pos == 0), last=int(pos == len(data) - 1))
        if pos in offers:
            beat.cand1_dist = offers[pos]
            beat.cand1_len = match_length(data, pos, offers[pos])
            assert beat.cand1_len >= 2
        beats.append(beat)
    return retrack(beats, data)


def split_copy(rng, start, period, length, splits, size=WINDOW):
    # distinct bytes, then a copy of length bytes at distance period - 1 that candidate 1 offers at its start and
    # at the given offsets into it
    out = distinct_bytes(rng, start)
    while len(out) < start + length:
        out.append(out[-period])
    while len(out) < size:
        value = rng.randrange(256)
        if value != out[-1] and value != out[-period]:
            out.append(value)
    offers = {start + offset: period - 1 for offset in (0,) + splits}
    return candidate_1_beats(bytes(out), offers)


def held_node(node):
    return node.arc is not None and node.arc.kind in ("match", "rep")


def held_short_rep_from_lane_3_lost():
    # a node entered by a match or rep offers no short rep when candidate 1 is the only lane to hit its rep 0
    offer = lze_model.offer_arcs

    def offer_altered(window, i, node, tables, plain_price, matched_price):
        arcs = offer(window, i, node, tables, plain_price, matched_price)
        if not held_node(node):
            return arcs
        beat = window.beats[i]
        dists = [window.r0[i], window.r1[i], beat.cand0_dist, beat.cand1_dist]
        lens = [beat.rep0_len, beat.rep1_len, beat.cand0_len, beat.cand1_len]
        if [q for q in range(4) if dists[q] == node.reps[0] and lens[q] >= 1] == [3]:
            arcs = [arc for arc in arcs if arc[2].arc.kind != "shortrep"]
        return arcs
    return (lze_model, "offer_arcs", offer_altered)


def flagged_literal_at(node):
    # the literal from a window node is coded against its own byte (a copy cut before its end reached the node)
    # where the beat's byte at R0 differs
    def wanted(result):
        for window, decisions in zip(split_windows(result.beats), result.decisions):
            pos = 0
            before = None
            for decision in decisions:
                if pos == node and decision.kind == "lit" and before is not None and before.kind != "lit":
                    source = window[node - before.length]
                    lengths = [source.rep0_len, source.rep1_len, source.cand0_len, source.cand1_len]
                    cut = before.length < lengths[before.q] if before.kind != "shortrep" else lengths[before.q] >= 2
                    if cut and window[node].rep0_byte != window[node].literal:
                        return True
                before = decision
                pos += decision.length
        return False
    return wanted


def split_windows(beats):
    return [beats[first:first + WINDOW] for first in range(0, len(beats), WINDOW)]


def lane_3_slot(d):
    # distances 4 to 31 take the slot of a top bit at 5
    if 4 <= d < 32:
        return 10 + ((d >> 4) & 1)
    return lp.dist_slot(d)


def lane_3_slot_high():
    # candidate 1 matches priced at slot 10 or 11 for distances 4 to 31, and R1 matches too until R0 first moves in
    # the window, since R1 takes its slot price from that lane at the window start
    offer = lze_model.offer_arcs

    def offer_altered(window, i, node, tables, plain_price, matched_price):
        arcs = offer(window, i, node, tables, plain_price, matched_price)
        moved = any(beat.cand0_len >= 2 and beat.cand0_dist != window.r0[j] for j, beat in enumerate(window.beats[:i]))
        for index, (end, price, entry) in enumerate(arcs):
            arc = entry.arc
            if arc.kind == "match" and (arc.q == 3 or (arc.q == 1 and not moved)):
                c = min(arc.length - 2, 3)
                change = tables.slot_price[c][lane_3_slot(arc.dist)] - tables.slot_price[c][lp.dist_slot(arc.dist)]
                arcs[index] = (end, price + change, entry)
        return arcs
    return (lze_model, "offer_arcs", offer_altered)


class LaneStream:
    # fresh bytes repeat no byte at any distance used so far, and copies are offered by candidate 0 or 1
    def __init__(self, rng):
        self.rng = rng
        self.data = bytearray()
        self.offers = {}
        self.used = {0, 1, 2, 3}

    def fresh(self, count=1):
        for _ in range(count):
            pos = len(self.data)
            taken = {self.data[pos - d - 1] for d in self.used if pos >= d + 1}
            self.data.append(self.rng.choice([value for value in range(256) if value not in taken]))

    def copy(self, distance, length, lane=None, splits=()):
        self.used.add(distance)
        start = len(self.data)
        for _ in range(length):
            self.data.append(self.data[-distance - 1])
        if lane is not None:
            for offset in (0,) + tuple(splits):
                self.offer(start + offset, lane, distance)

    def offer(self, pos, lane, distance):
        self.used.add(distance)
        self.offers.setdefault(pos, {})[lane] = distance

    def beats(self):
        data = bytes(self.data)
        beats = [Beat(literal=value) for value in data]
        for pos, lanes in self.offers.items():
            for lane, distance in lanes.items():
                assert match_length(data, pos, distance) >= 2
                setattr(beats[pos], lane + "_dist", distance)
                setattr(beats[pos], lane + "_len", match_length(data, pos, distance))
        beats[0].first = 1
        beats[-1].last = 1
        return retrack(beats, data)


class ShortRepBitsFrom:
    # price tables whose short rep bits of one state are read from another
    def __init__(self, tables, state, source):
        self.__dict__.update(tables.__dict__)
        self.shortrep_bits = list(tables.shortrep_bits)
        self.shortrep_bits[state] = tables.shortrep_bits[source]

    match_price = PriceTables.match_price
    rep_price = PriceTables.rep_price
    footer = PriceTables.footer


def held_short_rep_swapped():
    # a node entered by a match or rep prices its short rep with the bits of state s ^ 2 (7 and 5, 8 and 10,
    # 11 and 9)
    offer = lze_model.offer_arcs

    def offer_altered(window, i, node, tables, plain_price, matched_price):
        if held_node(node):
            tables = ShortRepBitsFrom(tables, node.state, node.state ^ 2)
        return offer(window, i, node, tables, plain_price, matched_price)
    return (lze_model, "offer_arcs", offer_altered)


def held_rep0_bit_5_set():
    # a node entered by a match or rep prices rep 0 with bit 5 of its state bits set
    offer = lze_model.offer_arcs

    def offer_altered(window, i, node, tables, plain_price, matched_price):
        if held_node(node):
            tables = RepBitsFlipped(tables, 0, node.state, 32 & ~tables.rep_bits[0][node.state])
        return offer(window, i, node, tables, plain_price, matched_price)
    return (lze_model, "offer_arcs", offer_altered)


def free_windows_fixed(beats, count, lags=(1, 2, 3, 4)):
    # the first count windows decide alike under every lag
    parses = []
    for lag in lags:
        windows = encode_stream(beats, keep_decisions=True, lag=lag).decisions[:count]
        parses.append([(d.kind, d.length, d.dist) for window in windows for d in window])
    return all(parse == parses[0] for parse in parses)


def held_rep_stream(seed, chain_windows=4, slot_distances=range(32, 48)):
    # A lead: a match of 2 at distance 1, then the byte two back at every second position, coded as short reps in
    # state 6 after literals in state 9, which raises the short rep price of state 9, and a window of matches of 2
    # at distances 32 to 47 in turn, which lowers the class 0 price of slot 10. In the next window a rep of 17 and
    # a short rep from state 11 beat a rep of 18 by about 16, and the short rep price of state 9 would lose. In the
    # last, a match of 2 at distance 4 beats one at 8 by a footer bit, which the trained class 0 price of slot 10
    # for distance 8 would reverse, and a copy of 19 at a slot 10 distance to the stream's end is coded as a match
    # of 2 and a rep 0, which beats one match by less than 32
    rng = random.Random(seed)
    stream = LaneStream(rng)
    stream.fresh(2)
    stream.copy(1, 2, "cand0")
    while len(stream.data) < chain_windows * WINDOW:
        stream.copy(1, 1)
        stream.fresh()
    del stream.data[chain_windows * WINDOW:]

    near = rng.choice(slot_distances)
    far = [d for d in slot_distances if d != near]
    count = 0
    while len(stream.data) + 3 <= (chain_windows + 1) * WINDOW:
        stream.fresh()
        stream.copy(far[count % len(far)], 2, "cand0")
        count += 1
    stream.fresh((chain_windows + 1) * WINDOW - len(stream.data))

    stream.fresh(rng.randint(1, 5))
    stream.copy(rng.choice([4, 5, 6, 7, 12, 13]), 2, "cand0")
    stream.copy(far[(count - 1) % len(far)], 19, "cand1", (17,))
    stream.fresh((chain_windows + 2) * WINDOW - len(stream.data))

    # two bytes that repeat at distances 4 and 8, three at 8: candidate 0 offers the first with its one footer
    # bit, candidate 1 the second with two, both at untrained slots
    first = len(stream.data)
    stream.offer(first + 9, "cand0", 4)
    stream.fresh(4)
    stream.copy(3, 2)
    stream.fresh(3)
    stream.copy(8, 3, "cand1")
    stream.fresh()
    stream.copy(near, 19, "cand1", (2,))
    stream.fresh((chain_windows + 3) * WINDOW - len(stream.data))
    return stream.beats()


def window_changes(beats, window, alteration, lags):
    # the decisions of one window change under the alteration at each lag
    for lag in lags:
        kept = encode_stream(beats, keep_decisions=True, lag=lag).decisions[window]
        with altered(*alteration):
            changed = encode_stream(beats, keep_decisions=True, lag=lag).decisions[window]
        if [(d.kind, d.length, d.dist) for d in kept] == [(d.kind, d.length, d.dist) for d in changed]:
            return False
    return True


def split_copy_streams():
    # one-window copies that candidate 1 alone offers: one cut a byte short of node 15 and followed by a literal,
    # one split by a short rep of two or more. Then a stream whose last two windows are decided by trained
    # prices of a held node's short rep and rep 0 and of a candidate 1 slot
    flagged = flagged_literal_at(15)
    short = held_short_rep_from_lane_3_lost()
    held_reps = held_rep_stream(HELD_REP_SEED)
    result = run(held_reps, STEPPED_LAG)
    assert free_windows_fixed(held_reps, len(result.decisions) - 1)
    assert window_changes(held_reps, len(result.decisions) - 2, held_short_rep_swapped(), (1, 2, 3, 4))
    assert changes(result, held_rep0_bit_5_set()) and changes(result, lane_3_slot_high())
    return [
        search("node 15 literal after a cut copy", flagged, cut_at(15), 8, tries=50),
        search("held short rep from candidate 1", lambda result: changes(result, short), split_at(17), 9, tries=50),
        held_reps,
    ]


def cut_at(node):
    # a copy of candidate 1 that reaches node + 1, so that its arc is cut to end at node
    def make(rng):
        start = rng.randint(3, node - 4)
        return split_copy(rng, start, rng.randint(2, min(start, 6)), node + 1 - start, ())
    return make


def split_at(offset):
    # a copy of offset + 2 bytes, offered again by candidate 1 two bytes before its end
    def make(rng):
        start = rng.randint(2, WINDOW - offset - 3)
        return split_copy(rng, start, rng.randint(2, min(start, 6)), offset + 2, (offset,))
    return make
SHORT_REP_UNIT = "EEENENNN"
SHORT_REP_WINDOWS = 24
SHORT_REP_FLIPPED = 8


def short_rep_data(rng, windows, unit=SHORT_REP_UNIT, alphabet=b"aX", back=4):
    # E copies the byte four back and N takes an alphabet byte that does not, so that after the first match each
    # unit parses as a rep 0 of 3, a literal, a short rep at state 5 and three literals
    data = bytearray(b"abcd")
    while len(data) < windows * WINDOW:
        for kind in unit:
            if kind == "E":
                data.append(data[-back])
            else:
                data.append(rng.choice([value for value in alphabet if value != data[-back]]))
    return bytes(data[:windows * WINDOW])


def state5_sums(models):
    # the partial sums that a rebuild leaves in the state 5 short rep entry while it writes the state 5 bits
    other = models.other
    price = lambda index, bit: bit_price(other[index + 5], bit)
    head = price(lp.OM_IS_MATCH, 1) + price(lp.OM_IS_REP, 1)
    far = head + price(lp.OM_IS_REP_G0, 1)
    return [price(lp.OM_IS_MATCH, 0), price(lp.OM_IS_MATCH, 1) + price(lp.OM_IS_REP, 0),
            head + price(lp.OM_IS_REP_G0, 0), far + price(lp.OM_IS_REP_G1, 0),
            far + price(lp.OM_IS_REP_G1, 1) + price(lp.OM_IS_REP_G2, 0)]


def short_rep_priced_at(window_index, position, value):
    # one node of one window prices its state 5 short rep at value
    offer = lze_model.offer_arcs
    parse = lze_model.parse_window
    calls = 0

    def parse_counting(window, start, tables, trace=None):
        nonlocal calls
        calls += 1
        return parse(window, start, tables, trace)

    def offer_altered(window, i, node, tables, plain_price, matched_price):
        if calls - 1 == window_index and i == position and node.state == 5:
            tables = copy.copy(tables)
            tables.shortrep_bits = list(tables.shortrep_bits)
            tables.shortrep_bits[5] = value
        return offer(window, i, node, tables, plain_price, matched_price)
    return [(lze_model, "parse_window", parse_counting), (lze_model, "offer_arcs", offer_altered)]


STATE_KIND_FIELDS = {0: [("lit_bits", None)], 1: [("match_bits", None)], 3: [("rep_bits", 1)],
                     4: [("rep_bits", 2), ("rep_bits", 3)], 5: [("shortrep_bits", None), ("rep_bits", 0)]}
STATE_WRITES = [(group, kind) for group in range(3) for kind in sorted(STATE_KIND_FIELDS)]
TREE_FIELDS = ["special", "align", "match_len", "rep_len"]


def rebuild_mix(old, new, state_parts, tree_parts, literals_new):
    # tables part way through a rebuild: the state entries in write order and then the slot prices, the tree
    # tables in walk order, each taken from the new tables up to its own point, and the literal probabilities
    # from either
    mixed = copy.copy(old)
    mixed.lit_bits = list(old.lit_bits)
    mixed.match_bits = list(old.match_bits)
    mixed.shortrep_bits = list(old.shortrep_bits)
    mixed.rep_bits = [list(row) for row in old.rep_bits]
    for group, kind in STATE_WRITES[:state_parts]:
        for name, row in STATE_KIND_FIELDS[kind]:
            for state in range(4 * group, 4 * group + 4):
                if row is None:
                    getattr(mixed, name)[state] = getattr(new, name)[state]
                else:
                    mixed.rep_bits[row][state] = new.rep_bits[row][state]
    if state_parts > len(STATE_WRITES):
        mixed.slot_price = new.slot_price
    for name in TREE_FIELDS[:tree_parts]:
        setattr(mixed, name, getattr(new, name))
    if literals_new:
        mixed.lit_probs = new.lit_probs
    return mixed


def parses_by_lag(beats, lag):
    # window, start node, tables and decisions of each window at one lag
    parse = lze_model.parse_window
    seen = []

    def parse_kept(window, start, tables, trace=None):
        decisions, end = parse(window, start, tables, trace)
        seen.append((window, start, tables, [(d.kind, d.length, d.dist) for d in decisions]))
        return decisions, end
    with altered(lze_model, "parse_window", parse_kept):
        encode_stream(beats, lag=lag)
    return seen


def rebuild_mixes_agree(beats):
    # every window parses alike with any mix of the tables before and after the rebuild it may meet
    new = parses_by_lag(beats, STEPPED_LAG)
    old = parses_by_lag(beats, FREE_LAG)
    for (window, start, tables, decisions), (_, _, before, _) in zip(new, old):
        for state_parts in range(len(STATE_WRITES) + 2):
            for tree_parts in range(len(TREE_FIELDS) + 1):
                for literals_new in (False, True):
                    mixed = rebuild_mix(before, tables, state_parts, tree_parts, literals_new)
                    got = lze_model.parse_window(window, start, mixed)[0]
                    if [(d.kind, d.length, d.dist) for d in got] != decisions:
                        return False
    return True


def rebuild_short_rep_stream(seed=0, windows=SHORT_REP_WINDOWS):
    # A rebuild writes the state bits one beat per kind, so the short rep entry of a state passes through the sums
    # of the kinds before it. From window SHORT_REP_FLIPPED on, either of the two sums before the last turns every
    # state 5 short rep of the stream into a literal, and a window relaxed while the rebuild writes them changes
    beats = rep_lead_beats(short_rep_data(random.Random(seed), windows), windows * WINDOW)
    result = encode_stream(beats, keep_decisions=True)
    kinds = [(d.kind, d.length) for window in result.decisions for d in window]
    unit = [("rep", 3), ("lit", 1), ("shortrep", 1)] + [("lit", 1)] * 3
    head = [("lit", 1)] * 4 + [("match", 3)] + unit[1:]
    assert kinds == (head + unit * windows * WINDOW)[:len(kinds)]
    assert len({encode_stream(beats, lag=lag).output for lag in range(1, SETTLED_LAG + 2)}) == 1
    assert rebuild_mixes_agree(beats)
    coder = StreamCoder(bytes(b.literal for b in beats))
    sums = []
    for window in result.decisions:
        sums.append(state5_sums(coder.models))
        for decision in window:
            coder.code(decision)
    for window_index in range(SHORT_REP_FLIPPED, windows):
        for position in range(0, WINDOW, len(SHORT_REP_UNIT)):
            for value in sums[window_index][3:]:
                with contextlib.ExitStack() as stack:
                    for owner, name, replacement in short_rep_priced_at(window_index, position, value):
                        stack.enter_context(altered(owner, name, replacement))
                    assert encode_stream(beats).output != result.output
    return [beats]


def tree_lane_6_flag_lost(tables, models):
    # the tree tables rebuilt with lane 6 of every tree word read as if its low four bits were zero where they
    # are exactly 1, which moves the price of a 1 for probabilities such as 993, 1201 and 2017
    other = list(models.other)
    for index in range(lp.OM_SPECIAL + 6, lp.OM_TOTAL, 8):
        if other[index] & 15 == 1:
            other[index] &= ~15
    # tables built under this change call it again, and return here once nothing is left to change
    if other == models.other:
        return
    read = Models()
    read.lit = models.lit
    read.other = other
    tree = PriceTables(read)
    for name in ("special", "align", "match_len", "rep_len"):
        setattr(tables, name, getattr(tree, name))


def tree_lane_6_streams():
    # a stepped stream of two windows whose second window changes with that read
    lost = rebuilt_with(tree_lane_6_flag_lost)
    return [search("tree lane 6 low bits", lambda result: changes(result, lost),
                   lambda rng: chunk_data(rng, rng.randint(WINDOW + 2, 2 * WINDOW)), 12, tries=200, lag=STEPPED_LAG)]
def odd_index_price(tables, literal, prev, mbyte=None):
    # every 0 bit read from literal macro 0 priced at the odd probability index above its own, except the level 1
    # bit of the plain path, which takes the second price of word 0
    total = 0
    for index, bit in lp.literal_path(literal, prev, mbyte):
        k = index % lp.LIT_SIZE
        p = tables.lit_probs[index]
        if bit == 0 and (k >> 2) % 6 == 0 and k not in (2, 3):
            p |= 16
        total += bit_price(p, bit)
    return total


def odd_index_streams(seed):
    # a two-window stepped stream of a small alphabet whose second window changes under odd_index_price. The first
    # window moves the models away from 1024, where the odd index gives the same price
    rng = random.Random(seed)
    for _ in range(2000):
        size = rng.randint(3, 6)
        data = bytes(rng.choice(b"abcdefgh"[:size]) for _ in range(2 * WINDOW))
        if changes(run(data, STEPPED_LAG), (PriceTables, "plain_lit", odd_index_price),
                   (PriceTables, "matched_lit", odd_index_price)):
            return [data]
    raise SystemExit("stepped_odd_index: no stream found")


SHARED_MACRO = 2
SHARED_LEAD = 10
SHARED_ALPHABETS = [b"a ", b"a a0", b"a 01", b"aa 0 1", b" 0a", b"0 a,", b"a 0."]


def macro_reads(literal, prev, mbyte=None):
    # the literal model indices of a path whose words sit in literal macro SHARED_MACRO
    return [index for index, _ in lp.literal_path(literal, prev, mbyte)
            if (index % lp.LIT_SIZE >> 2) % 6 == SHARED_MACRO]


def read_answered(position, index, word):
    # the read of one last-window literal that fetches index answered with the same lane of another word
    def path_price(tables, path):
        return sum(bit_price(tables.lit_probs[word + (i & 3) if i == index else i], b) for i, b in path)

    def gather(window, tables):
        plain, matched = literal_prices(window, tables)
        if window.is_last and position < len(plain):
            beat = window.beats[position]
            prev = window.beats[position - 1].literal if position else window.prev
            plain[position] = path_price(tables, lp.literal_path(beat.literal, prev))
            matched[position] = path_price(tables, lp.literal_path(beat.literal, prev, beat.rep0_byte))
        return plain, matched
    return gather


def shared_read_hits(beats, lead, words):
    # (position, index, word) of every last-window read of the macro whose answer with a word that the coder reads
    # in the lead changes the bytes
    output = encode_stream(beats).output
    data = bytes(beat.literal for beat in beats)
    hits = []
    for p in range(lead, len(beats)):
        reads = set(macro_reads(data[p], data[p - 1])) | set(macro_reads(data[p], data[p - 1], beats[p].rep0_byte))
        for index in sorted(reads):
            for word in words:
                if word == index & ~3:
                    continue
                with altered(lze_model, "literal_prices", read_answered(p - lead, index, word)):
                    if encode_stream(beats).output != output:
                        hits.append((p - lead, index, word))
    return hits


def shared_read_streams(seed, count, least):
    # The lead of a and space, then one window of a small alphabet whose bytes change under at least `least` of the
    # reads of literal macro 2 answered with a word that the coder reads while it codes the lead: words 2 and 44 of
    # context 0 and word 2 of context 1
    rng = random.Random(seed)
    lead = SHARED_LEAD * WINDOW
    data = bytes(b"a "[i % 2] for i in range(lead))
    words = sorted({index & ~3 for i in range(1, lead) for index in macro_reads(data[i], data[i - 1])})
    assert words == [8, 176, lp.LIT_SIZE + 8]
    found = []
    for _ in range(200):
        alphabet = rng.choice(SHARED_ALPHABETS)
        beats = settled_beats(data + bytes(rng.choice(alphabet) for _ in range(WINDOW)), lead)
        if len(shared_read_hits(beats, lead, words)) < least:
            continue
        if settled_window(beats) > SHARED_LEAD - SETTLED_LAG:
            continue
        if len({encode_stream(beats, lag=lag).output for lag in range(1, SETTLED_LAG + 1)}) == 1:
            found.append(beats)
            if len(found) == count:
                return found
    raise SystemExit("shared_reads: too few streams found")
FOOTER_ENTRY_LEAD = 5
FOOTER_ENTRY_TRAIN = (111, 12)
FOOTER_ENTRY_COPY = 4
FOOTER_ENTRY_TIES = ((0, 17, 19), (6, 42, 44), (12, 82, 74), (18, 29, 24), (24, 122, 126))


def special_from(entry, source):
    def change(tables):
        tables.special[entry] = source(tables)
    return tables_changed(change)


def footer_entry_beats(rng):
    # Lead windows of fresh bytes, the last of which copies 12 bytes from distance 111 to move the root of the slot
    # 13 footer tree, then a window of five ties. Each tie copies 4 bytes found at both distances of its pair,
    # offered as candidates 0 and 1 in that order, and the copy of candidate 1 runs one byte further, so that both
    # lanes offer a length of 4. The bytes that both copies read are planted in the lead
    start = FOOTER_ENTRY_LEAD * WINDOW
    train = start - WINDOW
    far, count = FOOTER_ENTRY_TRAIN
    copies = {pos: far for pos in range(train, train + count)}
    reserved = set(copies) | {pos - far - 1 for pos in copies}
    planted = {}
    offers = {train: (far, 0)}
    for offset, first, second in FOOTER_ENTRY_TIES:
        pos = start + offset
        near, back = sorted((first + 1, second + 1))
        shared = {pos - near + index: pos - back + index for index in range(FOOTER_ENTRY_COPY)}
        assert not (reserved | set(planted) | set(planted.values())) & (set(shared) | set(shared.values()))
        assert max(shared) < start
        planted.update(shared)
        copies.update({at: first for at in range(pos, pos + FOOTER_ENTRY_COPY)})
        planted[pos + FOOTER_ENTRY_COPY] = pos + FOOTER_ENTRY_COPY - second - 1
        offers[pos] = (first, second)
    stream = PlannedStream(rng)
    stream.used.update({far} | {d for _, first, second in FOOTER_ENTRY_TIES for d in (first, second)})
    stream.extend(start + WINDOW, copies, planted)
    data = bytes(stream.data)
    beats = tie_beats(data, offers)
    beats[train].cand1_dist = beats[train].cand1_len = 0
    return retrack(beats, data)


def footer_entry_streams():
    # The ties of the last window cost the same at both distances in every table that the stream can give, since
    # only the window before them codes a footer, of slot 13 and from the other side of its root than 122 and
    # 126. The last window is priced from the tables after the lead, so the faults below change its bytes: special
    # entries 17 and 74 holding the price of 111, the last special entry that a rebuild drives on bus 0, entry 42
    # that of 127, the last on bus 1, and entries 29 and 126 that of align entry 15, the last footer write of bus 1
    beats = footer_entry_beats(random.Random(71))
    result = run(beats, STEPPED_LAG)
    parsed = [[(d.kind, d.dist, d.length) for d in window if d.kind != "lit"] for window in result.decisions]
    assert parsed[:-2] == [[]] * (FOOTER_ENTRY_LEAD - 1)
    assert parsed[-2] == [("match", FOOTER_ENTRY_TRAIN[0], FOOTER_ENTRY_TRAIN[1])]
    assert parsed[-1] == [("match", first, FOOTER_ENTRY_COPY) for _, first, _ in FOOTER_ENTRY_TIES]
    assert all(encode_stream(beats, lag=lag).output == result.output for lag in LENGTH_LAGS)
    faults = [special_from(17, lambda tables: tables.special[111]),
              special_from(74, lambda tables: tables.special[111]),
              special_from(42, lambda tables: tables.special[127]), special_from(29, lambda tables: tables.align[15]),
              special_from(126, lambda tables: tables.align[15])]
    assert all(changes(result, fault) for fault in faults)
    return [beats]


ALIGN_ENTRY_LEAD = 10
ALIGN_ENTRY_TRAIN = ((8, 2), (8, 12), (8, 22), (9, 2), (9, 12), (9, 22))
ALIGN_ENTRY_TRAIN_COPY = 6
ALIGN_ENTRY_WINDOWS = 4
ALIGN_ENTRY_POSITIONS = (4, 10, 16, 22, 28)
ALIGN_ENTRY_BASES = (143, 239, 223, 207, 191)


def align_entry_beats(rng):
    # Lead windows of fresh bytes, the last two with copies of 6 from distances that end in 0 (align entry 0), then
    # tie windows. Each tie copies 4 bytes found at two distances of one slot that end in 15 and 7, offered as
    # candidates 0 and 1 in that order, and the copy of candidate 1 runs one byte further. The ties at one window
    # position all read one block of the lead, which repeats the 4 bytes 8 before it, so their distances grow by 32
    # a window. The bases keep every distance out of the four before it and the blocks apart
    start = ALIGN_ENTRY_LEAD * WINDOW
    copies, planted, offers = {}, {}, {}
    taken = set()
    blocks = []
    for offset, base in zip(ALIGN_ENTRY_POSITIONS, ALIGN_ENTRY_BASES):
        block = start + offset - base + 7
        assert not set(range(block - 8, block + FOOTER_ENTRY_COPY)) & taken
        taken |= set(range(block - 8, block + FOOTER_ENTRY_COPY))
        planted.update({block + index: block - 8 + index for index in range(FOOTER_ENTRY_COPY)})
        blocks.append(block)
    used = set()
    for window, offset in ALIGN_ENTRY_TRAIN:
        pos = window * WINDOW + offset
        d = next(d for d in range(128, 400, 16) if d not in used
                 and not {pos - d - 1 + index for index in range(ALIGN_ENTRY_TRAIN_COPY)} & taken)
        used.add(d)
        for at in range(pos, pos + ALIGN_ENTRY_TRAIN_COPY):
            copies[at] = d
            taken |= {at, at - d - 1}
        offers[pos] = (d, 0)
    for window in range(ALIGN_ENTRY_LEAD, ALIGN_ENTRY_LEAD + ALIGN_ENTRY_WINDOWS):
        for offset, block in zip(ALIGN_ENTRY_POSITIONS, blocks):
            pos = window * WINDOW + offset
            near = pos - block - 1
            assert near % 16 == 7 and near >= 128
            used |= {near, near + 8}
            copies.update({at: near + 8 for at in range(pos, pos + FOOTER_ENTRY_COPY)})
            planted[pos + FOOTER_ENTRY_COPY] = pos + FOOTER_ENTRY_COPY - near - 1
            offers[pos] = (near + 8, near)
    stream = PlannedStream(rng)
    stream.used.update(used)
    stream.extend((ALIGN_ENTRY_LEAD + ALIGN_ENTRY_WINDOWS) * WINDOW, copies, planted)
    data = bytes(stream.data)
    beats = tie_beats(data, offers)
    for pos, (_, second) in offers.items():
        if not second:
            beats[pos].cand1_dist = beats[pos].cand1_len = 0
    return retrack(beats, data), offers


def align_7_from(source):
    def change(tables):
        tables.align[7] = tables.align[source]
    return tables_changed(change)


def align_entry_streams():
    # The lead moves the align root towards 0, and no window codes align 7 or 15 before the ties, so the first
    # ties cost the same at both distances and candidate 0 wins. Each tie then codes align 15, which only widens its
    # lead, and a rebuild writes align entries 7 and 15 in one cycle. The windows run free, and their bytes change
    # when align entry 7 holds the price of entry 0, 4, 2 or 6, as a rebuild gives it for four cycles when entry 7
    # loads with every bus 0 align write
    beats, offers = align_entry_beats(random.Random(1))
    result = run(beats, STEPPED_LAG)
    for index, window in enumerate(result.decisions):
        wanted = [("match", first, ALIGN_ENTRY_TRAIN_COPY if not second else FOOTER_ENTRY_COPY)
                  for pos, (first, second) in sorted(offers.items()) if pos // WINDOW == index]
        assert [(d.kind, d.dist, d.length) for d in window if d.kind != "lit"] == wanted
    assert all(encode_stream(beats, lag=lag).output == result.output for lag in LENGTH_LAGS)
    assert all(changes(result, align_7_from(source), lag=lag) for source in (0, 4, 2, 6) for lag in LENGTH_LAGS)
    return [beats]


def first_window_decisions(beats, tables):
    # the decisions of window 0 when it is priced from the given tables
    parse = lze_model.parse_window
    found = []

    def parse_with(window, start, window_tables, trace=None):
        decisions, end = parse(window, start, window_tables if found else tables, trace)
        found.append([(d.kind, d.length, d.dist) for d in decisions])
        return decisions, end

    with altered(lze_model, "parse_window", parse_with):
        encode_stream(beats, lag=FREE_LAG)
    return found[0]


def first_change(decisions, model):
    # the position of the first decision that differs from the model's, or None
    position = 0
    for decision, expected in zip(decisions, model):
        if decision != expected:
            return position
        position += expected[1]
    return None


def stale_mixes_change(beats, stale, reach):
    # Window 0 parses differently before position reach under every mix of stale and initial tables in which some
    # table is stale and the slot prices or the match length table are. Literal probabilities are initial in all
    initial = PriceTables(Models())
    model = first_window_decisions(beats, initial)
    for state_parts in range(len(STATE_WRITES) + 2):
        for tree_parts in range(len(TREE_FIELDS) + 1):
            if state_parts == tree_parts == 0:
                continue
            if state_parts > len(STATE_WRITES) and tree_parts > TREE_FIELDS.index("match_len"):
                continue
            mixed = rebuild_mix(stale, initial, state_parts, tree_parts, True)
            position = first_change(first_window_decisions(beats, mixed), model)
            if position is None or position >= reach:
                return False
    return True


def init_race_streams(seed, tail=INIT_RACE_TAIL, reach=INIT_RACE_REACH):
    # A stream of a trained lead window, a window of random bytes and a last window of tail random bytes, then one
    # window of a small alphabet. With the byte stream paced to a beat in 128 cycles the coder is held by its
    # output. It codes the random window long after the rebuild before it has ended, and codes the last window
    # about 270 cycles after the random window's rebuild request, while that rebuild of about 410 cycles still runs.
    # The second stream changes early in its window when priced from the first stream's end models
    rng = random.Random(seed)
    for _ in range(1000):
        lead = bytes(rng.choice(b"abcabcXY") for _ in range(WINDOW))
        first = beats_from_bytes(lead + bytes(rng.randrange(256) for _ in range(WINDOW + tail)))
        alphabet = rng.choice(INIT_RACE_ALPHABETS)
        second = beats_from_bytes(bytes(rng.choice(alphabet) for _ in range(WINDOW)))
        result = encode_stream(first, keep_decisions=True, lag=FREE_LAG)
        coder = StreamCoder(bytes(beat.literal for beat in first))
        for window in result.decisions:
            for decision in window:
                coder.code(decision)
        if stale_mixes_change(second, PriceTables(coder.models), reach):
            return [first, second]
    raise SystemExit("init_race: no stream found")


def main():
    cases = {
        "cache_runs": (cache_run_streams(41), FREE_LAG),
        "far_paced": ([far_data(random.Random(43), FAR_SIZE), far_data(random.Random(44), FAR_SIZE)], FREE_LAG),
        "stepped_gather": (gather_streams(40), STEPPED_LAG),
        "refresh_overlap": (overlap_streams(45), FREE_LAG),
        "stepped_rep3": (rep3_streams(), STEPPED_LAG),
        "settled_pairs": (pair_settled_streams(2), FREE_LAG),
        "trained_footer": (footer_streams(1), STEPPED_LAG),
        "byte_runs": (byte_runs(3), FREE_LAG),
        "settled_reps": (rep_settled_streams(6), FREE_LAG),
        "stepped_matched": (gather_streams(47, matched_bit_cleared(MATCHED_POSITION, 8), "stepped_matched"),
                            STEPPED_LAG),
        "settled_high_pairs": (pair_settled_streams(3, HIGH_PAIR, HIGH_ALPHABETS, matched_high_second_bit,
                                                    "settled_high_pairs"), FREE_LAG),
        "tail_ties": (tail_tie_streams(), STEPPED_LAG),
        "settled_stalls": (stall_settled_streams(7) + [stall_macro3_stream(seed) for seed in MACRO3_SEEDS], FREE_LAG),
        "entry_ties": (entry_tie_streams(), STEPPED_LAG),
        "far_lead": (far_lead_streams(), FREE_LAG),
        "stepped_rep_prices": (rep_price_streams(), STEPPED_LAG),
        "split_copies": (split_copy_streams(), STEPPED_LAG),
        "rebuild_short_reps": (rebuild_short_rep_stream(), FREE_LAG),
        "tree_lane_6": (tree_lane_6_streams(), STEPPED_LAG),
        "stepped_odd_index": (odd_index_streams(1), STEPPED_LAG),
        "shared_reads": (shared_read_streams(1, 1, 8), FREE_LAG),
        "footer_entry_ties": (footer_entry_streams(), STEPPED_LAG),
        "align_entry_ties": (align_entry_streams(), STEPPED_LAG),
        "init_race": (init_race_streams(1), FREE_LAG),
    }
    for name, (streams, lag) in cases.items():
        info = write_case(name, streams, lag)
        print(f"{name:18s} streams {info[1]:3d} positions {sum(info[3::4]):6d} bytes {info[2]:5d}")


if __name__ == "__main__":
    main()
