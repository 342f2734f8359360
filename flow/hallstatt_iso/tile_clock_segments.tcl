# OUTER TILE CLOCKS ON THEIR PLANNED ROUTE
# The global router takes each outer tile's clock net round the inner tile (about 155 um on M2 to M6), and
# the detailed route's guides then send it straight over the inner tile on M7 (tile_clock_route.tcl). Timed
# on the detour, the outer tiles' clock pins read 64 to 111 ps late with 232 ps of slew, and the tile's view
# takes 56 ps more setup credit from that slew, so repair at global route saw up to 125 ps of setup on the
# paths into those tiles that the routed layout did not have (run 39). The global route of these nets is
# replaced by the planned one before the parasitics are estimated: an M5 stub from the pin to the row
# channel, a via stack to M7, M7 to the driver's row and a via stack down to the driver, with an
# M6 step where the two sit in different gcell columns.
set block [ord::get_db_block]
set segments_file [file join $::env(RESULTS_DIR) 5_1_grt_tile_clock.segs]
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
