#!/usr/bin/env python3
"""Testbench runs over clock periods and seeds, in Verilator and in the four-state simulator."""

import argparse
import csv
import json
import os
import re
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import levels  # noqa: E402

ROOT = levels.ROOT
DESIGN = ROOT / "designs" / "pim_channel_ringlost.json"
HOOK = ROOT / "tools" / "simulate.sh"
MACRO_MODEL = ROOT / "models" / "fakeram7_128x64.sv"
GATE_MODEL = ROOT / "models" / "icg_asap7_75t_r.sv"
KIT_CELL_MODELS = levels.KIT / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"

PERIODS = ["0.75", "0.830", "0.832", "0.833", "0.86", "0.938", "1.0"]
SEEDS = list(range(1, 17))
SIMULATORS = ("verilator", "four-state")

# Verilator options of the sign-off command's bench build
VERILATOR_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
    "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--x-initial", "unique", "--x-assign", "unique",
    "--cc", "--main", "--exe", "--prefix", "Vbench", "-o", "bench",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
]
RUN_LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000"]

PASS_LINE = "BENCH PASS"
FAILURE = re.compile(r"BENCH FAIL|%Error|\$error|[Aa]ssertion failed")
NOTABLE = re.compile(r"MISMATCH|FAIL|%Error|\$error|[Aa]ssertion failed|\bERROR\b")
# Verilator's own report after $finish, which the bench does not print
VERILATOR_TRAILER = re.compile(r"^- (S i m u l a t i o n   R e p o r t|Verilator: |.*: Verilog \$finish$)")


@dataclass(frozen=True)
class Case:
    period: str
    run: str
    seed: int
    plusargs: tuple


@dataclass
class Result:
    case: Case
    simulator: str
    verdict: str
    seconds: float
    line: str


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", default="build/ringlost/src",
                        help="source tree that holds the description's rtl/ and tb/ files")
    parser.add_argument("--design", default=str(DESIGN), help="design description with the bench's runs")
    parser.add_argument("--work", required=True, help="folder for the build, the logs and the results")
    parser.add_argument("--periods", nargs="+", default=PERIODS, help="clk periods in ns")
    parser.add_argument("--seeds", nargs="+", type=int, default=SEEDS)
    parser.add_argument("--runs", nargs="+",
                        help="runs by their +test value (default: every run of the description)")
    parser.add_argument("-j", "--jobs", type=int, required=True, help="processes at once")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for one run")
    parser.add_argument("--bench-exe",
                        help="Verilator executable that is already built, in place of the build (for the runner's tests)")
    parser.add_argument("--hook", default=str(HOOK), help="simulator hook (for the runner's tests)")
    arguments = parser.parse_args()
    for period in arguments.periods:
        try:
            if float(period) <= 0:
                raise ValueError
        except ValueError:
            parser.error(f"period {period!r} is not a positive number")
    if arguments.jobs < 1:
        parser.error("-j needs at least 1")
    return arguments


def project_path(name):
    path = Path(name)
    return path if path.is_absolute() else ROOT / path


# Sources

def sources(description, src):
    """The description's design and bench files, moved from its own tree into src."""
    listed = description["files"] + description["bench"]["files"]
    base = Path(os.path.commonpath([str(Path(name).parent.parent) for name in listed]))
    moved = [str(src / Path(name).relative_to(base)) for name in listed]
    count = len(description["files"])
    return moved[:count], moved[count:]


def cases(description, arguments):
    entries = {}
    for entry in description["bench"]["plusargs"]:
        words = entry.split()
        test = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), entry)
        entries[test] = words
    names = arguments.runs or list(entries)
    found = []
    for period in arguments.periods:
        for name in names:
            words = entries.get(name, [f"+test={name}", "+seed=1"])
            if not any(word.startswith("+seed=") for word in words):
                raise ValueError(f"run {name} has no +seed= to replace")
            for seed in arguments.seeds:
                plusargs = [f"+seed={seed}" if word.startswith("+seed=") else word for word in words]
                found.append(Case(period, name, seed, tuple(plusargs + [f"+period_ns={period}"])))
    return found


# Processes

RUNNING = set()
RUNNING_LOCK = threading.Lock()


def execute(command, log, timeout, env=None):
    """Run one command in its own process group, output into log; a time-out kills the group."""
    start = time.monotonic()
    with open(log, "wb") as output:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, env=env,
                                       start_new_session=True)
        except OSError as error:
            output.write(f"could not start {command[0]}: {error}\n".encode())
            return None, False, time.monotonic() - start
        with RUNNING_LOCK:
            RUNNING.add(process)
        try:
            status = process.wait(timeout=timeout)
            timed_out = False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            status = process.wait()
            timed_out = True
        finally:
            with RUNNING_LOCK:
                RUNNING.discard(process)
    return status, timed_out, time.monotonic() - start


def stop_running():
    with RUNNING_LOCK:
        for process in RUNNING:
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass


