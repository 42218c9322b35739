# Partition floorplan: outline, pins, macros, taps, lane guides and scan flops

source [file join [file dirname [info script]] setup.tcl]

read_kit_views
read_kit_timing SS
read_verilog $netlist
link_design $block
read_sdc $sdc_func

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Outline from the netlist's cell area, each flop counted at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_flop_map [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_flop_map [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$cell_area / $core_utilization + $macro_area}]

# The outline was frozen with the RTL (die 78.084 x 108.810 um). The netlist's need at the
# planned utilization is only reported, and a netlist that needs more than the frozen core stops
# the stage.
set south_span [expr {[llength [get_ports {rd_data[*] wb_data[*]}]] * $south_pin_tracks * $pin_track_pitch}]
set core_width $frozen_core_width
set core_height $frozen_core_height
if {$core_width < $south_span + 2.0 * $core_margin} {
    error [format "the frozen core is %.3f um wide, and the south pins need %.3f um" $core_width \
        [expr {$south_span + 2.0 * $core_margin}]]
}
set start_utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
if {$start_utilization > $core_utilization_max} {
    error [format "the netlist needs %.1f um2 of core at %.2f utilization, and the frozen core has %.1f um2, %.1f%% full" \
        $core_area $core_utilization [expr {$core_width * $core_height}] [expr {100.0 * $start_utilization}]]
}
set die_width [expr {$core_width + 2.0 * $core_margin}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core needed %.1f um2, frozen core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join [kit_platform] openRoad make_tracks.tcl]

source [file join [file dirname [info script]] pins.tcl]

# Macros: macro m holds row bytes 8m to 8m+7, found from the lane that its read data reaches
proc macro_lane {macro} {
    set nets [list [[$macro findITerm {rd_out[0]}] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.} [$load getName] -> lane]} {
                    return $lane
                }
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    error "no lane found behind [$macro getName]"
}

set macros {}
foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros [expr {[macro_lane $inst] / 8}] $inst
    }
}
if {[lsort [dict keys $macros]] ne {0 1 2 3}} {
    error "expected macros for bytes 0-7, 8-15, 16-23 and 24-31, found [dict keys $macros]"
}

# Two stacks at the north end, pins (all on the left edge) towards the middle. The outer lanes
# of each half (0-7 and 24-31) take the lower macro. Rows of M4 pins stay on M4 tracks.
set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set core_top [expr {$core_margin + $core_height}]
set core_right [expr {$core_margin + $core_width}]
set macro_low [expr {floor(($core_top - 2.0 * $macro_height - $macro_stack_gap) / $pin_track_pitch) * $pin_track_pitch}]
set macro_high [expr {$macro_low + $macro_height + $macro_stack_gap}]
set macro_west $core_margin
set macro_east [expr {$core_right - $macro_width}]
set macro_sites [dict create \
    0 [list $macro_west $macro_low MY] \
    1 [list $macro_west $macro_high MY] \
    2 [list $macro_east $macro_high R0] \
    3 [list $macro_east $macro_low R0]]
dict for {index inst} $macros {
    lassign [dict get $macro_sites $index] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Taps, with rows cut around the macros. The macro width is no whole number of sites, so the
# side halo is stretched until the cut rows end on the site grid.
set macro_halo_x [expr {ceil(($macro_width + $macro_halo) / $site_width - 1e-6) * $site_width - $macro_width}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo

# Scan flops replace the plain ones before any grouping, which a swapped cell would lose
set swapped [swap_scan_flops $scan_flop_map scan_en]
puts "Scan: $swapped flops swapped"

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Operand bands. The registers that take a macro's read data stand in a band beside its pins,
# which they fill only in part, so the macros' hold buffers find room there after the clock tree.
set band_low [expr {$macro_low - $macro_halo}]
set west_band [expr {$macro_west + $macro_width + $macro_halo_x}]
set east_band [expr {$macro_east - $macro_halo_x - $hold_band_width}]
set band_regions {}
foreach side {west east} x [list $west_band $east_band] {
    set region [odb::dbRegion_create $block_db operand_$side]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [to_dbu $x] [to_dbu $band_low] [to_dbu [expr {$x + $hold_band_width}]] [to_dbu $core_top]
    lappend band_regions $region
}
set operand_cells 0
dict for {index macro} $macros {
    set region [lindex $band_regions [expr {$index < 2 ? 0 : 1}]]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [string match SDF* [[$inst getMaster] getName]] && [$inst getRegion] eq "NULL"} {
                $region addInst $inst
                incr operand_cells
            }
        }
    }
}
if {$operand_cells == 0} {
    error "no register takes the macros' read data"
}
puts "Operand bands: $operand_cells registers"

# Lane membership. Synthesis keeps the names of registers and clock gates only, so each lane
# also takes the logic in the fan-in cones of its own cells that no other lane or block shares.
proc lane_of_cell {inst} {
    if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
        return $lane
    }
    return ""
}

