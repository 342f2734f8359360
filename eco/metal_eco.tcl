# Metal-only ECO of the top: the patch of ECO_PLAN mapped onto the base's own gates and its spare cells, with
# the changed nets routed again from M2 upwards. Runs in the flow's environment on the base's final database,
# copied into this variant's results as 6_0_base.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
source $::env(PROJECT_FLOW)/hallstatt_iso/eco_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_0_base.spef
# The global router must hear every change to the netlist: a net that this script creates while the router
# does not listen gets no guides, and the detailed route leaves it without wires (the 18 output nets of
# the spares used, in the first run on a closed base).
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# NAMES
# Register instances by their name as the plan gives it, without escapes and without the suffix that
# synthesis appends.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
    set name [regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] ""]
    dict set registers $name $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 9401 "ECO: no register $name in the base"
  }
  return [dict get $::registers $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {one other} {
  lassign $one x1 y1
  lassign $other x2 y2
  return [expr {hypot($x1 - $x2, $y1 - $y2) / $::dbu}]
}

# The nets that carry a net's value through buffers, and those that carry its inverse through one inverter.
proc copies {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $found} {
          lappend found $output
        }
      }
    }
  }
  return $found
}
proc inverses {net} {
  set found {}
  foreach copy [copies $net] {
    foreach iterm [$copy getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend found {*}[copies $output]
        }
      }
    }
  }
  return $found
}

# The copy of a value whose driver lies nearest to a place.
proc nearest_copy {nets place} {
  set best NULL
  set best_distance 1e9
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set distance [distance_um [centre [$driver getInst]] $place]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc setup_slack {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {[get_property $pin slack_max] * 1.0}]
}

# PLAN
# One line a register: name, set or clear, and the leaf ('~' before it for the leaf's inverse).
set changes {}
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend changes $line
  }
}
close $plan
if {[llength $changes] == 0} {
  utl::error FLW 9402 "ECO: the plan $::env(ECO_PLAN) holds no change"
}

# Nets touched, whose wires are taken up and routed again.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Each change with its register, its old D net, the leaf's value and inverse nets.
set bits [dict create]
foreach change $changes {
  lassign $change name kind leaf
  set inverted [string match ~* $leaf]
  set leaf [string trimleft $leaf ~]
  set slash [string last / $leaf]
  set leaf_pin [[register [string range $leaf 0 [expr {$slash - 1}]]] findITerm [string range $leaf [expr {$slash + 1}] end]]
  if {$leaf_pin eq "NULL" || [$leaf_pin getNet] eq "NULL"} {
    utl::error FLW 9403 "ECO: the leaf $leaf has no net"
  }
  set value [copies [$leaf_pin getNet]]
  set inverse [inverses [$leaf_pin getNet]]
  if {$inverted} {
    lassign [list $inverse $value] value inverse
  }
  set d [[register $name] findITerm D]
  dict set bits $name [dict create kind $kind d $d old [$d getNet] value $value inverse $inverse \
    slack [setup_slack $d] place [centre [register $name]]]
}

# RESET GATES EXCHANGED
# Two bits of one register that swap their reset values exchange the gates that apply the reset, where each
# bit's D comes from a two-input gate of its data and the reset alone. The gate of the bit that was set now
# takes the other bit's data and sets it, and the other gate clears the first bit.
proc reset_gate {bit} {
  set driver [driver_of [dict get $bit old]]
  if {$driver eq "NULL" || [llength [[dict get $bit old] getITerms]] != 2} {
    return {}
  }
  set inputs {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 2} {
    return {}
  }
  set reset {}
  set data {}
  foreach iterm $inputs {
    if {[$iterm getNet] in [concat [dict get $bit value] [dict get $bit inverse]]} {
      lappend reset $iterm
    } else {
      lappend data $iterm
    }
  }
  if {[llength $reset] != 1} {
    return {}
  }
  return [list [$driver getInst] [lindex $data 0]]
}

