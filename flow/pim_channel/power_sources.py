#!/usr/bin/env python3
"""Copy the bump feed points that the grid step writes into the top's sign-off configuration.

The grid step places the bumps from the floorplan and writes them to
build/pim_channel/power_sources.toml. The [power] table at the end of
signoff/pim_channel.toml is that file's copy: --write replaces it, and
--check fails where the two differ, so a changed floorplan cannot leave
sign-off with stale feed points.
"""

import argparse
import sys
import tomllib
from pathlib import Path

MARKER = "# Bump feed points of the top's M9 mesh"
HEADER = [
    "# Bump feed points of the top's M9 mesh (layer, x, y in um), one bump a 40 um",
    "# pitch over each M9 strap under its pad. This table is generated: the grid step",
    "# writes it and flow/pim_channel/power_sources.py copies it here.",
]


def sources(text):
    power = tomllib.loads(text).get("power", {})
    found = power.get("sources", {})
    if not found.get("VDD") or not found.get("VSS"):
        sys.exit("no feed points for VDD and VSS")
    return found


def generated_block(grid_text):
    found = sources(grid_text)
    lines = HEADER + ["[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        lines += [f'    ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in found[net]]
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grid", default="build/pim_channel/power_sources.toml")
    parser.add_argument("--config", default="signoff/pim_channel.toml")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true")
    action.add_argument("--check", action="store_true")
    args = parser.parse_args()

    block = generated_block(Path(args.grid).read_text())
    config = Path(args.config).read_text()
    head, marker, _ = config.partition(MARKER)
    current = marker + config.partition(MARKER)[2] if marker else ""

    if args.write:
        Path(args.config).write_text(head.rstrip("\n") + "\n\n" + block)
        print(f"{args.config}: feed points written")
        return
    if not marker:
        sys.exit(f"{args.config} has no feed points: run {Path(__file__).name} --write")
    if sources(current) != sources(block):
        sys.exit(f"{args.config}: feed points differ from {args.grid}: run {Path(__file__).name} --write")
    print(f"{args.config}: feed points agree with {args.grid}")


if __name__ == "__main__":
    main()
