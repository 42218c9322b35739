# Top level, release 2.0: the 9600 speed grade, release 1.2's function at 0.833 ns, built again
# from synthesis to GDS with the outline, pins and pin order of the 1.2 top
include = "signoff/pim_channel_9600.limits.toml"
design = "designs/pim_channel_9600.json"

[files]
synth = "build/9600/pim_channel/synth.v"
def = "build/9600/pim_channel/final.def"
gds = "build/9600/pim_channel/final.gds"

# The die sees no change but timing, power and the scan chains: the outline, the pins and their
# order stay those of the 1.2 top, which make rebuilds from the released sources and patches
[frozen]
start = "build/ringlost/pim_channel/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.0 drops into the place of release 1.2 on the logic die (design plan, Release 2.0): its cells, wires and grid are new"

[[mode]]
name = "func"
sdc = ["constraints/pim_channel_9600.func.sdc", "constraints/pim_channel_9600.views.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pim_channel_9600.shift.sdc", "constraints/pim_channel_9600.views.sdc"]

# The kit ships only an empty stub of this SRAM
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# The hardened partition of the same grade: its abstract and GDS from its flow, and the timing
# views written from its final netlist and sign-off extraction
[[macro]]
name = "pim_bank_pair"
lef = "build/9600/pim_bank_pair/pim_bank_pair.lef"
gds = "build/9600/pim_bank_pair/eco.gds"
lib = { slow = "build/9600/pim_bank_pair/views/pim_bank_pair_slow.lib", typical = "build/9600/pim_bank_pair/views/pim_bank_pair_typical.lib", fast = "build/9600/pim_bank_pair/views/pim_bank_pair_fast.lib" }

# Scan chain ends in the functional mode, where they carry the command port's budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the top's chains; the RTL declares the ports, joins the partitions' chains and ties the top's own scan outputs low"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset asserts asynchronously and is released by a two-flop synchronizer in every domain that it reaches"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.req*"]
gated_by = ["core_rst_n*"]
reason = "the ring stop's request enters the core through a two-flop synchronizer cleared by the core reset pipeline"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_target.ack*"]
gated_by = ["u_ring_reset_sync.rst_n_out*"]
reason = "the core's acknowledge enters the ring stop through a two-flop synchronizer cleared by the ring reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.held_*", "u_ring_target.read_data*"]
reason = "held request fields and read data stay still while the handshake that the synchronized request and acknowledge qualify is in progress"

# Planted faults of releases 1.0, 1.1 and 1.2, carried onto the grade's copy by grade/faults.py
# (make grade-src-9600), each caught by the run of the locked bench that covers its hazard.
# Release 1.1's "bc_relu one cycle late" stays out, as in 1.1: no port shows it.
[[fault]]
patch = "build/9600/faults/fault_wb_gap_short_flag.patch"
fails = "bench:run/test=dr_cases,seed=1"

[[fault]]
patch = "build/9600/faults/fault_wb_gap_short_mul.patch"
fails = "bench:run/test=dr_cases,seed=1"

[[fault]]
patch = "build/9600/faults/fault_broadcast_late.patch"
fails = "bench:run/test=latency,seed=1"

[[fault]]
patch = "build/9600/faults/fault_chop_row_half.patch"
fails = "bench:run/test=opwrite,seed=1"

[[fault]]
patch = "build/9600/faults/fault_slice_swap.patch"
fails = "bench:run/test=readout,relu_data,seed=1"

[[fault]]
patch = "build/9600/faults/fault_ring_take_in_reset.patch"
fails = "bench:run/test=core_reset,seed=1"

[[fault]]
patch = "build/9600/faults/relu_always.patch"
fails = "bench:run/test=readout,relu_data,seed=1"

[[fault]]
patch = "build/9600/faults/relu_lane_missing.patch"
fails = "bench:run/test=readout,relu_data,seed=1"

[[fault]]
patch = "build/9600/faults/relu_late_capture.patch"
fails = "bench:run/test=readout,relu_data,seed=1"

[[fault]]
patch = "build/9600/faults/relu_read_missing.patch"
fails = "bench:run/test=errors,relu_regs,ring_lost,seed=1"

[[fault]]
patch = "build/9600/faults/relu_written_in_run.patch"
fails = "bench:run/test=errors,relu_regs,ring_lost,seed=1"

[[fault]]
patch = "build/9600/faults/relu_kept_by_reset.patch"
fails = "bench:run/test=errors,relu_regs,ring_lost,seed=1"

