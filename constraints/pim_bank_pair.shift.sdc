# pim_bank_pair, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test mode
# This mode times the chains alone, so the enable is held on.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so its own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Port drivers and loads
if {![info exists ::skip_driving_cells] || !$::skip_driving_cells} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
# Each output leaves the partition with a sharp edge at its 4 fF load, so that the top's wire
# beyond the pin and the view's slew at that load keep far inside the 320 ps cell limit
set_max_transition 120 [all_outputs]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port but the clock and the enable
set inputs [get_ports {rd_data* bc_* sel_* rst_n scan_in*}]
set_input_delay {*}$core -max 5000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 5000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
