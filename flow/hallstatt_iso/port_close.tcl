# PORT-CLOSING GATES
# cand0_ready, cand1_ready and tower_ready are each the port's ready flop AND rst_n, so that a port is closed
# in the cycle in which rst_n is low (interface notes, Reset). Between the port budgets the path from rst_n
# to a lane's ready has 892 - 400 - 400 - 27 = 65 ps at SS, and a buffer, an AND and a buffer take 62 ps
# there even in SLVT and without wire. Each port therefore gets its own gate, built after global placement
# from quicker parts: an inverter on the rst_n port, a NOR with the ready flop's QN and a strong buffer onto
# the port (a port may meet only buffers and inverters). The lanes' gates sit at their pins beside rst_n on
# the west edge, with the inverter and buffer dont_touch. tower_ready has 150 ps and the die's height of
# wire: its inverter sits at rst_n, the NOR and buffer at the tower pin, and repair buffers the wire between.
# The synthesised gate stays where the logic inside still reads it (the lanes' push, the tower take).

proc port_close_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The registers and ports in the combinational fan-in of a net.
proc port_close_cone {net} {
    set flops {}
    set ports {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend ports [$bterm getName]
            }
        }
        set driver [port_close_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend flops $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return [list [lsort -unique $flops] [lsort -unique $ports]]
}

# Removes a combinational cell that drives nothing any more, and those behind it that then drive nothing.
proc port_close_prune {inst} {
    set removed 0
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        if {[[$inst getMaster] isSequential]} {
            continue
        }
        set out [port_close_driver_of $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            set net [$out getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                continue
            }
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            set net [$out getNet]
            $out disconnect
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
        foreach net $inputs {
            set driver [port_close_driver $net]
            if {$driver ne "NULL"} {
                lappend queue [$driver getInst]
            }
        }
    }
    return $removed
}

proc port_close_driver_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The cells that read a net, directly or through buffers, by name.
proc port_close_readers {net} {
    set readers {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[port_close_driver_of $inst] getNet]
            } else {
                dict set readers [$inst getName] $inst
            }
        }
    }
    return $readers
}

# Places a cell at x, y (um) in the nearest row, left to the legaliser.
proc port_close_place {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set cost [expr {abs([$box yMin] - round($y * $dbu))}]
        if {round($x * $dbu) >= [$box xMin] && round($x * $dbu) <= [$box xMax]
                && ($best eq {} || $cost < [lindex $best 0])} {
            set best [list $cost $row]
        }
    }
    if {$best eq {}} {
        utl::error FLW 9220 "no row near ($x, $y) for [$inst getName]"
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + max(0, round(($x * $dbu - [$box xMin]) / double($site))) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus PLACED
}