[[fault]]
patch = "build/9600/faults/features_missing.patch"
fails = "bench:run/test=errors,relu_regs,ring_lost,seed=1"

[[fault]]
patch = "build/9600/faults/ring_lost_never_set.patch"
fails = "bench:run/test=errors,relu_regs,ring_lost,seed=1"

[[fault]]
patch = "build/9600/faults/ring_lost_other_register.patch"
fails = "bench:run/test=errors,relu_regs,ring_lost,seed=1"

[[fault]]
patch = "build/9600/faults/ring_lost_in_run.patch"
fails = "bench:run/test=errors,relu_regs,ring_lost,seed=1"

[[fault]]
patch = "build/9600/faults/ring_lost_byte_missing.patch"
fails = "bench:run/test=errors,relu_regs,ring_lost,seed=1"

[[fault]]
patch = "build/9600/faults/ring_lost_clear_bit.patch"
fails = "bench:run/test=errors,relu_regs,ring_lost,seed=1"

[[fault]]
patch = "build/9600/faults/ring_lost_ring_reset.patch"
fails = "bench:run/test=errors,relu_regs,ring_lost,seed=1"

[[fault]]
patch = "build/9600/faults/features_ring_lost_missing.patch"
fails = "bench:run/test=errors,relu_regs,ring_lost,seed=1"

