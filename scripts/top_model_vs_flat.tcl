# Run by scripts/top_model_vs_flat.sh in sta, one step a session, with its settings in MODEL_* variables.
# A problem is printed as a MODEL-FAIL line and ends the session with exit 1.

source [file join [file dirname [file normalize [info script]]] model_common.tcl]
if {$step ne "table"} { set top [setting TOP] }

# CONSTRAINTS
# The hand-off SDC refers every port delay to a register's clock pin inside the block, which the chip
# does not see. Its header gives that pin's early and late arrival, and OpenSTA adds the arrival of the
# delay's own side (late for -max, early for -min) to an input delay and takes it off an output delay,
# so the wrapper's delays carry the same sums at its ports.
proc sdc_lines {} {
    set path [readable [setting SDC]]
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    return $lines
}

proc references {} {
    set found {}
    foreach line [sdc_lines] {
        if {[regexp {^# Port delays count from \S+ at (\S+): (-?[0-9.]+) ps early, (-?[0-9.]+) ps late\.$} $line -> pin early late]} {
            dict set found $pin [dict create min $early max $late]
        }
    }
    if {![dict size $found]} { fail "[setting SDC] names no reference arrival in its header" }
    return $found
}

proc translate_sdc {target} {
    set references [references]
    set lines {}
    set moved 0
    foreach line [sdc_lines] {
        if {[string match "current_design *" $line]} continue
        if {[regexp {^set_(input|output)_delay (-?[0-9.]+) (-clock \S+ \S+) -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$} \
                $line -> direction value clock side pin ports]} {
            if {![dict exists $references $pin]} { fail "no arrival for the reference pin $pin in the SDC header" }
            set arrival [dict get $references $pin $side]
            set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
            set line [format {set_%s_delay %.4f %s -%s -add_delay %s} $direction $value $clock $side $ports]
            incr moved
        } elseif {[string match "*-reference_pin*" $line]} {
            fail "unparsed SDC line: $line"
        }
        lappend lines $line
    }
    if {!$moved} { fail "[setting SDC] has no port delay with a reference pin" }
    set file [open $target w]
    puts $file [join $lines \n]
    close $file
    return $moved
}

proc source_sdc {path} {
    if {[catch { uplevel #0 [list source [readable $path]] } message]} { fail "$path: $message" }
}

# Only these lines of the hand-off SDC are taken into the block alone.
proc sdc_commands {pattern} {
    set found [lsearch -all -inline -regexp [sdc_lines] $pattern]
    if {![llength $found]} { fail "[setting SDC] has no line matching $pattern" }
    return $found
}

# DESIGN
proc read_libraries {extra} {
    quiet_liberty
    foreach lib [concat [setting LIBERTY] $extra] {
        if {[catch { read_liberty [readable $lib] } message]} { fail "read_liberty $lib: $message" }
    }
}

proc link {top netlists} {
    foreach netlist $netlists {
        if {[catch { read_verilog [readable $netlist] } message]} { fail "read_verilog $netlist: $message" }
    }
    if {[catch { link_design $top } message] || ![llength [get_cells -quiet *]]} { fail "link_design $top: $message" }
    check_linked
}

# One instance of the view's cell, with a port of the same name and width for every signal pin.
proc write_wrapper {path} {
    set cell [sta::find_liberty_cell $::top]
    if {$cell eq "" || $cell eq "NULL"} { fail "[setting MODEL_LIB] holds no cell $::top" }
    set names {}
    set declarations {}
    set connections {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set name [$port name]
        if {[$port is_pwr_gnd] || $name in {VDD VSS}} continue
        set direction [sta::liberty_port_direction $port]
        if {$direction ni {input output}} { fail "pin $name of the view is $direction" }
        set range ""
        if {[$port is_bus]} {
            if {![regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> from to]} { fail "bus [$port bus_name] has no range" }
            set range " \[$from:$to\]"
        }
        lappend names $name
        lappend declarations "    $direction$range $name;"
        lappend connections "        .$name\($name\)"
    }
    $iterator finish
    if {"clk_core" ni $names} { fail "the view has no clk_core pin" }
    set file [open $path w]
    puts $file "module ${::top}_wrapper ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "    $::top u_$::top (\n[join $connections ",\n"]\n    );"
    puts $file "endmodule"
    close $file
    return [llength $names]
}

proc load_model {} {
    read_libraries [list [setting MODEL_LIB]]
    set pins [write_wrapper $::work/wrapper.v]
    link ${::top}_wrapper [list $::work/wrapper.v]
    set moved [translate_sdc $::work/wrapper.sdc]
    source_sdc $::work/wrapper.sdc
    sta::set_analysis_type_cmd on_chip_variation
    puts "MODEL-INFO model [setting CORNER] $pins ports, $moved port delays moved off the reference pin"
}

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift the
# reference register, which sits behind a gate, has no clock and every port delay on it would be dropped.
# The flat chip then takes the delays moved onto its ports, as the model does.
proc load_flat {} {
    read_libraries {}
    link $::top [list [setting TILE_NETLIST] [setting TOP_NETLIST]]
    find_tiles
    if {$::mode eq "shift"} {
        translate_sdc $::work/flat.sdc
        source_sdc $::work/flat.sdc
    } else {
        source_sdc [setting SDC]
    }
    sta::set_analysis_type_cmd on_chip_variation
    read_parasitics [setting TOP_SPEF]
    foreach instance $::tiles { read_parasitics [setting TILE_SPEF] $instance }
    check_annotation
}

# PORTS
# An input reaches outputs in the same cycle (rst_n to the readys at the top). Its port's slack is taken
# from its paths to registers, an output's from its paths from registers, and each input-to-output path
# is compared by its slack alone (the through rows).
proc port_names {ports} {
    set names {}
    foreach port $ports { dict set names [get_full_name $port] 1 }
    return $names
}

# Once the inputs and the through paths are read, the paths from inputs to outputs are set false, so that
# an output's worst path is its register path. No other path changes.
proc drop_through {} {
    set_false_path -from [all_inputs -no_clocks] -to [all_outputs]
}

# The worst path at the port, as {slack pin} with the pin at the other end (for an input the pin of the
# check, never an output port), or none where no such path is timed. An input's search takes one more
# endpoint than there are outputs, so that its register path is among them if it has one.
proc worst_path {object direction} {
    if {$direction eq "input"} {
        set outputs [port_names [all_outputs]]
        set paths [find_timing_paths -path_delay $::side -from $object -group_path_count [expr {[dict size $outputs] + 1}] \
            -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -path_delay $::side -to $object -group_path_count 1 -endpoint_path_count 1]
    }
    set found none
    foreach path $paths {
        set value [expr {[$path slack] * 1e12}]
        if {abs($value) >= 1e20} continue
        if {$direction eq "input"} {
            set pin [$path pin]
            if {[dict exists $outputs [get_full_name $pin]]} continue
        } else {
            set pin [[[$path path] start_path] pin]
        }
        if {$found eq "none" || $value < [lindex $found 0]} { set found [list [format %.3f $value] $pin] }
    }
    return $found
}

# The worst slack at every data port of the side, or none where no path is timed. A port held by case
# analysis keeps a slack property without a path, so the paths are asked for. The pin at the other end of
# each port's path is kept for the path report of the same session.
proc scan {view} {
    set ::other_end {}
    set inputs [lsort -dictionary [lmap port [all_inputs -no_clocks] { get_full_name $port }]]
    set outputs [all_outputs]
    set through {}
    foreach port $inputs {
        foreach path [find_timing_paths -path_delay $::side -from [get_ports $port] -to $outputs \
                -group_path_count [llength $outputs] -endpoint_path_count 1] {
            set value [expr {[$path slack] * 1e12}]
            if {abs($value) >= 1e20} continue
            lappend through [list $port [get_full_name [$path pin]] [format %.3f $value]]
        }
    }
    write_rows $::work/${view}_through.tsv {input output slack} $through

    set rows {}
    foreach direction {input output} ports [list $inputs [lsort -dictionary [lmap port $outputs { get_full_name $port }]]] {
        if {$direction eq "output"} drop_through
        foreach port $ports {
            set found [worst_path [get_ports $port] $direction]
            set slack [lindex $found 0]
            if {$slack ne "none"} { dict set ::other_end $port [lindex $found 1] }
            lappend rows [list $direction $port $slack]
        }
    }
    if {![llength $rows]} { fail "no port in the $view view" }
    write_rows $::work/${view}_scan.tsv {direction port slack} $rows
    return $rows
}

# The worst ports of each direction by the worse slack of the two views.
proc select_ports {model flat count} {
    set slacks {}
    foreach {view rows} [list model $model flat $flat] {
        foreach row $rows {
            lassign $row direction port slack
            dict set slacks $direction/$port $view $slack
            dict set slacks $direction/$port direction $direction
            dict set slacks $direction/$port port $port
        }
    }
    set chosen {}
    set single {}
    foreach direction {input output} {
        set ranked {}
        dict for {key entry} $slacks {
            if {[dict get $entry direction] ne $direction} continue
            foreach view {model flat} { if {![dict exists $entry $view]} { dict set entry $view none } }
            set model_slack [dict get $entry model]
            set flat_slack [dict get $entry flat]
            if {$model_slack eq "none" && $flat_slack eq "none"} continue
            if {$model_slack eq "none" || $flat_slack eq "none"} {
                lappend single [list $direction [dict get $entry port] $model_slack $flat_slack]
                continue
            }
            lappend ranked [list [expr {min($model_slack, $flat_slack)}] [dict get $entry port]]
        }
        if {![llength $ranked]} { fail "no $direction port is timed in both views" }
        set rank 0
        foreach entry [lrange [lsort -real -index 0 [lsort -dictionary -index 1 $ranked]] 0 $count-1] {
            lappend chosen [list [incr rank] $direction [lindex $entry 1]]
        }
    }
    write_rows $::work/single.tsv {direction port model flat} $single
    return $chosen
}

# PATH REPORT
# One path as report_checks prints it, read into its launch and capture lines. Any line that is not of
# the report's known forms fails the session.
proc read_report {text} {
    set path [dict create start "" end "" launch {} capture {} required "" slack ""]
    set section head
    foreach line [split $text \n] {
        set trimmed [string trim $line]
        if {$trimmed eq "" || [regexp {^-+$} $trimmed]} continue
        if {[regexp {^Startpoint: (\S+)} $line -> name]} { dict set path start $name; continue }
        if {[regexp {^Endpoint: (\S+)} $line -> name]} { dict set path end $name; continue }
        if {$section eq "head" && [regexp {^\((.*)\)$} $trimmed]} continue
        if {[regexp {^(Path Group|Path Type):} $line]} continue
        if {[regexp {^Cap\s+Slew\s+Delay\s+Time\s+Description$} $trimmed]} continue
        if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$} $trimmed -> delay time clock edge]} {
            set section [expr {$section eq "head" ? "launch" : "capture"}]
            dict set path ${section}_edge $time
            continue
        }
        if {[regexp {^(-?[0-9.]+)\s+data (arrival|required) time$} $trimmed -> time what]} {
            if {$what eq "required" && $section eq "capture"} { dict set path required $time; set section summary }
            continue
        }
        if {[regexp {^(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $trimmed -> slack]} {
            dict set path slack $slack
            continue
        }
        if {[regexp {^((?:-?[0-9.]+\s+){3,4})([v^])\s+(\S+)\s+\(([^)]*)\)$} $trimmed -> numbers edge pin cell]} {
            if {$section ni {launch capture}} { fail "pin line outside a section: $line" }
            set numbers [regexp -all -inline {\S+} $numbers]
            set cap [expr {[llength $numbers] == 4 ? [lindex $numbers 0] : ""}]
            lassign [lrange $numbers end-2 end] slew delay time
            dict lappend path $section [dict create pin $pin cell $cell edge $edge cap $cap slew $slew delay $delay time $time what ""]
            continue
        }
        if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(clock source latency|clock network delay \(propagated\)|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|library (?:setup|hold|recovery|removal) time|clock gating (?:setup|hold) time)$} \
                $trimmed -> delay time what]} {
            if {$section ni {launch capture}} { fail "delay line outside a section: $line" }
            dict lappend path $section [dict create pin "" cell "" edge "" cap "" slew "" what $what delay $delay time $time]
            continue
        }
        fail "unparsed report line: $line"
    }
    foreach key {start end launch capture launch_edge capture_edge required slack} {
        if {![dict exists $path $key] || [dict get $path $key] eq ""} { fail "the report has no $key" }
    }
    return $path
}

