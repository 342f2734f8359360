# SETTINGS AND TABLES
proc fail {message} {
    puts "MODEL-FAIL $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env(MODEL_$name)]} { fail "MODEL_$name is not set" }
    return $::env(MODEL_$name)
}

proc readable {path} {
    if {![file isfile $path] || ![file readable $path]} { fail "missing file $path" }
    return $path
}

proc ps {value} {
    if {$value eq ""} { return - }
    if {![string is double -strict $value]} { return $value }
    return [format %.1f $value]
}

proc write_rows {path header rows} {
    set file [open $path.part w]
    puts $file [join $header \t]
    foreach row $rows { puts $file [join $row \t] }
    close $file
    file rename -force $path.part $path
}

proc read_rows {path} {
    set file [open [readable $path]]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set header [split [lindex $lines 0] \t]
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} { fail "$path: a row of [llength $fields] fields under a header of [llength $header]" }
        set row {}
        foreach key $header value $fields { dict set row $key $value }
        lappend rows $row
    }
    return $rows
}

set step [setting STEP]
set work [setting WORK]
file mkdir $work
if {$step ne "table"} {
    set side [setting SIDE]
    if {$side ni {max min}} { fail "side $side is neither max nor min" }
    set mode [setting MODE]
    if {$mode ni {func shift}} { fail "mode $mode is neither func nor shift" }
}

# A run is CORNER:SIDE[:MODE], and its sessions write to CORNER_SIDE_MODE.
proc run_parts {run} {
    lassign [split $run :] corner side mode
    if {$mode eq ""} { set mode func }
    return [list $corner $side $mode $::work/${corner}_${side}_${mode}]
}

# DESIGN
proc quiet_liberty {} {
    if {[info commands suppress_message] ne ""} { suppress_message STA 1212 } else { suppress_msg 1212 }
}

proc check_linked {} {
    set unlinked {}
    set iterator [sta::leaf_instance_iterator]
    while {[$iterator has_next]} {
        set instance [$iterator next]
        if {[$instance liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $instance] }
    }
    $iterator finish
    if {[llength $unlinked]} { fail "[llength $unlinked] instances without a cell, first [lrange $unlinked 0 4]" }
}

proc find_tiles {} {
    set ::tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == [setting TILE_CELL]" *] { get_full_name $cell }]]
    if {[llength $::tiles] != [setting TILE_COUNT]} {
        fail "[llength $::tiles] instances of [setting TILE_CELL], [setting TILE_COUNT] expected"
    }
}

# The SPEF names its own divider, as scripts/flat_timing.tcl reads it.
proc read_parasitics {path {instance ""}} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} [readable $path]] 1]
    sta::set_path_divider $divider
    if {$instance eq ""} {
        set status [catch { read_spef $path } message]
    } else {
        set status [catch { read_spef -path $instance $path } message]
    }
    sta::set_path_divider /
    if {$status} { fail "read_spef $path: $message" }
}

# The tree builder's dummy loads drive no net, so only drivers of a net with a load are counted.
proc check_annotation {{view ""}} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} { fail "report_parasitic_annotation gave no count" }
    set unannotated 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [$pin net] eq "NULL"} continue
        if {[llength [sta::net_load_pins [$pin net]]]} { incr unannotated }
    }
    if {$unannotated > [setting UNANNOTATED_LIMIT]} {
        fail "$unannotated loaded drivers lack parasitics[expr {$view eq "" ? "" : " in the $view view"}]"
    }
}

# PATH REPORT
proc path_text {args} {
    sta::redirect_string_begin
    set status [catch { report_checks -path_delay $::side -format full_clock_expanded -fields {slew cap input_pins} -digits 3 {*}$args } message]
    set text [sta::redirect_string_end]
    if {$status} { fail "report_checks $args: $message" }
    if {[string match "*No paths found*" $text]} { fail "no path for report_checks $args" }
    return $text
}

proc delay_of {entries pattern} {
    set sum 0.0
    foreach entry $entries {
        if {[dict exists $entry what] && [string match $pattern [dict get $entry what]]} { set sum [expr {$sum + [dict get $entry delay]}] }
    }
    return $sum
}

proc at {entries index key} {
    if {$index < 0} { fail "a path pin was not found" }
    return [dict get [lindex $entries $index] $key]
}

proc last_pin {entries} {
    for {set index [expr {[llength $entries] - 1}]} {$index >= 0} {incr index -1} {
        if {[dict get [lindex $entries $index] pin] ne ""} { return $index }
    }
    return -1
}

proc path_row {fields row} {
    lmap field $fields {
        set value [dict get $row $field]
        expr {[string is double -strict $value] && $field ne "rank" ? [format %.3f $value] : $value}
    }
}

