#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import chains  # noqa: E402
import levels  # noqa: E402
import netlist  # noqa: E402
from report import run  # noqa: E402

SIMULATE = levels.ROOT / "tools" / "simulate.sh"
CELL_MODELS = levels.KIT / "verilog" / "stdcell"
MODULE = re.compile(r"(?ms)^[ \t]*module\s+\\?([^\s(;#]+).*?^[ \t]*endmodule\b[^\n]*\n?")
OTHER_VT = re.compile(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist file; a module defined again in a later file replaces the earlier one")
    parser.add_argument("--top", required=True, help="module to shift")
    parser.add_argument("--model", action="append", default=[],
                        help="simulation model of a macro")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of a macro or hardened block, for pin directions")
    parser.add_argument("--work", required=True, help="folder for the bench and the log")
    parser.add_argument("--exempt", action="append", default=[], metavar="MODULE:PATTERN=COUNT",
                        help="more flops that stay off the chains, such as spare flops, and their count")
    parser.add_argument("--pattern-bits", type=int, default=96)
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def cell_model_files():
    files = sorted(CELL_MODELS.glob("asap7sc7p5t_*.v"))
    if not files:
        raise FileNotFoundError(f"no cell models in {CELL_MODELS}")
    return files


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(MODULE.findall(Path(path).read_text(errors="replace")))
    return names


def expectations(name, summary, design):
    if name == levels.PARTITION:
        return levels.PARTITION_CHAINS, (lambda chain: "clk"), None
    if name == levels.TOP:
        partitions = {}
        for instance, master in design.instances.items():
            match = re.match(r"^gen_pair\[(\d+)\]", instance)
            if master == levels.PARTITION and match:
                partitions[int(match.group(1))] = instance
        route = None
        if len(partitions) == levels.PARTITIONS:
            route = lambda chain: levels.top_chain_route(chain, partitions)  # noqa: E731
        return levels.TOP_CHAINS, levels.top_chain_clock, route
    return len(summary.chains), None, None


def summarize_all(report, modules, top, directions):
    module_ports = netlist.module_port_directions(modules)
    summaries = {}
    designs = {}

    def visit(name, path):
        if name in summaries:
            return
        if name in path:
            raise netlist.NetlistError(f"module {name} instantiates itself")
        module = modules[name]
        for master, _, _ in module.instances:
            if master in modules:
                visit(master, path + [name])
        design = netlist.elaborate(module, directions, module_ports)
        design.index()
        blocks = {master: summaries[master] for master in design.instances.values()
                  if master in summaries}
        summary = chains.trace(design, blocks, levels.SCAN_EXEMPT.get(name, {}))
        count, clocks, route = expectations(name, summary, design)
        report.info(f"{name}: {len(design.instances)} instances, {len(summary.flops)} flops")
        for passed, text in chains.chain_lines(summary, count, clocks, route):
            report.item(passed, f"{name}: {text}")
        summaries[name] = summary
        designs[name] = design

    visit(top, [])
    return summaries, designs


def copy_netlists(paths, work, keep_masters, physical_only):
    """Netlist copies for the simulator: each module once, other-Vt cells on
    the RVT models (the kit models RVT only) and cells without a signal pin
    left out."""
    owner = {}
    for index, path in enumerate(paths):
        for name in MODULE.findall(Path(path).read_text(errors="replace")):
            owner[name] = index
    copies = []
    empty_instance = re.compile(r"(?m)^\s*(" + "|".join(map(re.escape, sorted(physical_only)))
                                + r")\s+\\?\S+\s*\(\s*\)\s*;\s*$") if physical_only else None
    for index, path in enumerate(paths):
        text = Path(path).read_text(errors="replace")
        kept = [match.group(0) for match in MODULE.finditer(text) if owner[match.group(1)] == index]
        body = "".join(kept)
        body = OTHER_VT.sub(lambda match: match.group(1) + "_ASAP7_75t_R"
                            if match.group(1) + "_ASAP7_75t_R" in keep_masters else match.group(0), body)
        if empty_instance is not None:
            body = empty_instance.sub("", body)
        copy = work / f"netlist_{index}.v"
        copy.write_text(body)
        copies.append(copy)
    return copies


def write_bench(path, module, chain_list, clocks, bits, seed):
    """A bench that shifts a random pattern into every chain at once."""
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    ports = module.ports()
    for name, direction, width in ports:
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
    lines += ["", "  logic clock = 1'b1;", "  int errors = 0;", ""]
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines += ["  );", "", "  always #5 clock = ~clock;", ""]
    for name in clocks:
        lines.append(f"  assign {name} = clock;")
    lines.append("")

    total = 0
    for index, (port_in, port_out, length, parity) in enumerate(chain_list):
        pattern = generator.getrandbits(bits)
        total = max(total, length + bits)
        lines += [f"  localparam int LENGTH_{index} = {length};",
                  f"  localparam logic PARITY_{index} = 1'b{parity};",
                  f"  localparam logic [{bits - 1}:0] PATTERN_{index} = {bits}'h{pattern:x};",
                  f"  int arrived_{index} = 0;",
                  f"  int first_error_{index} = -1;",
                  f"  logic seen_{index};"]
    lines += ["", "  initial begin"]
    for name, direction, width in ports:
        if direction != "input" or name in clocks:
            continue
        value = "'1" if name == "scan_en" or re.search(r"rst_n$", name) else "'0"
        lines.append(f"    {name} = {value};")
    lines += [f"    for (int cycle = 0; cycle < {total}; cycle++) begin",
              "      @(negedge clock);"]
    for index, (port_in, port_out, length, parity) in enumerate(chain_list):
        lines += [f"      if (cycle >= LENGTH_{index} && cycle < LENGTH_{index} + {bits}) begin",
                  f"        seen_{index} = {port_out};",
                  f"        if (seen_{index} === (PATTERN_{index}[cycle - LENGTH_{index}] ^ PARITY_{index}))",
                  f"          arrived_{index}++;",
                  f"        else if (first_error_{index} < 0)",
                  f"          first_error_{index} = cycle;",
                  "      end",
                  f"      {port_in} = cycle < {bits} ? PATTERN_{index}[cycle] : 1'b0;"]
    lines.append("    end")
    for index, (port_in, port_out, length, parity) in enumerate(chain_list):
        lines += [f"    $display(\"SCAN_SHIFT chain {index} {port_in} {port_out} length %0d parity %0d "
                  f"arrived %0d of {bits} first_error %0d\", LENGTH_{index}, PARITY_{index}, "
                  f"arrived_{index}, first_error_{index});",
                  f"    if (arrived_{index} != {bits}) errors++;"]
    lines += ["    $display(\"SCAN_SHIFT %s\", errors == 0 ? \"PASS\" : \"FAIL\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def check(report):
    arguments = parse_arguments()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist + arguments.model + arguments.lef:
        if not Path(path).is_file():
            raise FileNotFoundError(path)

    for item in arguments.exempt:
        match = re.fullmatch(r"([^:]+):(.+)=(\d+)", item)
        if not match:
            raise ValueError(f"--exempt {item}: expected MODULE:PATTERN=COUNT")
        levels.SCAN_EXEMPT.setdefault(match.group(1), {})[match.group(2)] = int(match.group(3))

    modules = netlist.read_verilog(arguments.netlist)
    if arguments.top not in modules:
        raise netlist.NetlistError(f"no module {arguments.top} in the netlists")
    lefs = levels.kit_cell_lefs() + levels.macro_lefs() + arguments.lef
    directions = netlist.read_lef_pins(lefs)
    summaries, designs = summarize_all(report, modules, arguments.top, directions)
    if report.failures:
        report.item(False, "shift simulation: not run, because the structure above failed")
        return

    summary = summaries[arguments.top]
    chain_list = []
    for start, chain in summary.chains.items():
        chain_list.append((start, chain.end, chain.length, chain.parity))
    clocks = sorted({clock for chain in summary.chains.values() for clock in chain.clocks})

    models = cell_model_files()
    known = defined_modules(models) | defined_modules(arguments.model) | set(modules)
    masters = {master for design in designs.values() for master in design.instances.values()}
    missing = set()
    physical_only = set()
    for master in masters:
        if master in known or OTHER_VT.sub(r"\1_ASAP7_75t_R", master) in known:
            continue
        if not directions.get(master):
            physical_only.add(master)
        else:
            missing.add(master)
    if missing:
        report.item(False, "no simulation model for " + ", ".join(sorted(missing)))
        return

    copies = copy_netlists(arguments.netlist, work, known, physical_only)
    bench = work / "scan_shift_tb.sv"
    write_bench(bench, modules[arguments.top], chain_list, clocks,
                arguments.pattern_bits, arguments.seed)
    log = work / "scan_shift.log"
    files = [str(bench)] + [str(copy) for copy in copies] + arguments.model + [str(m) for m in models]
    longest = max(length for _, _, length, _ in chain_list)
    report.info(f"shifting {arguments.pattern_bits} bits through {len(chain_list)} chains "
                f"(longest {longest}) with clocks {', '.join(clocks)}; log {log}")
    result = subprocess.run([str(SIMULATE), "scan_shift_tb", str(log)] + files)
    text = log.read_text(errors="replace") if log.exists() else ""
    lines = [line for line in text.splitlines() if line.startswith("SCAN_SHIFT ")]
    chain_results = [line for line in lines if line.startswith("SCAN_SHIFT chain ")]
    if result.returncode != 0 or not lines or lines[-1] != "SCAN_SHIFT PASS" \
            and lines[-1] != "SCAN_SHIFT FAIL":
        tail = " | ".join(text.strip().splitlines()[-3:])
        report.item(False, f"shift simulation did not finish (exit {result.returncode}): {tail}")
        return
    if len(chain_results) != len(chain_list):
        report.item(False, f"shift simulation reported {len(chain_results)} of {len(chain_list)} chains")
    for line in chain_results:
        words = line.split()
        index, port_in, port_out = words[2], words[3], words[4]
        length, parity, arrived, of, first_error = words[6], words[8], words[10], words[12], words[14]
        text = (f"shift {port_in} to {port_out}: {arrived} of {of} bits arrived after "
                f"{length} cycles with parity {parity}")
        if first_error != "-1":
            text += f"; first wrong bit in cycle {first_error}"
        report.item(arrived == of, text)


if __name__ == "__main__":
    run("scan_shift", check)
