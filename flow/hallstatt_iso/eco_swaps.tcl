# Swap pass of the timing ECO (flow/hallstatt_iso/eco.tcl), in a session of its own: extracts the routed
# database as the physical ECO left it (ECO_DB), repairs setup by threshold-voltage swaps, and writes the
# swaps to ECO_SWAPS, one Tcl list of instance and master a line, so that escaped names keep their escapes. The resizer takes the wires of
# every net at a cell it swaps, so this session's database is thrown away.
# The constraints are read once the routed parasitics are in: the port budgets count from the register
# nearest the mean clock arrival, which the routed clock moves, and the global route's SDC keeps the one
# chosen before routing (u_lane_input_0's, while sign-off chose a result FIFO register at SS in run 35).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# Extraction alone annotates one of the two corners; read back, the parasitics serve both, as in the final
# report.
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
# The resizer tells the global router of every swapped cell, and the router must be set up to hear it.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -verbose
report_worst_slack -max
report_tns

set swaps [open $::env(ECO_SWAPS) w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        utl::error FLW 9141 "The swap pass added instance $name"
    }
    if {[dict get $before $name] ne $master} {
        puts $swaps [list $name $master]
        incr count
    }
}
close $swaps
if {[llength [$block getInsts]] != [dict size $before]} {
    utl::error FLW 9142 "The swap pass removed instances"
}
utl::info FLW 9143 "Threshold-voltage swaps found: $count"
