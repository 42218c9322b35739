#!/usr/bin/env python3
"""Functional ECO patch from two syntheses and a routed start netlist.

We compare the start release's synthesis with the patched synthesis endpoint by
endpoint (register data and enable inputs, macro and block inputs, outputs) by
random simulation, with every register, macro output and input port as a shared
free variable. Each endpoint whose function differs is then rebuilt in the start
netlist from the patched synthesis' fan-in cone, walking back from the endpoint
until a net has an equal net in the start netlist, which is reused. Cells of the
start netlist that drive nothing after the patch are removed.
"""

import argparse
import fnmatch
import gzip
import json
import re
import sys
from collections import defaultdict, deque

import numpy as np

WORDS = 128


# Liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1], index + 1
    raise ValueError("unbalanced Liberty group")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clock_gate = False
        self.clock_pins = set()
        self.area = 0.0

    @property
    def sequential(self):
        return self.state is not None or self.clock_gate


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*{", text):
            body, _ = group_body(text, match.end() - 1)
            cell = Cell(match.group(1))
            area = re.search(r"\barea\s*:\s*([\d.]+)", body)
            cell.area = float(area.group(1)) if area else 0.0
            if "clock_gating_integrated_cell" in body or "statetable" in body:
                cell.clock_gate = True
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*{", body)
            if ff:
                ff_body, _ = group_body(body, ff.end() - 1)
                cell.state = (ff.group(1), ff.group(2))
                cell.next_state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", ff_body).group(1)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*{", body):
                pin_body, _ = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                direction = direction.group(1) if direction else "input"
                if direction == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
                else:
                    cell.inputs.append(pin.group(1))
                    if re.search(r"\bclock\s*:\s*true", pin_body):
                        cell.clock_pins.add(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*{", body):
                bus_body, _ = group_body(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", bus_body).group(1)
                width = bus_width(text, bus_body)
                for bit in range(width):
                    name = f"{bus.group(1)}[{bit}]"
                    if direction == "output":
                        cell.outputs[name] = None
                    else:
                        cell.inputs.append(name)
            cells.setdefault(cell.name, cell)
    return cells


def bus_width(text, bus_body):
    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", bus_body).group(1)
    match = re.search(r"type\s*\(\s*\"?" + bus_type + r"\"?\s*\)\s*{([^}]*)}", text)
    return int(re.search(r"bit_width\s*:\s*(\d+)", match.group(1)).group(1))


def compile_function(expression):
    code = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", code)))
    return names, compile(code, expression, "eval")


# Verilog netlists, flat

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[(){}\[\],;.:]|=")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        # An escaped identifier is kept without its backslash, so that the same name reads
        # alike in every netlist
        yield token.strip()[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.buses = {}
        self.read(path)
        self.index()

    def read(self, path):
        stream = list(tokens(open(path).read()))
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def net_list():
            token = take()
            if token == "{":
                nets = []
                while True:
                    nets.extend(net_list())
                    token = take()
                    if token == "}":
                        return nets
            if token == ")":
                return None
            name = token
            if stream[position] == "[":
                take()
                bit = take()
                if stream[position] == ":":
                    raise ValueError("part-select in a connection: " + name)
                take()
                return [f"{name}[{bit}]"]
            if name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        while position < len(stream):
            token = take()
            if token == "module":
                self.module = take()
                while take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                high = low = None
                if stream[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                while True:
                    name = take()
                    if high is not None:
                        self.buses[name] = (high, low)
                    if token != "wire":
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)] \
                            if high is not None else [name]
                        for bit in bits:
                            self.ports[bit] = token
                    if take() == ";":
                        break
            elif token == "assign":
                raise ValueError("assign statements are not read")
            elif token == "endmodule":
                continue
            else:
                master = token
                name = take()
                take()
                pins = {}
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    pin = take()
                    take()
                    nets = net_list()
                    if nets is not None:
                        take()
                        if len(nets) == 1:
                            pins[pin] = nets[0]
                        else:
                            for bit, net in enumerate(reversed(nets)):
                                pins[f"{pin}[{bit}]"] = net
                take()
                self.instances[name] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)

    def connect(self, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in list(self.instances.items()):
            cell = cells.get(master)
            if cell is None and not pins:
                # Fill, taps and other cells without connections
                del self.instances[name]
                continue
            if cell is None:
                raise KeyError(f"{self.path}: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


# Random simulation

def bias_registers(simulator, netlists, biases):
    """Half the patterns with each named register or bus at one of its listed values."""
    patterns = WORDS * 64
    rng = np.random.default_rng(2)
    names = set()
    for netlist in netlists:
        names.update(netlist.instances)
    for item in biases:
        register, values = item.split("=", 1)
        values = np.array([int(value, 0) for value in values.split(",")], dtype=np.uint64)
        chosen = values[rng.integers(0, len(values), patterns)]
        biased = rng.random(patterns) < 0.5
        bits = {}
        for name in names:
            base = re.sub(r"\$_\w+$", "", name)
            match = re.fullmatch(re.escape(register) + r"(?:\[(\d+)\])?", base)
            if match:
                bits.setdefault(int(match.group(1) or 0), []).append(name)
        if not bits:
            raise ValueError(f"--bias {item}: no register of that name")
        for index, instances in bits.items():
            wanted = ((chosen >> np.uint64(index)) & np.uint64(1)).astype(bool)
            for instance in instances:
                free = np.unpackbits(simulator.variable("state:" + instance).view(np.uint8), bitorder="little").astype(bool)
                mixed = np.where(biased, wanted, free[:patterns])
                simulator.variables["state:" + instance] = np.packbits(mixed, bitorder="little").view(np.uint64)


class Simulator:
    """Signatures of every net, with named free variables shared between netlists."""

    def __init__(self, cells, seed=1):
        self.cells = cells
        self.random = np.random.default_rng(seed)
        self.variables = {}
        self.compiled = {}
        self.zero = np.zeros(WORDS, dtype=np.uint64)
        self.one = ~self.zero

    def variable(self, name):
        if name not in self.variables:
            self.variables[name] = self.random.integers(0, 2**64 - 1, WORDS, dtype=np.uint64, endpoint=True)
        return self.variables[name]

    def function(self, expression):
        if expression not in self.compiled:
            self.compiled[expression] = compile_function(expression)
        return self.compiled[expression]

    def evaluate(self, expression, values):
        names, code = self.function(expression)
        return eval(code, {}, {name: values[name] for name in names})

    def run(self, netlist, constants):
        cells = self.cells
        values = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                values[port] = constants[port] if port in constants else self.variable("port:" + port)
        order = deque()
        waiting = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            outputs = [pin for pin in pins if pin in cell.outputs]
            if not outputs:
                continue
            if cell.sequential or not all(cell.outputs[pin] for pin in outputs):
                for pin in outputs:
                    values[pins[pin]] = self.source(name, cell, pin, pins)
                continue
            inputs = [pins[pin] for pin in cell.inputs if pin in pins]
            waiting[name] = len(inputs)
        users = defaultdict(list)
        for name in waiting:
            master, pins = netlist.instances[name]
            for pin in cells[master].inputs:
                if pin in pins:
                    users[pins[pin]].append(name)
        ready = deque(name for name, count in waiting.items() if count == 0)
        for net in list(values):
            for name in users.get(net, []):
                waiting[name] -= 1
                if waiting[name] == 0:
                    ready.append(name)
        done = 0
        while ready:
            name = ready.popleft()
            done += 1
            master, pins = netlist.instances[name]
            cell = cells[master]
            inputs = {pin: values.get(pins.get(pin), self.zero) for pin in cell.inputs}
            for pin, function in cell.outputs.items():
                if pin not in pins:
                    continue
                net = pins[pin]
                values[net] = self.evaluate(function, inputs) if function.strip() not in ("0", "1") \
                    else (self.one if function.strip() == "1" else self.zero)
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            raise ValueError(f"{netlist.path}: {len(stuck)} cells in a loop or on undriven nets, e.g. {stuck[:3]}")
        return values

    def source(self, name, cell, pin, pins):
        """Output of a register, clock gate or macro: a free variable of the instance."""
        if cell.state is None:
            return self.variable(f"out:{name}/{pin}")
        stored = self.variable("state:" + name)
        first, second = cell.state
        inputs = {input_pin: self.zero for input_pin in cell.inputs}
        inputs["D"] = stored
        inputs[first] = self.evaluate(cell.next_state, inputs)
        inputs[second] = ~inputs[first]
        return self.evaluate(cell.outputs[pin], inputs)


def signature(value):
    return value.tobytes()


# Endpoints

def endpoints(netlist, cells, clock_too=False):
    """Inputs that end a combinational cone: (instance, pin) -> net, and output ports."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if not cell.sequential and all(cell.outputs.get(pin) for pin in cell.outputs):
            continue
        for pin in cell.inputs:
            if pin in pins and (clock_too or pin not in cell.clock_pins):
                points[(name, pin)] = pins[pin]
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points


def read_places(path):
    """Cell places of a DEF, by name without escapes."""
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        match = pattern.match(line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def main():
    global WORDS
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--start-synthesis", required=True, help="synthesis of the start release")
    parser.add_argument("--synthesis", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--start", required=True, help="routed netlist of the start release")
    parser.add_argument("--def", dest="def_path", help="the start layout, for the places of its cells")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1 in functional mode")
    parser.add_argument("--ignore-pin", action="append", default=[],
                        help="MASTER/PIN inputs that the layout adds (scan), not compared")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST: a hardened block, its pins from the netlist's ports")
    parser.add_argument("--whole-cones", action="store_true",
                        help="copy each cone back to registers and ports, reusing no gate of the start")
    parser.add_argument("--keep-off", action="append", default=[], metavar="PATTERN",
                        help="added registers that stay off the scan chains, as the layout keeps them")
    parser.add_argument("--bias", action="append", default=[], metavar="REGISTER=VALUE[,VALUE]",
                        help="a register or bus that holds one of the values in half the patterns, so that "
                             "functions that differ only in rare states are told apart")
    parser.add_argument("--replace", action="append", default=[], metavar="REGISTER",
                        help="a register of the patched synthesis that takes the place of the start's register "
                             "of the same name, of another kind, and drives its nets")
    parser.add_argument("--buffered-ports", action="store_true",
                        help="read an input port through the start layout's buffer of it, where it has one")
    parser.add_argument("--words", type=int, default=WORDS, help="random patterns, in 64s")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="patch, as Tcl lists")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    for item in args.block:
        name, path = item.split("=", 1)
        block = Netlist(path)
        cell = Cell(name)
        for port, direction in block.ports.items():
            if direction == "output":
                cell.outputs[port] = None
            else:
                cell.inputs.append(port)
        cell.clock_pins = {"clk"} & set(cell.inputs)
        cells[name] = cell
    start_synthesis = Netlist(args.start_synthesis)
    synthesis = Netlist(args.synthesis)
    start = Netlist(args.start)
    for netlist in (start_synthesis, synthesis, start):
        netlist.connect(cells)

    constants = {}
    WORDS = args.words
    simulator = Simulator(cells)
    bias_registers(simulator, [start_synthesis, synthesis, start], args.bias)

    # Registers that take another's place: the patched synthesis' register shares its state
    # with the start's register of the same name, so the logic that reads it compares equal
    replaced = {}
    for base in args.replace:
        def named(netlist):
            return [name for name in netlist.instances if re.sub(r"\$_\w+$", "", name) == base
                    and cells[netlist.instances[name][0]].state is not None]
        new = [name for name in named(synthesis) if name not in start.instances]
        old = [name for name in named(start) if name not in synthesis.instances]
        if len(new) != 1 or len(old) != 1 or old[0] not in start_synthesis.instances:
            raise ValueError(f"--replace {base}: needs one new register and one start register of that name")
        replaced[new[0]] = old[0]
        simulator.variables["state:" + new[0]] = simulator.variable("state:" + old[0])
    for item in args.constant:
        port, value = item.split("=")
        constants[port] = simulator.one if value == "1" else simulator.zero

    values_start_synthesis = simulator.run(start_synthesis, constants)
    values_synthesis = simulator.run(synthesis, constants)
    values_start = simulator.run(start, constants)

    # Endpoints whose function differs between the two syntheses
    old_points = endpoints(start_synthesis, cells)
    new_points = endpoints(synthesis, cells)
    changed = []
    for point, net in sorted(new_points.items()):
        old_net = old_points.get(point)
        if old_net is None:
            changed.append((point, "new"))
        elif signature(values_synthesis[net]) != signature(values_start_synthesis.get(old_net, simulator.zero)):
            changed.append((point, "differs"))
    removed_points = sorted(point for point in old_points if point not in new_points)

    # Nets of the start layout by function, either polarity
    by_signature = {}
    by_complement = {}
    for net, value in values_start.items():
        by_signature.setdefault(signature(value), []).append(net)
        by_complement.setdefault(signature(~value), []).append(net)

    # Outputs of registers, macros and ports: with --whole-cones only these, or buffered
    # copies of them, are taken from the start layout
    source_signatures = set()
    for net, (kind, pin) in start.driver.items():
        if kind == "port" or cells[start.instances[kind][0]].sequential \
                or not cells[start.instances[kind][0]].outputs.get(pin):
            source_signatures.add(signature(values_start[net]))

    new_cells = {}
    new_nets = []
    connections = []
    new_ports = []
    resolved = {}
    complements = []

    def net_name():
        name = f"{args.prefix}net_{len(new_nets)}"
        new_nets.append(name)
        return name

    def resolve(net):
        """A start-layout net equal to the patched synthesis' net, made if there is none."""
        if net in resolved:
            return resolved[net]
        value = values_synthesis[net]
        driver = synthesis.driver.get(net)
        if driver is None:
            raise ValueError(f"undriven net {net} in the patched synthesis")
        kind, pin = driver
        if kind == "port":
            buffered = [other for other in by_signature.get(signature(value), []) if other in start.driver
                        and start.driver[other][0] != "port"] if args.buffered_ports else []
            if buffered:
                resolved[net] = pick(buffered)
                return resolved[net]
            if net in start.ports:
                resolved[net] = net
                return net
            new_ports.append(net)
            resolved[net] = net
            return net
        master, pins = synthesis.instances[kind]
        cell = cells[master]
        if kind in start.instances and (cell.sequential or not cell.outputs[pin]):
            # A register's or macro's output: the register itself or a buffered copy of its output
            start_pins = start.instances[kind][1]
            start_master = start.instances[kind][0]
            candidates = [start_pins[output] for output in cells[start_master].outputs if output in start_pins]
            if any(signature(values_start[candidate]) == signature(value) for candidate in candidates):
                resolved[net] = pick(by_signature[signature(value)])
                return resolved[net]
        if not (cell.sequential or not cell.outputs[pin]):
            equal = by_signature.get(signature(value))
            if equal and (not args.whole_cones or signature(value) in source_signatures):
                resolved[net] = pick(equal)
                return resolved[net]
        if cell.sequential and kind in start.instances and kind not in new_cells:
            raise ValueError(f"{kind} exists in the start layout but none of its outputs matches {net}")
        # Copy the driving cell
        if kind not in new_cells:
            new_name = kind if cell.sequential else f"{args.prefix}{sum(1 for n, _ in new_cells.values() if n.startswith(args.prefix))}"
            new_cells[kind] = (new_name, master)
            outputs = {output: synth_net for output, synth_net in pins.items() if output in cell.outputs}
            for output, synth_net in outputs.items():
                old_pins = start.instances[replaced[kind]][1] if kind in replaced else {}
                name = old_pins[output] if output in old_pins else net_name()
                resolved[synth_net] = name
                connections.append((new_name, output, name))
            for input_pin in cell.inputs:
                if input_pin in pins and input_pin not in cell.clock_pins:
                    connections.append((new_name, input_pin, resolve(pins[input_pin])))
                elif input_pin in pins:
                    connections.append((new_name, input_pin, "clock:" + pins[input_pin]))
        return resolved[net]

    places = read_places(args.def_path) if args.def_path else {}
    target = [None]

    def distance(name):
        driver = start.driver.get(name, ("port",))[0]
        if target[0] is None or driver not in places:
            return 0
        x, y = places[driver]
        return abs(x - target[0][0]) + abs(y - target[0][1])

    def pick(nets):
        # A net that a cell drives rather than a port, the one nearest the endpoint that is being
        # rebuilt, then the shortest name
        return sorted(nets, key=lambda name: (start.driver.get(name, ("port",))[0] == "port", distance(name),
                                              len(name), name))[0]

    rewired = []
    for (name, pin), why in changed:
        net = new_points[(name, pin)]
        target[0] = places.get(name)
        rebuilt = resolve(net)
        if name == "port":
            rewired.append(("port", pin, rebuilt))
            continue
        if name in start.instances:
            rewired.append((name, pin, rebuilt))
        elif name not in new_cells:
            # A register that the patch adds, and that no rebuilt cone has reached yet
            master, pins = synthesis.instances.get(name, (None, {}))
            outputs = [pins[output] for output in cells[master].outputs if output in pins] if master in cells else []
            if not (master in cells and cells[master].state is not None and outputs):
                raise ValueError(f"endpoint {name}/{pin} is neither in the start layout nor copied")
            resolve(outputs[0])

    # Cells of the start layout that drive nothing once the endpoints are rewired
    loads = {net: list(users) for net, users in start.loads.items()}
    for name, pin, net in connections:
        if net in start.driver or net in start.ports:
            loads.setdefault(net, []).append((name, pin))
    for name, pin, target in rewired:
        loads.setdefault(target, []).append((name, pin))
    for name, pin, target in rewired:
        if name == "port":
            continue
        old = start.instances[name][1].get(pin)
        if old is not None:
            loads[old] = [user for user in loads.get(old, []) if user != (name, pin)]
    removed = []
    queue = deque()
    for new, old in replaced.items():
        if new not in new_cells:
            raise ValueError(f"--replace: {new} was not added")
        removed.append(old)
        master, pins = start.instances[old]
        for pin in cells[master].inputs:
            if pin in pins:
                loads[pins[pin]] = [user for user in loads.get(pins[pin], []) if user != (old, pin)]
                queue.append(pins[pin])
    for name, pin, target in rewired:
        old = start.instances[name][1].get(pin) if name != "port" else None
        if old is not None:
            queue.append(old)

    def drop_unread(net):
        if loads.get(net):
            return
        driver = start.driver.get(net)
        if driver is None or driver[0] == "port":
            return
        master, pins = start.instances[driver[0]]
        cell = cells[master]
        if cell.sequential or not all(cell.outputs.get(pin) for pin in cell.outputs):
            return
        outputs = [pins[pin] for pin in cell.outputs if pin in pins]
        if any(loads.get(output) for output in outputs):
            return
        if driver[0] in removed:
            return
        removed.append(driver[0])
        for pin in cell.inputs:
            if pin in pins:
                loads[pins[pin]] = [user for user in loads.get(pins[pin], []) if user != (driver[0], pin)]
                queue.append(pins[pin])

    # Registers that the patched synthesis no longer has go once nothing reads them
    gone_registers = sorted({name for name, _ in removed_points if name in start.instances
                             and cells[start.instances[name][0]].state is not None})
    while True:
        while queue:
            drop_unread(queue.popleft())
        idle = [name for name in gone_registers if name not in removed and not any(
            loads.get(start.instances[name][1][pin]) for pin in cells[start.instances[name][0]].outputs
            if pin in start.instances[name][1])]
        if not idle:
            break
        for name in idle:
            master, pins = start.instances[name]
            removed.append(name)
            for pin in cells[master].inputs:
                if pin in pins:
                    loads[pins[pin]] = [user for user in loads.get(pins[pin], []) if user != (name, pin)]
                    queue.append(pins[pin])

    # Scan neighbours: each added register goes on the chain beside the start register that
    # shares its clock in the patched synthesis and has the longest common name. A register kept
    # off the chains takes only its clock from that register.
    scan = []
    start_flops = {name for name, (master, _) in start.instances.items() if cells[master].state is not None}
    kept_off = []
    for original, (name, master) in sorted(new_cells.items()):
        cell = cells[master]
        if cell.state is None:
            continue
        clock = next(synthesis.instances[original][1][pin] for pin in cell.clock_pins)
        same_clock = [other for other in start_flops if other in synthesis.instances
                      and any(synthesis.instances[other][1].get(pin) == clock for pin in cell.clock_pins)]
        if not same_clock:
            raise ValueError(f"no start register shares the clock of {name}")

        def common(other):
            length = 0
            for a, b in zip(name, other):
                if a != b:
                    break
                length += 1
            return length
        neighbour = sorted(same_clock, key=lambda other: (-common(other), other))[0]
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keep_off):
            kept_off.append((name, neighbour))
        else:
            scan.append((name, neighbour))

    # Nets whose pins change: the new ones, the start's that gain a pin, and the start's that lose
    # one to a rewired pin or a removed cell
    changed_nets = set(new_nets)
    changed_nets.update(net for _, _, net in connections if not net.startswith("clock:"))
    changed_nets.update(net for _, _, net in rewired)
    for name, pin, _ in rewired:
        if name != "port" and start.instances[name][1].get(pin) is not None:
            changed_nets.add(start.instances[name][1][pin])
    for name in removed:
        changed_nets.update(start.instances[name][1].values())

    # Report and patch
    area_added = sum(cells[master].area for _, master in new_cells.values())
    area_removed = sum(cells[start.instances[name][0]].area for name in removed)
    with open(args.report, "w") as report:
        report.write(f"# Functional ECO patch: {args.synthesis} on {args.start}\n")
        report.write(f"# endpoints compared {len(new_points)}, changed {len(changed)}, "
                     f"gone {len(removed_points)}; random patterns {WORDS * 64}\n")
        report.write(f"cells_added {len(new_cells)} ({area_added:.3f} um2)\n")
        report.write(f"cells_removed {len(removed)} ({area_removed:.3f} um2)\n")
        report.write(f"endpoints_rewired {len(rewired)}\n")
        report.write(f"ports_added {len(new_ports)}\n")
        report.write(f"nets_changed {len(changed_nets)} (new, gaining a pin or losing one)\n")
        report.write("\n# Changed endpoints\n")
        for (name, pin), why in changed:
            report.write(f"{why} {name}/{pin}\n")
        for name, pin in removed_points:
            report.write(f"gone {name}/{pin}\n")
        report.write("\n# Cells added (patched synthesis name -> layout name, master)\n")
        for original, (name, master) in sorted(new_cells.items(), key=lambda item: item[1][0]):
            report.write(f"add {name} {master} from {original}\n")
        report.write("\n# Added registers and their scan neighbours\n")
        for name, neighbour in scan:
            report.write(f"scan {name} beside {neighbour}\n")
        for name, neighbour in kept_off:
            report.write(f"scan {name} kept off the chains, clocked as {neighbour}\n")
        report.write("\n# Cells removed\n")
        for name in removed:
            report.write(f"remove {name} {start.instances[name][0]}\n")

    def tcl(item):
        text = str(item)
        return "{" + text + "}" if re.search(r"[\s\[\]$\\{}]", text) or not text else text

    with open(args.out, "w") as patch:
        patch.write(f"# Generated by flow/lib/eco_patch.py from {args.synthesis} and {args.start}\n")
        patch.write("set eco_ports [list " + " ".join(tcl(port) for port in new_ports) + "]\n")
        patch.write("set eco_cells [list " + " ".join(
            "[list " + tcl(name) + " " + tcl(master) + "]" for name, master in new_cells.values()) + "]\n")
        patch.write("set eco_nets [list " + " ".join(tcl(net) for net in new_nets) + "]\n")
        patch.write("set eco_connections [list " + " ".join(
            "[list " + " ".join(tcl(part) for part in item) + "]" for item in connections) + "]\n")
        patch.write("set eco_rewired [list " + " ".join(
            "[list " + " ".join(tcl(part) for part in item) + "]" for item in rewired) + "]\n")
        patch.write("set eco_scan [list " + " ".join(
            "[list " + " ".join(tcl(part) for part in item) + "]" for item in scan) + "]\n")
        if kept_off:
            patch.write("set eco_clock_sources [list " + " ".join(
                "[list " + " ".join(tcl(part) for part in item) + "]" for item in kept_off) + "]\n")
        patch.write("set eco_removed [list " + " ".join(tcl(name) for name in removed) + "]\n")
    print(f"changed endpoints {len(changed)}, cells added {len(new_cells)}, removed {len(removed)}, "
          f"rewired {len(rewired)}, new ports {len(new_ports)}")


if __name__ == "__main__":
    sys.exit(main())
