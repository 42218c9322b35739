#!/usr/bin/env python3
"""Copy of a SPEF file without the parasitics of the nets that are listed.

An ECO's timing estimate reads the start layout's extraction for the nets that it leaves alone,
and wire estimates for the nets whose pins it changes, which the start's extraction can't describe.
"""

import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    dropped_keys = set()
    found = set()
    dropping = False
    dropped = 0
    with open(args.spef) as source, open(args.out, "w") as out:
        in_map = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                key, name = line.split(None, 1)
                name = name.strip().replace("\\", "")
                if name in names:
                    dropped_keys.add(key)
                    found.add(name)
            if line.startswith("*D_NET"):
                key = line.split()[1]
                dropping = key in dropped_keys or key.replace("\\", "") in names
                if dropping:
                    dropped += 1
                    found.add(key.replace("\\", ""))
            if not dropping:
                out.write(line)
            elif line.startswith("*END"):
                dropping = False
    print(f"SPEF: {dropped} of {len(names)} listed nets dropped; {len(names - found)} listed nets had no parasitics")


if __name__ == "__main__":
    main()
