# Run by scripts/model_vs_flat.sh, one step a session, with its settings in MODEL_* variables.
# A problem is printed as a MODEL-FAIL line and ends the session with exit 1.

source [file join [file dirname [file normalize [info script]]] model_common.tcl]
if {$step ne "table"} {
    set tile_cell [setting TILE_CELL]
    set check_name [expr {$side eq "max" ? "setup" : "hold"}]
}

# DESIGN
# The Liberty view is read in OpenROAD from LEF and Verilog, so that sign-off's port budgets, which leave
# the block masters out of the mean clock arrival, come out as in sign-off. The flat chip is read in
# OpenSTA as scripts/flat_timing.sh reads it.
proc read_all_parasitics {view} {
    read_parasitics [setting TOP_SPEF]
    if {$view eq "flat"} {
        foreach instance $::tiles { read_parasitics [setting TILE_SPEF] $instance }
    }
}

proc load_chip {view} {
    quiet_liberty
    if {$view eq "liberty"} {
        foreach lef [setting LEFS] { read_lef [readable $lef] }
    }
    foreach lib [setting LIBERTY] { read_liberty [readable $lib] }
    if {$view eq "liberty"} {
        read_liberty [readable [setting TILE_LIB]]
    } else {
        read_verilog [readable [setting TILE_NETLIST]]
    }
    read_verilog [readable [setting TOP_NETLIST]]
    link_design [setting TOP]
    check_linked
    find_tiles
    read_all_parasitics $view

    # The SDC asks for clock arrivals, after which the timer keeps each net's reduced model, so the
    # parasitics are read again once it is done.
    set ::clock_tree_built 1
    set here [pwd]
    cd [setting ROOT]
    foreach sdc [setting SDC] {
        if {[catch { uplevel #0 [list source [readable $sdc]] } message]} { fail "$sdc: $message" }
    }
    cd $here
    foreach clock [all_clocks] { set_propagated_clock $clock }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_all_parasitics $view
    check_annotation $view

    set references {}
    if {[array exists ::clock_arrival::chosen]} {
        foreach key [lsort [array names ::clock_arrival::chosen]] { lappend references [lindex [split $key ,] 1] }
    }
    puts "MODEL-INFO $view [setting CORNER] worst $::check_name [ps [expr {[sta::worst_slack_cmd $::side] * 1e12}]] ps, port budgets from [join $references { }]"
    write_rows $::work/${view}_references.tsv {view reference} [lmap pin $references { list $view $pin }]
}

# TILE PINS
# Every signal pin of every tile, with the leaf pins inside it in the flat chip: the loads of an
# input's net, the driver of an output's.
proc boundary {view} {
    set found {}
    foreach tile $::tiles {
        foreach pin [get_pins $tile/*] {
            set port [string range [get_full_name $pin] [string length $tile/] end]
            if {$port in {VDD VSS clk_core}} continue
            set direction [get_property $pin direction]
            if {$direction ni {input output}} continue
            set leaves {}
            if {$view eq "liberty"} {
                set leaves [list $pin]
            } else {
                set net [get_nets -quiet $tile/$port]
                if {$net ne ""} {
                    foreach leaf [get_pins -quiet -of_objects $net] {
                        if {[get_property $leaf is_hierarchical]} continue
                        if {[get_property $leaf direction] eq $direction} { lappend leaves $leaf }
                    }
                }
            }
            lappend found [list $tile $port $direction $leaves]
        }
    }
    return $found
}

proc scan {view} {
    set rows {}
    foreach item [boundary $view] {
        lassign $item tile port direction leaves
        set worst ""
        foreach leaf $leaves {
            set slack [get_property $leaf slack_$::side]
            if {![string is double -strict $slack] || abs($slack) > 1e20} continue
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        lappend rows [list $tile $port $direction [expr {$worst eq "" ? "none" : [format %.3f $worst]}]]
    }
    if {![llength $rows]} { fail "no tile pins in the $view view" }
    write_rows $::work/${view}_scan.tsv {tile port direction slack} $rows
    if {$view eq "flat"} { slews }
    return $rows
}

# The slews the top gives at every input of every tile, clock included, at the worst first cell.
proc slews {} {
    set rows {}
    foreach tile $::tiles {
        foreach pin [get_pins $tile/*] {
            if {[get_property $pin direction] ne "input"} continue
            set port [string range [get_full_name $pin] [string length $tile/] end]
            if {$port in {VDD VSS}} continue
            set net [get_nets -quiet $tile/$port]
            if {$net eq ""} continue
            set late ""
            set early ""
            foreach leaf [get_pins -quiet -of_objects $net] {
                if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input"} continue
                set value [get_property $leaf slew_max]
                if {[string is double -strict $value] && ($late eq "" || $value > $late)} { set late $value }
                set value [get_property $leaf slew_min]
                if {[string is double -strict $value] && ($early eq "" || $value < $early)} { set early $value }
            }
            if {$late eq ""} continue
            lappend rows [list $tile $port [format %.3f $late] [format %.3f $early]]
        }
    }
    write_rows $::work/flat_slews.tsv {tile port slew_max slew_min} $rows
}

# The worst paths through the tiles' pins by either view, each direction apart.
proc select_paths {liberty flat count} {
    set worst {}
    foreach rows [list $liberty $flat] {
        foreach row $rows {
            lassign $row tile port direction slack
            if {$slack eq "none"} continue
            set key [list $direction $tile $port]
            if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
        }
    }
    set chosen {}
    foreach direction {input output} {
        set ranked {}
        dict for {key slack} $worst {
            if {[lindex $key 0] eq $direction} { lappend ranked [list $slack {*}$key] }
        }
        set rank 0
        foreach entry [lrange [lsort -real -index 0 [lsort -dictionary -index 3 [lsort -dictionary -index 2 $ranked]]] 0 $count-1] {
            lassign $entry slack direction tile port
            lappend chosen [list [incr rank] $direction $tile $port]
        }
    }
    if {![llength $chosen]} { fail "no timed path through any tile pin" }
    return $chosen
}

# PATH REPORT
# One path as report_checks prints it, read into its launch and capture pins and delay lines. Any line
# that is not of the report's known forms fails the session.
proc read_report {text} {
    set path [dict create start "" start_kind register end "" end_kind register launch {} capture {}]
    set section head
    set last_header ""
    foreach line [split $text \n] {
        if {[string trim $line] eq "" || [regexp {^-+$} [string trim $line]]} continue
        if {[regexp {^Startpoint: (\S+)(?: \((.*)\))?$} $line -> name kind]} {
            dict set path start $name
            set last_header start
            if {[string match "input port*" $kind]} { dict set path start_kind port }
            continue
        }
        if {[regexp {^Endpoint: (\S+)(?: \((.*)\))?$} $line -> name kind]} {
            dict set path end $name
            set last_header end
            if {[string match "output port*" $kind]} { dict set path end_kind port }
            continue
        }
        if {$section eq "head" && [regexp {^\s+\((.*)\)$} $line -> kind]} {
            if {$last_header eq "start" && [string match "input port*" $kind]} { dict set path start_kind port }
            if {$last_header eq "end" && [string match "output port*" $kind]} { dict set path end_kind port }
            continue
        }
        if {[regexp {^(Path Group|Path Type):} $line]} continue
        if {[regexp {^\s*Cap\s+Slew\s+Delay\s+Time\s+Description$} $line]} continue
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$} $line -> delay time clock edge]} {
            set section [expr {$section eq "head" ? "launch" : "capture"}]
            dict set path ${section}_edge $time
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(data arrival time|data required time)$} $line -> time what]} {
            dict set path [lindex $what 1] $time
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
            dict set path slack $slack
            continue
        }
        if {[regexp {^\s*((?:-?[0-9.]+\s+){3,4})([v^])\s+(\S+)\s+\(([^)]*)\)$} $line -> numbers edge pin cell]} {
            if {$section ni {launch capture}} { fail "pin line outside a section: $line" }
            set numbers [regexp -all -inline {\S+} $numbers]
            set cap [expr {[llength $numbers] == 4 ? [lindex $numbers 0] : ""}]
            lassign [lrange $numbers end-2 end] slew delay time
            dict lappend path $section [dict create pin $pin edge $edge cap $cap slew $slew delay $delay time $time]
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(clock source latency|clock network delay \(propagated\)|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|library (?:setup|hold|recovery|removal) time|clock gating (?:setup|hold) time)$} $line -> delay time what]} {
            if {$section ni {launch capture}} { fail "delay line outside a section: $line" }
            dict lappend path $section [dict create pin "" edge "" cap "" slew "" what $what delay $delay time $time]
            continue
        }
        fail "unparsed report line: $line"
    }
    foreach key {start end launch capture arrival required slack} {
        if {[dict get $path $key] eq ""} { fail "the report has no $key" }
    }
    return $path
}

# A tile's chains meet at the top, so a path can leave a tile and enter it again with no pin outside it.
# The port is therefore found by its own leaf pins, never by the tile's prefix.
proc leaf_index {entries leaves from} {
    for {set index $from} {$index < [llength $entries]} {incr index} {
        if {[dict get [lindex $entries $index] pin] in $leaves} { return $index }
    }
    return -1
}

proc first_index {entries mode name {from 0}} {
    for {set index $from} {$index < [llength $entries]} {incr index} {
        set pin [dict get [lindex $entries $index] pin]
        if {$pin eq ""} continue
        if {$mode eq "exact" && $pin eq $name} { return $index }
        if {$mode eq "prefix" && [string equal -length [string length $name] $name $pin]} { return $index }
    }
    return -1
}

# The stages of one path through tile pin TILE/PORT. For an input: launch latency, the top's data to the
# pin, the tile's data from the pin to the register, the capture clock at the tile's clock pin and
# inside the tile, and the check. For an output the same stages in the order the path takes them. The
# flat chip has no vertex at a hierarchical pin, so there the port net is counted to the top, up to
# the first cell inside the tile or from the last.
proc stages {view direction tile port text {leaves {}}} {
    set path [read_report $text]
    set launch [dict get $path launch]
    set capture [dict get $path capture]
    set launch_edge [dict get $path launch_edge]
    set capture_edge [dict get $path capture_edge]
    set row [dict create view $view direction $direction tile $tile port $port start [dict get $path start] \
        end [dict get $path end] start_kind [dict get $path start_kind] end_kind [dict get $path end_kind] \
        slack [dict get $path slack] driver_in "" driver_edge "" inner "" drive ""]

    # launch clock pin: the start's first pin, or the reference pin's time for an input port
    if {[dict get $path start_kind] eq "port"} {
        set external -1
        for {set index 0} {$index < [llength $launch]} {incr index} {
            set entry [lindex $launch $index]
            if {[dict exists $entry what] && [dict get $entry what] eq "input external delay"} { set external $index; break }
        }
        if {$external < 0} { fail "no input external delay on a port path" }
        set start_index [expr {$external - 1}]
        set start_time [at $launch $start_index time]
    } else {
        set start_index [first_index $launch prefix [dict get $path start]/]
        set start_time [at $launch $start_index time]
    }
    set end_index [last_pin $launch]
    set capture_end [last_pin $capture]
    set check 0.0
    foreach what {"library setup time" "library hold time" "library recovery time" "library removal time"
                  "clock gating setup time" "clock gating hold time" "output external delay"} {
        set check [expr {$check + [delay_of $capture $what]}]
    }
    if {$::side eq "max"} { set check [expr {-$check}] }
    dict set row uncertainty [delay_of $capture "clock uncertainty"]
    dict set row crpr [delay_of $capture "clock reconvergence pessimism"]
    dict set row check $check

    if {$direction eq "input"} {
        dict set row launch [expr {$start_time - $launch_edge}]
        if {$view eq "liberty"} {
            set pin_index [first_index $launch exact $tile/$port [expr {$start_index + 1}]]
            set clock_index [first_index $capture exact $tile/clk_core]
        } else {
            set pin_index [leaf_index $launch $leaves [expr {$start_index + 1}]]
            set clock_index [first_index $capture prefix $tile/]
        }
        set pin_time [at $launch $pin_index time]
        set driver [expr {$pin_index - 1}]
        while {$driver >= 0 && [at $launch $driver cap] eq ""} { incr driver -1 }
        dict set row top [expr {$pin_time - $start_time}]
        dict set row pin [at $launch $pin_index pin]
        dict set row pin_edge [expr {[at $launch $pin_index edge] eq "^" ? "rise" : "fall"}]
        dict set row slew [at $launch $pin_index slew]
        dict set row load [at $launch $driver cap]
        dict set row clock_slew [at $capture $clock_index slew]
        dict set row at_tile [expr {[at $capture $clock_index time] - $capture_edge}]
        dict set row end_pin [at $launch $end_index pin]
        if {$view eq "liberty"} {
            dict set row tile_data ""
            dict set row tile_clock ""
            dict set row tile_part $check
        } else {
            set data [expr {[at $launch $end_index time] - $pin_time}]
            set clock [expr {[at $capture $capture_end time] - [at $capture $clock_index time]}]
            dict set row tile_data $data
            dict set row tile_clock $clock
            dict set row tile_part [expr {$::side eq "max" ? $data - $clock + $check : $clock - $data + $check}]
            dict set row check $check
        }
        dict set row capture [dict get $row at_tile]
        set top_arrival [expr {$launch_edge + [dict get $row launch] + [dict get $row top]}]
        set required_side [expr {$capture_edge + [dict get $row at_tile] + [dict get $row uncertainty] + [dict get $row crpr]}]
        if {$::side eq "max"} {
            set computed [expr {$required_side - [dict get $row tile_part] - $top_arrival}]
        } else {
            set computed [expr {$top_arrival - $required_side - [dict get $row tile_part]}]
        }
    } else {
        if {$view eq "liberty"} {
            set clock_index [first_index $launch exact $tile/clk_core]
            set pin_index [first_index $launch exact $tile/$port [expr {$clock_index + 1}]]
        } else {
            set clock_index [first_index $launch prefix $tile/]
            set pin_index [leaf_index $launch $leaves [expr {$start_index + 1}]]
        }
        set clock_time [at $launch $clock_index time]
        set pin_time [at $launch $pin_index time]
        dict set row launch [expr {$clock_time - $launch_edge}]
        dict set row at_tile [dict get $row launch]
        dict set row clock_slew [at $launch $clock_index slew]
        dict set row pin [at $launch $pin_index pin]
        dict set row pin_edge [expr {[at $launch $pin_index edge] eq "^" ? "rise" : "fall"}]
        dict set row slew [at $launch $pin_index slew]
        dict set row load [at $launch $pin_index cap]
        dict set row top [expr {[at $launch $end_index time] - $pin_time}]
        dict set row end_pin [at $launch $end_index pin]
        if {$view eq "liberty"} {
            dict set row tile_clock ""
            dict set row tile_data ""
        } else {
            # the port's driving cell apart, since only its delay depends on the top's load
            set driver_in [expr {$pin_index - 1}]
            if {[at $launch $driver_in cap] ne "" || $driver_in <= $start_index} { fail "no input pin ahead of [at $launch $pin_index pin]" }
            dict set row tile_clock [expr {$start_time - $clock_time}]
            dict set row tile_data [expr {$pin_time - $start_time}]
            dict set row driver_in [at $launch $driver_in pin]
            dict set row driver_edge [expr {[at $launch $driver_in edge] eq "^" ? "rise" : "fall"}]
            dict set row inner [expr {[at $launch $driver_in time] - $clock_time}]
            dict set row drive [expr {$pin_time - [at $launch $driver_in time]}]
        }
        dict set row tile_part [expr {$pin_time - $clock_time}]
        dict set row capture [expr {[at $capture $capture_end time] - $capture_edge}]
        set arrival [expr {$launch_edge + [dict get $row launch] + [dict get $row tile_part] + [dict get $row top]}]
        set required_side [expr {$capture_edge + [dict get $row capture] + [dict get $row uncertainty] + [dict get $row crpr]}]
        if {$::side eq "max"} {
            set computed [expr {$required_side - [dict get $row check] - $arrival}]
        } else {
            set computed [expr {$arrival - $required_side - [dict get $row check]}]
        }
    }
    if {abs($computed - [dict get $path slack]) > 0.05} {
        fail "the stages of $tile/$port in the $view view add up to [ps $computed] ps, the report says [dict get $path slack]"
    }
    return $row
}

set path_fields {rank view direction tile port slack start start_kind launch top pin pin_edge slew load tile_data tile_clock
    tile_part at_tile capture check uncertainty crpr end end_kind end_pin clock_slew driver_in driver_edge inner drive}

proc time_paths {view chosen} {
    set leaves {}
    if {$view eq "flat"} {
        foreach item [boundary flat] { dict set leaves [lindex $item 0]/[lindex $item 1] [lindex $item 3] }
    }
    set rows {}
    set reports [open $::work/${view}_paths.rpt w]
    foreach entry $chosen {
        lassign $entry rank direction tile port
        if {$view eq "liberty"} {
            set pin [get_pins $tile/$port]
            set text [path_text {*}[expr {$direction eq "input" ? [list -to $pin] : [list -through $pin]}]]
        } else {
            set through [dict get $leaves $tile/$port]
            if {![llength $through]} { fail "$tile/$port has no leaf pin in the flat chip" }
            set text [path_text -through $through]
        }
        puts $reports "# $rank $direction $tile/$port\n$text"
        set row [stages $view $direction $tile $port $text [expr {$view eq "flat" ? [lmap leaf $through { get_full_name $leaf }] : {}}]]
        dict set row rank $rank
        lappend rows [path_row $::path_fields $row]
    }
    close $reports
    write_rows $::work/${view}_paths.tsv $::path_fields $rows
}

# TILE ALONE
# The tile's own netlist in OpenSTA, timed as write_timing_model times it: an input at time 0 with ideal
# slew, no derate, the clock ideal at its pin, and a check's margin taken as its data arrival less its
# clock latency plus its setup time (hold the other way round). Each step then adds one condition that
# the flat chip gives, and the change of the tile's margin (input) or of its clock arrival at the port's
# driving cell (output) is that condition's share of the gap between the views. The driving cell itself
# is left out, because a load set on a port after the first arrivals does not reach the timer's reduced
# parasitics.
proc tile_margin {row side {end ""}} {
    set port [dict get $row port]
    if {[dict get $row direction] eq "output"} {
        set pin [get_pins [string range [dict get $row driver_in] [string length [dict get $row tile]/] end]]
        set arrival [get_property $pin arrival_${side}_[dict get $row driver_edge]]
        if {![string is double -strict $arrival]} { fail "no arrival at [get_full_name $pin]" }
        return $arrival
    }
    set found [register_check $side [dict get $row pin_edge] $port [expr {$end eq "" ? "" : [get_pins $end]}]]
    if {![llength $found]} { fail "no register check from $port" }
    return [lindex $found 0]
}

proc condition {row slews clock} {
    if {[dict get $row direction] eq "input"} {
        set_input_transition -[dict get $row pin_edge] [expr {$slews ? [dict get $row slew] : 0}] [get_ports [dict get $row port]]
    }
    set_input_transition [expr {$clock ? [dict get $row clock_slew] : 0}] [get_ports clk_core]
}

proc tile_step {row name side} {
    set end ""
    if {[dict get $row direction] eq "input" && $name ne "view"} {
        set end [string range [dict get $row end_pin] [string length [dict get $row tile]/] end]
    }
    return [tile_margin $row $side $end]
}

proc tile_alone {} {
    quiet_liberty
    foreach lib [setting LIBERTY] { read_liberty [readable $lib] }
    read_verilog [readable [setting TILE_NETLIST]]
    link_design $::tile_cell
    read_parasitics [setting VIEW_SPEF]
    create_clock -name clk_core -period [setting PERIOD] [get_ports clk_core]
    set_propagated_clock [get_clocks clk_core]
    set_multicycle_path -setup 11 -from [get_ports scan_en]
    set_multicycle_path -hold 10 -from [get_ports scan_en]
    sta::set_analysis_type_cmd on_chip_variation

    set flat [read_rows $::work/flat_paths.tsv]
    set written {}
    foreach row [read_rows $::work/liberty_paths.tsv] {
        dict set written [dict get $row direction]/[dict get $row rank] [dict get $row tile_part]
    }
    foreach port [lsort -unique [lmap row $flat { if {[dict get $row direction] ne "input"} continue; dict get $row port }]] {
        set_input_delay 0 -clock clk_core [get_ports $port]
    }

    # The view as written: its own parasitics, the flow mode, the worst register of each input and the
    # late clock-to-output. Then the flat path's own register and analysis side.
    set steps {}
    foreach row $flat {
        set key [dict get $row direction]/[dict get $row rank]
        condition $row 0 0
        dict set steps $key view [tile_step $row view [expr {[dict get $row direction] eq "input" ? $::side : "max"}]]
        dict set steps $key path [tile_step $row path $::side]
    }

    # sign-off's parasitics and the run's mode, then the slews at the pins, then the derates
    read_parasitics [setting TILE_SPEF]
    set_case_analysis [expr {$::mode eq "shift"}] [get_ports scan_en]
    foreach {name slews clock} {parasitics 0 0 pin_slew 1 0 clock_slew 1 1} {
        foreach row $flat {
            condition $row $slews $clock
            dict set steps [dict get $row direction]/[dict get $row rank] $name [tile_step $row $name $::side]
        }
    }
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    foreach row $flat {
        condition $row 1 1
        dict set steps [dict get $row direction]/[dict get $row rank] derate [tile_step $row derate $::side]
    }

    set rows {}
    foreach row $flat {
        set key [dict get $row direction]/[dict get $row rank]
        if {![dict exists $written $key]} { fail "no Liberty path for [dict get $row direction] path [dict get $row rank]" }
        set values [dict get $steps $key]
        if {[dict get $row direction] eq "input"} {
            set flat_part [dict get $row tile_part]
            set drive 0
        } else {
            set flat_part [dict get $row inner]
            set drive [dict get $row drive]
        }
        lappend rows [list [dict get $row rank] [dict get $row direction] [dict get $row tile] [dict get $row port] \
            [format %.3f [dict get $written $key]] {*}[lmap name {view path parasitics pin_slew clock_slew derate} { format %.3f [dict get $values $name] }] \
            [format %.3f $flat_part] [format %.3f $drive]]
    }
    write_rows $::work/tile_steps.tsv {rank direction tile port model view path parasitics pin_slew clock_slew derate flat drive} $rows
}

# TABLE
# Each difference is given as its share of the flat slack less the Liberty slack, so the shares of a
# path add up to its difference.
proc share {side direction stage difference} {
    set late [expr {$side eq "max"}]
    switch $stage {
        launch - top { set sign [expr {$late ? -1 : 1}] }
        clock - crpr { set sign [expr {$late ? 1 : -1}] }
        tile { set sign [expr {$direction eq "input" ? -1 : ($late ? -1 : 1)}] }
        check { set sign -1 }
    }
    return [expr {$sign * $difference}]
}

proc tabulate {} {
    set causes {model path parasitics pin_slew clock_slew derate rest driver top clock crpr check}
    set text {}
    set cause_rows {}
    set stage_rows {}
    set headline {}
    set checks {}
    set summary_lines {}
    foreach run [setting RUNS] {
        lassign [run_parts $run] corner side mode folder
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set factor [expr {$side eq "max" ? 1.05 : 0.95}]
        set liberty {}
        foreach row [read_rows $folder/liberty_paths.tsv] { dict set liberty [dict get $row direction]/[dict get $row rank] $row }
        set steps {}
        foreach row [read_rows $folder/tile_steps.tsv] { dict set steps [dict get $row direction]/[dict get $row rank] $row }

        # every pin of every tile against the tolerance
        set flat_slacks {}
        foreach row [read_rows $folder/flat_scan.tsv] { dict set flat_slacks [dict get $row tile]/[dict get $row port] [dict get $row slack] }
        set pairs {}
        foreach row [read_rows $folder/liberty_scan.tsv] {
            set pin [dict get $row tile]/[dict get $row port]
            if {![dict exists $flat_slacks $pin]} { fail "$corner $side $mode: $pin is not in the flat scan" }
            lappend pairs [list [dict get $row direction] $pin [dict get $row slack] [dict get $flat_slacks $pin]]
            dict unset flat_slacks $pin
        }
        if {[dict size $flat_slacks]} { fail "$corner $side $mode: [dict size $flat_slacks] pins of the flat scan are not in the Liberty scan" }
        set found_check [compare_all [list $corner $side $mode] $pairs]
        lappend checks $found_check
        lappend summary_lines {*}[dict get $found_check lines]
        set differences {input {} output {}}

        foreach direction {input output} {
            set title "$corner $check $mode, [expr {$direction eq "input" ? "into" : "out of"}] the tiles"
            lappend text $title [string repeat = [string length $title]] ""
            lappend text [format {%-4s %-24s %-7s %8s %7s %7s %6s %5s %6s %6s %7s %7s %7s %7s %5s  %s} \
                rank pin view slack launch top slew load data clock check tile at_tile capture crpr "start -> end"]
            set found 0
            foreach row [read_rows $folder/flat_paths.tsv] {
                if {[dict get $row direction] ne $direction} continue
                set rank [dict get $row rank]
                if {![dict exists $liberty $direction/$rank] || ![dict exists $steps $direction/$rank]} { fail "$corner $side $mode $direction path $rank is missing a view" }
                incr found
                set model [dict get $liberty $direction/$rank]
                set step [dict get $steps $direction/$rank]
                set pin [dict get $row tile]/[dict get $row port]
                foreach view {liberty flat} entry [list $model $row] {
                    lappend text [format {%-4s %-24s %-7s %8s %7s %7s %6s %5s %6s %6s %7s %7s %7s %7s %5s  %s -> %s} \
                        [expr {$view eq "liberty" ? $rank : ""}] [expr {$view eq "liberty" ? $pin : ""}] $view \
                        [ps [dict get $entry slack]] [ps [dict get $entry launch]] [ps [dict get $entry top]] \
                        [ps [dict get $entry slew]] [ps [dict get $entry load]] [ps [dict get $entry tile_data]] \
                        [ps [dict get $entry tile_clock]] [ps [dict get $entry check]] [ps [dict get $entry tile_part]] \
                        [ps [dict get $entry at_tile]] [ps [dict get $entry capture]] [ps [dict get $entry crpr]] \
                        [dict get $entry start] [dict get $entry end_pin]]
                    lappend stage_rows [list $corner $check $mode $direction $rank $pin $view {*}[lmap key {slack launch top slew load tile_data tile_clock check tile_part at_tile capture crpr start end_pin} { dict get $entry $key }]]
                }

                # shares of the difference, in ps of flat slack less Liberty slack
                set names {model path parasitics pin_slew clock_slew derate rest driver}
                set written [dict get $step model]
                if {$direction eq "input"} {
                    set chain [list $written {*}[lmap name {view path parasitics pin_slew clock_slew derate flat} { dict get $step $name }]]
                    lappend chain [lindex $chain end]
                } else {
                    # The view's arc is derated in the top like any cell. What it holds beyond the tile's
                    # own arrival at the port's driving cell is taken as the model's delay of that cell.
                    set cell [expr {$written / $factor - [dict get $step view]}]
                    set chain [list $written $written]
                    foreach name {path parasitics pin_slew clock_slew} { lappend chain [expr {$factor * ([dict get $step $name] + $cell)}] }
                    lappend chain [expr {[dict get $step derate] + $factor * $cell}] [expr {[dict get $step flat] + $factor * $cell}] \
                        [expr {[dict get $step flat] + [dict get $step drive]}]
                }
                set values {}
                foreach name $names before [lrange $chain 0 end-1] after [lrange $chain 1 end] {
                    dict set values $name [share $side $direction tile [expr {$after - $before}]]
                }
                set clock_stage [expr {$direction eq "input" ? "at_tile" : "capture"}]
                dict set values top [share $side $direction top [expr {[dict get $row top] - [dict get $model top]}]]
                dict set values clock [expr {[share $side $direction clock [expr {[dict get $row $clock_stage] - [dict get $model $clock_stage]}]] + \
                    [share $side $direction launch [expr {[dict get $row launch] - [dict get $model launch]}]]}]
                dict set values crpr [share $side $direction crpr [expr {[dict get $row crpr] - [dict get $model crpr]}]]
                dict set values check [expr {$direction eq "output" ? [share $side $direction check [expr {[dict get $row check] - [dict get $model check]}]] : 0.0}]
                set difference [expr {[dict get $row slack] - [dict get $model slack]}]
                set sum 0.0
                foreach name $causes { set sum [expr {$sum + [dict get $values $name]}] }
                lappend cause_rows [list $corner $check $mode $direction $rank $pin [ps [dict get $model slack]] [ps [dict get $row slack]] \
                    [ps $difference] {*}[lmap name $causes { ps [dict get $values $name] }] [ps [expr {$difference - $sum}]] \
                    [ps [dict get $row slew]] [ps [dict get $row clock_slew]]]
                lappend headline [list $difference $corner $check $mode $direction $pin [dict get $model slack] [dict get $row slack] $values]
                dict lappend differences $direction $difference
            }
            if {!$found} { fail "$corner $side $mode has no $direction path" }
            lappend text ""
        }
        lappend summary_lines [pessimism_line "into the tiles" [dict get $differences input]] \
            [pessimism_line "out of the tiles" [dict get $differences output]]
    }

    write_rows $::work/stages.tsv {corner check mode direction rank pin view slack launch top slew load tile_data tile_clock check_time tile_part at_tile capture crpr start end} $stage_rows
    write_rows $::work/causes.tsv [list corner check mode direction rank pin liberty flat difference {*}$causes unexplained slew clock_slew] $cause_rows

    set summary {}
    lappend summary [format {%-6s %-5s %-5s %-6s %-24s %8s %8s %7s  %s} corner check mode dir pin liberty flat diff "largest shares"]
    foreach entry [lsort -real -index 0 $headline] {
        lassign $entry difference corner check mode direction pin liberty flat values
        if {abs($difference) <= [setting LIMIT]} continue
        lappend summary [format {%-6s %-5s %-5s %-6s %-24s %8.1f %8.1f %7.1f  %s} $corner $check $mode $direction $pin $liberty $flat $difference [largest_shares $values]]
    }
    set legend {
        "Times in ps. launch: launch clock latency, at the launching register (into a tile) or at the tile's clock"
        "pin (out of a tile). top: the top's data to the tile pin, or from it to the endpoint; in the flat chip the"
        "port net counts to the top, up to the first cell inside the tile or from the last. slew, load: at the pin."
        "data, clock: the tile's own data and clock inside it (flat only). check: setup or hold time, for the"
        "Liberty view into a tile its check at the pin. tile: the tile's part, data less clock plus check into a tile"
        "(hold: clock less data plus check), clock to output out of a tile. at_tile: the clock at the tile's clock"
        "pin. capture: the capture clock at the check's clock pin, counted to the tile's pin into a tile."
        ""
        "Shares of each difference (flat slack less Liberty slack). model: the tile alone at the view's own"
        "conditions against the view as written. path: the flat path's own register instead of the worst, or the"
        "early arrival instead of the view's late one. parasitics: sign-off's tile SPEF and the run's mode."
        "pin_slew, clock_slew: the slews the top gives at the data and clock pins instead of ideal edges. derate:"
        "the 5% derates on the tile's own cells and nets. rest: the flat chip's tile against the tile alone."
        "driver: the cell driving an output port, on the top's net, against the view's arc. top, clock, crpr,"
        "check: the same stages of the two paths. unexplained: what the shares leave of the difference."
        ""
    }
    set shares [share_lines $cause_rows $causes 24 {rank pin liberty flat diff}]
    set file [open $::work/table.txt w]
    puts $file [join $legend \n]
    puts $file [join $text \n]
    puts $file "Shares of the differences"
    puts $file [join $shares \n]
    puts $file "\nPaths whose slacks differ by more than [setting LIMIT] ps"
    puts $file [join $summary \n]
    puts $file "\nEvery tile pin, Liberty against flat"
    puts $file [join $summary_lines \n]
    close $file
    puts [join $summary \n]
    puts "\nEvery tile pin, Liberty against flat"
    puts [join $summary_lines \n]
    puts [verdict $checks]
}

# STEPS
switch $step {
    liberty_scan {
        load_chip liberty
        scan liberty
    }
    flat {
        load_chip flat
        set flat [scan flat]
        set liberty [lmap row [read_rows $work/liberty_scan.tsv] { lmap key {tile port direction slack} { dict get $row $key } }]
        set chosen [select_paths $liberty $flat [setting PATHS]]
        write_rows $work/selected.tsv {rank direction tile port} $chosen
        time_paths flat $chosen
    }
    liberty_paths {
        load_chip liberty
        time_paths liberty [lmap row [read_rows $work/selected.tsv] { lmap key {rank direction tile port} { dict get $row $key } }]
    }
    tile {
        tile_alone
    }
    table {
        tabulate
    }
    default { fail "unknown step $step" }
}
puts "MODEL-DONE $step"
