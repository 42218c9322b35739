# Placed database of the gate's small case, with the fault named in FAULT planted

source [file join flow lib kit.tcl]

set kit_dir $::env(CASE_KIT)
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]

read_kit_views
read_kit_timing SS
read_verilog tests/cases/gate_case.v
link_design gate_case

# Floorplan: the two macros side by side at the north edge, pins facing each other
initialize_floorplan -site asap7sc7p5t -die_area {0 0 50.76 37.8} -core_area {1.08 1.08 49.68 36.72}
source [file join [kit_platform] openRoad make_tracks.tcl]

place_macro -macro_name u_ram_west -location {1.08 14.88} -orientation MY -exact
place_macro -macro_name u_ram_east -location {32.96 14.88} -orientation R0 -exact
foreach name {u_ram_west u_ram_east} {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 1.08
place_pins -hor_layers M4 -ver_layers M5

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 1.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -macro -cells fakeram7_128x64 -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# Placement
global_placement -density 0.5
detailed_placement

# Faults
set block [ord::get_db_block]
set west [$block findInst u_ram_west]
set east [$block findInst u_ram_east]
# A fixed macro refuses a move, so it is released first and fixed again where it lands.
proc move_macro {inst x y {orient ""}} {
    $inst setPlacementStatus PLACED
    if {$orient ne ""} {
        $inst setOrient $orient
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

switch $fault {
    "" {}
    overlap {
        move_macro $east 12000 14880
    }
    outside {
        move_macro $east 40000 14880
    }
    unfixed {
        $east setPlacementStatus PLACED
    }
    turned {
        move_macro $east 10000 1080 R90
    }
    off_grid {
        [ord::get_db_tech] setManufacturingGrid 2
        move_macro $east 32959 14880
    }
    supply_pin {
        [[$block findInst out_reg_3] findITerm VDD] disconnect
    }
    swapped_supply {
        set inst [$block findInst in_reg_5]
        [$inst findITerm VSS] disconnect
        [$inst findITerm VSS] connect [$block findNet VDD]
    }
    broken_grid {
        foreach swire [[$block findNet VDD] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    odb::dbSBox_destroy $box
                }
            }
        }
    }
    default {
        error "unknown fault $fault"
    }
}

write_db $::env(CASE_DB)
