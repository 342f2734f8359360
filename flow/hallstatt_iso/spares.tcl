source [file join [file dirname [info script]] ../scripts/spares.tcl]
source $::env(TOP_FLOORPLAN)/floorplan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BAND CLUSTERS
# The top's logic lies in the spine and the north strip, so the clusters lie on each band's mid-line, evenly
# along the logic's extent. Each serves the cells within 25 um; centres are spaced for 22 um, which leaves
# room for legalization.
set reach 22.0
set clusters 0
set cells 0
foreach name {spine strip} band [lrange $cell_bands 0 1] {
  lassign $band low high
  set low_y [expr {round($low * $dbu)}]
  set high_y [expr {round($high * $dbu)}]
  set west {}
  set east {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $low_y && $y < $high_y} {
      lappend west $x
      lappend east [expr {$x + [$master getWidth]}]
    }
  }
  set west [tcl::mathfunc::min {*}$west]
  set east [tcl::mathfunc::max {*}$east]
  set half [expr {($high - $low) / 2.0}]
  set step [expr {2.0 * sqrt($reach * $reach - $half * $half) * $dbu}]
  set count [expr {int(ceil(($east - $west) / $step))}]
  set y [expr {($low_y + $high_y) / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {round($west + ($index + 0.5) * ($east - $west) / $count)}]
    incr cells [spare_cluster spare_${name}_$index $x $y]
    incr clusters
  }
}

# CONFIGURATION CLUSTERS
# Two more clusters serve the configuration registers, one at the centroid of those in each half of their
# extent from west to east, so that a change there finds two clusters within reach.
set places {}
foreach inst [$block getInsts] {
  if {[string match u_config.* [$inst getName]] && [[$inst getMaster] findMTerm SE] ne "NULL"} {
    lappend places [$inst getLocation]
  }
}
set index 0
foreach centroid [spare_centroids $places 2] {
  incr cells [spare_cluster spare_config_$index {*}$centroid]
  incr clusters
  incr index
}
spare_finish $clusters $cells

source [file join [file dirname [info script]] ../scripts/scan_stitch.tcl]
