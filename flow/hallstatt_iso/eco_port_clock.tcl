# PORT REGISTERS' CLOCK ON THE ROUTED DATABASE
# Sourced by eco_route.tcl. The port budgets count from the port registers' mean clock arrival, and sign-off
# holds every port register within 5% of the period of that mean at each corner. The strip's registers,
# 160 um north of the spine, come late at FF once routed; clock buffers above them move to the SLVT flavour
# of their cell, which shares the footprint and pins, so nothing moves and no wire changes.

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

# Each port register's offset from the mean, in two views: early at the fast corner (arrival_min_rise, the
# least over the corners) and late at the slow corner (arrival_max_rise, the most). An SLVT buffer gains
# about 2.4 times as much at SS as at FF: in run 41 the pass judged the fast view alone and moved 36 buffers,
# the strip's root and trunk among them, which took the strip's registers from 35.4 ps late at FF to 14.1,
# and at SS from 32.6 ps late to 83.3 ps early, against sign-off's 44.6 ps.
proc eco_port_offsets {pins} {
    set views {}
    foreach property {arrival_min_rise arrival_max_rise} {
        set arrivals [lmap pin $pins {get_property $pin $property}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend views [lmap arrival $arrivals {expr {$arrival - $mean}}]
    }
    return $views
}

# The ps by which the registers stand beyond the goal, summed over both views, and the largest offset.
proc eco_port_excess {views goal_ps} {
    set excess 0.0
    set worst 0.0
    foreach offsets $views {
        foreach offset $offsets {
            set excess [expr {$excess + max(0.0, abs($offset) - $goal_ps)}]
            set worst [expr {max($worst, abs($offset))}]
        }
    }
    return [list $excess $worst]
}

# 1. PORT REGISTERS' CLOCK
# A buffer above a register beyond the goal in either view is tried in SLVT, those with the fewest port
# registers below first, and kept only if the summed excess falls and no register in either view ends
# further from its mean than the larger of the goal and the worst before. Arrivals and means are read again
# after each trial. Passes repeat while one keeps a buffer.
proc eco_port_clock {block db goal_ps} {
    set registers [eco_port_registers $block]
    if {![llength $registers]} {
        utl::error FLW 9161 "No port registers found"
    }
    set pins {}
    foreach inst $registers {
        set pin [sta::find_pin [$inst getName]/CLK]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 9170 "No clock pin found for [$inst getName]"
        }
        lappend pins $pin
    }
    # The port registers below each clock buffer, by their index.
    set below [dict create]
    set index 0
    foreach inst $registers {
        set net [[eco_clock_iterm $inst] getNet]
        while {$net ne "NULL"} {
            set driver [eco_driver $net]
            if {$driver eq "NULL" || [[$driver getMaster] isSequential]} {
                break
            }
            dict lappend below [$driver getName] $index
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
        incr index
    }
    set views [eco_port_offsets $pins]
    lassign [eco_port_excess $views $goal_ps] excess worst
    utl::info FLW 9219 "Port registers: [llength $pins]; from the mean, early at FF up to\
        [format %.1f [eco_port_worst [lindex $views 0]]] ps, late at SS up to\
        [format %.1f [eco_port_worst [lindex $views 1]]] ps; beyond $goal_ps ps: [format %.1f $excess] ps in all"
    set swapped 0
    for {set pass 1} {$pass <= 4 && $excess > 0.0} {incr pass} {
        set over {}
        foreach early [lindex $views 0] late [lindex $views 1] {
            lappend over [expr {abs($early) > $goal_ps || abs($late) > $goal_ps}]
        }
        set candidates {}
        dict for {name indices} $below {
            set master [[[$block findInst $name] getMaster] getName]
            if {[regexp {_ASAP7_75t_(R|L)$} $master] && [lsearch -exact [lmap i $indices {lindex $over $i}] 1] >= 0} {
                lappend candidates [list $name [llength $indices]]
            }
        }
        set kept 0
        foreach candidate [lsort -integer -index 1 $candidates] {
            set name [lindex $candidate 0]
            set inst [$block findInst $name]
            set slower [$inst getMaster]
            regexp {^(.*_ASAP7_75t_)(R|L)$} [$slower getName] -> base
            set faster [$db findMaster ${base}SL]
            if {$faster eq "NULL" || [$faster getWidth] != [$slower getWidth]} {
                utl::error FLW 9162 "No SLVT cell of the footprint of [$slower getName]"
            }
            $inst swapMaster $faster
            set trial [eco_port_offsets $pins]
            lassign [eco_port_excess $trial $goal_ps] trial_excess trial_worst
            if {$trial_excess < $excess - 0.01 && $trial_worst <= max($worst, $goal_ps)} {
                utl::info FLW 9171 "Clock buffer $name to [$faster getName] ([lindex $candidate 1] port registers\
                    below it): beyond the goal [format %.1f $excess] to [format %.1f $trial_excess] ps, largest\
                    offset [format %.1f $worst] to [format %.1f $trial_worst] ps"
                set views $trial
                set excess $trial_excess
                set worst $trial_worst
                incr swapped
                incr kept
            } else {
                $inst swapMaster $slower
            }
        }
        if {!$kept} {
            break
        }
    }
    utl::info FLW 9163 "Port registers: [llength $pins]; from the mean, early at FF up to\
        [format %.1f [eco_port_worst [lindex $views 0]]] ps, late at SS up to\
        [format %.1f [eco_port_worst [lindex $views 1]]] ps; beyond $goal_ps ps: [format %.1f $excess] ps in all;\
        clock buffers moved to SLVT: $swapped"
}

proc eco_port_worst {offsets} {
    return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}
