# Releases 1.2.1 and 2.0.1 on a grade's routed top: the reset patch, and repair and routing of
# what it touched

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir reports.tcl]
source [file join $root_dir flow lib eco.tcl]

set start_dir [setting START_DIR [file join $root_dir build ringlost pim_channel]]
set patch [setting PATCH [file join $build_dir patch patch.tcl]]

read_corner_views
read_def [file join $start_dir final.def]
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
set block [ord::get_db_block]

# A DEF holds no supply connection rules, so the new cells and the fill need them again
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Timing as released
foreach corner {slow typical fast} {
    read_spef -corner $corner [file join $start_dir final.spef]
}
report_stage resetfix_start

set start_places [eco_place_snapshot]
set start_nets [eco_net_snapshot]

remove_fillers
global_route
global_route -start_incremental

# Patch, on sites that no start wire on M2 crosses, so that the router moves no wire of another
# net to reach them. The spare groups stay as they are, for later fixes in metal.
set created [eco_apply_patch $patch $scan_flop_map]
global_connect
eco_place_near_logic $created
set wired [eco_wired_sites 2]
eco_place_clear $created $wired
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_stage resetfix_placed

# Repair of what the change touched. The start's cells and the nets that the change left alone
# are held.
set touched [dict create]
foreach name [eco_changed_nets $start_nets] {
    dict set touched $name 1
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set held_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set firm_insts {}
foreach inst $held_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend firm_insts $inst
    }
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $route_setup_margin {*}[eco_repair_options]
repair_timing -hold -hold_margin $eco_hold_margin {*}[eco_repair_options]
set repaired {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
        lappend repaired $inst
    }
}
eco_place_clear $repaired $wired
check_placement -verbose
global_route -end_incremental
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach inst $firm_insts {
    $inst setPlacementStatus PLACED
}
set_dont_touch [bank_nets]
report_stage resetfix_repaired

# Wires of every net whose pins changed are routed again, and the other nets keep theirs
set changed_nets [eco_changed_nets $start_nets]
foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO nets rerouted: [llength $changed_nets]"

# Lists for the picture
set added_file [open [file join $build_dir reports added_cells.txt] w]
foreach inst $repaired {
    puts $added_file [$inst getName]
}
close $added_file
set nets_file [open [file join $build_dir reports changed_nets.txt] w]
puts $nets_file [join $changed_nets "\n"]
close $nets_file
global_connect

set changed [dict create]
foreach name $changed_nets {
    dict set changed $name 1
}
set held_wires [eco_hold_wires [lmap net [$block getNets] {
    expr {[dict exists $changed [$net getName]] ? [continue] : $net}
}]]
puts "ECO wires held: [llength $held_wires]"

set drc_report [file join $build_dir reports resetfix_drc.rpt]
file delete $drc_report
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
puts "Router violations: [count_violations $drc_report]"
eco_release_wires $held_wires
puts "Antenna violations: [check_antennas -report_file [file join $build_dir reports resetfix_antenna.rpt]]"

filler_placement $fill_cells
global_connect
check_placement -verbose

set moved [eco_moved_cells $start_places]
puts "ECO cells moved: [llength $moved] [lrange $moved 0 9]"
write_stage final
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]

extract_parasitics -ext_model_file [file join [kit_platform] rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
foreach corner {slow typical fast} {
    read_spef -corner $corner [file join $build_dir final.spef]
}
report_stage resetfix
report_top_clock resetfix $clock_slew_limit
