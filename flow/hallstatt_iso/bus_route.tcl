# LOAD BUSES ON M7
# The global router models M7 over a tile as blocked (its M7 resource is about the part of the die outside
# the tiles), so it sent each part of a repeated load bus round the tile, down a column channel on M3 and
# M5 (parts of 113 um median instead of 80). Every bus part that joins one driver to one tile pin and at
# most one repeater gets new guides: a straight M7 run down one gcell column over the tile, the via stacks
# at the driver and at the repeater with an M4 and M6 run in their row to that column, and the M5 pin guide
# with an M6 run to the column in the gcell at the tile's edge.

source [file join [file dirname [info script]] bus_columns.tcl]
set tech [ord::get_db_tech]
set plan [plan_bus_columns]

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

# GUIDES
set guided 0
foreach part [dict get $plan parts] {
    lassign $part net pin column chosen pin_row outside beyond ends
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
utl::info FLW 9212 "Load bus parts guided straight down one M7 column each: $guided ([dict get $plan moved] beside\
    their pin's column for room); left to the global route: [dict get $plan skipped]"
