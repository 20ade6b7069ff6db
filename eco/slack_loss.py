#!/usr/bin/env python3
import argparse
import sys


def read(path):
    slacks = {}
    for line in open(path):
        group, endpoint, slack = line.split()
        slacks[(group, endpoint)] = float(slack)
    if not slacks:
        raise ValueError(f'{path}: no endpoints')
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--margin', type=float, default=40.0)
    args = parser.parse_args()
    try:
        before = read(args.before)
        after = read(args.after)
    except (OSError, ValueError) as error:
        print(f'slack_loss: {error}', file=sys.stderr)
        return 1
    missing = sorted(set(before) ^ set(after))
    if missing:
        print(f'slack_loss: {len(missing)} endpoints in one file only, first {missing[0]}', file=sys.stderr)
        return 1
    for group in ('clk', 'pt_clk'):
        losses = sorted(((before[key] - after[key], key[1]) for key in before if key[0] == group), reverse=True)
        if not losses:
            print(f'slack_loss: no {group} endpoints', file=sys.stderr)
            return 1
        worst, endpoint = losses[0]
        over = sum(1 for loss, _ in losses if loss > args.margin)
        percentile = losses[len(losses) // 100][0]
        print(f'{group}: {len(losses)} endpoints, largest loss {worst:.1f} ps at {endpoint}, '
              f'1% lose over {percentile:.1f} ps, {over} lose over {args.margin:.0f} ps')
    return 0


if __name__ == '__main__':
    sys.exit(main())
