# pim_channel_9600: the guard band of the 9600 grade partition's timing views (ps)
#
# As pim_channel.views.sdc, with the views of the 9600 grade's partition. Read after
# pim_channel_9600.func.sdc or pim_channel_9600.shift.sdc wherever the partitions are timed by
# their views: sign-off and the hand-off's stand-alone constraints. The checks at each
# partition's inputs and its clock-to-output arcs take the band that the views' writer gives,
# with the uncertainty and derates of the mode's SDC. Synthesis, the layout flow and flat timing
# read the mode's SDC alone.
# The band applies to a copy that links to one of the views (libraries pim_bank_pair_slow,
# _typical and _fast). A copy read as a netlist, as in flat timing with these constraints, takes
# none, nor does one that links to another library, as the sign-off command's stand-in for an
# unbuilt block before layout.
set partition_views {}
foreach partition [get_cells -quiet -filter "ref_name == pim_bank_pair" *] {
    if {[get_property $partition is_hierarchical]} {
        continue
    }
    set cell [get_property $partition liberty_cell]
    if {$cell ni {{} NULL} && [get_name [get_property $cell library]] in
            {pim_bank_pair_slow pim_bank_pair_typical pim_bank_pair_fast}} {
        lappend partition_views $partition
    }
}
if {[llength $partition_views]} {
    source build/9600/pim_bank_pair/views/pim_bank_pair_view_guard.sdc
    pim_bank_pair_view_guard $partition_views 28 8 0.95 1.05
}
