# Layout settings of the bank-pair partition, by stage

set block pim_bank_pair

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Speed grade: none for the 1,066 MHz grade of releases 1.0 to 1.2, 9600 for release 2.0. It
# names the constraints, and the settings that differ stand at the end of this file.
set grade [setting_from_env GRADE ""]
set grade_suffix [expr {$grade eq "" ? "" : "_$grade"}]
set build_dir [setting_from_env BUILD_DIR build/$block]
set kit_dir [setting_from_env KIT_DIR build/kit]
set netlist [setting_from_env NETLIST $build_dir/synth.v]
set sdc_func [setting_from_env SDC_FUNC constraints/$block$grade_suffix.func.sdc]

# Pinned, because the tools repeat a result exactly only at one thread count
set_thread_count 8

foreach library {kit rc report scan spares} {
    source [file join [file dirname [info script]] .. lib $library.tcl]
}

# Floorplan
set core_utilization 0.52
# The frozen core may start fuller than planned, up to the floorplan check's bound
set core_utilization_max 0.54
set core_aspect [expr {122.0 / 80.0}]
set core_margin 1.08
# The outline frozen with the RTL: core 75.924 x 106.650 um, die 78.084 x 108.810 um
set frozen_core_width 75.924
set frozen_core_height 106.650
set row_height 0.27
set site_width 0.054
set site asap7sc7p5t
set macro_master fakeram7_128x64
set macro_halo 1.08

# The lowest pins of an upper macro stand 48 nm above the top of the one below it, too near its
# M4 blockage for the router, so the stacks keep a gap of ten M4 tracks.
set macro_stack_gap 0.48
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Beside each macro stack's pins: its operand registers, and after the clock tree the hold
# buffers on the macro inputs, about five an input
set hold_band_width 4.32

# Lanes stand in vertical strips above their pins, up to this gap below the macros
set lane_count 32
set lanes_per_guide 1
set lane_gap 2.16

# Pins
set pin_layer M5
set pin_track_offset 0.012
set pin_track_pitch 0.048
set south_pin_tracks 3
set north_pin_tracks 3

# Power grid
# The partition's share of the static drop is 0.5%. With M5 straps every 5.4 um the rails beside
# busy clock gates took most of it, so the straps stand every 3.6 um.
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 3.6
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4

# Scan
set scan_chain_count 4
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# Placement and repair
# Repairs add no SLVT cells, so the SLVT share stays that of synthesis. Scan flops come only
# from the swap and clock gates only from the RTL.
set signal_layers M1-M6
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* *_SL}
# Spare groups for metal fixes, added at placement where the grade asks for them
set spare_groups 0
# Input buffers moved back to their pins once the guides are gone, where the grade asks for it
set input_buffers_at_pins 0

# Clock tree
# LVT buffers keep the edges sharp at the slow corner. The sign-off limit on clock-pin slew is
# 60 ps at the typical corner, and the tree is built to meet it at the slow one.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_sink_slew 60
set clock_path_slew 50
set clock_max_skew 30
set clock_slew_limit 60

# Repair behind the tree. In flat timing at the top the timer adds about 10 ps to each of up to
# four full adders in an accumulator's sign-extension carry chain, by copy, so every path keeps
# 45 ps past routing. The macros' 50 ps hold on every input is met with buffers, and the hold
# margin covers routing and the few ps that flat timing at the top reads worse.
set setup_margin 60
set hold_margin 15

# Routing
# Signals stay off M1, which holds the cells' pins. Clock trunks run on M4 to M6, as their
# estimate assumed.
set route_signal_layers M2-M6
set route_clock_layers M4-M6
set route_adjustment 0.25
set route_setup_margin 50
set route_setup_floor -47

# Repairs on routed wires keep a tenth of each slew limit in hand for the difference between
# the router's extraction and sign-off's
set slew_margin 10
set fill_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# ECO on the routed database, which mends only the ends that miss, setup with the flat margin
set eco_hold_margin 5
set eco_setup_margin 45

# The 9600 grade at 0.833 ns (design plan, Release 2.0)
if {$grade eq "9600"} {
    # Detailed routing only within 5% of the 0.833 ns period
    set route_setup_floor -42
    # Spares of release 1.1's kinds and count, over the lanes and the control logic
    set spare_groups 37
    set spare_masters {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
        INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R BUFx4_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
    set spare_tie TIELOx1_ASAP7_75t_R
    set spare_anchors {{gen_lane*} {u_control.* u_operand_buffer.* u_readout*}}
    # Input buffers at their pins: the slow view read the bank read inputs 18.1 ps worse than
    # flat timing with them up to 93 um away
    set input_buffers_at_pins 1
} elseif {$grade ne ""} {
    error "GRADE=$grade is not a speed grade of $block"
}
