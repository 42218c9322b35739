#!/usr/bin/env python3
"""Four-state simulation of pim_channel from power-up: no output may be
unknown once the resets, held for their minimum lengths, have acted."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import levels  # noqa: E402
from report import run  # noqa: E402

SIMULATE = levels.ROOT / "tools" / "simulate.sh"
BENCH = levels.ROOT / "tests" / "xprop_tb.sv"
SEQUENTIAL_MODELS = levels.KIT / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
CONTROL_OUTPUTS = ("gdb_rd_valid", "ring_out_valid", "ring_out_resp", "ring_out_refused")
OUTPUTS = CONTROL_OUTPUTS + ("gdb_rd_data", "bank_wb_data", "scan_out", "ring_out_hop",
                             "ring_out_write", "ring_out_addr", "ring_out_data")
RESULT = re.compile(r"^XPROP port (\S+) samples (\d+) unknown (\d+) first (\S+) ns$")
TIMING = re.compile(r"^XPROP clk period (\S+) ns core reset (\d+) cycles (\S+) ns$")
FS_PER_NS = 1000000

# Core reset minimum of the specification: 40 ns and 48 clk cycles, whichever is longer
CORE_RESET_NS = 40
CORE_RESET_CYCLES = 48


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", nargs="+",
                        help="design files in place of the design description's list")
    parser.add_argument("--model", action="append",
                        help="simulation model of a macro (default: the models folder)")
    parser.add_argument("--period-ns", type=float, default=0.938, help="clk period (default 0.938)")
    parser.add_argument("--bench", default=str(BENCH), help="testbench (default tests/xprop_tb.sv)")
    parser.add_argument("--work", required=True, help="folder for the log")
    arguments = parser.parse_args()
    period_fs = arguments.period_ns * FS_PER_NS
    if period_fs < 1 or abs(period_fs - round(period_fs)) > 1e-3:
        parser.error(f"--period-ns {arguments.period_ns} is not a positive whole number of femtoseconds")
    return arguments


def core_reset_minimum(period_fs):
    return max(CORE_RESET_CYCLES, (CORE_RESET_NS * FS_PER_NS + period_fs - 1) // period_fs)


def design_files():
    description = levels.ROOT / "designs" / f"{levels.TOP}.json"
    if description.exists():
        files = json.loads(description.read_text())["files"]
        return [str(levels.ROOT / name) for name in files]
    return [str(path) for path in sorted((levels.ROOT / "rtl").glob("*.sv"))]


def check(report):
    arguments = parse_arguments()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    files = arguments.files or design_files()
    models = arguments.model
    if models is None:
        models = [str(path) for path in sorted((levels.ROOT / "models").glob("*.sv"))]
    files += [model for model in models if model not in files]
    bench = arguments.bench
    for path in files + [bench, str(SEQUENTIAL_MODELS)]:
        if not Path(path).is_file():
            raise FileNotFoundError(path)

    # The clock-gate wrapper instantiates the kit's cell, so its model comes along.
    log = work / "xprop.log"
    period_fs = round(arguments.period_ns * FS_PER_NS)
    command = [str(SIMULATE), "xprop_tb", str(log), bench] + files + [str(SEQUENTIAL_MODELS)]
    command.append(f"+period_ns={period_fs / FS_PER_NS:.6f}")
    report.info(f"{len(files)} design files; log {log}")
    result = subprocess.run(command)
    text = log.read_text(errors="replace") if log.exists() else ""
    if result.returncode != 0 or "XPROP done" not in text.splitlines():
        tail = " | ".join(text.strip().splitlines()[-3:])
        report.item(False, f"simulation did not finish (exit {result.returncode}): {tail}")
        return

    # Period and core reset of the run
    timing = [TIMING.match(line) for line in text.splitlines()]
    timing = [match for match in timing if match]
    if len(timing) != 1:
        report.item(False, f"clk period {arguments.period_ns:g} ns asked, but the log gives {len(timing)} period lines")
    else:
        used_period, used_cycles, used_ns = timing[0].groups()
        used_fs = round(float(used_period) * FS_PER_NS)
        used_cycles = int(used_cycles)
        minimum = core_reset_minimum(period_fs)
        report.info(f"clk period {float(used_period):g} ns, core reset {used_cycles} cycles ({used_ns} ns)")
        report.item(used_fs == period_fs,
                    f"clk period {float(used_period):g} ns in the log, {arguments.period_ns:g} ns asked")
        report.item(used_cycles == minimum,
                    f"core reset {used_cycles} cycles, the specification's minimum {minimum} at "
                    f"{arguments.period_ns:g} ns")

    found = {}
    for line in text.splitlines():
        match = RESULT.match(line)
        if match:
            found[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
    for port in OUTPUTS:
        kind = "control output" if port in CONTROL_OUTPUTS else "output"
        if port not in found:
            report.item(False, f"{kind} {port}: not sampled")
            continue
        samples, unknown, first = found[port]
        text = f"{kind} {port}: {unknown} of {samples} samples unknown after reset"
        if unknown:
            text += f", first at {first} ns"
        report.item(samples > 0 and unknown == 0, text)


if __name__ == "__main__":
    run("xprop", check)
