# Setup slack at SS into each register that the metal-only ECO changed, on the ECO's extracted parasitics,
# by path group: from the reset pipeline, from the lanes' decoded writes and from the pending set.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set block [ord::get_db_block]

set groups {
  reset u_reset_pipe.*
  writes u_lane_input_*
  pending u_config.pending_*
}

set file [open $::env(ECO_SLACK) w]
puts $file [format "%-28s %10s %10s %10s" register reset writes pending]
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  set name [lindex $line 0]
  set register NULL
  foreach inst [$block getInsts] {
    if {[regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] ""] eq $name} {
      set register $inst
      break
    }
  }
  if {$register eq "NULL"} {
    utl::error FLW 9421 "ECO slack: no register $name"
  }
  set pin [get_pins "[$register getName]/D"]
  set row [format "%-28s" $name]
  foreach {group pattern} $groups {
    set paths [find_timing_paths -corner slow -path_delay max -to $pin -from [get_cells -quiet $pattern]]
    append row [format " %10s" [expr {[llength $paths] ? [format "%.1f" [get_property [lindex $paths 0] slack]] : "-"}]]
  }
  puts $file $row
}
close $plan
close $file
puts [read [set file [open $::env(ECO_SLACK)]]][close $file]
