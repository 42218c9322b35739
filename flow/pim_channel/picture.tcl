# Picture of the placed top

source [file join [file dirname [info script]] setup.tcl]

read_kit_views
read_lef $partition_lef
read_def [file join $build_dir placed.def]

# Cells and partitions only; the power mesh would hide them
set hidden {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
    Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8 Nets/Power Nets/Ground
    Misc/Instances/Pins}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 3000 {*}$options [file join $build_dir placed.png]
