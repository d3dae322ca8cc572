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
  # A marker that the router's iterations left stays between the same wires in every attempt from the same
  # database, since the router repeats itself at a fixed thread count. The routed database is saved with the wires
  # of each signal net that a marker names destroyed, and the next attempt routes those nets again among wires
  # that are all in place. Markers on more than 20 nets, or on no signal net, end the step.
  if { [file size $drc_report] > 0 } {
    set file [open $drc_report]
    set text [read $file]
    close $file
    set nets {}
    foreach { match name } [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
        dict set nets $name $net
      }
    }
    if { [dict size $nets] == 0 || [dict size $nets] > 20 } {
      utl::error FLW 965 "Detailed route ends with markers, see 6_eco_route_drc.rpt"
    }
    file copy -force $drc_report $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt
    dict for { name net } $nets {
      odb::dbWire_destroy [$net getWire]
      utl::info FLW 1118 "Wires of $name destroyed for a marker"
    }
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_EDITED).odb
    utl::error FLW 1117 "Detailed route ends with markers on [dict size $nets] nets, route them again from $::env(ECO_EDITED).odb"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_SOURCE).sdc $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc
  exit
}

# EDIT STEP
# What the threshold swaps could not mend takes new or larger cells: a delay cell at each endpoint still short
# of hold, a repeater halfway along each net still over the slew limit, a larger drive for cells on a path still
# short of setup, and a buffer next to each register clock pin over the clock slew limit. The new and resized
# cells are legalized with every other cell locked, and only their nets are routed again.
source $::env(PROJECT)/flow/eco_load.tcl

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set clock_slew_limit $::env(ECO_CLOCK_SLEW)
# Delay cells in the order of their delay at FF (mid-table of the libraries: 14.8 ps for HB1xp67_SL up to 48.7 for
# HB4xp67_R), leaving out the two that a cell with more delay at FF beats at SS (HB1xp67_R: 20.8 ps at FF and
# 39.5 at SS against HB2xp67_SL's 21.5 and 36.2; HB3xp67_R against HB4xp67_L). A hold cell grows along this ladder
# only until hold is met, so that it costs the least setup at SS; the faster flavours also scale less from FF to
# SS (1.72 for HB1xp67_SL, 1.90 for _R, 2.05 for HB4xp67_R), which is what a port path with a narrow window
# needs. On the top's stream inputs, the R-only ladder of earlier runs put an HB1xp67_R (53.8 ps at SS on
# u_input.pin_data[203]) where about 7 ps of hold at FF was missing (runs gla_top_eco_clock).
set hold_cells {
  HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_SL
  HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R
}
set block [ord::get_db_block]

# A pin's own shapes, since the middle of a partition is far from its pins.
proc pin_location { pin } {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if { !$found } {
    utl::error FLW 1056 "No shape for pin [get_full_name $pin]"
  }
  return [list $x $y]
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

# A cell's family, drive strength and threshold flavour from its name (NAND2x1p5_ASAP7_75t_SL: NAND2, 1.5, SL).
proc cell_drive { name } {
  if { [regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?)[a-z]*_(ASAP7_75t_[A-Z]+)$} $name -> base drive vt] } {
    set strength [string map {p .} $drive]
    if { [string index $strength 0] eq "." } {
      set strength "0$strength"
    }
    return [list $base $strength $vt]
  }
  return {}
}

# A refused buffer is taken out and its load goes back to the old net.
proc remove_buffer { inst load net } {
  set iterm [sta::sta_to_db_pin $load]
  set buffer_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $net]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $buffer_net
}

