"""Floorplan and scan targets of the two levels, from the requirements and the plan."""

import os
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

PARTITION = "pim_bank_pair"
TOP = "pim_channel"

# Partition
LANES = 32
MACRO_MASTER = "fakeram7_128x64"
MACROS_PER_PARTITION = 4
MACROS_PER_SIDE = 2
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
WEST_ORIENT = "MY"
EAST_ORIENT = "R0"
# A macro counts as against an edge, or as at the north end, within this distance (um)
EDGE_DISTANCE = 5.0
# Narrowest keep-out around a macro that counts as one (um)
KEEPOUT_MIN = 0.5
PARTITION_TOP_SIGNAL_LAYER = 6
PARTITION_CHAINS = 4

# Top
PARTITIONS = 8
SPINE_AFTER = 3
CHANNEL_MAX_UM = 12.0
TOP_TOP_SIGNAL_LAYER = 7
TOP_POWER_LAYERS = ("M8", "M9")
TOP_CHAINS = 11
TOP_RING_CHAIN = 10

# Both levels
SLVT_MAX = 0.32
BLOCK_INSTANCES_ESTIMATE = 223000
BLOCK_MACROS = 32

# Flops that stay off the chains, with the count that each pattern must
# find: both flops of each reset synchronizer, which need an asynchronous
# clear that no scan flop has, and the first stage of each crossing
# synchronizer. The names are those that synthesis gives the registers of
# the synchronizer wrappers.
SCAN_EXEMPT = {
    PARTITION: {},
    TOP: {
        "u_core_reset_sync.*": 2,
        "u_ring_reset_sync.*": 2,
        "u_ring_core_reset_sync.*": 2,
        "u_ring_stop.u_ack_sync.meta*": 1,
        "u_ring_target.u_req_sync.meta*": 1,
    },
}


def partition_instance(index):
    return f"gen_pair[{index}].u_pair"


def top_chain_clock(chain):
    return "ring_clk" if chain == TOP_RING_CHAIN else "clk"


def top_chain_route(chain, names):
    """Partition segments that top chain k passes, west to east. names maps a
    partition index to its instance name."""
    if chain < 4:
        return [(names[p], chain) for p in range(0, 4)]
    if chain < 8:
        return [(names[p], chain - 4) for p in range(4, 8)]
    return []


def kit_cell_lefs():
    lef = KIT / "lef"
    return sorted(str(path) for path in lef.glob("asap7sc7p5t_*.lef"))


def macro_lefs():
    listed = ROOT / "build" / "kit" / "macro_lefs.txt"
    if listed.exists():
        return [line.strip() for line in listed.read_text().splitlines() if line.strip()]
    return [str(KIT / "lef" / f"{MACRO_MASTER}.lef")]
