"""Small placed layouts of both levels, written as DEF, for the checks' own tests.

They are far smaller than the real blocks but keep the real port names, the
macro master and the floorplan rules, so that each can be broken in one way.
"""

DBU = 1000
SITE = 0.054
ROW = 0.27
MARGIN = 1.08
MACRO = "fakeram7_128x64"
MACRO_SIZE = (16.72, 21.6)
HALO = 1.08
FILL_MASTER = "FAx1_ASAP7_75t_R"
FILL_SIZE = (0.756, 0.27)
ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def dbu(value):
    return int(round(value * DBU))


class Layout:
    def __init__(self, name, width, height):
        self.name = name
        self.width = width
        self.height = height
        self.pins = []
        self.components = []
        self.nets = {}
        self.rows = []
        self.special = []

    def pin(self, name, direction, edge, position, layer="M5"):
        self.pins.append((name, direction, edge, position, layer))
        self.connect(name, "PIN", name)

    def component(self, name, master, x, y, orient="R0", status="PLACED", halo=None):
        self.components.append((name, master, x, y, orient, status, halo))

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def row(self, x0, x1, y):
        sites = int(round((x1 - x0) / SITE))
        if sites > 0:
            self.rows.append((x0, y, sites))

    def stripe(self, net, use, layer, box):
        self.special.append((net, use, layer, box))

    def escaped(self, name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def def_text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
                 f"UNITS DISTANCE MICRONS {DBU} ;",
                 f"DIEAREA ( 0 0 ) ( {dbu(self.width)} {dbu(self.height)} ) ;"]
        for index, (x, y, sites) in enumerate(self.rows):
            orient = "N" if round(y / ROW) % 2 == 0 else "FS"
            lines.append(f"ROW ROW_{index} asap7sc7p5t {dbu(x)} {dbu(y)} {orient} DO {sites} BY 1 "
                         f"STEP {dbu(SITE)} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, master, x, y, orient, status, halo in self.components:
            line = f"- {self.escaped(name)} {master} + {status} ( {dbu(x)} {dbu(y)} ) {ORIENT[orient]}"
            if halo:
                line += f" + HALO {dbu(halo)} {dbu(halo)} {dbu(halo)} {dbu(halo)}"
            lines.append(line + " ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        for name, direction, edge, position, layer in self.pins:
            if edge == "south":
                place, orient = (position, 0.0), "N"
            else:
                place, orient = (position, self.height), "S"
            lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"  + LAYER {layer} ( -12 0 ) ( 12 100 ) + PLACED ( {dbu(place[0])} {dbu(place[1])} ) {orient} ;")
        lines.append("END PINS")
        if self.special:
            nets = {}
            for net, use, layer, box in self.special:
                nets.setdefault((net, use), []).append((layer, box))
            lines.append(f"SPECIALNETS {len(nets)} ;")
            for (net, use), wires in nets.items():
                lines.append(f"- {net} ( * {net} ) + USE {use}")
                for position, (layer, (x0, y0, x1, y1)) in enumerate(wires):
                    word = "+ ROUTED" if position == 0 else "  NEW"
                    width = dbu(min(x1 - x0, y1 - y0))
                    if x1 - x0 >= y1 - y0:
                        y = dbu((y0 + y1) / 2)
                        points = f"( {dbu(x0)} {y} ) ( {dbu(x1)} * )"
                    else:
                        x = dbu((x0 + x1) / 2)
                        points = f"( {x} {dbu(y0)} ) ( * {dbu(y1)} )"
                    lines.append(f"  {word} {layer} {width} + SHAPE STRIPE {points}")
                lines[-1] += " ;"
            lines.append("END SPECIALNETS")
        lines.append(f"NETS {len(self.nets)} ;")
        for net, members in self.nets.items():
            text = " ".join(f"( {'PIN' if instance == 'PIN' else self.escaped(instance)} {pin} )"
                            for instance, pin in members)
            lines.append(f"- {net} {text} ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"

    def verilog_text(self, ports):
        """Instances only, for the cell area of the synthesized netlist."""
        lines = [f"module {self.name}({', '.join(name for name, _ in ports)});"]
        for name, direction in ports:
            lines.append(f"  {direction} {name};")
        for name, master, *_ in self.components:
            if not master.startswith("TAPCELL"):
                lines.append(f"  {master} \\{name}  ();")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


# Partition

PARTITION_WIDTH = 40.5
PARTITION_HEIGHT = 60.48
SOUTH_PITCH = 0.072
NORTH_PITCH = 0.084


def partition_ports():
    """(name, direction, edge) of every port bit of the partition."""
    south = []
    for lane in range(32):
        for bus, direction in (("rd_data", "INPUT"), ("wb_data", "OUTPUT")):
            for bit in range(8):
                south.append((f"{bus}[{8 * lane + bit}]", direction, "south"))
    north = [(f"ro_data[{bit}]", "OUTPUT", "north") for bit in range(256)]
    north += [(f"bc_wr_data[{bit}]", "INPUT", "north") for bit in range(128)]
    scalars = ["bc_op_valid", "bc_op[0]", "bc_op[1]", "bc_close", "bc_close_prev", "bc_wr_valid",
               "bc_wr_half", "bc_ro_acc", "bc_ro_slice[0]", "bc_ro_slice[1]", "sel_wr", "sel_ro",
               "clk", "rst_n", "scan_en"]
    scalars += [f"bc_row[{bit}]" for bit in range(6)] + [f"bc_shift[{bit}]" for bit in range(5)]
    north += [(name, "INPUT", "north") for name in scalars]
    north += [(f"scan_in[{chain}]", "INPUT", "north") for chain in range(4)]
    north += [(f"scan_out[{chain}]", "OUTPUT", "north") for chain in range(4)]
    return south, north


def pin_positions():
    south, north = partition_ports()
    positions = {}
    for index, (name, _, _) in enumerate(south):
        positions[name] = MARGIN + 0.5 + index * SOUTH_PITCH
    for index, (name, _, _) in enumerate(north):
        positions[name] = MARGIN + 0.5 + index * NORTH_PITCH
    return positions


def partition_layout(flip_macro=False, move_pin=False, swap_lanes=False, break_chain=False,
                     slvt_heavy=False, low_macro=False, no_keepout=False):
    layout = Layout("pim_bank_pair", PARTITION_WIDTH, PARTITION_HEIGHT)
    core = (MARGIN, MARGIN, PARTITION_WIDTH - MARGIN, PARTITION_HEIGHT - MARGIN)

    # Pins
    south, north = partition_ports()
    positions = pin_positions()
    if swap_lanes:
        positions["rd_data[8]"], positions["rd_data[16]"] = positions["rd_data[16]"], positions["rd_data[8]"]
    for name, direction, edge in south + north:
        if move_pin and name == "wb_data[9]":
            edge = "north"
        layout.pin(name, direction, edge, positions[name])

    # Macros at the north end, west pair mirrored
    width, height = MACRO_SIZE
    top = core[3] - (height if low_macro else 0)
    west_x, east_x = core[0], core[2] - width
    stacks = [("gen_macro[0]", west_x, top - 2 * height, "MY"), ("gen_macro[1]", west_x, top - height, "MY"),
              ("gen_macro[2]", east_x, top - height, "R0"), ("gen_macro[3]", east_x, top - 2 * height, "R0")]
    for name, x, y, orient in stacks:
        if flip_macro and name == "gen_macro[1]":
            orient = "R0"
        halo = None if no_keepout else HALO
        layout.component(f"u_operand_buffer.{name}.u_ram.u_macro", MACRO, x, y, orient, "FIXED", halo)

    # Rows, cut around the macros
    band = top - 2 * height - (0 if no_keepout else HALO)
    y = core[1]
    while y + ROW <= core[3] + 1e-9:
        if y + ROW > band:
            inner = 0 if no_keepout else HALO
            x0 = round((west_x + width + inner - core[0]) / SITE + 0.4999) * SITE + core[0]
            x1 = round((east_x - inner - core[0]) / SITE - 0.4999) * SITE + core[0]
            layout.row(x0, x1, y)
        else:
            layout.row(core[0], core[2], y)
        y = round(y + ROW, 6)

    # Scan chains of a few flops each, through buffers and one inverter
    layout.component("u_gate.u_icg", "ICGx1_ASAP7_75t_R", 20.0, 2.0)
    layout.connect("clk", "u_gate.u_icg", "CLK")
    layout.connect("scan_en", "u_gate.u_icg", "SE")
    layout.connect("bc_op_valid", "u_gate.u_icg", "ENA")
    layout.connect("gated_clk", "u_gate.u_icg", "GCLK")
    flop = 0
    for chain, count in enumerate((3, 4, 2, 5)):
        source = f"scan_in[{chain}]"
        for position in range(count):
            name = f"gen_lane[{flop}].u_lane.value_reg"
            x = MARGIN + 1.0 + flop * 1.5
            layout.component(name, "SDFHx1_ASAP7_75t_R", x, MARGIN + 2 * ROW)
            layout.connect("gated_clk" if position % 2 else "clk", name, "CLK")
            layout.connect("scan_en", name, "SE")
            layout.connect(f"rd_data[{flop}]", name, "D")
            if not (break_chain and chain == 2 and position == 1):
                layout.connect(source, name, "SI")
            layout.connect(f"q_{flop}", name, "QN")
            link = f"gen_lane[{flop}].scan_link"
            master = "INVx1_ASAP7_75t_R" if position == 1 else "BUFx2_ASAP7_75t_R"
            layout.component(link, master, x, MARGIN + 3 * ROW)
            layout.connect(f"q_{flop}", link, "A")
            layout.connect(f"s_{flop}", link, "Y")
            source = f"s_{flop}"
            flop += 1
        layout.connect(source, "PIN", f"scan_out[{chain}]")
    merge_port_nets(layout)

    # Logic for the start utilization
    free = (core[2] - core[0]) * (core[3] - core[1]) - 4 * width * height
    cells = int(round(0.52 * free / (FILL_SIZE[0] * FILL_SIZE[1]))) - 20
    per_row = int((core[2] - core[0] - 2.0) // FILL_SIZE[0])
    for index in range(cells):
        master = FILL_MASTER.replace("_R", "_SL") if slvt_heavy and index % 2 else FILL_MASTER
        x = core[0] + 1.0 + (index % per_row) * FILL_SIZE[0]
        y = core[1] + (6 + index // per_row) * ROW
        layout.component(f"u_logic.cell_{index}", master, x, y)
    return layout


def merge_port_nets(layout):
    """Join each net that was connected to a port into the port's own net."""
    for net, members in list(layout.nets.items()):
        ports = [pin for instance, pin in members if instance == "PIN" and pin != net]
        if not ports:
            continue
        moved = layout.nets.pop(net)
        layout.nets[ports[0]].extend(member for member in moved if member != ("PIN", ports[0]))


def partition_netlist_ports():
    south, north = partition_ports()
    buses = {}
    for name, direction, _ in south + north:
        base = name.split("[")[0]
        buses[base] = "input" if direction == "INPUT" else "output"
    return list(buses.items())


def partition_lef():
    """An abstract of the case partition, with its pins where its DEF puts them."""
    south, north = partition_ports()
    positions = pin_positions()
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO pim_bank_pair",
             "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {PARTITION_WIDTH} BY {PARTITION_HEIGHT} ;",
             "  SYMMETRY X Y ;"]
    for name, direction, edge in south + north:
        x = positions[name]
        y0, y1 = (0.0, 0.1) if edge == "south" else (PARTITION_HEIGHT - 0.1, PARTITION_HEIGHT)
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M5 ;", f"        RECT {x - 0.012:.3f} {y0:.3f} {x + 0.012:.3f} {y1:.3f} ;",
                  "    END", f"  END {name}"]
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {supply}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  "      LAYER M6 ;", f"        RECT 1.0 {'10.0' if use == 'POWER' else '20.0'} 39.0 "
                  f"{'10.5' if use == 'POWER' else '20.5'} ;", "    END", f"  END {supply}"]
    lines += ["END pim_bank_pair", "END LIBRARY"]
    return "\n".join(lines) + "\n"


# Top

CHANNEL = 10.0
SPINE = 30.0
SIDE = 5.0
SOUTH = 6.0
STRIP = 24.0


def top_layout(swap_partitions=False, mirror_partition=False, wide_channel=False, stray_bank_pin=False,
               stray_bus_pin=False, signal_on_m8=False, reorder_chain=False, no_m9=False):
    height = SOUTH + PARTITION_HEIGHT + STRIP
    width = 2 * SIDE + 8 * PARTITION_WIDTH + 6 * CHANNEL + SPINE + (3.0 if wide_channel else 0.0)
    layout = Layout("pim_channel", width, height)

    # Partitions
    origins = []
    x = SIDE
    for index in range(8):
        origins.append(x)
        x += PARTITION_WIDTH
        if index == 3:
            x += SPINE
        elif index == 0 and wide_channel:
            x += CHANNEL + 3.0
        else:
            x += CHANNEL
    placement = list(range(8))
    if swap_partitions:
        placement[5], placement[6] = placement[6], placement[5]
    for index in range(8):
        orient = "MX" if mirror_partition and index == 2 else "R0"
        layout.component(f"gen_pair[{index}].u_pair", "pim_bank_pair", origins[placement[index]], SOUTH,
                         orient, "FIXED")

    # Rows in the spine only
    spine_west = origins[3] + PARTITION_WIDTH
    y = SOUTH
    while y + ROW <= SOUTH + PARTITION_HEIGHT:
        layout.row(round(spine_west + 1.08, 3), round(spine_west + SPINE - 1.08, 3), y)
        y = round(y + ROW, 6)

    # South pins under their partitions, bus and command pins under the spine
    positions = pin_positions()
    for pair in range(8):
        for lane in range(32):
            for bus, direction in (("rd_data", "INPUT"), ("wb_data", "OUTPUT")):
                for bit in range(8):
                    local = f"{bus}[{8 * lane + bit}]"
                    name = f"bank_{bus}[{256 * pair + 8 * lane + bit}]"
                    x = origins[placement[pair]] + positions[local]
                    if stray_bank_pin and name == "bank_rd_data[300]":
                        x = origins[placement[2]] + positions[local]
                    layout.pin(name, direction, "south", x)
                    layout.connect(name, f"gen_pair[{pair}].u_pair", local)
    central = [("gdb_wr_valid", "INPUT"), ("gdb_rd_valid", "OUTPUT"), ("cmd_step", "INPUT"),
               ("cmd_mrw_valid", "INPUT")]
    central += [(f"gdb_rd_data[{bit}]", "OUTPUT") for bit in range(16)]
    for index, (name, direction) in enumerate(central):
        x = spine_west + 2.0 + index * 0.5
        if stray_bus_pin and name == "cmd_step":
            x = origins[2] + 5.0
        layout.pin(name, direction, "south", x)

    # North pins
    north = [("clk", "INPUT"), ("ring_clk", "INPUT"), ("rst_n", "INPUT"), ("ring_rst_n", "INPUT"),
             ("scan_en", "INPUT"), ("ring_in_valid", "INPUT"), ("ring_out_valid", "OUTPUT")]
    north += [(f"scan_in[{chain}]", "INPUT") for chain in range(11)]
    north += [(f"scan_out[{chain}]", "OUTPUT") for chain in range(11)]
    for index, (name, direction) in enumerate(north):
        layout.pin(name, direction, "north", spine_west + 2.0 + index * 0.5)

    # Partition chains, threaded west to east within each half
    for pair in range(8):
        layout.connect("clk", f"gen_pair[{pair}].u_pair", "clk")
        layout.connect("scan_en", f"gen_pair[{pair}].u_pair", "scan_en")
    for half in (0, 1):
        order = list(range(4 * half, 4 * half + 4))
        if reorder_chain and half == 1:
            order[1], order[2] = order[2], order[1]
        for chain in range(4):
            net = f"scan_in[{4 * half + chain}]"
            for pair in order:
                layout.connect(net, f"gen_pair[{pair}].u_pair", f"scan_in[{chain}]")
                net = f"link_{pair}_{chain}"
                layout.connect(net, f"gen_pair[{pair}].u_pair", f"scan_out[{chain}]")
            layout.connect(net, "PIN", f"scan_out[{4 * half + chain}]")

    # The top's own chains and synchronizers in the spine
    cell_x = spine_west + 2.0
    own = {8: ("clk", 2), 9: ("clk", 3), 10: ("ring_clk", 2)}
    flop = 0
    for chain, (clock, count) in own.items():
        net = f"scan_in[{chain}]"
        for position in range(count):
            name = f"u_sequencer.state_reg[{flop}]"
            layout.component(name, "SDFHx1_ASAP7_75t_R", cell_x + flop * 1.62, SOUTH + 10 * ROW)
            layout.connect(clock, name, "CLK")
            layout.connect("scan_en", name, "SE")
            layout.connect(net, name, "SI")
            net = f"state_q_{flop}"
            layout.connect(net, name, "QN")
            flop += 1
        layout.connect(net, "PIN", f"scan_out[{chain}]")
    synchronizers = [("u_core_reset_sync.meta$_DFF_PN0_", "clk"), ("u_core_reset_sync.rst_n_out$_DFF_PN0_", "clk"),
                     ("u_ring_reset_sync.meta$_DFF_PN0_", "ring_clk"),
                     ("u_ring_reset_sync.rst_n_out$_DFF_PN0_", "ring_clk"),
                     ("u_ring_core_reset_sync.meta$_DFF_PN0_", "ring_clk"),
                     ("u_ring_core_reset_sync.rst_n_out$_DFF_PN0_", "ring_clk")]
    for index, (name, clock) in enumerate(synchronizers):
        layout.component(name, "DFFASRHQNx1_ASAP7_75t_R", cell_x + 1.62 * index, SOUTH + 20 * ROW)
        layout.connect(clock, name, "CLK")
        layout.connect("ring_rst_n" if "u_ring_reset" in name else "rst_n", name, "RESETN")
    for index, (name, clock) in enumerate([("u_ring_stop.u_ack_sync.meta$_DFF_P_", "ring_clk"),
                                           ("u_ring_target.u_req_sync.meta$_DFF_P_", "clk")]):
        layout.component(name, "DFFHQNx1_ASAP7_75t_R", cell_x + 1.62 * index, SOUTH + 22 * ROW)
        layout.connect(clock, name, "CLK")
    merge_port_nets(layout)

    # Supply straps on M8 and M9
    for index in range(4):
        y = 10.0 + index * 20.0
        layout.stripe("VDD" if index % 2 == 0 else "VSS", "POWER" if index % 2 == 0 else "GROUND",
                      "M8", (0.0, y, width, y + 1.6))
    if not no_m9:
        for index in range(8):
            x = 20.0 + index * 50.0
            layout.stripe("VDD" if index % 2 == 0 else "VSS", "POWER" if index % 2 == 0 else "GROUND",
                          "M9", (x, 0.0, x + 1.6, height))
    if signal_on_m8:
        layout.stripe("rst_n", "SIGNAL", "M8", (0.0, 50.0, width, 50.4))
    return layout
