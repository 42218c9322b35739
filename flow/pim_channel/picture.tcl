# Picture of the placed or the final top

source [file join [file dirname [info script]] setup.tcl]

set stage [setting PICTURE_STAGE placed]
read_kit_views
read_lef $partition_lef
read_def [file join $build_dir $stage.def]

# The power mesh would hide everything below it. The placed top shows its
# cells alone, the final one its signal wires too.
set hidden {Nets/Power Nets/Ground Misc/Instances/Pins Layers/M8 Layers/M9 Layers/V7 Layers/V8}
if {$stage eq "placed"} {
    lappend hidden Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 \
        Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width [setting PICTURE_WIDTH 3000] {*}$options [setting PICTURE_OUT [file join $build_dir $stage.png]]
