"""Read the hand-off set back as the die's integration reads it: link two copies of the block, and time
each level with its stand-alone constraints against the sign-off run's slack."""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
MACHINE_PATH = re.compile(r"""(^|[\s{"\[])/(opt|var|work|home|tmp|usr|root)/""")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;")


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


class Report:
    def __init__(self, path):
        self.path = Path(path)
        self.lines = []
        self.failures = 0

    def note(self, text):
        print(text)
        self.lines.append(text)

    def check(self, passed, text):
        self.note(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1
        return passed

    def close(self):
        verdict = "PASS" if not self.failures else f"FAIL, {self.failures} failed"
        self.note(f"handoff-check: {verdict}")
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.write_text("\n".join(self.lines) + "\n")
        return 0 if not self.failures else 1


def run(command, log, environment):
    """Run one timer session; its output goes to log."""
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env={**os.environ, **environment})
    return result.returncode, Path(log).read_text()


# Netlist ports, bit by bit
def netlist_ports(netlist, module):
    ports = {}
    inside = False
    for line in Path(netlist).read_text().splitlines():
        if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
            inside = True
            continue
        if inside and re.match(r"^\s*endmodule", line):
            break
        match = PORT_DECLARATION.match(line) if inside else None
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = (direction, None)
            else:
                ports[name] = (direction, (int(high), int(low)))
    return ports


def port_bits(ports):
    bits = set()
    for name, (_, span) in ports.items():
        if span is None:
            bits.add(name)
        else:
            high, low = span
            bits.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
    return bits


def two_copies(ports, module, path):
    """A netlist that holds two copies of the block, every port of each on a port of its own."""
    declarations = []
    connections = {0: [], 1: []}
    for name, (direction, span) in ports.items():
        width = "" if span is None else f"[{span[0]}:{span[1]}] "
        for copy in (0, 1):
            declarations.append(f"  {direction} {width}channel{copy}_{name};")
            connections[copy].append(f"    .{name}(channel{copy}_{name})")
    names = [f"channel{copy}_{name}" for name in ports for copy in (0, 1)]
    text = [f"module logic_die ({', '.join(names)});"] + declarations
    for copy in (0, 1):
        text += [f"  {module} u_channel{copy} ("] + [",\n".join(connections[copy])] + ["  );"]
    text.append("endmodule")
    Path(path).write_text("\n".join(text) + "\n")


def south_group(name):
    """Place of a south-edge port in the strip order, west to east: pairs 0 to 3, the bus and
    command port, pairs 4 to 7. None for a port that belongs on the north edge."""
    bank = re.match(r"^bank_(rd|wb)_data\[(\d+)\]$", name)
    if bank:
        pair = int(bank.group(2)) // 256
        return pair if pair < 4 else pair + 1
    if name.startswith(("gdb_", "cmd_")):
        return 4
    return None


LIBERTY_PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')


def liberty_pins(path, block):
    """Bit pins of the block's cell in a Liberty file, read as text."""
    pins = set()
    inside = False
    for line in Path(path).read_text().splitlines():
        cell = LIBERTY_CELL.match(line)
        if cell:
            inside = cell.group(1) == block
            continue
        match = LIBERTY_PIN.match(line) if inside else None
        if match:
            pins.add(match.group(1))
    return pins


def south_order(ports):
    """The south edge's pins west to east as the specification orders them: pair 0 to 3, the bus
    and command port as one group, pair 4 to 7. Within pair p, lane i's read byte and then its
    write-back byte, bits ascending (bits 256p+8i to 256p+8i+7 of each port), lanes ascending."""
    order = []
    bus = sorted(bit for bit in port_bits(ports) if bit.startswith(("gdb_", "cmd_")))
    for pair in range(8):
        if pair == 4:
            order.append(("group", frozenset(bus)))
        for lane in range(32):
            for port in ("bank_rd_data", "bank_wb_data"):
                for bit in range(8):
                    order.append(("pin", f"{port}[{256 * pair + 8 * lane + bit}]"))
    return order


