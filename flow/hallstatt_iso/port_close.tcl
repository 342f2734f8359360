# PORT-CLOSING GATES
# cand0_ready, cand1_ready and tower_ready are each the port's ready flop AND rst_n, so that a port is closed
# in the cycle in which rst_n is low (interface notes, Reset). Between the port budgets the path from rst_n
# to a lane's ready has 892 - 400 - 400 - 27 = 65 ps at SS, and a buffer, an AND and a buffer take 62 ps
# there even in SLVT and without wire. The gates are therefore built again after global placement from
# quicker parts: one inverter on the rst_n port for both lanes, and for each port a NOR with the ready flop's
# QN and a buffer onto the port (a port may meet only buffers and inverters). The lanes' gates sit at their
# pins beside rst_n, with the inverter and buffers dont_touch. tower_ready has 150 ps and the die's height
# of wire: its branch leaves the lanes' inverter, and repair buffers it up to the NOR at the tower pin. The
# synthesised gate stays where the logic inside still reads it (the lanes' push, the tower take).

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

# A moved gate reads each input from the root of its buffer chain, since global placement laid the chain for
# the old place. Buffers left without loads are removed, and repair buffers the nets again.
proc port_close_rejoin {inst served} {
    set removed 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set driver [port_close_driver $net]
        set chain {}
        while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
                && ![dict exists $served [[$driver getInst] getName]] && [llength [$net getBTerms]] == 0} {
            lappend chain [$driver getInst]
            set net [[[$driver getInst] findITerm A] getNet]
            set driver [port_close_driver $net]
        }
        if {![llength $chain] || [llength [$net getBTerms]]} {
            continue
        }
        $iterm disconnect
        $iterm connect $net
        incr removed [port_close_prune [lindex $chain 0]]
    }
    return $removed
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
    foreach {kind name} {feed BUFx4_ASAP7_75t_SL nor NOR2x2_ASAP7_75t_SL buffer BUFx12f_ASAP7_75t_SL
            reset_buffer BUFx2_ASAP7_75t_SL lane_inverter INVx3_ASAP7_75t_SL lane_nor NOR2x1_ASAP7_75t_SL
            lane_buffer BUFx6f_ASAP7_75t_SL} {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            utl::error FLW 9221 "no cell $name"
        }
        dict set masters $kind $master
    }

    # RST_N PORT
    # The port net holds the lanes' inverter and one small buffer, because each fF on it costs about 3 ps on
    # the lanes' path. The port's own buffer hangs behind that buffer.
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
    set lanes_inverter [odb::dbInst_create $block [dict get $masters lane_inverter] port_close_lanes_inv]
    set lanes_reset_low [odb::dbNet_create $block port_close_lanes_rst_b]
    [$lanes_inverter findITerm A] connect $rst_net
    [$lanes_inverter findITerm Y] connect $lanes_reset_low
    port_close_place $lanes_inverter [expr {$rst_x + 0.8}] $rst_y
    set fixed [list $rst_net $reset_buffer $reset_net $lanes_inverter $lanes_reset_low]

    # TOWER VALID BITS
    # The tile and band valid bits of the tower input stay in the spine beside the beat counters, but global
    # placement leaves part of their next-state logic in the north strip, so the take runs down the die, up
    # and down again. The gates that serve only these bits join them.
    set valid_bits [lmap inst [$block getInsts] {expr {[string match {u_tower_input.strip_*_valid*} [$inst getName]]
        && [[$inst getMaster] isSequential] ? $inst : [continue]}}]
    set served {}
    foreach inst $valid_bits {
        dict set served [$inst getName] 1
    }
    set joined {}
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [concat $valid_bits $joined] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] ne "D"
                        && [[$inst getMaster] isSequential]} {
                    continue
                }
                set driver [port_close_driver [$iterm getNet]]
                if {$driver eq "NULL" || [dict exists $served [[$driver getInst] getName]]} {
                    continue
                }
                set source [$driver getInst]
                if {[[$source getMaster] isSequential] || [llength [[$iterm getNet] getBTerms]]} {
                    continue
                }
                set only 1
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal] && ![dict exists $served [[$load getInst] getName]]} {
                        set only 0
                    }
                }
                if {$only} {
                    dict set served [$source getName] 1
                    lappend joined $source
                    set grown 1
                }
            }
        }
    }
    set moved 0
    set pruned 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $valid_bits {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set dbu [$block getDbUnitsPerMicron]
    if {[llength $valid_bits]} {
        set centre_x [expr {$sum_x / [llength $valid_bits] / $dbu}]
        set centre_y [expr {$sum_y / [llength $valid_bits] / $dbu}]
        foreach inst $joined {
            lassign [$inst getLocation] x y
            if {abs($y / double($dbu) - $centre_y) > 20.0} {
                port_close_place $inst $centre_x $centre_y
                incr moved
                incr pruned [port_close_rejoin $inst $served]
            }
        }
    }
    utl::info FLW 9224 "tower valid bits: [llength $valid_bits], gates serving only them [llength $joined], moved to them\
        $moved, placement buffers left without loads $pruned"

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
        set kind [expr {$port eq "tower_ready" ? "" : "lane_"}]
        set nor [odb::dbInst_create $block [dict get $masters ${kind}nor] ${name}_nor]
        set buffer [odb::dbInst_create $block [dict get $masters ${kind}buffer] ${name}_buf]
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
            # The tower's branch of rst_n low starts at the lanes' inverter, one stage from the pin.
            # A small dont_touch buffer keeps the lanes' inverter lightly loaded, and the free one after it
            # drives the wire north.
            set feed [odb::dbInst_create $block [dict get $masters reset_buffer] ${name}_feed]
            set near [odb::dbNet_create $block ${name}_rst_b_near]
            set drive [odb::dbInst_create $block [dict get $masters feed] ${name}_drive]
            set reset_low [odb::dbNet_create $block ${name}_rst_b]
            [$feed findITerm A] connect $lanes_reset_low
            [$feed findITerm Y] connect $near
            [$drive findITerm A] connect $near
            [$drive findITerm Y] connect $reset_low
            [$nor findITerm A] connect $reset_low
            port_close_place $feed [expr {$rst_x + 1.6}] [expr {$rst_y + 0.27}]
            port_close_place $drive [expr {$rst_x + 2.2}] [expr {$rst_y + 0.54}]
            lappend fixed $feed $near
            port_close_place $nor $x [expr {$y - 1.0}]
            port_close_place $buffer [expr {$x + 0.6}] [expr {$y - 1.0}]
        } else {
            [$nor findITerm A] connect $lanes_reset_low
            port_close_place $nor [expr {$x + 1.4}] $y
            port_close_place $buffer [expr {$x + 2.0}] $y
            lappend fixed $buffer $ready $port_net
        }
        utl::info FLW 9222 [format "%s: %s AND rst_n, from %s at (%.1f, %.1f) um" $port [$flop getName] \
            [[$nor getMaster] getName] $x $y]
    }

    # Supplies are connected first, because global_connect skips dont_touch cells.
    global_connect
    foreach object $fixed {
        $object setDoNotTouch 1
    }
    utl::info FLW 9223 "port-closing gates: 3 built, $pruned cells of the synthesised port drivers removed"
}

port_close_gates
