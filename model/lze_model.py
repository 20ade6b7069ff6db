#!/usr/bin/env python3
import sys
from dataclasses import dataclass, field

import lzma_paths as lp
from beat import Beat, split_streams, track_reps
from prices import COST_MAX, PriceTables
from range_coder import Decision, Models, StreamCoder

WINDOW = 32
FREE_LAG = 2
STEPPED_LAG = 1


@dataclass
class Node:
    cost: int = COST_MAX
    state: int = 0
    reps: tuple = (0, 0, 0, 0)
    flag: bool = False
    back: int = -1
    arc: Decision = None


@dataclass
class Window:
    beats: list
    r0: list
    r1: list
    prev: int
    is_last: bool

    @property
    def horizon(self):
        return len(self.beats)


@dataclass
class StreamResult:
    positions: int
    output: bytes
    cycles: int
    windows: int
    decisions: list = field(default_factory=list)


@dataclass
class Trace:
    replaced: list = field(default_factory=list)
    ties: list = field(default_factory=list)


def saturate(cost):
    return min(cost, COST_MAX)


def literal_prices(window, tables):
    plain = []
    matched = []
    prev = window.prev
    for beat in window.beats:
        plain.append(tables.plain_lit(beat.literal, prev))
        matched.append(tables.matched_lit(beat.literal, prev, beat.rep0_byte))
        prev = beat.literal
    return plain, matched


def offer_arcs(window, i, node, tables, plain_price, matched_price):
    # arcs from node i in offer order, as (end node, price, entry)
    H = window.horizon
    s = node.state
    reps = node.reps
    beat = window.beats[i]
    dists = [window.r0[i], window.r1[i], beat.cand0_dist, beat.cand1_dist]
    lens = [beat.rep0_len, beat.rep1_len, beat.cand0_len, beat.cand1_len]
    arcs = []

    # literal
    price = tables.lit_bits[s] + (plain_price if s < 7 else matched_price)
    arc = Decision("lit", 1, literal=beat.literal)
    arcs.append((i + 1, price, Node(state=lp.next_state_literal(s), reps=reps, flag=False, arc=arc)))

    # short rep
    short_q = next((q for q in range(4) if dists[q] == reps[0] and lens[q] >= 1), None)
    if short_q is not None:
        ls = lens[short_q]
        at_end = window.is_last and i + 1 == H
        if ls >= 2 or at_end or window.r0[i + 1] == reps[0]:
            arc = Decision("shortrep", 1, dist=reps[0], literal=beat.literal, q=short_q)
            entry = Node(state=lp.next_state_shortrep(s), reps=reps, flag=ls >= 2, arc=arc)
            arcs.append((i + 1, tables.shortrep_bits[s], entry))

    # matches and reps, every length
    for q in range(4):
        length_q = lens[q]
        if length_q < 2:
            continue
        d = dists[q]
        end = i + length_q
        full = end <= H and ((window.is_last and end == H) or window.r0[end] == d)
        lmax = min(length_q if full else length_q - 1, H - i)
        rep_index = next((k for k in range(4) if reps[k] == d), None)
        for length in range(2, lmax + 1):
            if rep_index is None:
                price = tables.match_price(s, d, length)
                next_reps = (d,) + reps[:3]
                arc = Decision("match", length, dist=d, q=q)
                state = lp.next_state_match(s)
            else:
                price = tables.rep_price(s, rep_index, length)
                next_reps = (d,) + reps[:rep_index] + reps[rep_index + 1:]
                arc = Decision("rep", length, dist=d, rep_index=rep_index, q=q)
                state = lp.next_state_rep(s)
            entry = Node(state=state, reps=next_reps, flag=length < length_q, arc=arc)
            arcs.append((i + length, price, entry))
    return arcs


