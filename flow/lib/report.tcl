# Stage databases and reports

proc write_stage {stage} {
    write_db [file join $::build_dir $stage.odb]
}

# Standard cells without taps and fill, over the core less the macros
proc start_utilization {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set free [expr {double([$core dx]) * [$core dy]}]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set free [expr {$free - $area}]
        } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            set cells [expr {$cells + $area}]
        }
    }
    return [format "%.1f%% (%.0f um2 of cells)" [expr {100.0 * $cells / $free}] [expr {$cells / $dbu / $dbu}]]
}

# Timing is left out before placement, where every cell stands at the origin
proc report_stage {stage {timing 1}} {
    set path [file join $::build_dir reports $stage.rpt]
    file mkdir [file dirname $path]
    close [open $path w]

    set line "Utilization of the core less macros: [start_utilization]"
    puts $line
    set channel [open $path a]
    puts $channel $line
    close $channel

    if {!$timing} {
        tee -file $path -append {report_design_area}
        return
    }
    foreach command {
        {report_design_area}
        {report_tns -digits 1}
        {report_wns -digits 1}
        {report_worst_slack -max -digits 1}
        {report_worst_slack -min -digits 1}
        {report_tns -min -digits 1}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
        {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
    } {
        tee -file $path -append $command
    }
    tee -file [file join $::build_dir reports ${stage}_endpoints.rpt] -quiet \
        {report_checks -path_delay max -format end -group_path_count 200 -slack_max 0}
}

# Load pins of the clock network, found by a walk from the clock port through buffers,
# inverters and clock gates
proc clock_network_pins {port} {
    set pins {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $pins
}

# Largest of the rising and falling slews at a pin in one corner
proc pin_slew {pin corner} {
    with_output_to_variable text {report_slews -scenes $corner -digits 2 $pin}
    set worst 0.0
    foreach {all low high} [regexp -all -inline {([\d.]+):([\d.]+)} $text] {
        set worst [expr {max($worst, $high)}]
    }
    return $worst
}

# Clock arrival at a pin in one corner, midway between early and late, as the port budgets count it
proc pin_clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
    if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Insertion delay and skew at the registers, the macros' clock arrival and the worst slew at any
# pin of the clock network, for each corner loaded. Pins over slew_limit are listed in the report.
proc report_clock_tree {stage slew_limit} {
    set path [file join $::build_dir reports ${stage}_tree.rpt]
    file mkdir [file dirname $path]
    set channel [open $path w]
    set network [clock_network_pins clk]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        set arrivals {}
        foreach pin [all_registers -clock_pins] {
            set arrival [pin_clock_arrival [get_full_name $pin] $corner]
            if {$arrival ne "" && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend arrivals $arrival
            }
        }
        set macros {}
        foreach pin $network {
            set inst [[ord::get_db_block] findInst [file dirname $pin]]
            if {[[$inst getMaster] isBlock]} {
                lappend macros [pin_clock_arrival $pin $corner]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]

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
                puts $channel [format "%s: slew %.1f ps at %s over %s ps" $corner $slew $pin $slew_limit]
            }
        }
        set line [format "Clock tree at %s: insertion delay %.1f ps (registers %.1f to %.1f, skew %.1f), macros %s ps, worst slew %.1f ps at %s, %d pins over %s ps" \
            $corner $mean $earliest $latest [expr {$latest - $earliest}] \
            [join [lmap arrival [lsort -real $macros] {format %.1f $arrival}] " "] $worst $worst_pin $over $slew_limit]
        puts $line
        puts $channel $line
    }
    close $channel
}

# Markers in the detailed router's violation report. The router leaves it empty on a clean
# route, so a missing report stops the stage.
proc count_violations {path} {
    if {![file exists $path]} {
        error "the router wrote no violation report $path"
    }
    set channel [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}
