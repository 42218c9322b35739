# Placement of the top's cells around the fixed partitions

source [file join [file dirname [info script]] setup.tcl]
foreach script {readout_chain guides scan reports} {
    source [file join $flow_dir $script.tcl]
}
source [file join $root_dir flow lib spares.tcl]

read_views
read_db [file join $build_dir pdn.odb]
tool_settings
read_sdc $sdc_file
foreach sdc $sdc_more {
    read_sdc $sdc
}
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [get_partitions]

constrain_partition_legs

# Readout chain
foreach {side order} {west {0 1 2 3} east {7 6 5 4}} {
    set side_partitions [lmap index $order {lindex $partitions $index}]
    lassign [rebuild_readout_chain "u_readout.${side}_data*" $side_partitions $readout_chain_cell] rebuilt kept
    puts "place: $side readout merge rebuilt as a chain on $rebuilt bits"
    if {$kept > 0} {
        error "$kept bits of the $side readout merge have another shape than an OR of the four partitions"
    }
}

# Placement guides
# Global placement keeps a group's cells inside its region and every other
# cell out of it, so every cell joins a group. The broadcast and readout merge
# registers so stay at the spine's north end, and the strip carries no leg
# back to them. The regions only guide global placement; repair and
# legalization run without them and keep the cells near their places.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set spine_west [expr {double([[[lindex $partitions 3] getBBox] xMax]) / $dbu}]
set spine_east [expr {double([[[lindex $partitions 4] getBBox] xMin]) / $dbu}]
set partition_south [expr {double([[[lindex $partitions 0] getBBox] yMin]) / $dbu}]
set strip_south [expr {double([[[lindex $partitions 0] getBBox] yMax]) / $dbu}]
set spine_split_y [expr {$partition_south + $spine_split * ($strip_south - $partition_south)}]

set regions [dict create \
    spine_south [list [list $spine_west 0 $spine_east $spine_split_y]] \
    spine_north [list [list $spine_west $spine_split_y $spine_east $die_top]] \
    strip [list [list 0 $strip_south $spine_west $die_top] [list $spine_east $strip_south $die_width $die_top]]]
set patterns [dict create spine_south $spine_south_cells spine_north $spine_north_cells strip $strip_cells]
dict for {name count} [create_guides $regions $patterns strip $guide_max_fanout] {
    puts "place: $name guides $count cells"
}

# Global placement
# The placer's own repairs stay off, because cells that they add belong to no
# group and the regions leave them no rows.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
puts "place: scan chains of [stitch_top_chains $scan_chains scan_in scan_out] flops"
remove_guides

# Port buffers
# Every input that reaches anything but one buffer or inverter, and every
# output of a partition, gets a buffer of its own at the port, on the row
# nearest to it. The port's net then stays as it is, so no repair takes the
# buffer out. Each bank port sits straight below its partition pin, so its
# buffer stands in the band under the partition, and both of its nets stay.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffered_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk}} {
        continue
    }
    set pins [$net getITerms]
    set partition_pin 0
    foreach iterm $pins {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set partition_pin 1
        }
    }
    if {[$bterm getIoType] eq "OUTPUT" && !$partition_pin} {
        continue
    }
    if {[llength $pins] == 1 && !$partition_pin \
        && [regexp {^(BUF|INV|CKINV)} [[[[lindex $pins 0] getInst] getMaster] getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $row_height)}]
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_buffer -net_name port_net
    lappend buffered_ports [$bterm getName]
}
puts "place: [llength $buffered_ports] ports buffered"
set_dont_touch [concat [get_nets -of_objects [get_ports $buffered_ports]] [bank_nets]]

# Spare cells, off the scan chains, which are stitched by now
if {$spare_groups > 0} {
    place_spare_groups spare_ $spare_masters $spare_tie $spare_groups $spare_anchors
}

# Repair and legalization
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -case_ports
repair_timing -setup
detailed_placement
estimate_parasitics -placement
report_stage placed_estimate
report_legs [file join $build_dir reports placed_legs_estimate.rpt]

# Strip congestion
# The router's table of resources and overflow by layer is kept, and its
# marker file is written only where a gcell overflows.
set route_guides [file join $build_dir reports placed_route.guide]
tee -file [file join $build_dir reports placed_congestion.rpt] [list global_route -allow_congestion -verbose \
    -guide_file $route_guides -congestion_report_file [file join $build_dir reports placed_overflow.rpt]]
report_strip_crossings $route_guides $partitions $strip_south [file join $build_dir reports placed_strip.rpt]
estimate_parasitics -global_routing
report_legs [file join $build_dir reports placed_legs_unrepaired.rpt]

# Repair on global routes
global_route -start_incremental
repair_timing -setup
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing

report_stage placed
report_legs [file join $build_dir reports placed_legs.rpt]
write_stage placed
write_def [file join $build_dir placed.def]
write_verilog [file join $build_dir placed.v]
