#!/usr/bin/env python3
"""Flow timer against sign-off, summed up by check"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="CORNER=FILE tables of scripts/timer_difference.tcl")
    parser.add_argument("--window", type=float, default=100.0,
                        help="only endpoints whose sign-off slack is below this (ps)")
    parser.add_argument("--guard", type=float,
                        help="largest optimism (ps) allowed for setup at SS, at any endpoint in the window")
    args = parser.parse_args()
    misses = []

    for item in args.tables:
        corner, path = item.split("=", 1)
        groups = {}
        lines = 0
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["sense", "check", "endpoint", "signoff_ps", "flow_ps"]:
                print(f"difference: FAIL, {path} has no table header")
                return 2
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    print(f"difference: FAIL, unreadable line in {path}: {line.strip()}")
                    return 2
                sense, check, endpoint, signoff, flow = fields
                lines += 1
                groups.setdefault(check, []).append((float(signoff), float(flow), endpoint))
        if not lines:
            print(f"difference: FAIL, {path} is empty")
            return 2
        for check, entries in sorted(groups.items()):
            near = [entry for entry in entries if entry[0] < args.window]
            if not near:
                print(f"{corner} {check}: no endpoint within {args.window:.0f} ps")
                continue
            # positive: the flow reads more slack than sign-off, so it is optimistic there
            optimism = sorted(flow - signoff for signoff, flow, _ in near)
            worst = max(near, key=lambda entry: entry[1] - entry[0])
            count = len(optimism)
            median = optimism[count // 2]
            high = optimism[min(count - 1, int(0.999 * count))]
            scope = "endpoints" if args.window >= 1e6 else f"endpoints below {args.window:.0f} ps at sign-off"
            print(f"{corner} {check}: {count} {scope}, "
                  f"flow minus sign-off median {median:+.2f} ps, 99.9% {high:+.2f} ps, "
                  f"max {optimism[-1]:+.2f} ps at {worst[2]} (sign-off {worst[0]:.2f}, flow {worst[1]:.2f}), "
                  f"min {optimism[0]:+.2f} ps")
            if args.guard is not None and corner == "SS" and check.endswith("setup") \
                    and optimism[-1] > args.guard:
                misses.append(f"{check} at SS: the flow reads {optimism[-1]:+.2f} ps more than sign-off at "
                              f"{worst[2]}, over the guard of {args.guard:.1f} ps")
    if args.guard is not None:
        if misses:
            print("difference: FAIL " + "; ".join(misses))
            return 1
        print(f"difference: PASS, setup at SS within the guard of {args.guard:.1f} ps at every endpoint")
    return 0


if __name__ == "__main__":
    sys.exit(main())
