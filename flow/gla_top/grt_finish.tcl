# AFTER GLOBAL ROUTING
# Run s7 left 149 slew misses at sign-off (SS), nearly all on two nets that the repair after global routing
# had not mended, and its own estimate after global routing showed the same:
# - test_mode: the port drives its six loads directly, over up to 350 um round the gate (840 ps at the
#   global-route estimate). The functional constraints hold it at 0, and the repair leaves a constant net.
# - a branch of the scan enable, a BUFx5 driving 70 scan-enable pins over 91 um (389 ps), left by the setup
#   and hold repair that runs after the slew repair.
# On that database a slew repair with test_mode's case analysis lifted mended both (1,414 ps to 59 ps and
# 323 ps to 42 ps, placement estimate) and left only two clock-net pins, which the repair does not touch.
# So the slew repair runs once more here, after the timing repair, with the case analysis lifted, and the
# nets that it changes are legalized and routed again. Run s9b made the same repair in the tree hook,
# which put 137 buffers in ahead of global routing; it is made here only, after the router's own repairs.
# A repair that stops with an error leaves the database as it was and is reported (FLW 1042); the misses
# left are reported (FLW 1041).
set test_mode_port [get_ports test_mode]
estimate_parasitics -global_routing
unset_case_analysis $test_mode_port
set failed [catch { repair_design_helper } message]
set_case_analysis 0 $test_mode_port
if { $failed } {
  utl::warn FLW 1042 "The slew repair after the timing repair stopped: $message"
} else {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
  check_placement -verbose
}
estimate_parasitics -global_routing

set slew_misses [sta::max_slew_violation_count]
if { $slew_misses > 0 } {
  utl::warn FLW 1041 "$slew_misses slew misses left at the global-route estimate"
  report_check_types -max_slew -violators
} else {
  utl::info FLW 1041 "No slew miss left at the global-route estimate"
}

# PORT NET NAMES
# A net that carries a port's name without being on that port is joined to the port in any netlist
# written from the database. Scan stitching left four such nets in run s7 (scan_out[0] to [3], the
# partitions' chain end that the stitching moved behind the top's last flops); stitching now renames
# them, and any that a database built before that has are renamed here.
set renamed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [[ord::get_db_block] findNet [$bterm getName]]
  if { $net ne "NULL" && $net ne [$bterm getNet] } {
    $net rename "port_name_free_[$net getId]"
    incr renamed
  }
}
utl::info FLW 1043 "$renamed nets that carried a port's name without the port renamed"
