#!/usr/bin/env python3
"""Check the coder testbench's streams against the reference model.

Every stream is coded again from its decisions with the model's range
encoder and must match byte for byte. Streams whose decisions describe
real data are also decoded with the model's decoder and with Python's
lzma module.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import lzma_decode  # noqa: E402
import lzma_paths as lp  # noqa: E402
from range_coder import Models, RangeEncoder  # noqa: E402

KINDS = {0: "lit", 1: "match", 2: "rep", 3: "rep", 4: "rep", 5: "rep", 6: "shortrep"}


def encode(decisions):
    models = Models()
    rc = RangeEncoder()
    state = 0
    for kind, length, distance, literal, mbyte, prev in decisions:
        name = KINDS[kind]
        if name == "lit":
            rc.encode_path(models.other, lp.state_path("lit", state))
            match_byte = mbyte if state >= 7 else None
            rc.encode_path(models.lit, lp.literal_path(literal, prev, match_byte))
            state = lp.next_state_literal(state)
        elif name == "shortrep":
            rc.encode_path(models.other, lp.state_path("shortrep", state))
            state = lp.next_state_shortrep(state)
        elif name == "match":
            rc.encode_path(models.other, lp.state_path("match", state))
            rc.encode_path(models.other, lp.length_path(lp.OM_LEN, length))
            slot = lp.dist_slot(distance)
            rc.encode_path(models.other, lp.slot_path(min(length - 2, 3), slot))
            if 4 <= slot < lp.END_POS_MODEL_INDEX:
                rc.encode_path(models.other, lp.special_path(distance))
            elif slot >= lp.END_POS_MODEL_INDEX:
                value, count = lp.direct_bits(distance)
                rc.encode_direct(value, count)
                rc.encode_path(models.other, lp.align_path(distance & 15))
            state = lp.next_state_match(state)
        else:
            rc.encode_path(models.other, lp.state_path("rep", state, kind - 2))
            rc.encode_path(models.other, lp.length_path(lp.OM_REP_LEN, length))
            state = lp.next_state_rep(state)
    rc.flush()
    return bytes(rc.out)


def read_streams(path):
    streams = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "S" and len(fields) == 5:
                streams.append({"name": fields[1], "far": fields[2] == "1",
                                "data": bytes.fromhex(fields[3]), "bytes": bytes.fromhex(fields[4]),
                                "decisions": []})
            elif fields[0] == "D" and len(fields) == 7 and streams:
                streams[-1]["decisions"].append(tuple(int(f) for f in fields[1:]))
            else:
                raise ValueError(f"unparsed line: {line.strip()}")
    return streams


def main(path):
    try:
        streams = read_streams(path)
    except ValueError as error:
        print("FAIL check_code_core_streams:", error)
        return 1
    if not streams:
        print("FAIL check_code_core_streams: no streams in", path)
        return 1
    failures = 0
    decoded = 0
    for stream in streams:
        name = stream["name"]
        if not stream["decisions"]:
            print(f"stream {name}: no decisions")
            failures += 1
            continue
        expected = encode(stream["decisions"])
        if expected != stream["bytes"]:
            first = next((i for i, (a, b) in enumerate(zip(expected, stream["bytes"])) if a != b),
                         min(len(expected), len(stream["bytes"])))
            print(f"stream {name}: differs from the model at byte {first} "
                  f"({len(stream['bytes'])} bytes, model {len(expected)})")
            failures += 1
        if stream["far"]:
            continue
        decoded += 1
        for label, decoder in (("model", lzma_decode.decode), ("lzma", lzma_decode.decode_with_lzma)):
            try:
                out = decoder(stream["bytes"], len(stream["data"]))
            except Exception as error:  # a decoder error is a failed stream
                print(f"stream {name}: {label} decoder: {error}")
                failures += 1
                continue
            if out != stream["data"]:
                print(f"stream {name}: {label} decoder output differs")
                failures += 1
    if failures:
        print(f"FAIL check_code_core_streams: {failures} failures in {len(streams)} streams")
        return 1
    print(f"PASS check_code_core_streams: {len(streams)} streams equal to the model, "
          f"{decoded} decoded by two decoders")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
