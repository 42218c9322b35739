# Trace of one partition path in flat timing and in the partition alone, in the router's timer

source [file join [file dirname [info script]] .. flow lib kit.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "flat trace: $name is not set"
    }
    return [string trim $::env($name)]
}

set kit_dir [setting KIT_DIR]
set context [setting TRACE_CONTEXT]
set corner [setting TRACE_CORNER]
set from_pin [setting TRACE_FROM]
set to_pin [setting TRACE_TO]
set side [setting TRACE_SIDE]
set report_path [setting TRACE_REPORT]
set partition [setting FLAT_PARTITION]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

file mkdir [file dirname $report_path]
set report [open $report_path w]
proc note {text} {
    puts $::report $text
    flush $::report
}

foreach library [concat [kit_cell_liberty $corner {R L SL}] [kit_list macro_libs.txt]] {
    read_liberty $library
}
foreach netlist [setting TRACE_NETLISTS] {
    read_verilog $netlist
}
set ::clock_tree_built 1
if {$context eq "flat"} {
    set top [setting FLAT_TOP]
    link_design $top
    read_spef [setting TRACE_TOP_SPEF]
    set copies [lsort [lmap copy [get_cells -filter "ref_name == $partition" *] {get_full_name $copy}]]
    foreach copy $copies {
        read_spef -path $copy [setting TRACE_PARTITION_SPEF]
    }
    read_sdc [setting TRACE_SDC]
} else {
    link_design $partition
    read_spef [setting TRACE_PARTITION_SPEF]
    read_sdc [setting TRACE_SDC]
    set copies [list ""]
}
set_propagated_clock [all_clocks]
note "trace of $from_pin -> $to_pin, $side, corner $corner, $context"

# Escapes a hierarchical name for a pattern
proc pattern {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Cells of the partition with two or more inputs on one net, counted in the partition alone
set tied {}
if {$context ne "flat"} {
    set cells [get_cells -filter "is_hierarchical == false" *]
    foreach cell $cells {
        set nets {}
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                lappend nets [get_full_name $net]
            }
        }
        if {[llength $nets] != [llength [lsort -unique $nets]]} {
            lappend tied [get_full_name $cell]
        }
    }
    note "cells with two or more inputs on one net: [llength $tied] of [llength $cells]"
}

foreach copy $copies {
    set prefix [expr {$copy eq "" ? "" : "[pattern $copy]/"}]
    set from [get_pins "$prefix[pattern $from_pin]"]
    set to [get_pins "$prefix[pattern $to_pin]"]
    set path [lindex [find_timing_paths -from $from -to $to -path_delay $side] 0]
    set label [expr {$copy eq "" ? $partition : $copy}]
    note [format "copy %s: slack %.3f ps" $label [get_property $path slack]]

    # Each data cell's arc, with the joint-input adjustment where the timer applies one
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set joint ""
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[catch {with_output_to_variable text {report_dcalc -from $input -to $pin -max -digits 3}}]} {
                continue
            }
            if {[regexp {switch together: delay ([0-9.]+)} $text -> extra]} {
                lappend joint "[get_property $input lib_pin_name]:$extra"
            }
        }
        if {[get_full_name $cell] in $tied} {
            lappend joint "tied-inputs"
        }
        note [format "  %-70s %-24s %9.3f  %s" [get_full_name $pin] [get_property $cell ref_name] \
            [get_property $point arrival] [join $joint " "]]
    }
}

if {$context ne "flat" || [info exists ::env(TRACE_FULL)]} {
    set prefix [expr {$context eq "flat" ? "[pattern [lindex $copies 0]]/" : ""}]
    with_output_to_variable text {report_checks -from [get_pins "$prefix[pattern $from_pin]"] \
        -to [get_pins "$prefix[pattern $to_pin]"] -path_delay $side -format full_clock_expanded \
        -fields {slew cap input_pin fanout} -digits 3}
    note $text
}
close $report
