#!/usr/bin/env python3
"""Layer-by-layer comparison of two layouts of one top cell, for the masks that a fix changes.

Each layer is compared flat over the whole die by an XOR of its shapes, cells and blocks
included, and the cell placements of the top are compared one by one. A layer whose XOR is
empty is a mask that need not be cut again.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    """GDS layer/datatype to the name of its drawing layer, from a KLayout layer properties file."""
    text = open(path).read()
    names = {}
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\w+)\s*</name>", entry)
        if name:
            names[(int(name.group(1)), int(name.group(2)))] = f"{name.group(3)} {name.group(4)}"
    return names


def placements(cell):
    found = {}
    for instance in cell.each_inst():
        key = (instance.cell.name, str(instance.trans))
        found[key] = found.get(key, 0) + 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp) for the names")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = layer_names(args.layers)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        raise SystemExit(f"top cells differ: {tops[0].name} and {tops[1].name}")

    lines = [f"# {args.before} against {args.after}, top cell {tops[0].name}"]
    # Vias that the streamer writes as cells count with their layers; every other placement is a
    # cell or block of the layout
    before_places, after_places = placements(tops[0]), placements(tops[1])
    for label, keep in (("cell", lambda name: not name.startswith("VIA")), ("via", lambda name: name.startswith("VIA"))):
        keys = [key for key in set(before_places) | set(after_places) if keep(key[0])]
        moved = sum(abs(before_places.get(key, 0) - after_places.get(key, 0)) for key in keys)
        lines.append(f"{label} placements {sum(before_places.get(key, 0) for key in keys)} and "
                     f"{sum(after_places.get(key, 0) for key in keys)}, {moved} differ")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    changed = []
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu * layouts[0].dbu
        name = names.get((layer, datatype), "")
        state = "changed" if not difference.is_empty() else "same"
        lines.append(f"layer {layer}/{datatype} {name:16s} {state:7s} {difference.count():7d} polygons {area:10.3f} um2")
        if not difference.is_empty():
            changed.append(name or f"{layer}/{datatype}")
    lines.append("changed: " + (", ".join(changed) if changed else "none"))
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if "changed" in line or "placements" in line))


if __name__ == "__main__":
    sys.exit(main())
