# PARTITION PIN REPEATERS (flow variant eco_route at the top, after the port window trim)
# A partition's timing view holds a scalar constraint at each input pin and no slew limit, so sign-off at the
# top judges neither the slew that the top's wire brings to a partition pin nor what that slew costs the
# partition's first cell, which its own sign-off timed behind a BUFx4 (set_driving_cell in its SDC). Flat
# timing sees both: on run s17's data, scan_in[1] reached lane 0's pin with 296 ps of slew at SS across 279 um
# of the top's wire from one BUFx16f, and the lane's first hold buffer then took 180 ps, the flat design's worst
# setup path (-86.2 ps). Here each partition output pin whose slew at SS is over ECO_REPEAT_SLEW (ps) gets a
# buffer where its net's route leaves the partition, and then each partition input pin still over that floor,
# and each other input pin over the slew limit, a repeater halfway along its net's route, outside the
# partitions. A buffer is kept only if the pin's estimated slew falls and the pin's worst setup and hold slack,
# read with placement estimates and corrected by their difference from the extraction, stay at least as good
# as before or above the ECO's margins. Only the new cells move in legalization, and only their nets are
# routed again, by the routing ECO's routing step.
source $::env(PROJECT)/flow/eco_load.tcl

set slew_floor $::env(ECO_REPEAT_SLEW)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set repeater_cell $::env(ECO_REPEAT_CELL)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc worst_slack_through { kind pin args } {
  set paths [find_timing_paths -path_delay $kind -through $pin -sort_by_slack -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
proc pin_slew { pin } {
  return [get_property $pin slew_max]
}
proc hold_through { pin } {
  return [worst_slack_through min $pin -corner BC]
}
proc setup_through { pin } {
  return [worst_slack_through max $pin -corner WC]
}

# CANDIDATE PINS
set blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend blocks $inst
  }
}
set candidates {}
set outputs {}
foreach inst $blocks {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if { ![get_property $pin is_clock] && [pin_slew $pin] > $slew_floor } {
      lappend candidates [get_full_name $pin]
    }
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    if { [pin_slew $pin] > $slew_floor } {
      lappend outputs [get_full_name $pin]
    }
  }
}
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if { $pin ne "" && [get_property $pin direction] eq "input" && ![get_property $pin is_clock] } {
    lappend candidates $name
  }
}
set candidates [lsort -unique $candidates]
set outputs [lsort -unique $outputs]
utl::info FLW 1080 "Repeater candidates: [llength $outputs] partition output pins, [llength $candidates] input pins"
if { [llength $candidates] + [llength $outputs] == 0 } {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_EDITED).odb
  exit
}

# The global router sees the gate as the base run's global route does (flow/grt_blocks.tcl).
remove_fillers
source [file join $::env(PROJECT) flow grt_blocks.tcl]
global_route -start_incremental