def check_south_bits(report, pins, ports):
    """Bit by bit against south_order: every pin in its place, the bus and command group whole."""
    south = sorted((xmin, name) for name, (_, _, xmin, ymin, _, _) in pins.items() if ymin <= 1e-6)
    names = [name for _, name in south]
    expected = south_order(ports)
    at = 0
    misplaced = []
    for kind, item in expected:
        if kind == "pin":
            if at >= len(names) or names[at] != item:
                misplaced.append(f"{item} expected at place {at}, found {names[at] if at < len(names) else 'nothing'}")
            at += 1
        else:
            found = set(names[at:at + len(item)])
            if found != item:
                misplaced.append(f"the bus and command group at places {at} to {at + len(item) - 1} holds "
                                 f"{len(found - item)} other pins and misses {len(item - found)}")
            at += len(item)
    if at != len(names):
        misplaced.append(f"{len(names)} pins on the south edge, {at} expected")
    report.check(not misplaced, f"south edge bit by bit in the specification's order ({len(names)} pins)"
                 if not misplaced else f"south edge out of the specification's order at {len(misplaced)} places: "
                 + "; ".join(misplaced[:3]))


def check_pins(report, table, ports, block):
    size = None
    pins = {}
    liberty = set()
    copies = []
    for line in Path(table).read_text().splitlines():
        fields = line.split("\t") if "\t" in line else line.split()
        if fields[0] == "size":
            size = (float(fields[1]), float(fields[2]))
        elif fields[0] == "pin":
            name, use, direction, *box = fields[1:]
            pins[name] = (use, direction, *map(float, box))
        elif fields[0] == "liberty":
            liberty.add(fields[1])
        elif fields[0] == "copy":
            copies.append((fields[1], fields[2], int(fields[3]), int(fields[4])))
        else:
            report.check(False, f"link table line not understood: {line}")
            return

    report.check(len(copies) == 2 and all(master == block and connected == signals and signals > 0
                                          for _, master, connected, signals in copies),
                 f"two copies of {block} link: " + ", ".join(f"{name} {connected} of {signals} pins"
                                                            for name, _, connected, signals in copies))
    signal_pins = {name for name, (use, *_) in pins.items() if use not in ("POWER", "GROUND")}
    bits = port_bits(ports)
    for label, left, right in (("LEF and Liberty", signal_pins, liberty), ("LEF and netlist", signal_pins, bits)):
        only_left = sorted(left - right)
        only_right = sorted(right - left)
        report.check(not only_left and not only_right,
                     f"{label} pins agree ({len(left)} pins)" if not only_left and not only_right else
                     f"{label} pins differ: {len(only_left)} only in the first ({', '.join(only_left[:4])}), "
                     f"{len(only_right)} only in the second ({', '.join(only_right[:4])})")

    # South edge order
    south = {name for name, (_, _, xmin, ymin, xmax, ymax) in pins.items() if ymin <= 1e-6}
    expected = {name for name in signal_pins if south_group(name) is not None}
    report.check(south == expected, f"south edge holds exactly the bank, bus and command pins ({len(expected)})"
                 if south == expected else
                 f"south edge pins differ: {len(expected - south)} missing ({', '.join(sorted(expected - south)[:4])}), "
                 f"{len(south - expected)} extra ({', '.join(sorted(south - expected)[:4])})")
    spans = {}
    for name in south & expected:
        _, _, xmin, _, xmax, _ = pins[name]
        group = south_group(name)
        low, high = spans.get(group, (xmin, xmax))
        spans[group] = (min(low, xmin), max(high, xmax))
    order = sorted(spans)
    overlaps = [(first, second) for first, second in zip(order, order[1:]) if spans[first][1] >= spans[second][0]]
    labels = {4: "bus and command"} | {group: f"pair {group if group < 4 else group - 1}" for group in range(9) if group != 4}
    report.check(order == list(range(9)) and not overlaps,
                 "south edge order west to east: " + ", ".join(f"{labels[group]} {spans[group][0]:.3f} to "
                                                              f"{spans[group][1]:.3f} um" for group in order)
                 if not overlaps else
                 "south edge out of order: " + ", ".join(f"{labels[first]} reaches past the start of {labels[second]}"
                                                         for first, second in overlaps))
    check_south_bits(report, pins, ports)
    if size:
        report.note(f"      abstract {size[0]:.3f} by {size[1]:.3f} um")
    return signal_pins


def manifest_rows(handoff):
    with open(Path(handoff) / "manifest.csv", newline="") as stream:
        return {row["file"]: row for row in csv.DictReader(stream)}


