# Release 1.1 on the routed 1.0 partition: the ReLU patch, its input pin, spare cells, and
# repair and routing of what the change touched

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib eco.tcl]

set start_dir [setting_from_env START_DIR build/$block]
set patch [setting_from_env PATCH $build_dir/patch/patch.tcl]

read_kit_corners {SS TT FF}
read_db [file join $start_dir eco.odb]
set ::clock_tree_built 1
set_layout_rc
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
set_dont_use $dont_use_cells

set start_places [eco_place_snapshot]
set start_nets [eco_net_snapshot]

remove_fillers
global_route -start_incremental

# The new input, one M5 track east of bc_shift[4] on the north edge, with the input buffer
# that every port has
set port_net [eco_add_input_port bc_relu {bc_shift[4]} 1 $pin_track_pitch]

# Patch
set created [eco_apply_patch $patch $scan_flop_map]
set block [ord::get_db_block]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] relu_eco_input]
set buffered [odb::dbNet_create $block relu_eco_input_net]
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set term [[$iterm getMTerm] getName]
    $iterm disconnect
    eco_connect $inst $term $buffered
}
eco_connect $port_buffer A $port_net
eco_connect $port_buffer Y $buffered
lappend created $port_buffer
global_connect

eco_place_near_logic $created

# Spares over the partition's logic
set spare_masters {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R BUFx4_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spares [eco_add_spares spare_ $spare_masters TIELOx1_ASAP7_75t_R 0.01 12]
global_connect
eco_legalize [concat $created $spares]
foreach inst $spares {
    $inst setDoNotTouch 1
}

global_route -end_incremental

# Repair of what the change touched, with the 1.0 ECO's margins, on global-route wires. The
# start's cells and the nets that the change left alone are held.
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage relu_placed

set touched [dict create]
foreach name [eco_changed_nets $start_nets] {
    dict set touched $name 1
}
set held_insts {}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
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
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin {*}[eco_repair_options]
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
eco_legalize $repaired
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

set drc_report [file join $build_dir reports relu_drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
    -top_routing_layer [lindex [split $route_signal_layers -] 1] -verbose 1
puts "Router violations: [count_violations $drc_report]"
puts "Antenna violations: [check_antennas -report_file [file join $build_dir reports relu_antenna.rpt]]"

filler_placement $fill_cells
global_connect
check_placement -verbose

set moved [eco_moved_cells $start_places]
puts "ECO cells moved: [llength $moved] [lrange $moved 0 9]"
write_stage eco
write_def [file join $build_dir eco.def]
write_verilog [file join $build_dir eco.v]

extract_parasitics -ext_model_file [file join [kit_platform] rcx_patterns.rules]
write_spef [file join $build_dir eco.spef]
foreach corner {slow typical fast} {
    read_spef -corner $corner [file join $build_dir eco.spef]
}
report_stage relu
report_clock_tree relu $clock_slew_limit
