#!/usr/bin/env python3
"""Picture of the top after an ECO, drawn by the layout viewer from the GDS, with the ECO's
cells in red and the spare cells in blue, the partitions' own by their places in each copy.
For a metal fix, --used names the spare cells that the fix took (red) and --nets the nets that
it routed again (yellow, from the DEF's wires)."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

PLACE = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
ECO_COLOUR = 0xff2020
SPARE_COLOUR = 0x2090ff
NET_COLOUR = 0xffd000
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
# Layers above M7 (the supply mesh and its vias) and labels would hide the cells
HIDDEN_LAYERS = {75, 80, 85, 90}
HIDDEN_DATATYPES = {2, 251}


def places(path):
    """(name, master, x, y, orientation) of each placed component, in um."""
    found = []
    for line in open(path):
        match = PLACE.match(line)
        if match:
            found.append((match.group(1).replace("\\", ""), match.group(2),
                          int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0, match.group(5)))
    return found


def kind(name, used=None):
    if used is not None:
        if name in used:
            return ECO_COLOUR
        return SPARE_COLOUR if name.startswith("spare_") else None
    if name.startswith("relu_eco_") or "relu$" in name:
        return ECO_COLOUR
    if name.startswith("spare_"):
        return SPARE_COLOUR
    return None


def net_paths(path, names):
    """Wire segments (um) of the named nets in a DEF."""
    text = open(path).read()
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    segments = []
    for block in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        for wire in re.split(r"\+\s*ROUTED|\bNEW\b", block)[1:]:
            points = []
            for x, y in POINT.findall(wire):
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else int(x) / 1000.0, last[1] if y == "*" else int(y) / 1000.0))
            if len(points) > 1:
                segments.append(points)
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition", default="pim_bank_pair")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--used", help="file of the spare cells that a metal fix took")
    parser.add_argument("--nets", help="file of the nets that a metal fix routed again")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.load_layer_props(arguments.layers)
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        if properties.source_layer in HIDDEN_LAYERS or properties.source_datatype in HIDDEN_DATATYPES:
            properties.visible = False
            view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    layout = view.active_cellview().layout()
    die = layout.top_cell().dbbox()

    top = places(arguments.def_path)
    used = {line.strip() for line in open(arguments.used)} if arguments.used else None
    # A metal fix's cells are drawn larger, over its wires
    marks = [(x, y, 3.0 if used is not None and kind(name, used) == ECO_COLOUR else 1.5, kind(name, used))
             for name, _, x, y, _ in top if kind(name, used)]
    inside = [] if used is not None else \
        [(x, y, kind(name)) for name, _, x, y, _ in places(arguments.partition_def) if kind(name)]
    copies = [(x, y, orientation) for _, master, x, y, orientation in top if master == arguments.partition]
    for x0, y0, orientation in copies:
        if orientation != "N":
            raise ValueError(f"a partition copy stands {orientation}; only N is drawn")
        marks += [(x0 + x, y0 + y, 0.8, colour) for x, y, colour in inside]

    # Nets first, so that the cells are drawn over them
    markers = []
    if arguments.nets:
        names = {line.strip() for line in open(arguments.nets) if line.strip()}
        for points in net_paths(arguments.def_path, names):
            marker = lay.Marker(view)
            marker.set(db.DPath([db.DPoint(x, y) for x, y in points], 0.1))
            marker.color = NET_COLOUR
            marker.frame_color = NET_COLOUR
            marker.line_width = 1
            markers.append(marker)
    for x, y, size, colour in marks:
        marker = lay.Marker(view)
        marker.set(db.DBox(x - size, y - size, x + size, y + size))
        marker.color = colour
        marker.frame_color = colour
        marker.line_width = 1
        markers.append(marker)
    height = round(arguments.width * die.height() / die.width())
    view.resize(arguments.width, height)
    view.zoom_box(die.enlarged(2.0, 2.0))
    view.save_image(arguments.out, arguments.width, height)
    print(f"picture: {arguments.out}, {len(marks)} cells marked in {len(copies)} partition copies and the top")


if __name__ == "__main__":
    main()
