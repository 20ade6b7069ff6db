#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import scan_sim


def rewire(text, flop, pin, net):
    header = re.compile(r"\bSDFH\w+\s+\\?" + re.escape(flop) + r"\s+\(")
    match = header.search(text)
    if not match:
        raise ValueError(f"no instance {flop}")
    end = text.index(";", match.end())
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[match.end():end])
    if count != 1:
        raise ValueError(f"{flop}: {count} {pin} pins")
    return text[:match.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cut", type=int, required=True, help="chain whose middle link is tied low")
    parser.add_argument("--bypass", type=int, required=True, help="chain whose middle flop is skipped")
    parser.add_argument("--mix", type=int, required=True, help="chain whose middle flop moves to another clock")
    parser.add_argument("--intact", type=int, required=True, help="chain that must still pass")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expected", required=True, help="lines that the check must print")
    args = parser.parse_args()

    netlist = scan_sim.Netlist(args.netlist)
    chains = scan_sim.read_report(args.chains)
    text = open(args.netlist).read()
    orders = {}
    for index in (args.cut, args.bypass, args.mix, args.intact):
        flops, inversion, problems = scan_sim.trace(netlist, index, chains[index])
        if problems:
            raise SystemExit(f"chain {index} of the good netlist: {problems[0]}")
        orders[index] = (flops, inversion)

    # cut: the middle flop's scan input tied low
    flops, _ = orders[args.cut]
    middle = len(flops) // 2
    text = rewire(text, flops[middle], "SI", "1'b0")
    cut_after = flops[middle - 1]

    # bypass: the middle flop takes its predecessor's scan input, so the chain loses one flop and flips
    flops, inversion = orders[args.bypass]
    middle = len(flops) // 2
    skipped = flops[middle - 1]
    fork_after = flops[middle - 2]
    text = rewire(text, flops[middle], "SI", netlist.cells[skipped][1]["SI"])
    link = netlist.scan_loads(netlist.cells[skipped][1]["QN"])
    broken_inversion = (inversion + 1 + link[0][2]) % 2

    # mix: the middle flop on the first clock of another chain
    flops, _ = orders[args.mix]
    moved = flops[len(flops) // 2]
    other = next(chain["clock"] for chain in chains.values() if chain["clock"] != chains[args.mix]["clock"])
    text = rewire(text, moved, "CLK", other)

    with open(args.out, "w") as handle:
        handle.write(text)
    length = chains[args.bypass]["length"]
    polarity = ["true", "inverted"]
    with open(args.expected, "w") as handle:
        handle.write(f"FAIL chain {args.cut}: scan_out never shows the pattern\n")
        handle.write(f"FAIL chain {args.cut}: broken after {cut_after}\n")
        handle.write(f"FAIL chain {args.bypass}: pattern {polarity[broken_inversion]} after {length - 1} shifts, "
                     f"expected {polarity[inversion]} after {length}\n")
        handle.write(f"FAIL chain {args.bypass}: forks after {fork_after} into 2 scan inputs\n")
        handle.write(f"FAIL chain {args.mix}: scan_out never shows the pattern\n")
        handle.write(f"FAIL chain {args.mix}: mixed clocks: 1 flops on {other} (first {moved})\n")
        flops, inversion = orders[args.intact]
        handle.write(f"chain {args.intact} {chains[args.intact]['clock']}: pattern {polarity[inversion]} "
                     f"after {len(flops)} shifts\n")
    print(f"chain {args.cut} cut after {cut_after}, chain {args.bypass} skips {skipped}, "
          f"{moved} of chain {args.mix} on {other}")


if __name__ == "__main__":
    main()
