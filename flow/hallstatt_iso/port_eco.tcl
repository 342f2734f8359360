# PORT ECO ON THE ROUTED, FILLED DATABASE
# Sourced by the final stage ahead of its report, on the route stage's filled database. It builds the
# tower_ready gate again from quicker parts (tower_gate.tcl), legalizes the new cells in gaps opened in the
# fill with every other cell locked, routes only the nets whose pins changed, with the wire north on M7,
# and fills the gaps again. A check fails the stage: a net left without wires, a marker of the detailed
# route, an antenna violation or a placement error. Cells that repair left beyond the spare clusters' reach
# are moved within it on the way (spare_reach.tcl).
set script_dir [file dirname [info script]]
source [file join $script_dir eco_procs.tcl]
source [file join $script_dir guides.tcl]
source [file join $script_dir tower_gate.tcl]
source [file join $script_dir spare_reach.tcl]
source $::env(TOP_FLOORPLAN)/floorplan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set unrouted_before [eco_unrouted $block]

# The fill's masters are those the route stage placed, since the final stage has no FILL_CELLS.
set fill_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill_masters [[$inst getMaster] getName]
    }
}
set fill_masters [lsort -unique $fill_masters]
if {![llength $fill_masters]} {
    utl::error FLW 9240 "port ECO: the database holds no fill"
}

global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# GATE
# Sizes from placement-estimated trials on run 47's routed top, with M7's RC on every net: the drive and the
# repeater as INVx6 and INVx13 (two inversions) gave +17.6 ps there, against -0.5 ps for the old gate and
# +1.9 ps for the best pair of buffers; the NAND's B pin was 2.7 ps quicker for rst_n than its A pin.
set made [tower_gate_build $block $db [dict create drive INVx6_ASAP7_75t_SL repeater INVx13_ASAP7_75t_SL \
    nand NAND2x2_ASAP7_75t_SL ready_inverter INVx2_ASAP7_75t_SL inverter INVx6_ASAP7_75t_SL]]

# THE RESET FAN-OUT'S BUFFERS
# The new driver puts 3.5 fF on the rst_n buffer's net, and sign-off of the first build of this ECO read the
# path from rst_n through the port buffer and the placement buffers behind it to the lane buffer's entries
# at -1.6 ps (u_lane_input_0.g_entry[1].stored[15], SS). The buffers in that chain, from the rst_n buffer's
# net to the first logic gate, take SLVT: a swap keeps the cell's footprint and pins, so no wire moves.
# The hold buffers that repair put in that fan-out (named hold*) keep theirs, since they are there to
# delay. On
# the routed parasitics it took that path from +13.0 to +30.4 ps in the flow's timing, and left the three
# ready paths as they were.
set reset_net [[[$block findInst port_close_rst_buf] findITerm Y] getNet]
set queue [list $reset_net]
set swapped 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || ![string match BUF* [$master getName]] || [string match hold* [$inst getName]]} {
            continue
        }
        regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_SL fast_name
        set fast [$db findMaster $fast_name]
        if {$fast eq "NULL" || [$fast getWidth] != [$master getWidth] || [$fast getHeight] != [$master getHeight]} {
            utl::error FLW 9250 "port ECO: no SLVT cell of the footprint of [$master getName] for [$inst getName]"
        }
        if {$fast ne $master} {
            $inst swapMaster $fast
            utl::info FLW 9251 "port ECO: [$inst getName] [$master getName] to $fast_name"
            incr swapped
        }
        lappend queue [[$inst findITerm Y] getNet]
    }
}
if {!$swapped} {
    utl::error FLW 9252 "port ECO: no buffer of the rst_n fan-out was swapped"
}

# SPARE REACH
# Every cell of the spine and the strip is to lie within 25 um of a spare cluster's centre. Those beyond are
# moved to 23 um from the nearest, which leaves 2 um for legalization.
set pulled [spare_reach_pull $block [lrange $cell_bands 0 1] 23.0]
utl::info FLW 9264 "port ECO: [llength $pulled] cells moved within the spare clusters' reach"
set placed [lsort -unique [concat $made $pulled]]

