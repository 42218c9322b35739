# Floorplan of pim_channel: eight partitions in a row with the spine between 3 and 4

source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog $netlist
link_design pim_channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
source [file join $flow_dir scan.tcl]
puts "floorplan: [swap_top_flops $scan_flop_map scan_en $scan_keep_off] flops swapped for scan flops"

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

set partitions [get_partitions]
set master [[lindex $partitions 0] getMaster]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]

# Outline
set pair_pitch [snap [expr {$partition_width + $channel_width}] $partition_grid_x]
set spine_pitch [snap [expr {$partition_width + $spine_width}] $partition_grid_x]
set west_edge [snap $side_margin $partition_grid_x]
set partition_y [snap $south_margin $partition_grid_y]
set east_end [expr {$west_edge + 6 * $pair_pitch + $spine_pitch + $partition_width}]
set die_width [snap [expr {$east_end + $side_margin}] $partition_grid_x]
set die_height [snap [expr {$partition_y + $partition_height + $strip_height}] 0.27]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
        [expr {$die_height - $core_margin}]] -site $site
source [file join [kit_platform] openRoad make_tracks.tcl]

# Partitions, unmirrored, west to east
set partition_x {}
foreach inst $partitions {
    set index [llength $partition_x]
    if {$index < 4} {
        set x [expr {$west_edge + $index * $pair_pitch}]
    } else {
        set x [expr {$west_edge + 3 * $pair_pitch + $spine_pitch + ($index - 4) * $pair_pitch}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
    # FIRM is written as FIXED in the DEF
    $inst setPlacementStatus FIRM
    lappend partition_x $x
}

set spine_west [expr {[lindex $partition_x 3] + $partition_width}]
set spine_east [lindex $partition_x 4]
set strip_south [expr {$partition_y + $partition_height}]
puts [format "floorplan: die %.3f x %.3f um, spine %.3f to %.3f um, strip from %.3f um" \
    $die_width $die_height $spine_west $spine_east $strip_south]

# Plain channels and side margins stay free of logic. The band below the
# partitions holds the bank ports' buffers alone, which placement puts there.
set partition_bottom_um [expr {$partition_y - $partition_halo}]
create_blockage -region [list 0 $partition_bottom_um $spine_west $strip_south]
create_blockage -region [list $spine_east $partition_bottom_um $die_width $strip_south]

# Rows in the spine, the strip and the port band
# Rows of the band below the partitions run from the first partition's west
# edge to the last one's east edge. Elsewhere tapcell drops the row pieces in
# the plain channels and side margins, which are narrower than the least row
# width, so no tap stands where no logic may go.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set band_start [expr {int(ceil([lindex $partition_x 0] * $dbu / $site_width)) * $site_width}]
set band_end [expr {int(floor(([lindex $partition_x end] + $partition_width) * $dbu / $site_width)) * $site_width}]
set partition_bottom [expr {round($partition_bottom_um * $dbu)}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $partition_bottom} {
        continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set y [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $band_start $y $orient HORIZONTAL \
        [expr {($band_end - $band_start) / $site_width}] $site_width
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $partition_halo -halo_width_y $partition_halo_north \
    -row_min_width [expr {$channel_width + 2.0}]

write_db [file join $build_dir floorplan.odb]
