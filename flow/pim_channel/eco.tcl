# ECO on the routed pim_channel, for the last misses on extracted wires

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir reports.tcl]

read_corner_views
read_db [file join $build_dir routed.odb]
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

# Timing as routed
foreach corner {slow typical fast} {
    read_spef -corner $corner [file join $build_dir routed.spef]
}
report_stage eco_before
report_top_clock eco_before $clock_slew_limit

remove_fillers
global_route -start_incremental
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Partition branches on extracted wires
# Repairs leave the bank ports' nets as they are, so the partition's clock is
# what moves their slack: a partition clocked early loses read setup and
# write-back hold, one clocked late the reverse. The clock stage balances the branches
# on estimated wires, and the routed branches come out up to 20 ps apart from
# there, either way. Each partition's delay buffer takes the cell, or the pair
# of cells behind a second buffer, or its removal, that leaves the best of the
# four worst slacks at its bank ports.
proc worst_slack_at {kind delay objects} {
    set path_end [find_timing_paths -$kind $objects -path_delay $delay -group_path_count 1]
    if {[llength $path_end] == 0} {
        return 1e9
    }
    return [get_property [lindex $path_end 0] slack]
}

proc bank_port_slack {index inst} {
    set read [get_pins -of_objects [get_cells [$inst getName]] -filter "name =~ rd_data*"]
    set write {}
    for {set bit [expr {256 * $index}]} {$bit < 256 * ($index + 1)} {incr bit} {
        lappend write "bank_wb_data\[$bit\]"
    }
    set write [get_ports $write]
    set slacks [list [worst_slack_at to max $read] [worst_slack_at to min $read] \
        [worst_slack_at to max $write] [worst_slack_at to min $write]]
    foreach pattern $::eco_clock_setup_inputs {
        lappend slacks [worst_slack_at to max [get_pins -of_objects [get_cells [$inst getName]] -filter "name =~ $pattern"]]
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# Tries each cell on each buffer in turn; leaves the best set and returns its slack
proc best_cells {index inst buffers cells} {
    set db [ord::get_db]
    set best [lmap buffer $buffers {[$buffer getMaster] getName}]
    set best_slack [bank_port_slack $index $inst]
    set choices {{}}
    foreach buffer $buffers {
        set longer {}
        foreach choice $choices {
            foreach cell $cells {
                lappend longer [concat $choice $cell]
            }
        }
        set choices $longer
    }
    foreach choice $choices {
        foreach buffer $buffers cell $choice {
            $buffer swapMaster [$db findMaster $cell]
        }
        set slack [bank_port_slack $index $inst]
        if {$slack > $best_slack} {
            set best $choice
            set best_slack $slack
        }
    }
    foreach buffer $buffers cell $best {
        $buffer swapMaster [$db findMaster $cell]
    }
    return [list $best $best_slack]
}

proc destroy_wires {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

set block [ord::get_db_block]
set index 0
foreach inst [get_partitions] {
    set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match partition_clock_delay_* [$buffer getName]]} {
        incr index
        continue
    }
    set before [bank_port_slack $index $inst]
    destroy_wires $buffer
    lassign [best_cells $index $inst [list $buffer] $eco_clock_delay_cells] single single_slack

    # The partition straight on the tree's leaf, without the buffer
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set clock_pin [$inst findITerm clk]
    $clock_pin disconnect
    $clock_pin connect $input
    set bypass_slack [bank_port_slack $index $inst]
    if {$bypass_slack > $single_slack + 1.0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        puts [format "eco: %s bank port slack %.1f ps, %.1f ps without its delay buffer" [$inst getName] \
            $before $bypass_slack]
        incr index
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $output

    # A second buffer ahead of the first, kept only where it gains
    set box [$buffer getBBox]
    set second [insert_buffer -buffer_cell [lindex $eco_clock_delay_cells 0] \
        -load_pins [list "[$buffer getName]/A"] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name partition_clock_delay_${index}_second -net_name partition_clock_${index}_second]
    set second [$block findInst [get_full_name $second]]
    lassign [best_cells $index $inst [list $second $buffer] $eco_clock_delay_pairs] pair pair_slack
    if {$pair_slack > $single_slack + 1.0} {
        set chosen $pair
        set slack $pair_slack
    } else {
        set input [[$second findITerm A] getNet]
        set output [[$second findITerm Y] getNet]
        [$buffer findITerm A] disconnect
        odb::dbInst_destroy $second
        odb::dbNet_destroy $output
        [$buffer findITerm A] connect $input
        $buffer swapMaster [[ord::get_db] findMaster $single]
        set chosen $single
        set slack [bank_port_slack $index $inst]
    }
    puts [format "eco: %s bank port slack %.1f ps, %.1f ps behind %s" [$inst getName] $before $slack $chosen]
    incr index
}

# Repair, with the touched nets routed again
repair_design -slew_margin $slew_margin -case_ports
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

set drc_report [file join $build_dir reports eco_drc.rpt]
file delete $drc_report
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
puts "Router violations: [count_violations $drc_report]"
puts "Antenna violations: [check_antennas -report_file [file join $build_dir reports eco_antenna.rpt]]"

filler_placement $fill_cells
global_connect
check_placement -verbose

# The databases go out before extraction, which drops the router's patches
write_stage final
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]

extract_parasitics -ext_model_file [file join [kit_platform] rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
foreach corner {slow typical fast} {
    read_spef -corner $corner [file join $build_dir final.spef]
}
report_stage final
report_top_clock final $clock_slew_limit
report_legs [file join $build_dir reports final_legs.rpt]