# GAPS IN THE FILL
# Fill within 4 um and one row of a new or moved cell's place goes, and the legaliser then moves only those.
set opened 0
foreach inst $placed {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - 4 * $dbu}]
    set x2 [expr {[$box xMax] + 4 * $dbu}]
    set y1 [expr {[$box yMin] - [$box getDY]}]
    set y2 [expr {[$box yMax] + [$box getDY]}]
    foreach other [$block getInsts] {
        if {[[$other getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set obox [$other getBBox]
        if {[$obox xMax] > $x1 && [$obox xMin] < $x2 && [$obox yMax] > $y1 && [$obox yMin] < $y2} {
            odb::dbInst_destroy $other
            incr opened
        }
    }
}
utl::info FLW 9241 "port ECO: $opened fill cells taken out round [llength $placed] new or moved cells"
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $placed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $made {
    lassign [$inst getLocation] x y
    utl::info FLW 9242 [format "port ECO: %s (%s) at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
spare_reach_check $block $pulled 25.0
check_placement
global_connect

# ROUTE
# The nets at the new and moved cells have no wires (tower_gate.tcl and spare_reach.tcl took them up). The global router reads the
# routed top as congested, since it gives M7 over the tiles no room (eco_route.tcl), and routes only them.
global_route -end_incremental -allow_congestion
set long_run [expr {round(40 * $dbu)}]
set moved 0
foreach name {port_close_tower_ready_rst port_close_tower_ready_rst_far} {
    set net [$block findNet $name]
    incr moved [promote_guide_runs $net $long_run {3 7 5 7}]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        utl::info FLW 9243 [format "port ECO: %s guide %s (%.2f %.2f) (%.2f %.2f)" $name [[$guide getLayer] getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
utl::info FLW 9244 "port ECO: vertical runs of the wire north moved to M7: $moved"
if {!$moved} {
    utl::error FLW 9245 "port ECO: the global route gave the wire north no run to move to M7"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_port_eco_drc.rpt -droute_end_iter 64 -verbose 1 \
    -drc_report_iter_step 5]
eco_clear_rules $block
eco_detailed_route $block $route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    eco_detailed_route $block $route_args
    incr antenna_rounds
}
if {[check_antennas]} {
    utl::error FLW 9246 "port ECO: antenna violations remain after its route"
}
set markers [eco_route_markers $::env(REPORTS_DIR)/6_port_eco_drc.rpt]
if {$markers} {
    utl::error FLW 9247 "port ECO: the incremental route left $markers markers"
}
if {[eco_unrouted $block] > $unrouted_before} {
    utl::error FLW 9248 "port ECO: [expr {[eco_unrouted $block] - $unrouted_before}] nets left without wires"
}

# SWAP PASS
# The route stage's swap pass (eco_swaps.tcl) runs again on this database at a margin of 20 ps, above the
# route stage's 12. Flat timing counts the port budgets from the register nearest the mean clock arrival
# over every register, the tiles' included, and sign-off from the top's own registers: 14.4 ps later at SS
# in run 49's first sign-off, where flat timing read -4.0 ps at six endpoints behind tower_valid and rst_n
# that sign-off read at +10.4 ps and more. A swap keeps the cell's footprint and pins, so no wire moves.
foreach name {LAYER_PARASITICS_FILE RCX_RULES TOP_SDC SCRIPTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 9253 "port ECO: the swap pass needs $name, which the final stage does not set"
    }
}
set ::env(ECO_DB) $::env(RESULTS_DIR)/6_port_eco.odb
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/6_port_eco.spef
set ::env(ECO_SWAPS) $::env(RESULTS_DIR)/6_port_eco_swaps.txt
set ::env(ECO_SETUP_MARGIN) 20
write_db $::env(ECO_DB)
file delete -force $::env(ECO_SWAPS)
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
exec $openroad -no_init -exit -threads $::env(NUM_CORES) [file join $script_dir eco_swaps.tcl] >@ stdout 2>@ stderr
if {![file exists $::env(ECO_SWAPS)]} {
    utl::error FLW 9254 "port ECO: the swap pass wrote no list"
}
set swaps [open $::env(ECO_SWAPS)]
set count 0
while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getWidth] != [$master getWidth]} {
        utl::error FLW 9255 "port ECO: cannot swap $name to $master_name in place"
    }
    $inst swapMaster $master
    incr count
}
close $swaps
if {[eco_unrouted $block] > $unrouted_before} {
    utl::error FLW 9256 "port ECO: the swaps left nets without wires"
}
utl::info FLW 9257 "port ECO: threshold-voltage swaps made: $count"

# FILL
filler_placement $fill_masters
check_placement
global_connect
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
utl::info FLW 9249 "port ECO: routed without markers; [llength $made] cells and $added new instances with the fill"