# EXTRACTED FIGURES, THEN ESTIMATES
# Each candidate's slew, setup and hold as extracted, and the same with placement estimates, whose difference
# corrects the estimates read after a repeater goes in.
set before [dict create]
foreach name [concat $outputs $candidates] {
  set pin [get_pins $name]
  dict set before $name [list [pin_slew $pin] [setup_through $pin] [hold_through $pin]]
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set offset [dict create]
foreach name [concat $outputs $candidates] {
  set pin [get_pins $name]
  lassign [dict get $before $name] slew setup hold
  dict set offset $name [list [expr { $slew - [pin_slew $pin] }] [expr { $setup - [setup_through $pin] }] \
    [expr { $hold - [hold_through $pin] }]]
}
# Slew is compared estimate against estimate: a long net's offset does not carry over to the short nets that a
# repeater leaves.
proc corrected { name } {
  set pin [get_pins $name]
  lassign [dict get $::offset $name] slew_offset setup_offset hold_offset
  return [list [pin_slew $pin] [expr { [setup_through $pin] + $setup_offset }] \
    [expr { [hold_through $pin] + $hold_offset }]]
}

# HALFWAY ALONG THE ROUTE
# The net's global-route guides, chained by overlap from the driver's guide to the load's, give the path as a
# line through the guides' centres; the repeater goes at half its length, or at the nearest point of the line
# outside every partition, since the line often crosses the gate on M7.
proc box_touches { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1 }]
}
proc nearest_box { boxes x y } {
  set best -1
  set best_distance 1e18
  for { set index 0 } { $index < [llength $boxes] } { incr index } {
    lassign [lindex $boxes $index] x0 y0 x1 y1
    set distance [expr { max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1) }]
    if { $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}
proc route_line { net from to } {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set count [llength $boxes]
  if { $count == 0 } {
    return [list $from $to]
  }
  # A pin's shapes' centre can lie just outside its guide (wire4742/Y in run s18, 0.2 um west of its gcell, which
  # left the line straight and the repeater by the driver), so the nearest guide is taken.
  set start [nearest_box $boxes {*}$from]
  set goal [nearest_box $boxes {*}$to]
  set previous [dict create $start -1]
  set queue [list $start]
  while { [llength $queue] > 0 && ![dict exists $previous $goal] } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    for { set index 0 } { $index < $count } { incr index } {
      if { ![dict exists $previous $index] && [box_touches [lindex $boxes $current] [lindex $boxes $index]] } {
        dict set previous $index $current
        lappend queue $index
      }
    }
  }
  if { ![dict exists $previous $goal] } {
    return [list $from $to]
  }
  set chain {}
  for { set index $goal } { $index >= 0 } { set index [dict get $previous $index] } {
    set chain [linsert $chain 0 $index]
  }
  set line [list $from]
  foreach index $chain {
    lassign [lindex $boxes $index] x0 y0 x1 y1
    lappend line [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
  }
  lappend line $to
  return $line
}
proc inside_block { x y } {
  foreach inst $::blocks {
    set box [$inst getBBox]
    if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
      return 1
    }
  }
  return 0
}
# Points every micron along the line, with their distance from its start.
proc line_points { line } {
  set points {}
  set walked 0.0
  for { set index 1 } { $index < [llength $line] } { incr index } {
    lassign [lindex $line [expr { $index - 1 }]] x0 y0
    lassign [lindex $line $index] x1 y1
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    set steps [expr { max(1, int($length / $::dbu)) }]
    for { set step 0 } { $step < $steps } { incr step } {
      set part [expr { double($step) / $steps }]
      # Manhattan: along x first, then y.
      set along [expr { $part * $length }]
      set dx [expr { abs($x1 - $x0) }]
      if { $along <= $dx } {
        set x [expr { $x0 + ($x1 >= $x0 ? 1 : -1) * $along }]
        set y $y0
      } else {
        set x $x1
        set y [expr { $y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $dx) }]
      }
      lappend points [list [expr { $walked + $along }] $x $y]
    }
    set walked [expr { $walked + $length }]
  }
  return [list $walked $points]
}
proc repeater_site { net from to } {
  lassign [line_points [route_line $net $from $to]] length points
  set best ""
  set best_distance 1e18
  foreach point $points {
    lassign $point walked x y
    set distance [expr { abs($walked - $length / 2) }]
    if { $distance < $best_distance && ![inside_block $x $y] } {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    return ""
  }
  return [list [expr { double([lindex $best 0]) / $::dbu }] [expr { double([lindex $best 1]) / $::dbu }] \
    [expr { $length / $::dbu }]]
}
# A partition output's buffer goes at the first point of the route outside the partitions, so that the
# partition's output cell drives only the stub to it.
proc exit_site { net from to } {
  lassign [line_points [route_line $net $from $to]] length points
  foreach point $points {
    lassign $point walked x y
    if { ![inside_block $x $y] } {
      return [list [expr { double($x) / $::dbu }] [expr { double($y) / $::dbu }] [expr { $walked / $::dbu }]]
    }
  }
  return ""
}
proc pin_xy { pin } {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}
proc remove_repeater { inst load net } {
  set iterm [sta::sta_to_db_pin $load]
  set repeater_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $net]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $repeater_net
  estimate_parasitics -placement
}

