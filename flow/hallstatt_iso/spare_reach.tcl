# SPARE REACH ON THE ROUTED DATABASE
# Sourced by port_eco.tcl. The spare clusters are placed after global placement along the extent of the
# logic then in the spine and the strip (spares.tcl). Repair in the later stages can put a buffer beyond
# that extent: run 47's route stage put three at the strip's east end, up to 31.0 um from the nearest
# cluster's centre (wire11349 on scan_out_0's path, wire11507 and wire11514 on two load_data nets), against
# the 25 um planned for every cell of the top. Each such cell in the spine or the strip is moved along the
# line to that centre until it lies PULL um from it, and the wires of its nets are taken up for the ECO's
# incremental route. The caller legalizes the moved cells with the rest locked.

# Centre of an instance's box, in database units.
proc spare_reach_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Centres of the spare clusters, as {name {x y}}, each the mean of its cells' centres.
proc spare_reach_clusters {block} {
    set sums [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_[a-z]+_[0-9]+)_} [$inst getName] -> cluster]} {
            continue
        }
        lassign [spare_reach_centre $inst] x y
        if {[dict exists $sums $cluster]} {
            lassign [dict get $sums $cluster] sx sy count
        } else {
            lassign {0 0 0} sx sy count
        }
        dict set sums $cluster [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    }
    if {![dict size $sums]} {
        utl::error FLW 9260 "spare reach: the database holds no spare cluster"
    }
    set centres {}
    dict for {cluster sum} $sums {
        lassign $sum sx sy count
        lappend centres $cluster [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
    return $centres
}

# The nearest cluster to a point: {distance name x y}, in database units.
proc spare_reach_nearest {centres x y} {
    set best {}
    foreach {cluster centre} $centres {
        lassign $centre cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $cluster $cx $cy]
        }
    }
    return $best
}

# Cells that sign-off's layout holds as logic: not the tiles, fill, taps or spares.
proc spare_reach_counted {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        return 0
    }
    if {[string match spare_* [$inst getName]] || ![$inst isPlaced]} {
        return 0
    }
    return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Moves every counted cell of the bands (list of {low high} in um) that lies more than PULL um from its
# nearest cluster to PULL um from it, takes up the wires of its signal nets and returns the moved cells.
proc spare_reach_pull {block bands pull} {
    set dbu [$block getDbUnitsPerMicron]
    set centres [spare_reach_clusters $block]
    set limit [expr {$pull * $dbu}]
    set moved {}
    foreach inst [$block getInsts] {
        if {![spare_reach_counted $inst] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [spare_reach_centre $inst] x y
        set inside 0
        foreach band $bands {
            lassign $band low high
            if {$y >= $low * $dbu && $y < $high * $dbu} {
                set inside 1
            }
        }
        if {!$inside} {
            continue
        }
        lassign [spare_reach_nearest $centres $x $y] distance cluster cx cy
        if {$distance <= $limit} {
            continue
        }
        set scale [expr {$limit / $distance}]
        set nx [expr {$cx + ($x - $cx) * $scale}]
        set ny [expr {$cy + ($y - $cy) * $scale}]
        set box [$inst getBBox]
        $inst setLocation [expr {round($nx - [$box getDX] / 2.0)}] [expr {round($ny - [$box getDY] / 2.0)}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        utl::info FLW 9261 [format "spare reach: %s (%s) %.1f um from %s, moved from (%.2f, %.2f) toward it" \
            [$inst getName] [[$inst getMaster] getName] [expr {$distance / $dbu}] $cluster \
            [expr {$x / $dbu}] [expr {$y / $dbu}]]
        lappend moved $inst
    }
    return $moved
}

# After legalization each moved cell must lie within REACH um of a cluster.
proc spare_reach_check {block moved reach} {
    set dbu [$block getDbUnitsPerMicron]
    set centres [spare_reach_clusters $block]
    foreach inst $moved {
        lassign [spare_reach_centre $inst] x y
        lassign [spare_reach_nearest $centres $x $y] distance cluster
        utl::info FLW 9262 [format "spare reach: %s at (%.2f, %.2f), %.1f um from %s" [$inst getName] \
            [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$distance / $dbu}] $cluster]
        if {$distance > $reach * $dbu} {
            utl::error FLW 9263 [format "spare reach: %s lies %.1f um from %s after legalization, over %.1f um" \
                [$inst getName] [expr {$distance / $dbu}] $cluster $reach]
        }
    }
}
