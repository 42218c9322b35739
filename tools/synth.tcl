# Synthesis of one level, called from tools.mk with key=value words
# (top, files, libs, sdc, netlist, reports, and optionally blackbox, threads, effort)

# Arguments
array set option {blackbox {} threads 4 effort high}
foreach word $argv {
    if {![regexp {^([a-z]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    set option($key) $value
}
foreach key {top files libs sdc netlist reports} {
    if {![info exists option($key)] || $option($key) eq ""} {
        error "synth.tcl: $key= is missing"
    }
}
file mkdir $option(reports)
set_thread_count $option(threads)

# Libraries
# The first library sets the time unit (ps), so the macros' ns views come last.
foreach lib $option(libs) {
    read_liberty $lib
}

# Cells kept out of the netlist
# Every flop must have a scan twin for the layout's swap, so DFFHQx4 and the
# falling-edge flops go. DFFASRHQNx1 stays: it is the only flop with an
# asynchronous clear, and the reset synchronizers need it off the chains.
# Scan flops come in at the layout's swap, and the weakest drives crowd the
# pins on M1. Clock gates are not inferred, so the instantiated ones are the
# only ones.
set_dont_use [list \
    DFFHQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* \
    SDF*_ASAP7_75t_* \
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*]

# Design
# Registers keep their names, polarity and count, so that the sign-off
# comparison of the final netlist with the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top $option(top) -ignore_assertions $option(files)
foreach module $option(blackbox) {
    read_rtl -blackbox $module
}

# Constraints
# The SDC sources the sign-off command's helper for port budgets.
read_sdc -read_dir /opt/signoff $option(sdc)

synthesize -effort $option(effort) -stages [file join $option(reports) stages]

# Results
write_netlist $option(netlist)
report_results > [file join $option(reports) results.txt]
report_cell_usage > [file join $option(reports) cells.txt]
report_estimate > [file join $option(reports) estimate.txt]
report_checks -path_count 20 > [file join $option(reports) paths.txt]
write_register_record [file join $option(reports) registers.tsv]

# Threshold mix and flops
# SLVT may make up at most 32% of the cells, so its share is printed at every run.
set cells 0
set flops 0
set macros 0
set area 0.0
array set flavour {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        incr macros
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    incr cells
    incr flavour($vt)
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
    }
}
set summary [open [file join $option(reports) summary.txt] w]
puts $summary "block $option(top)"
puts $summary "instances [expr {$cells + $macros}]"
puts $summary "standard_cells $cells"
puts $summary "macros_and_blocks $macros"
puts $summary [format "standard_cell_area_um2 %.1f" $area]
puts $summary "flops $flops"
foreach vt {R L SL} {
    set share [expr {$cells ? 100.0 * $flavour($vt) / $cells : 0.0}]
    puts $summary [format "vt_%s %d %.1f%%" $vt $flavour($vt) $share]
}
puts $summary "worst_setup_slack [worst_slack -max]"
puts $summary "total_negative_slack [total_negative_slack -max]"
close $summary
