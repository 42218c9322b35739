"""Small stitched netlists with the port names of both levels, for the checks' own tests."""

PARTITION_CHAIN_FLOPS = (3, 4, 2, 5)


def partition_netlist(break_chain=False, loose_flop=False, stopped_gate=False):
    gate = "1'b0" if stopped_gate else "scan_en"
    enable = "1'b0" if stopped_gate else "data_in"
    lines = ["module pim_bank_pair(clk, rst_n, scan_en, scan_in, scan_out, data_in, data_out);",
             "  input clk;", "  input rst_n;", "  input scan_en;",
             "  input [3:0] scan_in;", "  output [3:0] scan_out;",
             "  input data_in;", "  output data_out;",
             "  wire gated_clk;", "  wire [31:0] q;", "  wire [31:0] d;", "  wire [31:0] s;",
             f"  ICGx1_ASAP7_75t_R \\u_gate.u_icg  (.CLK(clk), .ENA({enable}), .SE({gate}), .GCLK(gated_clk));",
             "  TAPCELL_WITH_FILLER_ASAP7_75t_R tap_0 ();"]
    flop = 0
    for chain, count in enumerate(PARTITION_CHAIN_FLOPS):
        source = f"scan_in[{chain}]"
        for position in range(count):
            clock = "gated_clk" if position % 2 else "clk"
            master = "SDFHx1_ASAP7_75t_SL" if flop % 3 == 0 else "SDFHx1_ASAP7_75t_R"
            lines.append(f"  NAND2xp5_ASAP7_75t_R \\gen_lane[{flop}].u_logic  "
                         f"(.A(data_in), .B(rst_n), .Y(d[{flop}]));")
            lines.append(f"  {master} \\gen_lane[{flop}].u_lane.value_reg  "
                         f"(.CLK({clock}), .D(d[{flop}]), .SE(scan_en), .SI({source}), .QN(q[{flop}]));")
            if position % 2:
                lines.append(f"  INVx1_ASAP7_75t_L \\scan_inv_{flop}  (.A(q[{flop}]), .Y(s[{flop}]));")
            else:
                lines.append(f"  BUFx2_ASAP7_75t_R \\scan_buf_{flop}  (.A(q[{flop}]), .Y(s[{flop}]));")
            source = f"s[{flop}]"
            flop += 1
        if break_chain and chain == 1:
            source = "1'b0"
        lines.append(f"  assign scan_out[{chain}] = {source};")
    if loose_flop:
        lines.append("  DFFHQNx1_ASAP7_75t_R \\u_spare.value_reg  (.CLK(clk), .D(data_in), .QN(q[31]));")
    lines.append("  assign data_out = q[0];")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def top_netlist(synchronizer_on_chain=False, swap_partitions=False):
    lines = ["module pim_channel(clk, ring_clk, rst_n, ring_rst_n, scan_en, scan_in, scan_out, data_in, data_out);",
             "  input clk;", "  input ring_clk;", "  input rst_n;", "  input ring_rst_n;", "  input scan_en;",
             "  input [10:0] scan_in;", "  output [10:0] scan_out;",
             "  input data_in;", "  output [7:0] data_out;",
             "  wire [31:0] link;", "  wire [15:0] q;", "  wire core_rst_n;", "  wire sync_q;"]

    # Partition chains, threaded west to east within each half
    order = list(range(8))
    if swap_partitions:
        order[1], order[2] = order[2], order[1]
    for partition in range(8):
        half = partition // 4
        step = order.index(partition) - half * 4
        inputs = []
        for chain in range(4):
            if step == 0:
                inputs.append(f"scan_in[{half * 4 + chain}]")
            else:
                inputs.append(f"link[{order[half * 4 + step - 1] * 4 + chain}]")
        outputs = [f"link[{partition * 4 + chain}]" for chain in range(4)]
        lines.append(f"  pim_bank_pair \\gen_pair[{partition}].u_pair  (.clk(clk), .rst_n(core_rst_n), "
                     f".scan_en(scan_en), .scan_in({{{', '.join(reversed(inputs))}}}), "
                     f".scan_out({{{', '.join(reversed(outputs))}}}), .data_in(data_in), "
                     f".data_out(data_out[{partition}]));")
    for half in (0, 1):
        for chain in range(4):
            last = order[half * 4 + 3]
            lines.append(f"  assign scan_out[{half * 4 + chain}] = link[{last * 4 + chain}];")

    # Synchronizers, off the chains
    for name in ("u_core_reset_sync", "u_ring_reset_sync", "u_ring_core_reset_sync"):
        clock = "clk" if name == "u_core_reset_sync" else "ring_clk"
        reset = "ring_rst_n" if name == "u_ring_reset_sync" else "rst_n"
        lines.append(f"  wire {name}_meta;")
        lines.append(f"  wire {name}_out;")
        lines.append(f"  DFFASRHQNx1_ASAP7_75t_R \\{name}.meta$_DFF_PN0_  "
                     f"(.CLK({clock}), .D(1'b1), .RESETN({reset}), .SETN(1'b1), .QN({name}_meta));")
        lines.append(f"  DFFASRHQNx1_ASAP7_75t_R \\{name}.rst_n_out$_DFF_PN0_  "
                     f"(.CLK({clock}), .D({name}_meta), .RESETN({reset}), .SETN(1'b1), .QN({name}_out));")
    lines.append("  INVx1_ASAP7_75t_R \\u_reset_inverter  (.A(u_core_reset_sync_out), .Y(core_rst_n));")
    lines.append("  DFFHQNx1_ASAP7_75t_R \\u_ring_stop.u_ack_sync.meta$_DFF_P_  "
                 "(.CLK(ring_clk), .D(data_in), .QN(sync_q));")

    # Own chains; the request synchronizer's second stage is on chain 8
    top_chains = {8: ("clk", 2), 9: ("clk", 3), 10: ("ring_clk", 2)}
    flop = 0
    for chain, (clock, count) in top_chains.items():
        source = f"scan_in[{chain}]"
        for position in range(count):
            data = "sync_q" if position == 0 else "data_in"
            lines.append(f"  SDFHx2_ASAP7_75t_R \\u_top.state_reg[{flop}]  "
                         f"(.CLK({clock}), .D({data}), .SE(scan_en), .SI({source}), .QN(q[{flop}]));")
            source = f"q[{flop}]"
            flop += 1
        if chain == 8:
            if synchronizer_on_chain:
                lines.append("  SDFHx1_ASAP7_75t_R \\u_ring_target.u_req_sync.meta$_DFF_P_  "
                             f"(.CLK(clk), .D(data_in), .SE(scan_en), .SI({source}), .QN(q[14]));")
                source = "q[14]"
            else:
                lines.append("  DFFHQNx1_ASAP7_75t_R \\u_ring_target.u_req_sync.meta$_DFF_P_  "
                             "(.CLK(clk), .D(data_in), .QN(q[14]));")
            lines.append(f"  SDFHx1_ASAP7_75t_R \\u_ring_target.u_req_sync.q$_DFF_P_  "
                         f"(.CLK(clk), .D(q[14]), .SE(scan_en), .SI({source}), .QN(q[15]));")
            source = "q[15]"
        lines.append(f"  assign scan_out[{chain}] = {source};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