# Bump feed points of the top's M9 mesh (layer, x, y in um), one bump a 40 um
# pitch over each M9 strap under its pad. This table is generated: the grid step
# writes it and flow/pim_channel/power_sources.py copies it here.
[power]
sources.VDD = [
    ["M9", 19.980, 23.220],
    ["M9", 52.380, 23.220],
    ["M9", 63.180, 23.220],
    ["M9", 95.580, 23.220],
    ["M9", 106.380, 23.220],
    ["M9", 138.780, 23.220],
    ["M9", 181.980, 23.220],
    ["M9", 214.380, 23.220],
    ["M9", 225.180, 23.220],
    ["M9", 257.580, 23.220],
    ["M9", 300.780, 23.220],
    ["M9", 333.180, 23.220],
    ["M9", 343.980, 23.220],
    ["M9", 376.380, 23.220],
    ["M9", 387.180, 23.220],
    ["M9", 419.580, 23.220],
    ["M9", 462.780, 23.220],
    ["M9", 495.180, 23.220],
    ["M9", 505.980, 23.220],
    ["M9", 538.380, 23.220],
    ["M9", 581.580, 23.220],
    ["M9", 613.980, 23.220],
    ["M9", 624.780, 23.220],
    ["M9", 657.180, 23.220],
    ["M9", 667.980, 23.220],
    ["M9", 700.380, 23.220],
    ["M9", 732.780, 23.220],
    ["M9", 743.580, 23.220],
    ["M9", 19.980, 69.660],
    ["M9", 52.380, 69.660],
    ["M9", 63.180, 69.660],
    ["M9", 95.580, 69.660],
    ["M9", 106.380, 69.660],
    ["M9", 138.780, 69.660],
    ["M9", 181.980, 69.660],
    ["M9", 214.380, 69.660],
    ["M9", 225.180, 69.660],
    ["M9", 257.580, 69.660],
    ["M9", 300.780, 69.660],
    ["M9", 333.180, 69.660],
    ["M9", 343.980, 69.660],
    ["M9", 376.380, 69.660],
    ["M9", 387.180, 69.660],
    ["M9", 419.580, 69.660],
    ["M9", 462.780, 69.660],
    ["M9", 495.180, 69.660],
    ["M9", 505.980, 69.660],
    ["M9", 538.380, 69.660],
    ["M9", 581.580, 69.660],
    ["M9", 613.980, 69.660],
    ["M9", 624.780, 69.660],
    ["M9", 657.180, 69.660],
    ["M9", 667.980, 69.660],
    ["M9", 700.380, 69.660],
    ["M9", 732.780, 69.660],
    ["M9", 743.580, 69.660],
    ["M9", 19.980, 116.100],
    ["M9", 52.380, 116.100],
    ["M9", 63.180, 116.100],
    ["M9", 95.580, 116.100],
    ["M9", 106.380, 116.100],
    ["M9", 138.780, 116.100],
    ["M9", 181.980, 116.100],
    ["M9", 214.380, 116.100],
    ["M9", 225.180, 116.100],
    ["M9", 257.580, 116.100],
    ["M9", 300.780, 116.100],
    ["M9", 333.180, 116.100],
    ["M9", 343.980, 116.100],
    ["M9", 376.380, 116.100],
    ["M9", 387.180, 116.100],
    ["M9", 419.580, 116.100],
    ["M9", 462.780, 116.100],
    ["M9", 495.180, 116.100],
    ["M9", 505.980, 116.100],
    ["M9", 538.380, 116.100],
    ["M9", 581.580, 116.100],
    ["M9", 613.980, 116.100],
    ["M9", 624.780, 116.100],
    ["M9", 657.180, 116.100],
    ["M9", 667.980, 116.100],
    ["M9", 700.380, 116.100],
    ["M9", 732.780, 116.100],
    ["M9", 743.580, 116.100],
]
sources.VSS = [
    ["M9", 36.180, 23.220],
    ["M9", 46.980, 23.220],
    ["M9", 79.380, 23.220],
    ["M9", 122.580, 23.220],
    ["M9", 154.980, 23.220],
    ["M9", 165.780, 23.220],
    ["M9", 198.180, 23.220],
    ["M9", 241.380, 23.220],
    ["M9", 273.780, 23.220],
    ["M9", 284.580, 23.220],
    ["M9", 316.980, 23.220],
    ["M9", 327.780, 23.220],
    ["M9", 360.180, 23.220],
    ["M9", 392.580, 23.220],
    ["M9", 403.380, 23.220],
    ["M9", 435.780, 23.220],
    ["M9", 446.580, 23.220],
    ["M9", 478.980, 23.220],
    ["M9", 522.180, 23.220],
    ["M9", 554.580, 23.220],
    ["M9", 565.380, 23.220],
    ["M9", 597.780, 23.220],
    ["M9", 640.980, 23.220],
    ["M9", 673.380, 23.220],
    ["M9", 684.180, 23.220],
    ["M9", 716.580, 23.220],
    ["M9", 727.380, 23.220],
    ["M9", 759.780, 23.220],
    ["M9", 36.180, 69.660],
    ["M9", 46.980, 69.660],
    ["M9", 79.380, 69.660],
    ["M9", 122.580, 69.660],
    ["M9", 154.980, 69.660],
    ["M9", 165.780, 69.660],
    ["M9", 198.180, 69.660],
    ["M9", 241.380, 69.660],
    ["M9", 273.780, 69.660],
    ["M9", 284.580, 69.660],
    ["M9", 316.980, 69.660],
    ["M9", 327.780, 69.660],
    ["M9", 360.180, 69.660],
    ["M9", 392.580, 69.660],
    ["M9", 403.380, 69.660],
    ["M9", 435.780, 69.660],
    ["M9", 446.580, 69.660],
    ["M9", 478.980, 69.660],
    ["M9", 522.180, 69.660],
    ["M9", 554.580, 69.660],
    ["M9", 565.380, 69.660],
    ["M9", 597.780, 69.660],
    ["M9", 640.980, 69.660],
    ["M9", 673.380, 69.660],
    ["M9", 684.180, 69.660],
    ["M9", 716.580, 69.660],
    ["M9", 727.380, 69.660],
    ["M9", 759.780, 69.660],
    ["M9", 36.180, 116.100],
    ["M9", 46.980, 116.100],
    ["M9", 79.380, 116.100],
    ["M9", 122.580, 116.100],
    ["M9", 154.980, 116.100],
    ["M9", 165.780, 116.100],
    ["M9", 198.180, 116.100],
    ["M9", 241.380, 116.100],
    ["M9", 273.780, 116.100],
    ["M9", 284.580, 116.100],
    ["M9", 316.980, 116.100],
    ["M9", 327.780, 116.100],
    ["M9", 360.180, 116.100],
    ["M9", 392.580, 116.100],
    ["M9", 403.380, 116.100],
    ["M9", 435.780, 116.100],
    ["M9", 446.580, 116.100],
    ["M9", 478.980, 116.100],
    ["M9", 522.180, 116.100],
    ["M9", 554.580, 116.100],
    ["M9", 565.380, 116.100],
    ["M9", 597.780, 116.100],
    ["M9", 640.980, 116.100],
    ["M9", 673.380, 116.100],
    ["M9", 684.180, 116.100],
    ["M9", 716.580, 116.100],
    ["M9", 727.380, 116.100],
    ["M9", 759.780, 116.100],
]
