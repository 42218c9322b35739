"""Scan chains of one level, traced through its connectivity.

A chain starts at scan_in[k] and passes buffers and inverters to the SI pin
of a scan flop, then from that flop's output to the next SI, and so on until
it reaches a scan_out port. Where it enters a hardened block, the block's own
summary gives the length, inversions and clock of the segment inside.
"""

import fnmatch
import re

SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
PORT_BIT = re.compile(r"^(?P<name>[^\[]+)\[(?P<index>\d+)\]$")


def bit_index(bit):
    match = PORT_BIT.match(bit)
    return int(match.group("index")) if match else 0


class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.flops = []
        self.inversions = 0
        self.clocks = set()
        self.blocks = []
        self.problems = []

    @property
    def length(self):
        return len(self.flops) + sum(length for _, _, length in self.blocks)

    @property
    def parity(self):
        return self.inversions % 2


class Summary:
    """What a level above needs to know of a level's chains."""

    def __init__(self, name):
        self.name = name
        self.chains = {}
        self.flops = []
        self.exempt = []
        self.exempt_counts = {}
        self.off_chain = []
        self.exempt_on_chain = []
        self.unused_segments = []
        self.problems = []

    def segment(self, port):
        chain = self.chains.get(port)
        if chain is None or chain.end is None:
            return None
        return chain


def scan_ports(design, prefix):
    ports = [bit for bit in design.port_order if PORT_BIT.match(bit)
             and PORT_BIT.match(bit).group("name") == prefix]
    return sorted(ports, key=bit_index)


def output_pins(design, instance):
    known = design.directions[design.instances[instance]]
    return [pin for pin in design.connections[instance] if known.get(pin) == "output"]


def trace_clock(design, net, cache, depth=0):
    """The port, or the description of the cell, that a clock net comes from."""
    if net in cache:
        return cache[net]
    drivers = design.drivers.get(net, [])
    if len(drivers) != 1:
        result = f"net {net} with {len(drivers)} drivers"
    elif depth > 200:
        result = f"net {net} in a loop"
    else:
        instance, pin = drivers[0]
        if instance == "":
            result = pin
        else:
            master = design.instances[instance]
            pins = design.connections[instance]
            if BUFFER.match(master) or INVERTER.match(master):
                result = trace_clock(design, pins.get("A"), cache, depth + 1)
            elif CLOCK_GATE.match(master):
                result = trace_clock(design, pins.get("CLK"), cache, depth + 1)
            else:
                result = f"cell {instance} ({master})"
    cache[net] = result
    return result


def forward(design, net, blocks):
    """Scan sinks reached from a net through buffers and inverters, with the
    inversions on the way: SI pins, scan_in pins of blocks and scan_out ports."""
    sinks = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            if instance == "":
                if pin.startswith("scan_out["):
                    sinks.append(("port", pin, pin, inversions))
                continue
            master = design.instances[instance]
            if BUFFER.match(master) or INVERTER.match(master):
                step = 1 if INVERTER.match(master) else 0
                for output in output_pins(design, instance):
                    stack.append((design.connections[instance][output], inversions + step))
            elif SCAN_FLOP.match(master) and pin == "SI":
                sinks.append(("flop", instance, pin, inversions))
            elif master in blocks and pin.startswith("scan_in["):
                sinks.append(("block", instance, pin, inversions))
    return sinks


