# Partition clock tree and the repair behind it

source [file join [file dirname [info script]] setup.tcl]

read_kit_corners {SS TT FF}
read_db [file join $build_dir placed.odb]
read_sdc $sdc_func
set_layout_rc
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Tree
# The tree builder takes its slew aim for every pin of the network, clock gates and the port's
# own wire included, from a clock-path limit. It is set in this session alone, below the sign-off
# limit, so that the tree meets that limit at the slow corner.
set_max_transition $clock_path_slew -clock_path [get_clocks clk]

# The builder hangs each macro's clock pin on a leaf of the register tree, so the macros are
# clocked with the operand registers and not on a macro tree of their own. The tree report
# lists their arrival beside the registers'.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_sink_slew $clock_sink_slew -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_tree tree $clock_slew_limit

# Port budgets count from the mean clock arrival at the port registers, which exists only now
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# Setup at the slow corner, then hold at the slow and fast corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_tree clock $clock_slew_limit
report_stage clock
write_stage clock
