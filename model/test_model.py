#!/usr/bin/env python3
import pathlib
import random
import sys
import unittest

MODEL = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL))

import gen_cases
import gen_logp
import lzma_decode
from beat import Beat, split_streams, track_reps
from lze_model import FREE_LAG, STEPPED_LAG, WINDOW, Node, Window, encode_stream, offer_arcs
from prices import PriceTables
from range_coder import Models
from lzma_decode import decode, decode_with_lzma
from matchfinder import beats_from_bytes

CASES = MODEL.parent / "tests" / "cases"
RATIO_MIN = 2.8
RATIO_MAX = 3.4


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def load_case(name):
    beats = [Beat.unpack(word) for word in read_hex(CASES / f"{name}.beats.hex")]
    output = bytes(read_hex(CASES / f"{name}.bytes.hex"))
    info = read_hex(CASES / f"{name}.info.hex")
    return beats, output, info


def check_case(name, flip=None):
    # returns a list of problems; flip = index of an output byte to invert
    beats, output, info = load_case(name)
    if flip is not None:
        output = output[:flip] + bytes([output[flip] ^ 0xFF]) + output[flip + 1:]
    streams = split_streams(beats)
    problems = []
    if info[:3] != [len(beats), len(streams), len(output)] or len(info) != 3 + 4 * len(streams):
        return [f"{name}: info header does not match the files"]
    offset = 0
    for index, stream in enumerate(streams):
        positions, size, flags, cycles = info[3 + 4 * index:7 + 4 * index]
        one_window = flags & 1
        lag = STEPPED_LAG if flags & 2 else FREE_LAG
        data = bytes(beat.literal for beat in stream)
        chunk = output[offset:offset + size]
        offset += size
        tag = f"{name} stream {index}"
        if positions != len(stream) or one_window != int(len(stream) <= WINDOW) or flags >> 2:
            problems.append(f"{tag}: info fields wrong")
        result = encode_stream(stream, lag=lag)
        if result.output != chunk:
            problems.append(f"{tag}: model output differs from the committed bytes")
        if result.cycles != cycles:
            problems.append(f"{tag}: cycle count differs from info")
        for decoder in (decode, decode_with_lzma):
            try:
                decoded = decoder(chunk, len(data))
            except Exception as error:
                problems.append(f"{tag}: {decoder.__name__} failed: {error}")
                continue
            if decoded != data:
                problems.append(f"{tag}: {decoder.__name__} output differs from the literals")
    return problems


def case_names():
    names = sorted(path.name[:-len(".beats.hex")] for path in CASES.glob("*.beats.hex"))
    if not names:
        raise RuntimeError("no cases found in tests/cases")
    return names


