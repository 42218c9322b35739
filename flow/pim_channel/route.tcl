# Routing of pim_channel

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir reports.tcl]

read_corner_views
read_db [file join $build_dir clock.odb]
tool_settings
set ::clock_tree_built 1
read_sdc $sdc_file
foreach sdc $sdc_more {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
constrain_partition_legs
set_dont_touch [bank_nets]

# Global routes; an overflow stops the stage here
global_route -congestion_report_file [file join $build_dir reports route_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair on the global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -case_ports
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage repaired

# The kit's technology LEF has no antenna rules, so the check stands in for a repair
puts "Antenna violations: [check_antennas -report_file [file join $build_dir reports antenna.rpt]]"

# Detailed routes
set drc_report [file join $build_dir reports route_drc.rpt]
file delete $drc_report
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
puts "Router violations: [count_violations $drc_report]"

# Fill in every row
filler_placement $fill_cells
global_connect
check_placement -verbose

# The databases go out before extraction, which drops the router's patches
write_stage routed
write_def [file join $build_dir routed.def]
write_verilog [file join $build_dir routed.v]

extract_parasitics -ext_model_file [file join [kit_platform] rcx_patterns.rules]
write_spef [file join $build_dir routed.spef]
foreach corner {slow typical fast} {
    read_spef -corner $corner [file join $build_dir routed.spef]
}
report_stage routed
report_top_clock routed $clock_slew_limit
report_legs [file join $build_dir reports routed_legs.rpt]
