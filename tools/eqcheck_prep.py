#!/usr/bin/env python3
import re
import sys


def main():
    source, target, port = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    header_end = text.index(");")
    header = re.sub(r",\s*" + re.escape(port) + r"\b", "", text[:header_end])
    header = re.sub(r"\(\s*" + re.escape(port) + r"\s*,", "(", header)
    body = text[header_end:]
    body, count = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                          r"\1wire\2 " + port + ";", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"eqcheck_prep: no output {port} in {source}")
    body, taps = re.subn(r"^\s*TAPCELL_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\n", "", body, flags=re.M)
    with open(target, "w") as handle:
        handle.write(header + body)
    print(f"eqcheck_prep: {port} made a wire, {taps} tap cells left out")


if __name__ == "__main__":
    main()