# The path's load of a buffer moves to the buffer's input net for a trial: the endpoint's setup slack with the
# buffer bypassed on that load, or -1e9 where hold at FF through the load falls under the floor, the design's
# worst setup slack under its own, or a slew or capacitance limit breaks that held before (the first trials
# took repeaters off long wires). The load
# goes back afterwards. Its other loads keep the buffer, since they may need its delay for hold.
proc electrical_violations { } {
  return [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
}

proc bypass_trial { inst load_name hold_floor endpoint global_floor violation_floor } {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set load [sta::sta_to_db_pin [get_pins $load_name]]
  if { $input_net eq "NULL" || [$input_net getFirstOutput] eq "NULL" || [$load getNet] ne $output_net } {
    return -1e9
  }
  $load disconnect
  $load connect $input_net
  estimate_parasitics -placement
  set slack [worst_slack max -to $endpoint]
  if { [calibrated_hold_through [get_pins $load_name]] < $hold_floor
       || [worst_slack max] < $global_floor || [electrical_violations] > $violation_floor } {
    set slack -1e9
  }
  # The two nets' estimates stay stale until the next estimate, which each round begins with.
  $load disconnect
  $load connect $output_net
  return $slack
}

# HOLD ENDPOINTS
# Endpoints within the margin, and those within 30 ps more, which the clock repeaters below may bring under it.
set hold_watch 30.0
set hold_pins {}
set watch_pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max [expr { $hold_margin + $hold_watch }] \
  -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if { [get_property $pin is_port] } {
    continue
  }
  lappend watch_pins [get_full_name $pin]
  if { [get_property $path_end slack] < $hold_margin } {
    lappend hold_pins [get_full_name $pin]
  }
}
set hold_pins [lsort -unique $hold_pins]
set watch_pins [lsort -unique $watch_pins]

# Endpoints within 60 ps of the setup margin are calibrated too, so that the setup step below reads them as the
# extraction would: it read placement estimates alone, and on the top's stream inputs those were up to 23 ps
# better than the routed result (runs gla_top_eco_clock).
set setup_watch 60.0
set calibrated_pins $watch_pins
foreach path_end [find_timing_paths -path_delay max -slack_max [expr { $setup_margin + $setup_watch }] \
  -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if { ![get_property $pin is_port] } {
    lappend calibrated_pins [get_full_name $pin]
  }
}
set calibrated_pins [lsort -unique $calibrated_pins]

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
# SETUP
set setup_slack [worst_slack max]
utl::info FLW 960 "Routing ECO: [llength $hold_pins] hold endpoints, [llength $slew_pins] slew pins, [llength $clock_pins] clock pins, worst setup slack [format %.2f $setup_slack]"

if { [llength $hold_pins] + [llength $slew_pins] + [llength $clock_pins] == 0 && $setup_slack >= $setup_margin } {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_SOURCE).sdc $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc
  exit
}

# Sizes of each cell family and flavour that the flow may use, for the slew and setup steps.
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set drive [cell_drive $name]
    set usable [expr { $drive ne "" }]
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set usable 0
      }
    }
    if { $usable } {
      lassign $drive base strength vt
      dict lappend families "$base $vt" [list $strength $name]
    }
  }
}
set registers [dict create]
foreach cell [all_registers] {
  dict set registers [get_full_name $cell] 1
}

# EDITS
remove_fillers
# At the top, the global router sees the gate as the base run's global route does, open on M7 over it
# (flow/grt_blocks.tcl), so that a net rerouted here crosses the gate's column as the base run's did and
# not round the gate on the lower layers. The partitions hold no such block, and the file changes nothing there.
source [file join $::env(PROJECT) flow grt_blocks.tcl]
global_route -start_incremental
set touched {}
set new_cells [dict create]
set count 0

# A net over the slew limit first takes a larger driver of the same family and flavour: the smallest that
# clears every pin of the net, and one size more, since the net is routed again and its other loads move with
# it. In run s12 a repeater before each of six loads of a 59-load select net rerouted the net, and nine
# loads that had met the limit ended 0.3 to 3.7 ps over it at FF (runs gla_top_eco_clock). Pins still over
# take repeaters below.
set slew_nets [dict create]
foreach name $slew_pins {
  dict lappend slew_nets [get_full_name [get_nets -of_objects [get_pins $name]]] $name
}
dict for { net_name pins } $slew_nets {
  set driver [driver_pin [get_nets $net_name]]
  if { $driver eq "" || [get_property $driver is_port] } {
    continue
  }
  set cell_name [get_full_name [get_cells -of_objects $driver]]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set old [[$inst getMaster] getName]
  set drive [cell_drive $old]
  if { [[$inst getMaster] isBlock] || [dict exists $registers $cell_name] || $drive eq "" } {
    continue
  }
  lassign $drive base strength vt
  set larger {}
  if { [dict exists $families "$base $vt"] } {
    foreach candidate [lsort -real -index 0 [dict get $families "$base $vt"]] {
      if { [lindex $candidate 0] > $strength } {
        lappend larger [lindex $candidate 1]
      }
    }
  }
  set chosen ""
  for { set index 0 } { $index < [llength $larger] } { incr index } {
    $inst swapMaster [[ord::get_db] findMaster [lindex $larger $index]]
    set over 0
    foreach name [slew_violators] {
      if { [lsearch -exact $pins $name] >= 0 || [string match "$cell_name/*" $name] } {
        incr over
      }
    }
    if { $over == 0 } {
      set chosen [lindex $larger [expr { min($index + 1, [llength $larger] - 1) }]]
      break
    }
  }
  if { $chosen eq "" } {
    $inst swapMaster [[ord::get_db] findMaster $old]
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $chosen]
  dict set new_cells $cell_name 1
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
      lappend touched [[$iterm getNet] getName]
    }
  }
  utl::info FLW 1061 "$cell_name $old to $chosen for [llength $pins] slew pins of $net_name"
}
set still_over [slew_violators]
set slew_pins [lmap name $slew_pins { if { [lsearch -exact $still_over $name] < 0 } { continue }; set name }]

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

