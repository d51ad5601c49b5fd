#!/usr/bin/env python3
"""Difference between two readings of the hold slack of one layout, endpoint by endpoint."""

import argparse
import statistics
import sys


def read(path):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: expected an endpoint and a slack")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="hold slacks as the flow reads them")
    parser.add_argument("signoff", help="hold slacks as sign-off reads them")
    parser.add_argument("--below", type=float, default=40.0,
                        help="only endpoints whose sign-off slack is under this, in ps")
    args = parser.parse_args()

    flow = read(args.flow)
    signoff = read(args.signoff)
    missing = set(flow) ^ set(signoff)
    if missing:
        sys.exit(f"{len(missing)} endpoints in one table only, such as {sorted(missing)[0]}")

    ends = [pin for pin in flow if signoff[pin] < args.below]
    if not ends:
        sys.exit(f"no endpoint under {args.below} ps")
    optimism = sorted(flow[pin] - signoff[pin] for pin in ends)

    def share(fraction):
        return optimism[min(len(optimism) - 1, int(fraction * len(optimism)))]

    print(f"endpoints {len(flow)}, under {args.below:g} ps at sign-off {len(ends)}")
    print(f"flow less sign-off, ps: median {statistics.median(optimism):.2f}, "
          f"99% {share(0.99):.2f}, 99.9% {share(0.999):.2f}, largest {optimism[-1]:.2f}, "
          f"smallest {optimism[0]:.2f}")
    worst = max(ends, key=lambda pin: flow[pin] - signoff[pin])
    print(f"largest at {worst}: flow {flow[worst]:.2f}, sign-off {signoff[worst]:.2f}")
    print(f"worst slack: flow {min(flow.values()):.2f}, sign-off {min(signoff.values()):.2f}")


if __name__ == "__main__":
    main()
