# pim_channel_9600, the 9600 speed grade, scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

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
set_load 4 [get_ports {bank_wb_data* scan_out*}]
set_load 8 [get_ports {gdb_rd_* ring_out_*}]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# clk: bank ports, global data bus, command port and chains 0 to 9
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set core_inputs [concat [get_ports {bank_rd_data* gdb_wr_* cmd_*}] $core_scan_in]
set core_outputs [concat [get_ports {bank_wb_data* gdb_rd_*}] $core_scan_out]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring_clk: register ring and chain 10
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_* scan_in[10]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* scan_in[10]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_* scan_out[10]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_* scan_out[10]}]

# Crossings between clk and ring_clk
# The functional handshake paths stay in the netlist while the chains shift,
# so they keep the functional mode's bound of one clk period and no hold
# check; no chain crosses between the clocks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# Released through two-flop synchronizers in each domain, as in the
# functional mode: a bound of one clk period and no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
