# Release 1.2 on the routed 1.1 top, in the metal layers alone: the spare cells that the
# assignment names are wired as the patch, the new register is a spare flop, and only the nets
# whose pins change are routed again, on M2 to M5, with every other wire held.
#
# LOST_STEP=estimate stops after the wiring, with the timing of the new paths from wire
# estimates at the assigned places; LOST_STEP=route routes and writes the layout.

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir reports.tcl]
source [file join $root_dir flow lib eco.tcl]

set start_dir [setting START_DIR [file join $root_dir build relu pim_channel]]
set assignment [setting ASSIGNMENT [file join $build_dir map assignment.tcl]]
set step [setting LOST_STEP route]

# The 1.1 layout is read from its DEF: the held wires are made special there, which a
# database read crashes on
read_corner_views
read_def [file join $start_dir final.def]
tool_settings
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]

# Timing of the start layout at the points that the patch joins: arrival at each start net that
# it reads, by launching clock, required time at each pin that it takes over, and the new
# register's required time and clock-to-output, from the 1.1 extraction
proc point_times {pin clock property pick} {
    if {[catch {find_timing_paths -from [get_clocks $clock] -through $pin -path_delay max -corner slow \
            -group_path_count 1} paths]} {
        return ""
    }
    set values {}
    foreach path $paths {
        foreach point [get_property $path points] {
            if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
                lappend values [get_property $point $property]
            }
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::$pick {*}$values]
}

if {$step eq "timing"} {
    foreach corner {slow typical fast} {
        read_spef -corner $corner [file join $start_dir final.spef]
    }
    set points [setting POINTS ""]
    set channel [open [setting TIMING ""] w]
    set in [open $points]
    set lines [split [read $in] "\n"]
    close $in
    foreach line $lines {
        lassign $line kind name
        switch $kind {
            flop {
                set flop_name $name
            }
            clock_like {
                set like $name
            }
            net {
                set pin [lindex [get_pins -of_objects [get_nets [string map {[ \\[ ] \\]} $name]] -filter "direction == output"] 0]
                foreach clock {clk ring_clk} {
                    set worst [point_times $pin $clock arrival max]
                    if {$worst ne ""} {
                        puts $channel "net $name $clock $worst"
                    }
                }
                set slacks [lmap path [find_timing_paths -through $pin -path_delay max -corner slow] {get_property $path slack}]
                if {[llength $slacks]} {
                    puts $channel "slack $name [tcl::mathfunc::min {*}$slacks]"
                }
            }
            pin {
                set pin [get_pins [string map {[ \\[ ] \\]} $name]]
                foreach clock {clk ring_clk} {
                    set worst [point_times $pin $clock required min]
                    if {$worst ne ""} {
                        puts $channel "pin $name $clock $worst"
                    }
                }
            }
        }
    }
    # The register is clocked as the ERR flops are: their clock arrival, less the uncertainty and
    # a scan flop's setup; held ring fields are bounded by one period without clock latency
    set arrivals [lmap pin [get_pins -quiet "[string map {[ \\[} $like]*/CLK"] {get_property $pin arrival_max_rise}]
    set latency [tcl::mathfunc::max {*}$arrivals]
    set period 938.0
    puts $channel "flop_required clk [expr {$latency + $period - 28.0 - 40.0}]"
    puts $channel "flop_required ring_clk [expr {$period - 40.0}]"
    puts $channel "flop_output [expr {$latency + 135.0}]"
    close $channel
    exit
}

set start_places [eco_place_snapshot]
set start_nets [eco_net_snapshot]

# Wiring of the spare cells
source $assignment
set flop [eco_inst $lost_flop]
set flop_output [odb::dbNet_create $block $lost_flop_net]

