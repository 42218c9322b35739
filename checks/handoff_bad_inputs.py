#!/usr/bin/env python3
"""The hand-off read-back, seen to fail on bad inputs.

Each case copies the hand-off set into a scratch folder, with one file spoiled, runs the
read-back on it and passes only where the read-back fails with the expected line. A control
run of the same checks on the untouched set must pass, so that a failure is the spoiled
file's doing."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def rename_in_lef(text, old, new):
    """The abstract with one pin renamed, its PIN and END lines both."""
    result, count = re.subn(rf"^(\s*PIN\s+){re.escape(old)}(\s*)$", rf"\g<1>{new}\2", text, flags=re.MULTILINE)
    result, ends = re.subn(rf"^(\s*END\s+){re.escape(old)}(\s*)$", rf"\g<1>{new}\2", result, flags=re.MULTILINE)
    return result, count == 1 and ends == 1


def swap_in_lef(text, first, second):
    """The abstract with two pins' names swapped, so that each stands where the other should."""
    swapped = rename_in_lef(text, first, "swap_placeholder")
    swapped = rename_in_lef(swapped[0], second, first) if swapped[1] else (text, False)
    swapped = rename_in_lef(swapped[0], "swap_placeholder", second) if swapped[1] else (text, False)
    return swapped


def rename_in_liberty(text, old, new):
    result, count = re.subn(rf'pin\s*\(\s*"?{re.escape(old)}"?\s*\)', f'pin("{new}")', text)
    return result, count == 1


def rename_in_netlist(text, old, new):
    """The netlist with one scalar port renamed in the module's port list and its declaration."""
    result, count = re.subn(rf"(?<![\w\\]){re.escape(old)}(?![\w\[])", new, text)
    return result, count >= 2


def raise_hold_uncertainty(text, old, new):
    result, count = re.subn(rf"set_clock_uncertainty -hold {old} ", f"set_clock_uncertainty -hold {new} ", text)
    return result, count == 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--partition-sdc", default="constraints/pim_bank_pair.func.sdc",
                        help="the partition's functional constraints, as its configuration names them")
    parser.add_argument("--check", nargs=argparse.REMAINDER, required=True,
                        help="the read-back's command line without --handoff, --work and --report")
    arguments = parser.parse_args()

    handoff = Path(arguments.handoff)
    work = Path(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    block = "pim_channel"
    partition = "pim_bank_pair"
    pin = "ring_in_valid"
    # (name, file to spoil, spoiler, extra arguments, expected failure)
    timing = ["--mode", partition, "func", arguments.partition_sdc, "--corner", "SS"]
    cases = [
        ("a pin renamed in the abstract", f"{block}/{block}.lef", lambda text: rename_in_lef(text, pin, pin + "_x"),
         ["--no-timing"], r"^FAIL .*(LEF and (Liberty|netlist|pim_channel_\w+\.lib) pins differ|link failed)"),
        ("a pin renamed in the fast Liberty", f"{block}/{block}_fast.lib",
         lambda text: rename_in_liberty(text, pin, pin + "_x"), ["--no-timing"],
         rf"^FAIL\s+LEF and {block}_fast\.lib pins differ: 1 only in the LEF \({pin}\)"),
        ("a port renamed in the netlist", f"{block}/{block}.v", lambda text: rename_in_netlist(text, pin, pin + "_x"),
         ["--no-timing"], r"^FAIL .*(LEF and netlist pins differ|link failed)"),
        ("two south-edge pins swapped in the abstract", f"{block}/{block}.lef",
         lambda text: swap_in_lef(text, "bank_rd_data[0]", "bank_rd_data[1]"), ["--no-timing"],
         r"^FAIL\s+south edge out of the specification's order at 2 places: bank_rd_data\[0\] expected at place 0"),
        ("a stand-alone SDC 2 ps off sign-off's hold", f"{partition}/{partition}.func.slow.sdc",
         lambda text: raise_hold_uncertainty(text, "8", "10"), ["--no-link"] + timing,
         r"^FAIL\s+pim_bank_pair func SS hold: sign-off \S+ ps, stand-alone \S+ ps, gap -\d+\.\d+ ps"),
    ]

    lines = []
    failures = 0

    def note(text):
        print(text, flush=True)
        lines.append(text)

    def read_back(folder, extra, name):
        report = work / f"{name}.txt"
        command = arguments.check + ["--handoff", str(folder), "--work", str(work / f"{name}.work"),
                                     "--report", str(report)] + extra
        with open(work / f"{name}.log", "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        return code, report.read_text() if report.is_file() else ""

    # Controls on the untouched set
    for name, extra in (("control_pins", ["--no-timing"]), ("control_timing", ["--no-link"] + timing)):
        code, text = read_back(handoff, extra, name)
        passed = code == 0 and "handoff-check: PASS" in text
        failures += not passed
        note(f"{'pass' if passed else 'FAIL'}  control, untouched set ({' '.join(extra)}): read-back exit {code}")

    for number, (title, spoiled, spoil, extra, expected) in enumerate(cases, 1):
        folder = work / f"case{number}"
        for level in (block, partition):
            (folder / level).mkdir(parents=True)
            for item in (handoff / level).iterdir():
                os.symlink(item.resolve(), folder / level / item.name)
        shutil.copy(handoff / "manifest.csv", folder / "manifest.csv")
        target = folder / spoiled
        text, applied = spoil((handoff / spoiled).read_text())
        target.unlink()
        target.write_text(text)
        if not applied:
            failures += 1
            note(f"FAIL  case {number}, {title}: the spoiler did not apply to {spoiled}")
            continue
        code, report = read_back(folder, extra, f"case{number}")
        found = [line for line in report.splitlines() if re.search(expected, line)]
        passed = code != 0 and bool(found)
        failures += not passed
        note(f"{'pass' if passed else 'FAIL'}  case {number}, {title}: read-back exit {code}"
             + (f", {found[0].strip()}" if found else ", the expected failure is missing"))

    note(f"handoff-check bad inputs: {'PASS' if not failures else f'FAIL, {failures} failed'}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
