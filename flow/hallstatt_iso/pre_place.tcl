# LOAD BUSES
# Timing-driven global placement repairs slews against the tiles' pin limits while the cells are still
# bunched together, and keeps what it inserts. The load buses get their planned repeaters before the first
# repair, and repeaters.tcl takes any placement buffers off them again, yet with the tiles' 160 ps limit
# the placer's own first repair put 2,858 buffers on 627 nets, most of them load nets, at an overflow of
# 0.63 (+11.9% area), and the placement then diverged (GPL-0305). The load nets are held from repair until
# repeaters.tcl takes them over.
set held 0
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [string match load_* [[$iterm getMTerm] getName]]} {
      $net setDoNotTouch 1
      incr held
      break
    }
  }
}
utl::info FLW 9215 "load nets held from repair in global placement: $held"