# ESTIMATED PARASITICS, CALIBRATED
# The extraction has no wires for the nets that an inserted cell makes or splits: in the first runs the edit
# session read the stream inputs' setup 47 ps better than sign-off did on the result. From here every net is
# read with placement estimates, which insert_buffer keeps up to date, and each watched endpoint's slack is
# corrected by its difference between extraction and estimate before any cell goes in. On u_input.pin_data[22]
# that difference was 18 ps of setup and 48 ps of hold (probe on the routing ECO database), mostly in the clock.
set spef_slack [dict create]
foreach name $calibrated_pins {
  set pin [get_pins $name]
  dict set spef_slack $name [list [worst_slack min -to $pin] [worst_slack max -to $pin]]
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set slack_offset [dict create]
foreach name $calibrated_pins {
  set pin [get_pins $name]
  lassign [dict get $spef_slack $name] spef_min spef_max
  dict set slack_offset $name [list [expr { $spef_min - [worst_slack min -to $pin] }] [expr { $spef_max - [worst_slack max -to $pin] }]]
}
utl::info FLW 1060 "Calibrated endpoints: [llength $calibrated_pins] ([llength $watch_pins] for hold)"
# An endpoint outside the calibrated set keeps its estimate.
proc slack_offset { kind name } {
  if { ![dict exists $::slack_offset $name] } {
    return 0.0
  }
  lassign [dict get $::slack_offset $name] offset_min offset_max
  return [expr { $kind eq "min" ? $offset_min : $offset_max }]
}
proc calibrated { kind name args } {
  return [expr { [worst_slack $kind -to [get_pins $name] {*}$args] + [slack_offset $kind $name] }]
}
# The worst hold slack through a pin at FF, corrected by the offset of the endpoint where that path ends.
proc calibrated_hold_through { pin } {
  set paths [find_timing_paths -path_delay min -through $pin -corner BC -sort_by_slack -group_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  set path [lindex $paths 0]
  return [expr { [get_property $path slack] + [slack_offset min [get_full_name [get_property $path endpoint]]] }]
}

# Clock pins get the same repeater, kept only if setup on the paths that it launches stays above its floor.
# The hold misses that a later clock brings to the register's inputs are mended by the hold step that follows
# (the first runs refused the repeater for them instead, and left four of five clock pins over the limit).
foreach name $clock_pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [driver_pin $net]
  set setup_floor [expr { min($setup_margin, [worst_slack max -from $pin]) }]
  set master [get_property [get_cells -of_objects $driver] ref_name]
  set middle [halfway $driver $pin]
  incr count
  insert_buffer -load_pins $pin -buffer_cell $master -location [microns $middle] \
    -buffer_name eco_repeater_$count -net_name eco_repeater_net_$count
  set setup [worst_slack max -from $pin]
  set buffer [sta::sta_to_db_inst [get_cells -of_objects [driver_pin [get_nets -of_objects $pin]]]]
  if { $setup < $setup_floor } {
    remove_buffer $buffer $pin $net
    utl::info FLW 966 "$master repeater before $name refused, setup [format %.2f $setup]"
    continue
  }
  lappend touched [get_full_name $net] [get_full_name [get_nets -of_objects $pin]]
  dict set new_cells [$buffer getName] 1
  utl::info FLW 961 "$master repeater before $name, setup [format %.2f $setup]"
}

# Hold endpoints get the smallest delay cells that mend them without breaking setup, up to six of them. A
# cell goes before the endpoint, or, where that takes setup below its floor because the setup path shares the
# endpoint, before the first gate input along the hold path that keeps setup above it. An endpoint with no such
# place keeps its nets.
# A delay cell of the given master before a pin, found through the pin, since the tool may number the names that
# it is given. insert_buffer estimates the nets that it splits; a swapMaster would leave the cell's nets without
# an estimate until the next estimate_parasitics, and the step would read the larger cells' setup too high.
proc place_delay_cell { site master } {
  incr ::count
  insert_buffer -load_pins $site -buffer_cell $master -location [microns [pin_location $site]] \
    -buffer_name eco_hold_$::count -net_name eco_hold_net_$::count
  return [sta::sta_to_db_inst [get_cells -of_objects [driver_pin [get_nets -of_objects $site]]]]
}
set delay_cells [dict create]
foreach name $watch_pins {
  set pin [get_pins $name]
  for { set cells 0 } { $cells < 6 } { incr cells } {
    set hold [calibrated min $name]
    if { $hold >= $hold_margin } {
      break
    }
    set setup_floor [expr { min($setup_margin, [calibrated max $name]) }]
    set sites [list $name]
    foreach path [find_timing_paths -path_delay min -sort_by_slack -to $pin -group_path_count 1] {
      foreach point [lrange [get_property $path points] 1 end-1] {
        set site [get_property $point pin]
        if { [get_property $site direction] eq "input"
             && ![[[[sta::sta_to_db_pin $site] getInst] getMaster] isBlock] } {
          lappend sites [get_full_name $site]
        }
      }
    }

    set inst ""
    foreach site_name $sites {
      set site [get_pins $site_name]
      set net [get_nets -of_objects $site]
      set net_name [get_full_name $net]
      set inst [place_delay_cell $site [lindex $hold_cells 0]]
      if { [calibrated max $name] >= $setup_floor && [calibrated min $name] > $hold } {
        break
      }
      remove_buffer $inst $site $net
      set inst ""
    }
    if { $inst eq "" } {
      utl::info FLW 1054 "No delay cell for $name: setup falls under its floor [format %.2f $setup_floor] at each of [llength $sites] places, hold [format %.2f $hold]"
      break
    }
    # Up the ladder: each larger cell replaces the last, until hold is met or setup would fall under its floor.
    set chosen [lindex $hold_cells 0]
    foreach master [lrange $hold_cells 1 end] {
      if { [calibrated min $name] >= $hold_margin } {
        break
      }
      remove_buffer $inst $site $net
      set inst [place_delay_cell $site $master]
      if { [calibrated max $name] < $setup_floor } {
        remove_buffer $inst $site $net
        set inst [place_delay_cell $site $chosen]
        break
      }
      set chosen $master
    }
    dict set new_cells [$inst getName] 1
    lappend touched $net_name [get_full_name [get_nets -of_objects $site]]
    dict lappend delay_cells $name [list [$inst getName] $setup_floor]
    utl::info FLW 962 "$chosen [$inst getName] before $site_name, hold at $name [format %.2f [calibrated min $name]] setup [format %.2f [calibrated max $name]]"
  }
}

# Setup: while the worst path is short of the margin, each cell on it that is neither a register nor a block
# tries every larger drive of its family and flavour (the flow's don't-use list applies), each buffer or delay
# cell on it tries handing the path's load to its own input net, and the one trial that raises the design's
# worst setup slack most is kept, so long as hold at FF through the cell (or the load) stays above its floor. The loop ends when the margin is met or no
# trial raises the worst slack. The bypass serves where a clock moved since hold repair: after the clock ECO the
# out_ready path to the output stage's control registers, whose leaf came 186 ps earlier at SS, still ran
# through six hold buffers (200 ps) and read -158.9 ps in the clock ECO's final report. The slew repeaters
# are not sized. The step comes after every inserted cell: an insert_buffer after its edits stopped on an
# inconsistent parasitics state (EST-0104).
set refused [dict create]
set dead_buffers {}
# Each round takes the endpoint with the worst calibrated slack short of the margin that is not yet stuck; a
# move must raise that endpoint's slack and keep the design's worst. Run s12 spent all of its 60 rounds (52
# bypasses, 4 refused resizes, 4 stuck scan inputs) with stream inputs still short, so the rounds are now 200. An endpoint where no move helps is left as stuck, and the
# next one is taken (on the first clock ECO result the step stopped on a path it could not mend while the
# output stage's control registers behind it still had hold buffers to spare).
set stuck [dict create]
for { set round 1 } { $round <= 200 } { incr round } {
  estimate_parasitics -placement
  set global_before [worst_slack max]
  set violations_before [electrical_violations]
  # The endpoint with the worst calibrated slack; moves are judged on its estimate, whose offset is constant.
  set path ""
  set path_slack 1e9
  foreach candidate_path [find_timing_paths -path_delay max -sort_by_slack \
    -slack_max [expr { $setup_margin + $setup_watch }] -group_path_count 1000 -endpoint_path_count 1] {
    set candidate_name [get_full_name [get_property $candidate_path endpoint]]
    set value [expr { [get_property $candidate_path slack] + [slack_offset max $candidate_name] }]
    if { ![dict exists $stuck $candidate_name] && $value < $setup_margin && $value < $path_slack } {
      set path $candidate_path
      set path_slack $value
    }
  }
  if { $path eq "" } {
    break
  }
  set endpoint [get_property $path endpoint]
  set endpoint_name [get_full_name $endpoint]
  set before [get_property $path slack]
  set offset [slack_offset max $endpoint_name]
  # The path's points go stale at the first trial, so its pins are read first.
  set path_pins {}
  foreach point [get_property $path points] {
    # A port on the path (an input's start) has no cell to size or remove.
    if { ![get_property [get_property $point pin] is_port] } {
      lappend path_pins [get_full_name [get_property $point pin]]
    }
  }
  set best_slack $before
  set best {}
  # Bypasses first: they are read with fresh estimates, and where a clock has moved since hold repair the path's
  # hold buffers are the cheapest setup to win back. Resizes are tried only on a round without a bypass.
  foreach pass {bypass resize} {
    if { $pass eq "resize" } {
      if { $best ne "" } {
        break
      }
      estimate_parasitics -placement
    }
    for { set index 0 } { $index < [llength $path_pins] } { incr index } {
      set pin_name [lindex $path_pins $index]
      set pin [get_pins $pin_name]
      if { [get_property $pin direction] ne "output" || [get_property $pin is_port] } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set inst [sta::sta_to_db_inst $cell]
      set old [[$inst getMaster] getName]
      set drive [cell_drive $old]
      if { [[$inst getMaster] isBlock] || [dict exists $registers $cell_name] || $drive eq "" } {
        continue
      }
      lassign $drive base strength vt
      set load_name [lindex $path_pins [expr { $index + 1 }]]
      if { $pass eq "bypass" } {
        if { [regexp {^(BUF|HB)} $old] && ![dict exists $new_cells $cell_name] && $load_name ne "" } {
          set load_floor [expr { min($hold_margin, [calibrated_hold_through [get_pins $load_name]]) }]
          set slack [bypass_trial $inst $load_name $load_floor $endpoint [expr { $global_before - 0.1 }] $violations_before]
          if { $slack > $best_slack + 0.1 } {
            set best_slack $slack
            set best [list $cell_name $old bypass $load_name]
          }
        }
        continue
      }
      set hold_floor [expr { min($hold_margin, [calibrated_hold_through $pin]) }]
      set larger [expr { [dict exists $families "$base $vt"] ? [dict get $families "$base $vt"] : {} }]
      foreach candidate [lsort -real -index 0 $larger] {
        lassign $candidate candidate_strength candidate_name
        if { $candidate_strength <= $strength || [dict exists $refused "$cell_name $candidate_name"] } {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $candidate_name]
        set slack [worst_slack max -to $endpoint]
        if { $slack > $best_slack + 0.1 && [calibrated_hold_through $pin] >= $hold_floor } {
          set best_slack $slack
          set best [list $cell_name $old $candidate_name]
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $old]
    }
  }
  if { $best eq "" } {
    dict set stuck $endpoint_name 1
    utl::info FLW 1051 "$endpoint_name stays at [format %.2f [expr { $before + $offset }]]: no bypass or larger drive on its worst path raises it"
    continue
  }
  lassign $best cell_name old chosen load_name
  set inst [$block findInst $cell_name]
  if { $chosen eq "bypass" } {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set load [sta::sta_to_db_pin [get_pins $load_name]]
    $load disconnect
    $load connect $input_net
    lappend touched [$input_net getName] [$output_net getName]
    set left 0
    foreach iterm [$output_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr left
      }
    }
    # A buffer left without loads goes, after the last inserted cell: destroying it here made the next
    # insert_buffer stop on an inconsistent parasitics state (EST-0104).
    set note ""
    if { $left == 0 } {
      lappend dead_buffers $cell_name
      set note " (removed)"
    }
    estimate_parasitics -placement
    utl::info FLW 1057 "$load_name bypasses $cell_name $old$note, setup at $endpoint_name [format %.2f [expr { $before + $offset }]] to [format %.2f [expr { $best_slack + $offset }]]"
    continue
  }
  # A resized cell's nets lose their estimate until the next estimate_parasitics, so the trials read high: the
  # move stands only if the design's worst slack, estimated again, has risen.
  $inst swapMaster [[ord::get_db] findMaster $chosen]
  estimate_parasitics -placement
  set after [worst_slack max -to $endpoint]
  if { $after <= $before + 0.1 || [worst_slack max] < $global_before - 0.1 || [electrical_violations] > $violations_before } {
    $inst swapMaster [[ord::get_db] findMaster $old]
    estimate_parasitics -placement
    dict set refused "$cell_name $chosen" 1
    utl::info FLW 1058 "$cell_name $old to $chosen refused: setup at $endpoint_name [format %.2f [expr { $after + $offset }]] estimated again, against [format %.2f [expr { $before + $offset }]]"
    continue
  }
  set best_slack $after
  dict set new_cells $cell_name 1
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
      lappend touched [[$iterm getNet] getName]
    }
  }
  utl::info FLW 1050 "$cell_name $old to $chosen, setup at $endpoint_name [format %.2f [expr { $before + $offset }]] to [format %.2f [expr { $best_slack + $offset }]]"
}

