#!/usr/bin/env python3
"""Worst boundary slack of each partition port group: flat timing against the partition's view."""
import argparse
import pathlib
import re
import sys

GROUP = re.compile(r"^\s+port group (\S+)\s+setup (\S+) hold (\S+)$")


def groups(path):
    found = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = GROUP.match(line)
        if match:
            found[match.group(1)] = (match.group(2), match.group(3))
    if not found:
        raise SystemExit(f"FAIL view-compare: {path} gives no port groups")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True)
    args = parser.parse_args()
    print(f"{'mode':6} {'corner':7} {'group':11} {'flat setup':>11} {'view setup':>11} {'flat hold':>10} {'view hold':>10}  (ns)")
    for mode in args.mode:
        for corner in args.corner:
            flat = groups(pathlib.Path(args.dir) / f"{mode}_{corner}.rpt")
            view = groups(pathlib.Path(args.dir) / f"view_{mode}_{corner}.rpt")
            if set(flat) != set(view):
                raise SystemExit(f"FAIL view-compare: {mode} {corner} port groups differ")
            for group, (flat_setup, flat_hold) in flat.items():
                view_setup, view_hold = view[group]
                print(f"{mode:6} {corner:7} {group:11} {flat_setup:>11} {view_setup:>11} {flat_hold:>10} {view_hold:>10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
