# Top level, 9600 speed grade with its power recovered: one channel of the Lambare-PIM
# bank compute block at 1,200 MHz, eight pim_bank_pair partitions, in the outline and
# pin order of the 1,066 MHz grade
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the estimate of 15,000 instances
cells = 30000

[limits]
# The 3% static drop is shared: 2.5% in the top's grid, 0.5% inside each partition
ir_drop_pct = 2.5

[timing]
# Crossings and resets are bounded by one clk period
max_delay_ns = 0.833

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 0.833 ns: 1,200.5 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# The external delays are those of the 1,066 MHz grade: the memory strip, the
# global data bus and the command decoder do not get faster with the core clock
[[timing.port]]
name = ["bank_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
load_ff = 4.0

[[timing.port]]
name = ["gdb_*", "cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
load_ff = 8.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 8.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained multiply-accumulate run: one column per partition per cycle
[[goal]]
figure = "bench_columns_per_cycle"
min = 1.0

# Same outline as the 1,066 MHz grade: die 765.072 x 139.320 um
[[goal]]
figure = "die_area_um2"
max = 106590.0

# Power in the workload at the typical corner with the eight partitions: 2.0 draws 297.3 mW,
# the 1,066 MHz part 262.1 mW
[[goal]]
figure = "power_mw"
max = 262.0
