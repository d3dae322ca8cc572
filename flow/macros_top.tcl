set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PARTITIONS
set lanes {}
set gate ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    gla_lane { lappend lanes $inst }
    gla_gate { set gate $inst }
  }
}
if { [llength $lanes] != 4 || $gate eq "" } {
  utl::error FLW 960 "Expected four gla_lane and one gla_gate instances"
}
set lane_width [[[lindex $lanes 0] getMaster] getWidth]
set lane_height [[[lindex $lanes 0] getMaster] getHeight]
set gate_width [[$gate getMaster] getWidth]
set gate_height [[$gate getMaster] getHeight]

# CHANNELS
# The die is exactly 2:1, so the channels take up what the partitions leave: four between columns and three between rows.
# They are counted from the die edge, as the outline was sized, so the core margin is part of the edge channels.
set column_channel [expr { ([$die dx] - 2 * $lane_width - $gate_width) / 4 }]
set row_channel [expr { ([$die dy] - 2 * $lane_height) / 3 }]
foreach channel [list $column_channel $row_channel] {
  if { $channel <= 0 || $channel > 12 * $dbu } {
    utl::error FLW 961 "Channel of [expr { $channel / double($dbu) }] um is outside 0 to 12 um"
  }
}
utl::info FLW 962 "Channels [expr { $column_channel / double($dbu) }] um between columns, [expr { $row_channel / double($dbu) }] um between rows"

# GATE
# The centre column, centred vertically so that both lane rows reach it. R0 puts its SRAM band south and its logic and pins north.
set gate_x [expr { [$die xMin] + 2 * $column_channel + $lane_width }]
set gate_y [expr { [$die yMin] + ([$die dy] - $gate_height) / 2 }]
set places [dict create [$gate getName] [list $gate_x $gate_y R0]]

# LANES BY OPERAND BUS
# Each lane takes the quadrant on the side of the gate that drives its operand bus, and the orientation
# that brings its own operand pins nearest to the gate's. The pin centres come from the abstracts.
proc pin_centre { iterms } {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getMTerm] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  return [list [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]]
}

set west [expr { [$die xMin] + $column_channel }]
set east [expr { [$die xMax] - $column_channel - $lane_width }]
set south [expr { [$die yMin] + $row_channel }]
set north [expr { [$die yMax] - $row_channel - $lane_height }]
set centres [dict create]
foreach lane $lanes {
  set lane_pins {}
  set gate_pins {}
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] eq $gate } {
        lappend lane_pins $iterm
        lappend gate_pins $other
      }
    }
  }
  if { [llength $gate_pins] == 0 } {
    utl::error FLW 963 "[$lane getName] shares no point-to-point net with [$gate getName]"
  }
  dict set centres $lane [list {*}[pin_centre $gate_pins] {*}[pin_centre $lane_pins] [llength $lane_pins]]
}

