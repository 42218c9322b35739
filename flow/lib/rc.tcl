# Wire parasitics for estimates before extraction

proc set_layout_rc {} {
    source [file join [kit_platform] setRC.tcl]

    # Clock nets will run on M5 and above, at about a third of the platform's clock wire resistance
    set_wire_rc -clock -layer M5
}
