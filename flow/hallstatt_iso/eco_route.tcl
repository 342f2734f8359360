# PHYSICAL ECO ON THE ROUTED DATABASE
# Sourced by eco.tcl on the detailed route's database, ahead of the threshold-voltage swaps. Two repairs
# need the routed RC: the port registers' clock at FF (the strip's registers come late once routed) and
# hold, into the strip's registers above all. Clock buffers move to SLVT in place, the hold buffers are
# legalized with every other cell locked, and only the nets at new or resized cells are routed again.

set ::env(ECO_SCRIPT_DIR) [file dirname [info script]]
set eco_block [ord::get_db_block]
set eco_db [ord::get_db]

# The routed database is extracted in a session of its own: extract_parasitics reorders the router's wires
# as it reads them (record 09), and this session's database must stay the router's.
proc eco_extract {spef} {
    set ::env(ECO_SPEF) $spef
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    exec $openroad -no_init -exit -threads $::env(NUM_CORES) [file join $::env(ECO_SCRIPT_DIR) eco_extract.tcl] \
        >@ stdout 2>@ stderr
    read_spef $spef
}

proc eco_report {tag} {
    utl::info FLW 9160 "ECO: $tag"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}

# The clock input of a register, or NULL.
proc eco_clock_iterm {inst} {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
        return NULL
    }
    return [$inst findITerm CLK]
}

# The instance that drives a net, or NULL at a port.
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# PORT REGISTERS
# Registers that take an input port through buffers and handshake logic, or drive an output port through
# buffers, as port budgets count them. The clock and scan_en (held by case analysis in sign-off) are left out.
proc eco_port_registers {block} {
    set found [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] eq "CLOCK" || [$bterm getName] eq "scan_en"} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set front [list $net]
            for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
                set next {}
                foreach n $front {
                    foreach iterm [$n getITerms] {
                        if {![$iterm isInputSignal]} {
                            continue
                        }
                        set inst [$iterm getInst]
                        set master [$inst getMaster]
                        if {[$master isBlock]} {
                            continue
                        }
                        if {[$master isSequential]} {
                            if {[eco_clock_iterm $inst] ne "NULL"} {
                                dict set found [$inst getName] $inst
                            }
                            continue
                        }
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                                lappend next [$out getNet]
                            }
                        }
                    }
                }
                set front $next
            }
        } else {
            for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
                set inst [eco_driver $net]
                if {$inst eq "NULL"} {
                    break
                }
                if {[eco_clock_iterm $inst] ne "NULL"} {
                    dict set found [$inst getName] $inst
                    break
                }
                set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
                if {[llength $inputs] != 1} {
                    break
                }
                set net [[lindex $inputs 0] getNet]
            }
        }
    }
    return [dict values $found]
}

# 1. PORT REGISTERS' CLOCK
# The port budgets count from the port registers' mean clock arrival, and sign-off holds every port register
# within 5% of the period of it at each corner. The strip's registers, 160 um north of the spine, came late
# at FF once routed. Every clock buffer whose port registers below it all come more than half the goal
# after the mean, and some more than the goal, at the fast corner, is moved to the SLVT flavour of its cell:
# the flavours share the footprint and pins, so nothing moves. Arrivals are read early (derated by 0.95),
# and the goal is read likewise.
proc eco_port_clock {block db goal_ps} {
    set registers [eco_port_registers $block]
    set arrivals [dict create]
    set total 0.0
    foreach inst $registers {
        set pin [sta::find_pin [$inst getName]/CLK]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 9170 "No clock pin found for [$inst getName]"
        }
        set arrival [get_property $pin arrival_min_rise]
        dict set arrivals [$inst getName] $arrival
        set total [expr {$total + $arrival}]
    }
    if {![dict size $arrivals]} {
        utl::error FLW 9161 "No port registers found"
    }
    set mean [expr {$total / [dict size $arrivals]}]
    set late_count 0
    # The earliest and latest port register below each clock buffer, from the mean.
    set earliest [dict create]
    set latest [dict create]
    foreach inst $registers {
        set offset [expr {[dict get $arrivals [$inst getName]] - $mean}]
        incr late_count [expr {$offset > $goal_ps}]
        set net [[eco_clock_iterm $inst] getNet]
        while {$net ne "NULL"} {
            set driver [eco_driver $net]
            if {$driver eq "NULL" || [[$driver getMaster] isSequential]} {
                break
            }
            set name [$driver getName]
            if {![dict exists $earliest $name]} {
                dict set earliest $name $offset
                dict set latest $name $offset
            }
            dict set earliest $name [expr {min($offset, [dict get $earliest $name])}]
            dict set latest $name [expr {max($offset, [dict get $latest $name])}]
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
    }
    set swapped 0
    dict for {name first} $earliest {
        if {$first <= $goal_ps / 2.0 || [dict get $latest $name] <= $goal_ps} {
            continue
        }
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base]} {
            continue
        }
        set faster [$db findMaster ${base}SL]
        if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} {
            utl::error FLW 9162 "No SLVT cell of the footprint of $master"
        }
        $inst swapMaster $faster
        utl::info FLW 9171 "Clock buffer $name to [$faster getName]: port registers below it\
            [format %.1f $first] to [format %.1f [dict get $latest $name]] ps after the mean"
        incr swapped
    }
    utl::info FLW 9163 "Port registers: [dict size $arrivals], mean early arrival [format %.1f $mean] ps,\
        late by more than $goal_ps ps: $late_count; clock buffers moved to SLVT: $swapped"
}

