# ROUTING STEP
# A detailed_route that stops on an error keeps its state in the session, and a second call there counted every
# marker twice. The edits are therefore saved, and each routing attempt starts in a new session from that database.
if { $::env(ECO_STEP) eq "route" } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(ECO_EDITED).odb $::env(ECO_SOURCE).sdc
  set block [ord::get_db_block]

  # Read back from the database, the wires of clock nets under the tree's double-spacing rules break those rules
  # on M1 and M2, mostly against the rails: the untouched gate database gave 249 markers in the first pass, each
  # on such a net. Nets that keep their wires are routed without their rule, and get it back afterwards.
  set rules [dict create]
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" } {
      dict set rules [$net getName] [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }

  set drc_report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
  set failed [catch { detailed_route -output_drc $drc_report -verbose 1 } message]
  dict for { name rule } $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }

  # The router can stop on a pin of an untouched net that has no access point left beside the wires around it
  # (DRT-1231). That net's wires are destroyed too, and the next attempt routes it again.
  if { $failed } {
    if { ![string match *DRT-1231* $message] } {
      error $message
    }
    set file [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set text [read $file]
    close $file
    foreach { line pin } [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
      set net [[$inst findITerm [string range $pin [expr { $split + 1 }] end]] getNet]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        utl::info FLW 963 "Wires of [$net getName] destroyed for $pin"
      }
    }
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_EDITED).odb
    utl::error FLW 964 "Detailed route stopped on pins without access, route again from $::env(ECO_EDITED).odb"
  }
  if { [file size $drc_report] > 0 } {
    utl::error FLW 965 "Detailed route ends with markers, see 6_eco_route_drc.rpt"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_SOURCE).sdc $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc
  exit
}

# EDIT STEP
# What the threshold swaps could not mend takes new cells: a delay cell at each endpoint still short of hold,
# a repeater halfway along each net still over the slew limit, and a buffer next to each register clock pin
# over the clock slew limit. The cells are legalized with every other cell locked, and only their nets are
# routed again.
source $::env(PROJECT)/flow/eco_load.tcl

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set clock_slew_limit $::env(ECO_CLOCK_SLEW)
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set block [ord::get_db_block]

proc pin_location { pin } {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc microns { location } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { double([lindex $location 0]) / $dbu }] [expr { double([lindex $location 1]) / $dbu }]]
}

proc worst_slack { kind args } {
  set paths [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc corner_slew { pin corner } {
  # The report runs in the scope of with_output_to_variable, so the arguments are put in by value.
  with_output_to_variable text [list report_slews -corner $corner $pin]
  set slew 0
  foreach { match value } [regexp -all -inline {:([-0-9.]+)} $text] {
    set slew [expr { max($slew, $value) }]
  }
  return $slew
}

proc halfway { driver pin } {
  set from [pin_location $driver]
  set to [pin_location $pin]
  return [list [expr { ([lindex $from 0] + [lindex $to 0]) / 2 }] [expr { ([lindex $from 1] + [lindex $to 1]) / 2 }]]
}

proc driver_pin { net } {
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# HOLD ENDPOINTS
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if { [get_property $pin is_port] } {
    continue
  }
  lappend hold_pins [get_full_name $pin]
}
set hold_pins [lsort -unique $hold_pins]

# SLEW AND CLOCK SLEW PINS
set slew_pins {}
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if { $pin ne "" && [get_property $pin direction] eq "input" && ![get_property $pin is_clock] } {
    lappend slew_pins $name
  }
}

# Clock pins are read at the typical corner, where sign-off holds the clock slew limit. The slow corner reads
# higher and chose pins that met the limit.
set clock_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
    continue
  }
  if { [corner_slew $pin TC] > $clock_slew_limit } {
    lappend clock_pins [get_full_name $pin]
  }
}
utl::info FLW 960 "Routing ECO: [llength $hold_pins] hold endpoints, [llength $slew_pins] slew pins, [llength $clock_pins] clock pins"

if { [llength $hold_pins] + [llength $slew_pins] + [llength $clock_pins] == 0 } {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_SOURCE).sdc $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc
  exit
}

# EDITS
remove_fillers
global_route -start_incremental
set touched {}
set new_cells [dict create]
set count 0