proc port_close_pin {bterm} {
    set box [$bterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc port_close_gates {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set rst [$block findBTerm rst_n]
    if {$rst eq "NULL"} {
        utl::error FLW 9221 "no port rst_n"
    }
    set rst_net [$rst getNet]
    lassign [port_close_pin $rst] rst_x rst_y
    set masters {}
    foreach {kind name} {inverter INVx2_ASAP7_75t_SL nor NOR2x2_ASAP7_75t_SL buffer BUFx12f_ASAP7_75t_SL
            reset_buffer BUFx2_ASAP7_75t_SL} {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            utl::error FLW 9221 "no cell $name"
        }
        dict set masters $kind $master
    }

    # RST_N PORT
    # The port net holds the lanes' inverter and one small buffer, because each fF on it costs about 3 ps on
    # the lanes' path. The port's own buffer and the tower's inverter hang behind that buffer.
    set port_buffers [lmap iterm [$rst_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $port_buffers] != 1 || ![string match BUF* [[[lindex $port_buffers 0] getMaster] getName]]} {
        utl::error FLW 9221 "rst_n meets [llength $port_buffers] cells, not its one port buffer"
    }
    set port_buffer [lindex $port_buffers 0]
    set reset_buffer [odb::dbInst_create $block [dict get $masters reset_buffer] port_close_rst_buf]
    set reset_net [odb::dbNet_create $block port_close_rst_n]
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $reset_net
    [$reset_buffer findITerm A] connect $rst_net
    [$reset_buffer findITerm Y] connect $reset_net
    port_close_place $reset_buffer [expr {$rst_x + 1.0}] [expr {$rst_y + 0.27}]
    set lanes_inverter [odb::dbInst_create $block [dict get $masters inverter] port_close_lanes_inv]
    set lanes_reset_low [odb::dbNet_create $block port_close_lanes_rst_b]
    [$lanes_inverter findITerm A] connect $rst_net
    [$lanes_inverter findITerm Y] connect $lanes_reset_low
    port_close_place $lanes_inverter [expr {$rst_x + 0.8}] $rst_y
    set fixed [list $rst_net $reset_buffer $reset_net $lanes_inverter $lanes_reset_low]

    # TOWER TAKE
    # Synthesis merges the tower take (tower_valid AND the ready flop AND rst_n) into one gate, which global
    # placement pulls to rst_n in the spine, so the beats' path runs down the die and back up to the strip.
    # The gates that read both tower_valid and rst_n move to the tower pin.
    set valid_net [[$block findBTerm tower_valid] getNet]
    set readers [port_close_readers $valid_net]
    set valid_pin [port_close_pin [$block findBTerm tower_valid]]
    set moved 0
    dict for {name inst} [port_close_readers [[$port_buffer findITerm Y] getNet]] {
        if {[dict exists $readers $name]} {
            port_close_place $inst [expr {[lindex $valid_pin 0] + 1.5}] [expr {[lindex $valid_pin 1] - 1.5}]
            incr moved
        }
    }
    utl::info FLW 9224 "gates of tower_valid and rst_n moved to the tower pin: $moved"

    set pruned 0
    foreach port {cand0_ready cand1_ready tower_ready} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            utl::error FLW 9221 "no port $port"
        }
        set port_net [$bterm getNet]
        set old [port_close_driver $port_net]
        if {$old eq "NULL"} {
            utl::error FLW 9221 "$port has no driver"
        }
        lassign [port_close_cone $port_net] flops ports
        if {[llength $flops] != 1 || $ports ne "rst_n"} {
            utl::error FLW 9221 "$port is reached from registers {[lmap flop $flops {$flop getName}]} and ports\
                {$ports}, not from one ready flop and rst_n"
        }
        set flop [lindex $flops 0]
        set qn [$flop findITerm QN]
        if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
            utl::error FLW 9221 "the ready flop [$flop getName] of $port has no QN net"
        }

        set name "port_close_$port"
        set nor [odb::dbInst_create $block [dict get $masters nor] ${name}_nor]
        set buffer [odb::dbInst_create $block [dict get $masters buffer] ${name}_buf]
        set ready [odb::dbNet_create $block ${name}_ready]
        [$nor findITerm B] connect [$qn getNet]
        [$nor findITerm Y] connect $ready
        [$buffer findITerm A] connect $ready
        set old_inst [$old getInst]
        $old disconnect
        [$buffer findITerm Y] connect $port_net
        incr pruned [port_close_prune $old_inst]

        # Repair may buffer the wires into a NOR, which therefore stays free, and so does the tower's gate.
        lassign [port_close_pin $bterm] x y
        if {$port eq "tower_ready"} {
            set inverter [odb::dbInst_create $block [dict get $masters inverter] ${name}_inv]
            set reset_low [odb::dbNet_create $block ${name}_rst_b]
            [$inverter findITerm A] connect $reset_net
            [$inverter findITerm Y] connect $reset_low
            [$nor findITerm A] connect $reset_low
            port_close_place $inverter [expr {$rst_x + 1.6}] [expr {$rst_y + 0.27}]
            port_close_place $nor $x [expr {$y - 1.0}]
            port_close_place $buffer [expr {$x + 0.6}] [expr {$y - 1.0}]
        } else {
            [$nor findITerm A] connect $lanes_reset_low
            port_close_place $nor [expr {$x + 1.4}] $y
            port_close_place $buffer [expr {$x + 2.0}] $y
            lappend fixed $buffer $ready $port_net
        }
        utl::info FLW 9222 [format "%s: %s AND rst_n, from %s at (%.1f, %.1f) um" $port [$flop getName] \
            [[dict get $masters nor] getName] $x $y]
    }

    # Supplies are connected first, because global_connect skips dont_touch cells.
    global_connect
    foreach object $fixed {
        $object setDoNotTouch 1
    }
    utl::info FLW 9223 "port-closing gates: 3 built, $pruned cells of the synthesised port drivers removed"
}

port_close_gates
