# Scan chains of the top's own registers

source [file join [file dirname [info script]] .. lib scan.tcl]

# Clock port behind a register's clock pin, through the clock gates
proc clock_source {inst} {
    set net [term_net $inst CLK]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [term_net $driver CLK]
    }
    return ""
}

proc excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Swaps the top's flops for their scan twins, as swap_scan_flops does, but
# leaves the listed synchronizer stages as they are.
proc swap_top_flops {flop_map scan_enable keep_off} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [port_net $scan_enable]
    set flops {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[excluded [$inst getName] $keep_off]} {
            continue
        }
        if {[dict exists $flop_map $master_name]} {
            lappend flops $inst
        } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
            error "[$inst getName] ($master_name) has no scan twin in the flop map"
        }
    }

    foreach inst $flops {
        set name [$inst getName]
        set scan_master [$db findMaster [dict get $flop_map [[$inst getMaster] getName]]]
        set nets {}
        foreach term {D CLK QN} {
            dict set nets $term [term_net $inst $term]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {term net} $nets {
            if {$net ne "NULL"} {
                connect_term $scan_inst $term $net
            }
        }
        connect_term $scan_inst SE $enable_net
    }
    return [llength $flops]
}

# Stitches the placed scan flops of each clock into its chains. The chains of
# one clock split its flops into strips from west to east. Each chain runs
# down the west half of its strip and back up the east half, so both of its
# ends lie near the north edge, where the top's scan ports are.
# chains: a list of {chain clock} pairs. Returns the length of each chain.
proc stitch_top_chains {chains scan_in scan_out {band_um 2.0}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {int($band_um * $dbu)}]

    set by_clock [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        if {![$inst isPlaced]} {
            error "[$inst getName] is not placed: stitch after global placement"
        }
        set clock [clock_source $inst]
        if {$clock eq ""} {
            error "[$inst getName] has no clock port behind its clock pin"
        }
        lassign [inst_center $inst] x y
        dict lappend by_clock $clock [list $inst $x $y]
    }

    set lengths {}
    foreach clock [lsort -unique [lmap entry $chains {lindex $entry 1}]] {
        set members {}
        foreach entry $chains {
            if {[lindex $entry 1] eq $clock} {
                lappend members [lindex $entry 0]
            }
        }
        if {![dict exists $by_clock $clock]} {
            error "no scan flop on $clock for chains $members"
        }
        set flops [lsort -real -index 1 [dict get $by_clock $clock]]
        set total [llength $flops]
        set count [llength $members]
        for {set k 0} {$k < $count} {incr k} {
            set chain [lindex $members $k]
            set strip [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
            set half [expr {[llength $strip] / 2}]
            set order [concat \
                [serpentine_order [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                [serpentine_order [lrange $strip $half end] $band 0]]

            set previous [port_net "$scan_in\[$chain\]"]
            foreach entry $order {
                set inst [lindex $entry 0]
                connect_term $inst SI $previous
                set previous [term_net $inst QN]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
                    connect_term $inst QN $previous
                }
            }

            # The netlist ties the top's scan outputs low until they are stitched
            set out_net [port_net "$scan_out\[$chain\]"]
            foreach iterm [$out_net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                $iterm disconnect
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    set used 0
                    foreach other [$driver getITerms] {
                        if {[$other isConnected] && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                            set used 1
                        }
                    }
                    if {!$used} {
                        odb::dbInst_destroy $driver
                    }
                }
            }

            # SI takes the previous QN, so the value inverts at every flop; an
            # inverter behind an odd chain makes each chain a plain delay.
            set length [llength $order]
            set driver_master [expr {$length % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
            set driver [odb::dbInst_create $block [$db findMaster $driver_master] "scan_out_driver_$chain"]
            connect_term $driver A $previous
            connect_term $driver Y $out_net
            lassign [lrange [lindex $order end] 1 2] x y
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
            lappend lengths $length
        }
    }
    return $lengths
}