def build(design_files, bench_files, top, src, work, jobs):
    """One Verilator build of the bench; returns the executable, or None and the reason."""
    obj = work / "obj"
    obj.mkdir(parents=True, exist_ok=True)
    log = work / "build.log"
    files = [str(GATE_MODEL), str(MACRO_MODEL)] + design_files + bench_files
    include = [f"-I{src / 'rtl'}", f"-I{src / 'tb'}", f"-I{ROOT}"]
    verilate = ["verilator", *VERILATOR_OPTIONS, "--Mdir", str(obj), "--top-module", top, *include, *files]
    compile_step = ["make", "-s", "-C", str(obj), "-f", "Vbench.mk", f"-j{jobs}",
                    "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    (work / "build.cmd").write_text(" ".join(verilate) + "\n" + " ".join(compile_step) + "\n")
    status, _, _ = execute(verilate, log, None)
    if status != 0:
        return None, f"Verilator exit {status}, see {log}"
    status, _, _ = execute(compile_step, work / "compile.log", None)
    executable = obj / "bench"
    if status != 0 or not executable.is_file():
        return None, f"C++ build exit {status}, see {work / 'compile.log'}"
    return executable, ""


# Verdicts

def judge(text, status, timed_out, timeout, trailer=None):
    """Verdict and first failing line of one run from its output and exit status."""
    lines = [line.rstrip() for line in text.splitlines()]
    notable = next((line.strip() for line in lines if NOTABLE.search(line)), "")
    bench_lines = [line for line in lines if line.strip() and not (trailer and trailer.match(line))]
    last = bench_lines[-1].strip() if bench_lines else ""
    if status is None:
        return "not run", lines[-1] if lines else "could not start"
    if timed_out:
        return "timeout", f"no end after {timeout:g} s" + (f": {notable}" if notable else f", last line {last!r}")
    if status < 0:
        name = signal.Signals(-status).name if -status in signal.valid_signals() else str(-status)
        return "crash", f"killed by {name}" + (f": {notable}" if notable else f", last line {last!r}")
    failed = any(FAILURE.search(line) for line in lines)
    if failed or status != 0 or last != PASS_LINE:
        if notable:
            return "fail", notable
        if status != 0:
            return "fail", f"exit status {status}, last line {last!r}"
        return "fail", f"last line {last!r}, not {PASS_LINE}" if last else "no output"
    return "pass", ""


def log_name(case):
    return f"{case.period}_{case.run}_seed{case.seed}.log"


def run_verilator(case, executable, logs, timeout):
    log = logs / "verilator" / log_name(case)
    if executable is None:
        return 0.0, None, False, ""
    # Verilator's seed follows the bench's, so that seed 1 repeats the sign-off command's run.
    command = [*RUN_LIMITS, str(executable), f"+verilator+seed+{case.seed}", *case.plusargs]
    status, timed_out, seconds = execute(command, log, timeout)
    return seconds, status, timed_out, log.read_text(errors="replace")


def run_four_state(case, hook, top, files, logs, timeout):
    log = logs / "four-state" / log_name(case)
    output = log.with_suffix(".hook")
    env = dict(os.environ, SIM_THREADS="1")
    command = [str(hook), top, str(log), *files, *case.plusargs]
    status, timed_out, seconds = execute(command, output, timeout, env)
    text = log.read_text(errors="replace") if log.exists() else ""
    if status is not None and not log.exists():
        text = output.read_text(errors="replace") or "the hook wrote no log"
        status = status or 1
    elif status is None:
        text = output.read_text(errors="replace")
    return seconds, status, timed_out, text


# Report

def write_csv(results, path):
    with open(path, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["period_ns", "run", "seed", "simulator", "verdict", "seconds", "first_failing_line"])
        for result in results:
            case = result.case
            writer.writerow([case.period, case.run, case.seed, result.simulator, result.verdict,
                             f"{result.seconds:.2f}", result.line])


def summary(all_cases, results, arguments, build_text, wall, src):
    by_case = {}
    for result in results:
        by_case.setdefault(result.case, {})[result.simulator] = result
    failed = [case for case in all_cases
              if any(by_case.get(case, {}).get(simulator) is None
                     or by_case[case][simulator].verdict != "pass" for simulator in SIMULATORS)]
    failed_set = set(failed)
    runs = list(dict.fromkeys(case.run for case in all_cases))
    periods = list(dict.fromkeys(case.period for case in all_cases))

    lines = [
        f"Bench sweep of {src}",
        f"periods {' '.join(periods)} ns; seeds {' '.join(map(str, arguments.seeds))}; {len(runs)} runs",
        f"build: {build_text}",
        f"cases: {len(all_cases)} run in Verilator and the four-state simulator, "
        f"{len(all_cases) - len(failed)} passed, {len(failed)} failed",
        f"wall time {wall:.0f} s, {arguments.jobs} processes at once on one thread each, "
        f"time-out {arguments.timeout:g} s a run",
        "",
        "Failed cases by run and period (of the seeds)",
    ]
    width = max(len(run) for run in runs) + 2 if runs else 6
    lines.append("run".ljust(width) + "".join(period.rjust(8) for period in periods))
    for run in runs:
        counts = []
        for period in periods:
            count = sum(1 for case in failed if case.run == run and case.period == period)
            counts.append(str(count).rjust(8))
        lines.append(run.ljust(width) + "".join(counts))

    only = {simulator: 0 for simulator in SIMULATORS}
    both = 0
    for case in failed:
        verdicts = {simulator: by_case.get(case, {}).get(simulator) for simulator in SIMULATORS}
        bad = [simulator for simulator, result in verdicts.items() if result is None or result.verdict != "pass"]
        if len(bad) == len(SIMULATORS):
            both += 1
        else:
            only[bad[0]] += 1
    lines += ["", f"failed in both simulators {both}, in Verilator only {only['verilator']}, "
                  f"in the four-state simulator only {only['four-state']}"]

    failures = []
    for case in all_cases:
        if case not in failed_set:
            continue
        for simulator in SIMULATORS:
            result = by_case.get(case, {}).get(simulator)
            if result is None:
                failures.append(f"{case.period} {case.run} seed {case.seed} {simulator}: not run")
            elif result.verdict != "pass":
                failures.append(f"{case.period} {case.run} seed {case.seed} {simulator}: "
                                f"{result.verdict}: {result.line}")
    return lines, failures


def main():
    arguments = parse_arguments()
    begin = time.monotonic()
    work = project_path(arguments.work)
    src = project_path(arguments.src)
    logs = work / "logs"
    for simulator in SIMULATORS:
        folder = logs / simulator
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.iterdir():
            old.unlink()
    for old in ("results.csv", "summary.txt"):
        (work / old).unlink(missing_ok=True)

    description = json.loads(project_path(arguments.design).read_text())
    top = description["bench"]["top"]
    design_files, bench_files = sources(description, src)
    all_cases = cases(description, arguments)
    hook = project_path(arguments.hook)
    four_state_files = design_files + [str(MACRO_MODEL), str(KIT_CELL_MODELS)] + bench_files

    missing = [name for name in four_state_files + [str(hook)] if not Path(name).is_file()]
    executable = None
    if missing:
        build_text = f"not built, {len(missing)} files missing: {' '.join(missing[:3])}"
    elif arguments.bench_exe:
        executable = project_path(arguments.bench_exe)
        build_text = f"none, prebuilt executable {executable}"
        if not executable.is_file():
            build_text += " is missing"
            executable = None
    else:
        start = time.monotonic()
        executable, reason = build(design_files, bench_files, top, src, work, arguments.jobs)
        build_text = f"Verilator, {time.monotonic() - start:.0f} s on {arguments.jobs} processes" \
            if executable else f"FAILED, {reason}"
    print(f"build: {build_text}", flush=True)

    results = []
    lock = threading.Lock()

    def record(case, simulator, outcome, trailer=None):
        seconds, status, timed_out, text = outcome
        if missing:
            verdict, line = "not run", "files missing"
        elif simulator == "verilator" and executable is None:
            verdict, line = "not run", f"no executable ({build_text})"
        else:
            verdict, line = judge(text, status, timed_out, arguments.timeout, trailer)
        with lock:
            results.append(Result(case, simulator, verdict, seconds, line))
            if verdict != "pass":
                print(f"{verdict.upper()}  {case.period} {case.run} seed {case.seed} {simulator}: {line}",
                      flush=True)

    def verilator_job(case):
        record(case, "verilator", run_verilator(case, executable, logs, arguments.timeout), VERILATOR_TRAILER)

    def four_state_job(case):
        if missing:
            record(case, "four-state", (0.0, None, False, ""))
            return
        record(case, "four-state", run_four_state(case, hook, top, four_state_files, logs, arguments.timeout))

    print(f"{len(all_cases)} cases, {2 * len(all_cases)} runs on {arguments.jobs} processes", flush=True)
    pool = ThreadPoolExecutor(max_workers=arguments.jobs)
    try:
        futures = []
        for case in all_cases:
            futures.append(pool.submit(verilator_job, case))
            futures.append(pool.submit(four_state_job, case))
        for future in futures:
            future.result()
    except BaseException:
        pool.shutdown(wait=False, cancel_futures=True)
        stop_running()
        raise
    pool.shutdown()

    order = {case: index for index, case in enumerate(all_cases)}
    results.sort(key=lambda result: (order[result.case], SIMULATORS.index(result.simulator)))
    write_csv(results, work / "results.csv")
    wall = time.monotonic() - begin
    lines, failures = summary(all_cases, results, arguments, build_text, wall, src)
    text = "\n".join(lines + ([""] + ["Failures"] + failures if failures else [])) + "\n"
    (work / "summary.txt").write_text(text)
    print()
    print(text, end="")
    passed = bool(all_cases) and not failures
    print(f"bench sweep: {'PASS' if passed else 'FAIL'} ({work / 'results.csv'})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
