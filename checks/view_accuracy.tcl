# Worst slack of each port group of one level, one side, mode and corner a session
#
# The flat side times the level's hand-off netlists with their parasitics (a top's partitions
# as netlists, each copy with the partition's parasitics). The view side times one instance
# of the level's Liberty view in a wrapper whose ports carry the same names. Both read the
# same stand-alone SDC, so the port budgets, drivers and loads are the same.

source [file join [file dirname [info script]] .. flow lib kit_timing.tcl]

proc setting {name {default "\0"}} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        if {$default ne "\0"} {
            return $default
        }
        error "view accuracy: $name is not set"
    }
    return [string trim $::env($name)]
}

set kit_dir [setting KIT_DIR]
set top [setting VA_TOP]
set side [setting VA_SIDE]
set netlists [setting VA_NETLISTS]
set libraries [setting VA_LIBS ""]
set top_spef [setting VA_SPEF ""]
set copy_module [setting VA_COPY_MODULE ""]
set copy_spef [setting VA_COPY_SPEF ""]
set sdc [setting VA_SDC]
set corner [setting VA_CORNER]
set groups [setting VA_GROUPS]
# With VA_PIN_MODULE, the groups name pins of each copy of that module, and paths run through them
set pin_module [setting VA_PIN_MODULE ""]
set report_path [setting VA_REPORT]
# The view's guard band and the user's figures that it takes: SETUP HOLD EARLY LATE
set guard [setting VA_GUARD ""]
set guard_figures [setting VA_GUARD_FIGURES ""]
set_thread_count [setting THREADS 4]

file mkdir [file dirname $report_path]
set report [open $report_path w]
set faults 0

proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

proc fault {text} {
    incr ::faults
    note "FAIL $text"
}

proc finish {} {
    if {$::faults} {
        note "view accuracy $::side: FAIL, $::faults faults"
        close $::report
        exit 1
    }
}

# Commands whose warnings mean a lost constraint or parasitic
proc run_quiet {what command} {
    if {[catch {with_output_to_variable text $command} message]} {
        fault "$what: $message"
        return ""
    }
    foreach line [split $text "\n"] {
        if {[regexp -nocase {warning|error} $line]} {
            fault "$what: [string trim $line]"
        }
    }
    return $text
}

note "view accuracy of $top, side $side, corner $corner, constraints [file tail $sdc]"
foreach path [concat $netlists $libraries $sdc $top_spef $copy_spef $guard] {
    if {![file readable $path] || [file size $path] == 0} {
        fault "input $path is missing or empty"
    }
}
finish

foreach library [concat [kit_timing_liberty $corner {R L SL}] [kit_list macro_libs.txt] $libraries] {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
if {[catch {link_design $top} message]} {
    fault "link of $top: $message"
}
finish

# Parasitics: the level's own file, and the partition's file for each copy of it
if {$top_spef ne ""} {
    run_quiet "parasitics $top_spef" [list read_spef $top_spef]
}
if {$copy_module ne ""} {
    set copies [get_cells -quiet -filter "ref_name == $copy_module" *]
    if {![llength $copies]} {
        fault "$top holds no copy of $copy_module"
    }
    foreach copy $copies {
        if {![get_property $copy is_hierarchical]} {
            fault "[get_full_name $copy] links to no netlist of $copy_module"
        }
        run_quiet "parasitics of [get_full_name $copy]" [list read_spef -path [get_full_name $copy] $copy_spef]
    }
    note "  [llength $copies] copies of $copy_module, each with [file tail $copy_spef]"
}
finish

# Every loaded driver of a flat side has parasitics; outputs left open (a full adder's unused
# carry, say) have none in any extraction and are only counted
proc has_load {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        return 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {{} NULL}} {
        return 0
    }
    if {[llength [get_ports -quiet -of_objects $net]]} {
        return 1
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {$other ne $pin && [get_property $other direction] ne "output"} {
            return 1
        }
    }
    return 0
}
if {$side eq "flat"} {
    set text [run_quiet "annotation" {report_parasitic_annotation -report_unannotated}]
    set counts {}
    set section ""
    set unloaded 0
    foreach line [split $text "\n"] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} [string trim $line] -> count kind]} {
            dict set counts $kind $count
            set section $kind
        } elseif {[string trim $line] eq ""} {
            continue
        } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
            if {[has_load $name]} {
                fault "$section driver $name has loads but no parasitics"
            } else {
                incr unloaded
            }
        } else {
            fault "annotation report line not understood: $line"
        }
    }
    foreach kind {unannotated {partially unannotated}} {
        if {![dict exists $counts $kind]} {
            fault "annotation report gives no count of $kind drivers"
        }
    }
    note "  parasitics on every loaded driver; $unloaded drivers with no load"
}
finish

set ::clock_tree_built 1
run_quiet "constraints [file tail $sdc]" [list read_sdc $sdc]
if {$guard ne ""} {
    if {![file readable $guard] || [llength $guard_figures] != 4} {
        fault "guard band $guard is missing, or its four figures are not given ($guard_figures)"
    } else {
        set procedure [file rootname [file tail $guard]]
        run_quiet "guard band [file tail $guard]" [list source $guard]
        run_quiet "guard band on u_view" [list $procedure [get_cells u_view] {*}$guard_figures]
        note "  guard band [file tail $guard] on u_view with $guard_figures"
    }
}
finish

proc ps {value} {
    format %.3f $value
}

# Worst path from each input group and to each output group
set paths {}
if {$pin_module ne ""} {
    set pin_copies [get_cells -quiet -filter "ref_name == $pin_module" *]
    if {![llength $pin_copies]} {
        fault "$top holds no copy of $pin_module"
    }
    note "  port groups on the pins of [llength $pin_copies] copies of $pin_module"
}
finish
foreach entry [split $groups ";"] {
    lassign [split $entry =] name patterns
    if {$pin_module ne ""} {
        set ports {}
        foreach copy $pin_copies {
            set prefix [string map {[ \\[ ] \\]} [get_full_name $copy]]
            foreach pattern $patterns {
                lappend ports {*}[get_pins -quiet $prefix/$pattern]
            }
        }
    } else {
        set ports [get_ports -quiet $patterns]
    }
    if {![llength $ports]} {
        fault "group $name: nothing matches $patterns"
        continue
    }
    set directions [lsort -unique [lmap port $ports {get_property $port direction}]]
    if {[llength $directions] != 1} {
        fault "group $name mixes directions: $directions"
        continue
    }
    if {$pin_module ne ""} {
        set option -through
    } else {
        set option [expr {$directions eq "input" ? "-from" : "-to"}]
    }
    set line [format "group %-10s %-6s" $name $directions]
    foreach check {max min} {
        set found [find_timing_paths $option $ports -path_delay $check -group_path_count 1 -sort_by_slack]
        if {[llength $found]} {
            set path [lindex $found 0]
            append line " [dict get {max setup min hold} $check] [ps [get_property $path slack]]"
            append line " [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
            lappend paths $name $check $option $ports
        } else {
            append line " [dict get {max setup min hold} $check] none - -"
        }
    }
    note $line
}

# The worst path of each group and check, with its clock paths, for tracing
foreach {name check option ports} $paths {
    with_output_to_variable text {report_checks $option $ports -path_delay $check -format full_clock_expanded \
        -fields {slew cap input_pin} -digits 3}
    note "\n== group $name [dict get {max setup min hold} $check]"
    note $text
}
note "view accuracy $side: [expr {$faults ? "FAIL, $faults faults" : "done"}]"
close $report
exit [expr {$faults ? 1 : 0}]
