# OUTER TILE CLOCKS ON THEIR PLANNED ROUTE
# The global router takes each outer tile's clock net round the inner tile (about 155 um on M2 to M6), and
# the detailed route's guides then send it straight over the inner tile on M7 (tile_clock_route.tcl). Timed
# on the detour, the outer tiles' clock pins read 64 to 111 ps late with 232 ps of slew, and the tile's view
# takes 56 ps more setup credit from that slew, so repair at global route saw up to 125 ps of setup on the
# paths into those tiles that the routed layout did not have (run 39). The global route of these nets is
# replaced by the planned one before the parasitics are estimated: an M5 stub from the pin to the row
# channel, a via stack to M7, M7 to the driver's row and a via stack down to the driver, with an
# M6 step where the two sit in different gcell columns.
#
# The load buses' parts get the same treatment. The detailed route sends each of them down its own M7 column
# over the tiles (bus_route.tcl), but the global router takes them round the tiles, and repair then buffers
# them for a detour they will not have. A part that repair splits loses its column: the half without the
# tile pin keeps its global route on M3 and M5 in a column channel, and run 40 routed those nets a fifth
# above their estimate. Each part gets the route that its guides will hold, in the same column.
source [file join [file dirname [info script]] bus_columns.tcl]
set block [ord::get_db_block]
set segments_file [file join $::env(RESULTS_DIR) 5_1_grt_planned.segs]
grt::write_segments $segments_file

proc tile_clock_planned {net segments} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
    set centre [list apply {{step value} {expr {($value / $step) * $step + $step / 2}}} $step]
    set pin ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set pin $iterm
        }
    }
    if {$pin eq ""} {
        utl::error FLW 9137 "No tile pin on [$net getName]"
    }
    set pin_box [$pin getBBox]
    set tile [[$pin getInst] getBBox]
    set pin_x [{*}$centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [{*}$centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    # The row channel is the gcell row just outside the tile's pin edge.
    if {abs([$pin_box yMin] - [$tile yMin]) <= abs([$tile yMax] - [$pin_box yMax])} {
        set channel_y [{*}$centre [expr {[$tile yMin] - 1}]]
    } else {
        set channel_y [{*}$centre [expr {[$tile yMax] + 1}]]
    }

    # The driver's M1 access as the router placed it.
    set driver_x ""
    foreach segment $segments {
        lassign $segment x1 y1 layer1 x2 y2 layer2
        if {$layer1 eq "M1"} {
            set driver_x $x1
            set driver_y $y1
        } elseif {$layer2 eq "M1"} {
            set driver_x $x2
            set driver_y $y2
        }
    }
    if {$driver_x eq "" || abs($driver_y - $channel_y) < 8 * $step} {
        return {}
    }

    set planned {}
    if {$pin_y != $channel_y} {
        lappend planned [list $pin_x $pin_y M5 $pin_x $channel_y M5]
    }
    lappend planned [list $pin_x $channel_y M5 $pin_x $channel_y M6]
    lappend planned [list $pin_x $channel_y M6 $pin_x $channel_y M7]
    lappend planned [list $pin_x $channel_y M7 $pin_x $driver_y M7]
    set top 7
    if {$pin_x != $driver_x} {
        lappend planned [list $pin_x $driver_y M6 $pin_x $driver_y M7]
        lappend planned [list $pin_x $driver_y M6 $driver_x $driver_y M6]
        set top 6
    }
    for {set level $top} {$level > 1} {incr level -1} {
        lappend planned [list $driver_x $driver_y M[expr {$level - 1}] $driver_x $driver_y M$level]
    }
    return $planned
}

# A bus part's planned route: the M5 pin stub to the tile's edge with an M6 step over to the chosen column
# where that is not the pin's own, the M7 run down the column, and at the driver and the repeater a via stack
# with an M6 run in their row to the column. The via stacks stand on the M1 access that the router chose.
proc bus_part_planned {part segments} {
    upvar #0 bus_grid_x edges_x bus_grid_y edges_y
    lassign $part net pin column chosen pin_row outside beyond ends
    set step_x [expr {[lindex $edges_x 1] - [lindex $edges_x 0]}]
    set step_y [expr {[lindex $edges_y 1] - [lindex $edges_y 0]}]
    set pin_x [expr {[lindex $edges_x $column] + $step_x / 2}]
    set column_x [expr {[lindex $edges_x $chosen] + $step_x / 2}]
    set pin_y [expr {[lindex $edges_y $pin_row] + $step_y / 2}]
    set turn_row [expr {$chosen == $column ? $outside : $beyond}]
    set turn_y [expr {[lindex $edges_y $turn_row] + $step_y / 2}]

    set accesses {}
    foreach segment $segments {
        lassign $segment x1 y1 layer1 x2 y2 layer2
        if {$layer1 eq "M1"} {
            lappend accesses [list $x1 $y1]
        } elseif {$layer2 eq "M1"} {
            lappend accesses [list $x2 $y2]
        }
    }
    if {[llength $accesses] != [llength $ends]} {
        return {}
    }

    set planned {}
    if {$pin_row != $turn_row} {
        lappend planned [list $pin_x $pin_y M5 $pin_x $turn_y M5]
    }
    lappend planned [list $pin_x $turn_y M5 $pin_x $turn_y M6]
    if {$pin_x != $column_x} {
        lappend planned [list $pin_x $turn_y M6 $column_x $turn_y M6]
    }
    lappend planned [list $column_x $turn_y M6 $column_x $turn_y M7]
    set run [list $turn_y]
    foreach access $accesses {
        lassign $access x y
        lappend run $y
        set top 7
        if {$x != $column_x} {
            lappend planned [list $x $y M6 $column_x $y M6] [list $column_x $y M6 $column_x $y M7]
            set top 6
        }
        for {set level $top} {$level > 1} {incr level -1} {
            lappend planned [list $x $y M[expr {$level - 1}] $x $y M$level]
        }
    }
    lappend planned [list $column_x [tcl::mathfunc::min {*}$run] M7 $column_x [tcl::mathfunc::max {*}$run] M7]
    return [split_at_nodes $planned]
}

# The estimate joins segments only at their ends, so a wire is cut wherever another segment ends on it.
proc split_at_nodes {segments} {
    set nodes {}
    foreach segment $segments {
        lassign $segment x1 y1 layer1 x2 y2 layer2
        lappend nodes [list $x1 $y1 $layer1] [list $x2 $y2 $layer2]
    }
    set result {}
    foreach segment $segments {
        lassign $segment x1 y1 layer1 x2 y2 layer2
        if {$layer1 ne $layer2} {
            lappend result $segment
            continue
        }
        set cuts [list [list $x1 $y1] [list $x2 $y2]]
        foreach node $nodes {
            lassign $node x y layer
            if {$layer eq $layer1 && $x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2)
                && $y <= max($y1, $y2)} {
                lappend cuts [list $x $y]
            }
        }
        set cuts [lsort -unique -integer -index [expr {$x1 == $x2 ? 1 : 0}] $cuts]
        for {set i 1} {$i < [llength $cuts]} {incr i} {
            lassign [lindex $cuts [expr {$i - 1}]] ax ay
            lassign [lindex $cuts $i] bx by
            lappend result [list $ax $ay $layer1 $bx $by $layer1]
        }
    }
    return [lsort -unique $result]
}

