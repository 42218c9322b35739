# Placement guides of the top's units

# Cells without a unit's name join the group of most of their neighbours,
# over nets of a few pins, pass by pass until no cell changes.
proc assign_by_neighbours {members_name max_fanout} {
    upvar 1 $members_name members
    set block [ord::get_db_block]
    for {set pass 0} {$pass < 20} {incr pass} {
        set changes {}
        foreach inst [$block getInsts] {
            if {[dict exists $members $inst] || [[$inst getMaster] isBlock] || [$inst isFixed]} {
                continue
            }
            set votes [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $max_fanout} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst && [dict exists $members $neighbour]} {
                        dict incr votes [dict get $members $neighbour]
                    }
                }
            }
            if {[dict size $votes]} {
                lappend changes $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            }
        }
        if {[llength $changes] == 0} {
            break
        }
        foreach {inst group} $changes {
            dict set members $inst $group
        }
    }
}

# One region and group for each entry of regions (name and boxes in um).
# Cells join by the name patterns of their group, then by their neighbours,
# and the rest join the default group.
proc create_guides {regions patterns default max_fanout} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set members [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        dict for {name list} $patterns {
            foreach pattern $list {
                if {[string match $pattern [$inst getName]]} {
                    dict set members $inst $name
                    break
                }
            }
        }
    }
    assign_by_neighbours members $max_fanout

    set groups [dict create]
    dict for {name boxes} $regions {
        set region [odb::dbRegion_create $block $name]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        }
        dict set groups $name [odb::dbGroup_create $region $name]
    }
    set counts [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        set name $default
        if {[dict exists $members $inst]} {
            set name [dict get $members $inst]
        }
        [dict get $groups $name] addInst $inst
        dict incr counts $name
    }
    return $counts
}

proc remove_guides {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}
