# Spare cell clusters for later metal-only changes. The level's own script chooses the cluster centres and
# calls spare_cluster for each, after global placement and before the scan chains are stitched.

# CLUSTER CONTENTS
# The kit has no 2:1 multiplexer, so AO22 with an inverter stands in for one.
set ::spare_kinds {
  nand2 NAND2x1 3
  nor2 NOR2x1 3
  inv INVx1 2
  and2 AND2x2 1
  or2 OR2x2 1
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  ao22 AO22x1 1
  xor2 XOR2x1 1
  buf BUFx2 1
}
set ::spare_register SDFHx1
set ::spare_tie TIELOx1
# A tie cell drives at most this many inputs.
set ::spare_tie_fanout 12

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 9301 "No cell ${name}_ASAP7_75t_R for the spare clusters"
  }
  return $master
}

proc spare_place {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A cluster named NAME around X Y (database units). Gate inputs and the register's D are tied low and
# outputs stay open. The register takes the free clock and the scan enable, and the stitching that follows
# puts it on a chain.
proc spare_cluster {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [expr {round(0.27 * $dbu)}]
  set column [expr {round(0.7 * $dbu)}]

  # CELLS
  set cells {}
  foreach {kind master count} $::spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [odb::dbInst_create $block [spare_master $master] ${name}_${kind}_$index]
    }
  }
  set register [odb::dbInst_create $block [spare_master $::spare_register] ${name}_register]

  # PLACE
  # Four rows of cells around the centre; detailed placement legalizes them.
  set slot 0
  foreach inst [concat $cells [list $register]] {
    set dx [expr {($slot / 4 - 2) * $column}]
    set dy [expr {($slot % 4 - 2) * $row}]
    spare_place $inst [expr {$x + $dx}] [expr {$y + $dy}]
    incr slot
  }

  # TIES
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  lappend inputs [$register findITerm D]
  set ties 0
  for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
    set tie [odb::dbInst_create $block [spare_master $::spare_tie] ${name}_tie_$ties]
    spare_place $tie [expr {$x + 3 * $column}] [expr {$y + ($ties - 2) * $row}]
    set net [odb::dbNet_create $block ${name}_low_$ties]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr ties
  }

  # REGISTER
  set block_clock [[$block findBTerm clk_core] getNet]
  [$register findITerm CLK] connect $block_clock
  [$register findITerm SE] connect [[$block findBTerm scan_en] getNet]
  return [expr {[llength $cells] + 1 + $ties}]
}

# Centroids of the places {x y} in PARTS strips of equal width from west to east. A strip without places
# gives none.
proc spare_centroids {places parts} {
  if {[llength $places] == 0} {
    utl::error FLW 9303 "No places for the spare clusters"
  }
  set west [tcl::mathfunc::min {*}[lmap place $places {lindex $place 0}]]
  set east [tcl::mathfunc::max {*}[lmap place $places {lindex $place 0}]]
  set width [expr {max(1, $east - $west + 1)}]
  set sums [lrepeat $parts {0 0 0}]
  foreach place $places {
    lassign $place x y
    set part [expr {($x - $west) * $parts / $width}]
    lassign [lindex $sums $part] sum_x sum_y count
    lset sums $part [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  }
  set centroids {}
  foreach sum $sums {
    lassign $sum sum_x sum_y count
    if {$count > 0} {
      lappend centroids [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  return $centroids
}

# The gates and ties become dont_touch so that repair leaves them, once their supplies are connected, since
# global_connect skips a dont_touch cell. The registers stay free, because the tree builder stops on a
# dont_touch register.
proc spare_finish {clusters cells} {
  global_connect
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  utl::info FLW 9302 "Spare cells: $clusters clusters, $cells cells with their ties, $held dont_touch"
}
