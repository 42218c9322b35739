# Partition, release 2.0: the 9600 speed grade, release 1.2's function at 0.833 ns, built again
# from synthesis to GDS in the outline of the 1,066 MHz grade
include = "signoff/pim_bank_pair_9600.limits.toml"
design = "designs/pim_bank_pair_9600.json"

[files]
synth = "build/9600/pim_bank_pair/synth.v"
def = "build/9600/pim_bank_pair/eco.def"
gds = "build/9600/pim_bank_pair/eco.gds"

# The outline is that of the 1,066 MHz grade's partition, as release 1.1 left it; its cells,
# pins and wires are new
[frozen]
start = "build/relu/pim_bank_pair/eco.def"
keep = ["outline"]
reason = "release 2.0 is built again from synthesis in the outline of the 1,066 MHz grade's partition (design plan, Release 2.0)"

[[mode]]
name = "func"
sdc = ["constraints/pim_bank_pair_9600.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pim_bank_pair.shift.sdc"]

# The kit ships only an empty stub of this SRAM
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Port budgets of the partition at 0.833 ns (design plan, Release 2.0): the bank ports keep their
# 410 ps, the strip inputs 0.6 of the period and the readout 0.55 of it
[[timing.port]]
name = ["rd_data*", "wb_data*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["bc_*", "sel_*", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["ro_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.458]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains; the RTL declares the ports and ties scan_out low"
