"""The view checks' own parts: the south edge's order, Liberty pins read as text, the view
wrapper, the table's verdicts and the guard band's writer, each on a good and a bad input."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "checks"))

import handoff  # noqa: E402
import view_accuracy  # noqa: E402

PORTS = {"bank_rd_data": ("input", (2047, 0)), "bank_wb_data": ("output", (2047, 0)),
         "gdb_wr_data": ("input", (3, 0)), "cmd_step": ("input", None), "clk": ("input", None)}


class Report:
    def __init__(self):
        self.results = []

    def check(self, passed, text):
        self.results.append((passed, text))
        return passed

    def note(self, text):
        pass


def south_pins(names):
    """A link table's pins on the south edge, west to east, 0.144 um apart."""
    return {name: ("SIGNAL", "INPUT", 1.0 + 0.144 * place, 0.0, 1.1 + 0.144 * place, 0.2)
            for place, name in enumerate(names)}


def expected_names():
    names = []
    for kind, item in handoff.south_order(PORTS):
        names += [item] if kind == "pin" else sorted(item)
    return names


def test_south_order_follows_the_specification():
    names = expected_names()
    assert len(names) == 4096 + 5
    assert names[:9] == [f"bank_rd_data[{bit}]" for bit in range(8)] + ["bank_wb_data[0]"]
    assert names[16] == "bank_rd_data[8]"
    assert names[32 * 16 * 4:32 * 16 * 4 + 5] == sorted(["gdb_wr_data[0]", "gdb_wr_data[1]", "gdb_wr_data[2]",
                                                          "gdb_wr_data[3]", "cmd_step"])
    assert names[-1] == "bank_wb_data[2047]"


def test_south_order_passes_and_fails():
    names = expected_names()
    report = Report()
    handoff.check_south_bits(report, south_pins(names), PORTS)
    assert report.results[-1][0]
    swapped = list(names)
    swapped[100], swapped[101] = swapped[101], swapped[100]
    report = Report()
    handoff.check_south_bits(report, south_pins(swapped), PORTS)
    assert not report.results[-1][0]
    assert "at 2 places" in report.results[-1][1]


def test_liberty_pins_of_one_cell(tmp_path):
    library = tmp_path / "view.lib"
    library.write_text('library (x) {\n  cell (other) {\n    pin("a") { }\n  }\n'
                       '  cell (pim_channel) {\n    bus("d") {\n    pin("d[0]") { }\n    pin("d[1]") { }\n    }\n'
                       '    pin(clk) { }\n  }\n}\n')
    assert handoff.liberty_pins(library, "pim_channel") == {"d[0]", "d[1]", "clk"}
    assert handoff.liberty_pins(library, "missing") == set()


def test_wrapper_names_every_port(tmp_path):
    netlist = tmp_path / "block.v"
    netlist.write_text("module block (clk, d, q);\n input clk;\n input [3:0] d;\n output q;\n\n wire x;\nendmodule\n")
    ports = view_accuracy.netlist_ports(netlist, "block")
    assert ports == [("clk", "input", ""), ("d", "input", "[3:0] "), ("q", "output", "")]
    wrapper = tmp_path / "wrapper.v"
    view_accuracy.write_wrapper(ports, "block", wrapper)
    text = wrapper.read_text()
    assert "module block_in_view (clk, d, q);" in text and ".d(d)" in text and "block u_view (" in text


def session_report(path, setup_flat, setup_view, hold_flat, hold_view):
    for side, setup, hold in (("flat", setup_flat, hold_flat), ("view", setup_view, hold_view)):
        (path / f"lvl.func.fast.{side}.rpt").write_text(
            f"group g          input  setup {setup} a b hold {hold} a b\nview accuracy {side}: done\n")


def table_verdict(tmp_path, setup_flat, setup_view, hold_flat, hold_view):
    work = tmp_path / "work"
    work.mkdir(exist_ok=True)
    session_report(work, setup_flat, setup_view, hold_flat, hold_view)
    flat, _ = view_accuracy.parse(work / "lvl.func.fast.flat.rpt")
    view, _ = view_accuracy.parse(work / "lvl.func.fast.view.rpt")
    return flat["g"], view["g"]


def test_parse_reads_a_group_line(tmp_path):
    flat, view = table_verdict(tmp_path, 10.0, 9.0, 5.0, 4.0)
    assert flat["setup"] == 10.0 and view["hold"] == 4.0 and flat["direction"] == "input"


def run_guard(tmp_path, lines):
    logs = []
    for role, delay in (("slow", "290.0"), ("typical", "210.0"), ("fast", "160.0")):
        log = tmp_path / f"signoff_view_{role}.log"
        log.write_text(lines(role, delay))
        logs += ["--log", str(log)]
    out = tmp_path / "guard.sdc"
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "lib" / "view_guard.py"), "--level", "blk", "--band", "2",
                             "--reason", "test", *logs, "--out", str(out)], capture_output=True, text=True)
    return result.returncode, out


def test_guard_band_writer(tmp_path):
    good = lambda role, delay: (f"view: blk_{role}.lib written for blk at X as library blk_{role}\n"
                                f"view: clock ports clk\nview: shortest clock-to-output {delay} ps at q\n")
    code, out = run_guard(tmp_path, good)
    assert code == 0
    text = out.read_text()
    assert "proc blk_view_guard" in text and "blk_fast 0.012500" in text and "set band 2" in text
    bad = lambda role, delay: f"view: blk_{role}.lib written for blk at X as library blk_{role}\n"
    code, _ = run_guard(tmp_path, bad)
    assert code != 0
