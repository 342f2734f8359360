# TILE EDGES
# The tile's abstract covers its layers M1 to M6 with one obstruction each, which stops 0.277 um inside its
# west and east edges and 0.985 um inside its north edge: the margin between the tile's outline and its
# core. The routers take those strips as free tracks. Every one of run 40's 12 detailed-route violations
# lay in them (metal spacing on M2 and M6 to the tile's own obstruction, and a short on M6), and the
# router spent 60 iterations on them without an end. Each strip of a tile instance is therefore closed to
# the top's wires on the layer whose obstruction leaves it. The tile's signal pins all lie on its south
# edge, inside the obstruction's span; a strip that would cover one stops the stage.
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
    set box [$inst getBBox]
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
        foreach strip $strips {
            lassign $strip sx1 sy1 sx2 sy2
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach mpin [$mterm getMPins] {
                    foreach shape [$mpin getGeometry] {
                        if {[$shape getTechLayer] eq $layer && [$shape xMin] < $sx2 && [$shape xMax] > $sx1 &&
                            [$shape yMin] < $sy2 && [$shape yMax] > $sy1} {
                            utl::error FLW 9502 "[$inst getName]: the edge strip on [$layer getName] covers pin [$mterm getName]"
                        }
                    }
                }
            }
            # Master to placed coordinates: a mirror about the x axis turns y, about the y axis turns x.
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $sy2}] [expr {$height - $sy1}]] sy1 sy2
            }
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $sx2}] [expr {$width - $sx1}]] sx1 sx2
            }
            odb::dbObstruction_create $block $layer [expr {[$box xMin] + $sx1}] [expr {[$box yMin] + $sy1}] \
                [expr {[$box xMin] + $sx2}] [expr {[$box yMin] + $sy2}]
            incr closed
        }
    }
}
utl::info FLW 9503 "Tile edge strips closed to the top's wires: $closed"
