# pim_channel: the guard band of the partition's timing views (ps)
#
# Read after pim_channel.func.sdc or pim_channel.shift.sdc wherever the partitions are timed by
# their views: sign-off and the hand-off's stand-alone constraints. The checks at each
# partition's inputs and its clock-to-output arcs take the band that the views' writer gives,
# with the uncertainty and derates of the mode's SDC. Synthesis, the layout flow and flat timing
# read the mode's SDC alone: the layout was built with the partition's layout views, and flat
# timing reads the partitions as netlists.
# A copy read as a netlist, as in flat timing with these constraints, takes no band, nor does one
# with no timing view at all, as before layout.
set partition_views {}
foreach partition [get_cells -quiet -filter "ref_name == pim_bank_pair" *] {
    if {![get_property $partition is_hierarchical] && [get_property $partition liberty_cell] ni {{} NULL}} {
        lappend partition_views $partition
    }
}
if {[llength $partition_views]} {
    source build/pim_bank_pair/views/pim_bank_pair_view_guard.sdc
    pim_bank_pair_view_guard $partition_views 28 8 0.95 1.05
}
