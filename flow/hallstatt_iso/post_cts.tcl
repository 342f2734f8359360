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
    set loads [$net getITerms]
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

# REPAIR
# Scan hops and port registers took about 1,800 hold buffers on the balanced tree, and 5,300 on the first
# tree, which is more than the default fifth of the design allows.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
