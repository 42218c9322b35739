# Partition placement: scan stitching, timing-driven global placement, repair, legalization

source [file join [file dirname [info script]] setup.tcl]

read_kit_timing SS
read_db [file join $build_dir pdn.odb]
read_sdc $sdc_func
set_layout_rc
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# First placement, only to order the scan chains by location
global_placement -density $place_density
set chain_lengths [stitch_scan_chains $scan_chain_count scan_in scan_out]
puts "Scan: chains of $chain_lengths flops"

# Every input meets a buffer first, because sign-off allows no port to drive logic directly
buffer_ports -inputs

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -density $place_density -skip_initial_place

# The lane and operand guides have done their work once the lanes stand over their pins. The
# legalizer keeps cells of no guide out of every guide, and the buffers of repair and of the
# clock tree join none, so the guides go before the first repair.
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# Input buffers back to their pins, where the grade asks for it. They belong to no guide, so
# the placer kept them out of the lane guides, up to 93 um from both their pin and their
# register, and a pin that drives such a wire is one lumped capacitance in the timing view.
if {$input_buffers_at_pins} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [[$bterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set loads [[$bterm getNet] getITerms]
        if {[llength $loads] != 1} {
            continue
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match input* [$inst getName]]} {
            continue
        }
        set box [$bterm getBBox]
        set master [$inst getMaster]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        incr moved
    }
    puts "Input buffers: $moved moved to their pins"
}

# Spare cells, off the scan chains, which are stitched by now
if {$spare_groups > 0} {
    place_spare_groups spare_ $spare_masters $spare_tie $spare_groups $spare_anchors
}
estimate_parasitics -placement

# Electrical repair. scan_en reaches every scan flop and clock gate and gets its tree here, but
# this mode holds it at 0, and repair leaves a net under a case alone, so the case is lifted
# for the repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
report_stage legalized

# Setup repair on the placement; the accumulators' far loads on the readout need buffers
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# Supplies of the cells that scan and repair added
global_connect

estimate_parasitics -placement
write_stage placed
write_def [file join $build_dir placed.def]
write_verilog [file join $build_dir placed.v]
report_stage placed

# Congestion ahead of routing, from a trial global route that is not saved
global_route -allow_congestion -verbose -congestion_report_file [file join $build_dir reports placed_congestion.rpt]
