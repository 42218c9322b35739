# Partition power grid: M1/M2 rails, M5 and M6 straps, macro supplies, M6 supply pins

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build_dir floorplan.odb]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Strap pattern centred on the core, so that no row end lies over half a pitch from a strap
proc centred_offset {length width spacing pitch} {
    set pair [expr {2 * $width + $spacing}]
    set count [expr {int(floor(($length - $pair) / $pitch)) + 1}]
    return [format %.3f [expr {($length - ($count - 1) * $pitch - $pair) / 2.0}]]
}
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m5_strap_offset [centred_offset [expr {double([$core dx]) / $dbu}] $m5_strap_width $m5_strap_spacing $m5_strap_pitch]
set m6_strap_offset [centred_offset [expr {double([$core dy]) / $dbu}] $m6_strap_width $m6_strap_spacing $m6_strap_pitch]

# Core grid; its M6 straps are the supply pins, which the top reaches from M7
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supplies: VDD and VSS run across each macro as M4 bars, which M5 straps over the
# macro pick up and the core's M6 straps join.
define_pdn_grid -name sram -macro -cells $macro_master -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_stage pdn
