source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED DATABASE
load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE).sdc
if { [env_var_exists_and_non_empty PRE_FINAL_REPORT_TCL] } {
  source $::env(PRE_FINAL_REPORT_TCL)
}

# PARASITICS AND CONSTRAINTS
# The stage's SDC holds port delays from the clock arrivals of the tree step, so the project's SDC is read
# again once the routed clock is propagated and extracted. Read earlier, its port references were chosen
# from arrivals without wires, and a port path read 10.9 ps better here than at sign-off.
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_PARASITICS).spef
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# An ECO edit's end: the new and resized cells (a dict keyed by name) are legalized with every other cell locked,
# so that every other wire stays as routed; the touched nets (a list of names) lose their wires, and the
# incremental global route that the edit began routes them.
proc legalize_and_route { new_cells touched } {
  set block [ord::get_db_block]
  set released {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend released $inst
    }
  }
  detailed_placement
  foreach inst $released {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
