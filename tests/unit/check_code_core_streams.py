#!/usr/bin/env python3
"""Decode the coder testbench's streams with the model's decoder and Python's lzma module."""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import lzma_decode  # noqa: E402


def main(path):
    failures = 0
    count = 0
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines:
        print("FAIL check_code_core_streams: no streams in", path)
        return 1
    for fields in lines:
        if len(fields) != 3:
            print("FAIL check_code_core_streams: unparsed line", fields)
            return 1
        name, data, stream = fields[0], bytes.fromhex(fields[1]), bytes.fromhex(fields[2])
        count += 1
        for label, decoder in (("model", lzma_decode.decode), ("lzma", lzma_decode.decode_with_lzma)):
            try:
                out = decoder(stream, len(data))
            except Exception as error:  # a decoder error is a failed stream
                print(f"stream {name}: {label} decoder: {error}")
                failures += 1
                continue
            if out != data:
                print(f"stream {name}: {label} decoder output differs")
                failures += 1
    if failures:
        print(f"FAIL check_code_core_streams: {failures} failures in {count} streams")
        return 1
    print(f"PASS check_code_core_streams: {count} streams, two decoders each")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
