#!/usr/bin/env python3
"""Derives the hold repair's margin from hold slacks at the fast corner, estimated and extracted, of one layout.

Input: lines of scripts/hold_margin.tcl, each an endpoint with its slack on the global route's estimate and on the
routed layout's extracted parasitics (ps). The repair brings endpoints to the margin on the estimate, so the
margin must cover how much worse extraction finds the endpoints that the repair works on: those within the window
of the limit on the estimate. The margin is the given quantile of (estimated - extracted) over them, rounded up to
0.1 ps; the endpoints beyond it are left to the repair on extracted parasitics after routing.
"""

import argparse
import math
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slacks", required=True)
    parser.add_argument("--window", type=float, default=15.0, help="ps from the hold limit on the estimate")
    parser.add_argument("--quantile", type=float, default=0.99)
    parser.add_argument("--run", required=True, help="the run whose layout the slacks come from")
    args = parser.parse_args()
    rows = []
    with open(args.slacks) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                name, estimated, extracted = words[0], float(words[1]), float(words[2])
            except (IndexError, ValueError):
                print(f"hold margin: FAIL: {args.slacks}:{number}: cannot read: {line.strip()[:80]}")
                return 1
            if len(words) != 3:
                print(f"hold margin: FAIL: {args.slacks}:{number}: expected 3 fields")
                return 1
            rows.append((name, estimated, extracted))
    near = sorted(estimated - extracted for _, estimated, extracted in rows if estimated < args.window)
    if len(near) < 100:
        print(f"hold margin: FAIL: only {len(near)} endpoints within {args.window} ps; too few to derive a margin")
        return 1
    index = min(len(near) - 1, math.ceil(args.quantile * len(near)) - 1)
    margin = math.ceil(near[index] * 10) / 10
    worse = sum(1 for value in near if value > 0)
    print(f"hold margin ({args.run}): {len(rows)} endpoints within 100 ps, {len(near)} within {args.window:g} ps "
          f"on the estimate; extraction is worse at {worse} of these; (estimated - extracted) median "
          f"{near[len(near) // 2]:.2f} ps, quantile {args.quantile:g} {near[index]:.2f} ps, largest {near[-1]:.2f} ps; "
          f"margin {margin:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