# DELAY CELLS READ AGAIN
# The hold step read each delay cell's setup as it went in, but the cells, bypasses and resizes after it move
# the same paths: in run s12 the step read +9.2 ps of setup at u_input.pin_data[203] after its cell, and the
# placement estimate of the finished database read -10.6 ps (sign-off -33.7). Each endpoint with delay cells
# is read again, calibrated; while its setup is under the floor that its first cell was chosen against, its
# last cell steps one size down the ladder, and a cell at the ladder's foot is taken out, its loads going back
# to its input net. Setup is kept before hold here, as in the hold step.
proc unbuffer { inst } {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
estimate_parasitics -placement
set stepped 0
set taken_out 0
dict for { name cells } $delay_cells {
  set floor [lindex [lindex $cells 0] 1]
  set names [lmap cell $cells { lindex $cell 0 }]
  while { [llength $names] > 0 && [calibrated max $name] < $floor } {
    set inst [$block findInst [lindex $names end]]
    set master [[$inst getMaster] getName]
    set step [lsearch -exact $hold_cells $master]
    if { $step > 0 } {
      $inst swapMaster [[ord::get_db] findMaster [lindex $hold_cells [expr { $step - 1 }]]]
      incr stepped
    } else {
      unbuffer $inst
      dict unset new_cells [lindex $names end]
      set names [lrange $names 0 end-1]
      incr taken_out
    }
    estimate_parasitics -placement
  }
  utl::info FLW 1062 "$name: [llength $names] delay cells, setup [format %.2f [calibrated max $name]] (floor [format %.2f $floor], offset [format %.2f [slack_offset max $name]]), hold [format %.2f [calibrated min $name]] (offset [format %.2f [slack_offset min $name]])"
}
utl::info FLW 1063 "Delay cells read again: [dict size $delay_cells] endpoints, $stepped steps down the ladder, $taken_out cells taken out"

# LEGALIZATION
# Buffers that the setup step left without loads go first.
# A buffer whose only loads were such buffers goes with them, up the chain.
proc destroy_dead_buffer { inst } {
  while { $inst ne "NULL" } {
    set output_net [[$inst findITerm Y] getNet]
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if { $output_net ne "NULL" } {
      odb::dbNet_destroy $output_net
    }
    set inst "NULL"
    if { $input_net eq "NULL" || [llength [$input_net getBTerms]] > 0 } {
      break
    }
    set loads 0
    foreach iterm [$input_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    set driver [$input_net getFirstOutput]
    if { $loads == 0 && $driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      set inst [$driver getInst]
      utl::info FLW 1059 "[$inst getName] removed, its loads having gone"
    }
  }
}
foreach name $dead_buffers {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    destroy_dead_buffer $inst
  }
}
# Only the new cells move, and only the touched nets are routed again.
legalize_and_route $new_cells $touched

# EDITED DATABASE
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_EDITED).odb
