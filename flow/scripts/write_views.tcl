read_db $::env(VIEW_DB)

# ABSTRACT
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# CORNER
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
set stage [string index [file tail $::env(VIEW_DB)] 0]
set ::block_view 1
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(VIEW_SDC)

# PARASITICS
set spef [file rootname $::env(VIEW_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 5} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# The model counts clock latency from the pin, so any source latency is left out.
set_clock_latency -source 0 [all_clocks]

# SLEWS AT THE PINS
# The reference slews, at which flow/scripts/view_tables.tcl times the block again before it writes the tables
if {[info exists ::env(VIEW_REFERENCE_SLEWS)]} {
  lassign $::env(VIEW_REFERENCE_SLEWS) data_slew clock_slew
  set_input_transition $data_slew [all_inputs -no_clocks]
  set_input_transition $clock_slew [get_ports clk_core]
}
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] $::env(VIEW_LIB)