proc lost_net {name} {
    global block flop_output
    if {$name eq "@flop"} {
        return $flop_output
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

foreach gate $lost_gates {
    lassign $gate name output inputs
    set inst [eco_inst $name]
    eco_connect $inst Y [lost_net $output]
    foreach {pin net} $inputs {
        eco_connect $inst $pin [lost_net $net]
    }
}
foreach endpoint $lost_endpoints {
    lassign $endpoint name pin net
    set inst [expr {$name eq "@flop" ? $flop : [eco_inst $name]}]
    eco_connect $inst $pin [lost_net $net]
}

# The register: clock of the ERR flops, and a place in their chain ahead of a neighbour
set neighbour [eco_inst $lost_neighbour]
eco_connect $flop CLK [$block findNet $lost_clock]
eco_connect $flop SE [[$neighbour findITerm SE] getNet]
eco_connect $flop SI [[$neighbour findITerm SI] getNet]
eco_connect $flop QN $flop_output
eco_connect $neighbour SI $flop_output

set changed_nets [eco_changed_nets $start_nets]
puts "ECO nets rerouted: [llength $changed_nets]"
puts "ECO nets counted from the assignment: $lost_nets_changed"
set counted [dict create]
foreach name $lost_nets_changed_names {
    dict set counted $name 1
}
foreach name $changed_nets {
    if {![dict exists $counted [string map {\\ {}} $name]]} {
        puts "ECO net changed but not counted: $name"
    }
}

# Timing of what changed: into the new register, through the read mux pins that the patch took
# over, from the new register, and the chain's new link
proc pin_of {iterm} {
    return [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}
set into [list [pin_of [$flop findITerm D]] [pin_of [$neighbour findITerm SI]]]
set through {}
foreach endpoint $lost_endpoints {
    lassign $endpoint name pin net
    if {$name ne "@flop"} {
        lappend through [pin_of [[eco_inst $name] findITerm $pin]]
    }
}
set from [pin_of [$flop findITerm QN]]

proc report_new_paths {path} {
    global into through from
    close [open $path w]
    foreach {corner kind} {slow max fast min} {
        tee -file $path -append [list report_checks -path_delay $kind -corner $corner -to $into -group_path_count 5 \
            -endpoint_path_count 1 -fields {slew cap fanout} -digits 1]
        foreach pin $through {
            tee -file $path -append [list report_checks -path_delay $kind -corner $corner -through $pin -fields {slew cap fanout} -digits 1]
        }
        tee -file $path -append [list report_checks -path_delay $kind -corner $corner -from $from -group_path_count 5 -digits 1]
    }
    tee -file $path -append {report_check_types -max_slew -max_capacitance -violators}
}

proc new_path_slack {} {
    global into through from
    set setup {}
    set hold {}
    foreach kind {max min} corner {slow fast} {
        set paths [find_timing_paths -path_delay $kind -corner $corner -to $into -group_path_count 5]
        foreach pin $through {
            lappend paths {*}[find_timing_paths -path_delay $kind -corner $corner -through $pin]
        }
        lappend paths {*}[find_timing_paths -path_delay $kind -corner $corner -from $from -group_path_count 5]
        foreach path $paths {
            lappend [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack]
        }
    }
    return [list [lindex [lsort -real $setup] 0] [lindex [lsort -real $hold] 0]]
}

# The estimate: wire estimates at the cells' places for the nets whose pins change, and the start's
# extraction, less those nets, for the rest
if {$step eq "estimate"} {
    estimate_parasitics -placement
    set start_spef [setting START_SPEF ""]
    if {$start_spef ne ""} {
        foreach corner {slow typical fast} {
            read_spef -corner $corner $start_spef
        }
    }
    report_new_paths [file join $build_dir reports estimate.rpt]
    lassign [new_path_slack] setup hold
    # Setup slack at each spare gate's output, which the next assignment weighs its wires by
    set channel [open [file join $build_dir reports estimate_slacks.txt] w]
    foreach gate $lost_gates {
        set name [lindex $gate 0]
        set slack [get_property [get_pins $name/Y] slack_max]
        puts $channel "$name $slack"
    }
    close $channel
    puts "Estimate of the new paths: setup [format %.1f $setup] ps at the slow corner, hold [format %.1f $hold] ps at the fast corner"
    # The paths of the 1.1 layout that the new loads slow
    set all_setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -corner slow] {get_property $path slack}]]
    set all_hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -corner fast] {get_property $path slack}]]
    tee -file [file join $build_dir reports estimate_top.rpt] {report_checks -path_delay max -corner slow -slack_max 20 -group_path_count 20 -format end}
    tee -file [file join $build_dir reports estimate_top.rpt] -append {report_checks -path_delay max -corner slow -slack_max 0 -group_path_count 3 -fields {slew cap fanout} -digits 1}
    tee -file [file join $build_dir reports estimate_top.rpt] -append {report_checks -path_delay min -corner fast -slack_max 15 -group_path_count 20 -format end}
    puts "Estimate of the whole top: setup [format %.1f $all_setup] ps at the slow corner, hold [format %.1f $all_hold] ps at the fast corner"
    exit
}

# Routing: the changed nets lose their wires, every other net's wires are held as special wiring,
# and the router works on M2 to M5 alone
foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set changed [dict create]
foreach name $changed_nets {
    dict set changed $name 1
}
set held_wires [eco_hold_wires [lmap net [$block getNets] {
    expr {[dict exists $changed [$net getName]] ? [continue] : $net}
}]]
puts "ECO wires held: [llength $held_wires]"

set_routing_layers -signal M2-M5 -clock M2-M5
global_route -verbose
set drc_report [file join $build_dir reports ringlost_drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
puts "Router violations: [count_violations $drc_report]"
eco_release_wires $held_wires
puts "Antenna violations: [check_antennas -report_file [file join $build_dir reports ringlost_antenna.rpt]]"
check_placement -verbose

set moved [eco_moved_cells $start_places]
puts "ECO cells moved: [llength $moved] [lrange $moved 0 9]"
write_stage final
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]

extract_parasitics -ext_model_file [file join [kit_platform] rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
foreach corner {slow typical fast} {
    read_spef -corner $corner [file join $build_dir final.spef]
}
report_new_paths [file join $build_dir reports routed_paths.rpt]
report_stage ringlost
report_top_clock ringlost $clock_slew_limit
