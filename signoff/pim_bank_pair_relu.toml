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

# Size of the change, counted from the patch before the layout run (partition run
# record 10): 295 patch cells and the input buffer, 37 spare groups of 10 cells, and a quarter
# of the patch again for timing repair; nets are the patch's 295 new nets, the 259 nets that
# gain a pin, the 256 that lose one, the port, scan and spare tie nets, and a quarter again.
# The change removes, resizes and moves no cell of the 1.0 layout.
[[goal]]
figure = "cells_added"
max = 740

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1064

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
