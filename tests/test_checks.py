"""Each of the project's own checks passes a good input and fails a broken copy."""

import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import layout_cases  # noqa: E402
import scan_cases  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"

PARTITION_SETTINGS = """set core_utilization 0.52
set macro_halo 1.08
set signal_layers M2-M6
set scan_chain_count 4
"""
TOP_SETTINGS = """set signal_layers M2-M7
"""


def run_check(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "checks" / script), *map(str, arguments)],
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL")]


# Floorplan

@pytest.fixture(scope="module")
def partition_files(tmp_path_factory):
    folder = tmp_path_factory.mktemp("partition")
    layout = layout_cases.partition_layout()
    (folder / "placed.def").write_text(layout.def_text())
    (folder / "synth.v").write_text(layout.verilog_text(layout_cases.partition_netlist_ports()))
    (folder / "pim_bank_pair.lef").write_text(layout_cases.partition_lef())
    (folder / "setup.tcl").write_text(PARTITION_SETTINGS)
    (folder / "top_setup.tcl").write_text(TOP_SETTINGS)
    return folder


def check_partition(folder, def_file, netlist=None, settings=None):
    return run_check("floorplan.py", "partition", "--def", def_file,
                     "--netlist", netlist or folder / "synth.v",
                     "--settings", settings or folder / "setup.tcl")


def check_top(folder, def_file, partition_def=None):
    arguments = ["top", "--def", def_file, "--settings", folder / "top_setup.tcl",
                 "--lef", folder / "pim_bank_pair.lef"]
    if partition_def is not False:
        arguments += ["--partition-def", partition_def or folder / "placed.def"]
    return run_check("floorplan.py", *arguments)


def test_floorplan_partition_good(partition_files):
    status, output = check_partition(partition_files, partition_files / "placed.def")
    assert status == 0, "\n".join(failures(output)) or output
    assert "floorplan: PASS" in output


@pytest.mark.parametrize("broken, expected", [
    ({"flip_macro": True}, "orientation R0 (expected MY"),
    ({"move_pin": True}, "wb_data[9] (north)"),
    ({"swap_lanes": True}, "out of order"),
    ({"break_chain": True}, "chain 2: scan_in[2] to nowhere"),
    ({"slvt_heavy": True}, "SLVT share"),
    ({"low_macro": True}, "below the core north edge"),
    ({"no_keepout": True}, "keep-out 0.0"),
])
def test_floorplan_partition_broken(partition_files, tmp_path, broken, expected):
    def_file = tmp_path / "placed.def"
    def_file.write_text(layout_cases.partition_layout(**broken).def_text())
    status, output = check_partition(partition_files, def_file)
    assert status != 0
    assert any(expected in line for line in failures(output)), output


def test_floorplan_partition_utilization(partition_files, tmp_path):
    netlist = tmp_path / "synth.v"
    text = (partition_files / "synth.v").read_text()
    extra = "".join(f"  FAx1_ASAP7_75t_R \\u_extra.cell_{index}  ();\n" for index in range(200))
    netlist.write_text(text.replace("endmodule", extra + "endmodule"))
    status, output = check_partition(partition_files, partition_files / "placed.def", netlist=netlist)
    assert status != 0
    assert any("start utilization" in line for line in failures(output)), output


def test_floorplan_partition_layer_setting(partition_files, tmp_path):
    settings = tmp_path / "setup.tcl"
    settings.write_text(PARTITION_SETTINGS.replace("M2-M6", "M2-M7"))
    status, output = check_partition(partition_files, partition_files / "placed.def", settings=settings)
    assert status != 0
    assert any("signal_layers: M2-M7" in line for line in failures(output)), output


def test_floorplan_unreadable(partition_files, tmp_path):
    def_file = tmp_path / "placed.def"
    def_file.write_text("VERSION 5.8 ;\nDESIGN pim_bank_pair ;\nEND DESIGN\n")
    status, output = check_partition(partition_files, def_file)
    assert status != 0
    assert "could not complete" in output


