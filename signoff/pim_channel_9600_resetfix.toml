# Top level, release 2.0.1: the core reset mended in the ring stop's synchronizers and the
# instruction buffer, as a functional ECO on the 2.0 top
include = "signoff/pim_channel_9600.limits.toml"
name = "pim_channel_9600-resetfix"
design = "designs/pim_channel_9600_resetfix.json"

[files]
synth = "build/9600/resetfix/pim_channel/synth.v"
def = "build/9600/resetfix/pim_channel/final.def"
gds = "build/9600/resetfix/pim_channel/final.gds"

# The ECO starts from the 2.0 layout, which make rebuilds from the released sources and patches
[frozen]
start = "build/9600/pim_channel/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.0.1 is a functional ECO on the 2.0 top (eco/resetfix/, flow/pim_channel/resetfix.tcl): the patch's cells go on free sites beside their logic and replace the 54 cells that it removes, and no other cell moves or changes size; the goals below hold the size of the change"

# Size of the change, counted from the patch before the layout run (top run record 25): the
# patch's cells and a quarter again for timing repair, the cells that it removes, and the nets
# whose pins it changes with a quarter again. No start cell moves or changes size.
[[goal]]
figure = "cells_added"
max = 76

[[goal]]
figure = "cells_removed"
max = 54

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 226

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

# The hardened partition of the same grade, release 2.0's and unchanged: its abstract and GDS
# from its flow, and the timing views written from its final netlist and sign-off extraction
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
reason = "each reset asserts asynchronously and is released by a two-flop synchronizer in every domain that it reaches; in the ring_clk domain the synchronizer's second register has no asynchronous clear and samples the first, so that the ring stop sees each reset change at one edge"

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

# Planted faults of the mend, carried onto the grade's copy by grade/faults.py (make
# resetfix-src), each caught by the run that covers its hazard
[[fault]]
patch = "build/9600/resetfix/faults/reset_fix_entry_ungated.patch"
fails = "bench:run/test=core_reset,reset_byte,seed=1"

[[fault]]
patch = "build/9600/resetfix/faults/reset_fix_ring_core_async.patch"
fails = "bench:run/test=core_reset,reset_byte,seed=1"

[[fault]]
patch = "build/9600/resetfix/faults/reset_fix_ring_reset_async.patch"
fails = "bench:run/test=core_reset,reset_byte,seed=1"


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
