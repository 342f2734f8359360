# TILE BRANCH
# The tile branch joins the trunk now that the top's branch is built. The branch buffer at the spine centre
# drives one buffer for each tile column, and that buffer drives one buffer for each of the column's tiles,
# placed at the spine's edge below the tile's clock pin. The outer tiles' buffers drive about 150 um of wire
# and the inner tiles' a few um, and the difference is taken up by the steps below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(TOP_FLOORPLAN)/floorplan.tcl
set tile_root [$block findInst clk_core_tiles_root]
set buffer_master [$tile_root getMaster]
[$tile_root findITerm A] connect [$block findNet clk_core_trunk]
set branch [$block findNet clk_core_tiles]
set root_y [[$tile_root getBBox] yMin]
set spine_low [expr {round([lindex $spine_band 0] * $dbu) + 2 * [$buffer_master getHeight]}]
set spine_high [expr {round([lindex $spine_band 1] * $dbu) - 3 * [$buffer_master getHeight]}]
set columns [dict create]
foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        dict lappend columns $x $iterm
    }
}
set column 0
foreach x [lsort -integer [dict keys $columns]] {
    set buffer [odb::dbInst_create $block $buffer_master clk_core_tiles_column_$column]
    set net [odb::dbNet_create $block clk_core_column_$column]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $root_y
    $buffer setPlacementStatus PLACED
    foreach iterm [dict get $columns $x] {
        set tile [[$iterm getInst] getName]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set driver [odb::dbInst_create $block $buffer_master ${tile}_clock_driver]
        set output [odb::dbNet_create $block ${tile}_clock]
        $output setSigType CLOCK
        $iterm disconnect
        $iterm connect $output
        [$driver findITerm A] connect $net
        [$driver findITerm Y] connect $output
        $driver setLocation $pin_x [expr {$pin_y > $root_y ? $spine_high : $spine_low}]
        $driver setPlacementStatus PLACED
    }
    incr column
}
global_connect
detailed_placement
estimate_parasitics -placement

# TILE INSERTION
# The mean of the tile's shortest and longest rising clock paths at the slow corner, from its Liberty.
set liberty [open [lsearch -inline -glob $::env(SLOW_LIB_FILES) *iso_tile*]]
set text [read $liberty]
close $liberty
foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)}]
    if {![regexp $pattern $text -> tile_insertion($kind)]} {
        utl::error FLW 9121 "No ${kind}_clock_tree_path in the tile's slow Liberty"
    }
}
set tile_insertion(mean) [expr {($tile_insertion(min) + $tile_insertion(max)) / 2.0}]

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == iso_tile"] -filter "name == clk_core"]
set top_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "iso_tile"} {
        lappend top_pins $pin
    }
}

# STEPS
# Leaf buffers of the top's tree land between about 460 and 580 ps at SS, the gated ones latest, and the tile
# pins about 30 ps apart. Every early leaf buffer and every early tile driver gets buffers ahead of its input,
# which add 25 to 35 ps each at SS without touching the leaf's wiring, until its registers sit within half
# a step of a common target. Registers that share a net with buffers or gates first get a leaf buffer of
# their own. The target is the later of the top's 90th percentile and the latest tile's registers.
# The tiles are counted 20 ps after the mean of their Liberty clock tree paths. In the flat estimate at
# global route of run 14 the tiles' registers sat 224 ps after their pins, the top's registers 30 ps
# before this placement estimate, and the outer tiles' M7 runs add about 15 ps, so this offset centres the
# tiles' registers on the top's.
set tile_offset 20.0
set step_master BUFx4_ASAP7_75t_R
proc leaf_drivers {} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set loads {}
        set leaf 1
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
                set leaf 0
            } else {
                lappend loads $iterm
            }
        }
        if {$leaf && $driver ne "" && [llength $loads] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend drivers [list [[$driver getInst] getName] [lmap iterm $loads {
                get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]]
        }
    }
    return $drivers
}

# GATE BUFFERS
# The builder hung 18 of the 20 gates of u_result_fifo_0 on one of its buffers 40 um away (run 39). Their
# clock input read 110 ps of slew at SS (the other gates 60 ps or less), which lengthened the gates' arc,
# and the entries were clocked up to 80 ps at FF after the registers that shift into them, so those scan
# paths took hold buffers at every stage. Gates of one block on one net whose clock input reads more than
# 80 ps at SS get a buffer of their own at their centre. The buffer also takes the block's other gates
# within 16 um, so that the block's entries share their clock up to it, and the steps below bring their
# registers to the target with the others.
set gate_slew_limit 80.0
set slow_gates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set modules [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            dict lappend modules [lindex [split [$inst getName] .] 0] $iterm
        }
    }
    dict for {module gates} $modules {
        set pins [lmap iterm $gates {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        if {[tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]] <= $gate_slew_limit} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $gates {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend slow_gates [list [$net getName] $module [ord::dbu_to_microns [expr {$sum_x / [llength $gates]}]] \
            [ord::dbu_to_microns [expr {$sum_y / [llength $gates]}]] $pins]
    }
}
foreach group $slow_gates {
    lassign $group net module x y pins
    # A gate that an earlier group of its block took over is left out.
    set pins [lmap pin $pins {expr {[get_full_name [get_nets -of_objects $pin]] eq $net ? $pin : [continue]}}]
    if {![llength $pins]} {
        continue
    }
    set name $module
    if {[$block findInst ${name}_gate_buffer] ne "NULL"} {
        set name ${module}_[incr ::gate_buffer_repeats]
    }
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets $net] -load_pins $pins -location [list $x $y] \
        -buffer_name ${name}_gate_buffer -net_name ${name}_gate_clock
    set gate_clock [$block findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]]
    foreach gate [$block getInsts] {
        set clock_pin [$gate findITerm CLK]
        if {![string match ICG* [[$gate getMaster] getName]] || [lindex [split [$gate getName] .] 0] ne $module ||
            [$clock_pin getNet] eq $gate_clock} {
            continue
        }
        lassign [$clock_pin getAvgXY] found gate_x gate_y
        if {abs([ord::dbu_to_microns $gate_x] - $x) + abs([ord::dbu_to_microns $gate_y] - $y) <= 16} {
            $clock_pin disconnect
            $clock_pin connect $gate_clock
        }
    }
}
utl::info FLW 9216 "Gate buffers for gates with a slow clock edge: [llength $slow_gates]"