def trace(design, blocks, exempt=None):
    """Summary of the chains of one level. blocks maps a hardened block's
    master to its own Summary, exempt a name pattern of the flops that stay
    off the chains to the number of them."""
    exempt = exempt or {}
    summary = Summary(design.name)
    summary.exempt_counts = {pattern: [0, count] for pattern, count in exempt.items()}
    clock_cache = {}
    visited = {}
    used_segments = {}

    for start in scan_ports(design, "scan_in"):
        chain = Chain(start)
        summary.chains[start] = chain
        net = design.ports[start][1]
        while True:
            sinks = forward(design, net, blocks)
            if not sinks:
                chain.problems.append(f"stops after {chain.length} flops: "
                                      f"net {net} reaches no SI pin or scan_out port")
                break
            if len(sinks) > 1:
                names = ", ".join(f"{sink[1]}" for sink in sinks[:4])
                chain.problems.append(f"forks after {chain.length} flops into {names}")
                break
            kind, name, pin, inversions = sinks[0]
            chain.inversions += inversions
            if kind == "port":
                chain.end = name
                break
            if kind == "flop":
                if name in visited:
                    chain.problems.append(f"meets {name} again, already on {visited[name]}")
                    break
                visited[name] = start
                chain.flops.append(name)
                master = design.instances[name]
                pins = design.connections[name]
                clock = trace_clock(design, pins.get("CLK"), clock_cache)
                chain.clocks.add(clock)
                outputs = [p for p in ("QN", "Q") if pins.get(p) is not None]
                if not outputs:
                    chain.problems.append(f"{name} ({master}) has no connected output")
                    break
                if outputs[0] == "QN":
                    chain.inversions += 1
                net = pins[outputs[0]]
                continue
            block = blocks[design.instances[name]]
            segment = block.segment(pin)
            key = (name, pin)
            if segment is None:
                chain.problems.append(f"enters {name} at {pin}, which has no complete chain inside")
                break
            if key in used_segments:
                chain.problems.append(f"enters {name} at {pin} again, already on {used_segments[key]}")
                break
            used_segments[key] = start
            chain.blocks.append((name, pin, segment.length))
            chain.inversions += segment.inversions
            pins = design.connections[name]
            for block_clock in segment.clocks:
                clock_net = pins.get(block_clock)
                if clock_net is None:
                    chain.clocks.add(f"{name}/{block_clock}")
                else:
                    chain.clocks.add(trace_clock(design, clock_net, clock_cache))
            net = pins.get(segment.end)
            if net is None:
                chain.problems.append(f"{name} leaves {segment.end} unconnected")
                break
        if chain.end is not None and bit_index(chain.end) != bit_index(start):
            chain.problems.append(f"ends at {chain.end}, not at scan_out[{bit_index(start)}]")
        if chain.end is not None and chain.length == 0:
            chain.problems.append("holds no flop")
        if len(chain.clocks) > 1:
            chain.problems.append("mixes clocks " + ", ".join(sorted(chain.clocks)))

    for instance, master in design.instances.items():
        if not FLOP.match(master):
            continue
        summary.flops.append(instance)
        matched = [pattern for pattern in exempt if fnmatch.fnmatchcase(instance, pattern)]
        for pattern in matched:
            summary.exempt_counts[pattern][0] += 1
        if matched:
            summary.exempt.append(instance)
            if instance in visited:
                summary.exempt_on_chain.append(instance)
        elif instance not in visited:
            summary.off_chain.append(instance)

    for instance, master in design.instances.items():
        if master not in blocks:
            continue
        for port, segment in blocks[master].chains.items():
            if segment.end is not None and (instance, port) not in used_segments:
                summary.unused_segments.append(f"{instance}/{port}")
    return summary


def chain_lines(summary, expected_count, expected_clocks=None, expected_route=None):
    """(passed, text) items for a report."""
    lines = []
    count = len(summary.chains)
    lines.append((count == expected_count,
                  f"scan chains: {count} (expected {expected_count})"))
    for start, chain in summary.chains.items():
        index = bit_index(start)
        clock = ", ".join(sorted(chain.clocks)) or "none"
        text = (f"chain {index}: {start} to {chain.end or 'nowhere'}, "
                f"{chain.length} flops, parity {chain.parity}, clock {clock}")
        problems = list(chain.problems)
        if expected_clocks is not None:
            wanted = expected_clocks(index)
            if chain.clocks != {wanted}:
                problems.append(f"clock should be {wanted}")
        if expected_route is not None:
            wanted = expected_route(index)
            route = [(name, bit_index(pin)) for name, pin, _ in chain.blocks]
            if wanted is not None and route != wanted:
                problems.append("runs through " + (", ".join(f"{n}/{c}" for n, c in route) or "no block")
                                + ", expected " + ", ".join(f"{n}/{c}" for n, c in wanted))
        if chain.blocks:
            text += f", {len(chain.blocks)} block segments"
        if problems:
            text += ": " + "; ".join(problems)
        lines.append((not problems, text))

    total = len(summary.flops) - len(summary.exempt)
    text = (f"flops on chains: {total - len(summary.off_chain)} of {total}"
            f" ({len(summary.exempt)} listed flops left out)")
    if summary.off_chain:
        text += "; off chain: " + ", ".join(summary.off_chain[:5])
        if len(summary.off_chain) > 5:
            text += f" and {len(summary.off_chain) - 5} more"
    lines.append((not summary.off_chain, text))
    for pattern, (found, expected) in summary.exempt_counts.items():
        lines.append((found == expected, f"listed flops off the chains {pattern}: {found} (expected {expected})"))
    text = f"listed flops on a chain: {len(summary.exempt_on_chain)}"
    if summary.exempt_on_chain:
        text += " (" + ", ".join(summary.exempt_on_chain[:5]) + ")"
    lines.append((not summary.exempt_on_chain, text))
    if summary.unused_segments:
        lines.append((False, "block chains that no chain here passes: "
                      + ", ".join(summary.unused_segments[:8])))
    return lines
