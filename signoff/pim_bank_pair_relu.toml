# Partition, release 1.1: the ReLU on write-back, made as an ECO on the 1.0 layout
include = "signoff/pim_bank_pair.limits.toml"
name = "pim_bank_pair-relu"
design = "designs/pim_bank_pair_relu.json"

[files]
synth = "build/relu/pim_bank_pair/synth.v"
def = "build/relu/pim_bank_pair/eco.def"
gds = "build/relu/pim_bank_pair/eco.gds"

# The ECO starts from the 1.0 layout, rebuilt by make from the released sources, and keeps
# its cells in place and its outline. The new input pin bc_relu joins the north edge, so the
# partition's pins are not held here; the top holds its own.
[frozen]
start = "build/pim_bank_pair/eco.def"
keep = ["placement", "outline"]
reason = "release 1.1 is a functional ECO on the 1.0 layout (eco/, flow/pim_bank_pair/relu.tcl)"

[[mode]]
name = "func"
sdc = ["constraints/pim_bank_pair.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pim_bank_pair.shift.sdc"]

# The kit ships only an empty stub of this SRAM
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Port budgets of the partition, from the design plan's section on timing budgets
[[timing.port]]
name = ["rd_data*", "wb_data*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["bc_*", "sel_*", "rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.563]

[[timing.port]]
name = ["ro_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.516]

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
