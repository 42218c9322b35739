# Cell timing views for our own timing sessions

source [file join [file dirname [info script]] kit.tcl]

# The same files for timing sessions, with the clock gates' sequential views
# from build/kit/liberty, where their clock arcs carry no condition
proc kit_timing_liberty {corner flavors} {
    set files {}
    foreach file [kit_cell_liberty $corner $flavors] {
        set copy [file join $::kit_dir liberty [file tail $file]]
        if {[string match *_SEQ_* [file tail $file]]} {
            if {![file exists $copy]} {
                error "$copy is missing: build the kit lists first"
            }
            set file $copy
        }
        lappend files $file
    }
    return $files
}
