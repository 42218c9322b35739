# Partition routing, fill and the final database

source [file join [file dirname [info script]] setup.tcl]

read_kit_corners {SS TT FF}
read_db [file join $build_dir clock.odb]
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_layout_rc
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
set_dont_use $dont_use_cells

# Global routes; an overflow stops the stage here
global_route -congestion_report_file [file join $build_dir reports route_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair on the global routes
global_route -start_incremental

# The scan enable's tree is repaired with its case lifted, as in placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage repaired

# Detailed routing is spent only on a layout within 5% of the period of meeting setup
set setup_slack [worst_slack -max]
if {$setup_slack < $route_setup_floor} {
    error [format "setup misses by %.1f ps on the global routes, beyond the %.1f ps allowed before detailed routing" \
        [expr {-$setup_slack}] [expr {-$route_setup_floor}]]
}

# The kit's technology LEF has no antenna rules, so the check stands in for a repair
puts "Antenna violations: [check_antennas -report_file [file join $build_dir reports antenna.rpt]]"

# Detailed routes
set drc_report [file join $build_dir reports route_drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
    -top_routing_layer [lindex [split $route_signal_layers -] 1] -verbose 1
puts "Router violations: [count_violations $drc_report]"

# Fill in every row
filler_placement $fill_cells
global_connect
check_placement -verbose

# The databases go out before extraction, which drops the router's patches
write_stage final
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]

extract_parasitics -ext_model_file [file join [kit_platform] rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
foreach corner {slow typical fast} {
    read_spef -corner $corner [file join $build_dir final.spef]
}
report_stage routed
report_clock_tree routed $clock_slew_limit
