# Procedures shared by the routed ECOs.

# Signal nets with pins to join that have no wires.
proc eco_unrouted {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

# Non-default rules. The clock tree stage gives its clock nets a non-default rule of double spacing. The
# detailed route stage routes them to 0 violations, but a detailed route in a later session holds the wires
# it reads back to that rule down to the cells' pins: run 27's routed top, routed again with no change,
# read 1,231 metal spacing violations on M1 (654) and M2 (577) in its first iteration, and 0 with the rules
# taken off the nets (record 20). Run 26's ECO stopped on the same markers. Sign-off holds such nets to the
# LEF's spacing, so the rules come off here: the clock nets keep their wires, and the ECO routes no clock net.
proc eco_clear_rules {block} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    utl::info FLW 9175 "ECO: non-default rules taken off $cleared nets ahead of the incremental route"
}

# Pins without access. The router can stop with DRT-1231 on a pin whose access the wires of nets that the
# ECO did not touch now block (run 26, in its third iteration). The error names the pin only in the log,
# so the route's log is kept as a string too; the wires of that pin's net are taken up and the route runs
# again, at most four times.
proc eco_detailed_route {block arguments} {
    for {set round 1} {$round <= 4} {incr round} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$arguments} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![string match *DRT-1231* $message] || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
            error $message
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
            utl::error FLW 9176 "ECO: DRT-1231 names $pin, which this database does not have"
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            utl::error FLW 9177 "ECO: DRT-1231 on $pin, whose net has no wires to take up"
        }
        odb::dbWire_destroy [$net getWire]
        utl::info FLW 9173 "ECO: the route stopped on $pin without access; wires of [$net getName] taken up, round $round"
    }
    utl::error FLW 9178 "ECO: the incremental route still stops on pins without access after four rounds"
}

# The router ends at its last iteration whatever is left: the markers in its report must be none.
proc eco_route_markers {report} {
    if {![file exists $report]} {
        utl::error FLW 9179 "ECO: the detailed route wrote no report $report"
    }
    set file [open $report]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $markers
}
