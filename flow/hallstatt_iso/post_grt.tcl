# REPAIR ON THE PLANNED ROUTES
# The stage's own repair is skipped (SKIP_INCREMENTAL_REPAIR) and runs here, after the outer tiles' clock
# nets and the load buses' parts have their planned M7 route. They are planned again after every
# incremental route, because the router takes a net back onto its detour once placement moves one of its
# pins.
source [file join [file dirname [info script]] planned_segments.tcl]
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
source [file join [file dirname [info script]] planned_segments.tcl]
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
source [file join [file dirname [info script]] planned_segments.tcl]

# ELECTRICAL REPAIR AFTER TIMING REPAIR
# The global route stage repairs slew and load before it repairs timing, and the hold buffers and resizing
# of the timing repair then go unchecked: run 16 left the stage with 25 slew misses at SS on its own
# parasitics, and had 88 once routed. The design is repaired once more on the final global routes, with the
# same margins, and the moved nets are routed again.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
source [file join [file dirname [info script]] planned_segments.tcl]
global_connect
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
