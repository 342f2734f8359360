# OUTER TILE CLOCKS
# The outer tiles' clock pins face the row channels, 80 um from their drivers in the spine. The global
# router took these nets around the inner tile, along the row channel and down the column channel on M4
# to M6 (about 160 um), which made them 60 to 100 ps slower than the inner tiles' at SS. Their guides are
# replaced by a straight M7 run over the inner tile, with via stacks at the channel and at the driver.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rerouted 0
set planned 0
foreach net [$block getNets] {
    if {![string match u_tile_*_clock [$net getName]]} {
        continue
    }
    # A net that the global route stage gave its planned M7 run (planned_segments.tcl) keeps its guides.
    if {[lsearch -exact [lmap guide [$net getGuides] {[$guide getLayer] getName}] M7] >= 0} {
        incr planned
        continue
    }
    set pin_guide ""
    set driver_guide ""
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        set box [$guide getBox]
        if {$layer eq "M1"} {
            set driver_guide $box
        }
        # The vertical guide at the tile's pin: run 24's router left it on M5, the trial of the banded clock
        # tree on M3. It becomes the run's M5 guide either way.
        if {$layer in {M3 M4 M5} && [$box dy] > [$box dx] && $pin_guide eq ""} {
            set tile_pin [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
            lassign [$tile_pin getAvgXY] found pin_x pin_y
            if {$pin_y >= [$box yMin] && $pin_y <= [$box yMax] && $pin_x >= [$box xMin] && $pin_x <= [$box xMax]} {
                set pin_guide $box
            }
        }
    }
    if {$pin_guide eq "" || $driver_guide eq ""} {
        utl::error FLW 9131 "No pin or driver guide on [$net getName]"
    }
    set width [$driver_guide dx]
    if {abs([$pin_guide yMin] - [$driver_guide yMin]) < 8 * $width} {
        continue
    }

    # The channel cell is the pin guide's end nearer the driver.
    if {[$pin_guide yMin] > [$driver_guide yMax]} {
        set channel_low [$pin_guide yMin]
    } else {
        set channel_low [expr {[$pin_guide yMax] - $width}]
    }
    set channel [odb::new_Rect [$pin_guide xMin] $channel_low [$pin_guide xMax] [expr {$channel_low + $width}]]
    set run_x1 [expr {min([$pin_guide xMin], [$driver_guide xMin])}]
    set run_x2 [expr {max([$pin_guide xMax], [$driver_guide xMax])}]
    set run_y1 [expr {min($channel_low, [$driver_guide yMin])}]
    set run_y2 [expr {max($channel_low + $width, [$driver_guide yMax])}]
    set run [odb::new_Rect $run_x1 $run_y1 $run_x2 $run_y2]

    set boxes [list [list M5 $pin_guide] [list M5 $channel] [list M6 $channel] [list M7 $channel] [list M7 $run]]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        lappend boxes [list $layer $driver_guide]
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach entry $boxes {
        lassign $entry layer box
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $box 0
    }
    incr rerouted
}
utl::info FLW 9132 "Outer tile clock nets guided over the inner tiles on M7: $rerouted, and $planned as planned at global route"

# LONG RUNS OF THE TOP'S BRANCH
# The global router keeps the clock nets on M4 and M5 wherever it can (M6 and M7 for all clock nets left it
# with overflow), and the top's branch then has straight runs of 100 to 160 um there: from the spine to the
# strip's gates, and along the spine to the register leaves. Run 16 read 119 ps on one of them at SS, which
# made the strip's registers 60 ps late. In a net that drives only buffers and gates, every run of at least
# LONG_CLOCK_RUN um on M4 or M5 moves two layers up, to M6 or M7, and each place where another guide of the
# net meets the run gets the via stack between the two layers.
source [file join [file dirname [info script]] guides.tcl]
set long_run [expr {round(40 * [$block getDbUnitsPerMicron])}]
set promoted_nets 0
set promoted_runs 0

proc tree_net {net} {
    if {[$net getSigType] ne "CLOCK" || [string match u_tile_*_clock [$net getName]]} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![regexp {^(BUF|ICG|INV)} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}

foreach net [$block getNets] {
    if {![tree_net $net]} {
        continue
    }
    set changed [promote_guide_runs $net $long_run {4 6 5 7}]
    if {!$changed} {
        continue
    }
    incr promoted_nets
    incr promoted_runs $changed
}
utl::info FLW 9135 "Long runs of the top's clock branch moved to M6 and M7: $promoted_runs in $promoted_nets nets"

source [file join [file dirname [info script]] bus_route.tcl]
