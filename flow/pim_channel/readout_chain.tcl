# Readout merge rebuilt as a chain along the north strip

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Logic between a merge register's D pin and the partitions' readout pins.
# Returns the cone's cells and its leaves (net and partition instance), or an
# empty list where the cone holds anything but plain gates fed by partitions.
proc merge_cone {register partitions max_cells} {
    set cone {}
    set leaves {}
    set frontier [list [[$register findITerm D] getNet]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        set driver [output_iterm $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {$inst in $partitions} {
            lappend leaves [list $net $inst]
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            return {}
        }
        if {$inst in $cone} {
            continue
        }
        lappend cone $inst
        if {[llength $cone] > $max_cells} {
            return {}
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend frontier [$iterm getNet]
            }
        }
    }

    # Every gate of the cone must feed only the cone or the register
    foreach inst $cone {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm} {
                    continue
                }
                if {[$load getInst] ni $cone && [$load getInst] ne $register} {
                    return {}
                }
            }
        }
    }
    return [list $cone $leaves]
}

# Synthesis merges the four readout buses of one side with a wide OR a bit,
# which pulls all four buses along the strip to wherever that gate stands. The
# merge is rebuilt here as a chain of two-input ORs from the farthest
# partition to the nearest, so the strip carries one readout bus at every
# point. An unselected partition drives zero, so the order of the ORs does not
# change the result.
proc rebuild_readout_chain {register_pattern partitions gate_master} {
    set block [ord::get_db_block]
    set gate [[ord::get_db] findMaster $gate_master]
    set rebuilt 0
    set kept 0
    foreach register [$block getInsts] {
        if {![string match $register_pattern [$register getName]]} {
            continue
        }
        set found [merge_cone $register $partitions 6]
        if {[llength $found] == 0} {
            incr kept
            continue
        }
        lassign $found cone leaves

        # One leaf from each partition of the side, farthest first
        set ordered {}
        foreach partition $partitions {
            set match [lsearch -all -inline -index 1 $leaves $partition]
            if {[llength $match] != 1} {
                set ordered {}
                break
            }
            lappend ordered [lindex $match 0 0]
        }
        if {[llength $ordered] != [llength $partitions] || [llength $leaves] != [llength $partitions]} {
            incr kept
            continue
        }

        set d_net [[$register findITerm D] getNet]
        foreach inst $cone {
            set inner {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne $d_net} {
                    lappend inner [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach net $inner {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }

        set previous [lindex $ordered 0]
        set stages [expr {[llength $ordered] - 1}]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            # Cells and nets get names of their own, because a netlist that
            # gives one name to both can't be read back.
            set name "[$register getId]_$stage"
            set inst [odb::dbInst_create $block $gate readout_chain_$name]
            [$inst findITerm A] connect $previous
            [$inst findITerm B] connect [lindex $ordered $stage]
            if {$stage == $stages} {
                set output $d_net
            } else {
                set output [odb::dbNet_create $block readout_merge_$name]
            }
            [$inst findITerm Y] connect $output
            set previous $output
        }
        incr rebuilt
    }
    return [list $rebuilt $kept]
}
