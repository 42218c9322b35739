# Release 1.1 on the routed 1.0 top: the ReLU patch, the partitions' new pin, spare cells,
# and repair and routing of what the change touched

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir reports.tcl]
source [file join $root_dir flow lib eco.tcl]

set start_dir [setting START_DIR [file join $root_dir build pim_channel]]
set patch [setting PATCH [file join $build_dir patch patch.tcl]]

# The 1.0 layout is read from its DEF, because its database holds the partition's old
# abstract, which lacks the new pin
read_corner_views
read_def [file join $start_dir final.def]
tool_settings
set ::clock_tree_built 1
read_sdc $sdc_file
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

set start_places [eco_place_snapshot]
set start_nets [eco_net_snapshot]

remove_fillers
global_route
global_route -start_incremental

# Patch
set created [eco_apply_patch $patch $scan_flop_map]
global_connect
eco_place_near_logic $created

# Spares along the north strip and the spine, where the top's logic stands
set spare_masters {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R BUFx4_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spares [eco_add_spares spare_ $spare_masters TIELOx1_ASAP7_75t_R 0.01 24]
global_connect
# New cells on sites that no start wire on M2 crosses, so that the router moves no wire of
# another net to reach them
set wired [eco_wired_sites 2]
eco_place_clear [concat $created $spares] $wired
check_placement -verbose
foreach inst $spares {
    $inst setDoNotTouch 1
}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage relu_placed

# Repair of what the change touched, with the 1.0 ECO's margins. The start's cells and the
# nets that the change left alone are held.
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
# Repair makes room for its buffers by shifting neighbours, unless they are fixed
set firm_insts {}
foreach inst $held_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend firm_insts $inst
    }
}
global_route -start_incremental
# The new bc_relu legs run along the strip like the 1.0 legs, so their repair breaks wires
# longer than the placement's limit as the 1.0 legs were: one leg that drove three partitions
# over about 200 um read up to 322.6 ps at the last pin against the 319 ps limit
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $route_setup_margin {*}[eco_repair_options]
repair_timing -hold -hold_margin $eco_hold_margin {*}[eco_repair_options]
set spare_names [dict create]
foreach inst $spares {
    dict set spare_names [$inst getName] 1
}
set repaired {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && ![dict exists $spare_names [$inst getName]]} {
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
report_stage relu_repaired

# Wires of every net whose pins changed are routed again
set changed_nets [eco_changed_nets $start_nets]
foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO nets rerouted: [llength $changed_nets]"
global_connect

# The other nets keep their wires
set changed [dict create]
foreach name $changed_nets {
    dict set changed $name 1
}
set held_wires [eco_hold_wires [lmap net [$block getNets] {
    expr {[dict exists $changed [$net getName]] ? [continue] : $net}
}]]
puts "ECO wires held: [llength $held_wires]"

set drc_report [file join $build_dir reports relu_drc.rpt]
file delete $drc_report
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
puts "Router violations: [count_violations $drc_report]"
eco_release_wires $held_wires
puts "Antenna violations: [check_antennas -report_file [file join $build_dir reports relu_antenna.rpt]]"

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
report_stage relu
report_top_clock relu $clock_slew_limit
