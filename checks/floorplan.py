#!/usr/bin/env python3
"""Floorplan, pin, layer, threshold-mix and scan targets of a placed level.

Runs in OpenROAD's Python, whose odb module reads the LEF and DEF; started
from another Python, it starts itself again there.
"""

import argparse
import contextlib
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

try:
    import odb
except ImportError:
    # The reader aborts the whole process on some malformed DEFs, so it runs
    # as a child, and any end but a verdict is reported as a failure.
    command = ["openroad", "-no_init", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        status = subprocess.run(command).returncode
    except OSError as error:
        status = None
        print(f"FAIL  could not start OpenROAD's Python: {error}")
    if status not in (0, 1):
        if status is not None:
            print(f"FAIL  the layout reader stopped with status {status}")
        print("floorplan: FAIL (the check did not complete)")
        sys.exit(1)
    sys.exit(status)

sys.path.insert(0, str(Path(__file__).resolve().parent))

import chains  # noqa: E402
import levels  # noqa: E402
import netlist  # noqa: E402
from report import run  # noqa: E402

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
                  "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
                  "ENDCAP_BOTTOMRIGHT")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_TWIN = re.compile(r"^DFFHQN(x\d_ASAP7_75t_\w+)$")
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)", re.MULTILINE)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("partition", "top"))
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", help="synthesized netlist that the floorplan was sized from")
    parser.add_argument("--settings", help="the level's flow settings (setup.tcl)")
    parser.add_argument("--partition-def", help="the partition's placed DEF (top level)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--exempt", action="append", default=[], metavar="MODULE:PATTERN=COUNT",
                        help="more flops that stay off the chains, such as spare flops, and their count")
    return parser.parse_args()


# Reading

def plain(name):
    return name.replace("\\", "")


def lef_index(paths):
    index = {}
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            if line.startswith("MACRO "):
                index.setdefault(line.split()[1], path)
    return index


def def_masters(path):
    text = Path(path).read_text(errors="replace")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no COMPONENTS section")
    section = text[text.index("\n", start + 1):end]
    return set(COMPONENT.findall(section))


@contextlib.contextmanager
def quiet():
    """Keep the readers' messages out of the report, and give them back with an error."""
    sys.stdout.flush()
    saved = os.dup(1)
    with tempfile.TemporaryFile(mode="w+") as log:
        os.dup2(log.fileno(), 1)
        try:
            yield
        except Exception as error:
            os.dup2(saved, 1)
            log.seek(0)
            messages = [line for line in log.read().splitlines() if "ERROR" in line or "WARNING" in line]
            raise type(error)(" | ".join([str(error)] + messages[-3:])) from error
        finally:
            os.dup2(saved, 1)
            os.close(saved)


