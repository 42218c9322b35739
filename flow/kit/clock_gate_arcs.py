#!/usr/bin/env python3
"""Copy the kit's sequential Liberty with the clock gates' clock arcs made unconditional.

OpenSTA drops an arc whose when condition it cannot show true, so the stock
ICG views leave the gated registers without a clock in the scan shift mode.
The sign-off timer reads these cells without the condition, and so do our
own timing sessions.
"""

import argparse
import re
import sys
from pathlib import Path

CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sources = sorted((Path(arguments.platform) / "lib" / "NLDM").glob("asap7sc7p5t_SEQ_*VT_*_nldm_*.lib"))
    if not sources:
        sys.exit(f"clock_gate_arcs.py: no sequential Liberty under {arguments.platform}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for source in sources:
        lines = source.read_text().splitlines(keepends=True)
        dropped = sum(1 for line in lines if CONDITION.match(line))
        if not dropped:
            sys.exit(f"clock_gate_arcs.py: {source.name} has no clock gate condition to drop")
        (out / source.name).write_text("".join("\n" if CONDITION.match(line) else line for line in lines))
        print(f"{source.name}: {dropped} clock gate arcs unconditional")
    return 0


if __name__ == "__main__":
    sys.exit(main())
