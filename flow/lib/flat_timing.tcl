# Flat timing of a top with its hardened partitions, one mode and one corner a session

source [file join [file dirname [info script]] kit_timing.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "flat timing: $name is not set"
    }
    return [string trim $::env($name)]
}

set kit_dir [setting KIT_DIR]
set top [setting FLAT_TOP]
set partition [setting FLAT_PARTITION]
set netlists [setting FLAT_NETLISTS]
set top_spef [setting FLAT_TOP_SPEF]
set partition_spef [setting FLAT_PARTITION_SPEF]
set mode [setting FLAT_MODE]
set sdc [setting FLAT_SDC]
set corner [setting FLAT_CORNER]
set report_path [setting FLAT_REPORT]
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 5}]
# With a view, each copy is timed from the partition's Liberty model in place of its netlist
set view [expr {[info exists ::env(FLAT_VIEW)] ? [string trim $::env(FLAT_VIEW)] : ""}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set role [dict get {SS slow TT typical FF fast} $corner]
set label "$mode $role"
file mkdir [file dirname $report_path]
set report [open $report_path w]
set faults {}

proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

proc fault {text} {
    lappend ::faults $text
    note "FAIL $::label: $text"
}

# Stops the session at the first group of faults, with the line that the summary reads
proc finish {} {
    if {[llength $::faults]} {
        note "flat $::label: FAIL before timing, [llength $::faults] faults"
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

note "flat timing of $top, mode $mode, corner $corner"

# Inputs
set inputs_needed [concat $netlists [list $sdc $top_spef]]
lappend inputs_needed [expr {$view eq "" ? $partition_spef : $view}]
foreach path $inputs_needed {
    if {![file readable $path] || [file size $path] == 0} {
        fault "input $path is missing or empty"
    } else {
        note "  input [file normalize $path]"
    }
}
finish

# Libraries and netlists
# No LEF is read, so the design links from Liberty, and the partition links
# from its netlist as a module of the hierarchy.
foreach library [concat [kit_timing_liberty $corner {R L SL}] [kit_list macro_libs.txt] $view] {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
if {[catch {link_design $top} message]} {
    fault "link of $top: $message"
}
finish

# Partition copies
set copies [get_cells -quiet -filter "ref_name == $partition" *]
if {![llength $copies]} {
    fault "$top holds no instance of $partition"
}
foreach copy $copies {
    if {$view eq "" && ![get_property $copy is_hierarchical]} {
        fault "[get_full_name $copy] links to no netlist of $partition"
    } elseif {$view ne "" && [get_property $copy is_hierarchical]} {
        fault "[get_full_name $copy] links to a netlist, not to the view $view"
    }
}
finish
note "  [llength $copies] copies of $partition"

# Cells without a timing view must be unconnected, as fill and taps are
set missing {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
    set name [get_property $cell ref_name]
    if {![dict exists $missing $name]} {
        dict set missing $name [expr {[llength [get_lib_cells -quiet */$name]] == 0}]
    }
    if {[dict get $missing $name] && [llength [get_pins -quiet -of_objects $cell]]} {
        fault "[get_full_name $cell] ($name) is connected but has no timing view"
    }
}
finish

# Parasitics
# The top's file covers its own nets up to the partitions' pins, each
# partition's file the nets inside one copy.
run_quiet "top parasitics" [list read_spef $top_spef]
if {$view eq ""} {
    foreach copy $copies {
        run_quiet "parasitics of [get_full_name $copy]" [list read_spef -path [get_full_name $copy] $partition_spef]
    }
}
finish

# Constraints
# After the tree, the port budgets count from the mean arrival over every
# register, those inside the partitions included.
set ::clock_tree_built 1
run_quiet "constraints $sdc" [list read_sdc $sdc]
set_propagated_clock [all_clocks]
finish

# Annotation
# Every driver with a load must have parasitics. Outputs left open (a full
# adder's unused carry, say) have none in any extraction and are only counted.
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
finish

# Slack over the whole design
proc ns {value} {
    format %.4f [expr {$value / [sta::time_sta_ui 1e-9]}]
}
set setup_wns [ns [worst_slack -max]]
set setup_tns [ns [total_negative_slack -max]]
set hold_wns [ns [worst_slack -min]]
set hold_tns [ns [total_negative_slack -min]]

# Paths across the partitions' boundary
set inputs [get_pins -of_objects $copies -filter "direction == input"]
set outputs [get_pins -of_objects $copies -filter "direction == output"]
set boundary {}
foreach side {max min} {
    set worst {}
    foreach {direction pins} [list into $inputs out_of $outputs] {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
        if {[llength $ends]} {
            set slack [get_property [lindex $ends 0] slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        fault "no $side path crosses the boundary of $partition"
        set worst 0
    }
    dict set boundary $side [ns $worst]
}

# Worst slew on the clock network: the registers' and macros' clock pins and the inputs of the
# tree's buffers and clock gates
set clock_pins [all_registers -clock_pins]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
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
note [format "  worst clock slew %.1f ps at %s, over %d pins" $clock_slew $clock_slew_pin [llength $clock_pins]]

# Worst path through each port group of the partitions, both ways
set port_groups {rd_data* wb_data* bc_* sel_* rst_n ro_data* scan_in* scan_out*}
foreach group $port_groups {
    set pins [get_pins -quiet [lmap copy $copies {string cat [string map {[ \\[ ] \\]} [get_full_name $copy]] / $group}]]
    if {![llength $pins]} {
        continue
    }
    set line [format "  port group %-10s" $group]
    foreach side {max min} {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $ends] ? [ns [get_property [lindex $ends 0] slack]] : "none"}]
        append line [format " %s %s" [dict get {max setup min hold} $side] $slack]
    }
    note $line
}

# Reports
proc report_section {title command} {
    with_output_to_variable text $command
    note "\n== $title"
    note $text
}

set fields {slew cap input_pin}
report_section "setup" {report_tns -digits 3; report_worst_slack -max -digits 3}
report_section "hold" {report_tns -min -digits 3; report_worst_slack -min -digits 3}
foreach side {max min} {
    report_section "$side paths" [list report_checks -path_delay $side -group_path_count $path_count \
        -fields $fields -digits 3]
    foreach {direction pins} [list into $inputs "out of" $outputs] {
        report_section "$side paths $direction $partition" [list report_checks -through $pins -path_delay $side \
            -group_path_count $path_count -fields $fields -digits 3]
    }
}

# Summary
foreach {name value} [list setup $setup_wns hold $hold_wns "boundary setup" [dict get $boundary max] \
        "boundary hold" [dict get $boundary min]] {
    if {$value < 0} {
        fault "$name slack $value ns is negative"
    }
}
note [format "%s %s: setup %s ns, tns %s ns, hold %s ns, tns %s ns, boundary setup %s ns, boundary hold %s ns, %d copies, %s" \
    [expr {$view eq "" ? "flat" : "view"}] $label $setup_wns $setup_tns $hold_wns $hold_tns [dict get $boundary max] [dict get $boundary min] \
    [llength $copies] [expr {[llength $faults] ? "FAIL" : "PASS"}]]
close $report
exit [expr {[llength $faults] ? 1 : 0}]
