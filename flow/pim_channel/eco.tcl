# ECO on the routed pim_channel

source [file join [file dirname [info script]] setup.tcl]

read_views
read_db [file join $build_dir routed.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# Timing as extracted, ahead of any change
extract_parasitics -for_timing -ext_model_file [file join [kit_platform] rcx_patterns.rules]
report_stage eco_before

write_stage eco
write_def [file join $build_dir eco.def]
