"""The placement gate passes a small clean block and fails each fault planted in a copy of it."""

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
FUNC_SDC = CASES / "gate_case.func.sdc"
SHIFT_SDC = CASES / "gate_case.shift.sdc"


def make(*arguments, env=None):
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(ROOT), *arguments],
                            capture_output=True, text=True, timeout=600, env=env,
                            stdin=subprocess.DEVNULL)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def kit(tmp_path_factory):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    folder = tmp_path_factory.mktemp("kit")
    (folder / "macro_lefs.txt").write_text(f"{platform / 'lef' / 'fakeram7_128x64.lef'}\n")
    (folder / "macro_libs.txt").write_text(f"{platform / 'lib' / 'NLDM' / 'fakeram7_128x64.lib'}\n")
    return folder


def build_case(kit, folder, fault=""):
    database = folder / "case.odb"
    env = dict(os.environ, CASE_KIT=str(kit), CASE_DB=str(database), FAULT=fault)
    status, output = make("layout-script", "LAYOUT_SCRIPT=tests/cases/gate_case.tcl",
                          f"LAYOUT_LOG={folder / 'case.log'}", env=env)
    assert status == 0, output
    assert database.exists()
    return database


def run_gate(kit, database, folder, func_sdc=FUNC_SDC, shift_sdc=SHIFT_SDC):
    report = folder / "gate.rpt"
    status, output = make("gate", f"GATE_DB={database}", f"GATE_MODES=func {func_sdc} shift {shift_sdc}",
                          f"GATE_KIT={kit}", f"GATE_REPORT={report}")
    text = report.read_text() if report.exists() else ""
    return status, text + output


def failures(text):
    return [line for line in text.splitlines() if line.startswith("FAIL")]


@pytest.fixture(scope="module")
def clean_case(kit, tmp_path_factory):
    return build_case(kit, tmp_path_factory.mktemp("clean"))


def test_gate_clean(kit, clean_case, tmp_path):
    status, text = run_gate(kit, clean_case, tmp_path)
    assert status == 0, text
    assert "gate: PASS" in text
    assert not failures(text)


# Constraints

def test_gate_constraint_matches_nothing(kit, clean_case, tmp_path):
    sdc = tmp_path / "func.sdc"
    sdc.write_text(FUNC_SDC.read_text() + "set_false_path -to [get_pins out_reg_9/D]\n")
    status, text = run_gate(kit, clean_case, tmp_path, func_sdc=sdc)
    assert status != 0
    assert any("func:" in line and "out_reg_9/D" in line and "not found" in line for line in failures(text)), text


def test_gate_unconstrained_endpoint(kit, clean_case, tmp_path):
    sdc = tmp_path / "shift.sdc"
    sdc.write_text("".join(line for line in SHIFT_SDC.read_text().splitlines(keepends=True)
                           if "set_output_delay" not in line))
    status, text = run_gate(kit, clean_case, tmp_path, shift_sdc=sdc)
    assert status != 0
    assert any(line.startswith("FAIL shift:") and "set_output_delay" in line for line in failures(text)), text
    assert not any(line.startswith("FAIL func:") for line in failures(text)), text


def test_gate_unreadable_sdc(kit, clean_case, tmp_path):
    status, text = run_gate(kit, clean_case, tmp_path, func_sdc=tmp_path / "absent.sdc")
    assert status != 0
    assert any("could not be read" in line for line in failures(text)), text


def test_gate_missing_database(kit, tmp_path):
    status, text = run_gate(kit, tmp_path / "absent.odb", tmp_path)
    assert status != 0
    assert "gate: PASS" not in text


# Macros and supplies

@pytest.mark.parametrize("fault, expected", [
    ("overlap", "macros u_ram_east and u_ram_west overlap"),
    ("outside", "u_ram_east at (40.000 14.880) (56.720 36.480) lies outside the core"),
    ("unfixed", "macro u_ram_east is PLACED, not fixed"),
    ("turned", "macro u_ram_east has orientation R90"),
    ("off_grid", "u_ram_east at (32.959 14.880) (49.679 36.480) is off the manufacturing grid"),
    ("supply_pin", "supply pin out_reg_3/VDD is on no net, not VDD"),
    ("swapped_supply", "supply pin in_reg_5/VSS is on VDD, not VSS"),
    ("broken_grid", "power grid of VDD is not connected"),
])
def test_gate_fault(kit, tmp_path, fault, expected):
    database = build_case(kit, tmp_path, fault)
    status, text = run_gate(kit, database, tmp_path)
    assert status != 0
    assert any(expected in line for line in failures(text)), text