set exchanged 0
set report {}
foreach other [dict keys $bits] {
  set partner [dict get $bits $other]
  if {[dict get $partner kind] ne "clear" || ![regexp {^(.*)\[(\d+)\]$} $other -> bus partner_index]} {
    continue
  }
  set clear_gate [reset_gate $partner]
  if {$clear_gate eq {}} {
    continue
  }
  # The nearest bit of the same register that is to be set.
  set name {}
  set best 1000
  foreach candidate [dict keys $bits] {
    set bit [dict get $bits $candidate]
    if {[dict get $bit kind] eq "set" && ![dict exists $bit done] &&
        [regexp {^(.*)\[(\d+)\]$} $candidate -> candidate_bus index] && $candidate_bus eq $bus &&
        abs($index - $partner_index) < $best && [reset_gate $bit] ne {}} {
      set name $candidate
      set best [expr {abs($index - $partner_index)}]
    }
  }
  if {$name eq {}} {
    continue
  }
  set bit [dict get $bits $name]
  lassign [reset_gate $bit] clearing_inst clearing_data
  lassign $clear_gate setting_inst setting_data
  set data_of_set [$clearing_data getNet]
  set data_of_clear [$setting_data getNet]
  # The bit to be set takes the gate that set its partner, and the partner the gate that cleared the bit.
  reconnect $setting_data $data_of_set
  reconnect $clearing_data $data_of_clear
  reconnect [dict get $bit d] [[$setting_inst getFirstOutput] getNet]
  reconnect [dict get $partner d] [[$clearing_inst getFirstOutput] getNet]
  dict set bits $name done 1
  dict set bits $other done 1
  foreach {who inst partner_name} [list $name $setting_inst $other $other $clearing_inst $name] {
    lappend report [format "%-28s exchanged  %-24s with %-22s %6.1f um  base slack %7.1f ps" $who \
      [$inst getName] $partner_name [distance_um [centre $inst] [dict get [dict get $bits $who] place]] \
      [dict get [dict get $bits $who] slack]]
  }
  utl::info FLW 9409 "ECO: reset gates of $name and $other exchanged"
  incr exchanged
}