class CaseTest(unittest.TestCase):
    def test_cases_decode(self):
        for name in case_names():
            with self.subTest(case=name):
                self.assertEqual(check_case(name), [])

    def test_expected_cases_present(self):
        wanted = {"workload", "r1_literal_pairs", "r4_abcabc", "r4_rep1_full", "r4_end_match",
                  "r5_literal_takeover", "single_literal", "all_same", "r2_r3_full_buffer",
                  "r8_two_streams", "random_small", "random_window", "end_short_rep", "order_tie",
                  "short_rep_two", "stepped", "price_window", "sparse_candidates", "stepped_prices",
                  "stepped_ties", "footer_ties"}
        self.assertEqual(wanted - set(case_names()), set())

    def test_stepped_case(self):
        # every stream flagged, several windows long, and some parse that
        # the free-running lag would not give
        beats, output, info = load_case("stepped")
        streams = split_streams(beats)
        flags = info[5::4]
        self.assertTrue(all(flag == 2 for flag in flags), flags)
        self.assertTrue(all(len(stream) >= 4 * WINDOW for stream in streams))
        differ = [encode_stream(stream, lag=STEPPED_LAG).output != encode_stream(stream).output for stream in streams]
        self.assertTrue(any(differ))

    def test_workload_ratio(self):
        beats, output, info = load_case("workload")
        self.assertEqual(info[1], 1)
        self.assertGreaterEqual(info[3], 8192)
        ratio = info[3] / info[4]
        self.assertTrue(RATIO_MIN <= ratio <= RATIO_MAX, f"ratio {ratio:.2f}")

    def test_flipped_byte_is_caught(self):
        _, output, _ = load_case("workload")
        for name, flip in [("workload", len(output) // 2), ("r4_abcabc", 3)]:
            problems = check_case(name, flip=flip)
            for decoder in ("decode", "decode_with_lzma"):
                self.assertTrue(any(f": {decoder} " in p for p in problems), f"{name}: {decoder} missed the flip")


class RandomStreamTest(unittest.TestCase):
    def test_random_streams_decode(self):
        rng = random.Random(23)
        for trial in range(60):
            size = rng.randint(1, 400)
            data = gen_cases.random_data(rng, size, trial % 4)
            result = encode_stream(beats_from_bytes(data))
            with self.subTest(trial=trial, size=size):
                self.assertEqual(decode(result.output, size), data)
                self.assertEqual(decode_with_lzma(result.output, size), data)


def window_of(data, is_last=True):
    beats = beats_from_bytes(data)
    before, r0_end = track_reps(beats)
    return Window(beats, [r[0] for r in before] + [r0_end], [r[1] for r in before], 0, is_last)


def arc_ends(window, i, reps=(0, 0, 0, 0)):
    tables = PriceTables(Models())
    arcs = offer_arcs(window, i, Node(cost=0, reps=reps), tables, 0, 0)
    return [(entry.arc.kind, end) for end, _, entry in arcs]


class ArcRuleTest(unittest.TestCase):
    def test_full_length_at_stream_end(self):
        window = window_of(b"abcabc")
        self.assertEqual(arc_ends(window, 3), [("lit", 4), ("match", 5), ("match", 6)])

    def test_full_length_needs_r0_of_end_node(self):
        window = window_of(b"abcabc", is_last=False)
        self.assertEqual(arc_ends(window, 3), [("lit", 4), ("match", 5), ("match", 6)])
        window.r0[6] = 5
        self.assertEqual(arc_ends(window, 3), [("lit", 4), ("match", 5)])

    def test_short_rep_of_length_one(self):
        window = window_of(b"aab")
        self.assertEqual(arc_ends(window, 1), [("lit", 2), ("shortrep", 2)])
        window.r0[2] = 7
        self.assertEqual(arc_ends(window, 1), [("lit", 2)])
        self.assertEqual(arc_ends(window_of(b"aa"), 1), [("lit", 2), ("shortrep", 2)])

    def test_rep_index_from_node_reps(self):
        window = window_of(b"abcabc")
        self.assertEqual(arc_ends(window, 3, reps=(9, 2, 0, 0)), [("lit", 4), ("rep", 5), ("rep", 6)])


class TableTest(unittest.TestCase):
    def test_initial_tables(self):
        tables = PriceTables(Models())
        self.assertEqual(tables.lit_bits[0], 16)
        self.assertEqual(tables.match_bits[0], 32)
        self.assertEqual(tables.shortrep_bits[0], 64)
        self.assertEqual([tables.rep_bits[k][0] for k in range(4)], [64, 64, 80, 80])
        self.assertEqual([tables.match_len[l] for l in (2, 9, 10, 17, 18, 64)], [64, 64, 80, 80, 160, 160])
        self.assertEqual(tables.slot_price[0][13], 96)
        self.assertEqual(tables.slot_price[3][14], 96 + 16 * 2)
        self.assertEqual(tables.slot_price[3][63], 96 + 16 * 26)
        self.assertEqual(tables.special[4], 16)
        self.assertEqual(tables.special[127], 80)
        self.assertEqual(tables.align[5], 64)

    def test_logp_values(self):
        table = gen_logp.LOGP
        self.assertEqual(table[0], 112)
        self.assertEqual(table[1], 112)
        self.assertEqual(table[64], 16)
        self.assertEqual(table[32], 32)
        self.assertEqual(table[127], 0)
        self.assertEqual(gen_logp.bit_price(1024, 0), 16)
        self.assertEqual(gen_logp.bit_price(1024, 1), 16)

    def test_logp_package_current(self):
        committed = (MODEL.parent / "rtl" / "lze_logp_pkg.sv").read_text()
        self.assertEqual(committed, gen_logp.render())

    def test_decoder_against_lzma_module(self):
        lzma_decode.self_test()


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--flip":
        # full check with one output byte of the workload inverted
        problems = check_case("workload", flip=int(sys.argv[2]))
        for problem in problems:
            print(problem)
        sys.exit(1 if problems else 0)
    unittest.main()


if __name__ == "__main__":
    main()
