# pim_bank_pair_9600, the 9600 speed grade, functional mode (ps, fF)

# Clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode
# Scan shift is timed in its own mode, so the enable is held off here.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so its own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Port drivers and loads
# Timing views are written with skip_driving_cells set, because the view
# would otherwise count the clock driver into every arc.
if {![info exists ::skip_driving_cells] || !$::skip_driving_cells} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
# Each output leaves the partition with a sharp edge at its 4 fF load, so that the top's wire
# beyond the pin and the view's slew at that load keep far inside the 320 ps cell limit
set_max_transition 120 [all_outputs]

# Port budgets from the mean clock arrival at the port registers
# As at the 1,066 MHz grade: the bank ports keep 410 ps, the block's 375 ps and the short
# top-level wire to the edge, since the memory strip does not get faster with the clock; the
# strip inputs keep 0.6 of the period (500 ps) and the readout 0.55 of it (458 ps).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Bank read and write-back ports
set_input_delay {*}$core -max 410 [get_ports rd_data*]
set_input_delay {*}$core -min 0 [get_ports rd_data*]
set_output_delay {*}$core -max 410 [get_ports wb_data*]
set_output_delay {*}$core -min 0 [get_ports wb_data*]

# Broadcast, selects and reset from the top's north strip
set strip_inputs [get_ports {bc_* sel_* rst_n}]
set_input_delay {*}$core -max 500 $strip_inputs
set_input_delay {*}$core -min 0 $strip_inputs

# Readout
set_output_delay {*}$core -max 458 [get_ports ro_data*]
set_output_delay {*}$core -min 0 [get_ports ro_data*]

# Scan data
# Unused in this mode, but the scan flops keep their setup check, so the
# chain ends get the budgets of their neighbours on the north edge.
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 458 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
