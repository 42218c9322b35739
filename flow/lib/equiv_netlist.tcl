# Netlist of a placed database for the equivalence check with the RTL

set database $::env(EQUIV_DB)
set removed_ports $::env(EQUIV_REMOVED_PORTS)
set netlist $::env(EQUIV_NETLIST)

read_db $database
set block [ord::get_db_block]

# Ports that only the layout drives (the stitched scan outputs) leave the netlist, as they leave
# the reference. Their nets stay as inner wires.
set removed 0
foreach bterm [$block getBTerms] {
    regexp {^[^\[]+} [$bterm getName] port
    if {$port in $removed_ports} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0 && [llength $removed_ports]} {
    error "no port of $removed_ports in $database"
}

# Taps have no logic and no timing view
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_cells [$master getName]
        }
    }
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical_cells $netlist
puts "Equivalence netlist: $removed ports removed, [llength $physical_cells] physical cells left out"
