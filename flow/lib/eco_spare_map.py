#!/usr/bin/env python3
"""Metal-only ECO: a patch mapped onto spare gates, checked and assigned to spare cells.

The mapped patch (a Python file with ATOMS, GATES, REWIRE and FLOP) names the signals of
the start layout that it uses by their function. Each is found by random simulation among the
start netlist's nets, in either polarity, and only nets whose wires stay on the layers that the
fix may change are taken. The mapped logic must then give the patched synthesis' function at
every endpoint. Every gate is assigned to a spare cell of its type, wire length first, and the
report gives each new net's length against the bound, the nets whose pins change, and the spare
cells left in each group.
"""

import argparse
import importlib.util
import math
import os
import re
import sys
from collections import defaultdict

import numpy as np

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_patch as ep  # noqa: E402

GATE_FUNCTIONS = {
    "NAND2": lambda a, b: ~(a & b),
    "NOR2": lambda a, b: ~(a | b),
    "INV": lambda a: ~a,
    "BUF": lambda a: a,
    "AOI22": lambda a1, a2, b1, b2: ~((a1 & a2) | (b1 & b2)),
}
GATE_PINS = {"NAND2": ["A", "B"], "NOR2": ["A", "B"], "INV": ["A"], "BUF": ["A"],
             "AOI22": ["A1", "A2", "B1", "B2"]}
SPARE_TYPES = {"NAND2x1": "NAND2", "NOR2x1": "NOR2", "INVx2": "INV", "AOI22x1": "AOI22", "BUFx4": "BUF",
               "SDFHx1": "FLOP"}


# The start layout: places, nets' pins and the layers of their wires
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             components):
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                     int(match.group(4)) / units)
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    layers = {}
    pins = {}
    for block in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        head = block.split("+")[0]
        pins[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        levels = {int(level) for level in re.findall(r"(?:ROUTED|NEW)\s+M(\d)", block)}
        levels |= {int(level) + 1 for level in re.findall(r"\bV(\d)\w*", block)}
        layers[name] = max(levels) if levels else 0
    return places, pins, layers


def load_map(path):
    spec = importlib.util.spec_from_file_location("patch_map", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def unpack(value):
    return np.unpackbits(value.view(np.uint8), bitorder="little").astype(bool)


def pack(bits):
    return np.packbits(bits.astype(np.uint8), bitorder="little").view(np.uint64)


class Registers:
    """RTL values of the start netlist's registers, as the simulator's state variables."""

    def __init__(self, simulator, netlist):
        self.simulator = simulator
        self.names = {}
        for name in netlist.instances:
            base = re.sub(r"\$_\w+$", "", name)
            self.names[base] = name

    def reg(self, name):
        if name not in self.names:
            raise KeyError(f"no register {name} in the start netlist")
        return self.simulator.variable("state:" + self.names[name])

    def bit(self, name, index):
        return self.reg(f"{name}[{index}]")

    def eq(self, name, width, value, low=0):
        result = self.simulator.one.copy()
        for index in range(low, width):
            bit = self.bit(name, index)
            result &= bit if (value >> (index - low)) & 1 else ~bit
        return result


def bias_buses(simulator, netlist, buses, rng):
    """Addresses mostly below 16, so that the decodes of the register map are exercised."""
    patterns = ep.WORDS * 64
    for bus, width in buses:
        value = np.where(rng.random(patterns) < 0.75, rng.integers(0, 16, patterns), rng.integers(0, 2 ** width, patterns))
        for index in range(width):
            instance = [name for name in netlist.instances if re.sub(r"\$_\w+$", "", name) == f"{bus}[{index}]"]
            simulator.variables["state:" + instance[0]] = pack(((value >> index) & 1).astype(bool))


def drive_bound(liberty_paths, masters, slew_limit, input_slew, wire_cap, fanout_cap):
    """Longest wire (um) that each master drives within the slew limit, and the least of them."""
    bounds = {}
    for path in liberty_paths:
        text = ep.open_text(path).read()
        for master in masters:
            index = text.find(f"cell ({master})")
            if index < 0 or master in bounds:
                continue
            body, _ = ep.group_body(text, text.index("{", index))
            loads = []
            for match in re.finditer(r"(rise|fall)_transition\s*\(\s*\w+\s*\)\s*\{", body):
                table, _ = ep.group_body(body, match.end() - 1)
                slews = [float(x) for x in re.search(r'index_1\s*\(\s*"([^"]+)"', table).group(1).split(",")]
                caps = [float(x) for x in re.search(r'index_2\s*\(\s*"([^"]+)"', table).group(1).split(",")]
                rows = [[float(x) for x in row.split(",")] for row in
                        re.findall(r'"([^"]+)"', re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))]
                row = [float(np.interp(input_slew, slews, [rows[i][j] for i in range(len(slews))])) for j in range(len(caps))]
                loads.append(float(np.interp(slew_limit, row, caps)))
            bounds[master] = (min(loads) - fanout_cap) / wire_cap
    return bounds


def gate_models(liberty_paths, input_slew):
    """Delay (ps) of each spare gate type against its load (fF), the worse of rise and fall."""
    masters = {"NAND2": "NAND2x1_ASAP7_75t_R", "NOR2": "NOR2x1_ASAP7_75t_R", "INV": "INVx2_ASAP7_75t_R",
               "AOI22": "AOI22x1_ASAP7_75t_R", "BUF": "BUFx4_ASAP7_75t_R"}
    models = {}
    for path in liberty_paths:
        text = ep.open_text(path).read()
        for kind, master in masters.items():
            index = text.find(f"cell ({master})")
            if index < 0 or kind in models:
                continue
            body, _ = ep.group_body(text, text.index("{", index))
            curves = []
            for match in re.finditer(r"cell_(rise|fall)\s*\(\s*\w+\s*\)\s*\{", body):
                table, _ = ep.group_body(body, match.end() - 1)
                slews = [float(x) for x in re.search(r'index_1\s*\(\s*"([^"]+)"', table).group(1).split(",")]
                caps = [float(x) for x in re.search(r'index_2\s*\(\s*"([^"]+)"', table).group(1).split(",")]
                rows = [[float(x) for x in row.split(",")] for row in
                        re.findall(r'"([^"]+)"', re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))]
                curves.append((caps, [float(np.interp(input_slew, slews, [rows[i][j] for i in range(len(slews))]))
                                      for j in range(len(caps))]))
            models[kind] = lambda load, curves=curves: max(float(np.interp(load, caps, delays)) for caps, delays in curves)
    return models


