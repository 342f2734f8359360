# LOAD BUSES ON M7
# The global router models M7 over a tile as blocked (its M7 resource is about the part of the die outside
# the tiles), so it sent each part of a repeated load bus round the tile, down a column channel on M3 and
# M5 (parts of 113 um median instead of 80). Every bus part that joins one driver to one tile pin and at
# most one repeater gets new guides: a straight M7 run down one gcell column over the tile, the via stacks
# at the driver and at the repeater with an M4 and M6 run in their row to that column, and the M5 pin guide
# with an M6 run to the column in the gcell at the tile's edge.
#
# Over a tile the top has M7 alone (the tiles route to M6, and their abstracts cover it), so a wire there
# can't step sideways: the detailed router's regions enter and leave on the track that track assignment
# gave the run, and two runs on one track, or one beside a strap, stay shorted for good (run 21: 172
# violations after 12 iterations, about 90 of them M7 runs shorted or too close along a whole tile). So each
# run gets its own column: the gcell column over its pin if that has room, else the nearest one that has,
# keeping the runs over a tile in the order of their pins. A column's room is half its M7 tracks that keep
# the wide-metal spacing from the straps; the other half is left to track assignment.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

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

proc gcell_box {column row} {
    upvar #0 bus_grid_x edges_x bus_grid_y edges_y
    set columns [expr {[llength $edges_x] - 2}]
    set rows [expr {[llength $edges_y] - 2}]
    set column [expr {max(0, min($column, $columns))}]
    set row [expr {max(0, min($row, $rows))}]
    return [list [lindex $edges_x $column] [lindex $edges_y $row] [lindex $edges_x [expr {$column + 1}]] \
        [lindex $edges_y [expr {$row + 1}]]]
}

proc span_box {columns rows} {
    lassign [gcell_box [tcl::mathfunc::min {*}$columns] [tcl::mathfunc::min {*}$rows]] x1 y1
    lassign [gcell_box [tcl::mathfunc::max {*}$columns] [tcl::mathfunc::max {*}$rows]] - - x2 y2
    return [list $x1 $y1 $x2 $y2]
}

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
    # The last part, from the south row channel's repeater to the southern tile's pin a few um away, keeps
    # its global route.
    if {!$found || abs($driver_row - $outside) < 4} {
        continue
    }
    set ends [list [list [gcell_index $grid_x $driver_x] $driver_row]]
    if {[llength $repeaters]} {
        lassign [[lindex $repeaters 0] getAvgXY] found load_x load_y
        lappend ends [list [gcell_index $grid_x $load_x] [gcell_index $grid_y $load_y]]
    }
    lappend parts [list [[$pin getInst] getName] $pin_x $net [gcell_index $grid_x $pin_x] \
        [gcell_index $grid_y $pin_y] $outside $beyond $ends]
}

# COLUMNS, TILE BY TILE IN PIN ORDER
set guided 0
set moved 0
set previous_tile ""
foreach part [lsort -command {apply {{a b} {
    set order [string compare [lindex $a 0] [lindex $b 0]]
    expr {$order ? $order : [lindex $a 1] - [lindex $b 1]}
}}} $parts] {
    lassign $part tile_name pin_x net column pin_row outside beyond ends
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

    # A run beside its pin's column steps over on M6 at the tile's edge, where the gcell beyond gives room.
    set pin_rows [list $outside]
    if {$chosen != $column} {
        lappend pin_rows $beyond
    }
    set rows $pin_rows
    set boxes {}
    foreach end $ends {
        lassign $end end_column end_row
        lappend rows $end_row
        if {$end_column == $chosen} {
            foreach level {1 2 3 4 5 6 7} {
                lappend boxes [list $level [gcell_box $end_column $end_row]]
            }
        } else {
            foreach level {1 2 3 4 5 6} {
                lappend boxes [list $level [gcell_box $end_column $end_row]]
            }
            foreach level {4 6} {
                lappend boxes [list $level [span_box [list $end_column $chosen] [list $end_row]]]
            }
            lappend boxes [list 5 [gcell_box $chosen $end_row]]
        }
    }
    lappend boxes [list 7 [span_box [list $chosen] $rows]]
    lappend boxes [list 5 [span_box [list $column] [concat $pin_row $pin_rows]]]
    lappend boxes [list 6 [span_box [list $column $chosen] $pin_rows]]
    if {![guides_connected $boxes]} {
        utl::error FLW 9211 "The new guides of [$net getName] are not connected"
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach entry [lsort -unique $boxes] {
        lassign $entry level box
        set layer [$tech findRoutingLayer $level]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$box] 0
    }
    incr guided
}
utl::info FLW 9212 "Load bus parts guided straight down one M7 column each: $guided ($moved beside their pin's\
    column for room); left to the global route: $skipped"