def parse_window(window, start, tables, trace=None):
    # start holds node 0 (state, reps, flag); returns decisions and node H
    H = window.horizon
    beats = window.beats
    nodes = [Node() for _ in range(H + 1)]
    nodes[0] = Node(cost=0, state=start.state, reps=start.reps, flag=start.flag)
    plain, matched = literal_prices(window, tables)

    for i in range(H):
        node = nodes[i]
        assert node.cost < COST_MAX, "node left unreached"
        candidates = offer_arcs(window, i, node, tables, plain[i], matched[i])

        # strictly cheaper replaces, in offer order
        for target, price, entry in candidates:
            cost = saturate(node.cost + price)
            held = nodes[target]
            if cost < held.cost:
                if trace is not None and held.arc is not None:
                    trace.replaced.append((i, target, entry.arc, held.arc))
                entry.cost = cost
                entry.back = i
                nodes[target] = entry
            elif trace is not None and cost == held.cost and held.back == i:
                trace.ties.append((i, target, held.arc, entry.arc))

    # backtrack
    path = []
    n = H
    while n > 0:
        path.append(n)
        n = nodes[n].back
    path.reverse()
    decisions = []
    n = 0
    prev = window.prev
    for target in path:
        arc = nodes[target].arc
        arc.prev = prev
        arc.literal = beats[n].literal
        if arc.kind == "lit" and nodes[n].state >= 7:
            arc.mbyte = beats[n].literal if nodes[n].flag else beats[n].rep0_byte
        decisions.append(arc)
        prev = beats[target - 1].literal
        n = target
    return decisions, nodes[H]


def encode_stream(beats, keep_decisions=False, trace=None, lag=FREE_LAG):
    data = bytes(b.literal for b in beats)
    reps_before, r0_end = track_reps(beats)
    r0 = [r[0] for r in reps_before] + [r0_end]
    r1 = [r[1] for r in reps_before]
    coder = StreamCoder(data)

    # window n is priced from the models after window n - lag was coded, and
    # the first lag windows from the initial models. a free-running engine
    # may see newer tables than lag 2 gives, which changes only the length of
    # a multi-window stream. lag 1 is exact for an engine that is offered each
    # window only after the previous one was coded and its tables rebuilt.
    initial = PriceTables(Models())
    snapshots = []
    start = Node(cost=0)
    count = 0
    all_decisions = []
    for first in range(0, len(beats), WINDOW):
        last = min(first + WINDOW, len(beats))
        window = Window(
            beats=beats[first:last],
            r0=r0[first:last + 1],
            r1=r1[first:last],
            prev=data[first - 1] if first else 0,
            is_last=last == len(beats),
        )
        tables = initial if count < lag else PriceTables(snapshots[count - lag])
        decisions, start = parse_window(window, start, tables, trace)
        for decision in decisions:
            coder.code(decision)
        snapshots.append(coder.models.copy())
        if count >= lag:
            snapshots[count - lag] = None
        if keep_decisions:
            all_decisions.append(decisions)
        count += 1
    output = coder.finish()
    return StreamResult(len(beats), output, coder.rc.cycles, count, all_decisions)


def encode_beats(beats, keep_decisions=False, lag=FREE_LAG):
    return [encode_stream(stream, keep_decisions, lag=lag) for stream in split_streams(beats)]


def read_beats(path):
    with open(path) as handle:
        return [Beat.unpack(int(line, 16)) for line in handle if line.strip()]


def main():
    # --stepped prices each window from the models after the previous one
    args = sys.argv[1:]
    lag = STEPPED_LAG if "--stepped" in args else FREE_LAG
    paths = [arg for arg in args if arg != "--stepped"]
    results = encode_beats(read_beats(paths[0]), lag=lag)
    for result in results:
        sys.stdout.write(result.output.hex() + "\n")
    for index, result in enumerate(results):
        sys.stderr.write(f"stream {index}: {result.positions} positions, {len(result.output)} bytes, "
                         f"{result.cycles} coder cycles\n")


if __name__ == "__main__":
    main()