proc find_entry {entries key value} {
    for {set index 0} {$index < [llength $entries]} {incr index} {
        if {[dict get [lindex $entries $index] $key] eq $value} { return $index }
    }
    return -1
}

# The stages of the path at port PORT. Into the block: the reference (the input delay with the arrival
# at its reference pin), the driving cell, the block's part (data less clock plus the check for setup,
# the other way round for hold) and the clock at the block's clk_core pin. Out of it: the clock at the
# pin, the block's part from that pin to the port and the reference (the capture clock with the output
# delay).
proc stages {view direction port text} {
    set path [read_report $text]
    set launch [dict get $path launch]
    set capture [dict get $path capture]
    set launch_edge [dict get $path launch_edge]
    set capture_edge [dict get $path capture_edge]
    set uncertainty [delay_of $capture "clock uncertainty"]
    set crpr [delay_of $capture "clock reconvergence pessimism"]
    set row [dict create view $view direction $direction port $port slack [dict get $path slack] start [dict get $path start] \
        end [dict get $path end] uncertainty $uncertainty crpr $crpr data "" clock "" check "" edge "" slew "" load ""]
    set late [expr {$::side eq "max"}]

    if {$direction eq "input"} {
        set external [find_entry $launch what "input external delay"]
        if {$external < 0} { fail "no input external delay on the path from $port" }
        set port_index [expr {$external + 1}]
        if {[at $launch $port_index pin] ne $port} { fail "the path from $port does not start at the port" }
        set end_index [last_pin $launch]
        set clock_index [find_entry $capture pin clk_core]
        set capture_end [last_pin $capture]
        set check [delay_of $capture "*time"]
        set clock_pin [expr {[at $capture $clock_index time] - $capture_edge}]
        set data [expr {[at $launch $end_index time] - [at $launch $port_index time]}]
        set clock [expr {[at $capture $capture_end time] - [at $capture $clock_index time]}]
        dict set row reference [expr {[at $launch $external time] - $launch_edge}]
        dict set row driver [at $launch $port_index delay]
        dict set row clock_pin $clock_pin
        dict set row clock_slew [at $capture $clock_index slew]
        dict set row edge [at $launch $port_index edge]
        dict set row slew [at $launch $port_index slew]
        dict set row load [at $launch $port_index cap]
        dict set row data $data
        dict set row clock $clock
        dict set row check $check
        dict set row end_pin [at $launch $end_index pin]
        dict set row block [expr {$late ? $data - $clock - $check : $clock - $data + $check}]
        if {$late} {
            set computed [expr {$capture_edge - $launch_edge + $clock_pin + $uncertainty + $crpr - [dict get $row reference] - [dict get $row driver] - [dict get $row block]}]
        } else {
            set computed [expr {$launch_edge - $capture_edge + [dict get $row reference] + [dict get $row driver] - $clock_pin - $uncertainty - $crpr - [dict get $row block]}]
        }
    } else {
        set clock_index [find_entry $launch pin clk_core]
        set port_index [last_pin $launch]
        if {[at $launch $port_index pin] ne $port} { fail "the path to $port does not end at the port" }
        set clock_pin [expr {[at $launch $clock_index time] - $launch_edge}]
        set external [delay_of $capture "output external delay"]
        dict set row reference [expr {[dict get $path required] - $capture_edge - $uncertainty - $crpr}]
        dict set row driver 0.0
        dict set row clock_pin $clock_pin
        dict set row clock_slew [at $launch $clock_index slew]
        dict set row edge [at $launch $port_index edge]
        dict set row slew [at $launch $port_index slew]
        dict set row load [at $launch [expr {$port_index - 1}] cap]
        set start_index [lsearch -exact [lmap entry $launch { string equal -length [string length [dict get $path start]/] [dict get $path start]/ [dict get $entry pin] }] 1]
        if {$start_index < $clock_index} { fail "no clock pin of [dict get $path start] on the path to $port" }
        dict set row clock [expr {[at $launch $start_index time] - [at $launch $clock_index time]}]
        dict set row data [expr {[at $launch $port_index time] - [at $launch $start_index time]}]
        dict set row check $external
        dict set row end_pin $port
        dict set row block [expr {[at $launch $port_index time] - [at $launch $clock_index time]}]
        if {$late} {
            set computed [expr {[dict get $path required] - $launch_edge - $clock_pin - [dict get $row block]}]
        } else {
            set computed [expr {$launch_edge + $clock_pin + [dict get $row block] - [dict get $path required]}]
        }
    }
    if {abs($computed - [dict get $path slack]) > 0.05} {
        fail "the stages of $port in the $view view add up to [ps $computed] ps, the report says [dict get $path slack]"
    }
    return $row
}

