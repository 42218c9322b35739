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

# Arrival at each start net that the patch reads, by launching clock, the slack of the start's
# own paths through it (at its sinks of the start layout), and the required time at each pin that
# the patch takes over, for the points that POINTS lists
proc write_point_timing {points out} {
    set channel [open $out w]
    set in [open $points]
    set lines [split [read $in] "\n"]
    close $in
    foreach line $lines {
        lassign $line kind name
        switch $kind {
            flop {
                set ::flop_name $name
            }
            clock_like {
                set ::like $name
            }
            net {
                set net [get_nets [string map {[ \\[ ] \\]} $name]]
                set pin [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
                foreach clock {clk ring_clk} {
                    set worst [point_times $pin $clock arrival max]
                    if {$worst ne ""} {
                        puts $channel "net $name $clock $worst"
                    }
                }
                set slacks {}
                foreach sink [get_pins -of_objects $net -filter "direction == input"] {
                    if {![string match spare_* [get_full_name $sink]]} {
                        set slack [get_property $sink slack_max]
                        if {$slack ne "" && $slack < 1e20} {
                            lappend slacks $slack
                        }
                    }
                }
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
    return $channel
}

if {$step eq "timing"} {
    foreach corner {slow typical fast} {
        read_spef -corner $corner [file join $start_dir final.spef]
    }
    set channel [write_point_timing [setting POINTS ""] [setting TIMING ""]]
    set like $::like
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

# The register: clock of the ERR flops, a scan enable net of the tree that stays below M6, and a
# place in the ERR flops' chain ahead of a neighbour
set neighbour [eco_inst $lost_neighbour]
eco_connect $flop CLK [$block findNet $lost_clock]
eco_connect $flop SE [eco_net $lost_scan_enable]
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
# Wire estimates at the cells' places for the nets whose pins change, and the start's extraction,
# less those nets, for the rest
proc estimate_wires {} {
    estimate_parasitics -placement
    set start_spef [setting START_SPEF ""]
    if {$start_spef ne ""} {
        foreach corner {slow typical fast} {
            read_spef -corner $corner $start_spef
        }
    }
}

# Worst setup at SS of the new paths and of the whole top, and worst hold at FF
proc fix_slack {} {
    lassign [new_path_slack] setup hold
    set all_setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -corner slow] {get_property $path slack}]]
    set all_hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -corner fast] {get_property $path slack}]]
    return [list [expr {min($setup, $all_setup)}] [expr {min($hold, $all_hold)}]]
}

# A spare cell takes over another one's connections, or two exchange theirs
proc move_gate {from to} {
    set pins {}
    foreach iterm [$from getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    set other {}
    foreach iterm [$to getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend other [[$iterm getMTerm] getName] $net
        }
    }
    foreach {pin net} $pins {
        [$from findITerm $pin] disconnect
    }
    foreach {pin net} $other {
        [$to findITerm $pin] disconnect
    }
    foreach {pin net} $pins {
        [$to findITerm $pin] connect $net
    }
    foreach {pin net} $other {
        [$from findITerm $pin] connect $net
    }
}

