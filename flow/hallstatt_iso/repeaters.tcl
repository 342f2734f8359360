source $::env(TOP_FLOORPLAN)/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster $::env(REPEATER_CELL)]

# BUS DRIVERS INTO THE STRIP
# Global placement pulls some band registers towards the middle of their four tiles, and legalized there
# they would sit in the spine, a 150 um hop from the strip's registers that feed them. A register that
# drives a tile's load pins, directly or through buffers and inverters (the scan flops have only QN), is
# moved up into the strip with those cells when its own input comes from the strip. The tile valid bits,
# whose registers are fed from the spine, stay where they are.
set strip_low [lindex $strip_band 0]
set strip_dbu [expr {round($strip_low * $dbu)}]
# Global placement leaves some strip registers a little south of the strip, so a source counts as in the
# strip anywhere north of the north row channel.
set north_dbu [expr {round([lindex [dict get $repeater_sites north] 1] * $dbu)}]
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The register behind a net's buffers and inverters, and those cells.
proc register_behind {net} {
    set chain {}
    set inst [net_driver $net]
    while {$inst ne "NULL" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend chain $inst
        set inst [net_driver [[$inst findITerm A] getNet]]
    }
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
        return {}
    }
    return [concat [list $inst] $chain]
}
# Timing-driven global placement may have split some load nets with buffers of its own, in the spine.
# They are taken out, so that every bus bit is one net from its register to its four tiles. pre_place.tcl
# held the load nets from repair until here.
set placed_buffers [dict create]
foreach net [$block getNets] {
    set loads [lmap iterm [$net getITerms] {
        expr {[[[$iterm getInst] getMaster] isBlock] && [string match load_* [[$iterm getMTerm] getName]]}
    }]
    if {1 ni $loads} {
        continue
    }
    $net setDoNotTouch 0
    set inst [net_driver $net]
    while {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
        dict set placed_buffers [$inst getName] 1
        set inst [net_driver [[$inst findITerm A] getNet]]
    }
}
if {[dict size $placed_buffers]} {
    remove_buffers {*}[dict keys $placed_buffers]
}
utl::info FLW 9209 "placement buffers taken off the load nets: [dict size $placed_buffers]"

set moved 0
set seen [dict create]
foreach net [$block getNets] {
    set loads [lmap iterm [$net getITerms] {
        expr {[[[$iterm getInst] getMaster] isBlock] && [string match load_* [[$iterm getMTerm] getName]]}
    }]
    if {1 ni $loads} {
        continue
    }
    set cells [register_behind $net]
    if {$cells eq {} || [dict exists $seen [[lindex $cells 0] getName]]} {
        continue
    }
    dict set seen [[lindex $cells 0] getName] 1
    set source [lindex [register_behind [[[lindex $cells 0] findITerm D] getNet]] 0]
    if {$source eq "" || [lindex [$source getLocation] 1] < $north_dbu} {
        continue
    }
    foreach cell $cells {
        lassign [$cell getLocation] x y
        if {$y < $strip_dbu} {
            $cell setLocation $x [expr {round(($strip_low + 2.0) * $dbu)}]
            incr moved
        }
    }
}
utl::info FLW 9206 "bus registers and their output gates moved into the north strip: $moved"

# LOGIC LEGALIZED FIRST
# Global placement leaves cells over the tiles. They are legalized with the row channels still blocked, so
# that no logic cell is moved into a channel once the channels open for repeaters.
detailed_placement
set lifted 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach region $lifted_blockages {
        lassign $region x1 y1 x2 y2
        if {abs([$box xMin] - round($x1 * $dbu)) <= 1 && abs([$box yMin] - round($y1 * $dbu)) <= 1 &&
            abs([$box xMax] - round($x2 * $dbu)) <= 1 && abs([$box yMax] - round($y2 * $dbu)) <= 1} {
            odb::dbBlockage_destroy $blockage
            incr lifted
            break
        }
    }
}
if {$lifted != [llength $lifted_blockages]} {
    utl::error FLW 9201 "lifted $lifted of [llength $lifted_blockages] row-channel blockages"
}

# SITES
# Each repeater band keeps the free stretches of its rows, clear of every placed cell, so that repeaters
# land on no tap, logic cell or other repeater. The hook runs inside a procedure, hence the globals.
set ::repeater_site [[[lindex [$block getRows] 0] getSite] getWidth]
set ::repeater_free [dict create]
foreach {band range} $repeater_sites {
    lassign $range low high
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < round($low * $dbu) - 1 || [$box yMax] > round($high * $dbu) + 1} {
            continue
        }
        set y [$box yMin]
        set spans {}
        if {[dict exists $::repeater_free $band $y]} {
            set spans [lindex [dict get $::repeater_free $band $y] 2]
        }
        lappend spans [list [$box xMin] [$box xMax]]
        dict set ::repeater_free $band $y [list [$row getOrient] [$box xMin] $spans]
    }
    if {![dict exists $::repeater_free $band]} {
        utl::error FLW 9202 "no rows in the $band repeater band"
    }
}