set path_fields {rank direction port slack start end edge slew load reference driver clock_pin clock_slew data clock check
    uncertainty crpr block end_pin}

proc time_ports {view chosen scanned} {
    set slacks {}
    foreach row $scanned { dict set slacks [lindex $row 1] [lindex $row 2] }
    set rows {}
    set reports [open $::work/${view}_paths.rpt w]
    foreach entry $chosen {
        lassign $entry rank direction port
        if {![dict exists $::other_end $port]} { fail "no register path at $port in the $view view" }
        set other [dict get $::other_end $port]
        set text [expr {$direction eq "input" ? [path_text -from [get_ports $port] -to $other] : [path_text -from $other -to [get_ports $port]]}]
        puts $reports "# $rank $direction $port\n$text"
        set row [stages $view $direction $port $text]
        if {abs([dict get $row slack] - [dict get $slacks $port]) > 0.01} {
            fail "the path at $port in the $view view gives [dict get $row slack] ps, the port's slack is [dict get $slacks $port] ps"
        }
        dict set row rank $rank
        lappend rows [path_row $::path_fields $row]
    }
    close $reports
    write_rows $::work/${view}_paths.tsv $::path_fields $rows
}

# BLOCK ALONE
# The top's own netlist with the tiles' views and its SPEF, timed as write_timing_model times it: an input
# at time 0 with an ideal edge, no derate, the clock ideal at its pin, scan_en free with the flow's
# multicycle, and a check's margin taken as its data arrival less its clock latency plus its setup time
# (hold the other way round). For an output the late arrival at the port from the clock's edge at the pin.
# Each step then adds one condition of the flat chip.
proc margin {row side edge end} {
    set port [dict get $row port]
    if {[dict get $row direction] eq "output"} {
        set options [list -path_delay $side -${edge}_to [get_ports $port] -group_path_count 1 -endpoint_path_count 1]
        if {$end ne ""} { lappend options -from $end }
        set paths [find_timing_paths {*}$options]
        if {![llength $paths]} { fail "no path to $port in the block alone" }

        # A property query may update the timing and free the path, so the path is read first.
        set path [lindex $paths 0]
        set arrival [expr {[$path data_arrival_time] * 1e12}]
        set start [get_full_name [[[$path path] start_path] pin]]
        set start [string range $start 0 [string last / $start]-1]
        set latency ""
        foreach pin [get_pins -quiet $start/*] {
            if {[get_property $pin is_register_clock]} { set latency [get_property $pin arrival_${side}_rise] }
        }
        if {![string is double -strict $latency]} { fail "no clock arrival at $start in the block alone" }
        return [list $arrival $latency]
    }
    set found [register_check $side $edge $port $end]
    if {![llength $found]} { fail "no register check from $port in the block alone" }
    return $found
}

proc edge_name {mark} {
    return [expr {$mark eq "^" ? "rise" : "fall"}]
}

proc condition {row slews clock} {
    if {[dict get $row direction] eq "input"} {
        set_input_transition -[edge_name [dict get $row flat_edge]] [expr {$slews ? [dict get $row slew] : 0}] [get_ports [dict get $row port]]
    }
    set_input_transition [expr {$clock ? [dict get $row clock_slew] : 0}] [get_ports clk_core]
}

# The flat path's own register, where the block alone has it (a register inside a tile is a view's pin).
proc own_end {row} {
    set name [expr {[dict get $row direction] eq "input" ? [dict get $row end_pin] : [dict get $row start]}]
    foreach tile $::tiles { if {[string match $tile/* $name]} { return "" } }
    set found [expr {[dict get $row direction] eq "input" ? [get_pins -quiet $name] : [get_cells -quiet $name]}]
    if {$found eq ""} { fail "$name of the flat path at [dict get $row port] is not in the block alone" }
    return $found
}

proc block_alone {} {
    read_libraries [list [setting TILE_LIB]]
    link $::top [list [setting TOP_NETLIST]]
    set ::tiles [lmap cell [get_cells -filter "ref_name == [setting TILE_CELL]" *] { get_full_name $cell }]
    foreach line [concat [sdc_commands {^create_clock }] [sdc_commands {^set_propagated_clock }] [sdc_commands {^set_load }]] {
        if {[catch { uplevel #0 $line } message]} { fail "$line: $message" }
    }
    set_multicycle_path -setup 11 -from [get_ports scan_en]
    set_multicycle_path -hold 10 -from [get_ports scan_en]
    drop_through
    sta::set_analysis_type_cmd on_chip_variation

    set model {}
    foreach row [read_rows $::work/model_paths.tsv] { dict set model [dict get $row direction]/[dict get $row port] $row }
    set rows {}
    foreach row [read_rows $::work/flat_paths.tsv] {
        set key [dict get $row direction]/[dict get $row port]
        if {![dict exists $model $key]} { fail "no model path at [dict get $row port]" }
        dict set row flat_edge [dict get $row edge]
        dict set row model_edge [dict get $model $key edge]
        lappend rows $row
        if {[dict get $row direction] eq "input"} {
            set_input_delay 0 -clock clk_core [get_ports [dict get $row port]]
        } else {
            set_output_delay 0 -clock clk_core [get_ports [dict get $row port]]
        }
    }
    read_parasitics [setting TOP_SPEF]
    check_annotation

    # The view as written: the model's edge, the worst register and the late clock-to-output. Then the
    # flat path's own edge, register and analysis side.
    set steps {}
    foreach row $rows {
        set key [dict get $row direction]/[dict get $row port]
        condition $row 0 0
        set view_side [expr {[dict get $row direction] eq "input" ? $::side : "max"}]
        lassign [margin $row $view_side [edge_name [dict get $row model_edge]] ""] value latency
        dict set steps $key view $value
        dict set steps $key latency $latency
        dict set steps $key path [lindex [margin $row $::side [edge_name [dict get $row flat_edge]] [own_end $row]] 0]
    }

    # the run's mode, then the slews at the pins, then the derates
    foreach line [sdc_commands {^set_case_analysis }] {
        if {[catch { uplevel #0 $line } message]} { fail "$line: $message" }
    }
    foreach {name slews clock} {mode 0 0 pin_slew 1 0 clock_slew 1 1} {
        foreach row $rows {
            condition $row $slews $clock
            dict set steps [dict get $row direction]/[dict get $row port] $name \
                [lindex [margin $row $::side [edge_name [dict get $row flat_edge]] [own_end $row]] 0]
        }
    }
    set factors {}
    foreach line [sdc_commands {^set_timing_derate }] {
        if {![regexp {^set_timing_derate -(early|late) (-?[0-9.]+)$} $line -> which value]} { fail "unparsed SDC line: $line" }
        lappend factors [list [expr {$which eq "late" ? "max" : "min"}] $value]
        if {[catch { uplevel #0 $line } message]} { fail "$line: $message" }
    }
    write_rows $::work/derates.tsv {side factor} $factors
    foreach row $rows {
        condition $row 1 1
        dict set steps [dict get $row direction]/[dict get $row port] derate \
            [lindex [margin $row $::side [edge_name [dict get $row flat_edge]] [own_end $row]] 0]
    }

    set names {view path mode pin_slew clock_slew derate latency}
    set table {}
    foreach row $rows {
        set values [dict get $steps [dict get $row direction]/[dict get $row port]]
        lappend table [list [dict get $row rank] [dict get $row direction] [dict get $row port] {*}[lmap name $names { format %.3f [dict get $values $name] }]]
    }
    write_rows $::work/block_steps.tsv [list rank direction port {*}$names] $table
}

# TABLE
# Each share is a part of the flat slack less the model's slack, so the shares of a port add up to its
# difference. The block's part is split along the steps of the block alone.
proc tabulate {} {
    set causes {reference driver clock written path mode pin_slew clock_slew derate rest crpr}
    set limit [setting LIMIT]
    set text {}
    set cause_rows {}
    set headline {}
    set singles {}
    set counts {}
    set checks {}
    set summary_lines {}
    set through_lines {}
    foreach run [setting RUNS] {
        lassign [run_parts $run] corner side mode folder
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set late [expr {$side eq "max"}]
        set factor ""
        foreach row [read_rows $folder/derates.tsv] { if {[dict get $row side] eq $side} { set factor [dict get $row factor] } }
        if {$factor eq ""} { fail "$corner $side $mode has no derate for the side" }
        set model {}
        foreach row [read_rows $folder/model_paths.tsv] { dict set model [dict get $row direction]/[dict get $row port] $row }
        set steps {}
        foreach row [read_rows $folder/block_steps.tsv] { dict set steps [dict get $row direction]/[dict get $row port] $row }
        set scanned {}
        foreach view {model flat} {
            foreach row [read_rows $folder/${view}_scan.tsv] { dict set scanned [dict get $row direction]/[dict get $row port] $view [dict get $row slack] }
        }
        foreach row [read_rows $folder/single.tsv] {
            lappend singles [format {%-6s %-5s %-5s %-6s %-16s %9s %9s} $corner $check $mode [dict get $row direction] [dict get $row port] \
                [ps [dict get $row model]] [ps [dict get $row flat]]]
        }

        # every port against the tolerance
        set pairs {}
        dict for {key entry} $scanned {
            lassign [split $key /] direction port
            foreach view {model flat} { if {![dict exists $entry $view]} { dict set entry $view none } }
            lappend pairs [list $direction $port [dict get $entry model] [dict get $entry flat]]
        }

        # every input-to-output path, by its slack alone
        set through {}
        foreach view {model flat} {
            foreach row [read_rows $folder/${view}_through.tsv] { dict set through [dict get $row input]>[dict get $row output] $view [dict get $row slack] }
        }
        dict for {name entry} $through {
            foreach view {model flat} { if {![dict exists $entry $view]} { dict set entry $view none } }
            lappend pairs [list through $name [dict get $entry model] [dict get $entry flat]]
            lappend through_lines [format {%-6s %-5s %-5s %-28s %9s %9s %9s} $corner $check $mode $name [ps [dict get $entry model]] \
                [ps [dict get $entry flat]] [expr {[dict get $entry model] eq "none" || [dict get $entry flat] eq "none" ? "" : \
                [ps [expr {[dict get $entry flat] - [dict get $entry model]}]]}]]
        }
        set found_check [compare_all [list $corner $side $mode] [lsort -dictionary -index 1 $pairs]]
        lappend checks $found_check
        lappend summary_lines {*}[dict get $found_check lines]
        set pessimism {input {} output {}}

        foreach direction {input output} {
            # every port timed in both views, from the scans
            set differences {}
            dict for {key entry} $scanned {
                if {![string match $direction/* $key] || ![dict exists $entry model] || ![dict exists $entry flat]} continue
                if {[dict get $entry model] eq "none" || [dict get $entry flat] eq "none"} continue
                lappend differences [expr {[dict get $entry flat] - [dict get $entry model]}]
            }
            if {![llength $differences]} { fail "$corner $side $mode has no $direction port timed in both views" }
            set over [llength [lsearch -all -inline -not -exact [lmap value $differences { expr {abs($value) > $limit} }] 0]]
            set differences [lsort -real $differences]
            lappend counts [format {%-6s %-5s %-5s %-6s %4d ports in both views, %4d differ by more than %s ps, from %+.1f to %+.1f ps} \
                $corner $check $mode $direction [llength $differences] $over $limit [lindex $differences 0] [lindex $differences end]]

            set title "$corner $check $mode, [expr {$direction eq "input" ? "inputs" : "outputs"}]"
            lappend text $title [string repeat = [string length $title]] ""
            lappend text [format {%-4s %-16s %-6s %8s %8s %7s %6s %6s %7s %7s %8s %8s %6s %6s  %s} \
                rank port view slack ref driver slew clk_pin clk_slew clk_reg block check crpr load "start -> end"]
            set found 0
            foreach row [read_rows $folder/flat_paths.tsv] {
                if {[dict get $row direction] ne $direction} continue
                set key $direction/[dict get $row port]
                if {![dict exists $model $key] || ![dict exists $steps $key]} { fail "$corner $side $mode $key is missing a view" }
                incr found
                set written [dict get $model $key]
                set step [dict get $steps $key]
                set port [dict get $row port]
                foreach view {model flat} entry [list $written $row] latency [list [dict get $step latency] [dict get $row clock]] {
                    lappend text [format {%-4s %-16s %-6s %8s %8s %7s %6s %6s %7s %7s %8s %8s %6s %6s  %s -> %s} \
                        [expr {$view eq "model" ? [dict get $row rank] : ""}] [expr {$view eq "model" ? $port : ""}] $view \
                        [ps [dict get $entry slack]] [ps [dict get $entry reference]] [ps [dict get $entry driver]] \
                        [ps [dict get $entry slew]] [ps [dict get $entry clock_pin]] [ps [dict get $entry clock_slew]] [ps $latency] \
                        [ps [dict get $entry block]] [ps [dict get $entry check]] [ps [dict get $entry crpr]] [ps [dict get $entry load]] \
                        [dict get $entry start] [dict get $entry end_pin]]
                }

                # Into the block the part counts against slack at both sides. Out of it the part is an
                # arrival, against setup and for hold, and the model's arc is derated like any cell.
                set values {}
                set arrival_sign [expr {$late ? -1 : 1}]
                set required_sign [expr {-$arrival_sign}]
                if {$direction eq "input"} {
                    set chain [list [dict get $written block] {*}[lmap name {view path mode pin_slew clock_slew derate} { dict get $step $name }] [dict get $row block]]
                    set sign -1
                    dict set values reference [expr {$arrival_sign * ([dict get $row reference] - [dict get $written reference])}]
                    dict set values driver [expr {$arrival_sign * ([dict get $row driver] - [dict get $written driver])}]
                    dict set values clock [expr {$required_sign * ([dict get $row clock_pin] - [dict get $written clock_pin])}]
                } else {
                    set chain [list [dict get $written block]]
                    foreach name {view path mode pin_slew clock_slew} { lappend chain [expr {$factor * [dict get $step $name]}] }
                    lappend chain [dict get $step derate] [dict get $row block]
                    set sign $arrival_sign
                    dict set values reference [expr {$required_sign * ([dict get $row reference] - [dict get $written reference])}]
                    dict set values driver 0.0
                    dict set values clock [expr {$arrival_sign * ([dict get $row clock_pin] - [dict get $written clock_pin])}]
                }
                foreach name {written path mode pin_slew clock_slew derate rest} before [lrange $chain 0 end-1] after [lrange $chain 1 end] {
                    dict set values $name [expr {$sign * ($after - $before)}]
                }
                dict set values crpr [expr {$required_sign * ([dict get $row crpr] - [dict get $written crpr]) + \
                    $required_sign * ([dict get $row uncertainty] - [dict get $written uncertainty])}]
                set difference [expr {[dict get $row slack] - [dict get $written slack]}]
                set sum 0.0
                foreach name $causes { set sum [expr {$sum + [dict get $values $name]}] }
                lappend cause_rows [list $corner $check $mode $direction [dict get $row rank] $port [ps [dict get $written slack]] \
                    [ps [dict get $row slack]] [ps $difference] {*}[lmap name $causes { ps [dict get $values $name] }] \
                    [ps [expr {$difference - $sum}]] [ps [dict get $row slew]] [ps [dict get $row clock_slew]]]
                lappend headline [list $difference $corner $check $mode $direction $port [dict get $written slack] [dict get $row slack] $values]
                dict lappend pessimism $direction $difference
            }
            if {!$found} { fail "$corner $side $mode has no $direction port" }
            lappend text ""
        }
        lappend summary_lines [pessimism_line "into the block" [dict get $pessimism input]] \
            [pessimism_line "out of the block" [dict get $pessimism output]]
    }

    write_rows $::work/causes.tsv [list corner check mode direction rank port model_slack flat_slack difference {*}$causes unexplained port_slew clk_pin_slew] $cause_rows

    set summary {}
    lappend summary [format {%-6s %-5s %-5s %-6s %-16s %8s %8s %7s  %s} corner check mode dir port model flat diff "largest shares"]
    foreach entry [lsort -real -decreasing -index 0 [lmap entry $headline { lreplace $entry 0 0 [expr {abs([lindex $entry 0])}] [lindex $entry 0] }]] {
        set entry [lrange $entry 1 end]
        lassign $entry difference corner check mode direction port model_slack flat_slack values
        if {abs($difference) <= $limit} continue
        lappend summary [format {%-6s %-5s %-5s %-6s %-16s %8.1f %8.1f %7.1f  %s} $corner $check $mode $direction $port $model_slack $flat_slack $difference [largest_shares $values]]
    }
    set legend {
        "Times in ps, at the block's ports. The model is the view's cell alone in a wrapper, the flat chip the"
        "top's netlist with the tiles' netlists and every SPEF, both under the hand-off SDC of the corner."
        "ref: for an input the input delay with its reference pin's arrival, for an output the capture clock"
        "with the output delay. driver: the driving cell's delay at an input. slew: the edge at the port."
        "clk_pin: the clock at the block's clk_core pin, clk_slew its edge there. clk_reg: the clock from that"
        "pin to the capturing register (into the block) or the launching one (out of it), for the model as the"
        "block alone gives it at the view's own conditions. block: into the block data less clock plus the"
        "check (hold: clock less data plus the check), which for the model is the view's check, and out of it"
        "the arrival from clk_core to the port. check: the check's line of the report. load: at the port."
        ""
        "Shares of each difference (flat slack less the model's). reference, driver, clock: the same stages of"
        "the two paths. written: the block alone at the view's own conditions against the view as written. path:"
        "the flat path's own edge and register, or the early arrival instead of the view's late one. mode: the"
        "run's mode. pin_slew, clock_slew: the flat chip's edges at the data and clock pins instead of"
        "ideal edges. derate: the SDC's derates on the block's own cells and nets (out of the block, against"
        "the derated arc). rest: the flat chip against the block alone. crpr: clock reconvergence pessimism"
        "and uncertainty. unexplained: what the shares leave of the difference."
        ""
    }
    set shares [share_lines $cause_rows $causes 16 {rank port model flat diff}]
    set file [open $::work/table.txt w]
    puts $file [join $legend \n]
    puts $file [join $text \n]
    puts $file "Shares of the differences"
    puts $file [join $shares \n]
    puts $file "\nAll ports"
    puts $file [join $counts \n]
    if {[llength $singles]} {
        puts $file "\nPorts timed in one view only (model, flat)"
        puts $file [join $singles \n]
    }
    puts $file "\nInput-to-output paths, by slack only (model, flat, flat less model); compared with the ports below"
    puts $file [expr {[llength $through_lines] ? [join $through_lines \n] : "none"}]
    puts $file "\nPorts whose slacks differ by more than $limit ps"
    puts $file [join $summary \n]
    puts $file "\nEvery port, model against flat"
    puts $file [join $summary_lines \n]
    close $file
    puts [join $counts \n]
    puts "\nPorts whose slacks differ by more than $limit ps"
    puts [join $summary \n]
    puts "\nEvery port, model against flat"
    puts [join $summary_lines \n]
    puts [verdict $checks]
}

# STEPS
switch $step {
    model {
        load_model
        set scanned [scan model]
        set timed [lmap row $scanned { if {[lindex $row 2] eq "none"} continue; list 0 [lindex $row 0] [lindex $row 1] }]
        if {![llength $timed]} { fail "no port of the model is timed" }
        time_ports model $timed $scanned
    }
    flat {
        load_flat
        set flat [scan flat]
        set model [lmap row [read_rows $work/model_scan.tsv] { lmap key {direction port slack} { dict get $row $key } }]
        set chosen [select_ports $model $flat [setting PATHS]]
        write_rows $work/selected.tsv {rank direction port} $chosen
        time_ports flat $chosen $flat
    }
    block {
        block_alone
    }
    table {
        tabulate
    }
    default { fail "unknown step $step" }
}
puts "MODEL-DONE $step"