proc is_cone_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|TAPCELL)} [$master getName]]}
}

set lane_members [dict create]
foreach inst [$block_db getInsts] {
    set lane [lane_of_cell $inst]
    if {$lane ne ""} {
        dict lappend lane_members $lane $inst
    }
}

set cone_lanes [dict create]
dict for {lane stack} $lane_members {
    set seen [dict create]
    while {[llength $stack]} {
        set current [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                set name [$source getName]
                if {[dict exists $seen $name] || [lane_of_cell $source] ne "" || ![is_cone_cell $source]} {
                    continue
                }
                dict set seen $name 1
                dict set cone_lanes $name $lane 1
                lappend stack $source
            }
        }
    }
}
dict for {name owners} $cone_lanes {
    if {[dict size $owners] == 1} {
        dict lappend lane_members [lindex [dict keys $owners] 0] [$block_db findInst $name]
    }
}

proc cell_area {insts} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

set lane_area 0.0
dict for {lane insts} $lane_members {
    set lane_area [expr {$lane_area + [cell_area $insts]}]
}
set other_area -$lane_area
foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAP* [[$inst getMaster] getName]] && [$inst getRegion] eq "NULL"} {
        set other_area [expr {$other_area + [cell_area [list $inst]]}]
    }
}

# Lane guides. The lanes fill the core below the macros, and between the two macro stacks also
# the column up to a band at the north edge, which holds the input, control and readout
# registers at the same utilization as the lanes. Lane strips are cut for equal area from west
# to east. The outer lanes under the macros are therefore wider than their pin groups and the
# middle ones narrower, but each strip still lies over its own pins within a few microns.
set lane_top [expr {floor(($band_low - $lane_gap) / $row_height) * $row_height}]
set column_west [expr {$west_band + $hold_band_width}]
set column_east $east_band
set column_width [expr {$column_east - $column_west}]
set reserve [expr {ceil($other_area / $core_utilization / $column_width / $row_height) * $row_height}]
set column_top [expr {$core_top - $reserve}]

set low_height [expr {$lane_top - $core_margin}]
set high_height [expr {$column_top - $lane_top}]
set guide_count [expr {$lane_count / $lanes_per_guide}]
set strip_area [expr {($core_width * $low_height + $column_width * $high_height) / $guide_count}]

proc strip_edge {area} {
    global core_margin column_west column_east low_height high_height
    set west_area [expr {($column_west - $core_margin) * $low_height}]
    set column_area [expr {($column_east - $column_west) * ($low_height + $high_height)}]
    if {$area <= $west_area} {
        return [expr {$core_margin + $area / $low_height}]
    } elseif {$area <= $west_area + $column_area} {
        return [expr {$column_west + ($area - $west_area) / ($low_height + $high_height)}]
    }
    return [expr {$column_east + ($area - $west_area - $column_area) / $low_height}]
}

set strip_edges [list $core_margin]
for {set strip 1} {$strip < $guide_count} {incr strip} {
    set edge [strip_edge [expr {$strip * $strip_area}]]
    lappend strip_edges [expr {$core_margin + round(($edge - $core_margin) / $site_width) * $site_width}]
}
lappend strip_edges $core_right

proc pin_x {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

set worst_offset 0.0
for {set strip 0} {$strip < $guide_count} {incr strip} {
    set west [lindex $strip_edges $strip]
    set east [lindex $strip_edges [expr {$strip + 1}]]
    set first [expr {$strip * $lanes_per_guide}]
    set last [expr {$first + $lanes_per_guide - 1}]
    set region [odb::dbRegion_create $block_db lanes_${first}_$last]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [to_dbu $west] [to_dbu $core_margin] [to_dbu $east] [to_dbu $lane_top]
    set high_west [expr {max($west, $column_west)}]
    set high_east [expr {min($east, $column_east)}]
    if {$high_east > $high_west} {
        odb::dbBox_create $region [to_dbu $high_west] [to_dbu $lane_top] [to_dbu $high_east] [to_dbu $column_top]
    }
    for {set lane $first} {$lane <= $last} {incr lane} {
        foreach inst [dict get $lane_members $lane] {
            $region addInst $inst
        }
    }

    set pins_middle [expr {([pin_x "rd_data\[[expr {8 * $first}]\]"] + [pin_x "wb_data\[[expr {8 * $last + 7}]\]"]) / 2.0}]
    set worst_offset [expr {max($worst_offset, abs(($west + $east) / 2.0 - $pins_middle))}]
}
puts [format "Lanes: %.0f um2 of cells in %d strips, up to %.2f um and between the macros %.2f um; strips within %.2f um of their pins" \
    $lane_area $guide_count $lane_top $column_top $worst_offset]
puts [format "Other cells: %.0f um2 in a band of %.2f um at the north edge" $other_area $reserve]

write_stage floorplan
report_stage floorplan 0
