#!/usr/bin/env python3
"""Ring stop against reset falls near ring_clk edges, with every flop sampling at its own offset."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from report import run  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
SIMULATE = ROOT / "tools" / "simulate.sh"
BENCH = ROOT / "tests" / "reset_skew"
TOP = "reset_skew_top"
HARNESS = "reset_skew_tb"
SIMULATION_TIMEOUT_S = 600

# Instances of pim_channel that the wrapper copies, and the nets they must connect
SYNCHRONIZERS = {
    "u_core_reset_sync": ("CORE_RESET_SYNC", "clk", "rst_n", "core_reset_sync_n"),
    "u_ring_reset_sync": ("RING_RESET_SYNC", "ring_clk", "ring_rst_n", "ring_rst_sync_n"),
    "u_ring_core_reset_sync": ("RING_CORE_RESET_SYNC", "ring_clk", "rst_n", "ring_core_rst_n"),
}
CONNECTIONS = {
    "u_ring_stop": {"ring_clk": "ring_clk", "ring_rst_n": "ring_rst_sync_n",
                    "core_rst_n": "ring_core_rst_n", "req": "ring_req", "ack": "ring_ack",
                    "core_read_data": "ring_read_data"},
    "u_ring_target": {"clk": "clk", "rst_n": "core_rst_n", "req": "ring_req",
                      "ack": "ring_ack", "read_data": "ring_read_data"},
}
PIPELINE = ("pair_rst_n <= core_reset_sync_n;", "core_rst_n <= pair_rst_n;")
RING_MODULES = ("pim_ring_stop", "pim_ring_target", "pim_sync_2ff")

FLOP = re.compile(r"^(\s*)(skew_flop|skew_flop_clear|pim_clock_gate) (\S+)\s+\($")
COUNT = re.compile(r"^RESET_SKEW (?:count|error (core|ring)) (\w+) (\d+)$")
SETTING = re.compile(r"^RESET_SKEW setting( \w+ \S+)+$")
EVENT = re.compile(r"^RESET_SKEW event ")
VERDICTS = ("TEST PASS", "TEST FAIL")
ERRORS = ("double_responses", "lost_responses", "stale_responses", "malformed",
          "data_without_one_access", "repeated_accesses", "state_splits", "hangs")
COUNTS = ("layouts", "requests", "responses", "refused", "with_data", "refused_after_access",
          "abandoned", "accesses", "metastable_draws")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", help="copy of the sources with rtl/ (build/resetfix/src, say)")
    parser.add_argument("--work", help="folder for the netlist and the log")
    parser.add_argument("--period-ns", type=float, default=0.938, help="clk period (default 0.938)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--layouts", type=int, default=48, help="draws of the per-flop offsets")
    parser.add_argument("--skew-max-ps", type=float, default=60.0,
                        help="largest sampling offset of a flop (default 60)")
    parser.add_argument("--sweep-ps", type=float, default=100.0,
                        help="reset falls up to this long before a ring edge (default 100)")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass",
                        help="verdict that the harness must give (fail: the unmended copy)")
    parser.add_argument("--log", help="read this harness log and run nothing")
    arguments = parser.parse_args()
    if arguments.log is None and (arguments.src is None or arguments.work is None):
        parser.error("--src and --work are needed unless --log is given")
    return arguments


def instance(text, name):
    match = re.search(rf"^\s*(\w+)\s+{name}\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError(f"pim_channel: instance {name} not found")
    ports = dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", match.group(2)))
    return match.group(1), ports


# The wrapper copies pim_channel's wiring, so any change to it must stop the check.
def channel_wiring(rtl):
    text = (rtl / "pim_channel.sv").read_text()
    defines = {}
    for name, (macro, clock, reset, output) in SYNCHRONIZERS.items():
        module, ports = instance(text, name)
        wanted = {"clk": clock, "arst_n": reset, "rst_n_out": output}
        if ports != wanted:
            raise ValueError(f"pim_channel: {name} connects {ports}, the wrapper {wanted}")
        defines[macro] = module
    for name, wanted in CONNECTIONS.items():
        _, ports = instance(text, name)
        for port, net in wanted.items():
            if ports.get(port) != net:
                raise ValueError(f"pim_channel: {name}.{port} is {ports.get(port)}, the wrapper {net}")
    flat = " ".join(text.split())
    for line in PIPELINE:
        if line not in flat:
            raise ValueError(f"pim_channel: core reset stage '{line}' not found")
    return defines


def build_netlist(report, rtl, work, defines):
    modules = set(defines.values()) | set(RING_MODULES)
    files = [BENCH / "clock_gate_box.sv"] + [rtl / f"{module}.sv" for module in sorted(modules)]
    files.append(BENCH / "wrapper.sv")
    for path in files:
        if not path.is_file():
            raise FileNotFoundError(path)
    macros = " ".join(f"-D {macro}={module}" for macro, module in sorted(defines.items()))
    raw = work / "netlist_raw.v"
    script = work / "netlist.ys"

    # Plain gates and two flop types, each of which gets its own model
    script.write_text(f"""read_slang {macros} {' '.join(str(path) for path in files)} --top {TOP}