# SPARES
# The spare gates still tied, by cluster, with their places.
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[a-z]+_\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind] || $kind eq "tie"} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] ne "NULL"} {
    continue
  }
  dict lappend spares $cluster [list $kind $inst]
}
proc take {cluster kind} {
  set entries [dict get $::spares $cluster]
  set index [lsearch -index 0 $entries $kind]
  if {$index < 0} {
    return NULL
  }
  dict set ::spares $cluster [lreplace $entries $index $index]
  return [lindex $entries $index 1]
}
proc has {cluster kinds} {
  set entries [dict get $::spares $cluster]
  foreach kind $kinds {
    set index [lsearch -index 0 $entries $kind]
    if {$index < 0} {
      return 0
    }
    set entries [lreplace $entries $index $index]
  }
  return 1
}
proc cluster_place {cluster} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match ${cluster}_* [$inst getName]]} {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set cluster_places [dict create]
foreach cluster [dict keys $spares] {
  dict set cluster_places $cluster [cluster_place $cluster]
}

# A new net from a spare's output.
set eco_nets 0
proc output_net {inst} {
  incr ::eco_nets
  set net [odb::dbNet_create $::block eco_net_$::eco_nets]
  [$inst getFirstOutput] connect $net
  touch $net
  return $net
}
proc attach {inst pin net} {
  $inst setDoNotTouch 0
  reconnect [$inst findITerm $pin] $net
}

# Ways to make each function from the spare kinds, the one-gate ways first. A set is the old D OR the value,
# a clear the old D AND the value's inverse.
set ways {
  set {{or2} {ao22} {inv nand2}}
  clear {{and2} {inv nor2}}
}

# Bits with the least slack choose first, each the nearest cluster that holds a way.
set spares_used {}
set waiting {}
foreach name [dict keys $bits] {
  if {![dict exists [dict get $bits $name] done]} {
    lappend waiting [list $name [dict get [dict get $bits $name] slack]]
  }
}
foreach entry [lsort -real -index 1 $waiting] {
  set name [lindex $entry 0]
  set bit [dict get $bits $name]
  set place [dict get $bit place]
  set choices {}
  foreach cluster [dict keys $spares] {
    lappend choices [list $cluster [distance_um [dict get $cluster_places $cluster] $place]]
  }
  set chosen {}
  foreach choice [lsort -real -index 1 $choices] {
    lassign $choice cluster distance
    foreach way [dict get $ways [dict get $bit kind]] {
      if {[has $cluster $way]} {
        set chosen [list $cluster $distance $way]
        break
      }
    }
    if {$chosen ne {}} {
      break
    }
  }
  if {$chosen eq {}} {
    utl::error FLW 9404 "ECO: no spare cluster holds a way to $name"
  }
  lassign $chosen cluster distance way
  set cluster_place [dict get $cluster_places $cluster]
  set old [dict get $bit old]
  set value [nearest_copy [dict get $bit value] $cluster_place]
  set inverse [nearest_copy [dict get $bit inverse] $cluster_place]
  set used {}
  switch -- [join $way " "] {
    or2 {
      set gate [take $cluster or2]
      attach $gate A $old
      attach $gate B $value
    }
    ao22 {
      set gate [take $cluster ao22]
      foreach pin {A1 A2} {attach $gate $pin $old}
      foreach pin {B1 B2} {attach $gate $pin $value}
    }
    "inv nand2" {
      set inverter [take $cluster inv]
      set gate [take $cluster nand2]
      if {$inverse eq "NULL"} {
        utl::error FLW 9405 "ECO: no net carries the inverse of the leaf of $name"
      }
      attach $inverter A $old
      attach $gate A [output_net $inverter]
      attach $gate B $inverse
      lappend used $inverter
    }
    and2 {
      set gate [take $cluster and2]
      if {$inverse eq "NULL"} {
        utl::error FLW 9405 "ECO: no net carries the inverse of the leaf of $name"
      }
      attach $gate A $old
      attach $gate B $inverse
    }
    "inv nor2" {
      set inverter [take $cluster inv]
      set gate [take $cluster nor2]
      attach $inverter A $old
      attach $gate A [output_net $inverter]
      attach $gate B $value
      lappend used $inverter
    }
  }
  lappend used $gate
  lappend spares_used {*}$used
  reconnect [dict get $bit d] [output_net $gate]
  lappend report [format "%-28s %-5s on %-32s %6.1f um  base slack %7.1f ps" $name [dict get $bit kind] \
    [join [lmap inst $used {$inst getName}] " "] $distance [dict get $bit slack]]
}

# REPORT
set file [open $::env(ECO_REPORT) w]
puts $file "Metal-only ECO: [llength $changes] register bits changed, $exchanged reset gate pairs exchanged,\
  [dict size $touched] nets to route again"
foreach line $report {
  puts $file $line
}
set left [dict create]
foreach cluster [dict keys $spares] {
  foreach entry [dict get $spares $cluster] {
    dict incr left [lindex $entry 0]
  }
}
puts $file "Spare gates left: [join [lmap kind [lsort [dict keys $left]] {format %s:%d $kind [dict get $left $kind]}] {, }]"
close $file
puts [read [set file [open $::env(ECO_REPORT)]]][close $file]
# The spare cells now in use, one a line, for the floorplan check of the changed top.
set file [open $::env(ECO_USED_SPARES) w]
puts $file "# spare cells used by the metal-only ECO"
foreach inst $spares_used {
  puts $file [$inst getName]
}
close $file

# ROUTE
# The touched nets lose their wires and are routed again incrementally, from M2 upwards, so that M1 and the
# cells stay as the base has them.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
eco_clear_rules $block
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
eco_detailed_route $block $route_args
set markers [eco_route_markers $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
if {$markers} {
  utl::error FLW 9406 "ECO: the incremental route left $markers markers"
}
if {[check_antennas]} {
  utl::error FLW 9407 "ECO: antenna violations after the incremental route, which a metal-only change cannot mend with diodes"
}
if {[eco_unrouted $block]} {
  set bare {}
  foreach net [dict values $touched] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend bare [$net getName]
    }
  }
  utl::error FLW 9408 "ECO: [eco_unrouted $block] nets are left without wires, of the touched ones: [join [lrange $bare 0 19] {, }]"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
