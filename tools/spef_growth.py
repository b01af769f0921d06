#!/usr/bin/env python3
"""Nets whose total capacitance grew between two SPEF files.

Usage: spef_growth.py BEFORE.spef AFTER.spef [--over FF] [--top N]

Reads the *NAME_MAP and the *D_NET totals of each file (both in the unit
their *C_UNIT gives), and lists the nets present in both whose capacitance
grew by more than --over fF (default 20), the largest first. Used on the
ECO's eco_before.spef and eco_after.spef (flow/eco.tcl), to see what the
reroute did to the wires. Exits 1 on a file without *D_NET entries or with
a line it cannot read.
"""
import argparse
import re
import sys

UNITS = {"FF": 1.0, "PF": 1000.0}


def read(path):
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(path) as f:
        for line in f:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                if len(parts) != 3 or parts[2].upper() not in UNITS:
                    sys.exit(f"{path}: unreadable line: {line.strip()}")
                scale = float(parts[1]) * UNITS[parts[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and re.match(r"^\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                parts = line.split()
                if len(parts) != 3:
                    sys.exit(f"{path}: unreadable line: {line.strip()}")
                if scale is None:
                    sys.exit(f"{path}: *D_NET before *C_UNIT")
                caps[names.get(parts[1], parts[1])] = float(parts[2]) * scale
            elif in_map and line.strip() and not line.startswith("*"):
                in_map = False
    if not caps:
        sys.exit(f"{path}: no *D_NET entries")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--over", type=float, default=20.0)
    parser.add_argument("--top", type=int, default=30)
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    common = set(before) & set(after)
    grown = sorted(((after[n] - before[n], n) for n in common if after[n] - before[n] > args.over), reverse=True)
    shrunk = sum(1 for n in common if before[n] - after[n] > args.over)
    print(f"nets in both: {len(common)}; only before: {len(set(before) - common)}; only after: {len(set(after) - common)}")
    print(f"grown by more than {args.over:g} fF: {len(grown)}; shrunk by more than {args.over:g} fF: {shrunk}")
    for delta, name in grown[: args.top]:
        print(f"  {name}: {before[name]:.1f} -> {after[name]:.1f} fF (+{delta:.1f})")


if __name__ == "__main__":
    main()
