#!/usr/bin/env python3
import subprocess
import sys
import tempfile
import threading
import time


class Beside:
    def __init__(self, name, command):
        self.name = name
        self.output = tempfile.TemporaryFile()
        self.start = time.monotonic()
        self.process = subprocess.Popen(command, shell=True, stdout=self.output, stderr=subprocess.STDOUT,
                                        stdin=subprocess.DEVNULL)
        self.status = None
        self.seconds = None
        self.waiter = threading.Thread(target=self.wait)
        self.waiter.start()

    def wait(self):
        status = self.process.wait()
        self.seconds = time.monotonic() - self.start
        self.status = status

    def finish(self):
        self.waiter.join()
        print(f"=== {self.name}: ended after {self.seconds:.0f} s", flush=True)
        self.output.seek(0)
        sys.stdout.buffer.write(self.output.read())
        sys.stdout.flush()


def verdict(status):
    return "pass" if status == 0 else f"FAIL (exit {status})"


def main():
    arguments = sys.argv[1:]
    keep_going = False
    beside = set()
    while arguments and arguments[0].startswith("--"):
        option = arguments.pop(0)
        if option == "--keep-going":
            keep_going = True
        elif option == "--beside" and arguments:
            beside.add(arguments.pop(0))
        else:
            sys.exit(f"run_steps: unknown option {option}")
    if not arguments or len(arguments) % 2 != 1:
        sys.exit("run_steps: give a summary file, then a name and a command for each step")
    summary_path, *pairs = arguments
    steps = list(zip(pairs[0::2], pairs[1::2]))
    unknown = beside - {name for name, _ in steps}
    if unknown:
        sys.exit(f"run_steps: no step named {', '.join(sorted(unknown))}")

    # a step named by --beside starts in its turn and runs on while the later steps go in order
    begin = time.monotonic()
    results = {}
    started = []
    for name, command in steps:
        failed = any(not v.startswith("pass") for v, _ in results.values()) or \
            any(job.status not in (None, 0) for job in started)
        if failed and not keep_going:
            break
        if name in beside:
            print(f"=== {name} (beside the steps that follow): {command}", flush=True)
            started.append(Beside(name, command))
            continue
        print(f"=== {name}: {command}", flush=True)
        start = time.monotonic()
        status = subprocess.call(command, shell=True)
        results[name] = (verdict(status), time.monotonic() - start)
    for job in started:
        job.finish()
        results[job.name] = (verdict(job.status), job.seconds)

    lines = []
    for name, _ in steps:
        text, seconds = results.get(name, ("not run", 0.0))
        note = "  beside the steps after it" if name in beside and name in results else ""
        lines.append(f"{name:<22} {text:<16} {seconds:8.0f} s{note}")
    passed = sum(1 for text, _ in results.values() if text == "pass")
    failed = sum(1 for text, _ in results.values() if text.startswith("FAIL"))
    lines.append(f"{passed} passed, {failed} failed, {time.monotonic() - begin:.0f} s in all")
    with open(summary_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
