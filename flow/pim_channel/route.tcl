# Routing of pim_channel

source [file join [file dirname [info script]] setup.tcl]

read_views
read_db [file join $build_dir clock.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global routes and repair on them
global_route -congestion_report_file [file join $build_dir reports route_congestion.rpt]
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed routes
detailed_route -output_drc [file join $build_dir reports route_drc.rpt] -bottom_routing_layer M2 \
    -top_routing_layer M7
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file [file join [kit_platform] rcx_patterns.rules]
report_stage routed
write_stage routed
write_def [file join $build_dir routed.def]
write_verilog [file join $build_dir routed.v]