# The gate's pins sit on its logic region, north of its SRAM band, so north and south are decided
# between the two lanes of a side rather than by the gate's centre line.
set sides [dict create $west {} $east {}]
dict for {lane centre} $centres {
  dict lappend sides [expr { [lindex $centre 0] < $gate_width / 2 ? $west : $east }] $lane
}
dict for {x side_lanes} $sides {
  if { [llength $side_lanes] != 2 } {
    utl::error FLW 964 "[llength $side_lanes] lanes are fed from one side of [$gate getName], expected 2"
  }
  lassign $side_lanes first second
  set upper [expr { [lindex [dict get $centres $first] 1] >= [lindex [dict get $centres $second] 1] ? $first : $second }]
  foreach lane $side_lanes {
    lassign [dict get $centres $lane] gate_pin_x gate_pin_y pin_x pin_y count
    set y [expr { $lane eq $upper ? $north : $south }]
    set target_x [expr { $gate_x + $gate_pin_x }]
    set target_y [expr { $gate_y + $gate_pin_y }]
    set best ""
    foreach orient {R0 MX MY R180} {
      set flip_x [expr { $orient in {MY R180} }]
      set flip_y [expr { $orient in {MX R180} }]
      set placed_x [expr { $x + ($flip_x ? $lane_width - $pin_x : $pin_x) }]
      set placed_y [expr { $y + ($flip_y ? $lane_height - $pin_y : $pin_y) }]
      set distance [expr { abs($placed_x - $target_x) + abs($placed_y - $target_y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $orient
        set best_distance $distance
      }
    }
    dict set places [$lane getName] [list $x $y $best]
    utl::info FLW 965 "[$lane getName] [expr { $y == $north ? "north" : "south" }] [expr { $x == $west ? "west" : "east" }] in $best, $count pins to the gate"
  }
}

# PINS ON TRACKS
# Each partition moves by less than 0.1 um so that as many of its pins as possible lie on the top's tracks, in
# each direction. A lane mirrored in y cannot have both its M4 and its M6 pins on track, because the flipped
# grids fall 8 nm apart, so the pins left off track are reported. place_macro's own snapping stops there (MPL-0005).
proc track_counts { tracks master orient x y direction } {
  set flip [expr { $direction eq "HORIZONTAL" ? $orient in {MX R180} : $orient in {MY R180} }]
  set size [expr { $direction eq "HORIZONTAL" ? [$master getHeight] : [$master getWidth] }]
  set origin [expr { $direction eq "HORIZONTAL" ? $y : $x }]
  set counts [dict create]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { [$layer getType] ne "ROUTING" || [$layer getDirection] ne $direction } {
          continue
        }
        lassign [dict get $tracks [$layer getName]] offset pitch
        if { $direction eq "HORIZONTAL" } {
          set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
        } else {
          set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
        }
        set placed [expr { $origin + ($flip ? $size - $centre : $centre) }]
        dict incr counts [list [$layer getName] $pitch [expr { ($placed - $offset) % $pitch }]]
      }
    }
  }
  return $counts
}

proc best_shift { counts } {
  set best_shift 0
  set best_on -1
  for { set shift -96 } { $shift < 96 } { incr shift } {
    set on 0
    dict for {key count} $counts {
      lassign $key layer pitch residue
      if { ($residue + $shift) % $pitch == 0 } {
        incr on $count
      }
    }
    if { $on > $best_on || ($on == $best_on && abs($shift) < abs($best_shift)) } {
      set best_on $on
      set best_shift $shift
    }
  }
  return $best_shift
}

set tracks [dict create]
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set lines [expr { [$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX] }]
  dict set tracks [$layer getName] [list [lindex $lines 0] [expr { [lindex $lines 1] - [lindex $lines 0] }]]
}
dict for {name place} $places {
  lassign $place x y orient
  set master [[$block findInst $name] getMaster]
  set x [expr { $x + [best_shift [track_counts $tracks $master $orient $x $y VERTICAL]] }]
  set y [expr { $y + [best_shift [track_counts $tracks $master $orient $x $y HORIZONTAL]] }]
  set off {}
  foreach direction {VERTICAL HORIZONTAL} {
    dict for {key count} [track_counts $tracks $master $orient $x $y $direction] {
      lassign $key layer pitch residue
      if { $residue != 0 } {
        lappend off "$count on $layer"
      }
    }
  }
  if { [llength $off] > 0 } {
    utl::warn FLW 967 "$name in $orient has pins off the top's tracks: [join $off {, }]"
  }
  place_macro -macro_name $name -orientation $orient -exact \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  [$block findInst $name] setPlacementStatus FIRM
}

# CHANNELS AS PLACED
set boxes {}
foreach inst [concat $lanes $gate] {
  lappend boxes [$inst getBBox]
}
foreach box $boxes {
  set gaps [list [expr { [$box xMin] - [$die xMin] }] [expr { [$die xMax] - [$box xMax] }] \
                 [expr { [$box yMin] - [$die yMin] }] [expr { [$die yMax] - [$box yMax] }]]
  foreach other $boxes {
    if { [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] && [$other xMin] >= [$box xMax] } {
      lappend gaps [expr { [$other xMin] - [$box xMax] }]
    }
    if { [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] >= [$box yMax] } {
      lappend gaps [expr { [$other yMin] - [$box yMax] }]
    }
  }
  foreach gap $gaps {
    # The centre column's open ends, north and south of the gate, are no channels.
    if { $gap > 12 * $dbu && $gap < 60 * $dbu } {
      utl::error FLW 966 "A placed channel is [expr { $gap / double($dbu) }] um wide"
    }
  }
}
