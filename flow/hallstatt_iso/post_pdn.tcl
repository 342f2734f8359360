# WIRE-ONLY AREAS
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in {M5 M6}} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "Removed $removed temporary strap obstructions"

source [file join [file dirname [info script]] tile_edges.tcl]
