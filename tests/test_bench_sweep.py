"""The bench sweep's verdicts, on a fake bench and a fake simulator hook."""

import csv
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
RUNNER = ROOT / "checks" / "bench_sweep.py"

FAKE_BENCH = """#!{python}
import os, signal, sys, time
words = sys.argv[1:]
print(" ".join(words), flush=True)
test = next(word.split("=", 1)[1] for word in words if word.startswith("+test="))
if test in ("clean", "hook_fail"):
    print("clean: 100 clk cycles, 0 model and 0 test errors")
    print("BENCH PASS")
    print("- tb.sv:10: Verilog $finish")
    print("- S i m u l a t i o n   R e p o r t: Verilator 5.046 2026-02-28")
    print("- Verilator: cpu 0.001 s on 1 threads; allocated 8 MB")
elif test == "bench_fail":
    print("CHECK FAILED core 40 ring 4: register 00 reads 01, expected 00")
    print("BENCH FAIL")
elif test == "crash":
    print("BENCH PASS", flush=True)
    os.kill(os.getpid(), signal.SIGSEGV)
elif test == "hang":
    print("BENCH PASS", flush=True)
    time.sleep(60)
elif test == "no_last_line":
    print("no_last_line: 100 clk cycles, 0 model and 0 test errors")
elif test == "late_line":
    print("BENCH PASS")
    print("late_line: one more line")
"""

FAKE_HOOK = """#!{python}
import os, sys
top, log = sys.argv[1:3]
words = sys.argv[3:]
failing = "+test=hook_fail" in words
with open(log, "w") as output:
    output.write(f"top {{top}} threads {{os.environ.get('SIM_THREADS')}}\\n" + " ".join(words) + "\\n")
    output.write("BENCH FAIL\\n" if failing else "BENCH PASS\\n")
sys.exit(1 if failing else 0)
"""

RUNS = ["clean", "hook_fail", "bench_fail", "crash", "hang", "no_last_line", "late_line"]


@pytest.fixture(scope="module")
def fakes(tmp_path_factory):
    folder = tmp_path_factory.mktemp("fakes")
    for name, text in (("bench", FAKE_BENCH), ("hook", FAKE_HOOK)):
        path = folder / name
        path.write_text(text.format(python=sys.executable))
        path.chmod(0o755)
    for name in ("tree/rtl/fake_top.sv", "tree/tb/fake_tb.sv"):
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        (folder / name).write_text("")
    description = {
        "top": "fake_top",
        "files": ["build/fake/src/rtl/fake_top.sv"],
        "bench": {"top": "fake_tb", "files": ["build/fake/src/tb/fake_tb.sv"],
                  "plusargs": [f"+test={run} +seed=1" for run in RUNS]},
    }
    (folder / "design.json").write_text(json.dumps(description))
    return folder


def sweep(fakes, work, runs, *more, bench=None):
    command = [sys.executable, str(RUNNER), "--design", str(fakes / "design.json"), "--src", str(fakes / "tree"),
               "--work", str(work), "--bench-exe", str(bench or fakes / "bench"), "--hook", str(fakes / "hook"),
               "-j", "2", "--timeout", "3", "--runs", *runs, *more]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    with open(work / "results.csv", newline="") as table:
        rows = list(csv.DictReader(table))
    return result.returncode, result.stdout + result.stderr, rows


def verdicts(rows, simulator):
    return [row["verdict"] for row in rows if row["simulator"] == simulator]


def test_clean_pass(fakes, tmp_path):
    status, output, rows = sweep(fakes, tmp_path, ["clean"], "--periods", "0.75", "1.0", "--seeds", "1", "2")
    assert status == 0, output
    assert len(rows) == 8
    assert {row["verdict"] for row in rows} == {"pass"}
    assert "4 passed, 0 failed" in (tmp_path / "summary.txt").read_text()
    assert "bench sweep: PASS" in output

    verilator_log = (tmp_path / "logs" / "verilator" / "0.75_clean_seed2.log").read_text()
    assert "+verilator+seed+2 +test=clean +seed=2 +period_ns=0.75" in verilator_log
    hook_log = (tmp_path / "logs" / "four-state" / "1.0_clean_seed1.log").read_text()
    assert "top fake_tb threads 1" in hook_log
    assert str(fakes / "tree" / "rtl" / "fake_top.sv") in hook_log
    assert "+test=clean +seed=1 +period_ns=1.0" in hook_log


@pytest.mark.parametrize("run, verdict, line", [
    ("bench_fail", "fail", "CHECK FAILED core 40 ring 4"),
    ("crash", "crash", "killed by SIGSEGV"),
    ("hang", "timeout", "no end after 3 s"),
    ("no_last_line", "fail", "last line 'no_last_line: 100 clk cycles"),
    ("late_line", "fail", "last line 'late_line: one more line'"),
])
def test_bench_failure(fakes, tmp_path, run, verdict, line):
    status, output, rows = sweep(fakes, tmp_path, [run], "--periods", "0.833", "--seeds", "5")
    assert status == 1, output
    assert verdicts(rows, "verilator") == [verdict]
    assert verdicts(rows, "four-state") == ["pass"]
    assert line in rows[0]["first_failing_line"]
    assert "0 passed, 1 failed" in (tmp_path / "summary.txt").read_text()
    assert f"0.833 {run} seed 5 verilator: {verdict}" in output
    assert "bench sweep: FAIL" in output


def test_second_simulator_failure(fakes, tmp_path):
    status, output, rows = sweep(fakes, tmp_path, ["hook_fail"], "--periods", "0.938", "--seeds", "1")
    assert status == 1, output
    assert verdicts(rows, "verilator") == ["pass"]
    assert verdicts(rows, "four-state") == ["fail"]
    assert "in the four-state simulator only 1" in (tmp_path / "summary.txt").read_text()


def test_missing_executable(fakes, tmp_path):
    status, output, rows = sweep(fakes, tmp_path, ["clean"], "--periods", "0.938", "--seeds", "1",
                                 bench=tmp_path / "no_such_bench")
    assert status == 1, output
    assert verdicts(rows, "verilator") == ["not run"]
    assert "0 passed, 1 failed" in (tmp_path / "summary.txt").read_text()
