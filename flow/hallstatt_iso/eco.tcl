# TIMING ECO ON THE ROUTED DATABASE
# First the physical ECO (eco_route.tcl): port-register clock and hold, with the changed nets routed again.
# The detailed routes of the strip-to-tile buses read longer than their global routes, and the routed top
# of run 16 missed setup at SS by 64 ps on 30 endpoints. Before filling, the routed database is extracted
# and setup is repaired by threshold-voltage swaps alone: a swap keeps the cell's footprint and pins, so no
# cell moves and no wire is routed again (record 08).
# The swaps are found in a session of their own (eco_swaps.tcl), because the resizer takes the wires of the
# nets at every cell it swaps (78 nets in run 17), and are then made here on the database as routed.
source [file join [file dirname [info script]] eco_procs.tcl]

# TILE EDGE STRIPS
# The floorplan closes each tile's edge strips to the top's wires (tile_edges.tcl) for the global and
# detailed routes. On the routed top they add nothing but markers of wires outside a tile, beside an
# obstruction that is no metal: the tile's own shapes lie behind its abstract's obstruction, 0.277 um
# further in at the west and east edges and 0.985 um at the north edge. In run 41 the detailed route's
# markers at its fifth iteration lay along the tiles' edges, against these strips. The ECO's incremental
# route and every later session therefore check the wires against the tile's abstract alone.
set block [ord::get_db_block]
set outlines [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set strips 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    foreach outline $outlines {
        if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] && [$box yMin] >= [$outline yMin] &&
            [$box yMax] <= [$outline yMax]} {
            odb::dbObstruction_destroy $obstruction
            incr strips
            break
        }
    }
}
utl::info FLW 9504 "Tile edge strips opened again after the detailed route: $strips"

# NAMES
# The clock tree stage names each register leaf's buffer after its net (clk_core_top_leaf_N and its net
# of the same name). The netlist then declares a wire and a cell of one name, which Yosys refuses, and a
# SPEF's node names on such a net ("net:index") read as pins of the instance, so the net loses its
# parasitics (run 26's first sign-off; in the ECO's own sessions of runs 33 and 35, STA-1652 on the
# strip's and the top's leaf nets, which the swap pass then timed without their wires: it read +12.3 ps
# where sign-off read +3.7 ps on a path into the strip). Every instance that shares its name with a net
# therefore takes the suffix _buffer first, and the ECO's sessions read the renamed database. A name
# changes nothing in the placement or the wires.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} {
        continue
    }
    if {[$block findInst ${name}_buffer] ne "NULL"} {
        utl::error FLW 9149 "Cannot rename $name: ${name}_buffer exists"
    }
    $inst rename ${name}_buffer
    incr renamed
}
utl::info FLW 9140 "Instances renamed apart from the net of the same name: $renamed"
set ::env(ECO_DB) $::env(RESULTS_DIR)/5_2_route_named.odb
write_db $::env(ECO_DB)

# ECO_PHYSICAL = 0 leaves the physical ECO out: the swaps are then found and made on the database as loaded.
if {$::env(ECO_PHYSICAL)} {
    source [file join [file dirname [info script]] eco_route.tcl]
}

set ::env(ECO_SWAPS) $::env(RESULTS_DIR)/5_2_eco_swaps.txt
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_2_route.spef
file delete -force $::env(ECO_SWAPS)
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
exec $openroad -no_init -exit -threads $::env(NUM_CORES) [file join [file dirname [info script]] eco_swaps.tcl] \
    >@ stdout 2>@ stderr
if {![file exists $::env(ECO_SWAPS)]} {
    utl::error FLW 9144 "The swap pass wrote no list"
}

set block [ord::get_db_block]
set db [ord::get_db]
set unrouted [eco_unrouted $block]
set swaps [open $::env(ECO_SWAPS)]
set count 0
while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 9145 "Cannot swap $name to $master_name"
    }
    if {[[$inst getMaster] getWidth] != [$master getWidth] || [[$inst getMaster] getHeight] != [$master getHeight]} {
        utl::error FLW 9146 "$master_name does not fit the place of $name"
    }
    $inst swapMaster $master
    incr count
}
close $swaps
if {[eco_unrouted $block] != $unrouted} {
    utl::error FLW 9147 "The swaps left [expr {[eco_unrouted $block] - $unrouted}] nets without wires"
}
utl::info FLW 9148 "Threshold-voltage swaps made on the routed database: $count"

set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
report_worst_slack -max
report_worst_slack -min
report_tns
