# LOAD BUS COLUMNS
# Over a tile the top has M7 alone (the tiles route to M6, and their abstracts cover it), so a wire there
# can't step sideways: the detailed router's regions enter and leave on the track that track assignment
# gave the run, and two runs on one track, or one beside a strap, stay shorted for good (run 21: 172
# violations after 12 iterations, about 90 of them M7 runs shorted or too close along a whole tile). So each
# run gets its own column: the gcell column over its pin if that has room, else the nearest one that has,
# keeping the runs over a tile in the order of their pins. A column's room is half its M7 tracks that keep
# the wide-metal spacing from the straps; the other half is left to track assignment.
#
# The same plan serves the global route stage's estimate (planned_segments.tcl) and the detailed route's
# guides (bus_route.tcl), so the two see one route.

# The index of the gcell that holds a coordinate.
proc gcell_index {edges value} {
    set low 0
    set high [expr {[llength $edges] - 2}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $edges $middle] <= $value} {
            set low $middle
        } else {
            set high [expr {$middle - 1}]
        }
    }
    return $low
}

# Every bus part that joins one driver to one tile pin and at most one repeater, with its M7 column. A part
# is {net pin column chosen pin_row outside beyond ends}, ends being the {column row} gcells of the driver
# and of the repeater. Fills ::bus_grid_x and ::bus_grid_y with the gcell edges.
proc plan_bus_columns {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set die [$block getDieArea]
    lappend grid_x [$die xMax]
    lappend grid_y [$die yMax]
    set ::bus_grid_x $grid_x
    set ::bus_grid_y $grid_y

    # FREE M7 TRACKS BY GCELL COLUMN
    set m7 [$tech findRoutingLayer 7]
    set half_width [expr {[$m7 getWidth] / 2}]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m7} {
                    set spacing [$m7 getSpacing [$box getDX] [$box getDY]]
                    lappend straps [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
                }
            }
        }
    }
    if {![llength $straps]} {
        utl::error FLW 9213 "No M7 straps found; the column room would be wrong"
    }
    set room [dict create]
    foreach track [[$block findTrackGrid $m7] getGridX] {
        set free 1
        foreach strap $straps {
            lassign $strap low high
            if {$track + $half_width > $low && $track - $half_width < $high} {
                set free 0
                break
            }
        }
        if {$free} {
            dict incr room [gcell_index $grid_x $track]
        }
    }
    dict for {column tracks} $room {
        dict set room $column [expr {$tracks / 2}]
    }

    # BUS PARTS
    set parts {}
    set skipped 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        set pins {}
        set repeaters {}
        set others 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$master isBlock] && [string match load_* [[$iterm getMTerm] getName]]} {
                lappend pins $iterm
            } elseif {[string match repeater_* [[$iterm getInst] getName]]} {
                lappend repeaters $iterm
            } else {
                incr others
            }
        }
        set from_repeater [expr {$driver ne "" && [string match repeater_* [[$driver getInst] getName]]}]
        if {[llength $pins] != 1 || (!$from_repeater && ![llength $repeaters])} {
            continue
        }
        if {$driver eq "" || $others || [llength $repeaters] > 1 || [[[$driver getInst] getMaster] isBlock]
            || [llength [$net getBTerms]]} {
            incr skipped
            continue
        }
        set pin [lindex $pins 0]
        set tile [[$pin getInst] getBBox]
        set pin_box [$pin getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        # The gcell at the tile's edge on the side of its pin.
        if {abs([$pin_box yMin] - [$tile yMin]) <= abs([$tile yMax] - [$pin_box yMax])} {
            set outside [gcell_index $grid_y [expr {[$tile yMin] - 1}]]
            set beyond [expr {$outside - 1}]
        } else {
            set outside [gcell_index $grid_y [expr {[$tile yMax] + 1}]]
            set beyond [expr {$outside + 1}]
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set driver_row [gcell_index $grid_y $driver_y]
        # The last part, from the south row channel's repeater to the southern tile's pin a few um away,
        # keeps its global route.
        if {!$found || abs($driver_row - $outside) < 4} {
            continue
        }
        set ends [list [list [gcell_index $grid_x $driver_x] $driver_row]]
        if {[llength $repeaters]} {
            lassign [[lindex $repeaters 0] getAvgXY] found load_x load_y
            lappend ends [list [gcell_index $grid_x $load_x] [gcell_index $grid_y $load_y]]
        }
        lappend parts [list [[$pin getInst] getName] $pin_x $net $pin [gcell_index $grid_x $pin_x] \
            [gcell_index $grid_y $pin_y] $outside $beyond $ends]
    }

    # COLUMNS, TILE BY TILE IN PIN ORDER
    set planned {}
    set moved 0
    set previous_tile ""
    foreach part [lsort -command {apply {{a b} {
        set order [string compare [lindex $a 0] [lindex $b 0]]
        expr {$order ? $order : [lindex $a 1] - [lindex $b 1]}
    }}} $parts] {
        lassign $part tile_name pin_x net pin column pin_row outside beyond ends
        if {$tile_name ne $previous_tile} {
            set previous_tile $tile_name
            set used [dict create]
            set last -1
        }
        set chosen ""
        for {set step 0} {$step <= 6} {incr step} {
            foreach candidate [list [expr {$column - $step}] [expr {$column + $step}]] {
                if {$candidate >= $last && [dict exists $room $candidate]
                    && [dict get $room $candidate] > [expr {[dict exists $used $candidate] ?
                        [dict get $used $candidate] : 0}]} {
                    set chosen $candidate
                    break
                }
            }
            if {$chosen ne ""} {
                break
            }
        }
        if {$chosen eq ""} {
            utl::error FLW 9214 "No M7 column with room within six gcells of the pin of [$net getName]"
        }
        dict incr used $chosen
        set last $chosen
        if {$chosen != $column} {
            incr moved
        }
        lappend planned [list $net $pin $column $chosen $pin_row $outside $beyond $ends]
    }
    return [dict create parts $planned skipped $skipped moved $moved]
}
