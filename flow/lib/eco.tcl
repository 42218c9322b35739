# Functional ECO on a routed database: the patch from flow/lib/eco_patch.py, scan, spares and
# the bookkeeping of what moved

# Options of timing repair that the tool layer adds (ECO_SETTINGS)
proc eco_repair_options {} {
    return {}
}
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
    source $::env(ECO_SETTINGS)
}

# Netlist names carry no escapes; the database escapes the brackets of names that were
# escaped identifiers, and not those of bus bits
proc eco_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc eco_connect {inst term net} {
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL"} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no pin $term"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Pins of every net, and the places of their cells, to find afterwards what the ECO changed
proc eco_net_snapshot {} {
    set snapshot [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins "port:[$bterm getName]"
        }
        dict set snapshot [$net getName] [lsort $pins]
    }
    return $snapshot
}

proc eco_changed_nets {before} {
    set after [eco_net_snapshot]
    set changed {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# A new input port with its pin beside another port's on the same edge and layer, offset
# by whole routing tracks
proc eco_add_input_port {name beside tracks pitch} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INPUT
    $bterm setSigType SIGNAL
    set reference [lindex [[$block findBTerm $beside] getBPins] 0]
    set box [lindex [$reference getBoxes] 0]
    set dbu [$block getDbUnitsPerMicron]
    set shift [expr {round($tracks * $pitch * $dbu)}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
        [expr {[$box xMax] + $shift}] [$box yMax]
    $pin setPlacementStatus FIRM
    return $net
}

# The patch: new cells and nets, their connections, the rewired endpoints and the removed
# cells. Registers become their scan twins and take clock, scan enable and chain place from
# their neighbour. Returns the new instances.
proc eco_apply_patch {patch flop_map} {
    global eco_ports eco_cells eco_nets eco_connections eco_rewired eco_removed eco_scan eco_clock_sources
    set eco_clock_sources {}
    source $patch
    set block [ord::get_db_block]
    set db [ord::get_db]

    set neighbours [dict create]
    foreach item $eco_scan {
        lassign $item name neighbour
        dict set neighbours $name $neighbour
    }

    set clock_sources $neighbours
    foreach item $eco_clock_sources {
        lassign $item name neighbour
        dict set clock_sources $name $neighbour
    }

    # Registers that go on a chain become scan flops, the others stay as synthesized
    set created {}
    foreach item $eco_cells {
        lassign $item name master
        if {[dict exists $flop_map $master] && [dict exists $neighbours $name]} {
            set master [dict get $flop_map $master]
        }
        set master_object [$db findMaster $master]
        if {$master_object eq "NULL"} {
            error "no cell $master"
        }
        lappend created [odb::dbInst_create $block $master_object $name]
    }
    foreach name $eco_nets {
        odb::dbNet_create $block $name
    }

    foreach item $eco_connections {
        lassign $item name term net_name
        set inst [eco_inst $name]
        if {[string match clock:* $net_name]} {
            set neighbour [eco_inst [dict get $clock_sources $name]]
            eco_connect $inst $term [[$neighbour findITerm CLK] getNet]
            continue
        }
        eco_connect $inst $term [eco_net $net_name]
    }

    foreach item $eco_rewired {
        lassign $item name term net_name
        if {$name eq "port"} {
            error "the patch rewires output port $term, which the ECO may not change"
        }
        eco_connect [eco_inst $name] $term [eco_net $net_name]
    }

    # Chains: the new register goes in ahead of its neighbour
    foreach item $eco_scan {
        lassign $item name neighbour_name
        set inst [eco_inst $name]
        set neighbour [eco_inst $neighbour_name]
        set scan_in [[$neighbour findITerm SI] getNet]
        eco_connect $inst SE [[$neighbour findITerm SE] getNet]
        eco_connect $inst SI $scan_in
        eco_connect $neighbour SI [[$inst findITerm QN] getNet]
    }

    foreach name $eco_removed {
        odb::dbInst_destroy [eco_inst $name]
    }
    return $created
}

# Places each new cell at the middle of the cells and pins that it connects to
# Where a connection pulls a new cell: a standard cell's origin, but the pin itself on a macro
# or a partition, whose origin is a corner far from the pin
proc eco_pin_point {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list [expr {round($x)}] [expr {round($y)}]]
        }
    }
    return [$inst getLocation]
}