# Segments of every net, as the router wrote them
set routes [dict create]
set order {}
set input [open $segments_file]
while {[gets $input line] >= 0} {
    set line [string trim $line]
    if {$line eq "(" || $line eq ""} {
        continue
    }
    if {$line eq ")"} {
        set name ""
        continue
    }
    if {[llength $line] == 1} {
        set name $line
        lappend order $name
        dict set routes $name {}
        continue
    }
    dict lappend routes $name $line
}
close $input

set planned_nets 0
foreach name $order {
    if {![string match u_tile_*_clock $name]} {
        continue
    }
    set planned [tile_clock_planned [$block findNet $name] [dict get $routes $name]]
    if {[llength $planned]} {
        dict set routes $name $planned
        incr planned_nets
    }
}

set planned_parts 0
foreach part [dict get [plan_bus_columns] parts] {
    set name [[lindex $part 0] getName]
    if {![dict exists $routes $name]} {
        continue
    }
    set planned [bus_part_planned $part [dict get $routes $name]]
    if {[llength $planned]} {
        dict set routes $name $planned
        incr planned_parts
    }
}

set output [open $segments_file w]
foreach name $order {
    puts $output $name
    puts $output "("
    foreach segment [dict get $routes $name] {
        puts $output [join $segment " "]
    }
    puts $output ")"
}
close $output
grt::read_segments $segments_file
utl::info FLW 9138 "Outer tile clock nets given their planned M7 route for the estimate: $planned_nets"
utl::info FLW 9217 "Load bus parts given their planned M7 column route for the estimate: $planned_parts"
