# Clock tree of pim_channel

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir reports.tcl]

read_corner_views
read_db [file join $build_dir placed.odb]
tool_settings
read_sdc $sdc_file
foreach sdc $sdc_more {
    read_sdc $sdc
}
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
constrain_partition_legs

# Tree
# The slew aim on the clock path holds in this session alone, for the builder.
set_max_transition $clock_path_slew -clock_path [get_clocks clk]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_sink_slew $clock_sink_slew -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_top_clock tree $clock_slew_limit

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Partition branches
# The builder leaves the partitions' registers 10 to 15 ps ahead of the top's,
# which the bank read ports pay for in full. A buffer before each clock pin
# that is early takes up the gap; of the candidates, the one that comes
# nearest the top's mean at the slow corner stays.
proc partition_offset {inst corner} {
    set registers [lindex [partition_clock_arrival $inst $corner] 2]
    return [expr {$registers - [mean [dict values [top_register_arrivals $corner]]]}]
}

set db [ord::get_db]
foreach inst [get_partitions] {
    set offset [partition_offset $inst slow]
    if {$offset > -$clock_balance_ps} {
        continue
    }
    set index [lsearch [get_partitions] $inst]
    set box [[$inst findITerm clk] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMax]) / $dbu + $partition_halo_north}]]
    set buffer [insert_buffer -buffer_cell [lindex $clock_delay_cells 0] -load_pins [list "[$inst getName]/clk"] \
        -location $location -buffer_name partition_clock_delay_$index -net_name partition_clock_$index]
    set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
    estimate_parasitics -placement
    set best ""
    foreach cell $clock_delay_cells {
        $buffer swapMaster [$db findMaster $cell]
        set result [partition_offset $inst slow]
        if {$best eq "" || abs($result) < abs($best_offset)} {
            set best $cell
            set best_offset $result
        }
    }
    $buffer swapMaster [$db findMaster $best]
    puts [format "clock: %s %+.1f ps from the top's registers, %+.1f ps behind %s" [$inst getName] $offset \
        $best_offset $best]
}
detailed_placement
estimate_parasitics -placement
report_top_clock balanced $clock_slew_limit

# Port budgets count from the clock arrival at the port registers, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file
foreach sdc $sdc_more {
    read_sdc $sdc
}
constrain_partition_legs
estimate_parasitics -placement

# Setup at the slow corner, then hold at the slow and fast corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_top_clock clock $clock_slew_limit
report_stage clock
report_legs [file join $build_dir reports clock_legs.rpt]
write_stage clock
