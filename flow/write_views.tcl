source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# BOUNDARY
# The top's own drivers reach the partition pins, so the view carries no driving cell of its own.
set_drive 0 [all_inputs]
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
if { $::env(CORNERS) eq "WC" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