def test_floorplan_reader_stops(partition_files, tmp_path):
    def_file = tmp_path / "placed.def"
    def_file.write_text("VERSION 5.8 ;\nDESIGN pim_bank_pair ;\nCOMPONENTS 1 ;\n"
                        "- a INVx1_ASAP7_75t_R + PLACED ( 0 0 ) Q ;\nEND COMPONENTS\nEND DESIGN\n")
    status, output = check_partition(partition_files, def_file)
    assert status != 0
    assert "floorplan: FAIL" in output


def test_floorplan_missing_file(partition_files, tmp_path):
    status, output = check_partition(partition_files, tmp_path / "absent.def")
    assert status != 0
    assert "could not complete" in output


@pytest.fixture(scope="module")
def top_def(partition_files):
    path = partition_files / "top.def"
    path.write_text(layout_cases.top_layout().def_text())
    return path


def test_floorplan_top_good(partition_files, top_def):
    status, output = check_top(partition_files, top_def)
    assert status == 0, "\n".join(failures(output)) or output
    assert "whole block:" in output and "32 macros" in output


@pytest.mark.parametrize("broken, expected", [
    ({"swap_partitions": True}, "out of order at 6"),
    ({"mirror_partition": True}, "partitions unmirrored"),
    ({"wide_channel": True}, "channel between partitions 0 and 1: 13.000"),
    ({"stray_bank_pin": True}, "bank_rd_data[300]"),
    ({"stray_bus_pin": True}, "cmd_step"),
    ({"signal_on_m8": True}, "rst_n on M8"),
    ({"reorder_chain": True}, "chain 5:"),
    ({"no_m9": True}, "M9 carries no supply"),
])
def test_floorplan_top_broken(partition_files, tmp_path, broken, expected):
    def_file = tmp_path / "top.def"
    def_file.write_text(layout_cases.top_layout(**broken).def_text())
    status, output = check_top(partition_files, def_file)
    assert status != 0
    assert any(expected in line for line in failures(output)), output


def test_floorplan_top_without_partition(partition_files, top_def):
    status, output = check_top(partition_files, top_def, partition_def=False)
    assert status != 0
    assert any("partition's DEF was not given" in line for line in failures(output)), output


# Scan shift

def write(folder, name, text):
    path = folder / name
    path.write_text(text)
    return path


def check_scan(folder, top, *netlists):
    arguments = ["--top", top, "--work", folder / "work"]
    for path in netlists:
        arguments += ["--netlist", path]
    return run_check("scan_shift.py", *arguments)


def test_scan_partition_good(tmp_path):
    netlist = write(tmp_path, "partition.v", scan_cases.partition_netlist())
    status, output = check_scan(tmp_path, "pim_bank_pair", netlist)
    assert status == 0, output
    assert output.count("bits arrived") == 4


def test_scan_top_good(tmp_path):
    partition = write(tmp_path, "partition.v", scan_cases.partition_netlist())
    top = write(tmp_path, "top.v", scan_cases.top_netlist())
    status, output = check_scan(tmp_path, "pim_channel", top, partition)
    assert status == 0, output
    assert output.count("bits arrived") == 11


@pytest.mark.parametrize("broken, expected", [
    ({"break_chain": True}, "stops after 4 flops"),
    ({"loose_flop": True}, "off chain: u_spare.value_reg"),
    ({"stopped_gate": True}, "0 of 96 bits arrived"),
])
def test_scan_partition_broken(tmp_path, broken, expected):
    netlist = write(tmp_path, "partition.v", scan_cases.partition_netlist(**broken))
    status, output = check_scan(tmp_path, "pim_bank_pair", netlist)
    assert status != 0
    assert any(expected in line for line in failures(output)), output


