# Picture of a placed or routed DEF, for the open layout viewer

source [file join [file dirname [info script]] kit.tcl]

set kit_dir $::env(KIT_DIR)
read_kit_views
read_def $::env(DEF)

# Cells with a name of their own (registers and clock gates) coloured by where they belong:
# lanes in four alternating colours, then the operand buffer, the readout and the control
proc highlight_registers {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^gen_lane\\?\[(\d+)\\?\]} $name -> lane]} {
            gui::highlight_inst $name [expr {$lane % 4}]
        } elseif {[string match u_operand_buffer.* $name]} {
            gui::highlight_inst $name 4
        } elseif {[string match u_readout.* $name]} {
            gui::highlight_inst $name 5
        } elseif {[string match u_control.* $name]} {
            gui::highlight_inst $name 6
        }
    }
}

# The viewer draws only from its event loop, so the image is taken there
gui::show "
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    gui::set_display_controls {Misc/Scale bar} visible true
    highlight_registers
    save_image -resolution 0.08 $::env(PNG)
" false
