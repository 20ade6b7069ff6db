#!/usr/bin/env python3
import hashlib
import os
import sys


def main():
    stamp, *inputs = sys.argv[1:]
    digest = hashlib.sha256()
    for item in inputs:
        digest.update(item.encode() + b"\0")
        if os.path.isdir(item):
            continue
        if os.path.exists(item):
            with open(item, "rb") as handle:
                for chunk in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(chunk)
        elif not item.startswith("var:"):
            sys.exit(f"stamp: missing input {item}")
    text = digest.hexdigest() + "\n"
    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
