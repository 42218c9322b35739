"""Merge the kit cells that the partition's GDS brings in a second time.

The streamed top holds each kit cell twice: once from the kit's GDS and once,
renamed with a $N suffix, from inside the partition's GDS. Sign-off takes a
cell as the kit's by its name, so every copy that is drawn exactly as its
original is replaced by it. A copy that differs stops the merge.
"""

import argparse
import re
import sys

import klayout.db as db

COPY = re.compile(r"^(?P<name>.+)\$\d+$")


def shapes(layout, cell):
    return {index: sorted(str(shape) for shape in cell.shapes(index).each()) for index in layout.layer_indexes()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)

    originals = {}
    for cell in layout.each_cell():
        match = COPY.match(cell.name)
        original = layout.cell(match.group("name")) if match else None
        if original is None:
            continue
        if shapes(layout, cell) != shapes(layout, original) or cell.child_cells() or original.child_cells():
            sys.exit(f"{cell.name} is drawn otherwise than {original.name}")
        originals[cell.cell_index()] = original.cell_index()

    # Each parent's instances are written anew, since an instance that is
    # changed in place moves the others of its cell.
    parents = {parent for index in originals for parent in layout.cell(index).each_parent_cell()}
    for parent_index in parents:
        parent = layout.cell(parent_index)
        instances = []
        for instance in parent.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = originals.get(array.cell_index, array.cell_index)
            instances.append((array, instance.prop_id))
        parent.clear_insts()
        for array, prop_id in instances:
            parent.insert(array, prop_id) if prop_id else parent.insert(array)

    for index in originals:
        layout.delete_cell(index)
    layout.write(args.out)
    print(f"GDS: {args.out}, {len(originals)} copies of kit cells merged")


if __name__ == "__main__":
    main()
