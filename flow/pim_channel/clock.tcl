# Clock tree of pim_channel

source [file join [file dirname [info script]] setup.tcl]

read_views
read_db [file join $build_dir placed.odb]
read_sdc $sdc_file
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets count from the clock arrival at the port registers, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Repair behind the tree
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage clock
write_stage clock
