# ROW CHANNELS
# The tree is built, and the exclusive region alone keeps new cells out of the row channels.
source $::env(TOP_FLOORPLAN)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach region $lifted_blockages {
        lassign [lmap value $region {expr {round($value * $dbu)}}] x1 y1 x2 y2
        if {abs([$box xMin] - $x1) <= 1 && abs([$box yMin] - $y1) <= 1 && abs([$box xMax] - $x2) <= 1 &&
            abs([$box yMax] - $y2) <= 1} {
            odb::dbBlockage_destroy $blockage
            break
        }
    }
}
foreach inst [[$block findRegion row_channels] getRegionInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![string match TAP* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
    }
}

source [file join [file dirname [info script]] tile_clock.tcl]
detailed_placement

# The port budgets count from the registers' mean clock arrival, which exists only once the tree is built, so
# the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# PORT REGISTERS
# rst_n reaches the first reset stage and, through logic, the port-closing registers, which have only a few
# ps of setup slack. Hold repair would not delay that shared net and stopped there with 1,840 endpoints left,
# so a register input that shares a port's net with other loads gets a buffer of its own first.
set isolated 0
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    # rst_n reaches its port buffer through the port-closing gates' buffer (port_close.tcl).
    set reset_buffer [$block findInst port_close_rst_buf]
    if {$reset_buffer ne "NULL" && [[$reset_buffer findITerm A] getNet] eq $net} {
        set net [[$reset_buffer findITerm Y] getNet]
    }
    set loads [lmap iterm [$net getITerms] {expr {[string match port_close_* [[$iterm getInst] getName]] ? [continue] : $iterm}}]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    if {[llength $loads] < 2} {
        continue
    }
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
                -load_pins [get_pins "[$inst getName]/D"] -buffer_name [$inst getName]_hold -net_name [$net getName]_hold
            incr isolated
        }
    }
}
utl::info FLW 9130 "Port registers given their own input buffer: $isolated"
estimate_parasitics -placement

# SCAN OUTPUTS
# The interface holds scan_out low in functional mode, but a stitched chain ends on its last register, which
# toggles with the function: every gate-level bench run of run 17 stopped on it. Each scan output is gated
# with scan_en (after the port's input buffer), and gets its port buffer below.
set scan_en_net [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$scan_en_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set scan_en_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set gated 0
foreach port [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} {
        continue
    }
    set net [$port getNet]
    set gate [odb::dbInst_create $block $gate_master scan_out_${chain}_gate]
    set output [odb::dbNet_create $block scan_out_${chain}_gated]
    $port disconnect
    if {[$net getName] eq [$port getName]} {
        $net rename scan_out_${chain}_chain
    }
    $port connect $output
    [$gate findITerm A] connect $scan_en_net
    [$gate findITerm B] connect $net
    [$gate findITerm Y] connect $output
    set box [$port getBBox]
    $gate setLocation [expr {min(max([$box xMin], 0), [[$block getCoreArea] xMax] - [$gate_master getWidth])}] \
        [expr {min(max([$box yMin] - 6 * [$gate_master getHeight], 0), [[$block getCoreArea] yMax] - [$gate_master getHeight])}]
    $gate setPlacementStatus PLACED
    incr gated
}
if {$gated != 8} {
    utl::error FLW 9137 "Scan outputs gated with scan_en: $gated, not 8"
}
utl::info FLW 9138 "Scan outputs gated with scan_en: $gated"

# OUTPUT PORT BUFFERS
# Scan chains end on ports that the RTL tied low and that therefore got no port buffer, so the last flop of
# a chain drove its port and functional logic together. Each output port whose net has other loads, or
# whose driver is not a buffer, gets a buffer of its own beside the port.
set buffered 0
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$port getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$driver ne "" && $loads == 0 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set name [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_port_buffer]
    set output [odb::dbNet_create $block ${name}_port]
    $port disconnect
    # A net that bears the port's name would be written as the port itself, and the netlist would then
    # drive the port from both ends.
    if {[$net getName] eq [$port getName]} {
        $net rename ${name}_core
    }
    $port connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [$port getBBox]
    $buffer setLocation [expr {min(max([$box xMin], 0), [[$block getCoreArea] xMax] - [$buffer_master getWidth])}] \
        [expr {min(max([$box yMin] - 4 * [$buffer_master getHeight], 0), [[$block getCoreArea] yMax] - [$buffer_master getHeight])}]
    $buffer setPlacementStatus PLACED
    incr buffered
}
global_connect
detailed_placement
utl::info FLW 9133 "Output ports given a buffer of their own: $buffered"
estimate_parasitics -placement

# STRIP HOLD MARGIN
# Sign-off read hold into the strip's registers about 27 ps worse than the flow did (run 18: -24.2 ps at
# FF where the routed flow read +3), on scan hops from the band registers and on the tower port's inputs.
# The flow repairs those endpoints with that much more margin, as a hold uncertainty on their clock pins,
# which the later stages carry in their written constraints. Sign-off reads the committed constraints only.
set strip_low [expr {round([lindex $strip_band 0] * $dbu)}]
set strip_registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
        ![string match ICG* [[$inst getMaster] getName]] && [lindex [$inst getLocation] 1] >= $strip_low} {
        lappend strip_registers [get_pins "[$inst getName]/CLK"]
    }
}
set_clock_uncertainty -hold [expr {8 + $::env(STRIP_HOLD_MARGIN)}] $strip_registers
utl::info FLW 9210 "Strip registers given $::env(STRIP_HOLD_MARGIN) ps more hold margin: [llength $strip_registers]"

# REPAIR
# Scan hops and port registers took about 1,800 hold buffers on the balanced tree, and 5,300 on the first
# tree, which is more than the default fifth of the design allows.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
