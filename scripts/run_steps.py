#!/usr/bin/env python3
import subprocess
import sys
import time


def main():
    arguments = sys.argv[1:]
    keep_going = arguments[:1] == ["--keep-going"]
    if keep_going:
        arguments = arguments[1:]
    summary_path, *pairs = arguments
    steps = list(zip(pairs[0::2], pairs[1::2]))
    results = []
    for name, command in steps:
        print(f"=== {name}: {command}", flush=True)
        start = time.monotonic()
        status = subprocess.call(command, shell=True)
        seconds = time.monotonic() - start
        results.append((name, "pass" if status == 0 else f"FAIL (exit {status})", seconds))
        if status != 0 and not keep_going:
            break
    for name, _ in steps[len(results):]:
        results.append((name, "not run", 0.0))

    passed = sum(1 for _, verdict, _ in results if verdict == "pass")
    failed = sum(1 for _, verdict, _ in results if verdict.startswith("FAIL"))
    lines = [f"{name:<22} {verdict:<16} {seconds:8.0f} s" for name, verdict, seconds in results]
    lines.append(f"{passed} passed, {failed} failed")
    with open(summary_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
