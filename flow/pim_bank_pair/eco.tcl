# Timing ECO on the routed partition, for the last setup, hold and slew misses on extracted wires

source [file join [file dirname [info script]] setup.tcl]

read_kit_corners {SS TT FF}
read_db [file join $build_dir final.odb]
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_layout_rc
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
set_dont_use $dont_use_cells

# Timing as routed
foreach corner {slow typical fast} {
    read_spef -corner $corner [file join $build_dir final.spef]
}
report_stage eco_before

# Repair, with the touched nets routed again
remove_fillers
global_route -start_incremental

# The scan enable's tree is repaired with its case lifted, as in placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

set drc_report [file join $build_dir reports eco_drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
    -top_routing_layer [lindex [split $route_signal_layers -] 1] -verbose 1
puts "Router violations: [count_violations $drc_report]"
puts "Antenna violations: [check_antennas -report_file [file join $build_dir reports eco_antenna.rpt]]"

filler_placement $fill_cells
global_connect
check_placement -verbose

# The databases go out before extraction, which drops the router's patches
write_stage eco
write_def [file join $build_dir eco.def]
write_verilog [file join $build_dir eco.v]

extract_parasitics -ext_model_file [file join [kit_platform] rcx_patterns.rules]
write_spef [file join $build_dir eco.spef]
foreach corner {slow typical fast} {
    read_spef -corner $corner [file join $build_dir eco.spef]
}
report_stage eco
report_clock_tree eco $clock_slew_limit
