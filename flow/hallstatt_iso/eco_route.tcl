# PHYSICAL ECO ON THE ROUTED DATABASE
# Sourced by eco.tcl on the detailed route's database, ahead of the threshold-voltage swaps. Two repairs
# need the routed RC: the port registers' clock at FF (the strip's registers come late once routed) and
# hold, into the strip's registers above all. Clock buffers move to SLVT in place, the hold buffers are
# legalized with every other cell locked, and only the nets at new or resized cells are routed again.

set ::env(ECO_SCRIPT_DIR) [file dirname [info script]]
source [file join $::env(ECO_SCRIPT_DIR) eco_port_clock.tcl]
set eco_block [ord::get_db_block]
set eco_db [ord::get_db]

# The routed database is extracted in a session of its own: extract_parasitics reorders the router's wires
# as it reads them (record 09), and this session's database must stay the router's.
proc eco_extract {spef} {
    set ::env(ECO_SPEF) $spef
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    exec $openroad -no_init -exit -threads $::env(NUM_CORES) [file join $::env(ECO_SCRIPT_DIR) eco_extract.tcl] \
        >@ stdout 2>@ stderr
    read_spef $spef
}

proc eco_report {tag} {
    utl::info FLW 9160 "ECO: $tag"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}

# ECO
set eco_spef $::env(RESULTS_DIR)/5_2_eco_before.spef
eco_extract $eco_spef
set_propagated_clock [all_clocks]
eco_report "before"
set eco_unrouted_before [eco_unrouted $eco_block]

# Swaps of the clock buffers come before the router listens, so their nets keep their wires.
eco_port_clock $eco_block $eco_db $::env(ECO_PORT_SKEW_GOAL)

# Every instance as it stands, so that only new and resized cells move and only their nets are routed again.
set eco_before [dict create]
foreach inst [$eco_block getInsts] {
    dict set eco_before [$inst getName] [[$inst getMaster] getName]
}

# 2. HOLD
# The fill stage's session sets no dont-use list, and without one the resizer chose HB4xp67 for all 425
# hold buffers of run 33, a cell that every other stage bars (*xp*). The flow's list holds here too.
if {![info exists ::env(DONT_USE_CELLS)] || $::env(DONT_USE_CELLS) eq ""} {
    utl::error FLW 9182 "ECO: no DONT_USE_CELLS for the hold repair"
}
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set eco_changed {}
set eco_locked {}
foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_before $name] && [dict get $eco_before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend eco_locked $inst
        }
    } else {
        lappend eco_changed $inst
    }
}
utl::info FLW 9166 "ECO cells new or resized: [llength $eco_changed]"
detailed_placement
foreach inst $eco_locked {
    $inst setPlacementStatus PLACED
}
check_placement
# The nets at every new or resized cell lose their wires, since its pins moved.
set eco_nets [dict create]
foreach inst $eco_changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set eco_nets [$net getName] $net
        }
    }
}
foreach net [dict values $eco_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 9167 "ECO nets to route again: [dict size $eco_nets]"
# The global router gives M7 over the tiles no room, and the load buses' runs are routed there, so it
# reads the routed top as congested (GRT-0116 in the closing run) and would stop. It routes only the
# nets without wires here, and their detailed route is checked below.
global_route -end_incremental -allow_congestion
global_connect

# 3. INCREMENTAL ROUTE
# The other nets keep their wires, and the router completes the nets without wires on their new guides.
set eco_route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]

if {[dict size $eco_nets]} {
    eco_clear_rules $eco_block
    eco_detailed_route $eco_block $eco_route_args
    set eco_antenna_rounds 0
    while {[check_antennas] && $eco_antenna_rounds < 3} {
        repair_antennas
        eco_detailed_route $eco_block $eco_route_args
        incr eco_antenna_rounds
    }
    if {[check_antennas]} {
        utl::error FLW 9168 "Antenna violations remain after the ECO's routing"
    }
    set eco_markers [eco_route_markers $::env(REPORTS_DIR)/5_2_eco_drc.rpt]
    if {$eco_markers} {
        utl::error FLW 9180 "ECO: the incremental route left $eco_markers markers"
    }
    utl::info FLW 9181 "ECO: the incremental route left no marker"
} else {
    utl::info FLW 9174 "ECO: no net to route again, the detailed route is left as it is"
}
if {[eco_unrouted $eco_block] > $eco_unrouted_before} {
    utl::error FLW 9169 "The ECO left [expr {[eco_unrouted $eco_block] - $eco_unrouted_before}] nets without wires"
}

set ::env(ECO_DB) $::env(RESULTS_DIR)/5_2_eco.odb
write_db $::env(ECO_DB)
