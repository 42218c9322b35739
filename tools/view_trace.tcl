# One boundary path of a level, field by field, as flat timing, as the level's view, or (at the
# top) with the partitions as their views; one context, mode and corner a session, in the
# place-and-route tool's timer, from a hand-off set and its stand-alone SDC

source [file join [file dirname [info script]] .. flow lib kit_timing.tcl]

proc setting {name {default "\0"}} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        if {$default ne "\0"} {
            return $default
        }
        error "view trace: $name is not set"
    }
    return [string trim $::env($name)]
}

set kit_dir [setting KIT_DIR]
set handoff [setting TRACE_HANDOFF]
set level [setting TRACE_LEVEL]
set partition [setting TRACE_PARTITION ""]
set context [setting TRACE_CONTEXT]
set mode [setting TRACE_MODE func]
set corner [setting TRACE_CORNER]
set port [setting TRACE_PORT]
set check [setting TRACE_CHECK]
set wrapper [setting TRACE_WRAPPER ""]
set guard [setting TRACE_GUARD ""]
set guard_figures [setting TRACE_GUARD_FIGURES "28 8 0.95 1.05"]
set_thread_count [setting THREADS 4]
set role [dict get {SS slow TT typical FF fast} $corner]

foreach library [concat [kit_timing_liberty $corner {R L SL}] [kit_list macro_libs.txt]] {
    read_liberty $library
}
switch $context {
    flat {
        read_verilog $handoff/$level/$level.v
        if {$partition ne ""} {
            read_verilog $handoff/$partition/$partition.v
        }
        link_design $level
        read_spef $handoff/$level/${level}_$role.spef
        if {$partition ne ""} {
            foreach copy [get_cells -filter "ref_name == $partition" *] {
                read_spef -path [get_full_name $copy] $handoff/$partition/${partition}_$role.spef
            }
        }
    }
    nested {
        read_liberty $handoff/$partition/${partition}_$role.lib
        read_verilog $handoff/$level/$level.v
        link_design $level
        read_spef $handoff/$level/${level}_$role.spef
    }
    view {
        read_liberty $handoff/$level/${level}_$role.lib
        read_verilog $wrapper
        link_design ${level}_in_view
    }
    default {
        error "view trace: context $context is none of flat, nested and view"
    }
}
set ::clock_tree_built 1
read_sdc $handoff/$level/$level.$mode.$role.sdc
if {$context eq "view" && $guard ne ""} {
    source $guard
    [file rootname [file tail $guard]] [get_cells u_view] {*}$guard_figures
}

set target [get_ports $port]
set option [expr {[get_property $target direction] eq "input" ? "-from" : "-to"}]
set side [dict get {setup max hold min} $check]

proc fields {label} {
    set path [lindex [find_timing_paths $::option $::target -path_delay $::side] 0]
    puts [format "trace %s: slack %.3f ps, arrival %.3f ps, required %.3f ps, start %s, end %s" $label \
        [get_property $path slack] [get_property $path arrival] [get_property $path required] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The path as timed, then with every derate at 1 to show what the derates give
puts "trace context $context, $level, $mode, $corner, $check, $option $port"
fields "as timed"
report_checks $option $target -path_delay $side -format full_clock_expanded -fields {slew cap input_pin} -digits 3
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
fields "derates at 1"
report_checks $option $target -path_delay $side -format full_clock_expanded -fields {slew cap input_pin} -digits 3