# ECO
set eco_spef $::env(RESULTS_DIR)/5_2_eco_before.spef
eco_extract $eco_spef
set_propagated_clock [all_clocks]
eco_report "before"
set eco_unrouted_before [eco_unrouted $eco_block]

# Swaps of the clock buffers come before the router listens, so their nets keep their wires.
eco_port_clock $eco_block $eco_db $::env(ECO_PORT_SKEW_GOAL)

# Every instance as it stands, so that only new and resized cells move and only their nets are routed again.
set eco_before [dict create]
foreach inst [$eco_block getInsts] {
    dict set eco_before [$inst getName] [[$inst getMaster] getName]
}

# 2. HOLD
# The fill stage's session sets no dont-use list, and without one the resizer chose HB4xp67 for all 425
# hold buffers of run 33, a cell that every other stage bars (*xp*). The flow's list holds here too.
if {![info exists ::env(DONT_USE_CELLS)] || $::env(DONT_USE_CELLS) eq ""} {
    utl::error FLW 9182 "ECO: no DONT_USE_CELLS for the hold repair"
}
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set eco_changed {}
set eco_locked {}
foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend eco_locked $inst
        }
    } else {
        lappend eco_changed $inst
    }
}
utl::info FLW 9166 "ECO cells new or resized: [llength $eco_changed]"
detailed_placement
foreach inst $eco_locked {
    $inst setPlacementStatus PLACED
}
check_placement
# The nets at every new or resized cell lose their wires, since its pins moved.
set eco_nets [dict create]
foreach inst $eco_changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set eco_nets [$net getName] $net
        }
    }
}
foreach net [dict values $eco_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 9167 "ECO nets to route again: [dict size $eco_nets]"
# The global router gives M7 over the tiles no room, and the load buses' runs are routed there, so it
# reads the routed top as congested (GRT-0116 in the closing run) and would stop. It routes only the
# nets without wires here, and their detailed route is checked below.
global_route -end_incremental -allow_congestion
global_connect

# 3. INCREMENTAL ROUTE
# The other nets keep their wires, and the router completes the nets without wires on their new guides.
set eco_route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]

if {[dict size $eco_nets]} {
    eco_clear_rules $eco_block
    eco_detailed_route $eco_block $eco_route_args
    set eco_antenna_rounds 0
    while {[check_antennas] && $eco_antenna_rounds < 3} {
        repair_antennas
        eco_detailed_route $eco_block $eco_route_args
        incr eco_antenna_rounds
    }
    if {[check_antennas]} {
        utl::error FLW 9168 "Antenna violations remain after the ECO's routing"
    }
    set eco_markers [eco_route_markers $::env(REPORTS_DIR)/5_2_eco_drc.rpt]
    if {$eco_markers} {
        utl::error FLW 9180 "ECO: the incremental route left $eco_markers markers"
    }
    utl::info FLW 9181 "ECO: the incremental route left no marker"
} else {
    utl::info FLW 9174 "ECO: no net to route again, the detailed route is left as it is"
}
if {[eco_unrouted $eco_block] > $eco_unrouted_before} {
    utl::error FLW 9169 "The ECO left [expr {[eco_unrouted $eco_block] - $eco_unrouted_before}] nets without wires"
}

set ::env(ECO_DB) $::env(RESULTS_DIR)/5_2_eco.odb
write_db $::env(ECO_DB)
