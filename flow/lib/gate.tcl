# Placement gate: constraints in every mode, macro placement and supply connections

source [file join [file dirname [info script]] kit.tcl]

set kit_dir $::env(KIT_DIR)
set database $::env(GATE_DB)
set modes $::env(GATE_MODES)
set report_path $::env(GATE_REPORT)
# Registers that may stand unclocked, such as spare flops with a tied clock, as instance patterns
set unclocked_allowed [expr {[info exists ::env(GATE_UNCLOCKED)] ? $::env(GATE_UNCLOCKED) : ""}]
set power_net VDD
set ground_net VSS
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

file mkdir [file dirname $report_path]
set report [open $report_path w]
set faults 0

proc fault {text} {
    incr ::faults
    puts "FAIL $text"
    puts $::report "FAIL $text"
}

proc note {text} {
    puts $text
    puts $::report $text
}

# Design and libraries
set libraries [concat [kit_cell_liberty SS {R L SL}] [kit_list macro_libs.txt]]
foreach library $libraries {
    read_liberty $library
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
note "gate: [$block getName] from $database"

# Constraints
# Every warning of the SDC reader fails the gate, because a get_ports, get_pins or get_cells that
# finds nothing only warns, and the constraint is then silently lost.
set read_modes {}
foreach {mode sdc} $modes {
    if {[catch {with_output_to_variable text {read_sdc -mode $mode $sdc}} message]} {
        fault "$mode: $sdc could not be read: $message"
        continue
    }
    foreach line [split $text "\n"] {
        if {[regexp -nocase {warning|error} $line]} {
            fault "$mode: $sdc: [string trim $line]"
        }
    }
    if {$mode ni $read_modes} {
        define_scene $mode -mode $mode -liberty $libraries
        lappend read_modes $mode
    }
}

if {![llength $read_modes]} {
    fault "no mode's constraints were read (modes: '$modes')"
}

# Unconstrained endpoints, unclocked registers, missing port delays and loops, mode by mode
foreach mode $read_modes {
    set_mode $mode
    with_output_to_variable text {check_setup -verbose}
    set lines [split [string trim $text] "\n"]
    set shown 0
    set warnings {}
    foreach line $lines {
        if {[regexp -nocase {^(\[)?warning} $line]} {
            lappend warnings [list [string trim $line] {}]
        } elseif {[string trim $line] ne "" && [llength $warnings]} {
            set last [lindex $warnings end]
            lset warnings end [list [lindex $last 0] [concat [lindex $last 1] [list [string trim $line]]]]
        }
    }
    foreach warning $warnings {
        lassign $warning line pins
        # Unclocked pins pass only when every one of them belongs to an allowed register
        set allowed [expr {[regexp {unclocked register/latch pins} $line] && [llength $pins]
            && [llength $unclocked_allowed]}]
        foreach pin $pins {
            set inst [file dirname $pin]
            set matched 0
            foreach pattern $unclocked_allowed {
                if {[string match $pattern $inst]} {
                    set matched 1
                }
            }
            if {!$matched} {
                set allowed 0
            }
        }
        if {$allowed} {
            note "$mode: [llength $pins] unclocked register pins, all of registers allowed unclocked ($unclocked_allowed)"
            continue
        }
        fault "$mode: $line"
        foreach pin [lrange $pins 0 9] {
            note "      $pin"
        }
    }
    note "$mode: constraints checked"
}

# Macros
set core [$block getCoreArea]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
note "macros: [llength $macros], manufacturing grid $grid database units"

proc box_text {box} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    format "(%.3f %.3f) (%.3f %.3f)" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

proc boxes_overlap {first second} {
    expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] \
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}
}

foreach inst $macros {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {![$inst isPlaced]} {
        fault "macro $name is not placed ($status)"
        continue
    }
    if {$status ni {FIRM LOCKED FIXED}} {
        fault "macro $name is $status, not fixed"
    }

    # Quarter turns would put the macro's M4 pins and supply bars across their routing direction
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        fault "macro $name has orientation $orient, a quarter turn"
    }

    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name at [box_text $box] lies outside the core [box_text $core]"
    }
    foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$coordinate % $grid} {
            fault "macro $name at [box_text $box] is off the manufacturing grid"
            break
        }
    }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
    set macro [lindex $macros $first]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [lindex $macros $second]
        if {[$macro isPlaced] && [$other isPlaced] && [boxes_overlap [$macro getBBox] [$other getBBox]]} {
            fault "macros [$macro getName] and [$other getName] overlap"
        }
    }
}

set covered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    foreach macro $macros {
        if {[$macro isPlaced] && [boxes_overlap [$inst getBBox] [$macro getBBox]]} {
            incr covered
            if {$covered <= 10} {
                fault "cell [$inst getName] overlaps macro [$macro getName]"
            }
        }
    }
}
if {$covered > 10} {
    fault "[expr {$covered - 10}] more cells overlap macros"
}

# Supplies
set supply_nets [dict create POWER $power_net GROUND $ground_net]
dict for {type name} $supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fault "supply net $name is missing"
        dict unset supply_nets $type
    } elseif {[$net getSigType] ne $type || ![$net isSpecial]} {
        fault "supply net $name is [$net getSigType], special [$net isSpecial], expected a special $type net"
    }
}

set supply_pins 0
set stray 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? $power_net : $ground_net}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr stray
            if {$stray <= 10} {
                set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on $found, not $expected"
            }
        }
    }
}
if {$stray > 10} {
    fault "[expr {$stray - 10}] more supply pins are off their nets"
}
note "supplies: $supply_pins supply pins"

dict for {type name} $supply_nets {
    set error_file [file join [file dirname $report_path] grid_$name.rpt]
    file delete $error_file
    if {[catch {check_power_grid -net $name -error_file $error_file} result] || $result != 1} {
        fault "power grid of $name is not connected: [string trim $result] (see $error_file)"
    }
}

# Verdict
if {$faults} {
    note "gate: FAIL, $faults faults"
    close $report
    exit 1
}
note "gate: PASS"
close $report