# Slew pins get a repeater of their driver's cell halfway from the driver.
foreach name $slew_pins {
  set pin [get_pins $name]
  set driver [driver_pin [get_nets -of_objects $pin]]
  set master [get_property [get_cells -of_objects $driver] ref_name]
  set middle [halfway $driver $pin]
  incr count
  insert_buffer -load_pins $pin -buffer_cell $master -location [microns $middle] \
    -buffer_name eco_repeater_$count -net_name eco_repeater_net_$count
  lappend touched [get_full_name [get_nets -of_objects $driver]] [get_full_name [get_nets -of_objects $pin]]
  dict set new_cells [get_full_name [get_cells -of_objects [driver_pin [get_nets -of_objects $pin]]]] 1
  utl::info FLW 961 "$master repeater before $name"
}

# Clock pins get the same repeater, kept only if hold at FF on the register's inputs and setup on the paths
# that it launches stay above their floors. A refused buffer is taken out and its pin goes back to the old net.
# The check reads placement estimates on every net, and the extraction is read again after it, because the
# new wires have no extracted parasitics and without them the buffer seemed to improve hold.
if { [llength $clock_pins] > 0 } {
  estimate_parasitics -placement
}
foreach name $clock_pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [driver_pin $net]
  set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input && is_clock == 0"]
  set hold_floor [expr { min($hold_margin, [worst_slack min -to $inputs -corner BC]) }]
  set setup_floor [expr { min($setup_margin, [worst_slack max -from $pin]) }]
  set master [get_property [get_cells -of_objects $driver] ref_name]
  set middle [halfway $driver $pin]
  incr count
  insert_buffer -load_pins $pin -buffer_cell $master -location [microns $middle] \
    -buffer_name eco_repeater_$count -net_name eco_repeater_net_$count
  set hold [worst_slack min -to $inputs -corner BC]
  set setup [worst_slack max -from $pin]
  set buffer [sta::sta_to_db_inst [get_cells -of_objects [driver_pin [get_nets -of_objects $pin]]]]
  if { $hold < $hold_floor || $setup < $setup_floor } {
    set load [sta::sta_to_db_pin $pin]
    set buffer_net [$load getNet]
    $load disconnect
    $load connect [sta::sta_to_db_net $net]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    utl::info FLW 966 "$master repeater before $name refused, hold at FF [format %.2f $hold] setup [format %.2f $setup]"
    continue
  }
  lappend touched [get_full_name $net] [get_full_name [get_nets -of_objects $pin]]
  dict set new_cells [$buffer getName] 1
  utl::info FLW 961 "$master repeater before $name, hold at FF [format %.2f $hold] setup [format %.2f $setup]"
}
if { [llength $clock_pins] > 0 } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_PARASITICS).spef
  }
}

# Hold endpoints get the smallest delay cell that mends them without breaking setup.
foreach name $hold_pins {
  set pin [get_pins $name]
  set setup_floor [expr { min($setup_margin, [worst_slack max -to $pin]) }]
  set driver [driver_pin [get_nets -of_objects $pin]]
  incr count
  insert_buffer -load_pins $pin -buffer_cell [lindex $hold_cells 0] -location [microns [pin_location $pin]] \
    -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  # The tool may number the names that it is given, so the new cell is found through the pin.
  set inst [sta::sta_to_db_inst [get_cells -of_objects [driver_pin [get_nets -of_objects $pin]]]]
  dict set new_cells [$inst getName] 1
  set chosen [lindex $hold_cells 0]
  foreach master [lrange $hold_cells 1 end] {
    if { [worst_slack min -to $pin] >= $hold_margin } {
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    if { [worst_slack max -to $pin] < $setup_floor } {
      $inst swapMaster [[ord::get_db] findMaster $chosen]
      break
    }
    set chosen $master
  }
  lappend touched [get_full_name [get_nets -of_objects $driver]] [get_full_name [get_nets -of_objects $pin]]
  utl::info FLW 962 "$chosen [$inst getName] before $name, hold [format %.2f [worst_slack min -to $pin]] setup [format %.2f [worst_slack max -to $pin]]"
}

# LEGALIZATION
# Only the new cells may move, so that every other wire stays as routed.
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

# ROUTING
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# EDITED DATABASE
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_EDITED).odb