# BLOCK ALONE
# The first register check of the paths from an input port, as write_timing_model takes it: the margin
# (data arrival less clock latency plus the setup time, hold the other way round) and the clock latency,
# in ps. An empty list where there is none.
proc register_check {side edge port end} {
    set options [list -path_delay $side -${edge}_from [get_ports $port] -group_path_count 100 -endpoint_path_count 1]
    if {$end ne ""} { lappend options -to $end }
    foreach path [find_timing_paths {*}$options] {
        if {![$path is_check]} continue
        set arrival [$path data_arrival_time]
        set clock [$path target_clk_delay]
        set margin [expr {$side eq "max" ? $arrival - $clock + [$path margin] : $clock - $arrival + [$path margin]}]
        return [list [expr {$margin * 1e12}] [expr {$clock * 1e12}]]
    }
    return {}
}

# TABLE
proc largest_shares {values} {
    set shares [lsort -real -decreasing -index 1 [lmap {name value} $values { list $name [expr {abs($value)}] }]]
    return [join [lmap item [lrange $shares 0 2] { format {%s %+.1f} [lindex $item 0] [dict get $values [lindex $item 0]] }] {, }]
}

# The rows of causes.tsv grouped by corner, check, mode and direction, one column a cause.
proc share_lines {rows causes width names} {
    set layout "%-6s %-5s %-5s %-6s %-4s %-${width}s %8s %8s %7s %s"
    set lines {}
    set current ""
    foreach row $rows {
        set group [lrange $row 0 3]
        if {$group ne $current} {
            set current $group
            lappend lines "" [format $layout {*}$group {*}$names [join [lmap name [concat $causes unexplained] { format %12s $name }] {}]]
        }
        lappend lines [format $layout {*}[lrange $row 0 8] [join [lmap value [lrange $row 9 end-2] { format %12s $value }] {}]]
    }
    return $lines
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# CHECK
# Every pin timed on both sides is held to the tolerance. A pin timed flat only has no check in the view,
# which then reads unbounded slack there, so it fails as well. One timed on the view only is skipped and
# counted, since there the view holds a check that flat timing does not make.
proc compare_all {label rows} {
    set tolerance [setting TOLERANCE]
    set compared 0
    set flat_only {}
    set optimistic {}
    set view_only {}
    set untimed 0
    set worst {}
    foreach row $rows {
        lassign $row direction name view flat
        if {$view eq "none" && $flat eq "none"} {
            incr untimed
        } elseif {$view eq "none"} {
            lappend flat_only [list {*}$label $direction $name none $flat none "timed flat only"]
        } elseif {$flat eq "none"} {
            lappend view_only $name
        } else {
            incr compared
            set optimism [expr {$view - $flat}]
            if {![llength $worst] || $optimism > [lindex $worst 0]} { set worst [list $optimism $name] }
            if {$optimism > $tolerance} { lappend optimistic [list {*}$label $direction $name $view $flat [format %.3f $optimism] optimistic] }
        }
    }
    if {!$compared} { fail "[join $label { }] compares no pin" }
    set offenders [concat $flat_only [lsort -decreasing -real -index end-1 $optimistic]]

    set lines {}
    lappend lines [format {%s: %d compared; %d skipped, timed on the view only (a check that flat timing does not make); %d untimed on both sides; worst optimism %+.1f ps at %s; %d fail over %s ps} \
        [join $label { }] $compared [llength $view_only] $untimed [lindex $worst 0] [lindex $worst 1] [llength $offenders] $tolerance]
    if {[llength $view_only]} { lappend lines "    timed on the view only: [first_ten $view_only]" }
    if {[llength $offenders]} {
        lappend lines "    read more slack than flat: [first_ten [lmap row $offenders { offender_name $row }]]"
    }
    return [dict create lines $lines offenders $offenders]
}

proc first_ten {names} {
    set more [expr {[llength $names] - 10}]
    return "[join [lrange $names 0 9] {, }][expr {$more > 0 ? ", and $more more" : ""}]"
}

proc offender_name {row} {
    set optimism [lindex $row end-1]
    if {$optimism eq "none"} { return "[lindex $row 4] (flat only)" }
    return [format {%s %+.1f} [lindex $row 4] $optimism]
}

# Flat slack less the view's over the paths of the tables, by direction: the view's pessimism where
# positive.
proc pessimism_line {direction differences} {
    if {![llength $differences]} { return "    $direction: no path" }
    set sorted [lsort -real $differences]
    return [format {    %s, %d worst: flat less view %+.1f ps at most, %+.1f ps median, %+.1f ps at least (positive is pessimism)} \
        $direction [llength $sorted] [lindex $sorted end] [median $sorted] [lindex $sorted 0]]
}

# The verdict over every run, and optimism.tsv with each pin that fails.
proc verdict {checks} {
    set offenders {}
    set parts {}
    foreach check $checks {
        set found [dict get $check offenders]
        if {![llength $found]} continue
        set first [lindex $found 0]
        lappend parts "[join [lrange $first 0 2] { }] [llength $found], first [offender_name $first]"
        lappend offenders {*}$found
    }
    write_rows $::work/optimism.tsv {corner side mode direction pin view flat optimism reason} $offenders
    if {![llength $offenders]} { return "MODEL-VERDICT PASS" }
    return "MODEL-VERDICT [llength $offenders] pins read more slack on the views than flat by over [setting TOLERANCE] ps: [join $parts {; }] (every one in $::work/optimism.tsv)"
}