proc take_span {band y x1 x2} {
    lassign [dict get $::repeater_free $band $y] orient origin spans
    set kept {}
    foreach span $spans {
        lassign $span low high
        if {$x2 <= $low || $x1 >= $high} {
            lappend kept $span
            continue
        }
        if {$x1 > $low} {
            lappend kept [list $low $x1]
        }
        if {$x2 < $high} {
            lappend kept [list $x2 $high]
        }
    }
    dict set ::repeater_free $band $y [list $orient $origin $kept]
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict for {band rows} $::repeater_free {
        dict for {y entry} $rows {
            if {[$box yMin] <= $y && [$box yMax] > $y} {
                take_span $band $y [$box xMin] [$box xMax]
            }
        }
    }
}

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {band rows} $::repeater_free {
        dict for {y entry} $rows {
            if {[$box yMin] <= $y && [$box yMax] > $y} {
                take_span $band $y [$box xMin] [$box xMax]
            }
        }
    }
}

# The free site nearest x in a band, taken at once; returns the offset from x.
proc place_repeater {inst band x} {
    set site $::repeater_site
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {y entry} [dict get $::repeater_free $band] {
        lassign $entry orient origin spans
        foreach span $spans {
            lassign $span low high
            set first [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
            set last [expr {$origin + (($high - $width - $origin) / $site) * $site}]
            if {$last < $first} {
                continue
            }
            set left [expr {$origin + round(($x - $width / 2.0 - $origin) / $site) * $site}]
            set left [expr {max($first, min($left, $last))}]
            set cost [expr {abs($left + $width / 2.0 - $x)}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $y $left $orient]
            }
        }
    }
    if {$best eq {}} {
        utl::error FLW 9203 "no free site for [$inst getName] in the $band repeater band"
    }
    lassign $best cost y left orient
    take_span $band $y $left [expr {$left + $width}]
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    return $cost
}

# LOAD BUSES
# Every net from the north strip into the tiles' load pins is cut at each repeater band that lies between
# its driver and its southernmost pin. Each part then runs straight down on M7 over one tile row, about
# 80 um, with the tile pins of that row hanging from it (doc/plan.rst, Load buses).
set bands {}
foreach {band range} $repeater_sites {
    lappend bands $band [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
}
set count 0
set displacement 0
set nets 0
set outside 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver NULL
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$inst getMaster] isBlock] && [string match load_* [[$iterm getMTerm] getName]]} {
            lappend pins $iterm
        }
    }
    if {$driver eq "NULL" || $pins eq {} || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    set driver_y [expr {[lindex [[$driver getInst] getLocation] 1] / double($dbu)}]
    if {$driver_y < $strip_low} {
        incr outside
        if {$outside <= 20 && ![string match load_valid* [$net getName]]} {
            utl::info FLW 9208 "load net [$net getName] driven by [[$driver getInst] getName] at $driver_y um"
        }
        continue
    }
    set x 0
    set lowest $driver_y
    foreach iterm $pins {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set lowest [expr {min($lowest, [$box yMin] / double($dbu))}]
    }
    set x [expr {$x / [llength $pins]}]

    set feed $net
    set stage 0
    foreach {band y} $bands {
        if {$y <= $lowest} {
            break
        }
        set name "repeater_${band}_[$net getId]"
        set inst [odb::dbInst_create $block $repeater_master $name]
        set out [odb::dbNet_create $block "${name}_net"]
        [$inst findITerm A] connect $feed
        [$inst findITerm Y] connect $out
        foreach iterm $pins {
            if {[[$iterm getBBox] yMax] / double($dbu) < $y} {
                $iterm disconnect
                $iterm connect $out
            }
        }
        set displacement [expr {$displacement + [place_repeater $inst $band $x]}]
        set feed $out
        incr count
        incr stage
    }
    if {$stage > 0} {
        incr nets
    }
}
global_connect
utl::info FLW 9204 [format "load buses: %d repeaters on %d nets, mean offset from the bus %.2f um" \
    $count $nets [expr {$count ? $displacement / double($count) / $dbu : 0}]]
utl::info FLW 9205 "load nets driven from outside the north strip, left to repair: $outside"

source [file join [file dirname [info script]] port_close.tcl]
