# Top level: one channel with eight pim_bank_pair partitions
include = "signoff/pim_channel.limits.toml"
design = "designs/pim_channel.json"

[files]
synth = "build/pim_channel/synth.v"
def = "build/pim_channel/final.def"
gds = "build/pim_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pim_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pim_channel.shift.sdc"]

# The kit ships only an empty stub of this SRAM
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# The hardened partition, with the views that its own flow writes
[[macro]]
name = "pim_bank_pair"
lef = "build/pim_bank_pair/pim_bank_pair.lef"
gds = "build/pim_bank_pair/eco.gds"
lib = { slow = "build/pim_bank_pair/pim_bank_pair_slow.lib", typical = "build/pim_bank_pair/pim_bank_pair_typical.lib", fast = "build/pim_bank_pair/pim_bank_pair_fast.lib" }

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
