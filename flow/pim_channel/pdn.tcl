# Power grid of pim_channel: M8/M9 mesh fed from bumps, M7 down to the partitions

source [file join [file dirname [info script]] setup.tcl]

read_views
read_db [file join $build_dir pins.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]

# The default via arrays from V6 up break the cut spacing rules of the kit's
# deck, the V6 cuts of the rails' stacks to M7 among them.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions join the M7 straps with their M6 supply pins
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08

pdngen

# Bump feed points for sign-off
# Bumps of each supply stand on a grid of bump_pitch, the two supplies offset
# by half a pitch in x. Each bump feeds every M9 strap of its net under its
# pad, at the bump's y.
proc strap_centers {net layer_name} {
    set centers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        }
    }
    return [lsort -real -unique $centers]
}

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set bump_rows [expr {max(1, round($die_height / $bump_pitch))}]
set row_step [expr {$die_height / $bump_rows}]

set sources [open [file join $build_dir power_sources.toml] w]
puts $sources "# Bump feed points of the top's M9 mesh (layer, x, y in um), written by the grid step"
puts $sources {[power]}
foreach {net_name shift} {VDD 0.0 VSS 0.5} {
    set net [$block findNet $net_name]
    set straps [strap_centers $net M9]
    set points {}
    for {set row 0} {$row < $bump_rows} {incr row} {
        set y [expr {($row + 0.5) * $row_step}]
        for {set x [expr {($shift + 0.5) * $bump_pitch}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
            foreach strap $straps {
                if {abs($strap - $x) <= $bump_size / 2} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap $y]
                }
            }
        }
    }
    if {[llength $points] == 0} {
        error "no M9 strap of $net_name lies under a bump"
    }
    puts $sources "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "pdn: $net_name fed at [llength $points] points"
}
close $sources

write_db [file join $build_dir pdn.odb]
