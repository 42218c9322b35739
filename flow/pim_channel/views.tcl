# Abstract of the routed pim_channel for the logic die
#
# The timing views are written flat from the final netlists and the sign-off extraction
# (flow/lib/signoff_view.tcl); this session writes the abstract alone.

source [file join [file dirname [info script]] setup.tcl]

set view_dir [setting VIEW_DIR $build_dir]
file mkdir $view_dir

read_views
read_db [file join $build_dir final.odb]

# The top owns M1 to M9, so the abstract blocks each layer that it uses over the whole die
write_abstract_lef -bloat_occupied_layers [file join $view_dir pim_channel.lef]
