# Layout settings of pim_channel, by stage

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname [file dirname $flow_dir]]
foreach library {kit rc report} {
    source [file join $root_dir flow lib $library.tcl]
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Speed grade: none for the 1,066 MHz grade of releases 1.0 to 1.2, 9600 for release 2.0. It
# names the constraints, and the settings that differ stand at the end of this file.
set grade [setting GRADE ""]
set grade_suffix [expr {$grade eq "" ? "" : "_$grade"}]

# Paths
set build_dir [setting BUILD_DIR [file join $root_dir build pim_channel]]
set kit_dir [setting KIT_DIR [file join $root_dir build kit]]
set partition_dir [file join $root_dir build pim_bank_pair]
set partition_lef [setting PARTITION_LEF [file join $partition_dir pim_bank_pair.lef]]
set partition_lib [setting PARTITION_LIB [file join $partition_dir pim_bank_pair_slow.lib]]
set partition_libs [dict create slow $partition_lib \
    typical [file join [file dirname $partition_lib] pim_bank_pair_typical.lib] \
    fast [file join [file dirname $partition_lib] pim_bank_pair_fast.lib]]
set netlist [file join $build_dir synth.v]
set sdc_file [file join $root_dir constraints pim_channel$grade_suffix.func.sdc]
# Constraints read after the mode's own, where the grade reads the partition's sign-off views
set sdc_more {}
file mkdir [file join $build_dir reports]

# Pinned, because the tools repeat a result exactly only at one thread count
set_thread_count 4

# Settings of the place-and-route tool's own, which the tool layer keeps
proc tool_settings {} {}
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

# Views
set corner SS
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
# SLVT stays out of the top's repairs, because its share is limited and the
# top's paths are long wires rather than deep logic.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_SL}

proc read_views {} {
    read_kit_views
    read_lef $::partition_lef
    read_kit_timing $::corner
    read_liberty $::partition_lib
}

# Slow, typical and fast views in one session, from the clock tree on, so that hold is
# repaired at the slow and fast corners together
proc read_corner_views {} {
    read_kit_views
    read_lef $::partition_lef
    read_kit_corners {SS TT FF}
    dict for {role lib} $::partition_libs {
        read_liberty -corner $role $lib
    }
}

proc set_wire_values {} {
    set_layout_rc
    # The platform gives M8 and M9 no resistance, which stops drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Partitions
set partition_master pim_bank_pair
set partition_count 8

# Partition instances, west to east by their index in gen_pair
proc get_partitions {} {
    set partitions {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::partition_master} {
            continue
        }
        if {![regexp {gen_pair\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "partition [$inst getName] has no index in its name"
        }
        lappend partitions [list $index $inst]
    }
    if {[llength $partitions] != $::partition_count} {
        error "found [llength $partitions] instances of $::partition_master, expected $::partition_count"
    }
    set instances {}
    foreach entry [lsort -integer -index 0 $partitions] {
        lappend instances [lindex $entry 1]
    }
    return $instances
}

# Nets between the bank ports and the partitions, on both sides of the port
# buffers
proc bank_nets {} {
    set nets [get_nets -of_objects [get_ports {bank_rd_data* bank_wb_data*}]]
    foreach inst [get_partitions] {
        lappend nets {*}[get_nets -of_objects \
            [get_pins -of_objects [get_cells [$inst getName]] -filter "name =~ rd_data* || name =~ wb_data*"]]
    }
    return $nets
}

# Broadcast leg budgets
# The partition's own constraints take its bc_, sel_ and rst_n inputs at 0.6
# of the period after the clock edge. Every stage holds the top's side of
# those legs to that share, whatever room the partition's view leaves behind
# its pins. The budget counts from the launching register's clock pin, so no
# clock latency enters it: the view puts the partition's pin one internal
# insertion delay ahead of its registers, which would otherwise come off the
# leg. The check still takes off the pin's setup, so it is a little tighter
# than the share.
set budget_inputs {bc_* sel_* rst_n}
set input_share 0.6

proc constrain_partition_legs {} {
    set period [get_property [get_clocks clk] period]
    set pins {}
    foreach inst [get_partitions] {
        foreach pattern $::budget_inputs {
            lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "name =~ $pattern"]
        }
    }
    set_max_delay [expr {$::input_share * $period}] -ignore_clock_latency -to $pins
}

# Floorplan
set channel_width 10.0
set spine_width 70.0
set strip_height 24.0
set south_margin 6.0
set side_margin 5.0
# The core keeps off the die's edge: the grid's straps end a few nanometres
# past the core, and the rails' via stacks must clear the ends of the pins.
set core_margin 1.08
set partition_halo 0.54
# Rows keep off the partitions' north edge, so the drops to their pins find
# free tracks and no rail or power via stands in their way.
set partition_halo_north 2.16
set tap_distance 25

# Partition x positions snap to this grid, so that their M5 pins stay on the
# top's M5 tracks and their edges on the placement sites.
set partition_grid_x 0.432
set partition_grid_y 2.16

# Pins
set signal_pin_layer M5
set pin_depth 0.5
set south_pin_pitch 0.096
set north_pin_pitch 0.288

# Power grid
set rail_width 0.018
set m7_width 0.544
set m7_pitch 5.4
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 10.8
set bump_pitch 40.0
set bump_size 16.0

# Scan
# Chains 8 and 9 take the top's clk registers and chain 10 its ring_clk
# registers. The reset synchronizers and the first stage of each crossing
# synchronizer stay off the chains.
set scan_chains {{8 clk} {9 clk} {10 ring_clk}}
set scan_keep_off {u_*reset_sync.* *_sync.meta*}
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set readout_chain_cell OR2x2_ASAP7_75t_R
set max_wire_length 120
set port_buffer_cell BUFx4f_ASAP7_75t_L
# Spare groups for metal fixes, added at placement where the grade asks for them
set spare_groups 0

# Placement guides by instance name
set spine_south_cells {u_command_port.* u_register_file.* u_instr_buffer.* u_sequencer.* u_aligner.*
    u_readout.ro_* u_readout.valid_delay* u_readout.gdb_rd_* core_rst_n*}
set spine_north_cells {u_broadcast_west.* u_broadcast_east.* u_readout.west_data* u_readout.east_data*
    u_ring_stop.* u_ring_target.* u_*reset_sync.* pair_rst_n*}
set strip_cells {readout_chain_*}
set spine_split 0.55
set guide_max_fanout 16

# Clock tree
# LVT buffers keep the edges sharp along the 380 um strip at the slow corner.
# The tree builder takes each partition's internal delay from its view, so a
# bound on skew balances the partitions' registers against the top's. The
# sign-off limit on clock-pin slew is 60 ps at the typical corner, and the
# tree aims below it at the slow one.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_path_slew 50
set clock_sink_slew 60
set clock_max_skew 30
set clock_slew_limit 60
# A partition whose registers the tree clocks earlier than the top's by more
# than clock_balance_ps gets one of these buffers in front of its clock pin.
set clock_balance_ps 5
set clock_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
# On extracted wires the ECO picks again, among more cells, for the best slack
# at the partition's bank ports.
set eco_clock_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set eco_clock_delay_pairs {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_R}
# Partition inputs whose setup the choice weighs beside the bank ports
set eco_clock_setup_inputs {}
set setup_margin 15
set hold_margin 10

# Routing
# Repairs on routed wires keep a tenth of each slew limit in hand for the
# difference between the router's extraction and sign-off's.
set route_setup_margin 10
set slew_margin 10
set eco_hold_margin 5
# Fillers of each threshold flavor in use, since a row's wells follow its cells
set fill_cells {}
foreach flavor {R L} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}

# The 9600 grade at 0.833 ns (design plan, Release 2.0)
if {$grade eq "9600"} {
    # The macros draw an eighth more at 0.833 ns, which takes the top's drop over its 2.5% share
    # with 1.6 um straps on M8 and M9. Straps at the layers' widest, 2.0 um, at the same pitch keep
    # the bump sites.
    set m8_width 2.0
    set m9_width 2.0

    # The partitions are timed by their sign-off views with the views' guard band, as sign-off
    # times them. With the layout views and no band, the first 2.0 layout read scan_in[1] into
    # partition 0 10 ps better than sign-off, which failed it by 2.8 ps.
    lappend sdc_more [file join $root_dir constraints pim_channel_9600.views.sdc]

    # The chain inputs in func carry the command port's 470 ps, which leaves partition 0's
    # scan_in only a few ps once its clock pin is early, so each partition's delay buffer is
    # chosen for them too
    set eco_clock_setup_inputs {scan_in*}

    # Spares of release 1.1's kinds and count, beside the logic that a metal fix would touch,
    # and none along the strip's far legs where release 1.2 found no use for them
    set spare_groups 19
    set spare_masters {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
        INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R BUFx4_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
    set spare_tie TIELOx1_ASAP7_75t_R
    set spare_anchors {{u_register_file.*} {u_sequencer.*} {u_instr_buffer.*} {u_aligner.*} {u_readout.*}}
} elseif {$grade ne ""} {
    error "GRADE=$grade is not a speed grade of pim_channel"
}