def read_timing(path):
    """Arrival times at start nets and required times at pins, by launching clock (ps)."""
    timing = {"net": defaultdict(dict), "pin": defaultdict(dict), "flop_required": {}, "flop_output": 0.0, "slack": {}}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "net":
            timing["net"][fields[1]][fields[2]] = float(fields[3])
        elif fields[0] == "pin":
            timing["pin"][fields[1]][fields[2]] = float(fields[3])
        elif fields[0] == "flop_required":
            timing["flop_required"][fields[1]] = float(fields[2])
        elif fields[0] == "slack":
            timing["slack"][fields[1]] = float(fields[2])
        elif fields[0] == "flop_output":
            timing["flop_output"] = float(fields[1])
    return timing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--map", required=True, help="the mapped patch")
    parser.add_argument("--synthesis", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--start", required=True, help="routed netlist of the start layout")
    parser.add_argument("--def", dest="def_path", required=True, help="the start layout")
    parser.add_argument("--bias", action="append", default=[], help="BUS=WIDTH: an address register")
    parser.add_argument("--top-layer", type=int, default=5, help="highest metal that the fix may change")
    parser.add_argument("--spare-pattern", default=r"spare_(\d+)_(gate|ff)(\d+)")
    parser.add_argument("--slew-limit", type=float, default=320.0, help="ps, at the slow corner")
    parser.add_argument("--input-slew", type=float, default=80.0, help="ps, at the gates' inputs")
    parser.add_argument("--wire-cap", type=float, default=0.185, help="fF/um")
    parser.add_argument("--fanout-cap", type=float, default=3.0, help="fF of pins on a net")
    parser.add_argument("--clock-net", help="the flop's clock net; default: that of most of --clock-like")
    parser.add_argument("--clock-like", default="u_register_file.err[", help="registers whose clock the flop takes")
    parser.add_argument("--out", required=True, help="assignment, as Tcl lists")
    parser.add_argument("--report", required=True)
    parser.add_argument("--changed-nets", help="file for the names of the nets whose pins change")
    parser.add_argument("--timing", help="arrival and required times of the start layout")
    parser.add_argument("--seed", type=int, default=1, help="of the annealing")
    parser.add_argument("--points", help="write the start nets and pins to time, and stop after the check")
    parser.add_argument("--wire-res", type=float, default=0.046, help="kOhm/um")
    parser.add_argument("--slack-margin", type=float, default=40.0, help="ps that the model keeps in hand")
    parser.add_argument("--drive-res", type=float, default=12.0,
                        help="ps/fF, the delay that a start net's driver gains for each fF of new load")
    args = parser.parse_args()

    patch = load_map(args.map)
    cells = ep.read_liberty(args.liberty)
    for item in args.block:
        name, path = item.split("=", 1)
        block = ep.Netlist(path)
        cell = ep.Cell(name)
        for port, direction in block.ports.items():
            if direction == "output":
                cell.outputs[port] = None
            else:
                cell.inputs.append(port)
        cell.clock_pins = {"clk"} & set(cell.inputs)
        cells[name] = cell
    start = ep.Netlist(args.start)
    synthesis = ep.Netlist(args.synthesis)
    start.connect(cells)
    synthesis.connect(cells)
    places, net_pins, net_layers = read_def(args.def_path)
    report = []

    # Bound of each new wire: what the weakest spare gate drives within the slew limit
    masters = {"NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "INVx2_ASAP7_75t_R", "AOI22x1_ASAP7_75t_R",
               "BUFx4_ASAP7_75t_R"}
    bounds = drive_bound(args.liberty, sorted(masters), args.slew_limit, args.input_slew, args.wire_cap, args.fanout_cap)
    args.length_bound = min(bounds.values())
    report.append("bound " + ", ".join(f"{master.split('_')[0]} {length:.0f} um" for master, length in sorted(bounds.items())) +
                  f" (slew {args.slew_limit:.0f} ps at SS from {args.input_slew:.0f} ps, {args.wire_cap} fF/um, "
                  f"{args.fanout_cap} fF of pins): {args.length_bound:.0f} um")

    # Two runs: uniform patterns, and addresses biased to the register map
    runs = []
    for seed, biased in ((1, False), (2, True)):
        simulator = ep.Simulator(cells, seed=seed)
        if biased:
            rng = np.random.default_rng(seed)
            bias_buses(simulator, start, [(item.split("=")[0], int(item.split("=")[1])) for item in args.bias], rng)
        constants = {"scan_en": simulator.zero}
        start_values = simulator.run(start, constants)
        synthesis_values = simulator.run(synthesis, constants)
        runs.append((simulator, start_values, synthesis_values))

    # Nets of the start layout for each signal
    def atom_value(run, expression):
        registers = Registers(run[0], start)
        return eval(expression, {}, {"reg": registers.reg, "bit": registers.bit, "eq": registers.eq})

    candidates = {}
    for atom, expression in patch.ATOMS.items():
        found = None
        for run in runs:
            value = atom_value(run, expression)
            if not unpack(value).any() or unpack(value).all():
                raise SystemExit(f"{atom}: constant in the simulation, so it can't be matched")
            equal = {net for net, net_value in run[1].items() if np.array_equal(net_value, value)}
            found = equal if found is None else found & equal
        usable = sorted(net for net in found if net_layers.get(net, 99) <= args.top_layer
                        and net in net_pins and not net.startswith("clknet"))
        if not usable:
            raise SystemExit(f"{atom}: no net of the start layout on M{args.top_layer} or below "
                             f"(equal nets: {sorted(found)[:6]})")
        candidates[atom] = usable

    # The patched layout netlist against the patched synthesis, register by register
    masters = {"NAND2": "NAND2x1_ASAP7_75t_R", "NOR2": "NOR2x1_ASAP7_75t_R", "INV": "INVx2_ASAP7_75t_R",
               "AOI22": "AOI22x1_ASAP7_75t_R", "BUF": "BUFx4_ASAP7_75t_R"}

    def signal_net(item):
        if item in candidates:
            return candidates[item][0]
        if item == patch.FLOP_OUTPUT:
            return "lost_eco_" + patch.FLOP_OUTPUT
        return "lost_eco_" + item

    patched = ep.Netlist.__new__(ep.Netlist)
    patched.path = "patched " + args.start
    patched.module = start.module
    patched.ports = start.ports
    patched.buses = start.buses
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in start.instances.items()}
    for name, kind, output, inputs in patch.GATES:
        pins = dict(zip(GATE_PINS[kind], [signal_net(item) for item in inputs]))
        pins["Y"] = signal_net(output)
        patched.instances["lost_check_" + name] = (masters[kind], pins)
    # The new register as the synthesis' state, its output net the value (Q), or QN where the
    # map keeps the flops' usual polarity
    inverted = getattr(patch, "FLOP_INVERTED", False)
    if inverted:
        patched.instances[patch.FLOP] = ("DFFHQx4_ASAP7_75t_R", {"D": "lost_check_next", "CLK": "clk",
                                                                "Q": signal_net(patch.FLOP_OUTPUT)})
        patched.instances["lost_check_flop_input"] = ("INVx2_ASAP7_75t_R", {"A": signal_net(patch.FLOP_INPUT),
                                                                            "Y": "lost_check_next"})
    else:
        patched.instances[patch.FLOP] = ("DFFHQNx1_ASAP7_75t_R", {"D": signal_net(patch.FLOP_INPUT), "CLK": "clk",
                                                                 "QN": signal_net(patch.FLOP_OUTPUT)})
    for instance, pin, item in patch.REWIRE:
        patched.instances[instance][1][pin] = signal_net(item)
    patched.connect(cells)
    synthesis_points = ep.endpoints(synthesis, cells)
    patched_points = ep.endpoints(patched, cells)
    common = [point for point in synthesis_points if point in patched_points and point[1] == "D"]
    if (patch.FLOP, "D") not in common:
        raise SystemExit("the new register is not compared")
    for index, run in enumerate(runs):
        simulator, start_values, synthesis_values = run
        patched_values = simulator.run(patched, {"scan_en": simulator.zero})
        differs = [point for point in common
                   if not np.array_equal(patched_values[patched_points[point]], synthesis_values[synthesis_points[point]])]
        report.append(f"check {'uniform' if index == 0 else 'biased'}: {len(common)} register inputs compared, "
                      f"{len(differs)} differ {' '.join('/'.join(point) for point in differs[:5])}")
        if differs:
            raise SystemExit("\n".join(report))

    # Spare cells
    spares = defaultdict(list)
    groups = {}
    for name, (master, x, y) in places.items():
        match = re.fullmatch(args.spare_pattern, name)
        if match:
            kind = SPARE_TYPES[master.split("_")[0]]
            spares[kind].append(name)
            groups[name] = int(match.group(1))
    used = set()

    def place(instance):
        return places[instance][1], places[instance][2]

    def net_points(net):
        return [place(instance) for instance, pin in net_pins.get(net, []) if instance in places]

    def nearest(point, points):
        return min(abs(point[0] - x) + abs(point[1] - y) for x, y in points)

    # The register: the spare flop nearest the registers that it joins
    like = [place(name) for name in places if name.startswith(args.clock_like)]
    centre = (sum(p[0] for p in like) / len(like), sum(p[1] for p in like) / len(like))
    flop = min(spares["FLOP"], key=lambda name: abs(place(name)[0] - centre[0]) + abs(place(name)[1] - centre[1]))
    used.add(flop)

    users = defaultdict(list)
    for name, kind, output, inputs in patch.GATES:
        for item in inputs:
            users[item].append(name)

    if args.points:
        with open(args.points, "w") as out:
            out.write(f"flop {flop}\n")
            out.write(f"clock_like {args.clock_like}\n")
            for item in candidates:
                for net in candidates[item]:
                    out.write(f"net {net}\n")
            for instance, pin, item in patch.REWIRE:
                out.write(f"pin {instance}/{pin}\n")
        print("\n".join(report))
        return

    gates = {gate[0]: gate for gate in patch.GATES}

    # Cost of a placement of the gates: the setup slack that a linear delay model gives at each
    # end of the patch, from the start layout's arrival times, and the wire length. A gate's
    # delay is its Liberty delay at its load (pins and wire), and a wire's is half its RC.
    models = gate_models(args.liberty, args.input_slew)
    rewired = defaultdict(list)
    for instance, pin, item in patch.REWIRE:
        rewired[item].append((instance, pin))
    timing = read_timing(args.timing)
    fixed_inputs = {}
    for name, kind, output, inputs in patch.GATES:
        points = []
        for item in inputs:
            if item in candidates:
                points.append((item, [point for net in candidates[item] for point in net_points(net)]))
            elif item == patch.FLOP_OUTPUT:
                points.append((item, [place(flop)]))
        fixed_inputs[name] = points

    def atom_arrivals(item):
        best = {}
        for net in candidates[item]:
            for clock, arrival in timing["net"].get(net, {}).items():
                best[clock] = min(best.get(clock, math.inf), arrival)
        return best

    atom_timing = {item: atom_arrivals(item) for item in candidates}
    flop_output_timing = {"clk": timing["flop_output"]}

    # Pins that one net takes over share their required times, by launching clock
    required_at = {}
    for item, pins in rewired.items():
        merged = {}
        for instance, pin in pins:
            for clock, value in timing["pin"].get(f"{instance}/{pin}", {}).items():
                merged[clock] = min(merged.get(clock, math.inf), value)
        required_at[item] = merged

    def wire(length):
        return args.wire_cap * length, 0.5 * args.wire_res * args.wire_cap * length * length

    labels = []
    trace = {}

    def branches(positions):
        """The start net that each gate input takes, its branch length, and the load that each
        start net gains."""
        chosen_nets = {}
        added = defaultdict(float)
        for name, kind, output, inputs in patch.GATES:
            for item in inputs:
                if item in candidates:
                    net = min(candidates[item], key=lambda net: nearest(positions[name], net_points(net)))
                    branch = nearest(positions[name], net_points(net))
                    chosen_nets[(name, item)] = (net, branch)
                    added[net] += wire(branch)[0] + args.fanout_cap / 3.0
        return chosen_nets, added

    def evaluate(positions, every=False):
        arrivals = {}
        length_total = 0.0
        slacks = []
        labels.clear()
        trace.clear()
        chosen_nets, added = branches(positions)
        for name, kind, output, inputs in patch.GATES:
            arrival = {}
            for item in inputs:
                if item in candidates:
                    net, branch = chosen_nets[(name, item)]
                    source = timing["net"].get(net) or atom_timing[item]
                    length_total += branch + 10.0 * max(0.0, branch - args.length_bound)
                    # the start net's driver also slows with the load that it gains
                    extra = wire(branch)[1] + args.drive_res * added[net]
                elif item == patch.FLOP_OUTPUT:
                    source = flop_output_timing
                    extra = wire(nearest(positions[name], [place(flop)]))[1]
                else:
                    source = arrivals[item]
                    extra = 0.0
                for clock, value in source.items():
                    arrival[clock] = max(arrival.get(clock, -math.inf), value + extra)
            pins = [positions[name]] + [positions[user] for user in users.get(output, [])] + \
                [place(instance) for instance, pin in rewired.get(output, [])]
            if output == patch.FLOP_INPUT:
                pins.append(place(flop))
            length = max(p[0] for p in pins) - min(p[0] for p in pins) + max(p[1] for p in pins) - min(p[1] for p in pins)
            length_total += length + 10.0 * max(0.0, length - args.length_bound)
            load, wire_delay = wire(length)
            load += args.fanout_cap * max(1, len(pins) - 1) / 3.0
            delay = models[kind](load) + wire_delay
            arrivals[output] = {clock: value + delay for clock, value in arrival.items()}
            trace[name] = (load, delay, arrivals[output])
            if output == patch.FLOP_INPUT:
                for clock, value in arrivals[output].items():
                    slacks.append(timing["flop_required"][clock] - value)
                    labels.append(f"register input from {clock}")
            if output in required_at:
                for clock, value in arrivals[output].items():
                    if clock not in required_at[output]:
                        raise SystemExit(f"no required time for {clock} at the pins of {output}")
                    slacks.append(required_at[output][clock] - value)
                    labels.append(f"{output} from {clock}")
        # The start's own paths through a net that gains load keep their margin
        for net, load in added.items():
            if net in timing["slack"]:
                slacks.append(timing["slack"][net] - args.drive_res * load)
                labels.append(f"start net {net} with {load:.1f} fF more")
        return (slacks if every else min(slacks)), length_total

    def total_cost(positions):
        slacks, length = evaluate(positions, every=True)
        return length + 100.0 * sum(max(0.0, args.slack_margin - slack) for slack in slacks)


    # A first placement from the ends back: each gate on the free spare of its type nearest the
    # middle of what it drives, then annealing by moves and swaps at a falling temperature
    assignment = {}
    positions = {}
    names = [gate[0] for gate in patch.GATES]
    for name in reversed(names):
        kind, output = gates[name][1], gates[name][2]
        targets = [positions[user] for user in users.get(output, []) if user in positions]
        targets += [place(instance) for instance, pin in rewired.get(output, [])]
        if output == patch.FLOP_INPUT:
            targets.append(place(flop))
        if not targets:
            targets = [point for label, points in fixed_inputs[name] for point in points[:1]] or [place(flop)]
        middle = (sum(p[0] for p in targets) / len(targets), sum(p[1] for p in targets) / len(targets))
        free = [spare for spare in spares[kind] if spare not in used]
        if not free:
            raise SystemExit(f"the patch needs more {kind} than the spare groups hold")
        best = min(free, key=lambda spare: nearest(place(spare), [middle]))
        assignment[name] = best
        positions[name] = place(best)
        used.add(best)
    rng = np.random.default_rng(args.seed)
    cost = total_cost(positions)
    best_cost, best_assignment = cost, dict(assignment)
    steps = int(os.environ.get("ANNEAL_STEPS", "60000"))
    for step in range(steps):
        temperature = 3000.0 * (1.0 - step / steps) ** 3 + 0.01
        name = names[rng.integers(len(names))]
        kind = gates[name][1]
        near = sorted(spares[kind], key=lambda spare: nearest(place(spare), [positions[name]]))[:12]
        spare = near[rng.integers(len(near))]
        if spare == assignment[name]:
            continue
        owner = next((other for other, cell in assignment.items() if cell == spare), None)
        trial_assignment = dict(assignment)
        if owner is not None:
            trial_assignment[owner] = assignment[name]
        trial_assignment[name] = spare
        trial = {gate: place(cell) for gate, cell in trial_assignment.items()}
        new_cost = total_cost(trial)
        if new_cost <= cost or rng.random() < math.exp((cost - new_cost) / temperature):
            cost, assignment, positions = new_cost, trial_assignment, trial
            if cost < best_cost:
                best_cost, best_assignment = cost, dict(assignment)
    report.append(f"annealing: {steps} steps, cost {best_cost:.0f}")
    assignment = best_assignment

    # Descent: the best single move to a free spare or swap of two gates, until none helps
    def cost_of(candidate):
        return total_cost({gate: place(cell) for gate, cell in candidate.items()})

    cost = cost_of(assignment)
    while True:
        best_move = None
        taken = {cell: gate for gate, cell in assignment.items()}
        for name in names:
            kind = gates[name][1]
            for spare in spares[kind]:
                if spare == assignment[name] or spare == flop:
                    continue
                trial = dict(assignment)
                owner = taken.get(spare)
                if owner is not None:
                    trial[owner] = assignment[name]
                trial[name] = spare
                trial_cost = cost_of(trial)
                if trial_cost < cost - 1e-6 and (best_move is None or trial_cost < best_move[0]):
                    best_move = (trial_cost, trial)
        if best_move is None:
            break
        cost, assignment = best_move
    positions = {gate: place(cell) for gate, cell in assignment.items()}
    used = {flop} | set(assignment.values())
    model_slacks, model_length = evaluate(positions, every=True)
    model_slack = min(model_slacks)
    for label, value in sorted(zip(labels, model_slacks), key=lambda item: item[1])[:12]:
        report.append(f"model slack {value:7.1f} ps  {label}")
    for name, (load, delay, arrival) in trace.items():
        report.append(f"model gate {name:14s} load {load:5.1f} fF delay {delay:6.1f} ps arrival " +
                      " ".join(f"{clock} {value:.0f}" for clock, value in sorted(arrival.items())))
    report.append(f"assignment: model setup slack {model_slack:.1f} ps, {model_length:.0f} um of wire")

    # Start nets: the candidate nearest each gate that reads it
    chosen = {}
    for name, kind, output, inputs in patch.GATES:
        for item in inputs:
            if item in candidates:
                best = min(candidates[item], key=lambda net: nearest(positions[name], net_points(net)))
                chosen.setdefault(item, {})[name] = best

    # New nets and their lengths
    lines = []
    lengths = []
    bound_misses = []
    for name, kind, output, inputs in patch.GATES:
        points = [positions[name]] + [positions[user] for user in users.get(output, [])] + \
            [place(instance) for instance, pin in rewired.get(output, [])]
        if output == patch.FLOP_INPUT:
            points.append(place(flop))
        length = (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points))
        lengths.append((output, length))
        for item in inputs:
            if item in candidates:
                net = chosen[item][name]
                branch = nearest(positions[name], net_points(net))
                lengths.append((f"{item} ({net}) to {name}", branch))
            elif item == patch.FLOP_OUTPUT:
                lengths.append((f"{item} to {name}", nearest(positions[name], [place(flop)])))
    for label, length in lengths:
        if length > args.length_bound:
            bound_misses.append(f"{label}: {length:.1f} um")

    # The flop's clock and chain place
    err_clocks = defaultdict(list)
    for instance, (master, pins) in start.instances.items():
        if instance.startswith(args.clock_like):
            err_clocks[pins["CLK"]].append(instance)
    clock = args.clock_net or max(err_clocks, key=lambda net: (len(err_clocks[net]),
                                                                -nearest(place(flop), net_points(net))))
    chain = [instance for instance, (master, pins) in start.instances.items()
             if pins.get("CLK") == clock and "SI" in pins and instance in places]
    neighbour = min(chain, key=lambda instance: abs(place(instance)[0] - place(flop)[0]) + abs(place(instance)[1] - place(flop)[1]))
    neighbour_pins = start.instances[neighbour][1]

    # The flop's scan enable: the nearest net of the enable's tree whose wires stay on the layers
    # that the fix may change
    enables = {pins["SE"] for instance, (master, pins) in start.instances.items()
               if "SE" in pins and instance in places and master.startswith("SDFH") and not instance.startswith("spare_")}
    enables = [net for net in enables if net_layers.get(net, 99) <= args.top_layer]
    if not enables:
        raise SystemExit(f"no scan enable net of the start layout on M{args.top_layer} or below")
    scan_enable = min(enables, key=lambda net: nearest(place(flop), net_points(net)))

    # Nets whose pins change
    changed = set()
    for name, kind, output, inputs in patch.GATES:
        changed.add("lost_eco_" + output)
    for item, readers in chosen.items():
        changed.update(readers.values())
    for instance, pin, item in patch.REWIRE:
        changed.add(start.instances[instance][1][pin])
    flop_pins = start.instances[flop][1]
    ties = {flop_pins[pin] for pin in flop_pins if pin != "QN"}
    for spare in assignment.values():
        ties.update(start.instances[spare][1].values())
    changed |= {net for net in ties if net}
    changed |= {clock, neighbour_pins["SI"], scan_enable, re.sub(r"[$]_DFF_P_$", "", patch.FLOP)}
    changed.discard(None)
    high = sorted(net for net in changed if net_layers.get(net, 0) > args.top_layer)
    if high:
        raise SystemExit(f"nets whose pins change have wires above M{args.top_layer}: {' '.join(high)}")

    # Outputs: the assignment as Tcl for the layout run
    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/lib/eco_spare_map.py from {args.map} on {args.start}\n")
        out.write(f"set lost_flop {{{flop}}}\nset lost_flop_net {{{re.sub(r'[$]_DFF_P_$', '', patch.FLOP)}}}\n")
        out.write(f"set lost_clock {{{clock}}}\nset lost_neighbour {{{neighbour}}}\n")
        out.write(f"set lost_scan_enable {{{scan_enable}}}\n")
        out.write("set lost_gates [list \\\n")
        for name, kind, output, inputs in patch.GATES:
            nets = []
            for item in inputs:
                if item in candidates:
                    nets.append(chosen[item][name])
                elif item == patch.FLOP_OUTPUT:
                    nets.append("@flop")
                else:
                    nets.append("lost_eco_" + item)
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in zip(GATE_PINS[kind], nets))
            output_net = "lost_eco_" + output
            out.write(f"    [list {{{assignment[name]}}} {{{output_net}}} {{{pins}}}] \\\n")
        out.write("]\n")
        out.write("set lost_endpoints [list \\\n")
        out.write(f"    [list @flop D {{lost_eco_{patch.FLOP_INPUT}}}] \\\n")
        for instance, pin, item in patch.REWIRE:
            out.write(f"    [list {{{instance}}} {pin} {{lost_eco_{item}}}] \\\n")
        out.write("]\n")
        out.write(f"set lost_nets_changed {len(changed)}\n")
        out.write("set lost_nets_changed_names [list " + " ".join("{" + net + "}" for net in sorted(changed)) + "]\n")

    if args.changed_nets:
        open(args.changed_nets, "w").write("".join(net + "\n" for net in sorted(changed)))

    # Report
    report.append("")
    report.append(f"flop {flop} at {place(flop)}, clock {clock} (ERR flops on it: {len(err_clocks[clock])}), "
                  f"chain ahead of {neighbour}")
    count = defaultdict(int)
    for name, kind, output, inputs in patch.GATES:
        count[kind] += 1
    report.append("gates " + ", ".join(f"{kind} {number}" for kind, number in sorted(count.items())) +
                  f", {len(patch.GATES)} in all, and one scan flop")
    report.append("")
    report.append("# Start nets by function (polarity in the name; first is taken where several are as near)")
    for atom in patch.ATOMS:
        report.append(f"atom {atom:16s} {' '.join(candidates[atom][:6])}")
    report.append("")
    report.append("# Assignment")
    for name, kind, output, inputs in patch.GATES:
        x, y = positions[name]
        report.append(f"assign {name:14s} {kind:6s} {assignment[name]:18s} group {groups[assignment[name]]:2d} ({x:7.2f}, {y:6.2f})")
    report.append("")
    report.append(f"# Wire lengths (Manhattan, um), bound {args.length_bound:.0f} um")
    for label, length in sorted(lengths, key=lambda item: -item[1])[:12]:
        report.append(f"length {length:7.1f}  {label}")
    report.append(f"bound misses {len(bound_misses)}")
    report.extend("miss " + item for item in bound_misses)
    report.append("")
    report.append("# Spare cells left, by group")
    for group in sorted(set(groups.values())):
        left = defaultdict(int)
        for spare, spare_group in groups.items():
            if spare_group == group and spare not in used:
                left[SPARE_TYPES[places[spare][0].split("_")[0]]] += 1
        x, y = place(next(spare for spare, g in groups.items() if g == group))
        report.append(f"group {group:2d} ({x:6.1f}, {y:6.1f}) distance {abs(x - centre[0]) + abs(y - centre[1]):6.1f}: " +
                      ", ".join(f"{kind} {left[kind]}" for kind in ("NAND2", "NOR2", "INV", "AOI22", "BUF", "FLOP")))
    report.append("")
    report.append(f"nets_changed {len(changed)}")
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(line for line in report if line.startswith(("check", "flop", "gates", "bound", "nets_changed", "miss"))))
    if bound_misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
