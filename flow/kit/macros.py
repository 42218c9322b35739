#!/usr/bin/env python3
"""Write the installed ASAP7 kit's macro LEF and Liberty lists, without the withdrawn SRAM."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# The current memory release withdraws this macro; the operand buffer uses fakeram7_128x64 instead
WITHDRAWN = {"fakeram7_64x256"}

MACRO_NAME = re.compile(r"^\s*MACRO\s+(\S+)")
MACRO_CLASS = re.compile(r"^\s*CLASS\s+(\w+)")
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")


def block_macros(lef):
    """Names of the CLASS BLOCK macros that one LEF file defines."""
    blocks = []
    current = None
    with open(lef, encoding="utf-8", errors="replace") as text:
        for line in text:
            name = MACRO_NAME.match(line)
            if name:
                current = name.group(1)
                continue
            kind = MACRO_CLASS.match(line)
            if current and kind:
                if kind.group(1) == "BLOCK":
                    blocks.append(current)
                current = None
    return blocks


def liberty_cells(lib):
    """Cell names of one Liberty file, plain or gzip."""
    opener = gzip.open if lib.suffix == ".gz" else open
    cells = []
    with opener(lib, "rt", encoding="utf-8", errors="replace") as text:
        for line in text:
            cell = LIB_CELL.match(line)
            if cell:
                cells.append(cell.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=None,
                        help="kit platform folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", default="build/kit", help="folder for the lists")
    args = parser.parse_args()

    if args.platform:
        platform = Path(args.platform)
    elif os.environ.get("FLOW_HOME"):
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    else:
        sys.exit("macros.py: FLOW_HOME is not set and no --platform was given")

    lef_dir = platform / "lef"
    lib_dir = platform / "lib" / "NLDM"
    if not lef_dir.is_dir() or not lib_dir.is_dir():
        sys.exit(f"macros.py: {platform} has no lef/ or lib/NLDM/")

    # Macro LEF files
    lefs = {}
    for lef in sorted(lef_dir.glob("*.lef")):
        for name in block_macros(lef):
            lefs.setdefault(name, []).append(lef)

    # Liberty files of those macros; standard-cell files are read whole only once
    libs = {}
    for lib in sorted(lib_dir.iterdir()):
        if not re.search(r"\.lib(\.gz)?$", lib.name):
            continue
        cells = liberty_cells(lib)
        macro_cells = [cell for cell in cells if cell in lefs]
        if macro_cells and len(macro_cells) != len(cells):
            sys.exit(f"macros.py: {lib} mixes macros and standard cells")
        for cell in macro_cells:
            libs.setdefault(cell, []).append(lib)

    # A withdrawn macro that the kit no longer ships means this list is stale
    for name in sorted(WITHDRAWN):
        if name not in lefs:
            sys.exit(f"macros.py: {name} is not in the kit any more; review WITHDRAWN")
        lefs.pop(name)
        libs.pop(name, None)

    missing = sorted(name for name in lefs if name not in libs)
    if missing:
        sys.exit(f"macros.py: no Liberty file for {', '.join(missing)}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    names = sorted(lefs)
    lef_list = [str(path) for name in names for path in lefs[name]]
    lib_list = [str(path) for name in names for path in libs[name]]
    (out / "macro_lefs.txt").write_text("\n".join(lef_list) + "\n")
    (out / "macro_libs.txt").write_text("\n".join(lib_list) + "\n")
    (out / "macro_names.txt").write_text("\n".join(names) + "\n")
    print(f"macros.py: {len(names)} macros in {out} "
          f"(left out: {', '.join(sorted(WITHDRAWN))})")


if __name__ == "__main__":
    main()
