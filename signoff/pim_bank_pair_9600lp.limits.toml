# Partition, 9600 speed grade with its power recovered: one bank pair of the Lambare-PIM
# bank compute block at 1,200 MHz, twice an LPDDR5X-9600 channel's column rate, in the
# outline of the 1,066 MHz grade
kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 26,000 instances, because synthesis settings alone move the count by half
cells = 52000

[limits]
# The 3% static drop is shared: 0.5% inside the partition, 2.5% in the top's grid
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Each active SRAM macro counts as 1.5 mW at 0.938 ns, scaled with its access rate
# to 0.833 ns: 1.5 x 0.938 / 0.833 = 1.69 mW
macro_mw.fakeram7_128x64 = 1.7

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

# Same outline as the 1,066 MHz grade: die 78.084 x 108.810 um
[[goal]]
figure = "die_area_um2"
max = 8496.5

# Sustained multiply-accumulate run: one column per cycle
[[goal]]
figure = "bench_columns_per_cycle"
min = 1.0

# Power in the workload at the typical corner, macros included: 2.0 draws 36.39 mW, and
# eight partitions at 32.0 mW leave the top's own logic 6.0 mW of the 1,066 MHz part's 262 mW
[[goal]]
figure = "power_mw"
max = 32.0