hierarchy -top {TOP}
proc
flatten
opt_clean
opt -nodffe -nosdff
techmap
opt -fast -nodffe -nosdff
dfflegalize -cell $_DFF_P_ x -cell $_DFF_PN0_ x
abc -g AND,NAND,OR,NOR,XOR,XNOR,MUX
opt_clean
stat
chtype -map $_DFF_P_ skew_flop
chtype -map $_DFF_PN0_ skew_flop_clear
write_verilog -noattr {raw}
""")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-s", str(script)],
                            env=environment, capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not raw.is_file():
        tail = " | ".join((result.stdout + result.stderr).strip().splitlines()[-3:])
        raise RuntimeError(f"synthesis of the wrapper failed (exit {result.returncode}): {tail}")

    # Each cell gets an index, from which its sampling offset is drawn.
    lines = ["`timescale 1ns/1fs"]
    cells = {"skew_flop": 0, "skew_flop_clear": 0, "pim_clock_gate": 0}
    for line in raw.read_text().splitlines():
        match = FLOP.match(line)
        if match:
            indent, kind, name = match.groups()
            line = f"{indent}{kind} #(.INDEX({sum(cells.values())})) {name} ("
            cells[kind] += 1
        elif re.match(r"^\s*\\?\$", line):
            raise RuntimeError(f"netlist cell without a model: {line.strip()}")
        lines.append(line)
    netlist = work / "netlist.v"
    netlist.write_text("\n".join(lines) + "\n")
    report.info(f"netlist {netlist}: {cells['skew_flop']} flops, {cells['skew_flop_clear']} "
                f"clear flops, {cells['pim_clock_gate']} clock gate")
    report.item(cells["skew_flop"] > 0 and cells["skew_flop_clear"] > 0 and cells["pim_clock_gate"] == 1,
                "netlist of the ring stop, ring target and reset synchronizers with modelled cells")
    return netlist


def read_log(report, text, expect):
    lines = text.splitlines()
    counts = {}
    harness = [line for line in lines if line.startswith("RESET_SKEW ") or line in VERDICTS]
    unparsed = 0
    for line in harness:
        match = COUNT.match(line)
        if match:
            kind, name, value = match.groups()
            counts[f"{kind} {name}" if kind else name] = int(value)
        elif line in VERDICTS or SETTING.match(line) or EVENT.match(line):
            continue
        else:
            unparsed += 1
            report.item(False, f"harness line not understood: {line}")
    for line in harness:
        if SETTING.match(line) or EVENT.match(line):
            report.info(line.removeprefix("RESET_SKEW "))
    last = harness[-1] if harness else ""
    verdicts = [line for line in lines if line in VERDICTS]
    if last not in VERDICTS or len(verdicts) != 1:
        report.item(False, f"harness log ends without its verdict line ({len(verdicts)} verdict lines)")
        return
    errors = [f"{kind} {name}" for kind in ("core", "ring") for name in ERRORS]
    missing = [name for name in COUNTS + tuple(errors) if name not in counts]
    report.item(not missing and unparsed == 0,
                "every count in the log" + (f", missing {', '.join(missing)}" if missing else ""))
    if missing:
        return
    for name in COUNTS:
        report.info(f"{name:29s} {counts[name]}")
    for name in errors:
        report.info(f"{name:29s} {counts[name]}")
    total = sum(counts[name] for name in errors)
    consistent = (last == "TEST PASS") == (total == 0 and counts["requests"] > 0 and counts["with_data"] > 0)
    report.item(consistent, f"verdict '{last}' agrees with {total} errors in {counts['requests']} requests")
    report.item(last == ("TEST PASS" if expect == "pass" else "TEST FAIL"),
                f"harness verdict {last}, expected TEST {expect.upper()}")
    if expect == "fail":
        report.item(total > 0 and counts["with_data"] > 0,
                    f"the failure comes from {total} transfer errors, with "
                    f"{counts['with_data']} responses with data")


def check(report):
    arguments = parse_arguments()
    if arguments.log:
        read_log(report, Path(arguments.log).read_text(errors="replace"), arguments.expect)
        return

    rtl = Path(arguments.src) / "rtl"
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if not rtl.is_dir():
        raise FileNotFoundError(rtl)
    defines = channel_wiring(rtl)
    report.info("synchronizers " + ", ".join(f"{macro} {module}" for macro, module in sorted(defines.items())))
    netlist = build_netlist(report, rtl, work, defines)

    log = work / "reset_skew.log"
    command = [str(SIMULATE), HARNESS, str(log), str(BENCH / "cells.sv"), str(netlist),
               str(BENCH / "reset_skew_tb.sv"), f"+period_ns={arguments.period_ns}",
               f"+seed={arguments.seed}", f"+layouts={arguments.layouts}",
               f"+skew_max_ps={arguments.skew_max_ps}", f"+sweep_ps={arguments.sweep_ps}"]
    try:
        result = subprocess.run(command, cwd=ROOT, timeout=SIMULATION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        report.item(False, f"simulation ran past {SIMULATION_TIMEOUT_S} s")
        return
    text = log.read_text(errors="replace") if log.exists() else ""
    if result.returncode != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        report.item(False, f"simulation failed (exit {result.returncode}): {tail}")
        return
    report.info(f"log {log}")
    read_log(report, text, arguments.expect)


if __name__ == "__main__":
    run("reset_skew", check)
