source [file join [file dirname [info script]] ../scripts/spares.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]

# GRID
set clusters 0
set cells 0
foreach row {0 1 2} {
  foreach column {0 1 2} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / 3.0)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / 3.0)}]
    incr cells [spare_cluster spare_grid_$row$column $x $y]
    incr clusters
  }
}

# MASK AND ADDER TREE
# The logic that feeds the mask's and the adder tree's registers, traced back to the nearest registers or
# ports, is cut into three strips of equal width from west to east, and each gets a cluster at its centroid.
proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

set seen [dict create]
set front {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && [regexp {^u_(annulus_mask|adder_tree)\.} [$inst getName]]} {
    lappend front $inst
  }
}
while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && ![is_register $source] && ![dict exists $seen [$source getName]]} {
          dict set seen [$source getName] [$source getLocation]
          lappend next $source
        }
      }
    }
  }
  set front $next
}
set index 0
foreach centroid [spare_centroids [dict values $seen] 3] {
  incr cells [spare_cluster spare_logic_$index {*}$centroid]
  incr clusters
  incr index
}
spare_finish $clusters $cells

source [file join [file dirname [info script]] scan_chains.tcl]