set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend registers [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        } else {
            incr others
        }
    }
    if {$driver ne "" && $others && [llength $registers]} {
        lassign [$driver getAvgXY] found x y
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins $registers \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name [$net getName]_leaf \
            -net_name [$net getName]_leaf
        incr split
    }
}
utl::info FLW 9129 "Leaf buffers for registers on shared clock nets: $split"
estimate_parasitics -placement

set groups {}
foreach leaf [leaf_drivers] {
    lassign $leaf name loads
    lappend groups [list $name $loads 0.0]
}
foreach pin $tile_pins {
    set tile [get_full_name [get_cells -of_objects $pin]]
    lappend groups [list ${tile}_clock_driver [list $pin] [expr {$tile_insertion(mean) + $tile_offset}]]
}

proc group_arrival {group} {
    lassign $group name loads offset
    return [expr {[mean_arrival $loads] + $offset}]
}

set arrivals [lsort -real [lmap pin $top_pins {get_property $pin arrival_max_rise}]]
set top_late [lindex $arrivals [expr {int(0.9 * [llength $arrivals])}]]
set tile_late [tcl::mathfunc::max {*}[lmap group [lrange $groups end-[expr {[llength $tile_pins] - 1}] end] {
    group_arrival $group}]]
set target [expr {max($top_late, $tile_late)}]
utl::info FLW 9127 [format "Top registers %.0f to %.0f ps, tile registers up to %.0f ps, %d groups, target %.0f ps" \
    [lindex $arrivals 0] [lindex $arrivals end] $tile_late [llength $groups] $target]
# GATE STEPS
# A clock gate all of whose registers come more than a step early is raised as a whole, by step buffers
# ahead of its clock input: that takes one buffer for the gate where the leaves below it would each take
# their own, it reaches registers that the gate drives without a leaf buffer, and it clocks the gate later,
# which the setup of its enable needs: run 24's worst setup path at SS ended on a result buffer's gate,
# clocked 180 ps before the registers' mean, from res1_ready. A step adds 25 to 35 ps at SS.
proc upstream_gate {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    for {set depth 0} {$depth < 8} {incr depth} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set inst $driver
    }
    return ""
}

set gate_groups [dict create]
foreach group $groups {
    set gate [upstream_gate [lindex $group 0]]
    if {$gate ne ""} {
        dict lappend gate_groups $gate $group
    }
}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set direct {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend direct [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $direct]} {
        dict lappend gate_groups [$gate getName] [list [$gate getName] $direct 0.0]
    }
}
# Each candidate is an instance with the groups below it. A step goes ahead of the given input pin of every
# candidate whose latest group comes more than the margin before the target, until none does.
proc step_rounds {candidates pin margin target step_master} {
    set added 0
    for {set round 0} {$round < 8} {incr round} {
        set raised 0
        dict for {name group_list} $candidates {
            if {[tcl::mathfunc::max {*}[lmap group $group_list {group_arrival $group}]] >= $target - $margin} {
                continue
            }
            set input [get_pins $name/$pin]
            set box [[[ord::get_db_block] findInst $name] getBBox]
            insert_buffer -buffer_cell $step_master -net [get_nets -of_objects $input] -load_pins $input \
                -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
                -buffer_name ${name}_step_$round -net_name ${name}_step
            incr raised
        }
        if {!$raised} {
            break
        }
        incr added $raised
        estimate_parasitics -placement
    }
    return $added
}

# A gate is raised while all its registers are more than a step (up to 35 ps) early, and a leaf or tile
# driver while its own registers are more than half a step early.
utl::info FLW 9139 "Step buffers ahead of clock gates: [step_rounds $gate_groups CLK 35.0 $target $step_master]"
set leaf_candidates [dict create]
foreach group $groups {
    dict set leaf_candidates [lindex $group 0] [list $group]
}
set added [step_rounds $leaf_candidates A 15.0 $target $step_master]
set arrivals [lsort -real [lmap pin $top_pins {get_property $pin arrival_max_rise}]]
set tile_arrivals [lmap pin $tile_pins {get_property $pin arrival_max_rise}]
utl::info FLW 9128 [format "After %d step buffers: top registers %.0f to %.0f ps, tile pins %.0f to %.0f ps" \
    $added [lindex $arrivals 0] [lindex $arrivals end] [tcl::mathfunc::min {*}$tile_arrivals] \
    [tcl::mathfunc::max {*}$tile_arrivals]]
