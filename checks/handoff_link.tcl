# Two copies of a hand-off block linked against its LEF and Liberty, as the die's top reads them

source [file join [file dirname [info script]] .. flow lib kit.tcl]

set kit_dir $::env(KIT_DIR)
set block $::env(CHECK_BLOCK)
set out [open $::env(CHECK_OUT) w]

# Views
read_kit_views
read_lef $::env(CHECK_LEF)
read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Pins of the abstract
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
    error "the LEF defines no macro $block"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts $out "size [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]"
foreach term [$master getMTerms] {
    set box [$term getBBox]
    puts $out [join [list pin [$term getName] [$term getSigType] [$term getIoType] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \t]
}

# Liberty pins
foreach pin [get_lib_pins -of_objects [get_lib_cells */$block]] {
    if {![$pin is_bus]} {
        puts $out "liberty\t[get_name $pin]"
    }
}

# Copies and their connections
foreach inst [[ord::get_db_block] getInsts] {
    set connected 0
    set signals 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        incr signals
        if {[$iterm getNet] ne "NULL"} {
            incr connected
        }
    }
    puts $out [join [list copy [$inst getName] [[$inst getMaster] getName] $connected $signals] \t]
}
close $out
