# TILE EDGES
# The tile's abstract covers its layers M1 to M6 with one obstruction each, which stops 0.277 um inside its
# west and east edges and 0.985 um inside its north edge: the margin between the tile's outline and its
# core. The routers take those strips as free tracks. Every one of run 40's 12 detailed-route violations
# lay in them (metal spacing on M2 and M6 to the tile's own obstruction, and a short on M6), and the
# router spent 60 iterations on them without an end. Each strip of a tile instance is therefore closed to
# the top's wires on the layer whose obstruction leaves it. The tile's signal pins all lie on its south
# edge, inside the obstruction's span, but the outermost ones stand 11 nm from the west and east strips on
# M5: run 41's first route reported each of them against the strip, a marker that no routing can mend. A
# strip therefore stops 0.3 um short of every signal pin on its layer, along its length; a strip
# that would still cover a pin stops the stage.
set clearance [expr {round(0.3 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set block [ord::get_db_block]
set closed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        utl::error FLW 9501 "[$inst getName]: orientation $orient is not handled by the tile edge strips"
    }
    set outline [$inst getBBox]
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set x1 [$obstruction xMin]
        set y1 [$obstruction yMin]
        set x2 [$obstruction xMax]
        set y2 [$obstruction yMax]
        set strips {}
        if {$x1 > 0} { lappend strips [list 0 0 $x1 $height] }
        if {$x2 < $width} { lappend strips [list $x2 0 $width $height] }
        if {$y1 > 0} { lappend strips [list 0 0 $width $y1] }
        if {$y2 < $height} { lappend strips [list 0 $y2 $width $height] }
        # Signal pin shapes on this layer, as boxes grown by the clearance.
        set keep_out {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] eq $layer} {
                        lappend keep_out [list [expr {[$shape xMin] - $clearance}] [expr {[$shape yMin] - $clearance}] \
                            [expr {[$shape xMax] + $clearance}] [expr {[$shape yMax] + $clearance}] [$mterm getName]]
                    }
                }
            }
        }
        # A west or east strip is cut along y, a north or south strip along x, around each grown pin box.
        set pieces {}
        foreach strip $strips {
            lassign $strip sx1 sy1 sx2 sy2
            set upright [expr {$sy2 - $sy1 > $sx2 - $sx1}]
            set parts [list $strip]
            foreach grown $keep_out {
                lassign $grown kx1 ky1 kx2 ky2
                set next {}
                foreach part $parts {
                    lassign $part px1 py1 px2 py2
                    if {$kx1 >= $px2 || $kx2 <= $px1 || $ky1 >= $py2 || $ky2 <= $py1} {
                        lappend next $part
                    } elseif {$upright} {
                        if {$ky1 > $py1} { lappend next [list $px1 $py1 $px2 $ky1] }
                        if {$ky2 < $py2} { lappend next [list $px1 $ky2 $px2 $py2] }
                    } else {
                        if {$kx1 > $px1} { lappend next [list $px1 $py1 $kx1 $py2] }
                        if {$kx2 < $px2} { lappend next [list $kx2 $py1 $px2 $py2] }
                    }
                }
                set parts $next
            }
            lappend pieces {*}$parts
        }
        foreach strip $pieces {
            lassign $strip sx1 sy1 sx2 sy2
            foreach grown $keep_out {
                lassign $grown kx1 ky1 kx2 ky2 pin
                if {$kx1 + $clearance < $sx2 && $kx2 - $clearance > $sx1 && $ky1 + $clearance < $sy2 &&
                    $ky2 - $clearance > $sy1} {
                    utl::error FLW 9502 "[$inst getName]: the edge strip on [$layer getName] covers pin $pin"
                }
            }
            # Master to placed coordinates: a mirror about the x axis turns y, about the y axis turns x.
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $sy2}] [expr {$height - $sy1}]] sy1 sy2
            }
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $sx2}] [expr {$width - $sx1}]] sx1 sx2
            }
            odb::dbObstruction_create $block $layer [expr {[$outline xMin] + $sx1}] [expr {[$outline yMin] + $sy1}] \
                [expr {[$outline xMin] + $sx2}] [expr {[$outline yMin] + $sy2}]
            incr closed
        }
    }
}
utl::info FLW 9503 "Tile edge strips closed to the top's wires: $closed"
