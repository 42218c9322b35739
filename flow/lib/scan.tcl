# Scan insertion by database edits: flop swap and chain stitching

proc connect_term {inst term net} {
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "[$inst getName] has no pin $term"
    }
    $iterm connect $net
}

proc term_net {inst term} {
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return NULL
    }
    return [$iterm getNet]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# Swaps every flop for the scan twin named in flop_map, keeping its name and nets, with SE on
# the scan enable. A flop that the map does not name stops the step, so no register is left off
# the chains unnoticed.
proc swap_scan_flops {flop_map scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [port_net $scan_enable]

    set flops {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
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

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine through one column of flops: rows of band height from y_start towards the other
# end, each row walked in the opposite direction to the one before.
proc serpentine_order {flops band downward} {
    set rows {}
    foreach entry $flops {
        lassign $entry inst x y
        dict lappend rows [expr {int(floor($y / $band))}] $entry
    }
    set order {}
    set row_keys [lsort -integer [dict keys $rows]]
    if {$downward} {
        set row_keys [lreverse $row_keys]
    }
    set eastward 1
    foreach key $row_keys {
        set sorted [lsort -real -index 1 [dict get $rows $key]]
        if {!$eastward} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Stitches the placed scan flops into equal chains by location. The flops are cut into vertical
# strips, one a chain from west to east, and each chain runs down the west half of its strip and
# back up the east half, so that both of its ends lie near the north edge.
#
# SI of each flop takes QN of the one before, so the stored value inverts at every stage. The
# port scan_out[c] gets an inverter behind an odd chain and a buffer behind an even one, which
# makes every chain a plain delay of its length from scan_in[c] to scan_out[c].
proc stitch_scan_chains {chain_count scan_in scan_out {band_um 2.0}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band [expr {int($band_um * $dbu)}]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            if {![$inst isPlaced]} {
                error "[$inst getName] is not placed: stitch after global placement"
            }
            lassign [inst_center $inst] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -real -index 1 $flops]
    set total [llength $flops]
    if {$total < $chain_count} {
        error "only $total scan flops for $chain_count chains"
    }

    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lrange $flops $first $last]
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

        # Tie cells that the netlist holds on the scan outputs go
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

        set length [llength $order]
        set driver_master [expr {$length % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
        set driver [odb::dbInst_create $block [$db findMaster $driver_master] "scan_out_driver_$chain"]
        connect_term $driver A $previous
        connect_term $driver Y $out_net
        lappend lengths $length
    }
    return $lengths
}
