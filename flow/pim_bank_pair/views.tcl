# Abstract and timing views of the routed partition for the top level, one corner a session

source [file join [file dirname [info script]] setup.tcl]

set corner [setting_from_env VIEW_CORNER SS]

read_kit_timing $corner
read_db [file join $build_dir eco.odb]

# The view leaves the port drivers out, which would otherwise count the clock driver into every arc
set skip_driving_cells 1
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef [file join $build_dir eco.spef]

set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${block}_$role [file join $build_dir ${block}_$role.lib]
report_clock_tree views_$role $clock_slew_limit

# The partition owns M1 to M6, so the abstract blocks each layer that it uses over the whole die
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $build_dir $block.lef]
}
