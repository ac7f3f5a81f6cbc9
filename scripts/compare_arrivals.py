#!/usr/bin/env python3
"""Compare the clock arrival at every sink of two layouts."""

import argparse
import sys


def read(path):
    arrivals = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            pin, value = line.rstrip("\n").split("\t")
            arrivals[pin] = float(value)
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--bound", type=float, required=True, help="largest change allowed, ps")
    args = parser.parse_args()

    try:
        base, eco = read(args.base), read(args.eco)
    except (OSError, ValueError) as error:
        print(f"FAIL clock arrivals: {error}")
        return 1
    print(f"clock arrivals: {len(base)} sinks in the base, {len(eco)} in the ECO")
    missing = sorted(set(base) ^ set(eco))
    if not base or missing:
        print(f"FAIL clock arrivals: {len(missing)} sinks in one layout only, {', '.join(missing[:5])}")
        return 1

    # Find the largest change
    changes = sorted(((eco[pin] - base[pin], pin) for pin in base), key=lambda item: abs(item[0]))
    for change, pin in changes[-5:]:
        print(f"clock arrivals: {pin} {base[pin]:.3f} to {eco[pin]:.3f} ps, {change:+.3f} ps")
    largest, pin = changes[-1]
    moved = sum(1 for change, _ in changes if abs(change) >= 0.001)
    print(f"clock arrivals: {moved} sinks moved by 1 fs or more, largest change {largest:+.3f} ps at {pin}, bound {args.bound} ps")
    if abs(largest) > args.bound:
        print(f"FAIL clock arrivals: {pin} moved by {largest:+.3f} ps, more than {args.bound} ps")
        return 1
    print("clock arrivals: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
