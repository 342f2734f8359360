# The platform estimates clock wires at 51 ohm/um, while the trunk to the tiles runs on M5 to M7 (about
# 19 ohm/um on M5). The stock figure makes the tree builder add stages that the routed tree does not need.
set_wire_rc -clock -layer M5

# ROW CHANNELS CLOSED AGAIN
# The repeaters and the first repair's buffers keep the row channels to themselves, as an exclusive region,
# and every later cell is placed outside. Left open, the tree builder put the buffer above the top's
# registers at their centroid, in the north row channel, which took every spine register 75 um out and
# back and the strip's registers 108 ps later at SS. The tree builder heeds placement blockages but not
# regions, so the channels are also blocked while it works, and their cells are held firm, since the
# legalizer would move them out from under a blockage. post_cts.tcl lifts the blockages and frees the
# cells again, because the row check fails on every cell placed under a blockage.
source $::env(TOP_FLOORPLAN)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels [odb::dbRegion_create $block row_channels]
$channels setRegionType EXCLUSIVE
set kept 0
foreach region $lifted_blockages {
    lassign [lmap value $region {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $channels $x1 $y1 $x2 $y2
    create_blockage -region $region
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst getRegion] ne "NULL"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            $channels addInst $inst
            if {![$inst isFixed]} {
                $inst setPlacementStatus FIRM
            }
            incr kept
        }
    }
}
utl::info FLW 9207 "Cells kept in the row channels as they close: $kept"

# CLOCK GATES
# A gate whose registers lie in the other cell band (spine or north strip) is moved to them, and a gate
# with registers in both bands gets a copy in the second band. The tower band gates sat in the spine with
# all their registers in the strip, and their subtrees then spread from 540 to 800 ps at SS. The copies
# share the gate's clock, enable and scan enable, so the function is unchanged.

set ::strip_low [expr {round([lindex $strip_band 0] * $dbu)}]
proc band_of {y} {
    return [expr {$y >= $::strip_low ? "strip" : "spine"}]
}

set moved 0
set copied 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set groups [dict create]
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            dict lappend groups [band_of $y] $iterm
        }
    }
    lassign [$gate getLocation] gate_x gate_y
    set own [band_of $gate_y]
    foreach band [dict keys $groups] {
        set sinks [dict get $groups $band]
        set sum_x 0
        set sum_y 0
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $sinks]}]
        set y [expr {$sum_y / [llength $sinks]}]
        if {$band eq $own} {
            continue
        }
        if {![dict exists $groups $own]} {
            $gate setLocation $x $y
            incr moved
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$band"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set output [odb::dbNet_create $block "[$gated getName]_$band"]
        $output setSigType CLOCK
        [$copy findITerm GCLK] connect $output
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $output
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copied
    }
}
utl::info FLW 9125 "Clock gates moved to their registers: $moved, copied into the other band: $copied"

# An ICGx1 gave a 330 ps edge on the wire to the root of its subtree, which the tree builder puts at the
# centre of the registers' box. With every gate in its registers' band, an ICGx4 drives that wire itself,
# which saves the buffer that each gate had behind it and brought the top's registers 27 ps earlier at SS.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate_master
        incr resized
    }
}
utl::info FLW 9124 "Clock gates resized to ICGx4: $resized"
detailed_placement

# ROOT AND BRANCHES
# A buffer beside the clock port drives the spine trunk, which ends in branch buffers: one for the top's
# registers and clock gates in the spine, one for those in the north strip, and one for the twelve tile
# clock pins. The tile branch is left off the trunk while the tree builder works on the top's branches. It is
# joined and built in post_cts.tcl, where the branches are balanced by hand, because the builder would balance
# the top's registers against the tiles' largest insertion rather than against their registers.
# With one branch for both bands, the builder rooted its register tree at the registers' centroid in the
# strip, and the spine's ungated registers (the result buffers' among them) took their clock 150 um up and
# 150 um back down: they came 63 ps after the registers' mean at SS and 98 ps at FF in run 24, where the
# port budgets allow 44.6. Each band now has a tree of its own, rooted in its band.
# These buffers are of a type that is not on the builder's list, which would take them for its own tree.
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]

