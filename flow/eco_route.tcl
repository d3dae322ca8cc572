source $::env(PROJECT)/flow/eco_load.tcl

# What the threshold swaps could not mend takes new cells: a delay cell at each endpoint still short of hold,
# a repeater halfway along each net still over the slew limit, and a buffer next to each register clock pin
# over the clock slew limit. The cells are legalized with every other cell locked, and only their nets and
# the nets of moved cells are routed again.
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

proc pin_slack { pin kind } {
  set paths [find_timing_paths -path_delay $kind -to $pin -group_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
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
# The clock slew limit is the typical corner's, held here at the slow corner, which reads higher.
set slew_pins {}
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if { $pin ne "" && [get_property $pin direction] eq "input" && ![get_property $pin is_clock] } {
    lappend slew_pins $name
  }
}
set clock_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
    continue
  }
  if { [get_property $pin slew_max] > $clock_slew_limit } {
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

# Slew and clock slew pins get a repeater of their driver's cell halfway from the driver.
foreach name [concat $slew_pins $clock_pins] {
  set pin [get_pins $name]
  set driver [driver_pin [get_nets -of_objects $pin]]
  set master [get_property [get_cells -of_objects $driver] ref_name]
  set from [pin_location $driver]
  set to [pin_location $pin]
  set middle [list [expr { ([lindex $from 0] + [lindex $to 0]) / 2 }] [expr { ([lindex $from 1] + [lindex $to 1]) / 2 }]]
  incr count
  insert_buffer -load_pins $pin -buffer_cell $master -location [microns $middle] \
    -buffer_name eco_repeater_$count -net_name eco_repeater_net_$count
  lappend touched [get_full_name [get_nets -of_objects $driver]] [get_full_name [get_nets -of_objects $pin]]
  dict set new_cells [get_full_name [get_cells -of_objects [driver_pin [get_nets -of_objects $pin]]]] 1
  utl::info FLW 961 "$master repeater before $name"
}

# Hold endpoints get the smallest delay cell that mends them without breaking setup.
foreach name $hold_pins {
  set pin [get_pins $name]
  set setup_floor [expr { min($setup_margin, [pin_slack $pin max]) }]
  set driver [driver_pin [get_nets -of_objects $pin]]
  incr count
  insert_buffer -load_pins $pin -buffer_cell [lindex $hold_cells 0] -location [microns [pin_location $pin]] \
    -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  # The tool may number the names that it is given, so the new cell is found through the pin.
  set inst [sta::sta_to_db_inst [get_cells -of_objects [driver_pin [get_nets -of_objects $pin]]]]
  dict set new_cells [$inst getName] 1
  set chosen [lindex $hold_cells 0]
  foreach master [lrange $hold_cells 1 end] {
    if { [pin_slack $pin min] >= $hold_margin } {
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    if { [pin_slack $pin max] < $setup_floor } {
      $inst swapMaster [[ord::get_db] findMaster $chosen]
      break
    }
    set chosen $master
  }
  lappend touched [get_full_name [get_nets -of_objects $driver]] [get_full_name [get_nets -of_objects $pin]]
  utl::info FLW 962 "$chosen [$inst getName] before $name, hold [format %.2f [pin_slack $pin min]] setup [format %.2f [pin_slack $pin max]]"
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

# The router can stop on a pin of an untouched net that has no access point left beside the wires
# around it (DRT-1231). That net's wires are destroyed too and the routing is run again.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1 } message] } {
    break
  }
  if { ![string match *DRT-1231* $message] || $attempt == 5 } {
    error $message
  }
  set file [open $log_file]
  set text [read $file]
  close $file
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
    set net [[$inst findITerm [string range $pin [expr { $split + 1 }] end]] getNet]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      utl::info FLW 963 "Wires of [$net getName] destroyed for $pin"
    }
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_SOURCE).sdc $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc
