# Run after write_views.tcl on the same database and corner, in a session of its own. It times every check
# and clock-to-output arc over the slews of the stated range and writes them to VIEW_TABLES, from which
# flow/scripts/view_tables.py writes the Liberty view again.
read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# A load set on a port after the first arrivals does not reach the timer's reduced parasitics, so they are
# read again after each set_load.
set stage [string index [file tail $::env(VIEW_DB)] 0]
set spef [file rootname $::env(VIEW_DB)].spef
proc parasitics {} {
  if {[file exists $::spef]} {
    read_spef $::spef
  } elseif {$::stage >= 5} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
}
parasitics

# CONSTRAINTS
# As write_timing_model times the block: every input at time 0 on the clock's edge, the clock at its pin
# with no source latency, every output at time 0, scan_en over the flow's cycles.
create_clock -name clk_core -period 892 [get_ports clk_core]
if {$stage >= 4} {
  set_propagated_clock [get_clocks clk_core]
}
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]
sta::set_analysis_type_cmd on_chip_variation
set data [all_inputs -no_clocks]
set outputs [all_outputs]
set clock [get_ports clk_core]
# An input that reaches an output in the same cycle (rst_n to the three readys at the top) would give its
# port's slack from that path at some slews, and the output its early arrival from the input. The checks are
# therefore timed with the outputs unconstrained, and the clock-to-output arcs with the inputs unconstrained.
set_input_delay 0 -clock clk_core $data

set data_slews $::env(VIEW_DATA_SLEWS)
set clock_slews $::env(VIEW_CLOCK_SLEWS)
lassign $::env(VIEW_REFERENCE_SLEWS) reference_data reference_clock

# The loads of write_timing_model's own tables: those of its load templates, and those that a table on such
# a template gives itself, as the arcs of a port driven by a cell whose Liberty reaches further do (INVx6 at
# tower_ready, to 368.64 fF).
set file [open $::env(VIEW_LIB)]
set written [read $file]
close $file
set loads {}
set load_templates {}
foreach {- name indices} [regexp -all -inline \
    {lu_table_template\((\w+)\)\s*\{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} $written] {
  lappend load_templates $name
  lappend loads {*}[lmap load [split $indices ,] { string trim $load }]
}
foreach {- name indices} [regexp -all -inline {\((\w+)\)\s*\{\s*index_1\("([^"]+)"\)} $written] {
  if {$name in $load_templates} {
    lappend loads {*}[lmap load [split $indices ,] { string trim $load }]
  }
}
set loads [lsort -real -unique $loads]
if {![llength $loads]} { error "$::env(VIEW_LIB) has no load table template" }

proc derates {on} {
  if {$on} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
  } else {
    unset_timing_derate
  }
}

proc slews {data_slew clock_slew} {
  set_input_transition $data_slew $::data
  set_input_transition $clock_slew $::clock
}

set rows {}
proc row {args} {
  lappend ::rows [join $args \t]
}

# CHECK MARGINS
# A check's margin as write_timing_model takes it: data arrival less clock latency plus setup time, hold the
# other way round, at the worst register of the input. find_timing_paths gives it at the reference slews,
# and a port's slack gives it at every other pair, as long as the same kind of check stays the worst.
# The offset between the two is taken once, and tested again at the range's far corner.
proc path_margins {} {
  set found {}
  foreach port $::data {
    foreach edge {rise fall} {
      foreach side {max min} {
        foreach path [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 100 -endpoint_path_count 1] {
          if {![$path is_check]} continue
          set arrival [$path data_arrival_time]
          set latency [$path target_clk_delay]
          set margin [expr {$side eq "max" ? $arrival - $latency + [$path margin] : $latency - $arrival + [$path margin]}]
          dict set found [get_full_name $port] $edge $side [expr {$margin * 1e12}]
          break
        }
      }
    }
  }
  return $found
}

proc slack_of {port edge side} {
  set slack [get_property $port slack_${side}_$edge]
  if {![string is double -strict $slack] || abs($slack) > 1e20} { return "" }
  return $slack
}

proc offsets {margins} {
  set found {}
  dict for {port edges} $margins {
    dict for {edge sides} $edges {
      dict for {side margin} $sides {
        set slack [slack_of [get_ports $port] $edge $side]
        if {$slack eq ""} { error "$port: a $side check for a $edge edge but no slack" }
        dict set found $port $edge $side [expr {$margin + $slack}]
      }
    }
  }
  return $found
}

proc slack_margins {offsets} {
  set found {}
  dict for {port edges} $offsets {
    dict for {edge sides} $edges {
      dict for {side offset} $sides {
        dict set found $port $edge $side [expr {$offset - [slack_of [get_ports $port] $edge $side]}]
      }
    }
  }
  return $found
}

proc compare {expected found what} {
  set worst 0.0
  dict for {port edges} $expected {
    dict for {edge sides} $edges {
      dict for {side margin} $sides {
        set worst [expr {max($worst, abs($margin - [dict get $found $port $edge $side]))}]
      }
    }
  }
  if {$worst > 0.01} { error "$what differ by up to $worst ps" }
}

# OUTPUT ARRIVALS
proc arrivals {} {
  set found {}
  foreach port $::outputs {
    foreach edge {rise fall} {
      foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -${edge}_to $port] 0]
        if {$path eq "" || [$path is_unconstrained]} continue
        dict set found [get_full_name $port] $edge $side [expr {[$path data_arrival_time] * 1e12}]
        row slew [get_full_name $port] $edge $side $::timing $::clock_slew $::load [get_property $port slew_${side}_$edge]
      }
    }
  }
  return $found
}

# PIN CAPACITANCE
# The view lumps the block's wire behind an input at its pin, where the chip's own wire and driver see it
# unshielded. Early paths see the pin with the loads' gates alone, late paths with the wire as well.
set scene [sta::cmd_scene]
foreach port [concat $data [list $clock]] {
  set net [get_nets [get_full_name $port]]
  if {$net eq ""} { error "no net at [get_full_name $port]" }
  row capacitance [get_full_name $port] rise min plain 0 0 [expr {[$net pin_capacitance $scene min] * 1e15}]
  row capacitance [get_full_name $port] rise max plain 0 0 [expr {[$net capacitance $scene max] * 1e15}]
}

# REFERENCE
# At write_views.tcl's slews and without derates, the margins must be the written ones. The arcs are not
# compared: write_timing_model leaves out the wire inside the block between an output's driver and its pin,
# up to 13 ps at 1.44 fF on the tile and more at higher loads, where these arrivals hold the load at the pin.
derates 0
slews $reference_data $reference_clock
set reference [path_margins]
set offset [offsets $reference]
dict for {port edges} $reference {
  dict for {edge sides} $edges {
    dict for {side margin} $sides {
      row check $port $edge $side reference $reference_data $reference_clock $margin
    }
  }
}

# DERATED CHECKS
# The level above derates a view's arcs but not its checks, so the checks carry the block's own 5%.
derates 1
slews [lindex $data_slews end] [lindex $clock_slews end]
compare [path_margins] [slack_margins $offset] "path and slack margins at the range's far corner"
foreach data_slew $data_slews {
  foreach clock_slew $clock_slews {
    slews $data_slew $clock_slew
    dict for {port edges} [slack_margins $offset] {
      dict for {edge sides} $edges {
        dict for {side margin} $sides {
          row check $port $edge $side derated $data_slew $clock_slew $margin
        }
      }
    }
  }
}

# ARCS
# Clock to output without derates, late and early, over the clock's slew and the load. Each input that
# reaches an output in the same cycle (rst_n to the readys, scan_en to the scan outputs at the top) gets
# its arc to that output the same way, over the input's slew and the load, with the input at time 0 and the
# other inputs unconstrained. A port's slew is the worst of every arc that drives it.
set_output_delay 0 -clock clk_core $outputs
derates 0
slews $reference_data $reference_clock
set through {}
foreach port $data {
  foreach path [find_timing_paths -path_delay max -from $port -to $outputs -group_path_count [llength $outputs] -endpoint_path_count 1] {
    if {[$path is_unconstrained]} continue
    lappend through [list $port [get_ports [get_full_name [$path pin]]]]
  }
}
unset_input_delay $data

proc through_arrivals {input output} {
  set found {}
  foreach edge {rise fall} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -from $input -${edge}_to $output] 0]
      if {$path eq "" || [$path is_unconstrained]} { error "no $side path from [get_full_name $input] to a $edge at [get_full_name $output]" }
      dict set found $edge $side [list [expr {[$path data_arrival_time] * 1e12}] [get_property $output slew_${side}_$edge]]
    }
  }
  return $found
}

set timing plain
foreach load $loads {
  set_load $load $outputs
  parasitics
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock
    dict for {port edges} [arrivals] {
      dict for {edge sides} $edges {
        dict for {side arrival} $sides {
          row arc $port $edge $side plain $clock_slew $load $arrival
        }
      }
    }
  }
  set_input_transition $reference_clock $clock
  foreach pair $through {
    lassign $pair input output
    set name [get_full_name $input]>[get_full_name $output]
    set_input_delay 0 -clock clk_core $input
    foreach data_slew $data_slews {
      set_input_transition $data_slew $input
      dict for {edge sides} [through_arrivals $input $output] {
        dict for {side values} $sides {
          lassign $values arrival slew
          row through $name $edge $side plain $data_slew $load $arrival
          row through_slew $name $edge $side plain $data_slew $load $slew
        }
      }
    }
    set_input_transition $reference_data $input
    unset_input_delay $input
  }
}
set_load 0 $outputs
parasitics

# INSERTION
# The block's own clock latency from its pin, hardened blocks' internal latency included, early at the
# fastest edge of the range and late at the slowest.
set_input_transition -min [lindex $clock_slews 0] $clock
set_input_transition -max [lindex $clock_slews end] $clock
with_output_to_variable report { report_clock_latency -include_internal_latency -digits 5 }
set edge ""
set insertion 0
foreach line [split $report \n] {
  if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> edge]} continue
  if {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> early late]} {
    row insertion clk_core $edge min plain [lindex $clock_slews 0] 0 $early
    row insertion clk_core $edge max plain [lindex $clock_slews end] 0 $late
    set edge ""
    incr insertion
  }
}
if {$insertion != 2} {
  error "report_clock_latency gave no rise and fall latency:\n$report"
}

set file [open $::env(VIEW_TABLES) w]
puts $file [join {kind port edge side timing index_1 index_2 value} \t]
puts $file [join $rows \n]
close $file
puts "VIEW-TABLES [llength $rows] rows in $::env(VIEW_TABLES)"