def test_scan_unlisted_synchronizer(tmp_path):
    partition = write(tmp_path, "partition.v", scan_cases.partition_netlist())
    text = scan_cases.top_netlist().replace("u_ring_stop.u_ack_sync.meta", "u_ring_stop.u_ack_sync.first")
    top = write(tmp_path, "top.v", text)
    status, output = check_scan(tmp_path, "pim_channel", top, partition)
    assert status != 0
    assert any("u_ring_stop.u_ack_sync.meta*: 0 (expected 1)" in line for line in failures(output)), output


@pytest.mark.parametrize("broken, expected", [
    ({"synchronizer_on_chain": True}, "listed flops on a chain: 1"),
    ({"swap_partitions": True}, "runs through gen_pair[0].u_pair/0, gen_pair[2].u_pair/0"),
])
def test_scan_top_broken(tmp_path, broken, expected):
    partition = write(tmp_path, "partition.v", scan_cases.partition_netlist())
    top = write(tmp_path, "top.v", scan_cases.top_netlist(**broken))
    status, output = check_scan(tmp_path, "pim_channel", top, partition)
    assert status != 0
    assert any(expected in line for line in failures(output)), output


# Four-state reset

def check_xprop(folder, *files, options=()):
    return run_check("xprop.py", "--work", folder / "work", *options, "--files", *files)


def test_xprop_good_stub(tmp_path):
    status, output = check_xprop(tmp_path, CASES / "xprop_clean.sv")
    assert status == 0, output
    assert output.count("PASS  control output") == 4
    assert "clk period 0.938 ns, core reset 48 cycles (45.024 ns)" in output, output


@pytest.mark.parametrize("period, cycles", [("0.833", 49), ("0.75", 54), ("1.0", 48)])
def test_xprop_period(tmp_path, period, cycles):
    status, output = check_xprop(tmp_path, CASES / "xprop_clean.sv", options=("--period-ns", period))
    assert status == 0, output
    assert f"clk period {float(period):g} ns, core reset {cycles} cycles" in output, output


@pytest.mark.parametrize("change, expected", [
    (('$value$plusargs("period_ns=%f"', '$value$plusargs("clock_ns=%f"'), "clk period 0.938 ns in the log"),
    (("(40 * FS_PER_NS + period_fs - 1) / period_fs", "(40 * FS_PER_NS) / period_fs"),
     "core reset 48 cycles, the specification's minimum 49"),
    (('$display("XPROP clk period', '$display("XPROP period'), "0 period lines"),
])
def test_xprop_bench_off_period(tmp_path, change, expected):
    bench = (ROOT / "tests" / "xprop_tb.sv").read_text()
    broken = bench.replace(*change)
    assert broken != bench
    path = write(tmp_path, "xprop_tb.sv", broken)
    status, output = check_xprop(tmp_path, CASES / "xprop_clean.sv",
                                 options=("--period-ns", "0.833", "--bench", path))
    assert status != 0
    assert any(expected in line for line in failures(output)), output


def test_xprop_period_not_whole_femtoseconds(tmp_path):
    status, output = check_xprop(tmp_path, CASES / "xprop_clean.sv", options=("--period-ns", "0.8333333"))
    assert status != 0
    assert "whole number of femtoseconds" in output, output


def test_xprop_unknown_output(tmp_path):
    stub = (CASES / "xprop_clean.sv").read_text()
    broken = stub.replace("ring_out_refused <= 1'b0;", "ring_out_refused <= ring_in_refused;")
    assert broken != stub
    path = write(tmp_path, "pim_channel.sv", broken)
    status, output = check_xprop(tmp_path, path)
    assert status != 0
    assert any("control output ring_out_refused" in line for line in failures(output)), output


def test_xprop_does_not_build(tmp_path):
    path = write(tmp_path, "pim_channel.sv", "module pim_channel (input logic clk;\nendmodule\n")
    status, output = check_xprop(tmp_path, path)
    assert status != 0
    assert any("did not finish" in line for line in failures(output)), output