# The assignment improved in the timer: the spare gates on the worst new path try the nearest
# spare cells of their type, free or taken by another gate of the patch, and the move that
# raises the worst slack most is kept, until the target is met or no move helps
if {$step eq "improve"} {
    estimate_wires
    lassign [fix_slack] slack hold
    puts "Improve: start at setup [format %.1f $slack] ps, hold [format %.1f $hold] ps"
    set target [setting IMPROVE_TARGET 15.0]
    set spare_of [dict create]
    foreach gate $lost_gates {
        dict set spare_of [lindex $gate 1] [lindex $gate 0]
    }
    set assigned [dict create]
    foreach gate $lost_gates {
        dict set assigned [lindex $gate 0] 1
    }
    for {set round 0} {$round < [setting IMPROVE_ROUNDS 20] && $slack < $target} {incr round} {
        set paths {}
        foreach one [concat [find_timing_paths -path_delay max -corner slow -to $into -group_path_count 3] \
                [find_timing_paths -path_delay max -corner slow]] {
            lappend paths $one
        }
        foreach pin $through {
            foreach one [find_timing_paths -path_delay max -corner slow -through $pin] {
                lappend paths $one
            }
        }
        set path [lindex $paths 0]
        foreach one $paths {
            if {[get_property $one slack] < [get_property $path slack]} {
                set path $one
            }
        }
        # The patch's gates on the path, and those that load a net of it
        set on_path {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set names [list [get_full_name [get_cells -of_objects $pin]]]
            foreach net [get_nets -quiet -of_objects $pin] {
                foreach other [get_pins -quiet -of_objects $net] {
                    lappend names [get_full_name [get_cells -of_objects $other]]
                }
            }
            foreach inst_name $names {
                if {[dict exists $assigned $inst_name] && $inst_name ni $on_path} {
                    lappend on_path $inst_name
                }
            }
        }
        puts "Improve: worst path [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]], [format %.1f [get_property $path slack]] ps, through [join $on_path {, }]"
        set best {}
        set best_slack $slack
        foreach name $on_path {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            lassign [$inst getLocation] x y
            set near {}
            foreach spare [$block getInsts] {
                if {[[$spare getMaster] getName] ne $master || ![string match spare_* [$spare getName]] || $spare eq $inst} {
                    continue
                }
                lassign [$spare getLocation] sx sy
                lappend near [list [expr {abs($sx - $x) + abs($sy - $y)}] $spare]
            }
            foreach item [lrange [lsort -integer -index 0 $near] 0 [expr {[setting IMPROVE_NEAR 6] - 1}]] {
                set spare [lindex $item 1]
                move_gate $inst $spare
                estimate_wires
                lassign [fix_slack] trial trial_hold
                move_gate $spare $inst
                if {[setting IMPROVE_VERBOSE 0]} {
                    puts "Improve: try $name on [$spare getName]: [format %.1f $trial] ps"
                }
                if {$trial > $best_slack + 0.5 && $trial_hold >= 0} {
                    set best [list $inst $spare]
                    set best_slack $trial
                }
            }
        }
        if {$best eq {}} {
            break
        }
        lassign $best inst spare
        move_gate $inst $spare
        foreach one [list $inst $spare] {
            dict unset assigned [$one getName]
        }
        puts "Improve: [$inst getName] to [$spare getName], setup [format %.1f $best_slack] ps"
        set slack $best_slack
        foreach one [list $inst $spare] {
            set y [$one findITerm Y]
            if {[$y getNet] ne "NULL"} {
                dict set assigned [$one getName] 1
            }
        }
    }
    estimate_wires
    lassign [fix_slack] slack hold
    puts "Improve: end at setup [format %.1f $slack] ps, hold [format %.1f $hold] ps"

    # The assignment as it stands, in the form that the layout run reads
    set in [open $assignment]
    set text [read $in]
    close $in
    # Nets counted as changed: the same, but the tie nets of the groups whose spares are now used
    set used_groups [dict create]
    regexp {spare_(\d+)_} $lost_flop -> group
    dict set used_groups $group 1
    dict for {name flag} $assigned {
        regexp {spare_(\d+)_} $name -> group
        dict set used_groups $group 1
    }
    set counted [lsearch -all -inline -not -glob $lost_nets_changed_names spare_*_tie_net]
    foreach group [dict keys $used_groups] {
        lappend counted spare_${group}_tie_net
    }
    set counted [lsort -unique $counted]
    set out [open [setting IMPROVED ""] w]
    foreach line [split $text "\n"] {
        if {[string match "set lost_nets_changed *" $line]} {
            set line "set lost_nets_changed [llength $counted]"
        } elseif {[string match "set lost_nets_changed_names *" $line]} {
            set line "set lost_nets_changed_names [list $counted]"
        }
        if {[regexp {^    \[list \{(\S+)\} \{(\S+)\} (.*)\] \\$} $line -> old output rest]} {
            set net [$block findNet $output]
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [[$iterm getInst] getName]
                }
            }
            set line "    \[list {$driver} {$output} $rest\] \\"
        }
        puts $out $line
    }
    close $out
    exit
}

if {$step eq "estimate"} {
    estimate_wires
    report_new_paths [file join $build_dir reports estimate.rpt]
    lassign [new_path_slack] setup hold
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
