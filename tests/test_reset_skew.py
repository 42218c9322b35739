"""The reset skew check fails on the unmended ring synchronizers and passes on the mended ones."""

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
RUNNER = ROOT / "checks" / "reset_skew.py"
BUILD = ROOT / "build"

# Copies that make lost-src and make resetfix-src write, with their clk periods
UNMENDED = (BUILD / "ringlost" / "src", 0.938)
MENDED = [(BUILD / "resetfix" / "src", 0.938), (BUILD / "9600" / "resetfix" / "src", 0.833)]


def copy_of(source):
    if not (source / "rtl" / "pim_channel.sv").is_file():
        pytest.fail(f"{source} is missing: run make lost-src resetfix-src first")
    return source


def run_check(*arguments):
    result = subprocess.run([sys.executable, str(RUNNER), *map(str, arguments)],
                            capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL")]


@pytest.fixture(scope="module")
def mended_log(tmp_path_factory):
    source, period = MENDED[0]
    work = tmp_path_factory.mktemp("mended")
    status, output = run_check("--src", copy_of(source), "--work", work, "--period-ns", period)
    assert status == 0, output
    return (work / "reset_skew.log").read_text()


def test_unmended_copy_fails(tmp_path):
    source, period = UNMENDED
    status, output = run_check("--src", copy_of(source), "--work", tmp_path, "--period-ns", period)
    assert status == 1, output
    assert "FAIL  harness verdict TEST FAIL, expected TEST PASS" in output
    assert len(failures(output)) == 1, output


def test_unmended_copy_fails_as_expected(tmp_path):
    source, period = UNMENDED
    status, output = run_check("--src", copy_of(source), "--work", tmp_path, "--period-ns", period,
                               "--expect", "fail")
    assert status == 0, output
    assert "core double_responses" in output


@pytest.mark.parametrize("source,period", MENDED, ids=["1066", "9600"])
def test_mended_copy_passes(tmp_path, source, period):
    status, output = run_check("--src", copy_of(source), "--work", tmp_path, "--period-ns", period)
    assert status == 0, output
    assert "PASS  harness verdict TEST PASS, expected TEST PASS" in output


def test_mended_log_reads_back(tmp_path, mended_log):
    log = tmp_path / "whole.log"
    log.write_text(mended_log)
    status, output = run_check("--log", log)
    assert status == 0, output


def test_log_without_last_line_fails(tmp_path, mended_log):
    log = tmp_path / "cut.log"
    log.write_text("".join(mended_log.splitlines(keepends=True)[:-1]))
    status, output = run_check("--log", log)
    assert status == 1, output
    assert "ends without its verdict line" in output


def test_log_with_unknown_line_fails(tmp_path, mended_log):
    log = tmp_path / "unknown.log"
    log.write_text(mended_log.replace("TEST PASS", "RESET_SKEW error core splits two\nTEST PASS"))
    status, output = run_check("--log", log)
    assert status == 1, output
    assert "harness line not understood" in output


def test_log_verdict_against_counts_fails(tmp_path, mended_log):
    log = tmp_path / "verdict.log"
    log.write_text(mended_log.replace("RESET_SKEW error core lost_responses 0",
                                      "RESET_SKEW error core lost_responses 3"))
    status, output = run_check("--log", log)
    assert status == 1, output
    assert "agrees with 3 errors" in output


def test_changed_wiring_fails(tmp_path):
    source, period = MENDED[0]
    copy = tmp_path / "src"
    shutil.copytree(copy_of(source) / "rtl", copy / "rtl")
    channel = copy / "rtl" / "pim_channel.sv"
    text = channel.read_text()
    wired = ".core_rst_n       (ring_core_rst_n)"
    assert wired in text
    channel.write_text(text.replace(wired, ".core_rst_n       (ring_rst_sync_n)"))
    status, output = run_check("--src", copy, "--work", tmp_path / "work", "--period-ns", period)
    assert status == 1, output
    assert "u_ring_stop.core_rst_n" in output


def test_missing_copy_fails(tmp_path):
    status, output = run_check("--src", tmp_path / "absent", "--work", tmp_path / "work")
    assert status == 1, output