class Layout:
    """One DEF read with the LEFs of the masters that it uses."""

    def __init__(self, def_file, extra_lefs):
        if not Path(def_file).is_file():
            raise FileNotFoundError(def_file)
        candidates = levels.kit_cell_lefs() + levels.macro_lefs() + list(extra_lefs)
        for path in candidates:
            if not Path(path).is_file():
                raise FileNotFoundError(path)
        index = lef_index(candidates)
        needed = def_masters(def_file)
        missing = sorted(master for master in needed if master not in index)
        if missing:
            raise ValueError(f"{def_file}: no LEF for " + ", ".join(missing[:5]))
        self.db = odb.dbDatabase.create()
        with quiet():
            odb.read_lef(self.db, str(levels.KIT / "lef" / "asap7_tech_1x_201209.lef"))
            for path in sorted({index[master] for master in needed}, key=candidates.index):
                odb.read_lef(self.db, path)
            chip = odb.read_def(self.db.getTech(), str(def_file))
            if chip is None or chip.getBlock() is None:
                raise ValueError(f"{def_file} could not be read")
        self.block = chip.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.name = self.block.getName()

    def um(self, value):
        return value / self.dbu

    def area(self, master):
        return master.getWidth() * master.getHeight() / self.dbu / self.dbu

    def is_physical(self, master):
        return master.getType() in PHYSICAL_TYPES or bool(PHYSICAL_NAMES.match(master.getName()))

    def design(self):
        """Connectivity for the chain tracer."""
        design = netlist.Design(plain(self.name))
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = bterm.getNet()
            direction = bterm.getIoType().lower()
            design.add_port(plain(bterm.getName()), "input" if direction == "input" else "output",
                            plain(net.getName()) if net else None)
        for inst in self.block.getInsts():
            master = inst.getMaster()
            pins = {}
            directions = design.directions.setdefault(master.getName(), {})
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                name = iterm.getMTerm().getName()
                directions[name] = "output" if iterm.getIoType() == "OUTPUT" else "input"
                net = iterm.getNet()
                if net is not None:
                    pins[name] = plain(net.getName())
            design.add_instance(plain(inst.getName()), master.getName(), pins)
        design.index()
        return design


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def layer_level(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else None


def layer_range_top(text):
    levels_found = [layer_level(part) for part in re.split(r"[-\s]+", text) if part]
    if not levels_found or None in levels_found:
        raise ValueError(f"cannot read the layer range {text!r}")
    return max(levels_found)


# Shared items

def pin_boxes(layout):
    """Each signal pin's box and layer, with the edge it lies on."""
    die = layout.block.getDieArea()
    pins = {}
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            pins[plain(bterm.getName())] = None
            continue
        box = boxes[0]
        if box.yMin() <= die.yMin():
            edge = "south"
        elif box.yMax() >= die.yMax():
            edge = "north"
        elif box.xMin() <= die.xMin():
            edge = "west"
        elif box.xMax() >= die.xMax():
            edge = "east"
        else:
            edge = "inside"
        layers = {b.getTechLayer().getName() for b in boxes}
        center = layout.um((box.xMin() + box.xMax()) / 2)
        pins[plain(bterm.getName())] = (edge, center, layers)
    return pins


def check_sides(report, pins, rules):
    """rules: (pattern, edge) in order; the first that matches a pin decides."""
    wrong = {}
    counts = {}
    unruled = []
    for name, placed in sorted(pins.items()):
        rule = next((edge for pattern, edge in rules if re.match(pattern, name)), None)
        if rule is None:
            unruled.append(name)
            continue
        counts[rule] = counts.get(rule, 0) + 1
        if placed is None or placed[0] != rule:
            wrong.setdefault(rule, []).append(f"{name} ({placed[0] if placed else 'unplaced'})")
    for edge in sorted({edge for _, edge in rules}):
        bad = wrong.get(edge, [])
        text = f"pins on the {edge} edge: {counts.get(edge, 0) - len(bad)} of {counts.get(edge, 0)}"
        if bad:
            text += "; elsewhere: " + ", ".join(bad[:6]) + (f" and {len(bad) - 6} more" if len(bad) > 6 else "")
        report.item(not bad and counts.get(edge, 0) > 0, text)
    if unruled:
        report.item(False, "pins with no edge in the plan: " + ", ".join(unruled[:8]))


def check_order(report, label, placed):
    """placed: (x, key, name) of each pin; keys must not decrease west to east."""
    placed = sorted(placed)
    for (x_west, key_west, name_west), (x_east, key_east, name_east) in zip(placed, placed[1:]):
        if key_east < key_west:
            report.item(False, f"{label}: {name_east} at x {x_east:.3f} lies east of {name_west} "
                        f"at x {x_west:.3f}, out of order")
            return
    report.item(bool(placed), f"{label}: {len(placed)} pins in order west to east "
                f"(x {placed[0][0]:.3f} to {placed[-1][0]:.3f})" if placed else f"{label}: no pins")


def check_pin_layers(report, pins, top_level):
    layers = set()
    for placed in pins.values():
        if placed:
            layers |= placed[2]
    highest = max((layer_level(layer) or 99 for layer in layers), default=None)
    report.item(highest is not None and highest <= top_level,
                f"signal pin layers: {', '.join(sorted(layers)) or 'none'} (limit M{top_level})")


def check_layer_setting(report, settings, top_level):
    value = settings.get("signal_layers")
    if value is None:
        report.item(False, "flow setting signal_layers: not found")
        return
    highest = layer_range_top(value)
    report.item(highest <= top_level, f"flow setting signal_layers: {value} (limit M{top_level})")


def check_slvt(report, layout):
    cells = 0
    slvt = 0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or layout.is_physical(master):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    share = slvt / cells if cells else 1.0
    report.item(cells > 0 and share <= levels.SLVT_MAX,
                f"SLVT share: {slvt} of {cells} cells, {100 * share:.1f}% (limit {100 * levels.SLVT_MAX:.0f}%)")


def check_routing(report, layout):
    """Wires of a routed DEF are the sign-off command's to judge; say which this is."""
    routed = sum(1 for net in layout.block.getNets() if net.getWire() is not None and not net.isSpecial())
    if routed:
        report.info(f"{routed} nets carry routed wires; their layers are judged by the sign-off routing check")


def macro_keepout(layout, inst):
    """Clearance between a macro and the nearest row, or its halo where that is wider."""
    box = inst.getBBox()
    clearance = None
    for row in layout.block.getRows():
        row_box = row.getBBox()
        gap_x = max(row_box.xMin() - box.xMax(), box.xMin() - row_box.xMax(), 0)
        gap_y = max(row_box.yMin() - box.yMax(), box.yMin() - row_box.yMax(), 0)
        gap = max(gap_x, gap_y)
        clearance = gap if clearance is None else min(clearance, gap)
    halo = inst.getHalo()
    halo_width = min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo else 0
    return layout.um(max(clearance or 0, halo_width))


# Partition

def partition_checks(report, arguments):
    layout = Layout(arguments.def_file, arguments.lef)
    settings = read_settings(arguments.settings or levels.ROOT / "flow" / levels.PARTITION / "setup.tcl")
    block = layout.block
    core = block.getCoreArea()
    report.info(f"{layout.name}: die {layout.um(block.getDieArea().dx()):.3f} x "
                f"{layout.um(block.getDieArea().dy()):.3f} um, core {layout.um(core.dx()):.3f} x "
                f"{layout.um(core.dy()):.3f} um")

    # Utilization
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macro_area = sum(layout.area(inst.getMaster()) for inst in macros)
    free_area = layout.um(core.dx()) * layout.um(core.dy()) - macro_area
    placed_area = sum(layout.area(inst.getMaster()) for inst in block.getInsts()
                      if not inst.getMaster().isBlock() and not layout.is_physical(inst.getMaster()))
    if arguments.netlist:
        start_area = netlist_cell_area(layout, arguments.netlist)
        source = "synthesized cells, flops as their scan twins,"
    else:
        start_area = placed_area
        source = "cells in the DEF"
    start = start_area / free_area
    low = levels.UTILIZATION - levels.UTILIZATION_TOLERANCE
    high = levels.UTILIZATION + levels.UTILIZATION_TOLERANCE
    report.item(low <= start <= high,
                f"start utilization: {source} {start_area:.1f} um2 over core less macros "
                f"{free_area:.1f} um2 = {100 * start:.1f}% (target {100 * levels.UTILIZATION:.0f}%, "
                f"{100 * low:.0f} to {100 * high:.0f}%)")
    report.info(f"utilization of the cells in the DEF: {100 * placed_area / free_area:.1f}%")
    value = settings.get("core_utilization")
    report.item(value is not None and abs(float(value) - levels.UTILIZATION) < 1e-6,
                f"flow setting core_utilization: {value} (target {levels.UTILIZATION})")

    # Macros
    sram = [inst for inst in macros if inst.getMaster().getName() == levels.MACRO_MASTER]
    others = [inst for inst in macros if inst not in sram]
    report.item(len(sram) == levels.MACROS_PER_PARTITION and not others,
                f"macros: {len(sram)} {levels.MACRO_MASTER}"
                + (", and " + ", ".join(plain(i.getName()) for i in others) if others else "")
                + f" (expected {levels.MACROS_PER_PARTITION})")
    middle = (core.xMin() + core.xMax()) / 2
    for side, orient in (("west", levels.WEST_ORIENT), ("east", levels.EAST_ORIENT)):
        stack = [inst for inst in sram if (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 < middle] \
            if side == "west" else \
            [inst for inst in sram if (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 >= middle]
        report.item(len(stack) == levels.MACROS_PER_SIDE,
                    f"{side} macros: {len(stack)} (expected {levels.MACROS_PER_SIDE})")
        stack.sort(key=lambda inst: -inst.getBBox().yMax())
        for position, inst in enumerate(stack):
            box = inst.getBBox()
            name = plain(inst.getName())
            edge_gap = layout.um(box.xMin() - core.xMin()) if side == "west" else \
                layout.um(core.xMax() - box.xMax())
            report.item(edge_gap <= levels.EDGE_DISTANCE,
                        f"{name}: {edge_gap:.3f} um from the core's {side} edge "
                        f"(limit {levels.EDGE_DISTANCE:.1f})")
            # Each macro stands directly below the one above it, the first at the north edge
            above = layout.um(core.yMax() - box.yMax()) if position == 0 else \
                layout.um(stack[position - 1].getBBox().yMin() - box.yMax())
            report.item(0 <= above <= levels.EDGE_DISTANCE,
                        f"{name}: {above:.3f} um below {'the core north edge' if position == 0 else 'the macro above'}"
                        f" (north end, limit {levels.EDGE_DISTANCE:.1f})")
            report.item(inst.getOrient() == orient,
                        f"{name}: orientation {inst.getOrient()} (expected {orient}, pins facing "
                        f"{'east' if side == 'west' else 'west'})")
            keepout = macro_keepout(layout, inst)
            report.item(keepout >= levels.KEEPOUT_MIN,
                        f"{name}: keep-out {keepout:.3f} um to the nearest row or by halo "
                        f"(at least {levels.KEEPOUT_MIN})")
    halo = settings.get("macro_halo")
    report.item(halo is not None and float(halo) > 0, f"flow setting macro_halo: {halo} um")

    # Pins
    pins = pin_boxes(layout)
    check_sides(report, pins, [
        (r"^(rd_data|wb_data)\[", "south"),
        (r"^(bc_|sel_|ro_|scan_)", "north"),
        (r"^(clk|rst_n)$", "north"),
    ])
    south = []
    for name, placed in pins.items():
        match = re.match(r"^(rd_data|wb_data)\[(\d+)\]$", name)
        if match and placed:
            south.append((placed[1], int(match.group(2)) // 8, name))
    check_order(report, "bank pins by lane (read and write-back byte of a lane together)", south)
    lanes = {key for _, key, _ in south}
    sizes = {key: sum(1 for _, k, _ in south if k == key) for key in lanes}
    report.item(lanes == set(range(levels.LANES)) and set(sizes.values()) == {16},
                f"bank pin groups: {len(lanes)} lanes of {sorted(set(sizes.values()))} pins "
                f"(expected {levels.LANES} of 16)")

    # Layers
    check_pin_layers(report, pins, levels.PARTITION_TOP_SIGNAL_LAYER)
    check_layer_setting(report, settings, levels.PARTITION_TOP_SIGNAL_LAYER)
    check_routing(report, layout)

    check_slvt(report, layout)

    # Scan
    design = layout.design()
    summary = chains.trace(design, {}, levels.SCAN_EXEMPT[levels.PARTITION])
    for passed, text in chains.chain_lines(summary, levels.PARTITION_CHAINS, lambda chain: "clk"):
        report.item(passed, text)
    count = settings.get("scan_chain_count")
    report.item(count == str(levels.PARTITION_CHAINS),
                f"flow setting scan_chain_count: {count} (expected {levels.PARTITION_CHAINS})")
    return layout, summary


def netlist_cell_area(layout, path):
    """Cell area of the synthesized netlist, each plain flop counted at the
    size of the scan flop that replaces it in the floorplan."""
    if not Path(path).is_file():
        raise FileNotFoundError(path)
    modules = netlist.read_verilog([path])
    area = 0.0
    for module in modules.values():
        for master, _, _ in module.instances:
            if master in modules:
                continue
            twin = SCAN_TWIN.sub(r"SDFH\1", master)
            found = layout.db.findMaster(twin) or layout.db.findMaster(master)
            if found is None:
                raise ValueError(f"{path}: no LEF for {master}")
            if not found.isBlock() and not layout.is_physical(found):
                area += layout.area(found)
    return area


# Top

def partition_index(name):
    match = re.match(r"^gen_pair\[(\d+)\]", plain(name))
    return int(match.group(1)) if match else None


def top_checks(report, arguments):
    layout = Layout(arguments.def_file, arguments.lef)
    settings = read_settings(arguments.settings or levels.ROOT / "flow" / levels.TOP / "setup.tcl")
    block = layout.block
    die = block.getDieArea()
    report.info(f"{layout.name}: die {layout.um(die.dx()):.3f} x {layout.um(die.dy()):.3f} um")

    # Partitions in a row
    partitions = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == levels.PARTITION:
            partitions[partition_index(inst.getName())] = inst
    report.item(sorted(partitions) == list(range(levels.PARTITIONS)),
                f"partitions: {len(partitions)} instances of {levels.PARTITION} with indices "
                f"{sorted(i for i in partitions if i is not None)}")
    if sorted(partitions) != list(range(levels.PARTITIONS)):
        return
    boxes = {index: inst.getBBox() for index, inst in partitions.items()}
    orients = {index: inst.getOrient() for index, inst in partitions.items()}
    mirrored = [f"{index} ({orient})" for index, orient in orients.items() if orient != "R0"]
    report.item(not mirrored, "partitions unmirrored (R0)" + (": not " + ", ".join(mirrored) if mirrored else ""))
    rows = {boxes[index].yMin() for index in boxes}
    report.item(len(rows) == 1, f"partitions in one row: lower edges at "
                f"{', '.join(f'{layout.um(y):.3f}' for y in sorted(rows))} um")
    westward = [index for index in range(1, levels.PARTITIONS)
                if boxes[index].xMin() <= boxes[index - 1].xMin()]
    report.item(not westward, "partitions in index order west to east"
                + (": out of order at " + ", ".join(map(str, westward)) if westward else ""))
    if westward:
        return

    for index in range(levels.PARTITIONS - 1):
        gap = layout.um(boxes[index + 1].xMin() - boxes[index].xMax())
        west, east = boxes[index], boxes[index + 1]
        region = (west.xMax(), max(west.yMin(), east.yMin()), east.xMin(), min(west.yMax(), east.yMax()))
        logic = cells_inside(layout, region)
        if index == levels.SPINE_AFTER:
            report.item(gap > levels.CHANNEL_MAX_UM and logic > 0,
                        f"spine between partitions {index} and {index + 1}: {gap:.3f} um, the top's "
                        f"logic region ({logic} cells), exempt from the channel limit")
        else:
            report.item(0 <= gap <= levels.CHANNEL_MAX_UM and logic == 0,
                        f"channel between partitions {index} and {index + 1}: {gap:.3f} um "
                        f"(limit {levels.CHANNEL_MAX_UM:.0f}), {logic} cells in it")

    # Pins
    pins = pin_boxes(layout)
    check_sides(report, pins, [
        (r"^(bank_rd_data|bank_wb_data)\[", "south"),
        (r"^(gdb_|cmd_)", "south"),
        (r"^(ring_|scan_)", "north"),
        (r"^(clk|rst_n)$", "north"),
    ])
    bank = []
    outside = []
    for name, placed in pins.items():
        match = re.match(r"^(bank_rd_data|bank_wb_data)\[(\d+)\]$", name)
        if not match or not placed:
            continue
        bit = int(match.group(2))
        pair, lane = bit // 256, bit % 256 // 8
        bank.append((placed[1], (pair, lane), name))
        box = boxes[pair]
        if not layout.um(box.xMin()) <= placed[1] <= layout.um(box.xMax()):
            outside.append(f"{name} at x {placed[1]:.3f}")
    report.item(not outside and len(bank) == 2 * 256 * levels.PARTITIONS,
                f"bank pins under their partition: {len(bank) - len(outside)} of {len(bank)}"
                + ("; not: " + ", ".join(outside[:5]) if outside else ""))
    check_order(report, "bank pins by pair and lane", bank)
    spine_west = layout.um(boxes[levels.SPINE_AFTER].xMax())
    spine_east = layout.um(boxes[levels.SPINE_AFTER + 1].xMin())
    central = [(name, placed) for name, placed in pins.items() if re.match(r"^(gdb_|cmd_)", name)]
    astray = [f"{name} at x {placed[1]:.3f}" for name, placed in central
              if not placed or not spine_west <= placed[1] <= spine_east]
    report.item(central and not astray,
                f"bus and command pins between partitions {levels.SPINE_AFTER} and "
                f"{levels.SPINE_AFTER + 1} (x {spine_west:.3f} to {spine_east:.3f}): "
                f"{len(central) - len(astray)} of {len(central)}"
                + ("; not: " + ", ".join(astray[:5]) if astray else ""))

    # Layers
    check_pin_layers(report, pins, levels.TOP_TOP_SIGNAL_LAYER)
    check_layer_setting(report, settings, levels.TOP_TOP_SIGNAL_LAYER)
    check_power_layers(report, layout)
    check_routing(report, layout)

    check_slvt(report, layout)

    # Scan, with the partition's own chains from its DEF
    if not arguments.partition_def:
        report.item(False, "scan chains: the partition's DEF was not given")
        return
    partition_layout = Layout(arguments.partition_def, arguments.lef)
    partition_summary = chains.trace(partition_layout.design(), {}, levels.SCAN_EXEMPT[levels.PARTITION])
    broken = [chain.start for chain in partition_summary.chains.values() if chain.end is None]
    report.item(not broken, f"partition chains under the top: {len(partition_summary.chains)}"
                + (", broken: " + ", ".join(broken) if broken else ""))
    design = layout.design()
    summary = chains.trace(design, {levels.PARTITION: partition_summary}, levels.SCAN_EXEMPT[levels.TOP])
    names = {index: plain(inst.getName()) for index, inst in partitions.items()}
    for passed, text in chains.chain_lines(summary, levels.TOP_CHAINS, levels.top_chain_clock,
                                           lambda chain: levels.top_chain_route(chain, names)):
        report.item(passed, text)

    # Whole block
    top_instances = sum(1 for inst in block.getInsts()
                        if inst.getMaster().getName() != levels.PARTITION
                        and not inst.getMaster().getName().startswith("FILLER"))
    top_macros = sum(1 for inst in block.getInsts()
                     if inst.getMaster().isBlock() and inst.getMaster().getName() != levels.PARTITION)
    partition_instances = sum(1 for inst in partition_layout.block.getInsts()
                              if not inst.getMaster().getName().startswith("FILLER"))
    partition_macros = sum(1 for inst in partition_layout.block.getInsts() if inst.getMaster().isBlock())
    total = top_instances + levels.PARTITIONS * partition_instances
    total_macros = top_macros + levels.PARTITIONS * partition_macros
    report.item(total_macros == levels.BLOCK_MACROS,
                f"whole block: {total} instances (top {top_instances} + {levels.PARTITIONS} x "
                f"{partition_instances}), {100 * (total / levels.BLOCK_INSTANCES_ESTIMATE - 1):+.1f}% "
                f"against the estimate of {levels.BLOCK_INSTANCES_ESTIMATE}; {total_macros} macros "
                f"(expected {levels.BLOCK_MACROS})")


def cells_inside(layout, region):
    """Logic cells whose centre lies in a box (x0, y0, x1, y1) in database units."""
    x0, y0, x1, y1 = region
    count = 0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or layout.is_physical(master) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        if x0 <= x <= x1 and y0 <= y <= y1:
            count += 1
    return count


def check_power_layers(report, layout):
    supply = {}
    stray = []
    for net in layout.block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is None or layer.getName() not in levels.TOP_POWER_LAYERS:
                    continue
                if net.getSigType() in ("POWER", "GROUND"):
                    supply.setdefault(layer.getName(), set()).add(net.getSigType())
                else:
                    stray.append(f"{plain(net.getName())} on {layer.getName()}")
    for layer in levels.TOP_POWER_LAYERS:
        kinds = supply.get(layer, set())
        report.item(kinds == {"POWER", "GROUND"},
                    f"{layer} carries {' and '.join(sorted(kinds)).lower() or 'no supply'} straps")
    report.item(not stray, "signal wires on " + " and ".join(levels.TOP_POWER_LAYERS) + ": "
                + (", ".join(stray[:5]) if stray else "none"))


def check(report):
    arguments = parse_arguments()
    for item in arguments.exempt:
        match = re.fullmatch(r"([^:]+):(.+)=(\d+)", item)
        if not match:
            raise ValueError(f"--exempt {item}: expected MODULE:PATTERN=COUNT")
        levels.SCAN_EXEMPT.setdefault(match.group(1), {})[match.group(2)] = int(match.group(3))
    if arguments.level == "partition":
        partition_checks(report, arguments)
    else:
        top_checks(report, arguments)


if __name__ == "__main__":
    run("floorplan", check)