proc eco_place_near_logic {insts} {
    set pending $insts
    set placed_names {}
    # Cells that only connect to other new cells take their place once those have one
    for {set round 0} {$round < 20 && [llength $pending]} {incr round} {
        set next {}
        foreach inst $pending {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    set status [$other_inst getPlacementStatus]
                    if {$status eq "NONE" || $status eq "UNPLACED"} {
                        continue
                    }
                    lassign [eco_pin_point $other] x y
                    lappend xs $x
                    lappend ys $y
                }
                foreach bterm [$net getBTerms] {
                    foreach bpin [$bterm getBPins] {
                        set box [$bpin getBBox]
                        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                    }
                }
            }
            if {[llength $xs] == 0} {
                lappend next $inst
                continue
            }
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        set pending $next
    }
    if {[llength $pending]} {
        error "[llength $pending] new cells connect to nothing placed"
    }

    # A few rounds in which each new cell moves to the middle of all that it connects to
    set new [dict create]
    foreach inst $insts {
        dict set new $inst 1
    }
    for {set round 0} {$round < 10} {incr round} {
        foreach inst $insts {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                # Wide nets pull little: they are buffered later
                if {[$net getITermCount] > 12} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst ne $inst} {
                        lassign [eco_pin_point $other] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs]} {
                $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            }
        }
    }
}

# Spare groups: common gates and a scan flop with a tie cell on every input, each group in the
# middle of one of the busiest bins of the core, spread over it. Returns the new instances.
proc eco_add_spares {prefix group_masters tie_master area_share bins} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cell_area 0.0
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set bin_width [expr {([$core xMax] - [$core xMin]) / double($bins)}]
    set bin_height [expr {([$core yMax] - [$core yMin]) / double($bins)}]
    set counts [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE"} {
            continue
        }
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        lassign [$inst getLocation] x y
        set column [expr {int(($x - [$core xMin]) / $bin_width)}]
        set row [expr {int(($y - [$core yMin]) / $bin_height)}]
        dict lappend counts "$row $column" [list $x $y]
    }

    set group_area 0.0
    foreach master [concat $group_masters [list $tie_master]] {
        set object [$db findMaster $master]
        set group_area [expr {$group_area + [$object getWidth] * double([$object getHeight]) / $dbu / $dbu}]
    }
    set groups [expr {int(ceil($area_share * $cell_area / $group_area))}]

    # Bins with logic, in serpentine order, every few taken so that the groups spread
    set busy {}
    for {set row 0} {$row < $bins} {incr row} {
        set columns [expr {$row % 2 ? [lreverse [lsort -integer [lmap c [lsearch -all -inline [dict keys $counts] "$row *"] {lindex $c 1}]]] : [lsort -integer [lmap c [lsearch -all -inline [dict keys $counts] "$row *"] {lindex $c 1}]]}]
        foreach column $columns {
            if {[llength [dict get $counts "$row $column"]] >= 20} {
                lappend busy "$row $column"
            }
        }
    }
    if {[llength $busy] < $groups} {
        error "only [llength $busy] busy bins for $groups spare groups"
    }
    set step [expr {[llength $busy] / double($groups)}]

    set spares {}
    for {set group 0} {$group < $groups} {incr group} {
        set bin [lindex $busy [expr {int($group * $step + $step / 2)}]]
        set places [dict get $counts $bin]
        set x [expr {round([tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / double([llength $places]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / double([llength $places]))}]
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] "${prefix}${group}_tie"]
        set tie_net [odb::dbNet_create $block "${prefix}${group}_tie_net"]
        set tie_output [lindex [lmap m [[$tie getMaster] getMTerms] {expr {[$m getIoType] eq "OUTPUT" ? [$m getName] : [continue]}}] 0]
        eco_connect $tie $tie_output $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend spares $tie
        set index 0
        foreach master $group_masters {
            set kind [expr {[regexp {^SDF} $master] ? "ff" : "gate"}]
            set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}${group}_${kind}${index}"]
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    eco_connect $inst [$mterm getName] $tie_net
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spares $inst
            incr index
        }
    }
    puts [format "Spare cells: %d groups of %d cells, %.1f um2 against %.1f um2 of cells (%.2f%%)" \
        $groups [expr {[llength $group_masters] + 1}] [expr {$groups * $group_area}] $cell_area \
        [expr {100.0 * $groups * $group_area / $cell_area}]]
    return $spares
}

# Legalizes the given cells alone: every other cell is locked while the placer runs
proc eco_legalize {movable} {
    set locked {}
    set free [dict create]
    foreach inst $movable {
        dict set free [$inst getName] 1
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $free [$inst getName]]} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Cells whose place differs from the snapshot's
proc eco_moved_cells {before} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
            lappend moved $name
        }
    }
    return $moved
}

proc eco_place_snapshot {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    return $places
}

