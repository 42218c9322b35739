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

# Clock tree delay inside the partition, from its view's clock tree path arcs:
# a dict of index and values (rising edge) for min and max
proc clock_tree_path_table {lib_file} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        error "$lib_file has no clk pin"
    }
    set end [string first {pin(} $text [expr {$start + 1}]]
    set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set table [dict create]
    foreach side {min max} {
        # \u007b and \u007d stand for the braces of the Liberty groups
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \u007b\s*values\("([^"]*)"\)} $side]
        if {![regexp $pattern $pin_text -> template values]} {
            error "$lib_file has no ${side}_clock_tree_path arc on clk"
        }
        set pattern [format {lu_table_template\(%s\) \u007b[^\u007d]*index_1\("([^"]*)"\)} $template]
        if {![regexp $pattern $text -> index]} {
            error "$lib_file has no template $template"
        }
        dict set table $side [list [split $index ,] [split $values ,]]
    }
    return $table
}

proc interpolate {index values x} {
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Registers of the top that a port of the clock reaches, or that reach one,
# through logic alone
proc port_registers {clock} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk ring_clk rst_n ring_rst_n scan_en}} {
            lappend inputs $port
        }
    }
    set cells {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        dict set cells [get_full_name $cell] 1
    }
    set registers {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $cells [get_full_name $cell]] && ![get_property $cell is_macro]} {
            lappend registers [get_full_name $pin]
        }
    }
    return $registers
}

# Mean clock arrival at the top's own registers in one corner, clock gates
# and partitions aside, and the list of arrivals
proc top_register_arrivals {corner} {
    set arrivals {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set arrival [pin_clock_arrival [get_full_name $pin] $corner]
        if {$arrival ne ""} {
            dict set arrivals [get_full_name $pin] $arrival
        }
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock arrival at a partition's own registers: at its pin, plus the view's
# internal delay at the pin's slew, midway between its earliest and latest
# register. Returns pin arrival, slew and register arrival.
proc partition_clock_arrival {inst corner} {
    set pin "[$inst getName]/clk"
    if {![dict exists $::clock_tree_tables $corner]} {
        dict set ::clock_tree_tables $corner [clock_tree_path_table [dict get $::partition_libs $corner]]
    }
    set table [dict get $::clock_tree_tables $corner]
    set arrival [pin_clock_arrival $pin $corner]
    set slew [pin_slew $pin $corner]
    set internal 0.0
    foreach side {min max} {
        lassign [dict get $table $side] index values
        set internal [expr {$internal + [interpolate $index $values $slew] / 2.0}]
    }
    return [list $arrival $slew [expr {$arrival + $internal}]]
}
set clock_tree_tables [dict create]

# Clock arrival at the top's registers, at the port registers and at the
# partitions' own registers, with the worst clock-network slew, for every
# corner loaded
proc report_top_clock {stage slew_limit} {
    set path [file join $::build_dir reports ${stage}_clock.rpt]
    set lines {}
    set network [clock_network_pins clk]
    set port_pins [port_registers clk]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        set arrivals [top_register_arrivals $corner]
        set values [dict values $arrivals]
        set top_mean [mean $values]
        lappend lines [format "%s: top registers %d, mean %.1f ps, %.1f to %.1f" $corner [llength $values] \
            $top_mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        set port_arrivals [lmap pin $port_pins {dict get $arrivals $pin}]
        if {[llength $port_arrivals]} {
            set low [tcl::mathfunc::min {*}$port_arrivals]
            set high [tcl::mathfunc::max {*}$port_arrivals]
            lappend lines [format "%s: port registers %d, %.1f to %.1f ps (%+.1f to %+.1f from the mean)" $corner \
                [llength $port_arrivals] $low $high [expr {$low - $top_mean}] [expr {$high - $top_mean}]]
        }
        foreach inst [get_partitions] {
            lassign [partition_clock_arrival $inst $corner] arrival slew registers
            lappend lines [format "%s: %-22s pin %.1f ps, slew %.1f ps, registers %.1f ps (%+.1f from the top's mean)" \
                $corner [$inst getName] $arrival $slew $registers [expr {$registers - $top_mean}]]
        }
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach pin $network {
            set slew [pin_slew $pin $corner]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin
            }
            if {$slew > $slew_limit} {
                incr over
            }
        }
        lappend lines [format "%s: worst clock slew %.1f ps at %s, %d pins over %s ps" $corner $worst $worst_pin \
            $over $slew_limit]
    }
    puts [join $lines \n]
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
}
