# Pins of pim_channel in the order of the memory die's column I/O strip

source [file join [file dirname [info script]] setup.tcl]

read_views
read_db [file join $build_dir floorplan.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

set layer [[ord::get_db_tech] findLayer $signal_pin_layer]
set layer_width [expr {double([$layer getWidth]) / $dbu}]
set track_grid [$block findTrackGrid $layer]
set track_origin [expr {double([lindex [$track_grid getGridX] 0]) / $dbu}]
set track_pitch [expr {double([lindex [$track_grid getGridX] 1]) / $dbu - $track_origin}]

proc on_track {x} {
    set k [expr {round(($x - $::track_origin) / $::track_pitch)}]
    return [expr {$::track_origin + $k * $::track_pitch}]
}

proc place_south {port x} {
    place_pin -pin_name $port -layer $::signal_pin_layer -location [list $x [expr {$::pin_depth / 2}]] \
        -pin_size [list $::layer_width $::pin_depth]
}

proc place_north {port x} {
    place_pin -pin_name $port -layer $::signal_pin_layer \
        -location [list $x [expr {$::die_top - $::pin_depth / 2}]] \
        -pin_size [list $::layer_width $::pin_depth]
}

# Ports of a bus, lowest bit first
proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# Ports in a row centred on x, at the given pitch
proc place_row {edge ports center pitch} {
    set x [expr {$center - $pitch * ([llength $ports] - 1) / 2.0}]
    foreach port $ports {
        place_$edge $port [on_track $x]
        set x [expr {$x + $pitch}]
    }
}

set partitions [get_partitions]

# Bank ports straight below the partitions' own data pins
for {set index 0} {$index < $partition_count} {incr index} {
    set inst [lindex $partitions $index]
    foreach iterm [$inst getITerms] {
        set term [[$iterm getMTerm] getName]
        if {![regexp {^(rd|wb)_data\[(\d+)\]$} $term -> kind bit]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set port [format "bank_%s_data\[%d\]" $kind [expr {256 * $index + $bit}]]
        place_south $port [on_track $x]
    }
}

set spine_west [expr {double([[[lindex $partitions 3] getBBox] xMax]) / $dbu}]
set spine_east [expr {double([[[lindex $partitions 4] getBBox] xMin]) / $dbu}]
set spine_center [expr {($spine_west + $spine_east) / 2.0}]

# Global data bus and command port below the spine
# Write and read bytes of the bus sit side by side, as the bank bytes do, with
# the bus control and the command port between the two halves of the bus.
set bus_half0 {}
set bus_half1 {}
for {set byte 0} {$byte < 32} {incr byte} {
    set pair {}
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
        lappend pair "gdb_wr_data\[$bit\]"
    }
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
        lappend pair "gdb_rd_data\[$bit\]"
    }
    if {$byte < 16} {
        lappend bus_half0 {*}$pair
    } else {
        lappend bus_half1 {*}$pair
    }
}
set control [concat gdb_wr_valid [bits gdb_wr_part 3] [bits gdb_wr_row 6] gdb_wr_chop \
    gdb_wr_bus_half gdb_wr_row_half gdb_rd_valid \
    cmd_mrw_valid [bits cmd_mrw_addr 7] [bits cmd_mrw_data 8] cmd_step \
    cmd_rd_valid [bits cmd_rd_part 3] cmd_rd_acc [bits cmd_rd_slice 2]]
set south_row [concat $bus_half0 $control $bus_half1]
set span [expr {$south_pin_pitch * ([llength $south_row] - 1)}]
if {$span > $spine_east - $spine_west} {
    error "[llength $south_row] bus and command pins at $south_pin_pitch um need $span um, more than the spine"
}
place_row south $south_row $spine_center $south_pin_pitch

# Ring, clocks, resets and the top's scan chains above the spine, clk in the middle
set ring_fields {valid resp hop:4 write refused addr:7 data:8}
set ring_in {}
set ring_out {}
foreach field $ring_fields {
    lassign [split $field :] name width
    if {$width eq ""} {
        lappend ring_in ring_in_$name
        lappend ring_out ring_out_$name
    } else {
        lappend ring_in {*}[bits ring_in_$name $width]
        lappend ring_out {*}[bits ring_out_$name $width]
    }
}
set west_of_clk [concat {scan_in[8]} {scan_in[9]} {scan_in[10]} $ring_in ring_rst_n ring_clk]
set east_of_clk [concat rst_n scan_en $ring_out {scan_out[8]} {scan_out[9]} {scan_out[10]}]
place_north clk [on_track $spine_center]
place_row north $west_of_clk [expr {$spine_center - $north_pin_pitch * ([llength $west_of_clk] + 1) / 2.0}] \
    $north_pin_pitch
place_row north $east_of_clk [expr {$spine_center + $north_pin_pitch * ([llength $east_of_clk] + 1) / 2.0}] \
    $north_pin_pitch

# Partition scan chains enter above their first partition and leave above their last
proc partition_center {index} {
    set box [[lindex $::partitions $index] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}
place_row north [lrange [bits scan_in 8] 0 3] [partition_center 0] $north_pin_pitch
place_row north [lrange [bits scan_out 8] 0 3] [partition_center 3] $north_pin_pitch
place_row north [lrange [bits scan_in 8] 4 7] [partition_center 4] $north_pin_pitch
place_row north [lrange [bits scan_out 8] 4 7] [partition_center 7] $north_pin_pitch

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        puts "pins: [$bterm getName] has no place"
        incr unplaced
    }
}
if {$unplaced} {
    error "$unplaced ports have no place"
}

write_db [file join $build_dir pins.odb]
