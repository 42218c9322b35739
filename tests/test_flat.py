"""Flat timing passes a small two-level case and fails each fault planted in a copy of it."""

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
TOP_NETLIST = CASES / "flat_case_top.v"
PARTITION_NETLIST = CASES / "flat_case_part.v"
FUNC_SDC = CASES / "flat_case.func.sdc"

# Nets as (name, driver, loads); a pin is INSTANCE:PIN, a port its bare name
PARTITION_NETS = [
    ("clk", "clk", ["reg_a:CLK", "reg_b:CLK"]),
    ("data_in", "data_in", ["reg_a:D"]),
    ("stage", "reg_a:QN", ["inv_0:A"]),
    ("stage_n", "inv_0:Y", ["reg_b:D"]),
    ("data_out", "reg_b:QN", ["data_out"]),
]
COPIES = [r"gen_part\[0\]\.u_part", r"gen_part\[1\]\.u_part"]
TOP_NETS = [
    ("clk", "clk", ["in_reg:CLK", "out_reg:CLK"] + [f"{copy}:clk" for copy in COPIES]),
    ("data_in", "data_in", ["in_reg:D"]),
    ("captured", "in_reg:QN", [f"{COPIES[0]}:data_in"]),
    ("middle", f"{COPIES[0]}:data_out", [f"{COPIES[1]}:data_in"]),
    ("returned", f"{COPIES[1]}:data_out", ["out_reg:D"]),
    ("data_out", "out_reg:QN", ["data_out"]),
]


def write_spef(path, design, nets, ports):
    """A star of 20 ohm and 0.5 fF from the driver to each load"""
    lines = [
        '*SPEF "ieee 1481-1999"', f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""', '*PROGRAM "test_flat"',
        '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
        "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
        "*PORTS", *(f"{name} {direction}" for name, direction in ports.items()), "",
    ]
    for name, driver, loads in nets:
        pins = [driver] + loads
        lines += [f"*D_NET {name} {0.0005 * (len(pins) + 1):g}", "*CONN"]
        for pin in pins:
            is_driver = pin == driver
            if ":" in pin:
                lines.append(f"*I {pin} {'O' if is_driver else 'I'}")
            else:
                lines.append(f"*P {pin} {ports[pin]}")
        lines += ["*CAP", f"1 {name}:1 0.0005"]
        lines += [f"{number} {pin} 0.0005" for number, pin in enumerate(pins, start=2)]
        lines.append("*RES")
        lines += [f"{number} {pin} {name}:1 20" for number, pin in enumerate(pins, start=1)]
        lines += ["*END", ""]
    path.write_text("\n".join(lines))


@pytest.fixture(scope="module")
def kit(tmp_path_factory):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    folder = tmp_path_factory.mktemp("kit")
    (folder / "macro_libs.txt").write_text(f"{platform / 'lib' / 'NLDM' / 'fakeram7_128x64.lib'}\n")
    subprocess.run(["make", "-s", "--no-print-directory", "-C", str(ROOT), "build/kit/liberty/done"],
                   check=True, stdin=subprocess.DEVNULL)
    (folder / "liberty").symlink_to(ROOT / "build" / "kit" / "liberty")
    return folder


@pytest.fixture
def case(tmp_path):
    ports = {"clk": "I", "data_in": "I", "data_out": "O"}
    files = {"top_spef": tmp_path / "top.spef", "partition_spef": tmp_path / "partition.spef",
             "sdc": FUNC_SDC, "partition_netlist": PARTITION_NETLIST}
    write_spef(files["top_spef"], "flat_case_top", TOP_NETS, ports)
    write_spef(files["partition_spef"], "flat_case_part", PARTITION_NETS, ports)
    return files


def run_flat(kit, folder, case):
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-C", str(ROOT), "flat-timing", "FLAT_SOURCE=flow",
         "FLAT_LAYOUTS=", "FLAT_TOP=flat_case_top", "FLAT_PARTITION=flat_case_part", "FLAT_COPIES=2",
         f"FLAT_TOP_NETLIST={TOP_NETLIST}", f"FLAT_PARTITION_NETLIST={case['partition_netlist']}",
         f"FLAT_TOP_SPEF={case['top_spef']}", f"FLAT_PARTITION_SPEF={case['partition_spef']}",
         f"FLAT_MODES=func {case['sdc']}", f"FLAT_KIT={kit}", f"FLAT_DIR={folder / 'flat'}"],
        capture_output=True, text=True, timeout=600, stdin=subprocess.DEVNULL)
    return result.returncode, result.stdout + result.stderr


def test_flat_clean(kit, case, tmp_path):
    status, text = run_flat(kit, tmp_path, case)
    assert status == 0, text
    for corner in ("slow", "fast"):
        assert f"PASS  func {corner}:" in text
        assert f"flat func {corner}: setup" in text
    report = (tmp_path / "flat" / "func_slow.rpt").read_text()
    assert "max paths into flat_case_part" in report
    assert r"gen_part[1].u_part/reg_a" in report
    assert "flat-timing: PASS" in text


def test_flat_missing_spef(kit, case, tmp_path):
    case["partition_spef"] = tmp_path / "absent.spef"
    status, text = run_flat(kit, tmp_path, case)
    assert status != 0
    assert f"input {tmp_path / 'absent.spef'} is missing or empty" in text
    assert "flat-timing: PASS" not in text


def test_flat_missing_partition_netlist(kit, case, tmp_path):
    case["partition_netlist"] = tmp_path / "absent.v"
    status, text = run_flat(kit, tmp_path, case)
    assert status != 0
    assert "is missing or empty" in text


def test_flat_fast_clock(kit, case, tmp_path):
    sdc = tmp_path / "fast.sdc"
    sdc.write_text(FUNC_SDC.read_text().replace("-period 938", "-period 100"))
    case["sdc"] = sdc
    status, text = run_flat(kit, tmp_path, case)
    assert status != 0
    assert "FAIL func slow: setup slack -" in text
    assert "FAIL  func slow: setup_ns -" in text


def test_flat_net_without_parasitics(kit, case, tmp_path):
    nets = [net for net in PARTITION_NETS if net[0] != "stage"]
    write_spef(case["partition_spef"], "flat_case_part", nets, {"clk": "I", "data_in": "I", "data_out": "O"})
    status, text = run_flat(kit, tmp_path, case)
    assert status != 0
    assert r"driver gen_part\[0\].u_part/reg_a/QN has loads but no parasitics" in text


def test_flat_summary_not_understood(tmp_path):
    (tmp_path / "func_slow.rpt").write_text("flat func slow: setup 0.1 ns, PASS\n")
    result = subprocess.run(["python3", str(ROOT / "checks" / "flat_timing.py"), "--dir", str(tmp_path),
                             "--mode", "func", "--corner", "slow", "--corner", "fast"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "func slow: summary line not understood" in result.stdout
    assert "func fast: no report" in result.stdout
