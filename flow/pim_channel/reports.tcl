# Reports of the strip: broadcast and readout legs, wires across the strip

proc partition_pins {index pattern} {
    set inst [lindex [get_partitions] $index]
    return [get_pins -of_objects [get_cells [$inst getName]] -filter "name =~ $pattern"]
}

# Worst slack into each partition's bc_ and sel_ pins and out of its ro_data
# pins, and the latest arrival at its bc_ pins, which the partition's budget
# bounds at 0.6 of the period. The far legs (partitions 0 and 7) follow in full.
proc report_legs {path} {
    set format "%-10s %14s %12s %12s %12s"
    set lines [list [format $format partition bc_arrival_ps bc_slack_ps sel_slack_ps ro_slack_ps]]
    for {set index 0} {$index < $::partition_count} {incr index} {
        set row [list $index]
        foreach {pattern kind} {bc_* to bc_* to sel_* to ro_data* from} {
            set path_end [find_timing_paths -$kind [partition_pins $index $pattern] -path_delay max \
                -group_path_count 1]
            set property [expr {[llength $row] == 1 ? "arrival" : "slack"}]
            if {[llength $path_end] == 0} {
                lappend row -
            } else {
                lappend row [format %.1f [get_property [lindex $path_end 0] $property]]
            }
        }
        lappend lines [format $format {*}$row]
    }
    puts [join $lines \n]
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    foreach index {0 7} {
        report_checks -to [partition_pins $index bc_*] -path_delay max -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $path
        report_checks -from [partition_pins $index ro_data*] -path_delay max -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $path
    }
}

# Nets whose global route guides cross the strip above each partition's
# middle, by horizontal layer, against the tracks that the strip has. A guide
# file holds a net's name on a line, then its boxes as x1 y1 x2 y2 layer
# between parentheses.
proc report_strip_crossings {guide_file partitions strip_south path} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set layers {M2 M4 M6}

    set cuts {}
    foreach inst $partitions {
        set box [$inst getBBox]
        lappend cuts [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
    }

    set crossings [dict create]
    set channel [open $guide_file]
    set net ""
    while {[gets $channel line] >= 0} {
        set fields [split [string trim $line]]
        if {[llength $fields] == 1 && $fields ni {( )}} {
            set net [lindex $fields 0]
            continue
        }
        if {[llength $fields] != 5} {
            continue
        }
        lassign $fields x1 y1 x2 y2 layer
        if {$layer ni $layers || $y2 <= $strip_south * $dbu} {
            continue
        }
        foreach cut $cuts {
            lassign $cut name x
            if {$x1 < $x && $x < $x2} {
                dict set crossings $name $layer $net 1
            }
        }
    }
    close $channel

    set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
    set lines [list [format "Nets crossing the north strip (%.2f um tall) at each partition's middle" \
        [expr {$die_top - $strip_south}]]]
    lappend lines [format "%-22s %8s %8s %8s %8s %8s" cut x_um {*}$layers total]
    foreach cut $cuts {
        lassign $cut name x
        set row [list $name [format %.1f [expr {double($x) / $dbu}]]]
        set total 0
        foreach layer $layers {
            set count 0
            if {[dict exists $crossings $name $layer]} {
                set count [dict size [dict get $crossings $name $layer]]
            }
            lappend row $count
            incr total $count
        }
        lappend row $total
        lappend lines [format "%-22s %8s %8s %8s %8s %8s" {*}$row]
    }
    set row [list tracks -]
    foreach layer $layers {
        set tracks 0
        foreach y [[$block findTrackGrid [$tech findLayer $layer]] getGridY] {
            if {$y > $strip_south * $dbu} {
                incr tracks
            }
        }
        lappend row $tracks
    }
    lappend lines [format "%-22s %8s %8s %8s %8s" {*}$row]
    puts [join $lines \n]
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}
