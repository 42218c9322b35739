# Abstract and timing views of the routed pim_channel for the logic die, one corner a session

source [file join [file dirname [info script]] setup.tcl]

set corner [setting VIEW_CORNER SS]
set role [dict get {SS slow TT typical FF fast} $corner]
set view_dir [setting VIEW_DIR $build_dir]
file mkdir $view_dir

# The partitions are timed by their views of the same corner
set partition_lib [dict get $partition_libs $role]
read_views
read_db [file join $build_dir final.odb]

# Without the port drivers, which would otherwise count the clock driver into every arc
set skip_driving_cells 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef [file join $build_dir final.spef]

write_timing_model -library_name pim_channel_$role [file join $view_dir pim_channel_$role.lib]

# The top owns M1 to M9, so the abstract blocks each layer that it uses over the whole die
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $view_dir pim_channel.lef]
}