# EDITS
set touched {}
set new_cells [dict create]
set count 0
set kept 0
# Partition outputs first: a buffer at the pin drives the whole net, the farthest load giving the route.
foreach name $outputs {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  lassign [corrected $name] slew setup hold
  set far ""
  set far_distance -1
  lassign [pin_xy $pin] px py
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [pin_xy $load] lx ly
    if { abs($lx - $px) + abs($ly - $py) > $far_distance } {
      set far_distance [expr { abs($lx - $px) + abs($ly - $py) }]
      set far $load
    }
  }
  if { $far eq "" } {
    continue
  }
  set site [exit_site [sta::sta_to_db_net $net] [pin_xy $pin] [pin_xy $far]]
  if { $site eq "" } {
    utl::info FLW 1082 "$name: no place outside the partitions along [get_full_name $net], left as it is"
    continue
  }
  lassign $site x y length
  set net_name [get_full_name $net]
  incr count
  insert_buffer -net $net -buffer_cell $repeater_cell -location [list $x $y] \
    -buffer_name eco_pin_buffer_$count -net_name eco_pin_buffer_net_$count
  estimate_parasitics -placement
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]]
  lassign [corrected $name] new_slew new_setup new_hold
  set note "estimated slew [format %.1f $slew] to [format %.1f $new_slew], setup [format %.2f $setup] to [format %.2f $new_setup], hold [format %.2f $hold] to [format %.2f $new_hold] ps, [format %.0f $length] um from the pin, at ([format %.1f $x], [format %.1f $y]) um"
  if { $new_slew >= $slew || $new_setup < min($setup, $setup_margin) || $new_hold < min($hold, $hold_margin) } {
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect [sta::sta_to_db_net $net]
      }
    }
    foreach bterm [$output_net getBTerms] {
      $bterm disconnect
      $bterm connect [sta::sta_to_db_net $net]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
    utl::info FLW 1087 "$name: buffer refused, $note"
    continue
  }
  incr kept
  dict set new_cells [$inst getName] 1
  lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  utl::info FLW 1088 "$name: $repeater_cell [$inst getName], $note"
}
foreach name $candidates {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  lassign [corrected $name] slew setup hold
  # A repeater before another pin of the same net may have brought this one under the floor already.
  if { $slew + [lindex [dict get $offset $name] 0] <= $slew_floor && [lsearch -exact [slew_violators] $name] < 0 } {
    utl::info FLW 1086 "$name: slew [format %.1f [expr { $slew + [lindex [dict get $offset $name] 0] }]] ps after the repeaters before it, left as it is"
    continue
  }
  if { $driver eq "" } {
    utl::info FLW 1081 "$name: no driving cell pin on [get_full_name $net], left as it is"
    continue
  }
  set site [repeater_site [sta::sta_to_db_net $net] [pin_xy $driver] [pin_xy $pin]]
  if { $site eq "" } {
    utl::info FLW 1082 "$name: no place outside the partitions along [get_full_name $net], left as it is"
    continue
  }
  lassign $site x y length
  incr count
  insert_buffer -load_pins $pin -buffer_cell $repeater_cell -location [list $x $y] \
    -buffer_name eco_pin_repeater_$count -net_name eco_pin_repeater_net_$count
  estimate_parasitics -placement
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
  lassign [corrected $name] new_slew new_setup new_hold
  set note "estimated slew [format %.1f $slew] to [format %.1f $new_slew], setup [format %.2f $setup] to [format %.2f $new_setup], hold [format %.2f $hold] to [format %.2f $new_hold] ps, [format %.0f $length] um path, at ([format %.1f $x], [format %.1f $y]) um"
  if { $new_slew >= $slew || $new_setup < min($setup, $setup_margin) || $new_hold < min($hold, $hold_margin) } {
    remove_repeater $inst $pin $net
    utl::info FLW 1083 "$name: repeater refused, $note"
    continue
  }
  incr kept
  dict set new_cells [$inst getName] 1
  lappend touched [get_full_name $net] [get_full_name [get_nets -of_objects $pin]]
  utl::info FLW 1084 "$name: $repeater_cell [$inst getName], $note"
}
utl::info FLW 1085 "Repeaters and buffers: $kept kept of [expr { [llength $outputs] + [llength $candidates] }] candidates"

# LEGALIZATION AND ROUTING
legalize_and_route $new_cells $touched
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_EDITED).odb
