#!/usr/bin/env python3
"""Results of the flat timing sessions, one report for each mode and corner."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from report import run  # noqa: E402

NUMBER = r"(-?\d+\.\d+)"
RESULT = re.compile(
    rf"^flat (\S+) (\S+): setup {NUMBER} ns, tns {NUMBER} ns, hold {NUMBER} ns, tns {NUMBER} ns, "
    rf"boundary setup {NUMBER} ns, boundary hold {NUMBER} ns, (\d+) copies, (PASS|FAIL)$")
STOPPED = re.compile(r"^flat (\S+) (\S+): FAIL before timing, (\d+) faults$")
FIELDS = ("setup_ns", "setup_tns_ns", "hold_ns", "hold_tns_ns", "boundary_setup_ns", "boundary_hold_ns")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the MODE_CORNER.rpt reports")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True, help="slow, typical or fast")
    parser.add_argument("--copies", type=int, help="partition copies that the top must hold")
    return parser.parse_args()


def read_session(report, path, mode, corner, copies):
    name = f"{mode} {corner}"
    if not path.is_file():
        report.item(False, f"{name}: no report {path}")
        return
    lines = path.read_text().splitlines()
    faults = [line for line in lines if line.startswith(f"FAIL {name}:")]
    summaries = [line for line in lines if line.startswith(f"flat {name}:")]
    if len(summaries) != 1:
        report.item(False, f"{name}: {len(summaries)} summary lines in {path}, not one")
        return
    summary = summaries[0]
    stopped = STOPPED.match(summary)
    if stopped:
        report.item(False, f"{name}: stopped before timing, {stopped.group(3)} faults")
        for line in faults:
            report.info(line)
        return
    matched = RESULT.match(summary)
    if not matched or matched.group(1, 2) != (mode, corner):
        report.item(False, f"{name}: summary line not understood: {summary}")
        return
    values = dict(zip(FIELDS, map(float, matched.group(3, 4, 5, 6, 7, 8))))
    found_copies = int(matched.group(9))
    problems = [f"{field} {value:.4f}" for field, value in values.items() if value < 0 and "tns" not in field]
    if copies is not None and found_copies != copies:
        problems.append(f"{found_copies} partition copies, not {copies}")
    if matched.group(10) != "PASS" and not problems:
        problems.append("the session failed")
    text = "  ".join(f"{field} {values[field]:.4f}" for field in FIELDS)
    report.item(not problems, f"{name}: {text}" + (f"  ({', '.join(problems)})" if problems else ""))
    for line in faults:
        report.info(line)


def check(report):
    arguments = parse_arguments()
    folder = Path(arguments.dir)
    for mode in arguments.mode:
        for corner in arguments.corner:
            read_session(report, folder / f"{mode}_{corner}.rpt", mode, corner, arguments.copies)


if __name__ == "__main__":
    run("flat-timing", check)