proc place_clock_buffer {buffer x y} {
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc clock_net_create {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

set tile_pins {}
set spine_pins {}
set strip_pins {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend tile_pins $iterm
    } elseif {[band_of $y] eq "strip"} {
        lappend strip_pins $iterm
    } else {
        lappend spine_pins $iterm
    }
}

# Trunk root at the port
set spine_y [expr {round(([lindex $spine_band 0] + [lindex $spine_band 1]) / 2.0 * $dbu)}]
set strip_y [expr {round(([lindex $strip_band 0] + [lindex $strip_band 1]) / 2.0 * $dbu)}]
set port_box [$clock_port getBBox]
set root [odb::dbInst_create $block $root_master clk_core_root]
set trunk [clock_net_create clk_core_trunk]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $trunk
place_clock_buffer $root [$port_box xMax] [$port_box yMin]

# Branch buffers, each at its sinks' mean x in its band
foreach {name pins y} [list clk_core_top $spine_pins $spine_y clk_core_strip $strip_pins $strip_y \
    clk_core_tiles $tile_pins $spine_y] {
    set sum_x 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x
        incr sum_x $x
    }
    set buffer [odb::dbInst_create $block $root_master ${name}_root]
    set branch [clock_net_create $name]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm Y] connect $branch
    place_clock_buffer $buffer [expr {$sum_x / [llength $pins]}] $y
    utl::info FLW 9120 "Clock branch $name: [llength $pins] sinks"
}
foreach name {clk_core_top clk_core_strip} {
    [[$block findInst ${name}_root] findITerm A] connect $trunk
}

# REGISTER LEAVES
# The builder's sink clustering did not hold its diameter in the spine, a band 240 um long and 20 um high:
# with the spine's registers in a tree of their own, two of its leaves of 40 registers spanned 166 and 168 um
# and read 132 ps of slew at SS at placement. The registers that a branch clocks directly are therefore
# grouped here, in order along the band, into leaves of at most 32 registers over at most 32 um, each with
# its buffer at the leaf's centre, so that no register is more than about 16 um along the band and half the
# band's height from its driver. Run 19's leaf of 40 registers over 71 um, driven from one end, read 110.8 ps
# at SS; a wire of half that length to a smaller load reads well under the 60 ps at TT that sign-off asks.
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set leaf_sinks 32
set leaf_span [expr {32 * $dbu}]
set leaves 0
foreach name {clk_core_top clk_core_strip} {
    set registers {}
    foreach iterm [[$block findNet $name] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            lassign [$iterm getAvgXY] found x y
            lappend registers [list $x $y $iterm]
        }
    }
    set registers [lsort -integer -index 0 $registers]
    set groups {}
    set group {}
    foreach register $registers {
        if {[llength $group] == $leaf_sinks ||
            ([llength $group] && [lindex $register 0] - [lindex $group 0 0] > $leaf_span)} {
            lappend groups $group
            set group {}
        }
        lappend group $register
    }
    if {[llength $group]} {
        lappend groups $group
    }
    set index 0
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach register $group {
            incr sum_x [lindex $register 0]
            incr sum_y [lindex $register 1]
        }
        set buffer [odb::dbInst_create $block $leaf_master ${name}_leaf_$index]
        set leaf [clock_net_create ${name}_leaf_$index]
        foreach register $group {
            set iterm [lindex $register 2]
            $iterm disconnect
            $iterm connect $leaf
        }
        [$buffer findITerm A] connect [$block findNet $name]
        [$buffer findITerm Y] connect $leaf
        place_clock_buffer $buffer [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        incr index
    }
    utl::info FLW 9126 "Register leaves of $name: [llength $groups] for [llength $registers] registers"
    incr leaves [llength $groups]
}
detailed_placement
global_connect