def input_digest(inputs, suffix):
    found = [value for key, value in inputs.items() if key.endswith(suffix)]
    return found[0] if len(found) == 1 else None


def check_timing(report, arguments, level, mode, sdc_source, corner, rows, figures, inputs, views):
    role = ROLES[corner]
    folder = Path(arguments.handoff) / level
    sdc = folder / f"{level}.{mode}.{role}.sdc"
    spef = folder / f"{level}_{role}.spef"
    if not spef.is_file():
        spef = folder / f"{level}.spef"
    label = f"{level} {mode} {corner}"

    if not sdc.is_file():
        report.check(False, f"{label}: {sdc} is missing")
        return None
    text = sdc.read_text()
    body = [line for line in text.splitlines() if not line.lstrip().startswith("#")]
    if not report.check(not any("source" in line.split()[:1] or "mean_arrival" in line or MACHINE_PATH.search(line)
                                for line in body if line.strip()),
                        f"{label}: {sdc.name} sources nothing and names no machine path"):
        return None

    # The comparison holds only for what the sign-off run judged
    note = rows.get(f"{level}/{spef.name}", {}).get("note", "")
    if not report.check(note.startswith("sign-off extraction"),
                        f"{label}: the hand-off parasitics are the sign-off run's ({note or 'no manifest row'})"):
        return None
    judged = input_digest(inputs, sdc_source)
    if not report.check(judged == digest(sdc_source), f"{label}: sign-off judged {sdc_source} as it stands"):
        return None
    for view in views.get(role, []):
        row = rows.get(f"{Path(view).parent.name}/{Path(view).name}", {})
        judged = input_digest(inputs, Path(view).name)
        if not report.check(judged is not None and judged == row.get("sha256"),
                            f"{label}: sign-off judged the hand-off's {Path(view).name}"):
            return None

    log = Path(arguments.work) / f"{level}.{mode}.{role}.log"
    environment = {"KIT_DIR": arguments.kit, "CHECK_TOP": level, "CHECK_CORNER": corner,
                   "CHECK_NETLIST": str(folder / f"{level}.v"), "CHECK_SPEF": str(spef), "CHECK_SDC": str(sdc),
                   "CHECK_VIEWS": " ".join(views.get(role, []))}
    code, output = run([arguments.sta, "-no_splash", "-exit", str(HERE / "handoff_timing.tcl")], log, environment)
    match = re.search(r"^slack setup (\S+) hold (\S+)$", output, re.MULTILINE)
    if code or not match:
        report.check(False, f"{label}: timing session failed, see {log}")
        return None
    ours = {"setup": float(match.group(1)), "hold": float(match.group(2))}
    slew = re.search(r"^clock slew (\S+) at (\S+) over (\d+) pins$", output, re.MULTILINE)
    if not report.check(slew is not None, f"{label}: the session gives the worst clock slew"):
        return None
    report.note(f"  {label} worst clock slew {slew.group(1)} ps at {slew.group(2)} ({slew.group(3)} pins)")
    for group in re.finditer(r"^port (\S+) (\S+) setup (\S+) hold (\S+)$", output, re.MULTILINE):
        report.note(f"  {label} port group {group.group(1)} {group.group(2)}: "
                    f"setup {group.group(3)} ps, hold {group.group(4)} ps")
    results = []
    for side in ("setup", "hold"):
        key = f"{side}_slack_{mode}_{corner}_ns"
        if key not in figures:
            report.check(False, f"{label}: the sign-off report gives no {key}")
            continue
        theirs = figures[key] * 1000
        gap = ours[side] - theirs
        report.check(abs(gap) <= arguments.tolerance,
                     f"{label} {side}: sign-off {theirs:.3f} ps, stand-alone {ours[side]:.3f} ps, gap {gap:+.3f} ps")
        results.append((level, mode, corner, side, theirs, ours[side], gap))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True, help="folder with one sign-off run for each level")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--block", required=True, help="the level that the die instantiates")
    parser.add_argument("--partition", required=True, help="the hardened level inside it")
    parser.add_argument("--mode", nargs=3, action="append", default=[], metavar=("LEVEL", "MODE", "SDC"))
    parser.add_argument("--corner", action="append", default=[])
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--no-link", action="store_true", help="leave out the two-copy link and the pin checks")
    parser.add_argument("--no-timing", action="store_true", help="leave out the timing of each level")
    arguments = parser.parse_args()

    Path(arguments.work).mkdir(parents=True, exist_ok=True)
    report = Report(arguments.report)
    handoff = Path(arguments.handoff)
    report.note(f"Hand-off read-back of {handoff} against the sign-off runs in {arguments.signoff}")
    if not report.check((handoff / "manifest.csv").is_file(), f"{handoff / 'manifest.csv'} exists"):
        return report.close()
    rows = manifest_rows(handoff)

    # Integration
    block = arguments.block
    folder = handoff / block
    ports = netlist_ports(folder / f"{block}.v", block)
    if arguments.no_link:
        report.note("the two-copy link and the pin checks are left out (--no-link)")
    elif report.check(bool(ports), f"{block}.v declares the ports of {block} ({len(ports)} names)"):
        netlist = Path(arguments.work) / "logic_die.v"
        two_copies(ports, block, netlist)
        table = Path(arguments.work) / "link.tsv"
        environment = {"KIT_DIR": arguments.kit, "CHECK_BLOCK": block, "CHECK_LEF": str(folder / f"{block}.lef"),
                       "CHECK_LIB": str(folder / f"{block}_slow.lib"), "CHECK_NETLIST": str(netlist),
                       "CHECK_TOP": "logic_die", "CHECK_OUT": str(table)}
        log = Path(arguments.work) / "link.log"
        code, output = run([arguments.openroad, "-no_splash", "-no_init", "-exit", str(HERE / "handoff_link.tcl")],
                           log, environment)
        warnings = [line for line in output.splitlines() if re.search(r"\b(warning|error)\b", line, re.IGNORECASE)]
        if report.check(code == 0 and not warnings and table.is_file(),
                        "two-copy netlist links against the LEF and Liberty" if code == 0 and not warnings else
                        f"link failed ({warnings[0].strip() if warnings else 'exit ' + str(code)}), see {log}"):
            signal_pins = check_pins(report, table, ports, block)
            # Every corner's Liberty, read as text, against the abstract
            for role in (ROLES.values() if signal_pins is not None else []):
                library = folder / f"{block}_{role}.lib"
                if not report.check(library.is_file(), f"{library.name} is in the hand-off"):
                    continue
                found = liberty_pins(library, block)
                only_lef = sorted(signal_pins - found)
                only_lib = sorted(found - signal_pins)
                report.check(not only_lef and not only_lib,
                             f"LEF and {library.name} pins agree ({len(found)} pins)" if not only_lef and not only_lib else
                             f"LEF and {library.name} pins differ: {len(only_lef)} only in the LEF ({', '.join(only_lef[:4])}), "
                             f"{len(only_lib)} only in the Liberty ({', '.join(only_lib[:4])})")

    # Timing of each level, mode and corner
    results = []
    if arguments.no_timing:
        report.note("the timing of each level is left out (--no-timing)")
    for level in sorted({level for level, _, _ in arguments.mode} if not arguments.no_timing else [],
                        key=lambda name: name != arguments.partition):
        summary = Path(arguments.signoff) / level / "report.json"
        if not report.check(summary.is_file(), f"{level}: sign-off report {summary} exists"):
            continue
        data = json.loads(summary.read_text())
        views = {}
        if level == block:
            views = {role: [str(handoff / arguments.partition / f"{arguments.partition}_{role}.lib")]
                     for role in ROLES.values()}
        for name, mode, sdc in arguments.mode:
            if name != level:
                continue
            for corner in arguments.corner:
                found = check_timing(report, arguments, level, mode, sdc, corner, rows, data.get("figures", {}),
                                     data.get("inputs", {}), views)
                results += found or []

    if results:
        report.note("")
        report.note(f"{'level':<14} {'mode':<6} {'corner':<6} {'check':<6} {'sign-off ps':>12} {'stand-alone ps':>15} {'gap ps':>8}")
        for level, mode, corner, side, theirs, ours, gap in results:
            report.note(f"{level:<14} {mode:<6} {corner:<6} {side:<6} {theirs:>12.3f} {ours:>15.3f} {gap:>+8.3f}")
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
