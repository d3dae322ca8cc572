source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_SOURCE).odb $::env(VIEW_SOURCE).sdc

# PARASITICS
# The routed block has its own extraction. A placed block gives an estimate, for an early start of the top.
if { [file exists $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef] } {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
} else {
  utl::warn FLW 980 "No SPEF beside $::env(VIEW_SOURCE).odb, so the views use placement estimates"
  estimate_parasitics -placement
}

# BOUNDARY
# The top's own drivers reach the partition pins, so the view carries no driving cell of its own.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# CLOCK
# A placed partition has no tree yet, and a propagated clock would put the unbuilt net's delay into
# the view as its clock tree path, so its view keeps the clock ideal.
if { $::env(VIEW_SOURCE) ne "3_place" } {
  set_propagated_clock [all_clocks]
}

# VIEWS
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNERS) $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
if { $::env(CORNERS) eq "WC" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
