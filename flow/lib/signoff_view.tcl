# Timing view of a routed level for its user, one corner a session
#
# The view is written from the level's final netlists and the sign-off extraction, the same
# parasitics that sign-off, flat timing and the hand-off use. A top is read flat: each copy of
# its partition is the partition's netlist with the partition's own extraction, so that the
# top's view holds no error of the partition's view. The SDC is the level's functional one,
# without port drivers, which would otherwise count the clock driver into every arc.

proc setting {name {default "\0"}} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        if {$default ne "\0"} {
            return $default
        }
        error "signoff view: $name is not set"
    }
    return [string trim $::env($name)]
}

source [file join [file dirname [info script]] kit_timing.tcl]

set kit_dir [setting KIT_DIR]
set top [setting VIEW_TOP]
set netlists [setting VIEW_NETLISTS]
set spef [setting VIEW_SPEF]
set copy_module [setting VIEW_COPY_MODULE ""]
set copy_spef [setting VIEW_COPY_SPEF ""]
set sdc [setting VIEW_SDC]
set corner [setting VIEW_CORNER]
set out [setting VIEW_OUT]
set_thread_count [setting THREADS 4]

set role [dict get {SS slow TT typical FF fast} $corner]
foreach path [concat $netlists $spef $copy_spef $sdc] {
    if {![file readable $path] || [file size $path] == 0} {
        error "signoff view: input $path is missing or empty"
    }
}

foreach library [concat [kit_timing_liberty $corner {R L SL}] [kit_list macro_libs.txt]] {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $top

# Warnings on parasitics mean a net that the view would time without its wire
proc read_quiet {args} {
    with_output_to_variable text $args
    foreach line [split $text "\n"] {
        if {[regexp -nocase {warning|error} $line]} {
            error "signoff view: $args: [string trim $line]"
        }
    }
}
read_quiet read_spef $spef
if {$copy_module ne ""} {
    set copies [get_cells -quiet -filter "ref_name == $copy_module" *]
    if {![llength $copies]} {
        error "signoff view: $top holds no copy of $copy_module"
    }
    foreach copy $copies {
        if {![get_property $copy is_hierarchical]} {
            error "signoff view: [get_full_name $copy] links to no netlist of $copy_module"
        }
        read_quiet read_spef -path [get_full_name $copy] $copy_spef
    }
    puts "view: [llength $copies] copies of $copy_module, each with [file tail $copy_spef]"
}

set skip_driving_cells 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${top}_$role $out
puts "view: $out written for $top at $corner as library ${top}_$role"

# Figures that the guard band's writer takes: the view's clock ports, and the shortest early
# clock-to-output delay over the outputs that a clock launches (no port driver, so the clock
# ports' arrival is zero)
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
puts "view: clock ports [lsort -unique $clock_ports]"
set shortest ""
foreach port [all_outputs] {
    set arrival [get_property $port arrival_min]
    if {[string is double -strict $arrival] && $arrival > 0 && $arrival < 1e6} {
        if {$shortest eq "" || $arrival < $shortest} {
            set shortest $arrival
            set shortest_port [get_full_name $port]
        }
    }
}
if {$shortest eq ""} {
    error "signoff view: no output has an early arrival"
}
puts [format "view: shortest clock-to-output %.3f ps at %s" $shortest $shortest_port]
