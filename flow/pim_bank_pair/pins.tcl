# Pin order of the partition edges

# South edge: the bank ports in the order of the column I/O strip. Lane i takes the read byte i
# and then the write-back byte i, lane 0 at the west end.
set south_order {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    foreach bus {rd_data wb_data} {
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend south_order "$bus\[[expr {8 * $lane + $bit}]\]"
        }
    }
}

# North edge: readout bits ascending from west to east around the broadcast, select, clock and
# reset pins in the middle, and each scan chain's ends over its quarter of the partition.
proc bus_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Release 1.1 added bc_relu beside bc_shift, which a netlist of 1.0 lacks.
set relu_pins [expr {[llength [get_ports -quiet bc_relu]] ? {bc_relu} : {}}]
set middle [concat \
    [bus_bits bc_wr_data 0 63] \
    {bc_wr_valid bc_wr_half sel_wr bc_op_valid bc_op[0] bc_op[1] bc_close bc_close_prev} \
    [bus_bits bc_row 0 5] \
    {clk rst_n scan_en} \
    [bus_bits bc_shift 0 4] $relu_pins \
    {bc_ro_acc bc_ro_slice[0] bc_ro_slice[1] sel_ro} \
    [bus_bits bc_wr_data 64 127]]

set north_order [concat \
    {scan_in[0]} [bus_bits ro_data 0 63] {scan_out[0]} \
    {scan_in[1]} [bus_bits ro_data 64 127] {scan_out[1]} \
    $middle \
    {scan_in[2]} [bus_bits ro_data 128 191] {scan_out[2]} \
    {scan_in[3]} [bus_bits ro_data 192 255] {scan_out[3]}]

set placed [concat $south_order $north_order]
foreach port [get_ports *] {
    if {[get_name $port] ni $placed} {
        error "port [get_name $port] has no place in the pin order"
    }
}

# Pins sit on every few M5 tracks, each row of them centred on its edge. The placer pulls each
# pin from the die line onto the edge, which it reports once a pin.
suppress_message PPL 70
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

foreach {edge order tracks} [list south $south_order $south_pin_tracks north $north_order $north_pin_tracks] {
    set pitch [expr {$tracks * $pin_track_pitch}]
    set span [expr {([llength $order] - 1) * $pitch}]
    if {$span > $die_width - 2.0 * $core_margin} {
        error "$edge edge: [llength $order] pins at $pitch um need $span um"
    }
    set first_track [expr {round(($die_width - $span) / 2.0 / $pin_track_pitch)}]
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
    set index 0
    foreach port $order {
        set x [expr {$pin_track_offset + ($first_track + $index * $tracks) * $pin_track_pitch}]
        place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}
unsuppress_message PPL 70
