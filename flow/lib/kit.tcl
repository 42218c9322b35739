# ASAP7 kit: technology, standard cells and the macro list from build/kit

proc kit_platform {} {
    return [file join $::env(FLOW_HOME) platforms asap7]
}

# Liberty files of the standard cells for one corner (SS, TT or FF) and threshold flavors
proc kit_cell_liberty {corner flavors} {
    set lib_dir [file join [kit_platform] lib NLDM]
    set files {}
    foreach flavor $flavors {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            # The fast SIMPLE group comes in two files of one library; the platform and sign-off
            # read the first.
            lappend files [lindex [lsort [glob [file join $lib_dir asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]]] 0]
        }
    }
    return $files
}

proc kit_list {name} {
    set path [file join $::kit_dir $name]
    if {![file exists $path]} {
        error "kit list $path is missing: build the kit lists first"
    }
    set channel [open $path]
    set entries [split [string trim [read $channel]] "\n"]
    close $channel
    return $entries
}

# Physical views; the macros come only from the kit list
proc read_kit_views {} {
    set platform [kit_platform]
    read_lef [file join $platform lef asap7_tech_1x_201209.lef]
    foreach flavor {R L SL} {
        read_lef [file join $platform lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
    }
    foreach lef [kit_list macro_lefs.txt] {
        read_lef $lef
    }
}

# Timing views of one corner; the macros have a typical view only, which the SDC derates
proc read_kit_timing {corner} {
    foreach lib [kit_cell_liberty $corner {R L SL}] {
        read_liberty $lib
    }
    foreach lib [kit_list macro_libs.txt] {
        read_liberty $lib
    }
}

# Timing views of several corners in one session, named by role (slow, typical, fast), so that
# one repair sees setup at the slow corner and hold at the fast one
proc read_kit_corners {corners} {
    set roles {SS slow TT typical FF fast}
    define_corners {*}[lmap corner $corners {dict get $roles $corner}]
    foreach corner $corners {
        set role [dict get $roles $corner]
        foreach lib [concat [kit_cell_liberty $corner {R L SL}] [kit_list macro_libs.txt]] {
            read_liberty -corner $role $lib
        }
    }
}
