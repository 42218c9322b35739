# Worst slack of one level from its hand-off views and stand-alone SDC, one mode and corner a session

source [file join [file dirname [info script]] .. flow lib kit_timing.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "hand-off timing: $name is not set"
    }
    return [string trim $::env($name)]
}

set kit_dir [setting KIT_DIR]
set top [setting CHECK_TOP]
set corner [setting CHECK_CORNER]
set netlist [setting CHECK_NETLIST]
set spef [setting CHECK_SPEF]
set sdc [setting CHECK_SDC]
set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : ""}]

# Design from the hand-off set
foreach library [concat [kit_timing_liberty $corner {R L SL}] [kit_list macro_libs.txt] $views] {
    read_liberty $library
}
read_verilog $netlist
link_design $top

# Parasitics and constraints, whose warnings mean a lost net or constraint
foreach {what command} [list parasitics [list read_spef $spef] constraints [list read_sdc $sdc]] {
    with_output_to_variable text $command
    foreach line [split $text "\n"] {
        if {[regexp -nocase {warning|error} $line]} {
            puts "FAIL $what: [string trim $line]"
            exit 1
        }
    }
}

# Checks that a sign-off timer makes besides setup and hold
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Times in the session's unit, which is the SDC's
proc ps {value} {
    format %.4f $value
}
puts "slack setup [ps [worst_slack -max]] hold [ps [worst_slack -min]]"

# Worst slew on the clock network: clock pins of registers and macros, clock gates' clock
# inputs and the tree's buffers
set clock_pins [all_registers -clock_pins]
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend clock_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } elseif {[regexp {^(clkbuf|clkload|cts)} [get_property $cell name]]} {
        lappend clock_pins {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
}
set clock_slew 0
set clock_slew_pin ""
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew} {
        set clock_slew $slew
        set clock_slew_pin [get_full_name $pin]
    }
}
puts "clock slew [ps $clock_slew] at $clock_slew_pin over [llength $clock_pins] pins"

# Worst path from the inputs and to the outputs of each port group, a group being the ports
# whose names share the first word
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set groups {}
foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    set word [lindex [split [get_full_name $port] _] 0]
    dict lappend groups "$word [get_property $port direction]" $port
}
foreach key [lsort [dict keys $groups]] {
    lassign $key word direction
    set ports [dict get $groups $key]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set line "port ${word}_* $direction"
    foreach side {max min} {
        set paths [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $paths] ? [ps [get_property [lindex $paths 0] slack]] : "none"}]
        append line " [dict get {max setup min hold} $side] $slack"
    }
    puts $line
}
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