# Placement and routing that leave the start's wires alone
# The router moves the wires of neighbouring nets to reach a new cell's pins. A new cell that
# stands where no M2 wire or V1 via of the start runs needs no such move, and with every other
# net's wires held the router then reroutes only the nets whose pins change.

# Sites, as "row column", under a start wire on routing levels 1 to LEVELS or a via from them
proc eco_wired_sites {levels} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    lassign [$row getOrigin] x0 y0
    set ::eco_site_grid [list $x0 $y0 $site_width $row_height]
    set wired [dict create]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    continue
                }
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$level < 1 || $level > $levels} {
                continue
            }
            for {set r [expr {([$shape yMin] - $y0) / $row_height}]} {$r <= ([$shape yMax] - $y0 - 1) / $row_height} {incr r} {
                for {set c [expr {([$shape xMin] - $x0) / $site_width}]} {$c <= ([$shape xMax] - $x0 - 1) / $site_width} {incr c} {
                    dict set wired "$r $c" 1
                }
            }
        }
    }
    return $wired
}

# Places each cell on the nearest run of free sites that no start wire crosses, within a window
# around where it stands, and legalizes the few that find none
proc eco_place_clear {insts wired} {
    lassign $::eco_site_grid x0 y0 site_width row_height
    set block [ord::get_db_block]
    set moving [dict create]
    foreach inst $insts {
        dict set moving $inst 1
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $moving $inst] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        for {set r [expr {([$box yMin] - $y0) / $row_height}]} {$r <= ([$box yMax] - $y0 - 1) / $row_height} {incr r} {
            for {set c [expr {([$box xMin] - $x0) / $site_width}]} {$c <= ([$box xMax] - $x0 - 1) / $site_width} {incr c} {
                dict set taken "$r $c" 1
            }
        }
    }
    set rows [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set first [expr {($x - $x0) / $site_width}]
        dict set rows [expr {($y - $y0) / $row_height}] [list [$row getOrient] $first \
            [expr {$first + [$row getSiteCount] - 1}]]
    }

    set unplaced {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set width [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
        set height [expr {[[$inst getMaster] getHeight] / $row_height}]
        set wanted_row [expr {($y - $y0) / $row_height}]
        set wanted_column [expr {($x - $x0) / $site_width}]
        set best {}
        set best_cost inf
        for {set dr -40} {$dr <= 40} {incr dr} {
            set r [expr {$wanted_row + $dr}]
            if {![dict exists $rows $r] || ![dict exists $rows [expr {$r + $height - 1}]]
                    || abs($dr) * $row_height >= $best_cost} {
                continue
            }
            lassign [dict get $rows $r] orient first last
            for {set dc 0} {$dc <= 1500 && abs($dr) * $row_height + $dc * $site_width < $best_cost} {incr dc} {
                foreach c [list [expr {$wanted_column + $dc}] [expr {$wanted_column - $dc}]] {
                    if {$c < $first || $c + $width - 1 > $last} {
                        continue
                    }
                    set clear 1
                    for {set k 0} {$clear && $k < $width} {incr k} {
                        for {set h 0} {$h < $height} {incr h} {
                            set key "[expr {$r + $h}] [expr {$c + $k}]"
                            if {[dict exists $taken $key] || [dict exists $wired $key]} {
                                set clear 0
                                break
                            }
                        }
                    }
                    set cost [expr {abs($dr) * $row_height + abs($c - $wanted_column) * $site_width}]
                    if {$clear && $cost < $best_cost} {
                        set best_cost $cost
                        set best [list $r $c $orient]
                    }
                }
            }
        }
        if {$best eq {}} {
            lappend unplaced $inst
            continue
        }
        lassign $best r c orient
        $inst setOrient $orient
        $inst setLocation [expr {$x0 + $c * $site_width}] [expr {$y0 + $r * $row_height}]
        $inst setPlacementStatus PLACED
        for {set k 0} {$k < $width} {incr k} {
            for {set h 0} {$h < $height} {incr h} {
                dict set taken "[expr {$r + $h}] [expr {$c + $k}]" 1
            }
        }
    }
    puts "ECO clear places: [expr {[llength $insts] - [llength $unplaced]}] of [llength $insts] cells"
    if {[llength $unplaced]} {
        eco_legalize $unplaced
    }
}

# Each net's wires become special wiring, which the router only avoids, and its own wire is set
# aside until eco_release_wires puts it back
proc eco_hold_wires {nets} {
    set held {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $special]
    }
    return $held
}

proc eco_release_wires {held} {
    foreach item $held {
        lassign $item net wire special
        odb::dbSWire_destroy $special
        $net clearSpecial
        $wire attach $net
    }
}
