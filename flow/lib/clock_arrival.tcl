# Mean clock arrival at the registers of one level, one corner a session

source [file join [file dirname [info script]] kit_timing.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "clock arrival: $name is not set"
    }
    return [string trim $::env($name)]
}

set kit_dir [setting KIT_DIR]
set top [setting ARRIVAL_TOP]
set corner [setting ARRIVAL_CORNER]
set netlist [setting ARRIVAL_NETLIST]
set spef [setting ARRIVAL_SPEF]
set sdc [setting ARRIVAL_SDC]
set clocks [setting ARRIVAL_CLOCKS]
set out_path [setting ARRIVAL_OUT]
set views [expr {[info exists ::env(ARRIVAL_VIEWS)] ? $::env(ARRIVAL_VIEWS) : ""}]
set blocks [expr {[info exists ::env(ARRIVAL_BLOCKS)] ? $::env(ARRIVAL_BLOCKS) : ""}]

# Design
# Hardened blocks below this level come as their own timing views.
set macros [concat [kit_list macro_names.txt] $blocks]
foreach library [concat [kit_timing_liberty $corner {R L SL}] [kit_list macro_libs.txt] $views] {
    read_liberty $library
}
read_verilog $netlist
link_design $top
read_spef $spef

# Constraints with the port budgets against the ideal clock, which leaves the
# clock arrivals as the budgets with the tree will see them
read_sdc $sdc
set_propagated_clock [all_clocks]

# Times in the session's unit, which is the SDC's
proc ps {value} {
    format %.4f $value
}

set out [open $out_path w]
foreach clock_name $clocks {
    set clock [get_clocks $clock_name]
    set rise [lindex [$clock waveform] 0]

    # Sinks of the tree: registers, without macros and without clock gates,
    # whose outputs carry the clock on
    if {[llength [all_registers -fall_clock $clock -edge_triggered]]} {
        error "clock arrival: $clock_name triggers registers on its falling edge, which this measure does not take"
    }
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $macros} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        # A register that the clock does not reach in this mode is no sink
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
            continue
        }
        set early [expr {$early - $rise}]
        set late [expr {$late - $rise}]
        lappend sinks [list [get_full_name $pin] $early $late [expr {($early + $late) / 2}]]
    }
    if {![llength $sinks]} {
        error "clock arrival: $clock_name reaches no register"
    }

    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + [lindex $sink 3]}]
    }
    set mean [expr {$total / [llength $sinks]}]

    # Reference register: the one nearest the mean, the first by name on a tie
    set ranked [lmap sink $sinks { list [expr {abs([lindex $sink 3] - $mean)}] {*}$sink }]
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    lassign $nearest offset pin early late

    puts $out [join [list $clock_name $corner [llength $sinks] [ps $mean] $pin [ps $early] [ps $late]] \t]
    puts "clock arrival $clock_name at $corner: [llength $sinks] registers, mean [ps $mean] ps; $pin early [ps $early] ps, late [ps $late] ps"
}
close $out
