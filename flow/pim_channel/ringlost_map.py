# Release 1.2's patch mapped onto the gate types of the top's spare groups
#
# The patch from flow/lib/eco_patch.py rebuilds the whole ring read mux of bits 1 and 7 with
# complex gates. Here the same endpoints are written with the spare groups' NAND2, NOR2, INV and
# AOI22 alone, on nets that the 1.1 layout already has. flow/lib/eco_spare_map.py finds those
# nets by function, checks the patched layout netlist against the patched synthesis at every
# register, and assigns the gates to spare cells.
#
# Held ring fields reach the core under a one-period bound, and the register map's decodes of
# the ring address use up to 580 ps of it. A meeting is therefore found by comparing the two
# addresses from the held address register's own bits, and the decodes are used only where
# their slack allows (INSTR_BYTE, and the read mux). The layout has no net of the command
# port's address bit 1 below M6, so bits 1 and 0 are compared through its two-bit decodes.
#
# Signals of the 1.1 layout, as functions of registers (RTL values). A bus compare is
# eq(REGISTER, WIDTH, VALUE, low=FIRST_BIT).
ATOMS = {
    "mrw_a2_tap": "bit('u_command_port.mrw_addr', 2)",
    "mrw_a3_tap": "bit('u_command_port.mrw_addr', 3)",
    "mrw_top0": "eq('u_command_port.mrw_addr', 7, 0, low=4)",
    "mrw_low00": "reg('u_command_port.mrw_valid') & eq('u_command_port.mrw_addr', 2, 0)",
    "mrw_low11": "reg('u_command_port.mrw_valid') & eq('u_command_port.mrw_addr', 2, 3)",
    "mrw_low01": "eq('u_command_port.mrw_addr', 7, 0, low=4) & eq('u_command_port.mrw_addr', 2, 1)",
    "mrw_low10_n": "~(eq('u_command_port.mrw_addr', 7, 0, low=4) & eq('u_command_port.mrw_addr', 2, 2))",
    "mrw_valid": "reg('u_command_port.mrw_valid')",
    "mrw_hit10": "reg('u_command_port.mrw_valid') & eq('u_command_port.mrw_addr', 7, 10)",
    "mrw_hit0": "reg('u_command_port.mrw_valid') & eq('u_command_port.mrw_addr', 7, 0)",
    "mrw_hit1": "reg('u_command_port.mrw_valid') & eq('u_command_port.mrw_addr', 7, 1)",
    "mrw_data7_n": "~reg('u_command_port.mrw_data[7]')",
    "ring_a0": "bit('u_ring_stop.held_addr', 0)",
    "ring_a0_n": "~bit('u_ring_stop.held_addr', 0)",
    "ring_a1_n": "~bit('u_ring_stop.held_addr', 1)",
    "ring_a2_tap": "~bit('u_ring_stop.held_addr', 2)",
    "ring_a3_tap": "bit('u_ring_stop.held_addr', 3)",
    "ring_top0": "eq('u_ring_stop.held_addr', 7, 0, low=4)",
    "ring_low0": "eq('u_ring_stop.held_addr', 2, 0)",
    "ring_addr1_n": "~eq('u_ring_stop.held_addr', 7, 1)",
    "ring_addr5_n": "~eq('u_ring_stop.held_addr', 7, 5)",
    "ring_addr7": "eq('u_ring_stop.held_addr', 7, 7)",
    "ring_addr11": "eq('u_ring_stop.held_addr', 7, 11)",
    "ring_data7": "reg('u_ring_stop.held_data[7]')",
    "ring_write": "reg('u_ring_target.u_req_sync.q') & ~reg('u_ring_target.ack') & reg('u_ring_stop.held_write')",
    "ring_err_write": "reg('u_ring_target.u_req_sync.q') & ~reg('u_ring_target.ack') & reg('u_ring_stop.held_write') & eq('u_ring_stop.held_addr', 7, 1)",
    "idle": "~reg('u_sequencer.state[0]') & ~reg('u_sequencer.state[1]')",
    "idle_n": "reg('u_sequencer.state[0]') | reg('u_sequencer.state[1]')",
    "fourth_byte": "reg('u_instr_buffer.byte_count[0]') & reg('u_instr_buffer.byte_count[1]')",
    "core_running": "reg('core_rst_n')",
    "loop0_count1_n": "~reg('u_register_file.loop_count[1]')",
    "loop1_count7_n": "~reg('u_register_file.loop_count[15]')",
}

# The register: a spare scan flop, named by its place in the patched synthesis. Its output net
# takes the register's name and carries its value, so the flop, which has only QN, stores the
# value inverted and takes the inverted next state.
FLOP = "u_register_file.ring_lost$_DFF_P_"
FLOP_OUTPUT = "lost_q"
FLOP_INPUT = "lost_next_n"
FLOP_INVERTED = True

# Pins of the 1.1 layout that the patch takes over: the read mux term of LOOP1_COUNT bit 7 gains
# ERR bit 7, and that of LOOP0_COUNT bit 1 gains FEATURES bit 1, in the OA332 group that the
# enable already gates, off the mux's slowest input
REWIRE = [
    ("relu_eco_19", "B2", "read7_term_n"),
    ("relu_eco_19", "B3", "read7_term_n"),
    ("_08346_", "B2", "read1_term_n"),
    ("_08346_", "B3", "read1_term_n"),
]

