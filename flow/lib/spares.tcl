# Spare cell groups for later metal fixes, placed among the logic that such a fix would touch

# Instances whose names match any of the patterns, as {x y} of their origins
proc spare_anchor_places {patterns} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend places [$inst getLocation]
                break
            }
        }
    }
    return $places
}

# Adds count groups of group_masters, each with a tie cell that holds every input low. The groups
# are shared out over the anchors (each a list of name patterns) by their cells, one group at
# least each. An anchor's cells are cut into as many runs, west to east, as it has groups, and a
# group stands at the mean place of its run, so that every cell of the anchor has a group near
# it. Every spare cell is marked do-not-touch, so that repairs keep it. The caller legalizes.
proc place_spare_groups {prefix group_masters tie_master count anchors} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]

    set anchor_places {}
    set total 0
    foreach anchor $anchors {
        set places [lsort -integer -index 0 [spare_anchor_places $anchor]]
        if {[llength $places] == 0} {
            error "spare anchor {$anchor} matches no cell"
        }
        lappend anchor_places $places
        incr total [llength $places]
    }
    if {$count < [llength $anchors]} {
        error "$count spare groups for [llength $anchors] anchors"
    }

    # One group each, the rest by the anchors' shares of the cells
    set shares {}
    set given 0
    foreach places $anchor_places {
        set share [expr {1 + int(floor(($count - [llength $anchors]) * [llength $places] / double($total)))}]
        lappend shares $share
        incr given $share
    }
    set order [lsort -integer -decreasing -indices [lmap places $anchor_places {llength $places}]]
    for {set index 0} {$given < $count} {incr index} {
        set anchor [lindex $order [expr {$index % [llength $order]}]]
        lset shares $anchor [expr {[lindex $shares $anchor] + 1}]
        incr given
    }

    set spares {}
    set group 0
    foreach places $anchor_places share $shares anchor $anchors {
        set run [expr {[llength $places] / double($share)}]
        for {set part 0} {$part < $share} {incr part} {
            set members [lrange $places [expr {int($part * $run)}] [expr {int(($part + 1) * $run) - 1}]]
            set x [expr {round([tcl::mathop::+ {*}[lmap p $members {lindex $p 0}]] / double([llength $members]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap p $members {lindex $p 1}]] / double([llength $members]))}]

            set tie [odb::dbInst_create $block [$db findMaster $tie_master] "${prefix}${group}_tie"]
            set tie_net [odb::dbNet_create $block "${prefix}${group}_tie_net"]
            foreach mterm [[$tie getMaster] getMTerms] {
                if {[$mterm getIoType] eq "OUTPUT"} {
                    [$tie findITerm [$mterm getName]] connect $tie_net
                }
            }
            lappend spares $tie
            set index 0
            foreach master $group_masters {
                set kind [expr {[regexp {^SDF} $master] ? "ff" : "gate"}]
                set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}${group}_${kind}${index}"]
                foreach mterm [[$inst getMaster] getMTerms] {
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                        [$inst findITerm [$mterm getName]] connect $tie_net
                    }
                }
                lappend spares $inst
                incr index
            }
            foreach inst [lrange $spares end-[llength $group_masters] end] {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                $inst setDoNotTouch 1
            }
            puts [format "Spare group %d: %d cells at (%.2f, %.2f) um among %d cells of {%s}" $group \
                [expr {[llength $group_masters] + 1}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                [llength $members] $anchor]
            incr group
        }
    }
    puts "Spare cells: $group groups of [expr {[llength $group_masters] + 1}] cells"
    return $spares
}
