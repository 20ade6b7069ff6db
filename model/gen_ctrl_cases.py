#!/usr/bin/env python3
import random

import lze_model
import range_coder
from gen_cases import altered, far_data, run, settled_beats, write_case
from lze_model import FREE_LAG, STEPPED_LAG, WINDOW, encode_stream, literal_prices
from prices import PriceTables
from range_coder import StreamCoder

CACHE_RUN_STREAMS = 4
FAR_SIZE = 10 * WINDOW
GATHER_POSITION = 19
OVERLAP_STREAMS = 3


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


def gather_streams(seed):
    # two-window stepped streams of a small alphabet whose bytes change under gather_replaced
    rng = random.Random(seed)
    replaced = gather_replaced(GATHER_POSITION)
    for _ in range(20000):
        size = rng.randint(3, 6)
        data = bytes(rng.choice(b"abcdefgh"[:size]) for _ in range(2 * WINDOW))
        result = run(data, STEPPED_LAG)
        with altered(lze_model, "literal_prices", replaced):
            if encode_stream(result.beats, lag=STEPPED_LAG).output != result.output:
                return [data]
    raise SystemExit("stepped_gather: no stream found")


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


def main():
    cases = {
        "cache_runs": (cache_run_streams(41), FREE_LAG),
        "far_paced": ([far_data(random.Random(43), FAR_SIZE), far_data(random.Random(44), FAR_SIZE)], FREE_LAG),
        "stepped_gather": (gather_streams(40), STEPPED_LAG),
        "refresh_overlap": (overlap_streams(45), FREE_LAG),
    }
    for name, (streams, lag) in cases.items():
        info = write_case(name, streams, lag)
        print(f"{name:16s} streams {info[1]:3d} positions {sum(info[3::4]):6d} bytes {info[2]:5d}")


if __name__ == "__main__":
    main()