# Gates: name, type, output, inputs in pin order. Address bits that the register map's decodes
# read are tapped once and inverted by a spare inverter, so that the decodes see little new load.
GATES = [
    # the two addresses equal: bits 1 and 0 by the four values, bits 3 and 2 bit by bit
    ("ring_a1", "INV", "ring_a1", ["ring_a1_n"]),
    ("ring_low11", "NOR2", "ring_low11", ["ring_a0_n", "ring_a1_n"]),
    ("ring_low01", "NOR2", "ring_low01", ["ring_a0_n", "ring_a1"]),
    ("ring_low10", "NOR2", "ring_low10", ["ring_a0", "ring_a1_n"]),
    ("mrw_low10", "INV", "mrw_low10", ["mrw_low10_n"]),
    ("same_a", "AOI22", "same_a_n", ["mrw_low00", "ring_low0", "mrw_low11", "ring_low11"]),
    ("same_b", "AOI22", "same_b_n", ["mrw_low01", "ring_low01", "mrw_low10", "ring_low10"]),
    ("same_low", "NAND2", "same_low", ["same_a_n", "same_b_n"]),
    ("ring_a2", "INV", "ring_a2", ["ring_a2_tap"]),
    ("ring_a2_n", "INV", "ring_a2_n", ["ring_a2"]),
    ("ring_a3_n", "INV", "ring_a3_n", ["ring_a3_tap"]),
    ("ring_a3", "INV", "ring_a3", ["ring_a3_n"]),
    ("mrw_a2_n", "INV", "mrw_a2_n", ["mrw_a2_tap"]),
    ("mrw_a2", "INV", "mrw_a2", ["mrw_a2_n"]),
    ("mrw_a3_n", "INV", "mrw_a3_n", ["mrw_a3_tap"]),
    ("mrw_a3", "INV", "mrw_a3", ["mrw_a3_n"]),
    ("differ2", "AOI22", "differ2", ["mrw_a2", "ring_a2", "mrw_a2_n", "ring_a2_n"]),
    ("differ3", "AOI22", "differ3", ["mrw_a3", "ring_a3", "mrw_a3_n", "ring_a3_n"]),
    ("same_high", "NOR2", "same_high", ["differ2", "differ3"]),
    # both writes valid, a mapped register (0x00 to 0x0B, judged on the ring's early address
    # bits), and CTRL, ERR or IDLE
    ("ring_below12", "NAND2", "ring_below12", ["ring_a3", "ring_a2"]),
    ("ring_mapped_n", "NAND2", "ring_mapped_n", ["ring_top0", "ring_below12"]),
    ("writes_n", "NAND2", "writes_n", ["ring_write", "mrw_valid"]),
    ("writes", "NOR2", "writes", ["writes_n", "ring_mapped_n"]),
    ("first2_n", "NOR2", "first2_n", ["mrw_hit0", "mrw_hit1"]),
    ("allowed", "NAND2", "allowed", ["idle_n", "first2_n"]),
    ("mrw_ok_n", "NAND2", "mrw_ok_n", ["mrw_top0", "allowed"]),
    ("high_ok_n", "NAND2", "high_ok_n", ["same_high", "writes"]),
    ("qualified", "NOR2", "qualified", ["high_ok_n", "mrw_ok_n"]),
    ("meeting_n", "NAND2", "meeting_n", ["same_low", "qualified"]),
    # a ring byte that is not the fourth, lost to a pointer write, in IDLE
    ("fourth_n", "INV", "fourth_n", ["fourth_byte"]),
    ("pointer_n", "NAND2", "pointer_n", ["mrw_hit10", "fourth_n"]),
    ("idle_write_n", "NAND2", "idle_write_n", ["ring_write", "idle"]),
    ("pointer", "NOR2", "pointer", ["pointer_n", "idle_write_n"]),
    ("byte_lost_n", "NAND2", "byte_lost_n", ["ring_addr11", "pointer"]),
    ("byte_lost", "INV", "byte_lost", ["byte_lost_n"]),
    # the bit holds until a write of one clears it
    ("data7", "INV", "mrw_data7", ["mrw_data7_n"]),
    ("clear_n", "AOI22", "clear_n", ["mrw_hit1", "mrw_data7", "ring_err_write", "ring_data7"]),
    ("rest_n", "AOI22", "rest_n", ["lost_q", "clear_n", "byte_lost", "byte_lost"]),
    # a meeting wins over a clear, a core reset over both
    ("lost_any", "NAND2", "lost_any", ["meeting_n", "rest_n"]),
    ("next_n", "NAND2", "lost_next_n", ["core_running", "lost_any"]),
    # ring read of ERR bit 7, beside LOOP1_COUNT bit 7 (address 7), in one gate on the decode's path
    ("count7", "INV", "loop1_count7", ["loop1_count7_n"]),
    ("addr1", "INV", "ring_addr1", ["ring_addr1_n"]),
    ("read7_term_n", "AOI22", "read7_term_n", ["ring_addr7", "loop1_count7", "ring_addr1", "lost_q"]),
    # ring read of FEATURES bit 1 (address 0x0C), beside LOOP0_COUNT bit 1 (address 5)
    ("read1_count", "NOR2", "read1_count", ["ring_addr5_n", "loop0_count1_n"]),
    ("addr12_high_n", "NAND2", "addr12_high_n", ["ring_top0", "ring_a3"]),
    ("addr12_low_n", "NAND2", "addr12_low_n", ["ring_a2", "ring_low0"]),
    ("addr12", "NOR2", "addr12", ["addr12_high_n", "addr12_low_n"]),
    ("read1_term_n", "NOR2", "read1_term_n", ["read1_count", "addr12"]),
]
